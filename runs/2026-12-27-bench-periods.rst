Release 1.2 bench at other core periods
=======================================

The case
--------

Design review R6-2: release 1.2's testbench, as ``eco/stray_fill.patch`` and
``eco/stray_fill_final.patch`` give it, run on the unchanged 1.2 RTL with
``+period_ns=1.111`` failed the run ``misses`` in both revisions, in its
clear-edge sweeps (the trials of ``stray_clear_edge``). The base's reads
turned after offset 9 and its writes of 1 kept from offset 11 ("reg_clk moved
by 0.00 ns"); the final's reads turned after 10 and its writes kept from 10
(at 0.63 ns). The check requires the first fill that a write keeps to be one
edge after the last that a read sees. ``reg_clk`` (10 ns) is asynchronous to
``clk``, so the check must hold at any ratio of the periods.

The cause
---------

The cause is in the bench, not in the design. A diagnostic copy of the
bench (scratch only, not committed) printed each access of the sweeps: the
``reg_clk`` edge before ``reg_req`` (R0), the edge that takes it in (R1,
``u_reg_port.request_q`` rising), the two stages of ``u_request_sync`` and
the edge at which ``u_reg_port.access`` performs the access. In every
register access from the first sweep to the end of ``misses`` (base: 165, 119
reads and 46 writes, at each of the five periods below; final: 246 at
1.111 ns) the access was performed at the third ``clk`` edge after R1,
whether read or write. The register port is consistent.

The bench counts a trial's offsets from the ``clk`` edges seen 0.1 ns after
R0, and took R0's phase against ``clk`` to stay the same within a phase of
the sweeps. That holds only when 10 ns is a whole number of core periods. At
1.111 ns the clock is simulated with a 0.556 ns half period (1 ps
precision), so nine core periods are 10.008 ns and R0 slides 8 ps per
``reg_clk`` cycle, about 0.25 ns per trial: the phase goes round the core
period every four or five trials. A trial whose R0 falls within 0.1 ns
before a ``clk`` edge counts that edge as its start, while the request still
crosses after R1 = R0 + 10 ns as before, so its access lands one offset
earlier (11 instead of 12). Base, 1.111 ns, first phase, trial 12 (a read,
stray fill aimed at offset 10):

.. code-block:: text

   189158.370  reg_clk rises (R0)
   189158.428  clk edge 170107   (0.058 ns after R0)
   189158.470  reg_req rises; the bench counts offsets from edge 170107
   189167.324  clk edge 170115
   189168.370  reg_clk rises (R1), request_q rises
   189168.436  clk edge 170116   offset  9, stage1 = 1
   189169.548  clk edge 170117   offset 10, stage2 = 1, stray fill transferred
   189170.660  clk edge 170118   offset 11, read performed: STATUS 0x5
               (stray_fill_q is set at this edge, after the read has sampled)

Trial 11, the read before it (fill at offset 9), had R0 0.182 ns after edge
169837 and was performed at offset 12, as were the write sweep's trials near
its turn. So the read sweep turned one edge early (``11110000``) and the
check saw a gap of two, as if the clear won. In the final the same happened
to the write of offset 10 in the second phase (R0 4 ps before a ``clk``
edge, performed at 11), which kept the fill, so the writes turned one edge
early. At 1.3 ns (a ratio of 7.69, exact in 1 ps) R0 moves by 0.9 ns each
``reg_clk`` cycle and the offset of the access changed between 10 and 11
from trial to trial (13 of 32 trials at 10). At 1.4285714 ns (simulated as
1.428 ns, 4 ps per cycle) two trials of ``misses`` landed in the window,
both at offsets far from the turn where either edge gives the same result,
so ``misses`` passed by luck; ``stray_clear_edge`` alone failed there. At
1.0 ns and 1.25 ns the ratio is whole (10 and 8) and every trial was
performed at the same offset (13 and 11).

The fix
-------

Only the testbench hunks of the two 1.2 patches change (commit ``bd569ba``,
and ``d38bbc3`` for a word of their README hunks), regenerated with ``git
diff`` from the patched trees; the RTL that the
patches give is byte for byte as before (sha256 of every file under
``build/r12/src/rtl`` and ``build/r12f/src/rtl`` equal to those of release
run 4's build).
While a trial's access is under way, the testbench holds ``reg_clk`` low,
stretching its low phase past its 5 ns, until a set offset after a ``clk``
rising edge: a quarter of a core period in the first phase, three quarters
in the second. The ``reg_clk`` edge before ``reg_req`` and the one that
takes it in both rise at that offset, so every trial of a phase starts at
the same phase at any period, away from the ``clk`` edges and half a core
period apart between the phases. The sweep's eight offsets start two below
the number of core periods in a ``reg_clk`` period (6 at 1.25 ns, as
before; 8 at 1.0 and 1.111 ns), so that the turns and the clear-wins gap
stay inside the window. ``tb/README.rst``'s hunks describe this; the
unpatched ``tb/README.rst`` is unaffected. The check reads only the ports.

The period matrix
-----------------

Runs passed of the 19 (``R12_BENCH_RUNS``). Before: the testbench of commit
``b1c2095``, its binaries run on the same cases. After: ``make
bench12-periods`` at commit ``459f4d5`` (testbench of ``bd569ba``).

.. list-table::
   :header-rows: 1

   * - revision
     - 1.0 ns
     - 1.111 ns
     - 1.25 ns
     - 1.3 ns
     - 1.4285714 ns
   * - base, before
     - 19
     - 18 (``misses``)
     - 19
     - 17 (``misses``, ``stray_clear_edge``)
     - 18 (``stray_clear_edge``)
   * - final, before
     - 19
     - 18 (``misses``)
     - 19
     - 17 (``misses``, ``stray_clear_edge``)
     - 18 (``stray_clear_edge``)
   * - base, after
     - 19
     - 19
     - 19
     - 19
     - 19
   * - final, after
     - 19
     - 19
     - 19
     - 19
     - 19

Faults, after (``make faults12-periods``, commit ``459f4d5``): each of the
four faults made runs fail at both 1.111 and 1.25 ns. ``stray_clear_wins``
failed ``misses`` and ``stray_clear_edge`` at both periods on the clear-edge
check itself (reads see fills up to offset 11, writes keep from 13 at
1.111 ns; 10 and 12 at 1.25 ns). ``stray_core_reset_keeps`` failed 2 of its
5 runs, ``stray_never_cleared`` and ``stray_never_set`` 4 of 5, at each
period. Before the fix the faults were not run at 1.111 ns, where the clean
base already failed ``misses``; at 1.25 ns they failed as recorded in
release run 4.

CI (``make ci``) now also runs ``bench12-ci`` (both revisions at 1.111 ns)
and ``bench12-copies-check`` with its fixture. From an empty bench folder
they took 1239 s together (``make bench12-ci bench12-copies-check
bench12-copies-check-fixture BENCH12_DIR=build/bench12-cim`` at commit
``b2127cc``, three threads, on a machine shared with other jobs): the base's
build 399 s and the final's 806 s, one after the other, the 38 runs about
30 s, the copies check and its fixture 5 s. Commit ``5873cb7`` builds both
revisions at once (``BENCH12_BUILD_JOBS`` = 2). ``.ci/run`` on a clean clone
of that commit with an empty ``HOME`` and four sign-off workers
(``SIGNOFF_CORES=4``), beside two sign-off runs of six and eight workers,
passed in 3067 s (51 minutes), against 27 to 37 minutes before. In it the
base's testbench built in 386 s and the final's in 832 s.

Sign-off's bench on the committed copies (``signoff run
signoff/icc_top_12.toml --only lock,design,bench``, and the same for
``icc_top_final_12.toml``, at ``b2127cc``) passed 16 of 16 items in each
revision.

Sign-off's function groups with the revised bench
-------------------------------------------------

At commit ``5873cb7``, on the databases of release run 4, each 1.2
configuration ran ``signoff run CONFIG --only
lock,design,bench,coverage,mutants,gatesim -j 6`` into a folder of its own,
one after the other, from 13:07 to 13:40. The designs read the committed
copies ``tb/r12`` and ``tb/r12f``. The layouts did not change.

.. code-block:: text

   SIGNOFF PARTIAL icc_top_12 (not signed off): 6 passed; not run: size, equiv, ...
   SIGNOFF PARTIAL icc_top_final_12 (not signed off): 6 passed; not run: size, equiv, ...

.. list-table::
   :header-rows: 1

   * - check
     - ``icc_top_12``
     - ``icc_top_final_12``
   * - lock, design
     - pass (1, 14 items)
     - pass (1, 14 items)
   * - bench
     - pass, 16 of 16
     - pass, 16 of 16
   * - coverage
     - pass, 3 of 3
     - pass, 3 of 3
   * - gatesim
     - pass, 24 of 24
     - pass, 24 of 24
   * - mutants
     - pass, 2 of 2
     - pass, 2 of 2

Each mutants check named the one survivor of every release since 1.0, the
select of ``node_level_q`` in the walk tracker. The whole sign-off was not
repeated, because the RTL and layouts are release 1.2's.

Release run 5: make signoff of the 900 MHz grade
================================================

``make signoff`` ran as one command on a clean checkout of commit 53d36de,
with ``build/`` a link to an empty folder, from 18:20 to 20:04 (103 minutes). It
applied the grade's patches to both revisions' 1.2 sources, laid out the
grade's bank from synthesis to GDS and views (18:20 to 18:22) and signed
it off (``icc_bank_900``, 18:22 to 18:34), laid out the base top (18:34 to
18:38) and signed it off (``icc_top_900``, 18:38 to 19:11), ran the base's
own scripts, laid out the final top (19:13 to 19:17), signed it off
(``icc_top_final_900``, from 19:18) and ran the final's own scripts with
the macro comparisons. Each sign-off was a whole run with ``--record`` on
eight workers. Every layout session ran on its pinned thread count (eight
in the bank, four in the tops), beside CI on a clone of ``3485eaa`` and,
until 19:31, another sign-off run of the base's faults group.

The base top's whole run failed one check, ``faults``: none of its eight
faults could be planted, because sign-off copies the project for each
fault and the disk ran full while the copies were made (``No space left
on device``). The space had been taken by development build folders and by
a ``faults`` run of another checkout at the same time, not by this run's
own files. The folders were removed, and on the same databases and commit
``signoff run signoff/icc_top_900.toml --only faults`` passed 8 of 8 in a
folder of its own. The base's whole sign-off was then run again with
``--record``, from 19:26 to 20:38 on four workers, and passed 31 checks with
the same figures.

Results
-------

Sign-off's last lines in ``make signoff``::

   SIGNOFF PASS icc_bank_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL icc_top_900 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record
   SIGNOFF PASS icc_top_final_900: 31 passed; not applicable: antenna, rebuilt, record
   signoff: failed: signoff-top-900

The base's failing check and its repetitions::

   ERROR faults       0 of 8 items passed, 16 s
           error stop_never_set: the project could not be copied: [Errno 28] No space left on device: '/work/rel20/build/grade900/icc_top/eco.odb' -> '/var/tmp/signoff-2pw8yqwf/rel20/build/grade900/icc_top/eco.odb'
   PASS  faults       8 of 8 items passed, 369 s
   SIGNOFF PASS icc_top_900: 31 passed; not applicable: antenna, rebuilt, record

Frozen against release 1.2, each level (``flow/grade900/released/``, made
from release run 4's routed DEFs by ``scripts/released_outline.py``)::

   PASS  frozen       4 of 4 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``icc_bank_900``
     - ``icc_top_900``
     - ``icc_top_final_900``
   * - setup, func, SS (ns)
     - +0.099
     - +0.024
     - +0.026
   * - hold, func, FF (ns)
     - +0.009
     - +0.009
     - +0.010
   * - setup, shift, SS (ns)
     - +2.766
     - +4.710
     - +4.712
   * - clock latency, skew (ps)
     - 177.9, 22.1
     - 465.4, 30.1
     - 461.9, 31.2
   * - IR drop, VDD (%)
     - 0.67 (limit 1.5)
     - 0.85 (limit 1.0)
     - 0.85 (limit 1.0)
   * - power at the workload, TT (mW)
     - 32.6
     - 267.2
     - 268.8
   * - cells from synthesis
     - 23,206
     - 24,304
     - 28,339
   * - whole block (``levels``)
     -
     - 209,541
     - 213,575
   * - hit latency, throughput, same-node bubbles, misses per bank
     - 8, 100%, 0, 5
     - 8, 100%, 0, 5
     - 8, 100%, 0, 5
   * - mutants caught, lines and branches covered (%)
     - 93.3, 100, 100
     - 100, 99.8, 99.7
     - 100, 99.8, 99.7
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0

The worst setup paths at SS: the bank's ``grant_q`` to ``rsp_data[84]``
(an output budget, +98.8 ps), the base's and the final's from
``reenc_req_ready`` into the load select of ``u_reenc_queue.reenc_req_data``
(+23.8 and +26.2 ps). The final's least hold at FF is a scan stitch,
``u_leaf_path.g_buffer[0].major[56]`` to ``u_dram_end.landing[375]/SI``
(9.9 ps). The bank's sign-off keeps 93.3% of
its mutants caught: its survivors are the PLRU tree's reset value, named in
the testbench notes, and ``u_entry.error`` stuck at 0 in
``candidate_error``, which the bank's testbench under the base top does not
reach, as in release 1.2.

Own scripts
-----------

The base's (``grade900-scripts``) and the final's (``grade900f-scripts``)
all passed::

   scan_shift: PASS, 2 chains shift all 6479 scan flops
   scan_shift: FAIL, chain 1: the output never follows the input (1287 unknown bits)
   vt_share: PASS, icc_bank SLVT 1.9% of 27585 cells, limit 25%
   utilization: icc_bank 54.8% (cells, taps and macros over the core)
   drop_in: build/grade900/icc_top/final.def has the 2711 items of flow/grade900/released/icc_top.def (all pins, rows, tracks, die and banks)
   vt_share: PASS, icc_top SLVT 10.7% of 39825 cells, limit 25%
   flat_timing: func  slow worst setup slack     23.2 ps, worst hold slack     24.0 ps
   flat_timing: func  fast worst setup slack    181.5 ps, worst hold slack      4.9 ps
   flat_timing: shift slow worst setup slack   4707.2 ps, worst hold slack     24.0 ps
   flat_clock: insertion min 460.8 ps at u_leaf_path.fill_valid[6]$_DFF_P_/CLK
   flat_clock: insertion max 502.7 ps at u_bank1/u_update.line_data[288]$_DFF_P_/CLK
   flat_clock: skew 41.9 ps
   scan_shift: PASS, 17 chains shift all 61127 scan flops
   drop-in-fixture: the moved pin was rejected, as it must be
   utilization: pass, icc_top west region 25.5%, limit 60%
   utilization: pass, icc_top channel mouth 14.5%, limit 55%
   xreset: 1158 cycles after reset, 6 responses
   BENCH PASS
   grade900-scripts: pass
   vt_share: PASS, icc_top SLVT 10.1% of 46987 cells, limit 25%
   flat_timing: func  slow worst setup slack     29.7 ps, worst hold slack     24.0 ps
   flat_timing: func  fast worst setup slack    191.6 ps, worst hold slack      9.1 ps
   flat_clock: insertion min 449.4 ps at spare_23_sdfh_0/CLK
   flat_clock: skew 45.9 ps
   scan_shift: PASS, 17 chains shift all 61974 scan flops
   utilization: pass, icc_top west region 28.4%, limit 60%
   utilization: pass, icc_top channel mouth 16.9%, limit 55%
   compare_macros: PASS, 24 macros alike in master, location and orientation
   compare_macros: PASS, 8 macros alike in master, location and orientation
   grade900-compare-macros-fixture: the moved bank was rejected, as it must be
   grade900f-scripts: pass

The second ``scan_shift`` line is the bank's fixture, a chain cut at one
flop, which must fail. The first macro comparison holds the grade's bank
SRAMs and both tops' banks against the release 1.2 references, the second
the final's banks against the grade's base.

Port groups
~~~~~~~~~~~

Each top's port groups after routing (the top's final stage) and flat with
its banks (``grade900-top-flat-ports``). Distances are from each pin to its
farthest first or last register, in um; slacks in ps.

.. list-table::
   :header-rows: 1

   * - group
     - base: mean, max distance
     - base: flat setup SS, hold FF
     - final: mean, max distance
     - final: flat setup SS, hold FF
   * - counter (``cnt``)
     - 14.6, 68.7
     - +31.4, +10.0
     - 17.1, 73.0
     - +38.5, +19.1
   * - register port (``reg``)
     - 16.1, 49.0
     - +4,644.3, +12.4
     - 22.4, 51.1
     - +4,698.8, +9.8
   * - DRAM (``dram``)
     - 57.8, 104.1
     - +40.3, +4.9
     - 56.9, 103.7
     - +37.3, +14.6
   * - MAC (``mac``)
     - 11.5, 31.7
     - +121.6, +10.1
     - 11.6, 28.3
     - +101.7, +19.4
   * - re-encryption (``reenc``)
     - 12.9, 52.4
     - +23.2, +26.0
     - 12.7, 53.9
     - +29.7, +18.9

The DRAM group's distances are those of the fill data pins to the four
landing buffers, which are not bounded, because bounding them fenced the
leaf path's logic out of the south band (run record "900 MHz grade: top
layout of both revisions"). At the base top alone the groups' hold at FF is
7.7 to 29.8 ps, and flat 4.9 to 26.0 ps. Flat, every port register lies
within -11.8 to +12.7 ps of the budgets' reference at SS and -5.5 to
+22.0 ps at FF in the base.

Channel mouth and hit path
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 final at 1.111 ns
     - grade base
     - grade final
   * - buffers more than 100 um off their way
     - 43
     - 0
     - 0
   * - router markers in the mouth
     - 0
     - 0
     - 0
   * - channel class, worst setup (ps)
     - -70.3
     - +123.0
     - +156.3
   * - column-2 gathered buses, worst setup (ps)
     -
     - +175.2
     - +156.3
   * - counter ingress ports, worst setup (ps)
     -
     - +56.4
     - +51.5

The release 1.2 column is the top layout record's reading of release run
4's final top at 1.111 ns. Both hit-path classes that could have taken the
ninth cycle of hit latency close after routing, so none was added (design
review R7-2).

Pictures
--------

.. image:: img/release5_top_base.png
   :width: 560

.. image:: img/release5_top_final.png
   :width: 560

The routed base and final tops without their supply nets
(``grade900-top-record-picture``, ``grade900f-top-record-picture``, on this
run's databases). The west region holds the top's own logic, with the
port bands at its edges, and the channel runs between the two rows of banks.

.. image:: img/release5_bank.png
   :width: 300

The routed grade bank (``build/grade900/icc_bank/final.png``, scaled as the
other run pictures are).

What was not run
----------------

* ``signoff run --release`` on any grade configuration, and ``make
  handoff-900``.
* ``make release-function`` (the function checks of releases 1.0 to 1.2).
* The configurations changed after 53d36de: both tops plant the two 1.2
  fault patches that their sign-off lacked (``stray_clear_wins``,
  ``stray_core_reset_keeps``), and ``grade900-faults`` builds each fault's
  testbench afresh. A release needs a ``make signoff`` at its own commit.

Release 1.1: integrity stop and spares by ECO
=============================================

Release 1.1 adds the integrity stop (design review R4-1) to both revisions
and spare cells to every level (R4-6), made on release 1.0's routed
databases as a change after sign-off is made. This record covers the
development build: release 1.0's databases came from the clean ``make
signoff`` of commit ``b1e403c`` (run record "Release run 2"), and each 1.1
stage ran by make from them on this tree. The sign-off runs below are whole
runs with ``--record``. The clean ``make signoff`` of release 1.1, its
``--release`` runs and its hand-off ran later, in the run record "Release
run 3", which gave the same figures.

Bank with spares
----------------

Twenty-one groups of eleven spare cells (231 spares and 42 tie cells) went
into free sites of the routed 1.0 bank with every other cell locked
(specification, section Spare cells). The stage, final, GDS, views and
picture take under a minute. The timing views moved by at most 0.07 ps and
the abstract is unchanged, so both 1.1 tops take this bank.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 88 s
           note: clock_tree: frozen.except allows 21 changes
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  drc          3 of 3 items passed, 770 s
   SIGNOFF PASS icc_bank_11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. image:: img/bank_11.png
   :width: 420

Base top
--------

The ECO stage copies the changed registers' fan-in cones from the
resynthesized 1.1 netlist into the 1.0 routed top: 70 bits of
``cnt_rsp_data`` and its error bit, 97 bits of ``reenc_req_data``, two bits
of the register read data and the new register ``u_reg_file.stop``, which
joins a clock leaf beside ``u_reg_file.error_count_q[23]`` and core scan
chain 10. The cone script proves with z3 that the bits it leaves alone keep
their next state. The replaced gates are swept, the new cells placed with
every other cell locked, the changed nets routed incrementally and only the
change repaired. Design review R4-4 is answered in the same stage: every
input of landing buffer 1 with under 21 ps of hold in the top alone gets a
delay cell (37 cells), because one cell on ``tag[2]`` alone moved the flat
miss to ``node[367]`` at 3.2 ps.

.. list-table::
   :header-rows: 1

   * - step
     - setup, slow
     - hold, fast
   * - 1.0 start
     - +52 ps
     - 9.6 ps
   * - new cells placed
     - -423 ps
     -
   * - after repair at placement
     - -24 ps
     -
   * - routed, no violation
     - +5 ps
     - 9.6 ps
   * - after the route repair, with spares and fill
     - +51 ps
     - 9.6 ps
   * - sign-off, top alone
     - +46.9 ps
     - 9.3 ps
   * - flat timing with the eight banks
     - +55.6 ps
     - 4.4 ps (``landing buffer 1`` inputs 8.5 ps, 0.8 ps in 1.0)

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 178 s
           note: placement: frozen.except allows 839 changes
           note: clock_tree: frozen.except allows 25 changes
   PASS  equiv        6 of 6 items passed
   PASS  faults       2 of 2 items passed, 135 s
   PASS  mutants      2 of 2 items passed, 1486 s
   PASS  drc          3 of 3 items passed, 2090 s
   SIGNOFF PASS icc_top_11: 31 passed; not applicable: antenna, rebuilt, record

The worst flat hold, 4.4 ps, is ``u_mac_end.mac_req_data[503]`` into a scan
input, which the release 1.0 flat run did not name; its cause has not been
read.

.. image:: img/top_base_11.png
   :width: 600

Final top
---------

The base's method failed here. Copying the port registers' cones (750
gates in, 862 out) into the final's channel mouth, which the final already
fills to 51% (design review R4-3), left 5,428 router violations at x 130 to
170 um, y 140 to 155 um, and -98 ps setup. Re-routing every net in the
mouth (4,853), all wires on the kept global routes (4,384) and a full
re-route (146% global congestion, then 4,887) did not close it, nor did
the counter response part alone (7,408).

The final's patch therefore writes each of the two port registers as the
stop's mask on its old next value, which is the same behaviour at the
ports, and the stage puts one gate on each register's existing D net (168
gates, each proved equal to the 1.1 netlist's next state), driven by one
shared stop gate so that no new long net enters the mouth. A first try with
a stop gate in each module ran six long nets into the mouth, and the router
lengthened six unrelated port nets by about 280 um.

The stage adds 211 cells for the change (the new register, 37 cells of its
own cone and of the read-data bits, 173 mask gates) and removes 32, all of
the old read-data logic. The port registers keep every old gate.

.. list-table::
   :header-rows: 1

   * - step
     - setup, slow
     - hold, fast
   * - 1.0 final top, sign-off of release run 2
     - +52 ps
     - 10 ps
   * - new cells placed
     - -734 ps
     -
   * - after repair at placement
     - -83 ps
     -
   * - routed, no violation
     - +2 ps
     -
   * - after the route repair, with spares and fill
     - +44 ps
     - 9.6 ps
   * - sign-off, top alone
     - +43.9 ps (``reenc_req_ready`` to ``reenc_req_data[67]``)
     - 9.9 ps
   * - flat timing with the eight banks
     - +43.0 ps
     - 6.3 ps

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 187 s
           note: placement: frozen.except allows 32 changes
           note: clock_tree: frozen.except allows 25 changes
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  faults       2 of 2 items passed, 152 s
   PASS  mutants      2 of 2 items passed, 1712 s
   SIGNOFF PASS icc_top_final_11: 31 passed; not applicable: antenna, rebuilt, record

.. image:: img/top_final_11.png
   :width: 600

Figures of each change
----------------------

.. list-table:: from sign-off's frozen check against each level's 1.0 final database
   :header-rows: 1

   * - level
     - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - ``icc_bank``
     - 273
     - 0
     - 0
     - 0
     - 56
   * - ``icc_top``, base
     - 1,313
     - 839
     - 0
     - 0
     - 3,693
   * - ``icc_top``, final
     - 540
     - 32
     - 0
     - 0
     - 1,544

The base's 1,313 added cells are 711 of the change, 37 delay cells, 312
spares and ties and 253 repair buffers; the final's 540 are 211 of the
change, 312 spares and ties and 17 repair buffers. Every removed cell is an old gate of
a changed register's next state, listed by name under ``except`` in the
configuration.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - base
     - final
   * - scan shift
     - pass, 17 chains, 60,970 flops (one more than 1.0); bank 2 chains
     - pass, 17 chains, 61,746 flops
   * - four-state reset, RTL and netlists
     - pass
     - pass
   * - SLVT share
     - bank 1.8%, top 5.6%
     - top 9.1%
   * - utilization, west region and mouth
     - 24.1% and 30.4% (limits 60% and 55%); fixture rejected at 78.8%
     - 25.6% and 51.8%
   * - flat timing
     - setup +55.6 ps, hold 4.4 ps, shift +4.75 ns
     - setup +43.0 ps, hold 6.3 ps, shift +4.72 ns
   * - flat clock
     - 499.0 to 539.9 ps, skew 40.9 ps
     - 497.7 to 554.9 ps, skew 57.2 ps
   * - macro comparison of the final against the base, 1.1 databases
     - 
     - pass, 16 macros alike; the fixture with a moved bank is rejected
   * - testbench, 16 runs with the stop runs on their own
     - pass (``make r11-bench``)
     - pass (on a copy of ``build/r11f/src``)
   * - trunk to the bank clock pins
     - 318.2 to 329.1 ps, 10.9 ps apart
     - 314 to 320 ps, 6.4 ps apart

Not run or not met
------------------

- The clean ``make signoff`` of release 1.1, ``signoff run --release`` on
  the 1.1 configurations and ``make handoff`` of release 1.1 did not run on
  this build (run record "Release run 3" has them).
- The base's sign-off ran on the testbench patch as it stood before its
  last edits (comments, notes and a message text); the bench, coverage and
  mutants of the committed patch ran in neither revision's whole sign-off.
- Two mutants survive in the sign-off of both tops, ``u_bank3.d_error`` stuck at 0
  and the install-error condition of a bank entry. Both change only the
  error bit of a response to a failing fill, which in release 1.1 always
  leaves after the stop edge and so carries the error anyway. They cannot
  be seen at the ports of a 1.1 top, and no test was added.
- The final's ECO reaches +44 ps at the stage, below the 60 ps margin that
  its repair aims at; flat timing reads +43.0 ps.
- The final's bench with the three stop runs on their own ran on a copy of
  ``build/r11f/src``, since the final's sign-off was reading that folder.

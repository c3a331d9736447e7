make signoff, first clean run
=============================

``make signoff`` ran as one command on a clean checkout of commit 2120488,
with ``build/`` a link to an empty folder, from 01:27. It rebuilt the bank
and the base top from synthesis to GDS, ran the whole sign-off of each with
``--record``, the project's own scripts, and then built and signed off the
final revision's top. The base part passed. The final's sign-off failed its
frozen pins, and the run was stopped at 02:45, while the final's sign-off
went on, because the fix moves every pin of the final and its later checks
would judge a layout that changes.

Base revision
-------------

Sign-off's last lines::

   SIGNOFF PASS icc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS icc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``icc_bank``
     - ``icc_top``
   * - setup slack, slow corner
     - +0.114 ns
     - +0.049 ns
   * - hold slack, fast corner
     - +0.009 ns
     - +0.009 ns
   * - clock latency and skew of the level's own registers
     - 183 ps, 22.0 ps
     - 495 ps, 24.3 ps
   * - static IR drop
     - 0.60%
     - 0.76%
   * - cells from synthesis
     - 23,007
     - 25,263 of its own, 209,268 with the banks
   * - utilization after routing
     - 54.6%
     - 82.1%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 90.0%, 95.0%
   * - line and branch coverage
     - 100%, 100%
     - 99.8%, 99.5%
   * - bench figures
     - throughput 100%, hit latency 8, bubbles 0, outstanding 5
     - the same
   * - power at the workload, typical corner
     - 29.1 mW
     - 237.8 mW

The project's own scripts::

   clock_report: insertion min 317.6 ps at u_bank0/clk
   clock_report: insertion max 328.7 ps at u_bank2/clk
   clock_report: pass (insertion at most 340 ps, skew at most 20 ps)
   scan_shift: PASS, 2 chains shift all 6458 scan flops
   scan_shift: PASS, 17 chains shift all 60969 scan flops
   scan-fixture: the broken chain was rejected, as it must be
   vt_share: PASS, icc_bank SLVT 1.8% of 27447 cells, limit 25%
   vt_share: PASS, icc_top SLVT 5.2% of 38964 cells, limit 25%
   utilization: icc_bank 54.6% (cells, taps and macros over the core)
   utilization: icc_top 82.1% (cells, taps and macros over the core)
   flat_timing: func  slow worst setup slack     56.1 ps, worst hold slack     26.4 ps
   flat_timing: func  fast worst setup slack    282.5 ps, worst hold slack      0.8 ps
   flat_timing: shift slow worst setup slack   4747.5 ps, worst hold slack     26.4 ps
   flat_timing: shift fast worst setup slack   4859.9 ps, worst hold slack      0.8 ps
   flat_timing: PASS, both modes meet setup and hold at both corners
   flat_clock: insertion min 498.6 ps at u_bank5/g_data[0].u_data.u_sram/clk
   flat_clock: insertion max 538.6 ps at u_ingress.req_data[33]$_DFFE_PP_/CLK
   flat_clock: skew 40.0 ps
   flat_clock: PASS, insertion at most 600 ps and skew at most 100 ps at the slow corner
   xreset: 1158 cycles after reset, 6 responses
   BENCH PASS

The four-state reset check passed on the RTL and on the routed netlists. Flat
hold at the fast corner has 0.8 ps left, where each level alone has 9 ps. It
passes, but with the least margin of any figure, and the flat report was not
read further to find which path and why it is 8 ps worse than at either
level alone.

The mutation run left four survivors, the same at both levels' benches. They
were answered after this run (commit e5021a2): three by tests that fail on
their mutant, one by an argument that it changes no output.

Final revision
--------------

The final's top (patch without its tests, at this commit) reached sign-off
and failed ``frozen``::

   FAIL  frozen       2 of 4 items passed, 278 s
        fail pins: 1549 changes: cnt_req_data[10] (was M6 0.0 150.144 0.069 150.176,
             is M6 0.0 152.576 0.069 152.608), ...
        fail pin_order: 1530 changes: ...

The outline and the ports held. The pin placer follows the netlist, so the
final's pins came out elsewhere. The base top's floorplan now records every
pin shape in database units, and the final's floorplan creates the same
shapes from that file (commit 6139ee8). A first attempt that replayed the
placer's own pin file kept the order but rounded each pin's depth from
0.069 um to 0.070 um, which ``frozen`` rejected on 858 pins. With the shapes
copied, the PINS sections of the two floorplans are identical.

.. image:: img/bank_release1.png
   :width: 300

.. image:: img/top_base_release1.png
   :width: 600

Release run: make signoff of both revisions, and the release bars
==================================================================

``make signoff`` ran as one command on a clean checkout of commit 15fa6a4,
with ``build/`` a link to an empty folder, from 03:01. It rebuilt the bank
and the base top from synthesis to GDS, signed both off with ``--record``,
ran the project's own scripts, and built and signed off the final
revision's top. The base part passed. The final's sign-off failed
``crossings``, because in the final's netlist the register domain's chain
ends on the write data register, which an earlier crossing entry took, and
it was stopped once that was found. On the same build folder, after the
entry was moved (019b5ad) and the final was routed with more room in the
global router (be177b5, below), ``make signoff-top-final final-scripts``
built the final's top again from its routing stage and signed it off.

The release bars (``signoff run --release``, which compares every figure
with the record that the runs above wrote) were then run on the bank and the
base top, each into a folder of its own.

Results
-------

Sign-off's last lines::

   SIGNOFF PASS icc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS icc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS icc_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Under the release bars::

   SIGNOFF PASS icc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS icc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (the release bars were not run on icc_top_final)

.. list-table::
   :header-rows: 1

   * - figure
     - ``icc_bank``
     - ``icc_top`` base
     - ``icc_top`` final
   * - setup slack, slow corner
     - +0.114 ns
     - +0.049 ns
     - +0.024 ns
   * - hold slack, fast corner
     - +0.009 ns
     - +0.009 ns
     - +0.010 ns
   * - clock latency and skew of the level's own registers
     - 183 ps, 22.0 ps
     - 495 ps, 24.3 ps
     - 498 ps, 37.0 ps
   * - static IR drop
     - 0.60%
     - 0.76%
     - 0.76%
   * - cells from synthesis
     - 23,007
     - 25,263 of its own, 209,268 with the banks
     - 28,358 of its own, 212,363 with the banks
   * - utilization after routing
     - 54.6%
     - 82.1%
     - 82.5%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 90.0%, 95.0%
     - 100%, 95.0%
   * - line and branch coverage
     - 100%, 100%
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - bench figures: throughput, hit latency, bubbles, outstanding
     - 100%, 8, 0, 5
     - 100%, 8, 0, 5
     - 100%, 8, 0, 5
   * - power at the workload, typical corner
     - 29.1 mW
     - 237.8 mW
     - 238.9 mW
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0

Base revision, the project's own scripts::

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
   BENCH PASS   (RTL, and again on the routed netlists)

Final revision, the project's own scripts (``make final-scripts``)::

   scan_shift: PASS, 17 chains shift all 61745 scan flops
   xreset: 1158 cycles after reset, 6 responses
   BENCH PASS   (routed netlists)
   vt_share: PASS, icc_top SLVT 9.0% of 44573 cells, limit 25%
   utilization: icc_top 82.5% (cells, taps and macros over the core)
   flat_timing: func  slow worst setup slack     -0.1 ps, worst hold slack     22.0 ps
   flat_timing: func  fast worst setup slack    283.6 ps, worst hold slack      6.3 ps
   flat_timing: shift slow worst setup slack   4715.4 ps, worst hold slack     22.0 ps
   flat_timing: shift fast worst setup slack   4846.6 ps, worst hold slack      6.3 ps
   flat_timing: FAIL, func slow setup -0.1 ps
   flat_clock: insertion min 497.7 ps at u_bank7/g_data[0].u_data.u_sram/clk
   flat_clock: insertion max 554.5 ps at u_channel.item_data[52]$_DFF_P_/CLK
   flat_clock: skew 56.8 ps
   flat_clock: PASS, insertion at most 600 ps and skew at most 100 ps at the slow corner
   compare_macros: PASS, 16 macros alike in master, location and orientation
   compare-macros-fixture: the moved bank was rejected, as it must be

The final's flat timing misses setup by 0.1 ps at the slow corner, where the
final top alone signs off at +0.024 ns::

   Startpoint: u_rsp_return.cnt_rsp_data[79]$_DFFE_PP_
   Endpoint: cnt_rsp_data[79] (output port clocked by clk)
                      551.8  551.8   clock network delay (propagated)
     ... seven buffers ...
                            1177.4   data arrival time
                      443.5 1693.5   clock network delay (propagated)
                            1677.4 ^ u_bank3/u_update.writeback_data[124]$_DFF_P_/CLK
                     -500.0 1177.4   output external delay
                              -0.1   slack (VIOLATED)

The response register sits 526 ps of buffers away from its pin, and the port
budget counts from a bank register that the clock reaches 108 ps before the
launching register. The miss stands in the pending list. ``make handoff`` then gathered 22
files for each revision with their manifests, in 272 s. The manifests name
commit be177b5 with the tree dirty, because the sign-off runs had written
their figures into the record.

Final revision's routing
------------------------

With the base top's pin shapes, the final's detailed routing ended with 102
to 199 violations in the channel just east of its mouth (x 135 to 155 um,
y 144 to 155 um), most of them shorts and LEF rule markers, and its
sign-off failed ``routing`` and found 40 shorts in LVS::

   FAIL  lvs          6 of 7 items passed, 595 s
        fail shorts: 40 shorts: _07858_ to net13366, _00366_ to net11677, ...

The final's west region holds 3,100 more cells than the base's, behind pins
that were placed for the base's netlist. A routing ECO that took the wires
off every net that the check marked and routed them again made it worse, at
2,724 violations after its first round, and was dropped. The global router's
adjustment was 0.25 on every layer. At 0.40, for the final alone, detailed
routing ended with no violation, setup +0.024 ns and no pin over its slew or
capacitance limit; the base still routes at 0.25.

.. image:: img/top_base_release1.png
   :width: 600

.. image:: img/top_final_release.png
   :width: 600

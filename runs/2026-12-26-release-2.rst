Release run 2: make signoff of both revisions, and the release bars
====================================================================

``make signoff`` ran as one command on a clean checkout of commit b1e403c,
with ``build/`` a link to an empty folder on a newly started machine, from
08:10 to 10:01 (111 minutes). It rebuilt the bank and the base top from
synthesis to GDS, signed both off with ``--record``, ran the project's own
scripts, then built the final revision's top from synthesis to GDS (with the
ECO stage of the run record "Final revision: ECO stage for flat timing"),
signed it off with ``--record`` and ran the final's own scripts and the
macro comparison. Every step passed, and the command exited 0.

``make handoff`` then gathered the views of both revisions, and the release
bars (``signoff run --release``, which compares every figure with the
record that the runs above wrote) ran on each of the three configurations,
one at a time, each into a folder of its own
(``build/signoff/release_<configuration>``).

Results
-------

Sign-off's last lines in ``make signoff``::

   SIGNOFF PASS icc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS icc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS icc_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Under the release bars::

   SIGNOFF PASS icc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS icc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS icc_top_final: 31 passed; not applicable: antenna, rebuilt, faults

The three release runs ran one after the other from 10:03 and ended at 10:17,
10:55 and 11:35, each on eight workers.

The final top's release run, in part (every group passed)::

   PASS  equiv        6 of 6 items passed, 134 s
   PASS  frozen       4 of 4 items passed, 261 s
   PASS  slack        45 of 45 items passed, 426 s
   PASS  lvs          7 of 7 items passed, 645 s
   PASS  routing      6 of 6 items passed, 826 s
   PASS  drc          3 of 3 items passed, 2383 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - ``icc_bank``
     - ``icc_top`` base
     - ``icc_top`` final
   * - setup slack, slow corner
     - +0.114 ns
     - +0.049 ns
     - +0.052 ns
   * - hold slack, fast corner
     - +0.009 ns
     - +0.009 ns
     - +0.010 ns
   * - clock latency and skew of the level's own registers
     - 183 ps, 22.0 ps
     - 495 ps, 24.3 ps
     - 497 ps, 37.0 ps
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

The bank and the base top came out with the same figures as in the run
record "Release run" (commit 15fa6a4): their flow is unchanged since, and
each stage repeats exactly on a fixed thread count. The final's figures that
differ from that run are its setup slack (+0.052 ns against +0.024 ns), cell
area (7,159.09 against 7,155.69 um2) and wire length (567,956 against
567,864 um), all from the ECO stage.

The layout stages of the final's top, from their logs::

   place: worst setup slack 0.092 ns, TNS 0.000 ns
   cts: worst setup slack 0.028 ns, TNS 0.000 ns
   route: global routing adjustment 0.40
   groute: worst setup slack -0.195 ns, TNS -2.525 ns
   grepair: worst setup slack 0.017 ns, TNS 0.000 ns
   route: worst setup slack 0.024 ns, TNS 0.000 ns
   eco: repair to a setup margin of 60 ps
   eco: worst setup slack 0.061 ns, TNS 0.000 ns
   eco: 0 pins over their slew or capacitance limits, test ports free
   final: from the eco stage
   final: 44621 cells, 800762 fillers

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

Final revision, the trunk report of its flow (``top-clock-report``) and the
project's own scripts (``make final-scripts``)::

   clock_report: insertion min 314.1 ps at u_bank7/clk
   clock_report: insertion max 320.4 ps at u_bank0/clk
   clock_report: pass (insertion at most 340 ps, skew at most 20 ps)
   scan_shift: PASS, 17 chains shift all 61745 scan flops
   xreset: 1158 cycles after reset, 6 responses
   BENCH PASS   (routed netlists)
   vt_share: PASS, icc_top SLVT 9.1% of 44613 cells, limit 25%
   utilization: icc_top 82.5% (cells, taps and macros over the core)
   flat_timing: func  slow worst setup slack     43.7 ps, worst hold slack     22.0 ps
   flat_timing: func  fast worst setup slack    283.5 ps, worst hold slack      6.3 ps
   flat_timing: shift slow worst setup slack   4715.4 ps, worst hold slack     22.0 ps
   flat_timing: shift fast worst setup slack   4846.6 ps, worst hold slack      6.3 ps
   flat_timing: PASS, both modes meet setup and hold at both corners
   flat_clock: insertion min 497.7 ps at u_bank7/g_data[0].u_data.u_sram/clk
   flat_clock: insertion max 554.5 ps at u_channel.item_data[52]$_DFF_P_/CLK
   flat_clock: skew 56.8 ps
   flat_clock: PASS, insertion at most 600 ps and skew at most 100 ps at the slow corner
   compare_macros: PASS, 16 macros alike in master, location and orientation
   compare-macros-fixture: the moved bank was rejected, as it must be
   final-scripts: pass

The final's flat setup slack at the slow corner is +43.7 ps, where the run
record "Release run" read -0.1 ps; the path of that miss is read in the run
record "Final revision: ECO stage for flat timing".

``make handoff`` took 55 s and gathered 22 files for each revision: for
each level the GDS (the top merged with the bank), the LEF, the Liberty views
at the slow, typical and fast corners, the Verilog netlist, the SPEF of each
corner and the SDC of each mode, with a manifest::

   handoff: base: wrote build/handoff/base/MANIFEST, 22 files at b1e403c (dirty)
   handoff: final: wrote build/handoff/final/MANIFEST, 22 files at b1e403c (dirty)

The manifests name commit b1e403c with the tree dirty, because the sign-off
runs had written their figures into the record (``runs/signoff.csv``),
whose new rows are committed with this record. The final's bank files come
from ``build/final/icc_bank``, a link to the base bank's build, since the final
revision leaves the bank's RTL unchanged.

.. image:: img/top_base_release1.png
   :width: 600

.. image:: img/top_final_release2.png
   :width: 600

The base top's picture is the one of the run record "Release run": this
run's picture of the base top, scaled the same way, differs from it in no
pixel (ImageMagick's ``compare -metric AE`` counted 0), so it was not added
again. The final top's picture is this run's.

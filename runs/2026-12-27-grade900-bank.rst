900 MHz grade: the bank laid out again
======================================

The 900 MHz grade's bank is release 1.2's bank function, synthesized again
from the grade's sources (``make grade900-src``) with
``constraints/grade900/icc_bank.sdc`` (``clk`` at 1.111 ns) and laid out on
release 1.2's floorplan. Outline, rows, tracks, pins and SRAM places are
read from ``flow/grade900/released/icc_bank.def``, so the bank drops into
the released top floorplans. The stages are the targets
``grade900-bank-<stage>`` of ``flow/grade900/bank.mk``, and
``make grade900-bank`` runs them all. This record covers the first routed
bank, built by ``make grade900-bank`` at commit ``f7e1018``. The same
target at ``bdd438c`` writes the same ``final.def`` and ``final.gds``, byte
for byte.

Flow
----

Each stage saves a database in ``build/grade900/icc_bank`` and reports its
setup and hold slack and its SLVT share.

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
   * - ``synth``
     - synthesis of the grade's ``rtl/common`` and ``rtl/bank``
   * - ``floorplan``
     - reads the reference DEF, taps, swaps in scan flops, and compares the
       written floorplan with the reference (``grade900-bank-floorplan-fixture``
       moves one pin of the reference and must fail)
   * - ``pdn``
     - the released bank's grid, whose M6 straps are the supply pins
   * - ``place``
     - timing-driven placement, two chains stitched by location, port
       buffers, repair with 40 ps of setup margin
   * - ``spares``
     - 21 groups of 11 spares at release 1.1's spots, each flop an
       ``SDFHx1`` stitched into a chain (design review R5-2)
   * - ``cts``
     - the released bank's tree, SRAMs on the register tree, setup and hold
       repaired together at both corners
   * - ``route``
     - global routing, repair on the global routes, detailed routing, fill
   * - ``final``, ``gds``, ``views``, ``picture``
     - extraction, the abstract, GDS merge, one timing view a corner from
       the constraints without ``set_driving_cell``, the picture

Causes and fixes
----------------

**Hold buffers took setup at the tree.** Hold repaired after setup added
1,185 buffers, and the worst path fell from +65.5 ps to +42.2 ps. It ran
into the tag SRAM's ``wd_in[7]``, where a hold buffer behind a slow AO21
took 83 ps, because the SRAM pins need 50 ps of hold. Setup and hold are now
repaired in one call, which sizes cells where a hold buffer costs setup, and
the tree stage ends at +63.8 ps with 1,182 hold buffers against 1,185.

**M6 crowded over the data SRAMs.** The first global route exceeded the
adjusted capacity by 87 tracks on 86 gcell edges, 72 of the tracks on M6
over ``g_data[1]`` and ``g_data[2]``, and 54 edges were left after the
repair. The update logic sits in the middle column, and the read data of all four data SRAMs reaches it over
the two inner SRAMs, where M6 is the only layer that runs east to west. The
picture shows those M6 wires as the two bright columns. M6 has no pins to
reach in the bank, so global routing now keeps back 10% of its tracks
instead of 25%. One edge is left over its adjusted capacity after the
repair, below the south-west corner of ``g_data[2]`` (23 tracks there
against 24 wanted). It still has free tracks, and the router counts no edge
short of tracks, so the overflow over real capacity is 0:

.. code-block:: text

   groute: 1 gcell edges over their adjusted capacity
   grepair: 1 gcell edges over their adjusted capacity

The released bank, rebuilt from ``flow/bank`` at ``f7e1018``, leaves 48
such edges. Other changes were tried against the last edge and not kept,
because each moved it or cost more than it gave:

.. list-table::
   :header-rows: 1

   * - change
     - edges over the adjusted capacity after the repair
     - cost
   * - 5% reserve on M6
     - 1, the same edge
     -
   * - a second full global route after the repair
     - 1, the same edge
     -
   * - rows thinned 3 um deep below each data SRAM in global placement
     - 1, the same edge
     - 1,897 hold buffers instead of 1,182
   * - the placer's routing target at 90%
     - 1, the same edge
     - the data SRAMs joined the tree at its root, 1,643 hold buffers
   * - 20% reserve on M4
     - 1, at ``g_data[2]``'s west edge
     -
   * - 20% reserve on M2 to M5
     - 2, at ``g_data[2]``'s pin edge
     -

**Repair put inverter pairs into the scan links.** The spare stage walks both
chains from ``scan_in`` to ``scan_out`` to count them, and stopped at a flop
whose output reached the next scan input through two inverters that setup
repair had inserted. The walk now follows buffers and inverters. Each spare
flop sits ahead of its nearest chain flop and takes over that flop's scan
input net, so no net gains a pin.

**The place stage could overwrite the views.** The released place stage
writes an abstract and a slow view for the top to start with. A placement
run again with unchanged inputs, after its stamp is removed, would leave
that placed ``icc_bank_slow.lib`` behind a views stamp that still holds. The
grade's place stage writes neither, and only the final and views stages
write ``icc_bank.lef`` and the three views.

Stage figures
-------------

From ``make grade900-bank`` at ``f7e1018``. Slacks are in ps, setup at the
slow corner and hold over both corners, from the stage reports
(``reports/STAGE.rpt``). Before the tree the clock is ideal, and the routed
figures are on the layout tool's extraction. Overflow counts gcell edges
over their adjusted capacity, and over real capacity in brackets. Cells are
logic cells without taps, fill and SRAMs.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - SLVT
   * - synthesis
     - -175.5
     - -47,272.8
     -
     -
     -
     - 23,206
     - 4.4%
   * - placement
     - +97.6
     - 0
     - +5.1
     -
     -
     - 24,967
     - 1.1%
   * - spares
     - +97.6
     - 0
     - +5.1
     -
     -
     - 25,240
     - 1.1%
   * - tree, before repair
     - +78.9
     - 0
     - -22.9
     -
     -
     -
     -
   * - tree
     - +63.8
     - 0
     - +10.0
     -
     -
     - 26,698
     - 1.8%
   * - global route, before repair
     - +16.9
     - 0
     - -2.0
     - 1 (0)
     -
     -
     -
   * - global route, repaired
     - +69.9
     - 0
     - +9.9
     - 1 (0)
     -
     - 27,585
     - 1.9%
   * - routed and extracted
     - +71.7
     - 0
     - +9.0
     -
     - 0
     - 27,585
     - 1.9%
   * - sign-off
     - +98.8
     - 0
     - +9.1 (FF)
     - 0
     - pass
     - 27,585
     - 1.9%

Synthesis times its netlist before any placement, so its slack is no
layout figure. Release 1.2's bank lost 28 ps from placement to sign-off.
This bank read +97.6 ps after placement and +98.8 ps at sign-off.

The worst setup paths into the classes that fail in the routed 1.2 bank at
1.111 ns (run record "900 MHz timing study") read on the final database:

.. code-block:: text

   tag SRAM pins                    103.7 ps  g_tag[1].u_tag.u_sram/ce_in
   tag compare and victim (c_)      112.5 ps  c_evict$_DFF_P_/D
   issue and queues (t_)            112.4 ps  t_word[51]$_DFF_P_/D
   data SRAM pins                   157.7 ps  g_data[3].u_data.u_sram/wd_in[74]
   output ports                      71.7 ps  rsp_data[84]

The worst paths are now the RSP outputs from ``grant_q``, whose budget is
70% of the period.

SLVT
~~~~

SLVT is 1.9% of the cells at the end, against 25% allowed. Repair
spends it and gives it back: placement's slew repair left 667 SLVT cells,
setup repair at placement swapped 2,264 cells between flavours and left 285,
the tree stage raised the count to 471 and the global-route repair to 532.
Each stage's ``reports/STAGE_vt.rpt`` counts the SLVT cells on the worst
path of every endpoint within 100 ps of failing, by the unit that the path
ends in. After the tree, 114 of the 471 lay on such paths, most of them into
the logic-depth classes:

.. list-table::
   :header-rows: 1

   * - unit the paths end in
     - SLVT cells on them, after the tree
     - after routing
   * - ``u_output``
     - 44
     - 0
   * - ``t_word``
     - 19
     - 0
   * - ``g_tag`` (tag SRAM pins)
     - 12
     - 0
   * - ``c_evict``
     - 2
     - 0
   * - ``rsp_data``, ``node_data``, ``rsp_request``, ``scan_out`` (ports)
     - 25
     - 19
   * - ``g_entry``, ``u_update``, ``g_data``
     - 12
     - 0

After routing no internal endpoint is within 100 ps, so the 19 cells left on
such paths are all on port paths.

Spares
------

.. code-block:: text

   spares: chain 0 holds 3238 flops, 9 of them spares
   spares: chain 1 holds 3241 flops, 12 of them spares
   spares: 21 groups of 11 cells, 231 spares and 42 tie cells, 0.93% of the 24967 cells placed before
   spares: every spare within 2.0 um of its group's place

The gates and tie cells are ``dont_touch``. The flops are left free, because
the tree builder stops on a ``dont_touch`` flop, and their clock pins are on
the bank clock, so the tree reaches them and the chains shift through them.

Clock tree
----------

Every SRAM joins the register tree one level above the leaves, as in the
released bank. The table compares the grade with release 1.2's bank
(``icc_bank_11``), rebuilt from the released scripts at ``f7e1018``. Its
clock report figures are those of the 1.0 database, whose tree the 1.1 bank
keeps, and the tree-stage ones equal those of the run record "Second pass".
The project's clock report (``scripts/clock_report.tcl``) covers every register and SRAM
clock pin, and the sign-off figures come from ``report.json`` of the grade's
run and of ``signoff run signoff/icc_bank_11.toml --only clocks``.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - grade
     - release 1.2
   * - clock report on the tree database, insertion
     - 196.3 to 208.4 ps
     - 203.9 to 218.4 ps
   * - clock report on the tree database, skew
     - 12.1 ps
     - 14.4 ps
   * - clock report on the final database, insertion
     - 183.5 to 210.8 ps
     - 187.5 to 214.6 ps
   * - clock report on the final database, skew
     - 27.4 ps
     - 27.1 ps
   * - sign-off ``clock_latency_ns``
     - 177.9 ps
     - 182.6 ps
   * - sign-off ``clock_skew_ns``
     - 22.07 ps
     - 22.01 ps
   * - sign-off register spread, typical and fast
     - 16.8 ps, 15.2 ps
     - 16.9 ps, 15.2 ps
   * - sign-off clock slew, typical
     - 34.4 ps
     - 31.4 ps

``make grade900-bank-clock-report`` holds the tree database to the released
218.4 ps and 14.4 ps and passes. On the extracted layouts the two trees are
level within 0.3 ps of skew, with the grade's insertion lower throughout.
The latest sinks at sign-off are ``u_update.line_data`` and
``u_update.writeback_data`` behind their clock gates (192.2 ps). The earliest
sinks of the final report are two spare flops that the tree builder hung on
one leaf of four sinks 40 um across. A larger leaf buffer under the latest
gated branches, tried on the final database, made them 5 ps later, so the
tree was left as built.

Sign-off
--------

``signoff run signoff/icc_bank_900.toml --out build/signoff/dev_icc_bank_900 -j 8``,
after ``make grade900-src``, a whole run without ``--record``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  slack        42 of 42 items passed, 131 s
   PASS  clocks       10 of 10 items passed, 274 s
   PASS  routing      6 of 6 items passed, 293 s
   PASS  drc          3 of 3 items passed, 747 s
   PASS  mutants      2 of 2 items passed, 896 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for icc_bank_900: run once with --record, and commit it
   SIGNOFF FAIL icc_bank_900 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, slow corner, functional
     - +98.8 ps (``grant_q`` to ``rsp_data[84]``)
   * - hold, fast corner, functional and shift
     - +9.1 ps (``u_node.node_data_q[50]`` to ``req_data_q[33]/SI``)
   * - setup, slow corner, shift
     - +2.766 ns
   * - slew and capacitance
     - 0 pins over, worst slew 220.5 ps against 320 ps
   * - static IR drop
     - 0.67% on VDD, against 1.5%
   * - power at the workload, typical corner
     - 32.6 mW
   * - synthesized cells
     - 23,206
   * - logic cell area, core area
     - 4,383 um2, 18,842 um2

The only failing check is ``record``, which wants the grade's row in
``runs/signoff.csv`` from a run with ``--record``. No such run was made.

Own checks
----------

``make grade900-bank-checks`` at ``6835428``:

.. code-block:: text

   scan_shift: icc_bank has 6479 scan flops on 2 chains, 6736 cycles to shift
   scan_shift: 2 clocked flops off the chains, and 0 with a tied clock pin
   scan_shift: PASS, 2 chains shift all 6479 scan flops
   scan_shift: FAIL, chain 1: the output never follows the input (1287 unknown bits)
   grade900-bank-scan-fixture: the broken chain was rejected, as it must be
   vt_share: PASS, icc_bank SLVT 1.9% of 27585 cells, limit 25%
   utilization: icc_bank 54.8% (cells, taps and macros over the core)
   grade900-bank-checks: pass

The shift allows only the reset synchronizer's two stages off the chains.
The 6,479 scan flops are the 6,458 swapped flops and the 21 spare flops.

Run times
---------

Wall time and the peak resident memory of the largest process, one stage at
a time on eight threads at ``9abd93e`` (``/usr/bin/time``), beside other
jobs on the machine.

.. list-table::
   :header-rows: 1

   * - target
     - wall
     - peak memory
   * - ``grade900-bank-synth``
     - 4.7 s
     - 0.4 GB
   * - ``-floorplan``, ``-pdn``
     - 2.2 s each
     - 0.4 GB
   * - ``-place``
     - 11.3 s
     - 0.9 GB
   * - ``-spares``
     - 2.7 s
     - 0.6 GB
   * - ``-cts``
     - 7.2 s
     - 0.9 GB
   * - ``-route``
     - 13.9 s
     - 1.4 GB
   * - ``-final``
     - 4.5 s
     - 1.0 GB
   * - ``-gds``
     - 27.7 s
     - 0.3 GB
   * - ``-views`` (three sessions)
     - 15.9 s
     - 0.7 GB
   * - ``-picture``
     - 6.8 s
     - 0.4 GB
   * - ``grade900-bank-checks``
     - 15 s
     -
   * - whole sign-off
     - 15 min 1 s
     - 5.2 GB
   * - ``icc_bank_11 --only clocks``
     - 3 min 26 s
     -

Layout
------

.. image:: img/grade900_bank.png
   :width: 420

The routed bank (``make grade900-bank-picture``), scaled as the other run
pictures are. The four data SRAMs stand along the north edge and the tag
SRAMs near the port edge, and the two bright columns are the M6 wires over
``g_data[1]`` and ``g_data[2]``.

What failed or went unchecked
-----------------------------

* The ``record`` check fails until a run with ``--record`` writes the
  grade's row.
* The grade's skew on the extracted layout is 0.06 ps (sign-off) and
  0.3 ps (clock report) over the released bank's. It is lower at the tree
  stage, at the typical corner and in insertion.
* Global routing leaves one gcell edge one track over its adjusted capacity,
  with free tracks. The router's own count of edges short of tracks is 0.
* No top was laid out on this bank, so its views and abstract were read by
  no top flow, and flat timing did not run. Hold inside a bank reads 4 to
  6 ps worse flat than alone, which leaves about 3 to 5 ps of the 9.1 ps.
* The SRAM paths are estimates, because the kit's SRAM views are typical
  only. Equivalence was proved with ``scan_en`` at 0 and the scan outputs
  left out, and sign-off's DRC deck ran on 40 of the die's 196 windows, as
  its notes say.
* The study's path classifier was not run on this bank. The class lines
  above are the worst path into each group of endpoints.

900 MHz grade: top layout of both revisions
===========================================

The 900 MHz grade lays out release 1.2's top again from RTL at 1.111 ns, as a
drop-in for release 1.2's top in both revisions. This record gives the first
complete runs of the grade's top flow (``flow/grade900/top.mk`` and
``flow/grade900/top/``): synthesis, floorplan, grid, placement, clock tree,
routing, ECO, final database, GDS, abstract and timing views, and the checks
after them. Each revision was built from synthesis to views from its grade
sources as ``make grade900-src`` and ``make grade900f-src`` gave them on this
day, which is release 1.2's RTL with no grade patch yet.

The bank is release 1.2's (the 1.1 bank with spares), copied into
``build/grade900/icc_bank`` at the paths that the grade's bank will use: its
LEF, three timing views, GDS, DEF, routed netlist and database, and the SS and
FF parasitics of its sign-off run. The grade bank replaces these files when it
exists, and every figure below that involves a bank then has to be made again.

How to repeat the runs
----------------------

Every layout figure and check below was made at commit b26caa2, where both
revisions were last built from synthesis. Sign-off's groups ran on the
layouts of commit 78e184f, whose stage figures are the same to the last
digit. You run, from the repository root:

.. code-block:: sh

   make grade900-top grade900f-top                 # synthesis to GDS, views and picture
   make grade900-top-checks grade900f-top-checks   # drop-in, banks, SLVT, flat timing, clock, ports, scan
   make grade900-top-cts-groute grade900f-top-cts-groute
   make grade900-top-mouth-release GRADE_RELEASE_BUILD=<release 1.2 build folder>
   make grade900-top-taps-grid GRADE_RELEASE_BUILD=<release 1.2 build folder>
   signoff run signoff/icc_top_900.toml --only frozen --out build/signoff/grade900_top_frozen
   signoff run signoff/icc_top_900.toml --only slack,clocks,electrical --out build/signoff/grade900_top_timing

The release figures come from the build folder of release run 4. Each
layout session runs on four threads, and synthesis is held to four cores.

Drop-in
-------

The floorplan reads the die, rows, tracks, pins and bank places of the
reference (``flow/grade900/released/icc_top.def`` or ``icc_top_final.def``)
and inserts the taps as the released floorplan does. The flow compares the
floorplan DEF, the grid DEF and the final DEF with the reference, item by
item, and stops on any difference. ``make grade900-top-drop-in-fixture`` moves
one pin by one database unit, and the check rejects it, as it must. The base's
routed top gives::

   drop_in: build/grade900/icc_top/final.def has the 2711 items of flow/grade900/released/icc_top.def (all pins, rows, tracks, die and banks)
   compare_macros: PASS, 8 macros alike in master, location and orientation
   taps_grid: 4390 taps and the supply grid equal release 1.2's in .../r12/icc_top/final.def
   PASS  frozen       4 of 4 items passed, 58 s

The last line is sign-off's ``frozen`` check alone (``--only frozen``, with a
folder of its own), which holds ports, pins, pin order and outline against the
reference. The final revision gives the same four lines.

Results
-------

Both revisions route with no router marker and meet setup at SS and hold at
FF at the top alone. Flat with the eight banks, every path that touches the
top meets both, and the only flat misses lie inside the banks.

Stage figures, top alone, setup at SS and hold at the worse corner, in ps.
Overflow is what the global router reports over its adjusted capacity. Every
such edge still had free tracks, and detailed routing left no marker. Cells
count the top's own logic cells, taps and fill aside.

.. list-table:: Base revision
   :header-rows: 1

   * - stage
     - WNS
     - TNS (ns)
     - hold
     - overflow
     - markers
     - cells
     - SLVT
   * - place
     - +30
     - 0
     - +7.6
     -
     -
     - 31,090
     - 2.4%
   * - cts
     - 0
     - 0
     - +10.0
     -
     -
     - 35,006
     - 10.6%
   * - global route (cts_groute)
     - -54
     - -1.049
     - -4.1
     - 247
     -
     - 35,006
     - 10.6%
   * - repair on global routes
     - +6
     - 0
     - +9.5
     - 268
     -
     - 39,839
     - 14.0%
   * - route
     - +12
     - 0
     - +9.1
     - 296
     - 0
     - 41,041
     - 13.6%
   * - eco, final
     - +12
     - 0
     - +9.1
     -
     - 0
     - 41,041
     - 13.6%

.. list-table:: Final revision
   :header-rows: 1

   * - stage
     - WNS
     - TNS (ns)
     - hold
     - overflow
     - markers
     - cells
     - SLVT
   * - place
     - +19
     - 0
     - +5.6
     -
     -
     - 34,107
     - 4.4%
   * - cts
     - -8
     - -0.014
     - +9.8
     -
     -
     - 37,979
     - 5.6%
   * - global route (cts_groute)
     - -164
     - -4.423
     - -14.8
     - 336
     -
     - 37,979
     - 5.6%
   * - repair on global routes
     - -31
     - -1.035
     - +5.2
     - 445
     -
     - 43,956
     - 12.0%
   * - route
     - +21
     - 0
     - +6.7
     - 478
     - 0
     - 44,140
     - 12.0%
   * - eco, final
     - +21
     - 0
     - +6.7
     -
     - 0
     - 44,140
     - 12.0%

The ECO stage found both routed layouts within its margins (10 ps setup, 5 ps
hold) and left them unchanged::

   eco: routed layout at 20.9 ps setup and 6.7 ps hold, margins 10 and 5 ps
   eco: the routed layout meets the margins, no repair

Synthesis gave 25,005 cells (base) and 28,014 (final), under the 32,000 of the
limits. SLVT stays under 25% at every stage, and ``vt_share.py`` reads 13.6%
and 12.0% on the final DEFs.

Flat timing and clock
~~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.tcl`` and ``scripts/flat_clock.tcl`` read the top's
final netlist and parasitics, the bank's routed netlist and its sign-off
SPEFs, and the grade's constraints (``FLAT_SDC``)::

   flat_timing: func  slow worst setup slack    -21.1 ps, worst hold slack     26.4 ps
   flat_timing: func  fast worst setup slack    181.4 ps, worst hold slack      5.5 ps
   flat_timing: shift slow worst setup slack   4704.7 ps, worst hold slack     26.4 ps
   flat_timing: shift fast worst setup slack   4841.8 ps, worst hold slack      5.5 ps
   flat_clock: insertion min 483.1 ps at spare_22_sdfh_0/CLK
   flat_clock: insertion max 528.9 ps at u_bank0/g_entry[3].u_entry.buffer[303]$_DFF_P_/CLK
   flat_clock: skew 45.8 ps
   flat_clock: PASS, insertion at most 600 ps and skew at most 100 ps at the slow corner

The final revision reads -21.1 and 7.6 ps at the slow and fast corner,
insertion 471.0 to 523.0 ps and skew 52.0 ps. The flat timing check fails on
the -21.1 ps, which is release 1.2's bank at 1.111 ns: all 112 endpoints
within 10 ps of failing setup lie inside one bank (the tag SRAM paths of the
900 MHz study), and no path that starts or ends in the top is among them.
The least flat hold outside the banks is ``dram_fill_data[78]`` into a
landing buffer (5.5 ps, base) and ``reg_wdata[0]`` (7.6 ps, final).

Sign-off's timing groups
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run CONFIGURATION --only slack,clocks,electrical``, each into a
folder of its own, extracts the routed top afresh and times it over the
bank's views::

   PASS  electrical   13 of 13 items passed, 293 s
   FAIL  slack        44 of 45 items passed, 293 s
           fail min_period/func/SS: -0.033156 ns (at least 0), u_bank0/clk; 8 of 8 endpoints miss, by 0.2652 ns in all
   PASS  clocks       16 of 16 items passed, 800 s

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup, func, SS (ps)
     - +19.1
     - +27.1
   * - hold, func, FF (ps)
     - +8.7
     - +7.7
   * - setup, shift, SS (ns)
     - +4.708
     - +4.710
   * - clock latency, skew (ps)
     - 502, 26.4
     - 478, 26.9
   * - port skew (ps)
     - 17.0
     - 14.0

The only miss in both is the minimum period of the bank's view, 1,144 ps
against 1,111 ps, which is release 1.2's bank again. The ``clocks`` group
holds the registers on port paths near the mean arrival at every corner.

Causes and fixes
----------------

**Bounds that fence.** The first placement bounded every port group's
registers, the landing buffers among them, four registers to a fill data pin.
The placer keeps every other cell out of a region, so the leaf path's logic
stood outside the south band and the buffers' outputs crossed its edge: the
first global routes ran 98,155 tracks over capacity, 49,034 after ten
rounds. Widening the band to the channel moved the logic north of it instead.
The bounds now take a port's whole path (registers and the cells between them
and the pin) and only for ports with at most two registers, or wider ports
whose registers are nine tenths bounded already, as load enables are. The
landing buffers stay free. The placed top then routed globally at 87 tracks
over capacity, against 959 in release 1.0.

**Top registers after the banks.** The tree levels the top's registers with
the latest register behind each bank's pin, so the banks' registers ran ahead
of the top's, and the flat reference, which the banks' 51,808 clock sinks
set, would come before every top port register. The clock stage
now delays each bank's clock pin until the middle of its view's internal
latency meets the top's reference arrival, one or two buffers a bank. Flat
skew is 45.8 ps and 52.0 ps, and the flat reference lies among the port
registers (table below).

**Placement estimates under the channel.** At the clock tree the channel
classes met setup on placement estimates, and on the first global routes the
channel class read -54 ps (base) and -164 ps (final). The global routes give
the channel's nets about half again the capacitance of the estimate, and the
gather cells (``OR3x1``) and repeaters were sized for the estimate. The route
stage repairs on the global routes before detailed routing, which lifted the
channel class to +110.5 ps and +40.5 ps, and after routing it reads +90.5 ps
and +153.4 ps.

**Buses held to M4 to M7.** Holding the request, fill and gathered buses to
M4 to M7 overflowed the channel by 1,639 tracks, and on the global routes the
request bus to column 3 missed by 134 ps, 95 ps more than without the hold.
Only the gathered buses of columns 2 and 3 are held there now.

**Final revision's re-encryption port.** On the global routes after repair,
the final revision missed by 31 ps, all of it from ``reenc_req_ready``
through the load enable of ``reenc_req_data`` (ten cells and two hold
buffers, the enable fanning out over the 100 registers across 55 um of the
north band). Detailed routing starts within 40 ps of the period, and after
routing and repair this group meets setup by 20.9 ps. The grade's skid
register on ``reenc_req_ready`` removes the path.

**A lower routing adjustment in the channel** (0.10 against 0.25) was tried
for the mouth's overflow. It raised the final revision's global overflow from
336 to 5,204 tracks and was dropped.

Port groups
-----------

Each group's first and last registers are found by query: the fan-out of
every input port and the fan-in of every output port, through the logic up to
the first register. The core reset synchronizer, which gates the valid
outputs of four groups, belongs to none. Bounds (``flow/grade900/top/floorplan.tcl``):

.. list-table::
   :header-rows: 1

   * - bound
     - place
     - base cells
     - fill
   * - ``cnt``
     - west edge, y 124.8 to 164.1 um, 12 um deep
     - 581
     - 20.6%
   * - ``reg``
     - west edge, y 23.2 to 79.8 um, 12 um deep
     - 112
     - 4.3%
   * - ``reenc``
     - north end of the west region, 12 um deep
     - 603
     - 9.2%
   * - ``dram`` and ``mac``
     - south end of the west region, 12 um deep
     - 1,360
     - 29.2%

Distance from each pin to its farthest first or last register, after
routing, in um. The first columns are the bounded ports, the others the ports
whose many registers stay free.

.. list-table:: Base revision, distances
   :header-rows: 1

   * - group
     - bounded ports
     - mean
     - max
     - free ports
     - mean
     - max
   * - ``cnt``
     - 133
     - 12.2
     - 24.0
     - 5
     - 122.7
     - 166.8
   * - ``reg``
     - 75
     - 24.2
     - 55.5
     - 0
     -
     -
   * - ``dram``
     - 42
     - 11.1
     - 13.3
     - 522
     - 52.0
     - 122.2
   * - ``mac``
     - 634
     - 10.6
     - 35.6
     - 2
     - 28.8
     - 38.0
   * - ``reenc``
     - 101
     - 11.8
     - 18.9
     - 1
     - 58.3
     - 58.3

The free ``dram`` ports are the fill data pins, whose first registers are the
four landing buffers, and the free ``cnt`` ports are ``cnt_req_valid`` and
the request bits that reach the credit counters.

.. list-table:: Final revision, distances
   :header-rows: 1

   * - group
     - bounded ports
     - mean
     - max
     - free ports
     - mean
     - max
   * - ``cnt``
     - 127
     - 11.2
     - 19.6
     - 11
     - 95.0
     - 139.1
   * - ``reg``
     - 75
     - 22.5
     - 53.5
     - 0
     -
     -
   * - ``dram``
     - 42
     - 9.7
     - 13.8
     - 522
     - 50.2
     - 105.2
   * - ``mac``
     - 634
     - 11.1
     - 32.9
     - 2
     - 28.1
     - 36.2
   * - ``reenc``
     - 101
     - 12.8
     - 28.5
     - 1
     - 58.6
     - 58.6

Port paths' worst setup at SS and hold at FF, at the top alone (final stage)
and flat with the banks (``make grade900-top-flat-ports``), in ps, and each
group's register clock against the budgets' reference at SS, alone and flat:

.. list-table:: Base revision, port paths
   :header-rows: 1

   * - group
     - setup alone
     - setup flat
     - hold alone
     - hold flat
     - clock alone
     - clock flat
   * - ``cnt``
     - +25.1
     - +25.9
     - +22.1
     - +18.3
     - -17.8 to -1.8
     - -16.2 to -0.2
   * - ``reg``
     - +4,698.3
     - +4,701.5
     - +9.6
     - +9.1
     - -0.4 to +1.2
     - -0.4 to +1.2
   * - ``dram``
     - +24.2
     - +25.0
     - +9.4
     - +5.5
     - -18.2 to +5.0
     - -16.6 to +6.5
   * - ``mac``
     - +29.6
     - +30.4
     - +15.0
     - +11.1
     - -18.2 to +0.2
     - -16.6 to +1.7
   * - ``reenc``
     - +12.1
     - +12.8
     - +24.1
     - +20.3
     - -12.8 to -5.0
     - -11.2 to -3.5

.. list-table:: Final revision, port paths
   :header-rows: 1

   * - group
     - setup alone
     - setup flat
     - hold alone
     - hold flat
     - clock alone
     - clock flat
   * - ``cnt``
     - +27.4
     - +28.8
     - +29.8
     - +26.1
     - -14.3 to +4.7
     - -17.3 to +1.8
   * - ``reg``
     - +4,646.2
     - +4,650.5
     - +6.7
     - +7.6
     - -1.7 to +1.6
     - -1.7 to +1.6
   * - ``dram``
     - +26.1
     - +27.5
     - +18.4
     - +14.7
     - -14.0 to +4.1
     - -17.0 to +1.2
   * - ``mac``
     - +35.9
     - +37.3
     - +24.3
     - +20.6
     - -13.6 to +0.5
     - -16.5 to -2.4
   * - ``reenc``
     - +20.9
     - +22.3
     - +21.9
     - +18.2
     - -7.3 to -0.3
     - -10.2 to -3.2

The register port's budgets count from ``reg_clk`` at 10 ns, hence its large
setup slack. The flat reference is a bank register
(``u_bank7/u_request_fifo.storage[0][25]`` at 473.3 ps in the base), the
top's own is a landing buffer at 474.8 ps. Flat port hold is at most
3.9 ps below the top alone's, where release 1.2 lost 9 ps
(``dram_fill_valid``, 10.7 ps alone and 1.4 ps flat).

The clock stage puts every port group's registers on leaf nets of their own,
ahead of timing repair: where a leaf buffer drove other sinks too, a copy of it
on the same input takes the group's clock pins (38 copies in the base, 48 in
the final). A leaf more than 20 ps early gets one more stage of its own driver
in front of it (one ``dram`` leaf at -20.8 ps in the base). No spare cell is
used. At the fast corner the same registers lie from -8.8 to +7.2 ps of the
reference alone and from -3.3 to +12.7 ps flat in the base, and from -8.4 to
+11.0 ps and -7.7 to +11.7 ps in the final.

Channel mouth
-------------

The gathering registers (``u_channel``) are bounded in the channel from the
first column's halo, 12 um long. Each column's gather cells are found by query
(the cells that both banks of the column drive) and bounded to the middle
eight rows of the channel under the column's bus pins, 46 to 94 um along the
bank, so each gathered bus leaves its column straight. Screens at 35% density
cover the mouth east of the gathering registers during placement, leaving
out the first column's gather bound. The gathered buses of columns 2 and 3
are held to M4 to M7.

R4-3 asked for those buses on M7 over the banks. M7 runs north and south here
and carries the top's supply straps every 10.8 um over the whole die, so no
bus can run east and west on it. The buses run along the channel on M4 and M6,
and no signal wire runs over a bank.

Release 1.2's routed tops were timed the same way at 1.111 ns
(``make grade900-top-mouth-release``), top alone at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 base
     - grade base
     - release 1.2 final
     - grade final
   * - buffers more than 100 um off their way
     - 0
     - 0
     - 43
     - 0
   * - signal nets over the banks, wire
     - 0
     - 0
     - 92, 12,957 um
     - 0
   * - router markers in the mouth
     - 0
     - 0
     - 0
     - 0
   * - channel class worst setup (ps)
     - -42.6
     - +90.5
     - -70.3
     - +153.4
   * - global overflow in the mouth, after repair (tracks)
     -
     - 193
     -
     - 156

The script counts a buffer as off its way when it stands more than 100 um
outside the box of the first cell before it and the last cells after it that
are no buffers. It finds the 43 of design review R4-3 in the final and none
in the base, where the review counted 4 by hand.

The hit path's two classes, which the plan named as the ones that might need
a pipeline stage, at the slow corner in ps:

.. list-table::
   :header-rows: 1

   * - class
     - base, cts_groute
     - base, routed
     - final, cts_groute
     - final, routed
   * - gathered buses of column 2
     - +48.5
     - +134.5
     - +108.3
     - +229.4
   * - counter ingress, request bus to the banks
     - -43.4
     - +136.7
     - -14.4
     - +146.2
   * - counter ingress, ports to their registers
     - +49.4
     - +39.7
     - +31.6
     - +27.4

The counter ingress missed on the first global routes because the request
bus runs 580 um from the west edge strip to column 3 behind repeaters sized
for the placement estimate. The repair on the global routes closes it, and
neither class needs a pipeline stage from the layout side.

Spares and scan
---------------

Release 1.1's 24 spare groups stand at their spots, each with
``SDFHx1`` in place of ``DFFHQNx1``, its clock on ``clk``, its enable on
``scan_en`` and its other inputs tied low. The chains are stitched by
location after global placement. ``make grade900-top-scan`` shifts them in
the simulator with the bank's routed netlist::

   scan_shift: icc_top has 60996 scan flops on 17 chains, 7433 cycles to shift
   scan_shift: 10 clocked flops off the chains, and 0 with a tied clock pin
   scan_shift: PASS, 17 chains shift all 60996 scan flops

The final revision shifts all 61,772. The ten flops off the chains are the
synchronizer stages.

Each core chain takes the flops that stand in its bank's column of the
channel as its last links. Ten of the sixteen chains enter their bank from
the bank's own column: the first column's from the gathering registers, the
second column's from the leaf path's fill valid registers, and one chain each
in columns 2 and 3 from the column's spare flop. The other six (chains 4, 5,
6, 7, 12 and 14) enter banks 2, 3, 6 and 7 from the west region, 448 to
708 um away, because those columns hold no other top flop. Their stitch paths
meet setup in the functional mode with the rest of the top.

Pictures
--------

.. image:: img/grade900_top.png
   :width: 560

The routed base top without its supply nets, from
``make grade900-top-record-picture``. The west region's M7 wires run north and
south, the channel's buses along it, and no wire crosses a bank.

.. image:: img/grade900f_top.png
   :width: 560

The final revision likewise.

Run times and peak memory
-------------------------

Wall time of each stage on four threads beside other jobs, from the stage
stamps, and the largest peak that the stage's sessions print:

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final
     - peak memory
   * - synthesis
     - 7 s
     - 7 s
     - 0.5 GB
   * - floorplan and grid
     - 5 s
     - 5 s
     - 0.4 GB
   * - place
     - 20 s
     - 20 s
     - 1.1 GB
   * - cts
     - 49 s
     - 53 s
     - 1.3 GB
   * - route
     - 81 s
     - 126 s
     - 2.5 GB
   * - eco, final and parasitics
     - 28 s
     - 21 s
     - 1.8 GB
   * - GDS, views, picture
     - 93 s
     - 100 s
     - 1.0 GB (views)
   * - checks
     - 69 s
     - 74 s
     - 2.9 GB

What failed or went unchecked
-----------------------------

* The flat timing check fails on the bank's own paths (-21.1 ps), which the
  grade's bank has to close. It passes once every path inside a bank does.
* Six of sixteen chains enter their bank from the west region (section Spares
  and scan).
* The gathered buses do not run on M7 over the banks, which the layers of
  this kit do not allow (section Channel mouth).
* The global router's overflow over its adjusted capacity is not zero (296
  and 478 tracks after routing), though every such edge had free tracks and
  detailed routing left no marker.
* None of the grade's RTL patches was in the sources, so the port paths that
  they change (``reenc_req_ready``, the landing gate's enable, the outputs
  from flops, the final's second ``fill_data``) were laid out as release 1.2
  has them. The flow finds port registers by query and was not run on the
  patched sources.
* No whole sign-off ran, nor the function checks of the grade's
  configurations. Only the groups ``frozen``, ``slack``, ``clocks`` and
  ``electrical`` ran, and ``slack`` fails on the bank view's minimum period.
* The row ``icc_top_900:*`` in ``tb/pending`` still says that the grade's
  base top is not laid out. It was left for the project to update.
* Equivalence of the routed netlists with the RTL was not checked.

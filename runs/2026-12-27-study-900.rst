900 MHz timing study
====================

The 900 MHz grade runs the core clock ``clk`` at 1.111 ns instead of
1.25 ns, with ``reg_clk`` unchanged at 10 ns. The study's constraints
(``constraints/study900/``) are the released ones with the core period at
1111 ps, and ``make study900-sdc-check`` holds them to that. No design change
is part of this study.

Routed release 1.2 databases at 1.111 ns
----------------------------------------

You can repeat every figure of this section with::

   make study900-routed STUDY_RELEASE_BUILD=<build folder of release 1.2's make signoff>

from commit b082737, on the build folder of release run 4. The same target
at 42f35c4 gave the same result files, and the same failing control. The target times
each level at one corner a session in the layout tool on two threads, from
the netlists and SPEFs of the sign-off runs (``icc_bank_11``,
``icc_top_12`` and ``icc_top_final_12``), the way the flat timing check
does: the bank alone, each top alone over the bank's timing views, and each
top flat with its eight banks (``read_spef -path`` per bank). Only the
functional mode was timed. Every setup endpoint within 20 ps of failing and
every hold endpoint within 10 ps goes into a table with its three worst
paths in full (``scripts/study900_endpoints.tcl``), and
``scripts/study900_classes.py`` puts each path into one class by its start
and end instances. The rules are tried in order and the first that matches
names the class, so a path from the leaf path into a bank counts as leaf
path and landing, and any path that leaves a bank counts as channel. A path
whose start or end is no known unit of its level fails the run, which
``make study900-classes-fixture`` shows on a copy of the bank's report with
one start renamed. Inside a flat top, a path between two cells of one bank
takes the bank's classes (``bank ...``).

Figures of each session (ps):

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - worst setup
     - setup TNS
     - failing setup endpoints
     - worst hold
   * - ``icc_bank``
     - SS
     - -21.1
     - -97.5
     - 11
     - 26.4
   * - ``icc_bank``
     - FF
     - +176.5
     - 0
     - 0
     - 9.5
   * - base top alone
     - SS
     - -97.5
     - -12,198.7
     - 264
     - 33.7
   * - base top alone
     - FF
     - +105.6
     - 0
     - 0
     - 9.3
   * - final top alone
     - SS
     - -100.8
     - -11,231.9
     - 227
     - 22.0
   * - final top alone
     - FF
     - +96.5
     - 0
     - 0
     - 9.9
   * - base top flat
     - SS
     - -83.7
     - -9,967.0
     - 326
     - 26.4
   * - base top flat
     - FF
     - +117.6
     - 0
     - 0
     - 1.5
   * - final top flat
     - SS
     - -92.0
     - -9,258.9
     - 292
     - 22.0
   * - final top flat
     - FF
     - +113.2
     - 0
     - 0
     - 3.9

No hold endpoint fails at either corner, and no endpoint at SS comes within
10 ps of failing hold, nor any at FF within 20 ps of failing setup. The
class tables therefore give setup at SS and, in the last column, the number
of hold endpoints within 10 ps at FF with the least of their slacks.

Bank (``icc_bank`` alone):

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - TNS (ps)
     - worst (ps)
     - hold at FF
   * - SRAM reads and writes
     - 8
     - -82.4
     - -21.1
     -
   * - issue and queues
     - 2
     - -11.1
     - -7.3
     -
   * - tag compare and victim select
     - 1
     - -4.0
     - -4.0
     -
   * - same-node loop
     - 0
     - 0
     - +5.0
     -
   * - fill/evict entries
     - 0
     - 0
     - +12.8
     -
   * - bus ends
     - 0
     - 0
     -
     - 3, +9.5

Base top alone:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - TNS (ps)
     - worst (ps)
     - hold at FF
   * - port paths
     - 253
     - -11,758.3
     - -97.5
     -
   * - channel buses and gather columns
     - 3
     - -141.2
     - -72.6
     -
   * - sequencer and walk tracker
     - 7
     - -261.0
     - -47.1
     - 4, +9.3
   * - register port
     - 1
     - -39.4
     - -39.4
     -
   * - leaf path and landing
     - 0
     -
     -
     - 5, +9.5

Final top alone:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - TNS (ps)
     - worst (ps)
     - hold at FF
   * - port paths
     - 189
     - -9,910.6
     - -100.8
     -
   * - leaf path and landing
     - 4
     - -198.3
     - -85.8
     -
   * - channel buses and gather columns
     - 25
     - -905.3
     - -77.3
     -
   * - register port
     - 2
     - -108.2
     - -68.7
     - 1, +9.9
   * - sequencer and walk tracker
     - 5
     - -91.0
     - -34.1
     -
   * - ingress and steering
     - 2
     - -18.0
     - -9.0
     -
   * - response return
     - 0
     - 0
     - +3.7
     -

Base top flat:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - TNS (ps)
     - worst (ps)
     - hold at FF
   * - port paths
     - 227
     - -8,755.3
     - -83.7
     - 54, +1.5
   * - channel buses and gather columns
     - 3
     - -129.6
     - -68.7
     -
   * - sequencer and walk tracker
     - 7
     - -261.0
     - -47.1
     - 4, +9.3
   * - register port
     - 1
     - -39.4
     - -39.4
     - 1, +6.8
   * - leaf path and landing
     - 0
     -
     -
     - 5, +9.5
   * - bank SRAM reads and writes
     - 64
     - -659.2
     - -21.1
     -
   * - bank issue and queues
     - 16
     - -88.8
     - -7.3
     -
   * - bank tag compare and victim select
     - 8
     - -32.0
     - -4.0
     -
   * - bank same-node loop
     - 0
     - 0
     - +5.0
     -
   * - bank fill/evict entries
     - 0
     - 0
     - +12.8
     -
   * - bank bus ends
     - 0
     -
     -
     - 24, +9.5

Final top flat:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - TNS (ps)
     - worst (ps)
     - hold at FF
   * - port paths
     - 166
     - -7,266.3
     - -92.0
     - 19, +3.9
   * - leaf path and landing
     - 4
     - -208.9
     - -88.4
     -
   * - register port
     - 2
     - -117.2
     - -77.7
     - 1, +9.9
   * - channel buses and gather columns
     - 24
     - -768.5
     - -72.2
     -
   * - sequencer and walk tracker
     - 5
     - -91.0
     - -34.1
     -
   * - ingress and steering
     - 2
     - -23.9
     - -12.0
     -
   * - bank SRAM reads and writes
     - 64
     - -659.2
     - -21.1
     -
   * - bank issue and queues
     - 16
     - -88.8
     - -7.3
     -
   * - bank tag compare and victim select
     - 8
     - -32.0
     - -4.0
     -
   * - response return
     - 0
     - 0
     - +3.7
     -
   * - bank same-node loop
     - 0
     - 0
     - +5.0
     -
   * - bank fill/evict entries
     - 0
     - 0
     - +12.8
     -
   * - bank bus ends
     - 0
     -
     -
     - 24, +9.5

Worst paths
~~~~~~~~~~~

Each line gives the slack, the number of cells between start and end, the
start and end, and where they lie. The full lists, with every cell's place
in um, are in each session's ``result.txt`` under ``build/study900/routed``.
The bank's regions are named by thirds of its die, and the channel mouth
registers (``u_channel``) sit in the channel at x = 129 um, beside column 0.

Bank, SRAM reads and writes::

   -21.1  24  u_request_fifo.read_pointer[1] -> g_tag[3] tag SRAM addr_in[0]   south centre, pipeline head
   -18.8  26  g_entry[1].u_entry.list_count[2] -> g_tag[0] tag SRAM wd_in[6]
   -13.9  26  same start -> g_tag[0] wd_in[7]
    -7.4  25  same start -> g_tag[0] wd_in[0]
    -6.8  24  same start -> g_tag[0] wd_in[5]

Bank, issue and queues, and tag compare and victim select::

    -7.3  23  t_word[26] -> u_output.debt[2]      south centre
    -3.8  24  t_word[26] -> u_output.debt[0]
    -4.0  20  t_word[26] -> c_evict               south centre

Base top, port paths::

   -97.5   8  dram_fill_data[517] -> u_dram_end.u_landing_gate ICG enable   south edge -> west region
   -81.7  10  reenc_req_ready -> u_reenc_queue.reenc_req_data[2]
   -81.3  13  cnt_req_data[13] -> u_ingress.credits_q[4][2]
   -79.5   9  reenc_req_ready -> u_reenc_queue.reenc_req_data[70]
   -79.3  10  reenc_req_ready -> u_reenc_queue.reenc_req_data[3]

Base top, channel buses and gather columns (flat start in brackets)::

   -72.6  14  u_bank3 (u_output.out_valid) -> u_channel.item_data[48]   column 3 -> channel mouth
   -51.5  16  u_bank3 -> u_channel.item_data[39]
   -17.1  14  u_bank3 -> u_channel.item_data[49]
    +2.1  15  u_bank7 -> u_channel.item_data[78]
    +3.0  16  u_bank7 -> u_channel.node_data[0]

Base top, sequencer and walk tracker, and register port::

   -47.1  31  u_walk_tracker.child_q[1] -> u_walk_tracker.node_address[27]   west region
   -46.6  33  u_walk_tracker.remac_q -> u_walk_tracker.node_address[31]
   -44.9  33  u_walk_tracker.remac_q -> u_walk_tracker.node_address[28]
   -40.0  33  u_walk_tracker.remac_q -> u_walk_tracker.node_address[30]
   -38.9  32  u_walk_tracker.child_q[1] -> u_walk_tracker.node_address[29]
   -39.4  16  u_core_reset.stage2 -> u_reg_port.rdata_core_q[5]               west region, spare cells

Final top, the classes that the base lacks or that grow::

   -85.8  21  u_leaf_path.fill_data[13] -> u_bank3/fill_data[13]          west region -> column 3
   -85.6  21  u_leaf_path.fill_data[13] -> u_bank7/fill_data[13]
   -13.6  19  u_leaf_path.fill_data[13] -> u_bank2/fill_data[13]          -> column 2
   -77.3  20  u_bank7 -> u_channel.item_data[29]                        column 3 -> channel mouth
   -72.9  21  u_bank3 -> u_channel.item_data[73]
   -57.4  23  u_core_reset.stage2 -> u_channel.init_done                 west region -> channel
   -68.7  21  u_reg_file.ways_q[0][7] -> u_bank3/scan_in[0]              west region -> column 3
   -39.5  25  u_ingress.credits_q[0][2] -> u_reg_port.rdata_core_q[2]    west region
   -34.1  35  u_walk_tracker.parent_major_q[0] -> u_walk_tracker.major_next_q[63]
    -9.0  19  u_ingress.req_data[4] -> u_bank3/req_data[4]               west region -> column 3

Flat, the top's paths are those above. The bank's paths repeat in every
bank, with the same slack to 0.1 ps, and the worst lies in ``u_bank2``,
``u_bank3`` and ``u_bank6``. The flat port slacks are about 14 ps better than
alone, because the port budgets count from a register that the flat clock
reaches later. The flat final's worst port paths are its response port
(``u_rsp_return.cnt_rsp_data[79]`` to ``cnt_rsp_data[79]``, -92.0 ps, from
the channel to the west edge).

Pictures
~~~~~~~~

.. image:: img/study900_routed_top.png
   :width: 640

The base top with the five worst paths of each class: setup at SS and hold
at FF, each path drawn through its cells and ended by a square. Made by
``scripts/study900_picture.py`` in ``make study900-routed`` at commit b082737.

.. image:: img/study900_routed_bank.png
   :width: 480

The bank likewise. The four data SRAMs stand along the north edge, the tag
SRAMs near the port edge in the south.

Control at 1.25 ns
~~~~~~~~~~~~~~~~~~

The same scripts timed the bank alone and the flat base top with the
released constraints (``make study900-control``, part of the target above):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - this study
     - release 1.2
     - agrees
   * - flat base, SS setup
     - +55.44
     - +55.4
     - yes
   * - flat base, FF hold
     - +1.41
     - +1.4
     - yes
   * - bank, SS setup
     - +114.13
     - +113.72
     - no
   * - bank, SS hold
     - +26.45
     - +26.45
     - yes
   * - bank, FF setup
     - +218.23
     - +225.41
     - no
   * - bank, FF hold
     - +9.50
     - +9.49
     - yes

The flat figures agree only in a session that holds both corners, as the
flat timing check does. The port budgets count from the register nearest
the mean clock arrival over every corner that the session holds, so a
one-corner session picks another register and gives +55.27 ps and +1.54 ps.
The study's sessions hold one corner each, so their port paths carry that
offset of 0.1 to 0.2 ps.

The bank's setup figures do not agree, and ``make study900-control`` fails
on them. Both are port paths, whose budgets count from a register that the
layout tool picks differently from sign-off's timer: ``c_node[9]`` and
``u_side_register.storage[1][31]`` here against
``g_entry[4].u_entry.buffer[338]`` and
``u_output.u_job_queue.storage[1][38]`` in the sign-off run's effective
constraints. OpenSTA with the same scripts gives +113.71 ps at SS, which
agrees, and +225.51 ps at FF, 0.10 ps off. Hold agrees at both corners. The
bank's failing paths at 1.111 ns are internal, so this offset moves no
class.

What the figures suggest
~~~~~~~~~~~~~~~~~~~~~~~~

Port paths fail because their budgets are fixed. The top's input and output
delays are given in ps (500 for the counter ports, 625 for DRAM, 560 for
MAC, 680 for re-encryption), so each port path loses the whole 139 ps of
the shorter period, while the bank's budgets are 70% of the period and lose
42 ps. The worst are short paths (8 to 13 cells) from the fill and
re-encryption ports in the west region. This class holds nearly all of the
TNS.

The channel buses fail on wire length across the die. The failing items
start in banks 3 and 7, the far east column, and cross about 460 um of
channel and three gather columns to the mouth registers. The one other
failing endpoint of the class is the final's ``u_channel.init_done``, from
the core reset synchronizer in the west region. Banks of column 2
pass. In the final top 25 endpoints fail, against 3 in the base, and the
leaf path's FILL bus to banks 3 and 7 fails by 86 ps, with the same length
and a detour of its net to the south edge and back.

The sequencer fails on logic depth: the node address (31 to 33 cells) and
the final's 64-bit major increment (35 cells), all inside the west region.
The base's register port path runs through the spare cells of release 1.2's
metal ECO, which lie up to 60 um apart, so it is wire length made by the
ECO. The final's worst register-port path is a scan stitch from the register
file to bank 3's chain input, which the functional mode still times.

Inside the bank the paths are short in wire and long in logic: 20 to 26
cells from the request FIFO's read pointer or an entry's list count to a tag
SRAM's address and data pins, where the SRAM's setup time of 50 ps is taken
at the end. The same-node loop passes by 5 ps, and hold is untouched by the
period.

Run times and peak memory
~~~~~~~~~~~~~~~~~~~~~~~~~

Each session ran alone on two threads:

.. list-table::
   :header-rows: 1

   * - session
     - wall time (s)
     - peak memory (MB)
   * - ``bank_slow``
     - 2.16
     - 376
   * - ``bank_fast``
     - 2.46
     - 376
   * - ``top_slow``
     - 3.22
     - 491
   * - ``top_fast``
     - 3.23
     - 461
   * - ``final_slow``
     - 3.88
     - 513
   * - ``final_fast``
     - 3.95
     - 488
   * - ``flat_slow``
     - 22.22
     - 1,496
   * - ``flat_fast``
     - 19.44
     - 1,451
   * - ``flat_final_slow``
     - 17.42
     - 1,510
   * - ``flat_final_fast``
     - 19.95
     - 1,468
   * - ``control_bank_slow``
     - 2.32
     - 376
   * - ``control_bank_fast``
     - 2.26
     - 376
   * - ``control_flat_slow``
     - 18.21
     - 1,451
   * - ``control_flat_fast``
     - 20.36
     - 1,447
   * - ``control_flat``
     - 39.95
     - 2,430
   * - ``control_bank_slow_sta``
     - 47.69
     - 732
   * - ``control_bank_fast_sta``
     - 43.27
     - 723

The sessions took 6 minutes together. With the classifier, which reads
each top's DEF of 123 MB for the places, the whole target took 12 minutes.

``make study900-classes-fixture`` and ``make study900-sdc-fixture`` failed
on their bad inputs, as they must. ``make study900-routed`` itself exits
with an error, because its control fails on the bank's two setup figures
(section Control at 1.25 ns), and that miss stays listed here.

Not checked: shift mode, the typical corner, and the top's own timing views
at 1.111 ns (the top-alone sessions read the bank's 1.25 ns views, whose
arcs do not depend on the period). Near-failing means within 20 ps for setup
and 10 ps for hold, and paths beyond that were not classified.

Placed trial
------------

The 900 MHz grade keeps the 800 MHz outlines, pins, pin order, partition
ports and bank placement, and only the core clock moves from 1.25 ns to
1.111 ns. This trial builds the cache bank and the base top of release 1.2 at
the new period, each on its released floorplan, through the place stage's
repair, and times them at the slow corner by path class. Neither level fails
setup after placement. The top has 7.2 ps left, on the re-encryption ready
port, and the bank has 49.8 ps, on the tag compare.

Every figure below was made at commit 37a8875 with
``make TARGET STUDY_RELEASE_BUILD=DIR``, where ``DIR`` is the build folder of
release run 4, and made again at 42f35c4, where both parts of the study
load together, with the same placed DEFs and class tables. The targets are in
``flow/study900/trial.mk`` and are named with each table. A second build from
an empty ``build/study900`` gave the same placed DEFs and the same class
tables.

How the trial was built
~~~~~~~~~~~~~~~~~~~~~~~

Each level was synthesized from release 1.2's RTL with the study's
constraints (``constraints/study900``), which are the released ones with the
period at 1,111 ps. The bank of 1.2 is the 1.0 bank's RTL, and the base top is
made from ``build/r12/src`` by ``make r12-src``. The layout stages are the
released ones, run from ``flow/study900`` with a setup that reads the study's
constraints and holds the session to four threads:

* The bank's floorplan takes the die, the 297 pins and the eight SRAMs from
  the released bank's floorplan DEF, and then inserts the hold strips, taps
  and scan flops as the released stage does. Its pins, SRAMs, taps and rows
  came out identical to the released floorplan.
* The top's floorplan is the released stage with the released pin file
  (``TOP_PIN_PLACEMENT``). Its die (662.256 x 301.050 um), pins and bank
  placement came out identical to the released floorplan.
* Placement is the released place stage: timing-driven global placement,
  two bank chains or seventeen top chains stitched by location, port buffers,
  ``repair_design``, ``repair_timing -setup`` and legalization on
  placement-estimated wires (``set_wire_rc`` from the platform, clock wires on
  M5, ``estimate_parasitics -placement``).
* The top places on the placed trial bank's own abstract and views. The place
  stage writes the LEF and the slow view, and ``study900-bank-view`` writes
  the fast and typical views from the placed bank, one session a corner.

Clock gates are the ones synthesis kept from the RTL (8 in the bank, 61 in the
top). The constraints' 5% derates on cells and nets and their 40 ps of setup
uncertainty are in every figure.

No tree exists after placement, so the clock is ideal. Insertion is not
modelled: every register and SRAM clock pin sees the edge at 0 ps, and the
40 ps uncertainty is the only clock margin. The port budgets call
``at_mean_arrival clk``, which before the tree gives plain ``-clock clk``, so
a budget reads as an absolute delay from the ideal edge. At the top the
budgets are the 800 MHz grade's absolute delays (500 ps for ``cnt_*``, 625 ps
for ``dram_*``, 560 ps for ``mac_*``, 680 ps for ``reenc_*``), so the whole
period cut of 139 ps falls on the logic behind each port. The bank's budgets
and the top's scan budgets are shares of the period (70% and 40%) and shrink
with it.

The classes come from the study's endpoint table (``scripts/study900_endpoints.tcl``)
and classifier (``scripts/study900_classes.py``), used unchanged. The table
holds every endpoint within 300 ps of failing (``STUDY_SETUP_MARGIN``) with
its worst path, and the timing session loads the slow corner alone, because
the classifier reads reports of one corner. See "What was not checked" for why
the margin stays under 312 ps.

Size
~~~~

Made by ``study900-bank-timing`` and ``study900-top-timing``, which run the
project's ``vt_share.py`` and ``utilization.py`` on the placed DEFs. The
release columns are the same scripts on the released placed DEFs at 1.25 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - bank, trial
     - bank, release
     - top, trial
     - top, release
   * - cells from synthesis
     - 23,214
     - 23,015
     - 25,005
     - 25,734 (1.2)
   * - logic cells placed (no taps, fill or macros)
     - 24,958
     - 24,931
     - 30,107
     - 30,228 (1.0)
   * - scan flops
     - 6,458
     - 6,458
     - 9,308
     -
   * - SLVT share (bar 25%)
     - 1.1%
     - 0.7%
     - 11.9%
     - 0.9%
   * - utilization of the core
     - 53.4%
     - 53%
     - 81.7%
     - 82%
   * - west region, channel mouth (bars 60%, 55%)
     -
     -
     - 21.5%, 23.5%
     -

The top's placed cells count its port and repair buffers. Its SLVT share rose
from 1.9% after synthesis to 11.9%, because ``repair_timing`` changed the
flavour of 1,479 cells to recover the port paths.

Bank timing by class
~~~~~~~~~~~~~~~~~~~~

Made by ``study900-bank-timing`` (trial, 1.111 ns) and
``study900-release-bank-timing`` (the released bank's placement at 1.25 ns,
timed and classed the same way). Slow corner, func mode, setup, in ps.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints within 300 ps
     - failing
     - TNS
     - worst slack
     - worst slack at 1.25 ns
     - cost of the period
   * - tag compare and victim select
     - 213
     - 0
     - 0
     - 49.8
     - 143.7
     - 93.9
   * - fill/evict entries
     - 1,028
     - 0
     - 0
     - 62.4
     - 168.9
     - 106.5
   * - SRAM reads and writes
     - 471
     - 0
     - 0
     - 68.3
     - 154.0
     - 85.7
   * - ports
     - 293
     - 0
     - 0
     - 69.4
     - 141.5
     - 72.1
   * - issue and queues
     - 68
     - 0
     - 0
     - 70.3
     - 162.1
     - 91.8
   * - same-node loop
     - 1,143
     - 0
     - 0
     - 72.1
     - 159.2
     - 87.1
   * - bus ends
     - 21
     - 0
     - 0
     - 179.8
     - 278.7
     - 98.9

The reset synchronizer's recovery path has 718 ps and lies outside the table.
Within the SRAM class the worst write is a tag SRAM's chip enable (68.3 ps)
and the worst read is ``g_data[3]`` into the update's line data (116.3 ps).
The period takes 72 to 107 ps from every class, less than the 139 ps cut,
because the place stage's repair works harder at the new period. It resized
2,901 cells and the bank's SLVT share went from 0.7% to 1.1%.

Top timing by class
~~~~~~~~~~~~~~~~~~~

Made by ``study900-top-timing``. Slow corner, func mode, setup, in ps. The
banks are the placed trial bank's slow view.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints within 300 ps
     - failing
     - TNS
     - worst slack
   * - port paths
     - 634
     - 0
     - 0
     - 7.2
   * - channel buses and gather columns
     - 175
     - 0
     - 0
     - 81.5
   * - leaf path and landing
     - 1,072
     - 0
     - 0
     - 94.0
   * - sequencer and walk tracker
     - 487
     - 0
     - 0
     - 140.2
   * - MAC and DRAM ends
     - 224
     - 0
     - 0
     - 148.3
   * - register port
     - 31
     - 0
     - 0
     - 183.1
   * - ingress and steering
     - 97
     - 0
     - 0
     - 195.7
   * - response return
     - 46
     - 0
     - 0
     - 224.5

The released 1.0 top placed at +78.0 ps (its place log). It was not classed
here, because the top's setup reads the bank views beside the level's folder,
which for this study are the trial bank's.

Repair after placement
~~~~~~~~~~~~~~~~~~~~~~

The place stage's ``repair_timing`` log gives the slack before and after it,
as the repair judges it (``place.log`` of each level, in ps).

.. list-table::
   :header-rows: 1

   * - level
     - before repair
     - failing endpoints before
     - after repair
   * - bank, trial at 1.111 ns
     - +49.4
     - 0
     - +49.8
   * - bank, release at 1.25 ns
     - +54.5
     - 0
     - +141.5
   * - top, trial at 1.111 ns
     - -242.3 (TNS -11,640)
     - 138
     - +7.2
   * - top, release 1.0 at 1.25 ns
     - -153.0 (TNS -536)
     - 5
     - +78.0

Worst paths
~~~~~~~~~~~

Short form: slack, logic depth (cells between the start and end instances),
start and end. All are in the named region of the level.

Top, port paths (west region)::

   7.2 ps  depth 10  port reenc_req_ready -> u_reenc_queue.reenc_req_data[52]
   9.0 ps  depth 10  port reenc_req_ready -> u_reenc_queue.reenc_req_data[38]
   9.7 ps  depth 10  port reenc_req_ready -> u_reenc_queue.reenc_req_data[41]
   9.7 ps  depth 11  port reenc_req_ready -> u_reenc_queue.reenc_req_data[0]
   9.7 ps  depth 11  port reenc_req_ready -> u_reenc_queue.reenc_req_data[28]

Top, channel buses and gather columns (from bank 7 in column 3 to the channel)::

  81.5 ps  depth 21  u_bank7 -> u_rsp_return.rsp_grant[1]
  84.9 ps  depth 21  u_bank7 -> u_rsp_return.rsp_grant[2]
  85.9 ps  depth 21  u_bank7 -> u_rsp_return.rsp_grant[0]
  86.7 ps  depth 21  u_bank7 -> u_rsp_return.rsp_grant[3]
  95.5 ps  depth 20  u_bank7 -> u_rsp_return.rsp_grant[5]

Top, leaf path and landing (west region)::

  94.0 ps  depth 19  u_leaf_path.state_q[1][2] -> u_mac_end.mac_req_data[540]
  98.8 ps  depth 17  u_leaf_path.state_q[1][2] -> u_mac_end.mac_req_data[539]
 104.8 ps  depth 19  u_leaf_path.state_q[1][2] -> u_mac_end.mac_req_data[541]
 105.6 ps  depth 20  u_leaf_path.landed_buffer_q[1] -> u_leaf_path.parent_count_q[5]
 107.6 ps  depth 19  u_leaf_path.state_q[1][2] -> u_mac_end.mac_req_data[545]

Bank, tag compare and victim select (south centre)::

  49.8 ps  depth 24  t_word[26] -> c_evict
  54.7 ps  depth 21  t_word[26] -> c_node[7]
  56.0 ps  depth 21  t_word[26] -> c_node[18]
  56.8 ps  depth 21  t_word[26] -> c_node[15]
  57.1 ps  depth 21  t_word[26] -> c_node[16]

Bank, fill/evict entries (south centre)::

  62.4 ps  depth 20  c_node[4] -> g_entry[0].u_entry.state[1]
  62.5 ps  depth 20  c_node[4] -> g_entry[0].u_entry.state[0]
  73.7 ps  depth 19  g_entry[3].u_entry.state[0] -> t_word[2]
  76.8 ps  depth 19  g_entry[3].u_entry.state[0] -> t_word[51]
  79.4 ps  depth 20  c_node[4] -> g_entry[3].u_entry.state[1]

Bank, SRAM reads and writes (south centre to the tag SRAMs)::

  68.3 ps  depth 21  u_request_fifo.read_pointer[1] -> g_tag[1].u_tag.u_sram/ce_in
  70.7 ps  depth 21  u_request_fifo.read_pointer[1] -> g_tag[0].u_tag.u_sram/addr_in[0]
  72.3 ps  depth 21  u_request_fifo.read_pointer[1] -> g_tag[0].u_tag.u_sram/ce_in
  73.8 ps  depth 21  u_request_fifo.read_pointer[1] -> g_tag[1].u_tag.u_sram/addr_in[0]
  75.5 ps  depth 21  u_request_fifo.read_pointer[1] -> g_tag[3].u_tag.u_sram/addr_in[0]

The full paths, with the place of every cell, are in
``build/study900/LEVEL/timing/classes.txt`` and ``paths_setup.rpt``.

Causes and fixes
~~~~~~~~~~~~~~~~

No class fails after placement, but the stages still to come take slack. In
release 1.2 the bank went from +141.5 ps at placement to +113.7 ps at
sign-off (-28 ps), and the top from +78.0 ps to +47.0 ps (-31 ps). The same
loss would leave the bank near +22 ps and the top's port paths near -24 ps.
That is an estimate from the release's own runs, not a timed result. The
three tightest classes are taken in turn.

**Top port paths.** The ``reenc_req_ready`` input has an absolute budget of
680 ps, so 391 ps of the period remain after the 40 ps uncertainty, against
530 ps at 1.25 ns. The path is ten SLVT cells, 360 ps from the port to the
register, from the port buffer through the load enable of the
``reenc_req_data`` register, all in the west region. The cause is the port budget, not wire or depth, and SLVT has
already been spent on it. Registering the ready in ``u_reenc_queue`` (a skid
stage, so that the port drives one flop) takes the enable logic off the port
path. The port path would then be the port buffer into a flop, about 730 ps
of arrival against 1,047 ps required in this trial, and the enable logic would
get a whole period. The re-encryption request is off the hit path, so the hit
latency stays at 8 cycles. Useful skew cannot carry this class, because
sign-off holds registers on port paths close to the mean clock arrival.

**Top channel buses.** The worst paths start at bank 7's ``rsp_request``
(178 ps from the bank's clock pin in its view) and end at the grant registers
of ``u_rsp_return``. Six BUFx3 repeaters take 321 ps to bring the request
from column 3 to the response arbiter, and the arbiter adds 15 more levels.
The cause is wire across the die into a deep arbiter. The banks cannot move
in a drop-in, so the fix is a register for each column's request at the
channel mouth, which removes the 321 ps of wire from the arbiter's cycle. As
the microarchitecture (section "Ingress and response return") says, a register
on ``rsp_request`` takes the hit latency from eight cycles to nine, which is
the interface's limit. A cheaper step to try first is routing the
request nets on M6 and M7 with stronger repeaters, for which this trial gives
no figure.

**Bank tag compare and victim select.** The worst path runs from the tag word
``t_word[26]`` through the way compare and the PLRU victim choice into
``c_evict``, 24 cells within about 20 um in the south centre. 18 of its cells
are RVT, four LVT and two SLVT. The cause is logic depth, with no wire and no SRAM on
the path. The bank is at 1.1% SLVT against the 25% bar, so the post-tree
repair has room to swap this class to SLVT. At the top the same repair lifted
138 failing endpoints from -242 ps to +7 ps, with 1,479 flavour changes.
If the routed bank still misses, the compare result can be registered before
the victim select, which adds a cycle to a miss only and leaves the hit
latency alone.

The SRAM class reads 68.3 ps on tag SRAM writes from the request FIFO's read
pointer and 116.3 ps on data SRAM reads. After the tree the SRAMs will be
clocked with the register tree (the released bank's tree joins them one or two
levels up) within the 600 ps of insertion and 100 ps of skew that the
specification (section "Clocking") allows, and this trial does not show that
arrival.

Early sign-off
~~~~~~~~~~~~~~

Made by ``study900-early-bank`` and ``study900-early-top``, one after the
other, with ``signoff/icc_bank_900.toml`` and ``signoff/icc_top_900.toml`` on
the placed DEFs. Each configuration includes the locked 900 MHz limits. The
top takes the placed trial bank's LEF and its three views.

.. list-table::
   :header-rows: 1

   * - check
     - ``icc_bank_900``
     - ``icc_top_900``
   * - lock
     - pass, 2 of 2
     - pass, 2 of 2
   * - placement (taps)
     - pass, 2 of 2 (24,958 of 24,958 cells on a row)
     - pass, 2 of 2 (30,107 of 30,107 cells on a row)
   * - exceptions
     - pass, 3 of 3
     - pass, 3 of 3
   * - constrained
     - pass, 19 of 19
     - pass, 19 of 19
   * - sdc
     - pass, 20 of 20
     - pass, 21 of 21
   * - timed endpoints, exceptions
     - 27,488, 4
     - 41,129, 11

The summary lines read::

   SIGNOFF PARTIAL icc_bank_900 (not signed off): 5 passed; not run: design, bench, ...
   SIGNOFF PARTIAL icc_top_900 (not signed off): 5 passed; not run: design, bench, ...

Both notes name the ports timed by ``set_max_delay`` alone (``rst_n`` in the
bank, ``reg_rst_n``, ``rst_n``, ``scan_in[16]`` and ``scan_out[16]`` at the
top), as the released configurations have them.

Run times
~~~~~~~~~

Wall time on four threads beside other jobs, and the peak resident memory of
the largest process, from ``/usr/bin/time``.

.. list-table::
   :header-rows: 1

   * - target
     - wall
     - peak memory
   * - ``study900-bank-synth``
     - 6 s
     - 0.4 GB
   * - ``study900-bank-floorplan``, ``-pdn``
     - 6 s
     - 0.4 GB
   * - ``study900-bank-place``
     - 24 s
     - 0.9 GB
   * - ``study900-bank-view``
     - 13 s
     - 0.4 GB
   * - ``study900-top-synth``
     - 9 s
     - 0.5 GB
   * - ``study900-top-floorplan``, ``-pdn``
     - 8 s
     - 0.4 GB
   * - ``study900-top-place``
     - 27 s
     - 1.1 GB
   * - ``study900-bank-timing``, ``-top-timing``
     - 6 s and 7 s
     - 0.4 GB
   * - ``study900-early-bank``
     - 2 min 0 s
     - 0.7 GB
   * - ``study900-early-top``
     - 3 min 25 s
     - 0.8 GB

Synthesis sets eight threads in its own script. It was held to four cores by
running make under ``taskset -c 0-3``.

Layout
~~~~~~

.. image:: img/study900_trial_bank.png
   :width: 300

.. image:: img/study900_trial_top.png
   :width: 600

The pictures (``study900-trial-pictures``) show the placed bank with its four data
SRAMs along the north edge and the tag SRAMs near the port edge, and the
placed top with the west region and two rows of banks around the channel.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* Hold was not repaired or judged. The place stage repairs setup only, and the
  table holds hold endpoints within 10 ps at the slow corner alone (none in
  the bank, four register port inputs at the top at 9.2 to 9.4 ps).
* The classifier stops at a path group whose name holds a space. The top's
  ``set_max_delay`` paths form the group ``path delay``, whose first
  endpoints read 312 ps (``rst_n`` to ``u_bank3/rst_n``) and 331 ps (the
  register crossing into ``u_reg_port.rdata_core_q``). The margin was kept at
  300 ps so that the classifier runs, and those paths are left out of the
  class tables. The classifier itself was not changed.
* The bank's views were written from placement with an ideal clock, so the
  top sees the bank's outputs without the bank's insertion. The released
  top's tree balances its registers to the banks' latency, so the difference
  should largely cancel, but it was not timed.
* The released top was not classed at 1.25 ns. Only its place log's figures
  are given.
* No clock tree, routing or extraction was run, so the outlook under
  "Causes and fixes" is an estimate from release 1.2's own stage-to-sign-off
  losses.
* The sign-off configurations name GDS files that a routed trial would write,
  and a whole sign-off run on them would fail until those exist. They have no
  ``[frozen]`` section, so the drop-in (outline, pins, pin order) is shown
  only by the floorplans' identity with the released ones, not by sign-off.

Plan
----

The grade is release 1.2's function in both revisions, laid out again at
1.111 ns. The routed 1.2 databases fail setup at the slow corner in seven
classes, and the placed trial, which repairs at the new period, meets setup
in every class after placement. Release 1.2 lost 28 ps (bank) and 31 ps
(top) from placement to sign-off, so the trial's margins less those losses
are the expected margins of a grade built with no other change. The table
gives, for each class that fails in the routed databases, the cause that
the paths show and the fix taken at that cause. Slacks are at the slow
corner in ps, flat for the routed databases and after placement for the
trial.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 26 40

   * - class
     - routed 1.2, flat (base / final)
     - trial after placement
     - cause
     - fix and expected gain
   * - port paths
     - -83.7 / -92.0
     - +7.2
     - The top's port budgets are absolute, so the logic behind each port
       loses the whole 139 ps. The worst trial path is ``reenc_req_ready``
       through the load enable of the 100-bit ``reenc_req_data`` register
       (ten cells, already SLVT). The worst routed path ends on the DRAM
       end's landing clock gate, whose clock arrives at 360.9 ps against
       530.9 ps at the port registers, and the gate takes 55.1 ps of setup.
     - Repair at the new period, which took the trial's top from -242.3 ps
       (138 endpoints) to +7.2 ps. A skid register on ``reenc_req_ready``
       in ``u_reenc_queue``, off the hit path: the trial's path then ends at
       one flop behind the port buffer, about 730 ps of arrival against
       1,047 ps required. The landing gate's enable from a register one
       cycle earlier, on the miss path only: about 225 ps on that endpoint
       (the gate's early clock and its setup, from the routed report).
   * - channel buses and gather columns
     - -68.7 / -72.2
     - +81.5
     - Wire across the die. The failing items start in banks 3 and 7 and
       cross about 460 um to the mouth registers, six repeaters and 321 ps
       in the trial. The routed loss beyond the trial (about 150 ps) comes
       with the crowded mouth of R4-3: 43 buffers more than 100 um off
       their way in the final, 4 in the base.
     - First the floorplan of R4-3: the gathered buses of columns 2 and 3
       on M7 over the banks as planned routes, the gathering registers at
       the mouth, and density screens in it. The trial's +81.5 ps is the
       margin with wires on their way, less the top's 31 ps of placement
       loss. If that is not reached, the one pipeline stage that the hit
       latency allows (8 cycles now, 9 allowed) goes on the gathered buses
       at column 2 (158 flops for RSP and NODE), which takes the 321 ps of
       column-3 wire out of the mouth's cycle. The same-node loop keeps its
       one cycle.
   * - leaf path and landing (final only)
     - passes / -88.4
     - +94.0
     - The FILL bus from ``u_leaf_path.fill_data`` to banks 3 and 7 has the
       base's length plus a detour of its nets to the south edge and back
       through the final's mouth. The base's same paths pass.
     - The mouth's floorplan as above, and a duplicate of the 71-bit
       ``fill_data`` register for the east columns placed at the mouth
       (FILL is on the miss path, so the hit latency is untouched).
       Expected: at least the base's margin on these paths, 88 ps better
       than the final's now.
   * - register port
     - -39.4 / -77.7
     - +183.1
     - Base: the path runs through release 1.2's metal-only spare cells, up
       to 60 um apart. Final: a scan stitch from ``u_reg_file.ways_q`` to
       ``u_bank3/scan_in[0]``, which the functional mode times because the
       bank's view carries the arc.
     - Laid out again, the change's registers are placed with their logic,
       as the trial's +183.1 ps shows. The top's chains are stitched by
       location with each chain entering a bank from the bank's own column,
       which removes the west-to-column-3 wire from the stitch.
   * - sequencer and walk tracker
     - -47.1 / -34.1
     - +140.2
     - Logic depth: 31 to 33 cells into ``node_address`` and 35 cells in the
       final's 64-bit ``major_next_q`` increment, all in the west region.
     - Repair at the new period (trial +140.2 ps, about +109 ps after the
       top's placement loss). The walk tracker is off the hit path, so the
       address can be computed a cycle earlier if a routed grade misses.
   * - ingress and steering (final only)
     - passes / -12.0
     - +195.7
     - Logic depth behind the request register toward bank 3.
     - Repair at the new period.
   * - bank: SRAM reads and writes, issue and queues, tag compare and
       victim select
     - -21.1, -7.3, -4.0 in each bank
     - +68.3, +70.3, +49.8
     - Logic depth: 20 to 26 cells from the request FIFO's read pointer or
       an entry's list count into a tag SRAM's address and data pins, where
       the SRAM takes 50 ps of setup, and from the tag word through the way
       compare and PLRU choice into ``c_evict``.
     - Repair at the new period, with the bank at 1.1% SLVT against the
       25% allowed. Expected after the bank's 28 ps of placement loss:
       +40, +42 and +22 ps. If the routed bank misses, the compare result
       is registered before the victim select, which adds a cycle to a miss
       only.

The same-node loop passes in the routed bank (+5.0 ps) and in the trial
(+72.1 ps), so the compare, increment and merge stay in one cycle. No class
fails hold at either corner in the routed databases, because hold does not
depend on the period.

Held against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The grade is a drop-in. Each grade configuration compares its layout with
the 1.2 DEF of its level under ``[frozen]`` with ports, pins, pin order and
outline kept (bank die 139.536 x 139.320 um, top die 662.256 x 301.050 um),
and the macro comparison script holds the eight banks' places at the top
against the 1.2 top. Cells, the lower layers and the clock tree are laid out
again. The trial's floorplans came out identical to the released ones in
die, pins, macros, taps and rows.

Port registers and the budgets' reference (R6-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the routed 1.2 databases at the fast corner, no port path of a top alone
comes within 10 ps of failing hold, but flat the base has 54 port endpoints
within 10 ps, the least at +1.5 ps, and the final 19, the least at +3.9 ps.
The budgets count from the register nearest the mean clock arrival, and
some port registers are clocked well after it (the new fill transfer
register at 373.7 ps against 314.6 ps). The grade's tree puts the registers
of each port group on leaf nets of their own and, after the tree, brings
each within 20 ps of the mean arrival with delay buffers on those leaf
nets, ahead of timing repair. The run record of the grade gives the flat
fast-corner hold of the port paths beside each level's own figure.

Spare cells (R5-2)
~~~~~~~~~~~~~~~~~~

Both levels are laid out again, so the spare groups are placed anew with a
scan flop (``SDFHx1``, with QN as the chains already use) in place of
``DFFHQNx1``, stitched into the chains by location. That puts 21 flops of
each bank and 24 of the top on the chains, and a later register made from
a spare is scanned.

Size and SLVT
~~~~~~~~~~~~~

The trial placed 24,958 logic cells in the bank and 30,107 in the top,
against 24,931 and 30,228 in the release at placement. The fixes above add
about 700 cells to each top (the skid register of 101 bits, the column-2
stage of 158 flops if it is taken, the duplicate FILL register of 71 bits,
buffers), so the block stays near release 1.1's 209,731 cells (base) and
212,163 (final). SLVT was 11.9% of the trial top's cells and 1.1% of the
bank's after placement. In the release the base top went from 0.9% at
placement to 5.6% at sign-off and the bank from 0.7% to 1.8%, and the final
top signed off at 9.1%. Adding the release's later rise (4.7 to 8.2 points at
the top, 1.1 in the bank) to the trial gives about 17 to 20% at the top and
2 to 3% in the bank, under the 25% allowed.

Building both revisions
~~~~~~~~~~~~~~~~~~~~~~~

The grade's sources are release 1.2's of each revision with one patch more
for the RTL fixes above (the base's and the final's), so that releases 1.0
to 1.2 still build from the same tree. The grade's constraints are the
study's, with the port budgets unchanged. The bank is laid out once and
serves both tops. Each top is laid out from synthesis on the released
floorplan, with the configurations ``icc_bank_900``, ``icc_top_900`` and
``icc_top_final_900`` over the locked 900 MHz limits. The testbench is
release 1.2's, as committed under ``tb/r12`` and ``tb/r12f``, run at
``+period_ns=1.111``.

Not measured
~~~~~~~~~~~~

The expected gains are read from the trial, which has an ideal clock and
placement-estimated wires, and from release 1.2's own losses from placement
to sign-off. No fix above was built or timed in this study.

900 MHz timing study: placed trial
==================================

The 900 MHz grade keeps the 800 MHz outlines, pins, pin order, partition
ports and bank placement, and only the core clock moves from 1.25 ns to
1.111 ns. This trial builds the cache bank and the base top of release 1.2 at
the new period, each on its released floorplan, through the place stage's
repair, and times them at the slow corner by path class. Neither level fails
setup after placement. The top has 7.2 ps left, on the re-encryption ready
port, and the bank has 49.8 ps, on the tag compare.

Every figure below was made at commit ``37a8875`` on branch ``study-trial``
with ``make TARGET STUDY_RELEASE_BUILD=DIR``, where ``DIR`` is the build
folder of release 1.2's release run. The targets are in
``flow/study900/trial.mk`` and are named with each table. A second build from
an empty ``build/study900`` gave the same placed DEFs and the same class
tables.

How the trial was built
-----------------------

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
----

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
--------------------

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
-------------------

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
----------------------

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
-----------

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
----------------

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
--------------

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
---------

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
------

.. image:: img/study900_trial_bank.png
   :width: 300

.. image:: img/study900_trial_top.png
   :width: 600

The pictures (``study900-trial-pictures``) show the placed bank with its four data
SRAMs along the north edge and the tag SRAMs near the port edge, and the
placed top with the west region and two rows of banks around the channel.

What was not checked
--------------------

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

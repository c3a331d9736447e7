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

from commit b082737, on the build folder of release run 4. The target times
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

To follow.

Plan
----

To follow.

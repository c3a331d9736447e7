Concurrent misses: the top rebuilt, the trunk and the final revision's first layout
===================================================================================

These runs followed the change of the walk tracker to forty leaf fetches in
flight (review finding R3-1). The bank's RTL did not change, and its flow
gave the same database as before. Each run below decided something for the
next. The clean sign-off of both revisions is recorded in `make signoff, first
clean run <2026-12-26-make-signoff-1.rst>`_.

Top with the leaf path (RTL 4a3775c)
------------------------------------

Synthesis gave the top 25,271 cells against 16,512 before: the leaf path adds
about 4,000 flops (40 records, four parent registers and four 512-bit landing
buffers) and the selections that read them. The channel is wide enough, and
the top's own cells take 6,619 um2 of the 197,300 um2 core.

At global route the worst paths ran from the far banks across the channel::

   Startpoint: u_bank7 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_channel.node_data[6]$_DFF_P_          -33.178   slack (VIOLATED)
   Startpoint: u_leaf_path.fill_data[8]$_DFFE_PP_
   Endpoint: u_bank7 (rising edge-triggered flip-flop)  -5.248   slack (VIOLATED)

They are the same class of path that the routed repair closes in every top
run (the NODE gather from bank 7, and the FILL bus register to the far
banks), and the routed repair closed them again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack
     - TNS
   * - placement
     - +0.078 ns
     - 0
   * - global route
     - -0.033 ns
     - -0.084 ns
   * - routed, after repair
     - +0.021 ns
     - 0

A sign-off run of the layout and timing groups alone (``--only
logic,layout,timing``) passed every check it ran: setup +0.019 ns, hold
+0.010 ns, 41,117 timed endpoints. It failed ``levels``, because the bank's
own run had not judged this GDS, and could not read the bench figures, which
``--only`` left out.

Trunk (review finding R3-2)
---------------------------

Stage by stage, the 355 ps to the far bank pins of the signed-off base was
232 ps in eight buffers, 111 ps in wire and 10 ps of port drive. The x24 and
x16 buffers on stages of 100 to 150 um lost more in their own delay than their
drive saved, and one x8 stage was too weak. A chain of one size over the same
730 um measured 282 ps with BUFx12f, 290 with x16f and 315 with x24. The tree
builder now takes BUFx12f as its root and tree buffer.

The trunk report read the clock-tree stage, where the wires are estimated
from placement with the clock wire's resistance. On the top with the leaf
path that estimate gave 349 to 360 ps, and the extracted routes of the same
database 318 to 329 ps. The report now reads the routed, extracted database.

.. list-table::
   :header-rows: 1

   * - top
     - tree stage, estimated
     - routed, extracted
   * - base, BUFx24 root, RTL aceaf60
     - 353 to 355 ps
     - 317 to 329 ps
   * - base, BUFx12f, RTL aceaf60
     - 312 to 323 ps
     - 280 to 284 ps
   * - base, BUFx12f, RTL 2120488
     - 349 to 360 ps
     - 318 to 329 ps
   * - final, BUFx12f, RTL 2120488 with the patch
     - 339 to 350 ps
     - 309 to 322 ps

The share is 340 ps. With the leaf path the placement near the corner moved,
and the trunk gives back about 35 ps of what BUFx12f gained on the older RTL.

Router's own commands
---------------------

The layout scripts used five commands and options that only the router has.
They moved into hooks of the tool layer. The bank's and the top's final DEF
were byte-identical before and after, so the hooks changed nothing in the
layouts.

Final revision, first layout
----------------------------

The final's top (patch of c437fe5) was built by the same stages on the final
RTL and the base bank. Synthesis gave 28,419 cells, 3,148 more than the base
top.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack
     - TNS
   * - placement
     - +0.092 ns
     - 0
   * - global route
     - -0.053 ns
     - -0.176 ns
   * - routed, after repair
     - +0.024 ns
     - 0

The macro comparison read both tops and both banks::

   compare_macros: icc_top: 8 macros in the base, 8 in the final
   compare_macros: icc_bank: 8 macros in the base, 8 in the final
   compare_macros: PASS, 16 macros alike in master, location and orientation

Four-state reset of the netlists
--------------------------------

The first run of the four-state reset check on the routed netlists failed on
``scan_out`` alone::

   BENCH FAIL [31 ns] unknown scan_out xxxxxxxxxxxxxxxxx

In the netlist each scan output is the last flop of its chain, which has no
reset and is read only while the chains shift, where the RTL ties it low. The
check leaves ``scan_out`` out for netlists and keeps every other output. It
then passed in 8 s.

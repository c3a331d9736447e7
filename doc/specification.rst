Taurage-ICC specification
=========================

Taurage-ICC is the integrity-tree counter cache of one DDR5-6400 channel in a
server processor's memory encryption engine. The encryption engine asks it for
the counter of every 64-byte line that it reads or writes. Taurage-ICC keeps
the counters in a tree of nodes in DRAM, caches the leaves, verifies every node
that it fetches against its parent with the MAC engine, and keeps the tree
consistent when dirty nodes are written back. There is one instance per
channel, twelve on the chip, each on the memory controller's quarter-rate clock
of 800 MHz.

What you see at the ports and registers is specified in the interface
specification. The units and the buses between the partitions are described in
the microarchitecture page. How the block is handed over and connected is in
the integration notes. This page gives the plan: partitions, performance,
clocking, floorplan, budgets and the sizes and margins behind them.

Partitions
----------

The block is built as eight identical hardened bank partitions (``icc_bank``,
instances ``u_bank0`` to ``u_bank7``) under a top partition (``icc_top``).

.. list-table::
   :header-rows: 1

   * - partition
     - contents
   * - ``icc_bank``
     - a 4-way, 64-set cache of leaves with four 256x128 data SRAMs and four
       64x21 tag SRAMs, pseudo-LRU state in flops, the request pipeline, the
       counter update unit, ``FILL_ENTRIES`` fill/evict entries, the overflow
       buffer and the bus ends
   * - ``icc_top``
     - ingress and bank steering, response return and the RSP arbiter, the
       channel gather, the walk tracker with three ancestor slots, the root
       and the leaf path for the fetches in flight, the DRAM and MAC link ends, the re-encryption queue, the register port
       with its clock crossing and the register file

A leaf lives in bank ``index[2:0]``, which is byte address bits 14:12, so
consecutive 4 KB pages go to consecutive banks.

Performance
-----------

Hits
~~~~

Ingress accepts one counter request per cycle while every bank has a credit.
Each bank issues one operation per cycle. An install and each replay take an
issue slot from new requests, a drain of the write-back register takes a slot
that no request wants, and a write waits at the issue point under the rules
in the microarchitecture page, section Issue. The RSP arbiter grants one bank per cycle, so with hits spread
across the banks one response leaves per cycle. A hit is presented at the
port 7 edges after the edge that accepts it and is transferred at the next
edge.

.. list-table:: figures measured by the testbench
   :header-rows: 1

   * - figure
     - value
   * - uncontended hit latency, counted as in the interface specification
     - 8 cycles
   * - throughput over 2,048 cycles of hits in bank order
     - 100%
   * - idle response cycles in back-to-back writes to one leaf
     - 0
   * - leaf fetches of one bank in flight at once, smallest over the banks,
       with every entry of every bank missing (run ``outstanding``)
     - 5
   * - misses served per 1,000 cycles in that run, with a DRAM latency of
       200 to 400 cycles and a MAC latency of 8 to 40
     - 41.4

The figures are those of the testbench at commit c4df1b3 and are repeated by
every sign-off run's bench. The limit on the hit latency is given in the interface specification, section
Counter request and response.

Misses
~~~~~~

Each bank keeps up to ``FILL_ENTRIES`` leaf misses in flight, and the walk
tracker issues their fetches as the jobs arrive, so the block has up to 40
leaf fetches outstanding. Let ``D`` be the number of edges from the transfer
of a fetch to the first edge at which its fill is presented, and ``M`` the
same for a MAC request and its result. The figures below assume that the
memory controller and the MAC engine take one request per cycle.

A miss costs the sequencer, which serves the whole block in job order:

* 3 cycles when slot 1 already holds the leaf's parent,
* plus ``M + 10`` for each dirty slot that it writes back, and
  ``D + M + 10`` for each ancestor that it fetches and verifies,
* plus, for a dirty victim, an ``EVICT`` job of about ``M + 27`` cycles
  (``SEND_ENTRY``, eight NODE beats, the increment in slot 1, and the sign
  and write back) with its own ancestor walk.

After its fetch, a leaf spends ``D`` in DRAM and about ``M + 16`` cycles in
the leaf path (landing, verify, eight FILL beats) while the sequencer goes on.
The block serves at least one miss every ``T`` cycles on average, where
``T`` is the largest of the sequencer's cost, 9 (one node on the FILL bus),
``(M + 22) / 4`` (the four landing buffers) and ``(D + M + 27) / 40`` (the
forty fill/evict entries, each held from tag compare to its last replay).

.. list-table:: sequencer cost per miss
   :header-rows: 1

   * - traffic
     - cycles per miss
   * - leaves under a level 1 node in slot 1, clean victims
     - 3, so ``T`` is set by the FILL bus, the landing buffers or the entries
   * - random reads, clean victims (about three ancestors fetched)
     - ``3 (D + M + 10) + 4``
   * - random writes, dirty victims (the ``EVICT`` walks three ancestors and
       the ``MISS`` writes three dirty slots back and fetches three)
     - about ``6 D + 10 M + 116``

The figures hold within 5%.

Two stalls come on top. A fill that is late keeps its parent register in
use, and once four level 1 nodes have leaf fetches in flight, a miss under a
fifth waits in the sequencer until one of them is free. A minor overflow in
slot 1 waits until no leaf fetch of the block is outstanding, up to about
``D + 300`` cycles with forty in flight, and then re-MACs the other 63
children, each with a fetch, a verify and a sign and write back, about
``63 (D + 2 M + 20)`` cycles. An overflow above slot 1 re-MACs level 1 to 3
nodes in the same way without the wait.

The testbench measures the first case in run ``outstanding`` (section
Performance, figures measured by the testbench).

Revisions
---------

Two revisions are built from one repository. The base revision ships without
key-ID way reservation, and the final revision adds it (the interface
specification, section Final revision: key-ID way reservation). The final's
RTL is the base's with the patch ``eco/final.patch`` applied, and it changes
the top alone. The bank's way mask logic is in the base bank already, where
the base top ties the mask to zero, so both tops use the same hardened bank
and the base remains a drop-in fallback with the same outline, pins and
ports. The requirements expected the base bank to start slightly below the
final bank's utilization. Here both revisions share one bank, at the
utilization given in section Floorplan.

Release 1.1 adds the integrity stop (the interface specification, section
Integrity stop) to both revisions and spare cells to every level (section
Spare cells). Its sources are those of release 1.0 with
``eco/integrity_stop.patch`` applied, or ``eco/final.patch`` and then
``eco/integrity_stop_final.patch`` for the final, and its layouts are made
from the routed databases of release 1.0 by ECO stages, so that release 1.0
still builds from the same tree. The bank's RTL is unchanged.

Release 1.2 adds ``STATUS.STRAY_FILL`` (the interface specification, section
Node fetch and fill) to both revisions. Its sources add
``eco/stray_fill.patch`` to the base's 1.1 patches, or
``eco/stray_fill_final.patch`` to the final's. Each 1.2 top is made from its
revision's routed 1.1 top in the metal layers alone: spare cells placed in
release 1.1 are connected, no cell is added, removed, resized or moved, and
only M1 to M4 and the vias V1 to V3 change (section Spare cells). Both 1.2
tops take the 1.1 bank unchanged.

Sizes
-----

``FILL_ENTRIES`` sets most of a bank's logic. Synthesis at the slow corner
gives these cell counts per bank.

.. list-table::
   :header-rows: 1

   * - ``FILL_ENTRIES``
     - cells
   * - 4
     - 21,109
   * - 5
     - 23,448
   * - 6
     - 26,193

The plan allows 24,000 cells per bank, and ``FILL_ENTRIES`` = 5 comes nearest,
so the RTL sets 5. The top's own logic is planned at 16,000 cells. The
sign-off limits are twice the planned counts.

The depths of the bank's queues are listed in the microarchitecture page,
section Queues. They follow from the pipeline.

* ``CNT_CREDITS`` equals the credit loop of four cycles, so one bank can take
  a request every cycle.
* The side register holds two requests because two stages lie between the FIFO
  and tag compare.
* The job queue holds ``FILL_ENTRIES`` + 1 items, one for each entry, where an
  ``EVICT`` and its ``MISS`` share one item, and one for the overflow.
* The arbiter grants only while the top's return FIFO and job FIFO can take
  every grant in flight, at most three.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - use
   * - ``clk``
     - 1.25 ns
     - south edge, 5 um from the southwest corner
     - the whole block but the register port
   * - ``reg_clk``
     - 10 ns
     - west edge
     - the register port's side of the crossing

``reg_clk`` is asynchronous to ``clk``. The register port crosses to ``clk``
with a four-phase handshake through two-flop synchronizers, and its address
and data are held stable while the request is up, so they need no
synchronizer. The constraints bound the paths from the crossing's registers
into the other clock to one core period without clock latency and drop their
hold check.

In the 900 MHz grade the core performs an access at one flop
(``u_reg_port.access_q``) with no reset, whose inputs are the crossing's
synchronizers, also without a clear, so neither reset can cut the strobe
between edges of ``clk``. A core reset clears ``u_reg_port.armed_q`` at once,
through ``u_core_reset_reg``, a synchronizer of ``rst_n`` on ``reg_clk``.
While it is clear, ``reg_ack`` cannot rise, and it is set again only after the
core's acknowledge has been seen low. The core withdraws its acknowledge on a
core reset and performs the access again after the reset, unless ``reg_ack``
has risen, which drops the request that the core sees
(``u_reg_port.pending_q``). ``u_reg_port.ack_q`` is thus the one flop at
which a falling ``rst_n`` meets ``reg_clk``, and it decides whether
``reg_ack`` rose before the reset.

Each bank builds one clock tree for its registers and SRAMs from its clock pin
in the middle of its port edge. The flow uses SLVT buffers from x4 to x12 with
a skew target of 30 ps, and checks that every SRAM clock pin hangs on the
register tree below its root and behind no clock gate. The top builds its tree
from the corner pin with a skew target of 20 ps. Its leaf buffers are chosen
from SLVT x8 to x24, and its root and every level above the leaves are SLVT
BUFx12f. The way from the port to the far column of banks is about 730 um
long, and at the slow corner BUFx12f repeats it fastest. In stages of 100 to
150 um, x16 and x24 lose more in their own delay than their drive saves, and
x8 is too weak. The tree reads each bank's insertion from the bank's timing
view, so the bank clock pins are reached that much earlier and the top's
registers come out level with the banks' registers. The trunk, which is every
net from the clock port to a bank clock pin, is routed at double spacing on M6
along the channel and M7 up the west region.

The budgets at the slow corner are 340 ps from the port to every bank pin,
within 20 ps of each other, and 250 ps from a bank pin to every register and
SRAM clock pin, with at most 40 ps of skew. Insertion then stays below
340 + 250 = 590 ps against the limit of 600 ps, and skew below 20 + 40 = 60 ps
against 100 ps. The clock reports of the flow check these budgets on each
partition. The first bank sign-off measured 172 ps of insertion and 16 ps of
skew. In the release runs (run records "Release run" and "Release run 2", which
read the same figures here) the routed base
top's trunk reaches the bank pins at 317.6 to 328.7 ps, within 11.1 ps of each
other, and the flat insertion from the port is 498.6 to 538.6 ps with 40.0 ps
of skew. The trunk report reads the routed and extracted top, because the
estimate at the clock-tree stage reads the trunk 30 to 37 ps high.

Clock gates (``icc_clock_gate``) gate the fill/evict entry buffers, the line
register, the write-back register, the overflow buffer, the ancestor slots
and the root, the landing buffer and each beat of the assembly buffer. Their
test enable is ``scan_en``.

Resets
------

Both resets are asserted asynchronously and released through a reset
synchronizer in each domain and in each bank. Datapath registers have no reset.
Control registers are reset synchronously from the synchronizer, so every
register but the synchronizers can be a scan flop, and ``test_mode`` holds the
synchronizer outputs inactive. Every ready and valid output is gated by its
domain's synchronized reset. The constraints bound the wire from each reset
port to its synchronizers, and from the top's ``rst_n`` to every bank's reset
pin, to one core period without clock latency, and drop their hold checks. The
minimum lengths and the effect of each reset alone are given in the interface
specification, section Resets.

Scan
----

Each bank has two scan chains and the top has seventeen. The flow swaps every
plain flop for the kit's scan flop after the floorplan and ties its scan enable
to ``scan_en``. Synchronizer stages stay plain flops and are left off the
chains. After global placement each bank stitches its flops into two chains,
one for each half of the bank by position. The top stitches chains 0 to 15
each through an equal share of its core flops in location order and then
through one bank chain (chain ``c`` through bank ``c / 2``, bank chain
``c mod 2``). Chain 16 holds the flops on ``reg_clk``, so no chain mixes clock
domains. The kit's scan flop has only an inverted output, so the chains invert
between flops.

From release 1.2 two more flops of the top are off the chains: the fill
transfer's register (``u_dram_end.fill_taken``) and ``STATUS.STRAY_FILL``
(``u_reg_file.stray_fill_q``). The change that added them was made in the
metal layers alone, from the spare flops of release 1.1, and a spare flop
has no scan input (design review R5-2). Scan cannot set or observe them, so
their stuck-at faults and those of the gates between them and the chains'
flops are untested by scan. The reset of ``STRAY_FILL`` is built in gates
from the core reset, because the spare flop has no reset pin either. The
scan shift check names every clocked flop off the chains and fails if the
list differs from the expected one. The next change that lays out a level
again will give its spare groups a scan flop.

In the 900 MHz grade the register port's arming flop (``u_reg_port.armed_q``)
is off the chains as well, because it clears asynchronously and the kit has no
scan flop with a clear. Scan cannot set or observe it, so its stuck-at faults
are untested by scan.

In shift mode the constraints run every clock at 10 ns with ``scan_en`` and
``test_mode`` at 1. The budget of the scan ports is in the integration notes,
section Timing at the ports.

Timing budgets
--------------

The top's port budgets are the requirements'. They are listed, with the clock
uncertainty, OCV, drive and load that go with them, in the integration notes,
section Timing at the ports. Every top port and every bank pin is registered
next to its pin, except that an upstream bus output passes one gate with its
grant register. A bank port's budget leaves the top 70% of the period (875 ps)
for the channel and the bank 375 ps.

SLVT cells are at most 25% of each level's cells. They go to the update unit,
the bypass select and the clock trees first.

The SRAM models have a typical view only, and the same Liberty is read at every
corner. The constraints derate the SRAMs' own delays by 10% each way instead,
so every slack below, which includes paths through the SRAMs or through the
bank views built on them, is an estimate.

.. list-table:: estimated slack at the slow corner (setup) and the fast corner (hold)
   :header-rows: 1

   * - run
     - ``FILL_ENTRIES``
     - slack
   * - bank, placed
     - 4
     - setup +0.135 ns
   * - top, placed
     - 4
     - setup +0.101 ns
   * - top, global route
     - 4
     - setup +0.030 ns
   * - bank, first sign-off
     - 4
     - setup +0.138 ns, hold +0.006 ns

Power
-----

The static IR-drop limit of 2.5% per rail is shared as 1.5% inside the bank and
1.0% at the top, because the drops add (1.5 + 1.0 = 2.5). Each 256x128 SRAM is
counted at 1.5 mW and each 64x21 SRAM at 0.3 mW at full load, 7.2 mW per bank.

The bank grid has M1 and M2 rails on every row, M5 straps 0.12 um wide and M6
straps 0.288 um wide, both at a pitch of 5.4 um, and a macro grid of M5 straps
at 2.7 um pitch over each SRAM that reaches the SRAM's M4 supply pins. The
bank's supply pins are its M6 straps. The top has the same rails and straps
for its own cells and adds M7 straps 0.544 um wide at 10.8 um pitch over the
whole die. They are the top's supply pins and join the banks' M6 straps
through vias at 0.078 um cut pitch. The top's M5 straps stop 0.54 um short of
the bank edges.

The first bank sign-off found a static drop of 0.60% against the bank's share
of 1.5%. The figure is an estimate, because it rests on the SRAM power above.

Floorplan
---------

Bank
~~~~

The bank outline is sized from the netlist at the floorplan, with every flop
counted at its scan flop's area (Design review, DR-12). With cell area ``A_c``
and macro area ``A_m``, the core is a near-square of side
``sqrt((A_c + A_m) / 0.52)``, rounded to a multiple of four sites (0.216 um)
across and four rows (1.08 um) up. The die adds a margin of 1.08 um on each
side.

.. list-table:: first pass of 2026-12-25, ``FILL_ENTRIES`` = 5
   :header-rows: 1

   * - item
     - value
   * - cell area, flops at scan flop area
     - 3,959.4 um2
   * - macro area, four 16.72 x 84.0 um data SRAMs and four tag SRAMs 5.51 um wide
     - 5,864.8 um2
   * - area at 52% utilization
     - 9,824.2 / 0.52 = 18,893 um2, side 137.45 um
   * - core
     - 137.376 x 137.160 um, 52.1% utilization
   * - die
     - 139.536 x 139.320 um

The trial placement with four entries gave a core of 134.57 x 135.00 um from
3,541.1 um2 of cells. After routing, the bank with five entries has 23,436
cells from synthesis and 27,810 placed, at 54.8% utilization, because the
clock tree, the port buffers and hold repair add cells after the floorplan.

The four data SRAMs sit along the north edge of the core in two facing pairs,
oriented MY, R0, MY, R0 from west to east, 22.56 um apart. MY puts an SRAM's
pins on its east side and R0 on its west side, so each pair shares the column
of logic between them. The four tag SRAMs sit in two pairs 10.8 um above the
port edge of the core, centred on the middle of the die near the pipeline
head, each pair oriented MY and R0 across a column of 15.12 um, which is wide
enough for its rows to keep their taps. Every SRAM has a halo of 1.08 um. A
strip 4 um wide beside each SRAM's pin side is held at 30% density during
global placement, so that the hold buffers of the SRAM inputs fit next to the
pins. Taps go every 25 um.

Every pin is on the south edge, the port edge, within 24 um of its middle, on
M5. The clock pin is at the middle. Signals route on M2 to M6, and clock nets
on M4 to M6.

Top
~~~

The top's die follows from the bank outline. Its height is two banks, a
channel of 12 um and an edge margin of 4 um at each side, rounded up to whole
rows, plus the core margin of 1.08 um at each side. Its width is 2.2 times the
height, rounded to four sites. The west region for the top's own logic takes
what the banks leave, after three column gaps of 6 um and an east margin of
4 um. With the bank of the second pass (139.536 x 139.320 um), the die is
662.256 x 301.050 um and the west region 82.11 um wide, and these outlines are
frozen. The trial placement, with the four-entry bank, worked the same
arithmetic:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - height
     - 2 x 137.160 + 12.0 + 2 x 4.0 = 294.32 um, 294.57 um on rows, 296.73 um with margins
   * - width
     - 2.2 x 296.73 um = 652.75 um on sites, aspect 2.2:1
   * - west region
     - 652.75 - 4 x 136.728 - 3 x 6.0 - 4.0 = 83.84 um
   * - channel, after snapping the bank rows to the row grid
     - 11.88 um

The banks stand in two rows of four. Bank ``c`` and bank ``c + 4`` share
column ``c``, counted from the west. The south row, ``u_bank0`` to
``u_bank3``, is mirrored (MX) so that its port edges face north across the
channel to the port edges of the north row, ``u_bank4`` to ``u_bank7``, which
is placed R0. Standard cell rows remain only in the west region and the
channel, with a halo of 0.54 um around each bank. Signals route on M2 to M7.

The channel gives 742 raw horizontal tracks on M2, M4 and M6. The routing stage
of the flow takes 25% off every layer, which leaves about 556. The banks' RSP
and NODE buses are gathered column by column, so each gap carries one copy of
each.

.. list-table:: nets crossing the channel mouth and the column gaps, west to east
   :header-rows: 1

   * - gather
     - mouth
     - gap 1
     - gap 2
     - gap 3
   * - per column
     - 460
     - 343
     - 323
     - 303
   * - before the per-column gather
     - 503
     - 662
     - 793
     - 459

The busiest crossing uses 62% of the raw tracks and 83% of what the routing
stage leaves, and the global route of the placed top has no overflow in the
channel.

The counter port, the register port, both resets, ``reg_clk`` and the scan
ports are on the west edge. The DRAM and MAC ports are on the south edge
between 7 um and the end of the west region, and the re-encryption port is on
the north edge within the west region. ``clk`` is on M5 at the south edge,
where the memory controller's clock spine ends (see Clocking). Horizontal pins
use M4 and M6, vertical pins M3 and M5. The east edge has no pins.

Spare cells
~~~~~~~~~~~

From release 1.1 every level holds spare cells, so that a later change can
be made in the metal layers alone. They are placed into free sites of the
routed databases of release 1.0, with every other cell left where it was.
Each group holds the same eleven cells, all RVT, the flavour of 96% of the
bank's cells:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use in a later change
   * - ``INVx2``
     - 2
     - inversion, and with ``AO22x1`` a 2:1 multiplexer
   * - ``BUFx2``
     - 1
     - a buffer or a delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input function with the inverters
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or and or-and terms
   * - ``AO22x1``
     - 1
     - a multiplexer, since the kit has no 2:1 multiplexer cell
   * - ``DFFHQNx1``
     - 1
     - a register, moved onto the nearest clock leaf in metal

Every input, the flop's clock included, is tied to a tie-low cell of its
group (at most 16 inputs a tie cell), and every output is left open. A tied
clock keeps the spare flops off the signed-off clock tree. Spare and tie
cells are named ``spare_`` followed by the group and cell, and the gates and
ties are marked dont_touch so that no repair takes them.

The density is one spare for each hundred synthesized cells, which is the
usual allowance for late logic fixes, in groups of eleven so that a fix of a
few gates finds them together. The groups lie where the logic is:

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - where
   * - ``icc_bank``
     - 21 (231 spares)
     - three up each column of logic between the data SRAMs (x 29.5, 69.8
       and 110.0 um, y 66, 90 and 115 um), and four across by three up in
       the band below them around the tag SRAMs (x 32, 57, 82 and 107 um, y
       8, 26 and 44 um). No cell of the bank lies more than 26 um from a
       group.
   * - ``icc_top``, both revisions
     - 24 (264 spares)
     - four across by five up over the west region (x 12, 30, 48 and 66 um,
       y 30, 90, 150, 210 and 270 um), and four in the channel east of its
       mouth (x 190, 335, 480 and 625 um, y 149 um)

Release 1.2 uses 19 spares of the base top, in the groups beside the fill
port's registers (x 66, y 90 um) and the register file (x 12, y 90 um), and
18 of the final top, in the groups at x 66 and x 30, y 90 um. The run record
"Release 1.2: stray-fill status in metal alone" lists them. The bank's
spares are all unused.

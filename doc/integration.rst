Taurage-ICC integration
=======================

Taurage-ICC is handed over as one hardened block, ``icc_top``, which holds
eight instances of the hardened bank ``icc_bank``. There is one block per
DDR5 channel. This page tells you what you receive and how to connect,
power, clock, start and test the block. Its ports and registers are specified
in the interface specification, and the plan behind the figures below is in
the specification.

Handover
--------

You receive release 2.0, the current release, in two revisions, the base
and the final, each with both levels. ``ID`` reads 0x1CC0_0200 in the base
and 0x1CC0_0201 in the final. Release 2.0 is release 1.2's function with the
register port's rule for a core reset (interface specification, section
Resets), laid out again from RTL for a core clock of 1.111 ns on release
1.2's outlines, pins, pin order, partition ports and bank places, so it
drops into a floorplan made for release 1.2. Section Release 2.0: what
changed lists what differs from release 1.2 for you. Both revisions share
one bank.

``make handoff`` gathers both revisions of release 2.0 into
``build/handoff/<revision>/<level>/``: ``base-900`` from
``build/grade900/icc_bank`` and ``build/grade900/icc_top``, ``final-900``
from the same bank and ``build/grade900f/icc_top``. Each level is brought up
to date by its stages first. With ``HANDOFF_REVISIONS="base-12 final-12"``
it gathers release 1.2, with ``"base-11 final-11"`` release 1.1, and with
``"base final"`` release 1.0's databases of this tree. Releases 1.0 to 1.2
as released are rebuilt from their own commits (README, section Status).

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make handoff``
     - both revisions of release 2.0 (``HANDOFF_REVISIONS=base-900`` for the
       base alone)
   * - ``make handoff-base-900``, ``make handoff-final-900``
     - bring the bank and that revision's top of release 2.0 up to date from
       its sources, then gather it
   * - ``make handoff-base-12``, ``make handoff-final-12``
     - bring every stage of that 1.2 revision up to date, the 1.0 and 1.1
       databases that it starts from included, then gather it
   * - ``make handoff-base-11``, ``make handoff-final-11``
     - the same for release 1.1
   * - ``make handoff-base``
     - brings every flow stage of release 1.0's base up to date, then gathers it
   * - ``make handoff-final``
     - gathers release 1.0's final, and fails with a list of the missing
       files while its build is absent
   * - ``make compare-macros``
     - compares the macros of ``BASE_DIR`` and ``FINAL_DIR`` (``build`` and
       ``build/final`` unless you set them; ``make r11-compare-macros``
       compares the two 1.1 revisions)
   * - ``make compare-macros-fixture``
     - shows that the comparison rejects a bank moved by 1.08 um

The handoff stays under ``build/`` and is not committed.

Release 2.0: what changed
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is the 900 MHz grade, for DDR5-7200 channels, of release 1.2's
function in both revisions. For you, these things change from release 1.2:

* **Core clock.** ``clk`` runs at 1.111 ns (900 MHz) at the same slow
  corner. ``reg_clk`` stays at 10 ns and scan shifts at 10 ns. The port
  budgets are the same absolute delays as release 1.2's, so your timing
  arcs to the block keep their values. Release 2.0 is signed off at
  1.111 ns alone. On a DDR5-6400 channel, with ``clk`` at 1.25 ns, every
  setup check gains the 139 ps of the longer period and no hold check
  changes, since no path of the block's constraints has a hold check that
  depends on the period; sign-off was not run at 1.25 ns, and the run
  record "Release run 7" gives the testbench's runs at that period.
* **SRAM power at full load.** The grid and IR drop are judged at 1.69 mW
  for each 256x128 SRAM and 0.34 mW for each 64x21 SRAM, the 800 MHz figures
  scaled to 900 MHz.
* **Hit latency.** It stays at 8 cycles from the counter request port to the
  response port without contention (sign-off's testbench), 8.89 ns at
  900 MHz.
* **Register access at a core reset.** A write whose ``reg_ack`` has not
  risen when ``rst_n`` falls takes effect after the reset's clear, and its
  ``reg_ack`` rises after the reset ends (interface specification, section
  Resets). The core performs an access one ``clk`` edge later than in
  release 1.2, and an access takes about eight ``reg_clk`` cycles, as
  before.
* **Scan chain 16.** ``scan_in[16]`` and ``scan_out[16]`` are timed on
  ``reg_clk``, the clock of the chain's flops, with setup and hold checked
  in both modes (section Timing at the ports).
* **Registers.** ``ID`` reads 0x1CC0_0200 in the base and 0x1CC0_0201 in the
  final (interface specification, section Identification). Every other
  register is release 1.2's.

Pins, pin order, outlines and the hand-off's file names are those of release
1.2.

Release 1.2: what changed
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds ``STATUS.STRAY_FILL`` to both revisions, made in the metal
layers alone from the spare cells of release 1.1. For you:

* **Nothing physical but M1 to M4 changed.** No cell is added, removed,
  resized or moved, and the masks of M5 and above and of V4 and above keep
  every shape of release 1.1. Each 1.2 top's sign-off compares its ports,
  pins, pin order, outline, cells and places (base layers), clock tree and
  the held masks with its 1.1 database. The bank is the 1.1 bank, unchanged.
  A mask shop needs new masks for M1 to M4 and V1 to V3 only.
* **Registers.** ``STATUS.STRAY_FILL`` (bit 4, write 1 to clear) is set at
  the edge after a fill is discarded because its tag matches no outstanding
  fetch (interface specification, sections Node fetch and fill and Register
  port). ``ID`` reads 0x1CC0_0120 in the base and 0x1CC0_0121 in the final.
  Handshakes, ``IDLE``, the integrity stop, the counts and every response
  are as in release 1.1.
* **Start-up.** Write 1 to ``STATUS.STRAY_FILL`` after the drain and before
  ``ENABLE`` (interface specification, section Start-up, step 5), since
  replies to requests made before the reset may have set it.
* **When ``IDLE`` never rises.** If ``STATUS.IDLE`` stays 0 after you clear
  ``CTRL.ENABLE`` for longer than your memory controller and MAC engine can
  hold a fill or a result, a fetch is hung. With ``STRAY_FILL`` set, the
  likely cause is a fill whose tag was altered on the DRAM link; with it
  clear, a fill or MAC result was lost. Log ``STATUS`` and ``ERROR_COUNT``,
  assert ``rst_n`` without waiting for ``IDLE``, and follow the start-up
  steps, which replace the keys (interface specification, section Hung
  fetches). The block keeps no record of the discarded tag, and the fill
  cannot be sent again.
* **Scan.** The 17 chains and their lengths are those of release 1.1. The
  two new registers are spare flops without scan and are off the chains
  (specification, section Scan), so their faults are not covered by scan
  patterns.
* **Views.** Every view of the top is built again from the 1.2 databases.
  The bank's views are release 1.1's. Do not mix top views of two releases.

Release 1.1: what changed
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the integrity stop to both revisions and spare cells to
every level. For you:

* **Ports, pins and outlines are unchanged.** Each 1.1 level's sign-off
  compares its ports, pins, pin order and outline with its release 1.0
  database, and the placement and clock tree too, allowing only the cells
  that the change adds or removes (README, section Status, has the counts).
  The eight bank instances and the sixteen SRAMs of each bank stand where
  they stood.
* **Behaviour after an integrity error.** From the edge that records a
  failed verification until a core reset, every counter response carries
  the integrity error with zero counters, and re-encryption requests carry
  zero counters and the stop flag (interface specification, section
  Integrity stop). Requests are still accepted and answered in the usual
  order. Release 1.0's integration rule that made the error fatal for the
  keys in use is replaced by the stop; the rule to load new keys after a
  core reset stays (interface specification, section Start-up).
* **Registers.** ``STATUS.STOPPED`` (bit 3, read-only) is new. ``ID`` reads
  0x1CC0_0110 in the base and 0x1CC0_0111 in the final, so software can tell
  the releases apart. Writing 1 to ``STATUS.INTEGRITY_ERROR`` clears that bit
  but does not end the stop.
* **Encryption engine.** The re-encryption engine must know the stop flag
  and buffer all five transfers of a request before it re-encrypts (section
  Open items). An engine built for release 1.0 must not be used.
* **Views.** Every view of every level is built again from the 1.1
  databases: GDS, LEF, netlists, Liberty of each corner, SPEF and SDC. The
  Liberty arcs of the top differ slightly from 1.0's, so time the block
  again with the 1.1 files; do not mix files of the two releases.
* **Spare cells.** Each level holds groups of spare cells named ``spare_``
  with their inputs tied low and outputs open, for a later change in metal
  only (specification, section Spare cells). They are in the netlists and
  GDS and carry no function; the spare flops are not on a scan chain and
  their clock pins are tied.
* **Scan.** The 17 chains and their ports are unchanged. The new stop
  register is stitched into one core chain of each revision (chain 10 in the
  base), so the chains hold one flop more than in release 1.0 (60,970 in the
  base, 61,746 in the final, by the project's scan shift check). Take the
  chain lengths from the 1.1 netlists, not from release 1.0's.

Views
~~~~~

Each level has the files below, named after the level (``icc_bank.gds``,
``icc_top_slow.lib`` and so on).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - GDS
     - ``<level>.gds``
     - Streamed from the final DEF with the kit's cell layouts. The top's GDS
       holds the bank's GDS in every bank instance, so it is complete by
       itself.
   * - LEF
     - ``<level>.lef``
     - Abstract of the final database with its occupied layers bloated,
       written at the bank's final stage and in the top's slow view session.
   * - Liberty
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of the extracted final database in the functional mode.
       Each corner is written in a session of its own, because a model written
       with several corners loaded takes the slow corner's clock-to-output at
       every corner. The constraints have no ``set_driving_cell``, which the
       model would otherwise count into every arc. The top's model includes
       its banks through the bank's views.
   * - netlist
     - ``<level>.v``
     - The final database written without fillers, taps and supply pins. The
       top instantiates ``icc_bank``, whose module is in the bank's netlist.
   * - SPEF
     - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Extracted from the final database with coupling capacitance, one
       corner a session, by the platform's ``rcx_patterns.rules``, as the flow
       extracts. The top's SPEF covers its own nets up to the bank pins, so
       read the bank's SPEF once for each bank instance (``read_spef -path
       u_bank0``).
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``constraints/grade900/<level>.sdc`` read on the extracted final
       database with the mode set and all three corners loaded, then written
       by ``write_sdc``. The mode
       sets the core clock (1.111 ns or 10 ns) and holds
       ``scan_en`` and ``test_mode`` at 0 or 1.

The rules file holds a single model, so the three SPEF files rest on the same
rules and none of them is a corner extraction. They differ only in a few
resistor values, in fewer than 100 of the top's 2.6 million lines. Scale the
wires yourself where your corners need it.

The port budgets in the constraints count from the mean clock arrival at the
block's registers (see Timing at the ports). In the written SDC they refer to
the register whose clock pin lies nearest that mean at all three corners
(``-reference_pin``). ``set_driving_cell`` is written without a library, so the
file serves at every corner.

Each revision's ``MANIFEST`` lists every file with its sha256, the make target
that made it, the stamp of that flow stage (the hash of its inputs), the commit
and state of the work tree when it was gathered, and its source. The state is
``clean``, or else the number of files that differ from the commit. Each of
those is listed in ``TREE`` beside the manifest, with its state (modified,
added, deleted or untracked) and the sha256 of the work tree's copy, so you can
tell which files the hand-off's tree held apart from the commit. A recorded
sign-off run appends to ``runs/signoff.csv``, so a hand-off gathered after one
lists that file alone. For the base, make reruns any stage whose inputs have changed before it
gathers, so every file matches the tree that the commit and state describe. For the final, the stamps are
those of the variant's own stages. To check a copy, run this in the revision's
folder::

    awk -F'\t' 'NR > 1 {print $2 "  " $1}' MANIFEST | sha256sum -c

The handoff runs no sign-off. The README gives the sign-off state and the
commit that it was run on.

SRAM views and LVS
~~~~~~~~~~~~~~~~~~

The SRAMs are the placeholder macros of the ASAP7 platform (``fakeram_256x128``
and ``fakeram7_64x21``). They have no layout of their own, so their cells are
empty in the GDS. Their Liberty is a typical view that is read at every corner,
and the bank's constraints derate its cell delays by 10% each way. These
figures rest on that view and are estimates:

* the setup and hold slack of every SRAM path, at every corner
* any arc of the slow and fast Liberty views that passes through an SRAM
* power and the IR drop that the SRAMs draw

LVS traced metal and vias to the cells' pins and extracted no device, because
the kit has no LVS deck for ASAP7. Nothing inside the empty SRAM cells was seen
by DRC or LVS.

Falling back to the base
~~~~~~~~~~~~~~~~~~~~~~~~

The final revision is required to keep the base's outline, pins and ports, so
the base views can replace the final ones without a change on your side. Fall back by
revision, never file by file: take every file of both levels from
``build/handoff/base-900``, because the top's GDS holds its own bank and its
Liberty, SPEF and SDC were made with its own bank views. Check the copies
against the base ``MANIFEST`` and time the block again, since the base's arcs
differ from the final's.

Before you rely on the exchange, check that the two LEF files give the same
``SIZE`` and the same pins. ``make grade900-compare-macros`` shows whether
the final keeps every macro of the base (the eight bank instances at the top
and the eight SRAMs in the bank) with the same master, location and
orientation, and names each difference.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - period or length
     - notes
   * - ``clk``
     - 1.111 ns (DDR5-7200), or 1.25 ns (DDR5-6400)
     - the memory controller's quarter-rate clock; sign-off ran at 1.111 ns
   * - ``reg_clk``
     - 10 ns
     - asynchronous to ``clk``
   * - ``rst_n``
     - interface specification, section Resets
     - asserted asynchronously, released through a synchronizer in the top
       and in each bank
   * - ``reg_rst_n``
     - interface specification, section Resets
     - asserted asynchronously, released through synchronizers in both domains

Both clocks must run while a reset is asserted, because the minimum lengths are
counted in clock cycles and the resets are released through synchronizers. The
two resets may be released in either order. A register access whose ``reg_req``
rises after both have ended is performed normally. The effect of each reset
alone is in the interface specification, section Resets.

Start-up
--------

1. Start ``clk`` and ``reg_clk`` with ``scan_en`` and ``test_mode`` at 0.
2. Assert ``rst_n`` and ``reg_rst_n`` for their minimum lengths and release
   them.
3. Follow the interface specification, section Start-up: wait for
   ``STATUS.INIT_DONE``, let the DRAM and MAC links drain, replace the keys
   of the MAC engine and of the key IDs, write ``DRAM_BASE``, initialize the
   tree in DRAM, set ``ROOT_CLEAR`` and then ``ENABLE``.

Counter requests are refused until ``ENABLE`` is set. The root holds no valid
counters until ``ROOT_CLEAR`` has been written, so ``ENABLE`` must not be set
before it.

Power
-----

The block has one supply, VDD and VSS. Its supply pins are the M7 straps over
the whole die, and your grid connects to them from above. Each bank's supply
pins are its M6 straps, which the top's M7 straps join, so the banks need no
connection of their own. The static IR-drop limit per rail is spent inside the
block, shared between the bank and the top. The straps and the shares are
given in the specification, section Power.

Pins
----

In the trial placement of 2026-12-25 the die is 652.75 x 296.73 um. It grows
with the bank's outline (specification, section Floorplan). ``clk`` is on M5 at
the south edge, 5 um from the southwest corner, where the clock spine should
end.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - counter request and response, register port, ``reg_clk``, ``rst_n``,
       ``reg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - south
     - ``clk``, then node fetch and fill, MAC request and result between 7 um
       and 77.84 um from the southwest corner
   * - north
     - re-encryption request, within 77.84 um of the northwest corner
   * - east
     - none

Horizontal pins are on M4 and M6, vertical pins on M3 and M5. Signals route on
M2 to M7 inside the block.

Timing at the ports
-------------------

Every port is registered next to its pin behind a buffer. The budgets below
are the delays outside the block, counted from the mean clock arrival at the
block's registers, with 40 ps of setup and 8 ps of hold uncertainty, 5% OCV, a
BUFx4 driving every input and 4 fF on every output. The minimum delay outside
is 0 ps on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``cnt_*``
     - ``clk``
     - 500 ps
   * - ``dram_*``
     - ``clk``
     - 625 ps
   * - ``mac_*``
     - ``clk``
     - 560 ps
   * - ``reenc_*``
     - ``clk``
     - 680 ps
   * - ``reg_*``
     - ``reg_clk``
     - 5 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 40% of the period: 444 ps in functional timing at 1.111 ns and 4 ns
       while shifting
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 40% of the period, 4 ns in both modes

The resets carry one core period from the port to their synchronizers and no
hold check. The register port crossing is bounded inside the block.

Scan
----

The block has 17 scan chains. Chains 0 to 15 each run through a share of the
top's core flops and then through one bank chain, and are clocked by ``clk``.
Chain 16 holds the register domain and is clocked by ``reg_clk``. Shift both
clocks at 10 ns with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` holds
every reset synchronizer released, so the control registers are under scan
control. The chains invert between flops, because the kit's scan flop has only
an inverted output. Synchronizer stages are not on the chains.

Open items
----------

The README gives the sign-off status of each revision, the run behind each
figure and the items that stay open. These points concern integration.

* An integrity error means that DRAM was altered, and the update that the
  failing walk carried is lost. From then until a core reset the block is in
  the integrity stop (interface specification, section Integrity stop). The
  encryption engine sees every request answered in the usual order and timing,
  but every response carries the integrity error bit and no counter.
  Re-encryption requests still come, with zero counters and the stop flag
  set (header bit 64, bit 96 of the other transfers). Accept all five
  transfers of such a request, because the held responses leave only after
  the fifth, but never re-encrypt a page from it. ``STATUS.STOPPED`` (bit 3)
  reads 1 while the stop holds. Clearing ``STATUS.INTEGRITY_ERROR`` or a
  register domain reset does not end it, and only a core reset does.
* Release 1.1 needs a re-encryption engine that knows the stop flag and
  buffers all five transfers of a request before it re-encrypts, because the
  flag may appear in the later transfers only. An engine built for release
  1.0 must not be used with release 1.1, because it would re-encrypt pages
  with zero counters.
* Leaving the integrity stop takes a core reset, so software needs control
  of ``rst_n``. The recovery steps, the keys to replace after the reset and
  the behaviour of a driver written for release 1.0 are in the interface
  specification, sections Integrity stop and Start-up.
* The memory controller must accept the MAC engine's writes while a fill
  waits at the fill port, and a verify result must not wait behind a write
  (interface specification, section Node fetch and fill). The testbench's
  models keep these rules, and no test shows what happens without them.
* ``reenc_req_ready`` and ``cnt_rsp_ready`` must not wait for the counter
  request port (interface specification, sections Re-encryption request and
  Start-up).
* In the final revision, a key ID with a one-way mask can close the request
  port for every key ID for up to one miss latency (interface specification,
  section Final revision: key-ID way reservation).
* The SRAM views are the same at every corner, so timing and IR-drop figures
  of SRAM paths are estimates.

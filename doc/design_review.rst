Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. The table keeps each finding, the
fix that went into the plan or the design, and the test or run that covers it.
Bench runs are named by their ``+test`` argument of the top-level testbench
(``tb/icc_tb.sv``), models by their file under ``model/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Every entry of a bank is busy and a fifth miss blocks the single input
       FIFO, so the fill or verify result that would free an entry waits
       behind it.
     - high
     - Counter requests and walk commands have separate paths, walk commands
       never wait, and a blocked counter request moves to a side register.
     - ``bank_pipeline.m`` (five misses), bench run ``misses``
   * - DR-2
     - Two fills for misses with dirty victims take both landing entries
       before the parent's fill, which then has nowhere to go.
     - high
     - A fetch is issued only when its fill has a place to land. In the
       design the walk tracker streams the victim out of the entry before the
       leaf fetch is issued, ancestors land in the sequencer's own register,
       and leaves in four landing buffers that drain without any fetch.
     - ``walk_protocol.m``, ``walk_concurrent.m``, bench runs ``misses``,
       ``backpressure`` and ``outstanding``
   * - DR-3
     - The 64th write to a line clears the minors, and a 100-bit request
       cannot carry the old minors that re-encryption needs. A child fetched
       during an outside re-MAC fails verification.
     - high
     - Re-encryption is a five-transfer request. Re-MAC of children is done
       by the walk tracker.
     - bench runs ``overflow_leaf``, ``overflow_l1``, ``overflow_root``
   * - DR-4
     - A core reset alone drops a dirty leaf, and the next read returns an
       older counter without an error.
     - high
     - The specification states that a core reset alone loses the protected
       contents, and ``cnt_req_ready`` stays low until software sets
       ``ENABLE``.
     - bench run ``reset_core``
   * - DR-5
     - A registered ready is still high at the edge where reset arrives, so
       a transfer is taken and lost.
     - medium
     - Every ready and valid output is gated by its domain's synchronized
       reset.
     - bench runs ``reset_core``, ``reset_both``
   * - DR-6
     - The line register is displaced by a write to another node while a
       write to its own node is already in flight, which then reads a stale
       counter.
     - high
     - A write-back register holds the displaced node and is a bypass source.
     - ``bank_pipeline.m``, bench run ``same_node``
   * - DR-7
     - The node in the line register looks clean to victim choice and is
       overwritten by its own later write-back.
     - high
     - A way held in the line or write-back register counts as dirty.
     - ``bank_pipeline.m``, bench run ``same_node``
   * - DR-8
     - A response request raised at the update stage reaches the far banks'
       grant only in time for a 10-cycle hit latency.
     - high
     - The bank raises its request at tag compare.
     - figure ``bench_hit_latency_cycles``, placed timing of the grant path
   * - DR-9
     - Two back-to-back misses to one set read the tag in the same cycle and
       choose the same victim.
     - high
     - Each entry records the way that it claimed, and victim choice
       excludes claimed ways.
     - ``bank_pipeline.m``, bench run ``same_node``
   * - DR-10
     - The channel cannot carry 128-bit node beats.
     - medium
     - FILL and NODE carry 64-bit beats, eight per node.
     - global route of the top floorplan (run records)
   * - DR-11
     - The clock insertion shares leave no margin under 600 ps, and the
       trunk was planned on a vertical layer.
     - medium
     - Trunk at most 340 ps on M6, bank at most 250 ps.
     - clock insertion and skew script (``make -f flow/flow.mk
       bank-clock-report``) on the bank's clock tree and final databases, and
       the flat clock check of ``make signoff``
   * - DR-12
     - Utilization is measured on a netlist without scan flops and reads two
       points low.
     - low
     - Utilization counts every flop at its scan flop's area.
     - floorplan check in CI, with its failing fixture

Second review
-------------

A second reading of the plan found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - After a leaf overflow, a read of another line of the page leaves with
       the new counter before the re-encryption request has been taken, and
       a later write is stored under a counter that re-encryption then
       misreads.
     - high
     - The overflowing write's response and every later response of the
       bank are held until the fifth transfer is accepted. The engine holds
       reads and writes of the page until re-encryption is done.
     - bench run ``overflow_leaf``
   * - R2-2
     - A write that hit a clean way is between tag compare and merge when a
       miss to the same set chooses that way as a clean victim, so the
       increment is lost.
     - high
     - A way is not eligible as a victim while a request that hit it is
       between tag compare and merge.
     - ``bank_pipeline.m``, bench run ``same_node``
   * - R2-3
     - A parent probe misses a dirty parent that waits in an evict entry,
       fetches an old copy and raises a false integrity error, or waits on
       it and hangs.
     - high
     - Ancestors are never cached in the banks. The walk tracker's sequencer
       keeps them in its slots and runs its jobs one at a time, so a probe
       cannot race an ancestor's eviction. Leaf fetches in flight carry the
       parent counter of their issue.
     - ``walk_protocol.m``, ``walk_concurrent.m``, bench run ``misses``
   * - R2-4
     - Re-MAC of 64 children in a chain whose ancestors fill every slot has
       no place to land the children, and hangs.
     - high
     - The sequencer's own landing register serves as the child buffer, and
       it is free because the sequencer runs one job at a time. Leaf fills
       land elsewhere.
     - bench run ``overflow_l1``
   * - R2-5
     - A fetch overtakes the write-back of the same node at the DRAM
       controller and returns the old copy.
     - high
     - The MAC result of a sign and write back is returned only once the
       write is ordered ahead of later fetches, and the sequencer starts no
       job before it (rule W1).
     - bench run ``misses`` (write-back before fetch, also under load)
   * - R2-6
     - Fills and MAC results from before a core reset arrive after it and
       are taken for new requests.
     - high
     - From a core reset until ``ENABLE`` no fetch or MAC request is
       outstanding, so every reply is discarded, and a reply whose tag
       matches no outstanding request is discarded. The start-up drains the
       links first.
     - bench run ``reset_core`` (also with forty fetches in flight)

Review of the design's changes
------------------------------

Two changes to the plan were made for the implementation and reviewed in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - change
     - case checked
     - severity
     - outcome
     - covered by
   * - C-1
     - Banks cache leaves only, and the walk tracker keeps one ancestor of
       each level. A stream of misses across many level-1 nodes then fetches
       and verifies up to three ancestors for each leaf.
     - medium
     - Accepted. The miss bandwidth is stated in the specification. Hit
       throughput and latency are unchanged.
     - bench run ``misses``
   * - C-2
     - The walk tracker runs one job at a time. A dirty eviction whose
       ancestors are all uncached holds every other bank's misses for the
       whole chain.
     - medium
     - Accepted for the same reason. Walk commands to the banks never wait,
       so no job can wait for another. Since the concurrent misses (below),
       only the sequencer's jobs wait for each other, and leaf fetches go on
       meanwhile.
     - ``walk_protocol.m``, ``walk_concurrent.m``

Review of the signed-off base
-----------------------------

The base as first signed off was read against the requirements: documents,
constraints, configurations, run records and pictures. No flow was run for
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - case
     - severity
     - fix
     - covered by
   * - R3-1
     - Misses are served one at a time for the whole block. Forty misses at
       once with D = 200 and M = 20 take about 9,800 cycles, where the
       requirements' five outstanding misses per bank would take under
       1,000.
     - high
     - The walk tracker is split into the sequencer and the leaf path. Each
       bank keeps ``FILL_ENTRIES`` leaf fetches in flight, 40 for the
       block, fills and MAC results return in any order, and the
       specification states the miss bandwidth in terms of D and M. The
       changed protocol was reviewed (below).
     - bench run ``outstanding`` (figure
       ``bench_outstanding_misses_per_bank``, a goal of at least 5),
       ``walk_concurrent.m``
   * - R3-2
     - The top's clock trunk reaches the bank pins at 353 to 355 ps against
       its share of 340 ps.
     - low
     - The trunk's buffer size was the cause: BUFx12f repeats the 730 um
       from the port to the far banks faster than x8, x16 or x24 at the slow
       corner. The root and every level above the leaves are BUFx12f.
     - trunk report of the flow (``top-clock-report``) and the flat clock
       check of ``make signoff``
   * - R3-3
     - The mutant that inverts the write-back rule for the head of the side
       register survived, with no argument given.
     - low
     - A parked write burst after a change of node shows the mutant as three
       idle response cycles. The order that parks a write behind a read is
       argued in the testbench notes.
     - bench run ``same_node`` (parked write after a change of node), the
       mutation run in CI
   * - R3-4
     - The signed-off figures came from steps run one by one, so a rebuild
       from a clean checkout was not shown to reproduce them.
     - medium
     - ``make signoff`` is run once from a clean checkout with an empty
       build folder, and the README takes its figures from that run.
     - the run record of that run in ``runs/``

Review of the concurrent misses
-------------------------------

The changed plan of R3-1 (the interface specification, the microarchitecture
page and the performance section) was reviewed against the requirements by
working concrete cases through it, without the RTL. Twenty cases came out
correct, among them a sibling's eviction and a change of slot 1 under leaf
fetches in flight, a slot 1 overflow with fetches in flight, an ancestor or a
leaf that fails with fetches in flight, tag reuse, and the parent registers
running out. The table keeps the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - case
     - severity
     - fix
     - covered by
   * - CM-1
     - Four fills fill the landing buffers and a fifth waits while the MAC
       request register holds a sign and write back. If the MAC engine can
       take the write only once the memory controller accepts it, and the
       memory controller accepts no write while its read return waits,
       nothing moves.
     - high
     - The interface specification states the two rules that the memory
       system must keep (MAC acceptance and results independent of
       ``dram_fill_ready``, verify results not behind a write) and the
       longest time ``dram_fill_ready`` is low when they hold.
     - bench run ``backpressure`` (forty fills held), whose models keep the
       rules
   * - CM-2
     - A later miss of a dirty victim's leaf reaches the walk tracker before
       the victim's ``EVICT``, and the leaf is fetched stale.
     - high
     - Already so in the design, now stated: the job queue is first in,
       first out in the order of tag compare, and an ``EVICT`` and its
       ``MISS`` travel as one item. The ordering rules for fetches and write
       backs of one node are stated at the ports.
     - bench run ``misses`` (write-back before fetch, also under load), the
       testbench's write-back ordering checks
   * - CM-3
     - An ancestor fails during an ``EVICT`` and the update is lost. Once
       the altered node is restored, the stale leaf verifies and its counters
       are handed out again.
     - high
     - Release 1.0 left it to the integrator, who had to take a failed
       verification as fatal for the keys in use. Release 1.1 stops handing
       out counters from the failure to a core reset (finding R4-1).
     - release 1.0: bench run ``mac_error`` (error status and counts).
       Release 1.1: bench run ``cm3`` and the repeated-counter check
   * - CM-4
     - The miss bandwidth was wrong for random leaves, left out the entries'
       limit, and did not define D and M.
     - medium
     - The performance section defines D and M and gives the sequencer's
       cost per miss, the block's rate as the largest of four limits, and
       figures for random reads and writes.
     - bench run ``outstanding`` (misses per 1,000 cycles); the random
       traffic figures are derived, not measured
   * - CM-5
     - Clearing ``ENABLE`` in traffic could be read as dropping replies,
       and ``DRAM_BASE`` or ``ROOT_CLEAR`` could be written mid-walk.
     - medium
     - ``ENABLE`` gates only new requests. ``DRAM_BASE`` is written only
       while ``ENABLE`` is 0 and ``STATUS.IDLE`` is 1, ``ROOT_CLEAR`` only
       before the first ``ENABLE``.
     - bench run ``registers`` (requests refused while ``ENABLE`` is low);
       no run clears ``ENABLE`` with misses in flight
   * - CM-6
     - Port statements that a testbench cannot hold the block to: the fetch
       and write-back order, "starts nothing else", valids dropped in a core
       reset, and ``cnt_rsp_ready`` that waits on other outputs.
     - low
     - Each statement is reworded in the interface specification.
     - the testbench's port checks (tb/README.rst), bench runs
       ``reset_core`` and ``backpressure``
   * - CM-7
     - One late fill holds its parent register, and after three more level 1
       changes the sequencer waits for it. A slot 1 overflow waits for every
       leaf fetch of the block.
     - low
     - Both stalls are stated in the performance section.
     - bench run ``overflow_l1`` (level-1 overflow under leaf fetches); no
       run holds one fill while four parent registers are in use
   * - CM-8
     - A stray MAC result could mark a landed buffer as verified, and stray
       fill tags had no rule.
     - low
     - Already so in the design, now stated: results are taken only by a
       buffer whose verify has been transferred, and fills without a valid,
       transferred record are discarded.
     - bench run ``backpressure`` (stray fills and results in every form)
   * - CM-9
     - Start-up step 2 gave no way to observe the drain of the links.
     - low
     - The step says that the drain is taken from the memory controller and
       the MAC engine.
     - bench run ``reset_core`` (replies from before a reset)

Review of the final revision
----------------------------

The final revision's plan (the interface specification's section for it,
with the sections it builds on) was reviewed against the requirements by
working concrete cases through it, without the RTL or the patch. Every
single-way, two-way, zero and 0xF mask against every tree state, table
writes in traffic, several key IDs on one leaf, counts at their limit and
under a read, the sum rule, a register domain reset alone and the start-up
order came out correct. The table keeps the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - case
     - severity
     - fix
     - covered by
   * - F-1
     - Key ID 5 with mask 0x1 misses two leaves of one set. The second miss
       parks, its bank returns no credit, and the request port closes for
       every key ID for up to one miss latency.
     - medium
     - Accepted as the bank's behaviour and stated, with its bound and the
       fact that other key IDs can see it, in the section When every allowed
       way is busy.
     - final bench (one-way mask cases); the stall's length is derived, not
       measured
   * - F-2
     - A leaf overflow holds the bank's responses while a miss waits for a
       claimed way. If the re-encryption engine waits for the request port
       before it takes the request, nothing moves.
     - medium
     - The interface specification states that ``reenc_req_ready`` must not
       wait for ``cnt_req_ready`` or a counter response. This holds for the
       base revision as well.
     - bench run ``overflow_leaf`` (held responses), whose sink never waits
       for the request port
   * - F-3
     - ``ID`` read the same in both revisions, and the way to tell them
       apart changed a mask.
     - medium
     - The final revision reads 0x1CC0_0101.
     - final bench, run ``registers``
   * - F-4
     - The base bank already holds the way mask logic, where the
       requirements expected the base to ship without it and its bank to
       start slightly lower.
     - medium
     - Kept, and stated as a deviation in the specification, section
       Revisions: one hardened bank serves both tops, so the base is a
       drop-in fallback. The base top ties the mask to zero.
     - macro comparison of ``make signoff`` (the same bank in both tops)
   * - F-5
     - The final top's look-up path, its timing and its size were not
       planned.
     - medium
     - The microarchitecture page, section Final revision, places the
       look-up ahead of the REQ bus register with its slack, the counts at
       the channel mouth, and gives the size.
     - sign-off of the final top (timing of the request port)
   * - F-6
     - A table write in flight at a core reset could leave a mask set after
       the reset.
     - low
     - Stated: the access completes after the reset, and the table is
       written after ``STATUS.INIT_DONE``.
     - none
   * - F-7
     - It was not said whether error responses count in the group counts.
     - low
     - They count, as in ``MISS_COUNT``.
     - final bench (sum rule against ``MISS_COUNT``)
   * - F-8
     - Software had no point at which a mask change is complete.
     - low
     - Stated: after ``reg_ack`` of the write and a read of
       ``STATUS.IDLE`` as 1.
     - final bench (table write in traffic)
   * - F-9
     - The limits of the isolation were not stated.
     - low
     - Section Limits of the reservation.
     - none, a statement of what the design does not do
   * - F-10
     - The Replacement section said that the mask allows every way.
     - low
     - Reworded for both revisions.
     - none
   * - F-11
     - A page written under several key IDs is re-encrypted with the key ID
       of the overflowing write alone.
     - low
     - Stated at the re-encryption port for both revisions.
     - none


Review of release 1.0
---------------------

Release 1.0 was read as it landed: the README, the release run records, the
specification's performance section, the interface specification's integrity
rules, this table, the final's ECO stage, the sign-off configurations,
constraints and pictures. R4-1, R4-4, R4-5 and R4-6 are mended in release
1.1. R4-2 and R4-3 need cells to move, so they wait for a revision that is
laid out again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - case
     - severity
     - fix
     - covered by
   * - R4-1
     - Row CM-3: an ancestor fails during an ``EVICT``, DRAM is put back, the
       leaf verifies again and the counters after the lost update are handed
       out a second time, a repeated pad.
     - high
     - Integrity stop (interface specification, section Integrity stop):
       from the edge that records a failed verification to a core reset,
       every response carries the error with zero counter fields, and
       re-encryption transfers carry the stop flag with zero counters.
     - bench runs ``cm3``, ``stop_in_flight`` and ``stop_reset``, which the
       sign-off's runs ``mac_error``, ``overflow_leaf`` and ``registers``
       carry as phases; the repeated-counter check, seen to fail with
       ``cm3`` on the 1.0 RTL (``make r10-cm3``); the sign-off faults that
       keep the stop register clear and let the waiting response through
   * - R4-2
     - Random misses are served one ancestor walk at a time: about 694
       sequencer cycles a miss at D = 200 and M = 20, 1.4 misses per 1,000
       cycles for the block. Five misses per bank are reached only with
       leaves under at most four level-1 nodes.
     - medium
     - Open. A later revision caches ancestors of every level in the banks'
       ways and overlaps the walks of several misses. No ECO can do it.
     - none yet; the figure is derived in the specification, section
       Performance, not measured over random leaves
   * - R4-3
     - The final top's channel mouth has more nets than tracks: 43 buffers
       lie more than 100 um off their way (4 in the base), and the final
       reaches its flat setup slack only by a repair after routing.
     - medium
     - Closed by the 900 MHz grade, which lays the top out again: the
       gathering registers are bounded at the mouth, a density screen
       covers the mouth east of them, and the gathered buses of columns 2
       and 3 are planned routes held to M4 to M7 along the channel. M7 runs
       north and south in this grid and carries the supply straps, so the
       east-west buses take M4 and M6 rather than M7 over the banks.
     - the grade's top flow counts the buffers more than 100 um off their
       way (release 1.2 final 43, base 4; grade 0 in both), the router
       markers in the mouth (0) and the channel class's worst setup slack
       (release 1.2 final -70.3 ps at 1.111 ns; grade base +123.0 ps and
       final +156.3 ps, release run 5); mouth density 14.5% and 16.9%
       (utilization script)
   * - R4-4
     - The base's flat hold at the fast corner has 0.8 ps left, from
       ``dram_fill_data[514]`` to a landing-buffer tag register, because the
       port budget's reference register is clocked 57 ps before the
       capturing register.
     - low
     - A hold buffer at the capturing side in the base top's ECO.
     - flat timing script at the fast corner on the base 1.1 top
   * - R4-5
     - The top's utilization counts the banks as macros. The density of the
       top's own cells in the west region and at the mouth, which predicts
       routability, was not reported.
     - low
     - The utilization script reports both regions beside the core figure,
       with limits of 60% and 55%.
     - ``utilization`` on both tops, and ``utilization-fixture``, which
       packs the west region's cells into 26 um and must be rejected
   * - R4-6
     - No level holds spare cells, so every late change is an all-layer
       change.
     - medium
     - Spare groups in the bank and both tops, placed into free sites of the
       routed databases with every other cell left in place (specification,
       section Spare cells).
     - ``[frozen]`` placement and clock tree of each 1.1 configuration
       against release 1.0, with the spares listed; no metal-only change
       has been made from them yet

Review of the integrity stop
----------------------------

The integrity stop of release 1.1 (interface specification, section
Integrity stop, and the sections it touches) was reviewed against the
requirements alone, by working concrete cases through it edge by edge. The
motivating case with leaves in other banks, a response transferred at the
stop edge, responses held behind an overflow, an overflow after the stop, a
second failure, writes of 1 to ``INTEGRITY_ERROR``, a register domain reset,
a core reset and the throughput, latency and outstanding-miss targets came
out correct. The table keeps the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - case
     - severity
     - fix
     - covered by
   * - S-1
     - A request that overflows after the stop sends five flagged transfers.
       The engine must not re-encrypt from them, but the page-hold rule held
       its accesses to that page until the page was re-encrypted, which
       never happens, so the engine was held.
     - high
     - The page hold ends at the fifth transfer of a flagged request, and
       the page's lines are lost (sections Re-encryption request and
       Integrity stop).
     - bench run ``mac_error`` (overflows after the stop send flagged
       transfers and their pages are answered with the error); the
       engine's page hold lies outside the block and is not tested
   * - S-2
     - The root restarts at zero after a core reset, so with the MAC key
       kept, a node image of the earlier run verifies again and a counter
       of the new run repeats. The start-up steps had no key step.
     - high
     - The start-up steps replace the MAC engine's key and every key ID's
       key of the channel after the drain and before DRAM is initialized.
     - none, a rule for the engine outside the block
   * - S-3
     - A response waiting at the port at the stop edge changes its data
       while valid stays high, against the handshake rule.
     - medium
     - The stop is stated as the second exception to the handshake rule,
       with the bits that may change.
     - bench run ``stop_in_flight`` (ready held low across the stop edge)
   * - S-4
     - The Replacement rule left the pseudo-LRU tree unchanged for every
       response with an error, which after the stop is every response.
     - medium
     - The rule is limited to failed verifications of the leaf or an
       ancestor. The stop leaves the tree updates alone.
     - not tested: no victim choice is checked after a stop, apart from
       the repaired leaf's miss in ``mac_error``
   * - S-5
     - The motivating case was not stated at the ports: what becomes of the
       cut walk, the dropped write-back, the evicting miss's fetch and a
       re-MAC after a failing child.
     - medium
     - Stated in section MAC request and result, as release 1.0 already
       behaves.
     - bench run ``cm3``
   * - S-6
     - An engine built for release 1.0 ignores the stop flag and would
       re-encrypt with zero counters. A streaming engine may act before a
       later transfer shows the flag.
     - medium
     - Release 1.1 needs an engine that knows the flag and buffers all five
       transfers (integration guide). Sending no request after the stop
       would need the banks to change, which this release does not do.
     - none, a rule for the engine outside the block
   * - S-7
     - No procedure led out of the stop, and what a core reset does to
       requests in flight was not stated for the engine.
     - medium
     - Subsection Leaving the stop.
     - bench run ``stop_reset``
   * - S-8
     - When later failures are recorded, and whether a same-edge write of 1
       clears the flag, was not stated.
     - low
     - Every failure is recorded at the third edge after its result, and
       the set wins.
     - bench run ``registers`` (``STATUS`` and ``ERROR_COUNT`` at sync
       points after further failures); the recording edge itself and a
       same-edge write are not tested
   * - S-9
     - "No counter value leaves the block" was loose, since node contents
       still go to the MAC engine and DRAM, and one sentence put the stop
       at the failing result rather than at the stop edge.
     - low
     - Reworded: no counter is handed out on ``cnt_rsp`` or ``reenc_req``
       after the stop edge, and responses before it are unaffected.
     - bench run ``stop_in_flight`` (streaming hits carry counters at the
       stop edge and the stop form after it)

Review of release 1.1
---------------------

Release 1.1 was reviewed from the README, its run records, the interface
specification's sections Integrity stop, Node fetch and fill and Registers,
the specification's section Spare cells, the sign-off configurations of the
three 1.1 levels, the tops' ECO stage and the pictures. No flow was run for
that review. Its three findings are release 1.2's. R4-2 and R4-3 stay open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - case
     - severity
     - fix
     - covered by
   * - R5-1
     - A fill whose tag matches no outstanding fetch, such as the fill of
       bank 2, entry 1 with tag bit 1 flipped, is discarded without a trace.
       The fetch never completes and ``STATUS.IDLE`` never rises, and
       software cannot tell this hang from a lost fill or a stalled MAC
       engine.
     - medium
     - ``STATUS.STRAY_FILL`` (bit 4), set at the edge after a stray fill is
       transferred, cleared by a write of 1 (a set at the same edge wins) or
       a core reset, in both revisions (interface specification, sections
       Node fetch and fill, Register port and Hung fetches). Made in the
       metal layers alone from the spares of release 1.1.
     - bench runs ``stray_fill``, ``stray_clear_edge`` and ``stray_reset``
       and their phases in ``misses``; ``stray_fill`` fails on the 1.1 RTL
       (``make r11-stray``); sign-off faults ``stray_never_set`` and
       ``stray_never_cleared``
   * - R5-2
     - The spare flops are plain ``DFFHQNx1`` cells without scan input or
       reset, so a register made from one is on no scan chain and needs its
       reset in gates.
     - low
     - The two registers of release 1.2 are stated off the chains with the
       reason (specification, section Scan), and the bit's reset is built
       from the core reset in spare gates. Closed by the 900 MHz grade, in
       which every spare group's flop is an ``SDFHx1`` stitched into the
       chains by location.
     - the scan shift check names every clocked flop off the chains and
       fails on a list that misses one (``scan-off-chain-fixture``); in
       release run 5 the grade bank's 2 chains shift all 6,479 scan flops,
       the 21 spare flops among them, and the base top's 17 chains all
       61,127, with the top's 24 spare flops and only the synchronizers off
   * - R5-3
     - The 1.1 tops' configurations list about 600 removed cells under
       ``[frozen]`` except, copied from the ECO stage's record with nothing
       that compares the two.
     - low
     - ``scripts/check_except.py`` compares the except names of the 1.2
       configurations with the ECO stage's record.
     - ``r12-check-except``, ``r12f-check-except``, and
       ``check-except-fixture``, which a list with one name more fails

Review of the stray-fill status
-------------------------------

The stray-fill status of release 1.2 (interface specification, sections
Node fetch and fill, Register port, Start-up, Resets, Integrity stop,
Identification and the final revision's sections, as changed) was reviewed
against the requirements alone, by working concrete cases through it. The
table keeps the findings and what release 1.2 does about each. Where the
fix column names a section, the text was changed after the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - case
     - severity
     - fix
     - covered by
   * - SF-1
     - A sequencer fill with tag 0x06 while fetch 0x05 is outstanding, and
       the true 0x05 fill later.
     - none
     - As specified: the bit is set, 0x05 completes on its own fill.
     - bench run ``stray_fill`` (sequencer tag ``n + 1`` with fetch ``n``
       held in flight)
   * - SF-2
     - A sequencer fill while no sequencer fetch is outstanding.
     - none
     - As specified.
     - bench run ``stray_fill``
   * - SF-3
     - A leaf fill with tag 0x80 while bank 0 has no miss.
     - none
     - As specified.
     - bench run ``stray_fill``; the two-cycle hold of a landing buffer is
       not checked
   * - SF-4
     - A fill transferred at the same edge as its leaf fetch is taken as its
       fill, while one at the same edge as a sequencer fetch is discarded.
     - low
     - The memory controller must not transfer a fill at the edge of its
       fetch or earlier (section Node fetch and fill). A fetch still
       waiting on ``dram_req`` has none outstanding.
     - bench run ``stray_fill`` (fills for fetches held in the fetch
       register); the same-edge case is not tested
   * - SF-5
     - Entries 5 to 7 are stray only while ``FILL_ENTRIES`` is 5.
     - low
     - The list states ``FILL_ENTRIES`` = 5.
     - bench run ``stray_fill`` (entries 5, 6 and 7)
   * - SF-6
     - "Leaf tag" was not defined, nor which stray fills hold a landing
       buffer.
     - low
     - A leaf tag has bits 7:6 = ``1 0``, and only such a stray fill holds a
       buffer, for two cycles.
     - bench run ``stray_fill`` (two tags ``11xxxxxx``); the hold is not
       checked
   * - SF-7
     - An altered tag that names another outstanding fetch is taken as its
       fill and fails its verify.
     - medium
     - Stated in section Node fetch and fill: the fault shows as an
       integrity stop, and the other fetch's true fill later as a stray
       fill.
     - none at the ports for this order of events; the stop itself is
       covered by ``cm3`` and ``stop_in_flight``
   * - SF-8
     - A fill sent twice.
     - low
     - Stated: a stray fill unless its tag is in use again, then taken as
       the new fetch's fill.
     - bench run ``stray_fill`` (the tag of the last leaf fetch again); the
       reused-tag case is not tested
   * - SF-9
     - A hung fetch holds its entry, and in the final its way, and can close
       the request port. "The wait always ends" was unqualified.
     - medium
     - Section Hung fetches, and the wait is qualified by "provided every
       fetch receives its fill".
     - none, a hang has no end that a run could check
   * - SF-10
     - Section Leaving the stop read only ``ERROR_COUNT`` and promised that
       ``IDLE`` rises.
     - low
     - Step 1 reads ``STATUS`` too, and step 3 points to section Hung
       fetches.
     - none, a procedure for software
   * - SF-11
     - Step 5 of the start-up said the drained replies "have set" the bit,
       and the first edge after a reset at which a fill can be taken is not
       stated.
     - low
     - "May have set it". The first edge is left unstated.
     - bench run ``stray_reset`` (fills taken before ``ENABLE`` set the bit,
       step 5 clears it)
   * - SF-12
     - Whether a write of 0x12 clears both bits, and what bits 0, 2 and 3
       do with a write, was not plain.
     - low
     - Reworded in section Register port.
     - bench run ``stray_fill`` (clears by writes of 1 to bit 4); 0x12 is
       not written
   * - SF-13
     - The edge at which the core performs a write cannot be seen at the
       ports.
     - low
     - Port-level bounds in section Register port.
     - bench run ``stray_clear_edge``, which aims the fill at the write's
       edge by an internal strobe and checks at the ports
   * - SF-14
     - A register domain reset during a write of 1 with a stray fill.
     - none
     - As specified: the bit is kept and the write may or may not take
       effect.
     - bench run ``stray_reset`` (a register reset keeps the bit)
   * - SF-15
     - A stray fill waiting while ``dram_fill_ready`` is low, or across a
       core reset.
     - none
     - As specified.
     - none at the ports
   * - SF-16
     - Stray fills on two edges in a row.
     - none
     - As specified: the bit records that a stray fill occurred.
     - bench run ``backpressure`` (random stray fills); two in a row are
       not aimed
   * - SF-17
     - A fill that the controller keeps valid after its transfer.
     - low
     - Covered by the text on fills sent twice.
     - none at the ports
   * - SF-18
     - No procedure for a hung fetch: no time bound, no tag record, no
       core reset without ``IDLE``.
     - high
     - Section Hung fetches: the bound comes from the memory system, the
       recovery is a core reset without waiting for ``IDLE`` and a new
       start-up, and the block keeps no record of the discarded tag. A
       register for it would need a change in all layers.
     - bench run ``stray_reset`` (a core reset with fetches in flight, then
       start-up); the time-out itself lies outside the block
   * - SF-19
     - The bit was claimed to tell a hang apart from a lost fill, but a
       lost fill with its tag intact and an altered MAC result tag set
       nothing.
     - medium
     - Reworded: the bit at 0 does not rule out a link fault.
     - none, a statement of what the bit does not see
   * - SF-20
     - The edge at which ``MISS_COUNT`` counts a request is not stated, so
       it cannot be checked during a hang.
     - low
     - Left open; it is the same in every release.
     - bench runs check ``MISS_COUNT`` at sync points only
   * - SF-21
     - The register table gave one ``ID`` value and did not name the
       fields.
     - low
     - Both values in the table and the fields in section Identification.
     - bench run ``registers`` (0x1CC0_0120 in the base, 0x1CC0_0121 in the
       final)

Review of release 1.2
---------------------

Release 1.2 was reviewed from the README, the run records "Release 1.2:
stray-fill status in metal alone" and "Release run 4", the change in spare
cells, the 1.2 sign-off configurations, the spare picture and the 1.2
testbench. One run was made for that review: release 1.2's testbench of both
revisions, as its patches gave it, on the 1.2 RTL at other core periods
through ``+period_ns``. R5-1 and R5-3 are closed by release 1.2, and R5-2
stays open until a level is laid out again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - case
     - severity
     - fix
     - covered by
   * - R6-1
     - The final 1.2 top had no result under the release bars when release
       1.2 was declared.
     - medium
     - ``signoff run --release`` of ``icc_top_final_12`` on the declared
       commit, in a folder of its own.
     - SIGNOFF PASS, 32 checks, on the databases of release run 4 (run
       record "Release run 4", section Release bars of the final)
   * - R6-2
     - The clear-edge check of the ``misses`` run failed on the unchanged
       1.2 RTL at a core period of 1.111 ns in both revisions, and in the
       base also at 1.1111111 and 1.3 ns.
     - medium
     - The cause lay in the testbench: it counted a trial's offsets from
       the core edges seen 0.1 ns after a free-running ``reg_clk`` edge,
       whose phase against ``clk`` drifts when the ratio of the periods is
       not whole. Each trial now holds ``reg_clk`` low until a set phase
       after a ``clk`` edge. Only the testbench hunks of the 1.2 patches
       changed, and the RTL they give is unchanged (run record "Release 1.2
       bench at other core periods").
     - ``make bench12-periods``: the 19 runs of both revisions at 1.0,
       1.111, 1.25, 1.3 and 1.4285714 ns; ``make faults12-periods``: each
       fault patch fails a run at 1.111 and 1.25 ns (``stray_clear_wins``
       on the clear-edge check); CI runs both revisions at 1.111 ns
   * - R6-3
     - Both 1.2 hand-off manifests named the tree dirty, because the
       recorded sign-off runs had appended to ``runs/signoff.csv``, and did
       not say which file differed.
     - low
     - The hand-off writes ``TREE`` beside ``MANIFEST`` with each file that
       differs from the commit, its state and its sha256, and the manifest
       gives their number (the integration guide, section on the hand-off).
     - a hand-off of ``base-12`` gathered after a recorded sign-off run of
       ``icc_bank_11`` on a commit without that configuration's rows,
       whose ``TREE`` names ``runs/signoff.csv`` alone (run record
       "Release run 4", section Hand-off)
   * - R6-4
     - The base 1.2 top's least flat hold (1.4 ps, ``dram_fill_valid`` to
       the new fill transfer register) is 10.7 ps at the top alone, because
       the port budget's reference register is clocked at 314.6 ps flat and
       the new register at 373.7 ps. It is the cause of R4-4 again.
     - low
     - Closed by the 900 MHz grade: the registers of each port group are
       on clock leaf nets of their own, brought within 20 ps of the
       budgets' reference arrival after the tree and before timing repair.
     - the grade's flat port check (release run 5, base): every port
       register within -11.8 to +12.7 ps of the flat reference at SS and
       -5.5 to +22.0 ps at FF; the port groups' flat hold at FF is 4.9 ps
       (DRAM) to 26.0 ps, against 7.7 to 29.8 ps at the top alone
   * - R6-5
     - The 1.2 databases are read back from the spliced DEF with only the
       dont_touch flags of cells and nets carried over, and nothing lists or
       compares what else the 1.1 databases held.
     - low
     - Open. The next metal-only change lists what the read-back keeps and
       drops and compares the two databases' cell and net properties by
       script, with a fixture that drops one.
     - none yet

Review of the 900 MHz study
---------------------------

The run records "Release 1.2 bench at other core periods" and "900 MHz
timing study", the study's pictures and plan, the committed 1.2 testbenches
and the 900 MHz configurations were read after release 1.2. One run was
made for that review: the committed 1.2 testbenches through sign-off's
``lock``, ``design`` and ``bench`` groups at 1.111 ns on the release 1.2 RTL
of the bank (through the base top) and of both tops, which all passed (hit
latency 8 cycles, throughput 100%, no same-node bubble, five outstanding
misses per bank). R6-1, R6-2 and R6-3 are closed by what had landed. The
900 MHz grade closes R4-3, R5-2 and R6-4 (their rows above give the
figures), and R4-2 and R6-5 stay open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - case
     - severity
     - fix
     - covered by
   * - R7-1
     - In the routed base top at 1.111 ns the worst port paths run from the
       re-encryption pins on the north edge about 160 um down the west
       region to ``u_reenc_queue``'s data register, and from the DRAM fill
       pins on the south edge about 85 um up to the landing gate. Each port
       path keeps 391 to 571 ps after its external delay and uncertainty,
       and the wire from pin to register is part of what fails. The final's
       response port (-92.0 ps flat) is the same case.
     - medium
     - The grade places each interface's boundary registers beside its
       pins, lands a ready input on a skid stage's flop and drives every
       output from a flop, so the logic behind them gets the whole period.
     - run record "Release run 5": pin-to-register distance of each port
       group (mean 11.5 to 16.1 um for the counter, register, MAC and
       re-encryption groups; the DRAM fill pins 57.8 um to the four landing
       buffers, which are left free) and each group's flat slack at SS
       (+23.2 to +121.6 ps) and FF (+4.9 to +26.0 ps) in the base. The
       re-encryption ready still reaches the data register's load select
       through one gate, because a queue that sees it a cycle late fails
       the locked testbench; that group meets setup flat by +23.2 ps (base)
       and +29.7 ps (final)
   * - R7-2
     - The hit latency is 8 of the 9 cycles allowed, and two hit-path
       classes ask for the ninth: the gathered response buses at column 2
       and the counter ingress (``u_ingress.credits_q``, -81.3 ps routed at
       1.111 ns). A stage on each would make 10 cycles.
     - medium
     - The grade adds at most one cycle to the hit path, on the one class
       that the placed and globally routed grade with its clock tree shows
       cannot close otherwise. The ingress's credit update is retimed from
       the registered request.
     - sign-off's bench on the grade's sources: ``hit_latency_cycles`` 8
       and ``same_node_bubbles`` 0 in every level; no cycle was added,
       because both classes close after routing (base: column-2 gathered
       buses +175.2 ps and counter ingress ports +56.4 ps in the base,
       +156.3 ps and +51.5 ps in the final, release run 5)

Review of the register port crossing
------------------------------------

The register port's RTL and the top's constraints were read against the
interface specification (section Resets) and the requirements (setup and
hold in every mode) after the 900 MHz grade's release run. The three cases
below hold in both revisions of releases 1.0 to 1.2. Release 2.0, the
handed-over release, mends all three, and its release bars passed with the
tests named below (run record "Release run 7"), so they are closed for the
block that is handed over. Releases 1.0 to 1.2 keep them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - case
     - severity
     - fix
     - covered by
   * - R8-1
     - A ``DRAM_BASE`` write whose ``reg_req`` is sampled at a ``reg_clk``
       edge is performed at the third ``clk`` edge after it, and its
       ``reg_ack`` rises at about the 27th. A core reset that falls between
       the two clears the register, nothing performs the write again, and
       ``reg_ack`` still rises: 24 of 35 reset placements lose the write,
       in both revisions, and ``KEY_WAYS`` and ``GROUP_MISS`` in the final.
     - high
     - The register side clears its arming flop at once on a core reset and
       raises ``reg_ack`` only while armed. The core withdraws its
       acknowledge on a core reset and performs the access again after the
       reset unless ``reg_ack`` has risen, which drops the request that the
       core sees.
     - the grade bench's register-write sweep (run ``reg_reset``, and a
       phase of ``reset_core``): every write acknowledged after ``rst_n``
       fell holds after the clear, every one acknowledged before is
       cleared, also with ``reg_req`` held up past ``reg_ack``; sign-off's
       faults of both grade tops plant the unmended port and three faults
       of the mended one
   * - R8-2
     - The access strobe is combinational on ``core_rst_n`` and on the
       request synchronizer, which ``rst_n`` and ``reg_rst_n`` clear
       asynchronously. Either reset can cut it between edges while it loads
       flops that the other reset alone clears (the crossing's state and
       acknowledge, the register file), so they can split or go
       metastable.
     - medium
     - The strobe is one flop with no reset (``u_reg_port.access_q``), and
       the crossing's synchronizers have no clear, so its inputs move only
       at edges of ``clk``.
     - ``make grade900-strobe-resets`` on both revisions' grade sources,
       and its fixture on release 1.2's, where the check must fail
   * - R8-3
     - ``scan_in[16]`` and ``scan_out[16]`` are constrained on ``clk``
       while chain 16 runs through the ``reg_clk`` flops, so the
       clock-wide crossing exceptions drop their hold check in both modes.
     - medium
     - Both ports are timed on ``reg_clk`` with 40% of its period, and the
       crossing exceptions start at the handshake's registers alone.
     - sign-off's ``slack`` of both grade tops in shift mode (run records
       "Release run 6" and "Release run 7": hold of ``scan_in[16]`` 17.0 ps
       in the base and 16.3 ps in the final at FF)

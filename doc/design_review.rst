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
       design the walk tracker issues one fetch at a time and streams the
       victim out of the entry before the fill arrives.
     - ``walk_protocol.m``, bench runs ``misses`` and ``backpressure``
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
     - bench runs ``reset_core``, ``reset_reg``, ``reset_both``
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
     - Ancestors are never cached in the banks. The walk tracker keeps them
       in its slots and runs one job at a time, so a probe cannot race an
       ancestor's eviction.
     - ``walk_protocol.m``, bench run ``misses``
   * - R2-4
     - Re-MAC of 64 children in a chain whose ancestors fill every slot has
       no place to land the children, and hangs.
     - high
     - The landing buffer serves as the child buffer, and it is free because
       jobs run one at a time.
     - bench run ``overflow_l1``
   * - R2-5
     - A fetch overtakes the write-back of the same node at the DRAM
       controller and returns the old copy.
     - high
     - The MAC result of a sign and write back is returned only once the
       write is ordered ahead of later fetches, and the walk tracker starts
       no job before it.
     - bench run ``misses``
   * - R2-6
     - Fills and MAC results from before a core reset arrive after it and
       are taken for new requests.
     - high
     - Until ``ENABLE`` is set every fill and MAC result is accepted and
       discarded, and a reply whose tag is not the outstanding one is
       discarded.
     - bench run ``reset_core``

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
       so no job can wait for another.
     - ``walk_protocol.m``

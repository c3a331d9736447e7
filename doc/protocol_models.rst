Protocol models
===============

Three Murphi models check the parts of Taurage-ICC where requests collide: the
walk protocol of the serial walk tracker that ran one job at a time
(``model/walk_protocol.m``), the concurrent miss path of the walk tracker with
its sequencer and leaf path (``model/walk_concurrent.m``), and one bank's
update pipeline cycle by cycle (``model/bank_pipeline.m``). They are checked
with rumur. You run them with the ``model`` target of the make include
``model/model.mk``, which generates each verifier in ``build/model/`` (or the
folder that you give in ``MODEL_BUILD``), compiles it with ``-O2 -mcx16``, runs
it on 4 threads and fails if a model reports an error, misses a cover point or
runs longer than 300 s. The concurrent model runs twice, with two parent
registers (``model-concurrent``) and with one (``model-concurrent-one-register``).

Each model has constants that select a variant of the design. The checked-in
values are the proposed design. Setting one of them to ``false`` gives the
variant named in the findings below, which the model is seen to fail.

Walk protocol model
-------------------

This model describes the walk tracker that ran one job to its end before it
took the next. The concurrent model below replaces it for misses. It is kept
because it still checks the leaf overflow, the NODE bus commands and the
re-MAC rule with the bank's messages in separate steps.

The model contains two banks of one set with two ways and two fill/evict
entries, one waiting request per entry, a one-entry side register, the
overflow buffer, the held response queue, the job FIFO of the top, the serial
walk tracker with its landing and assembly buffers, one ancestor slot and the
root, a DRAM with one outstanding fetch and a MAC engine with one outstanding
request whose sign-and-write-back writes DRAM before it returns the result.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - tree
     - 6 leaves, 3 level-1 nodes, the root (3 children)
   * - node
     - major 0 to 2, two minors of 2 bits (overflow at 3)
   * - start values
     - every level-1 and root minor at 3, leaf minor 0 at 2 and leaf minor 1 at 3
   * - bank of a leaf
     - leaf index bit 0, so every level-1 node has one child in each bank
   * - requests
     - reads of line 0, writes of line 0 or 1, at most 2 in flight in the whole model, one write
   * - corruption
     - none, or level-1 node 2 corrupt in DRAM from the start

Each message is checked against the receiver's state: a fill for an entry that
is not filling, a fill that lands on an entry still holding its victim,
``SEND_ENTRY`` without a victim, ``SEND_OVERFLOW`` with an empty overflow
buffer, ``REENC_DONE`` with no held response, a node on the NODE bus that the
walk tracker does not wait for, and a fill or MAC result with nothing
outstanding are errors.

The properties are:

* ownership: at most one place holds a live copy of a leaf (a valid way, an
  entry's victim buffer, the NODE bus, the assembly or landing buffer, a fill
  on its way, or an eviction's sign-and-write-back before it reaches DRAM),
* data: every response without an error carries the counter that a reference
  computed when the request was accepted, which also checks per-leaf order,
* integrity: a verification fails only on a corrupt node, a response carries
  the error only for a leaf under a corrupt node, and a node is never signed
  twice with the same or an older parent counter, so an old copy replayed
  from DRAM cannot pass,
* progress: rumur's deadlock detection (``stuttering``) reports a state in
  which no rule changes the state. Requests are limited in number, so a stuck
  request ends in such a state once the limit is reached.

Cover points show that the model reaches a fill landing in an entry whose
dirty victim has just left (DR-2), both entries of a bank filling, the side
register full while a walk command arrives (DR-1), the re-MAC of a leaf after
a level-1 overflow, the re-MAC of a level-1 node after a root overflow, a
response held for ``REENC_DONE`` with a later one behind it, and an eviction of
a leaf queued ahead of a miss of the same leaf.

The start values put every upper-level minor at its overflow point, so that a
single write reaches a leaf overflow (a write to line 1), a level-1 overflow
(the first eviction of a dirty leaf) and a root overflow (the first write-back
of a dirty level-1 slot). With the checked-in variant a fetch and its fill, and
a MAC request and its result, are one step each, because the walk tracker
waits for them and nothing else in the walk tracker can move in between. The
banks still interleave with every step.

The model leaves out the bank's pipeline timing (a request is handled in one
step), more than one ancestor level, the RSP bus arbitration, the
re-encryption port (always ready), resets and stale tags. With one write, a
second overflow while the overflow buffer is busy is not reached. Leaves of
one bank never share a parent at this size, unlike the design, where eight
siblings share a bank.

Concurrent walk model
---------------------

The model follows the walk tracker in which misses run concurrently. The
sequencer takes jobs in order, owns slot 1 and the root, fetches and verifies
ancestors and re-MAC children, signs and writes back, and ends a ``MISS`` job as
soon as its leaf fetch has been issued. The leaf path holds a record for each
fill/evict entry of each bank, the parent registers and the landing buffers.
A fill lands in the lowest-numbered free buffer, takes over its record and the
major of the record's parent register, is verified with that counter, and is
streamed to its entry. DRAM returns fills, and the MAC engine returns results,
in any order. The banks are those of the walk protocol model, with two waiting
requests per entry and a victim choice that takes the first empty eligible way,
else the way that the LRU bit names (the pseudo-LRU tree of a two-way set).

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - tree
     - 6 leaves, 2 level-1 nodes of 3 children each, the root (2 children)
   * - bank of a leaf
     - leaf index modulo 2, so each level-1 node has children in both banks and two children in one bank
   * - bank
     - one set of two ways, two fill/evict entries with two waiting requests each, a one-entry FIFO and side register, the overflow buffer
   * - leaf path
     - 4 records, 2 landing buffers, 2 parent registers (1 in the second run)
   * - outstanding
     - 4 leaf fetches and 1 sequencer fetch, 2 verifies and 1 sign and write back
   * - node
     - major 0 to 2, minors 0 to 3 (overflow at 3)
   * - start values
     - level-1 minors of children 0 and 1 and both root minors at 3, level-1 minor of child 2 at 2, leaf minor 0 at 2 and leaf minor 1 at 3
   * - requests
     - reads of line 0, at most 2 in flight in the whole model, one write (line 0 or 1) to a leaf of level-1 node 0
   * - corruption
     - none, or level-1 node 1 and leaf 1 corrupt in DRAM from the start

The write goes to a leaf of level-1 node 0 because the leaves of node 1
mirror them with the banks swapped, and are doomed in the corrupt start. With
these start values the write's leaf overflows on line 1, its eviction
overflows the level-1 minor (leaves 0 and 1) or only increments it (leaf 2),
and the first write-back of slot 1 overflows the root minor.

A few steps are merged where nothing else can observe the state between them:

* The sequencer's fetch, its fill and its verify are one step, because no other
  unit writes that node or reads the sequencer meanwhile. The step still needs
  a free landing buffer, as the fill does at the DRAM port.
* A sign and write back is a request, and a later step writes DRAM and returns
  the result. A leaf's DRAM read happens when its fill returns.
* Streaming a fill on the FILL bus and installing it is one step. The
  sequencer's error fill goes first, otherwise the lowest-numbered verified
  buffer. A verify is sent for the lowest-numbered landed buffer first.
* ``SEND_ENTRY``, ``SEND_OVERFLOW``, the NODE bus and ``REENC_DONE`` are part
  of the step in which the sequencer takes the job.
* A request reaches tag compare in the step that accepts it when nothing is
  queued ahead of it in its bank.

Before ``ENABLE`` a fill and a MAC result from before the reset arrive and are
discarded, and no request is accepted (section Start-up of the interface
specification).

The properties are those of the walk protocol model (ownership, data and per-leaf
order, integrity, progress by deadlock detection), with the ownership places
extended by the records and the landing buffers. A leaf's eviction counts as a
copy until its write reaches DRAM. The model also asserts the rules directly:

* no leaf fetch is issued while a write back of that leaf is outstanding (W1),
* while a leaf fetch is outstanding and slot 1 holds its parent, the record's
  minor and its parent register's major equal slot 1's counter for that leaf
  (W2),
* a re-MAC never fetches a leaf whose leaf fetch is outstanding (W3),
* a record and its entry are used again only after the earlier fill has been
  streamed (W4),
* at most one sign and write back is outstanding, and it comes from the
  sequencer (W5),
* a reply from before the reset arrives only before ``ENABLE`` (W6),
* each parent register's count equals the number of records that point to it,
  and the current register holds slot 1's major.

Cover points show two leaf fetches outstanding, two verifies outstanding, a
verify and a sign and write back outstanding, both landing buffers waiting for
the FILL bus, a request waiting in the entry of an outstanding fetch, a
sibling's eviction incrementing slot 1 while a leaf fetch is outstanding, a
slot-1 re-MAC waiting for an outstanding leaf fetch, a landed leaf waiting for
its verify after its parent's major changed, a root re-MAC with a leaf fetch
outstanding, slot 1 replaced while a leaf fetch is outstanding, a leaf's miss
waiting behind the write back of its own eviction, a leaf fill that fails its
verify and a response held for ``REENC_DONE``. With two parent registers, both
are in use and a buffer takes its major from a register that is no longer
current. With one, a leaf fetch waits for the register to free.

The model leaves out the cycle timing of the sequencer and the leaf path, the
MAC request register that the leaf path shares with the sequencer, tag values
and fills or results with an unknown tag, more than two requests in flight
(so at most two records are valid and the 40 records, four landing buffers and
four parent registers of the design are not filled), more than one write, the
ancestor slots above level 1, the bank's pipeline timing and the RSP bus
arbitration. Corruption is present from the start, and resets other than the
start-up are not modelled.

Bank pipeline model
-------------------

The model is one bank with one set of two ways, three nodes (A, B, C), two
fill/evict entries with one waiting request each, a side register of two, a
one-entry FIFO, at most three requests in flight, the
stages from tag read to merge, the line register and the write-back register.
One rule is one clock edge. Its inputs are the next counter request and a walk
event for the oldest entry (``SEND_ENTRY`` or a fill), and the victim choice is
free among the eligible ways. A node's counter is a single value (0 to 2) that
a write increments.

.. list-table::
   :header-rows: 1

   * - stage
     - in the model
   * - tag read
     - keeps a copy of the tags as read
   * - tag compare
     - hit, entry compare, victim choice, pending bit and claim written
   * - data read
     - SRAM read or bypass from the line register, the write-back register or the request ahead
   * - merge
     - increment, response checked against the reference, line register update
   * - free SRAM cycle
     - write-back register drain (data and dirty bit), else an install

The properties are: every response carries the reference counter, a node has
at most one way or filling entry and no way is allocated twice, the line and
write-back registers always point at a way that holds their node, a fill lands
only in an empty entry buffer, and a blocked request always finds room in the
side register. Progress is checked by deadlock detection as in the walk model,
because the clock rule with no input leaves a stuck pipeline unchanged.

Cover points show the five-miss case of DR-1 (every entry busy and a miss in
the side register, here the third miss of a two-entry bank), a fill landing in
an entry whose victim has just left (DR-2), a read that takes its node from
the write-back register (DR-6), and two misses to one set back to back (DR-9).
DR-7 is reached by the failing variant below.

The model leaves out leaf overflow and the overflow buffer, integrity errors,
the RSP grant, credits beyond a one-entry FIFO, and SRAM port conflicts on the
tag memory (tag reads and writes happen in the same cycle).

Results
-------

The models were run with ``make model`` on 4 threads while other jobs shared
the machine. The whole target took about 9.5 minutes, about half of it in the
C compiler.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ``walk_protocol.m``
     - 7,335,207
     - 17,092,682
     - 72 to 81 s
     - no error, every cover point reached
   * - ``walk_concurrent.m``, two parent registers
     - 6,855,742
     - 16,286,962
     - 86 to 89 s
     - no error, every cover point reached
   * - ``walk_concurrent.m``, one parent register
     - 3,573,344
     - 8,394,710
     - 42 to 45 s
     - no error, every cover point reached
   * - ``bank_pipeline.m``
     - 10,661,923
     - 54,619,550
     - 78 to 104 s
     - no error, every cover point reached

A first walk model with two credits per bank, three requests in flight and
three writes passed 36 million states without finishing in 300 s, and a rumur
liveness property on the bank model took longer than the state search itself,
so both were cut to the sizes above. A first concurrent model, with the write
allowed to any leaf, a corrupt leaf and a corrupt level-1 node as separate
start states, and a separate step for every FIFO entry and response, explored
36,097,196 states in 456 s. Three requests in flight did not finish in 900 s.

``make model-variants`` sets each variant constant to ``false`` and expects its
model to fail. The results are:

.. list-table::
   :header-rows: 1

   * - model and constant set to false
     - first failure
     - states
   * - ``bank_pipeline.m`` ``LINE_COUNTS_DIRTY`` (DR-7)
     - the line register's way holds another node
     - 564
   * - ``bank_pipeline.m`` ``WB_BYPASS`` (DR-6)
     - response counter is not the reference counter
     - 94,185
   * - ``bank_pipeline.m`` ``CLAIM_CHECK`` (DR-9)
     - way allocated twice
     - 617
   * - ``bank_pipeline.m`` ``TAG_FORWARD``
     - the line register's way holds another node
     - 101,715
   * - ``bank_pipeline.m`` ``SIDE_TAKES_YOUNGER``
     - response counter is not the reference counter
     - 88,407
   * - ``bank_pipeline.m`` ``ENTRY_HELD_TO_COMPARE``
     - response counter is not the reference counter
     - 1,536
   * - ``walk_protocol.m`` ``REMAC_SKIPS_FAILED``
     - false integrity error in a response
     - 936,066
   * - ``walk_protocol.m`` ``EVICT_ENDS_AT_RESULT``
     - not seen to fail (9,497,491 states, no error)
     -
   * - ``walk_concurrent.m`` ``EVICT_ENDS_AT_RESULT`` (W1)
     - leaf fetch issued while its write back is outstanding
     - 384,151
   * - ``walk_concurrent.m`` ``REMAC_WAITS_FOR_FETCHES`` (W3)
     - leaf fetched twice at once
     - 110,735
   * - ``walk_concurrent.m`` ``VERIFY_WITH_RECORD``
     - false integrity error in verification
     - 23,621

The serial model's ``EVICT_ENDS_AT_RESULT`` is a listed miss, so
``make model-variants`` still fails after it has run every variant. At that
size the two leaves of a level-1 node sit in different banks, so the job after
an eviction always writes back the dirty slot first and must wait for the MAC
engine. The concurrent model, where two children of a level-1 node share a
bank, shows the same rule (W1) fail, and the testbench case below covers it
as well.

The concurrent variants first fail on the assertions that state W1 and W3
directly. With those two assertions removed they fail on the consequence:
without W1 the fetched leaf and its eviction are two live copies at once
(256,827 states), and without W3 a leaf's fill carries the MAC that the re-MAC
wrote after the fetch was issued, so it fails its verify although it is intact
(27,591 states). The verify-time variant fails although W3 holds, because a
leaf that has landed is no longer an outstanding fetch (next section).

Findings
--------

Replays overtaken by a request already in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the failing trace a write to C misses (cycle 1), a read of A misses
(cycle 3) and a read of C enters while C's fill arrives (cycle 5). The read of
C reads the tags while C is still pending. The install frees entry 0 when it
sends the write into the tag stage as its last replay, so one cycle later the
read reaches tag compare ahead of the replayed write, finds no entry for C,
hits and returns the counter from before the write. The fix is to keep the entry busy until
its last replayed request has passed tag compare, so that a request to the
same node that reaches compare earlier still joins the waiting list. The
variant ``ENTRY_HELD_TO_COMPARE = false`` fails with this trace.

A blocked request with a full side register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The side register holds one request, but when a request blocks at tag compare
the next request has already left the FIFO and sits in the tag read stage. If
it blocks as well (for example a second miss with no free entry, or a request
to a node whose waiting list is full) it has nowhere to go, and if it does not
block it overtakes the parked request. In the failing trace a read of C misses
and a write of C finds C's waiting list full and is parked. A second read of C
is already in the tag read stage, reaches compare after C is installed, hits
and returns the counter from before the parked write. The fix is that a
younger request from the FIFO follows a blocked one into the side register,
which is therefore as deep as the stages between the FIFO and tag compare (two
in this pipeline). Replayed requests do not follow. The variant
``SIDE_TAKES_YOUNGER = false`` fails with this trace.

Tag compare must see tag writes made after the tag read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The contract excludes claimed ways from victim choice (DR-9), but a hit has the
same hazard. A miss at tag compare claims way 0, which holds dirty node A. A
request to A read the tags in the same cycle and reaches compare one cycle
later with the old tag, hits A in a way that is now pending for another node,
and updates A after its victim copy has left. The same stale read can show a
way as clean after the write-back register set its dirty bit, or as pending
after an install. The model applies every tag write to the hit and dirty-bit
compare (``TAG_FORWARD = true``), while victim choice keeps the pending bit as
read and relies on the claim compare (DR-9). An RTL can instead treat a hit on
a claimed way as a miss and compare the victim with the write-back register's
last drain. In the failing trace (write A, read B, fills, then reads of A and
C) a read of A hits a way that a miss claimed one cycle earlier.

The entry's claim lasts until its replays are done
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the walk model a miss installed its node and cleared the pending bit while
a request still waited in the entry. A second miss chose that way as its
victim, and the replay then read a way that was pending for another node. The
claim recorded by the entry must hold until the entry is freed, and victim
choice must compare against every busy entry's claim, not only against the
pending bit.

Re-MAC stopped by one failed child
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The contract ends a job at the first failed verification. If that happens
during a re-MAC after some children have been signed with (old major + 1, 0),
the parent keeps its old major, and every child already re-signed fails its
next verification although it is not corrupt. In the failing trace level-1
node 2 is corrupt. A write to leaf 0 makes it dirty, and a read of leaf 2
evicts it. The eviction overflows the level-1 minor and re-MACs leaf 1. The
miss of leaf 2 then writes back the dirty slot, which overflows the root minor.
The re-MAC signs level-1 node 1 with (1, 0), fails on node 2 and ends the job,
so the root stays at major 0 and the miss of leaf 2, whose own path is intact,
returns the integrity error. The slot's update is lost as well. The proposed fix is that a child
that fails verification during a re-MAC is skipped and the re-MAC completes
(``REMAC_SKIPS_FAILED``). The failed child stays corrupt and keeps failing.

Concurrent misses
~~~~~~~~~~~~~~~~~

The concurrent model found no counterexample against the proposed design at
the sizes above. The three variants fail with these traces, which the
testbench cases below follow.

Without W1, leaf 0 is written and so dirty in bank 0, and while a miss of
leaf 4 holds the other way, a read of its sibling leaf 2 misses in the same
bank and evicts it. The eviction overflows the level-1 minor and re-MACs
leaves 1 and 2. A read of leaf 0 then misses again, so its ``MISS`` job
follows the ``EVICT``. The ``EVICT`` ends when its
sign request is sent, and the sequencer issues leaf 0's fetch while the write
back is still outstanding, so DRAM can return the copy from before the
eviction.

Without W3, leaf 0 is dirty in bank 0 and a read of its sibling leaf 1 misses
in bank 1. While leaf 1's fetch is outstanding, a read of leaf 2 evicts leaf 0
and the eviction overflows the level-1 minor. The re-MAC fetches leaf 1 and
signs it with (1, 0) at once, and leaf 1's fill, read after that write,
carries the new MAC. It is verified with the recorded (0, 3) and fails.

With the verify-time variant, a write of leaf 0 and a read of leaf 2 both miss
in bank 0 and both fills land. Leaf 0 is installed and written, while leaf 2
waits for its verify. A read of leaf 4 evicts leaf 0, the eviction overflows
the level-1 minor, and the re-MAC changes slot 1 to major 1. Leaf 2's copy was
signed with (0, 2), so a verify with the counter now in slot 1 fails. W3 does
not help here, because a fill that has landed is no longer an outstanding
fetch. W2 therefore holds only until the fill lands, and from then on the
landing buffer's copy of the counter must be used. In the design the leaf path
has priority at the MAC request register, which makes this window short, but
the model has no such register and shows that the copy is needed.

Decisions
---------

The models settle these points that the contract leaves open:

* An ``EVICT`` job ends when the MAC result of its sign-and-write-back arrives,
  not when the request is sent, so the next job's fetch cannot overtake the
  write (``EVICT_ENDS_AT_RESULT``).
* The walk tracker waits for the NODE bus of one command before it sends the
  next command, and sends ``REENC_DONE`` only after the node came back.
* Each ``REENC_DONE`` releases one held response and everything behind it up to
  the next held response.
* A replayed write that overflows while the overflow buffer is busy waits in
  its entry, and later requests to that node wait behind it.
* A dirty victim found in the line register or the write-back register is
  copied from there into the entry, and that register is cleared so its later
  drain cannot overwrite the new node.
* When the write-back register is full and the line register must be
  displaced again, the merge stage stalls until the register drains.
* The re-MAC of a leaf's siblings re-signs the DRAM copy even when a newer
  dirty copy is cached in a bank. The later eviction signs it with a larger
  counter.
* A parent probe cannot race an ancestor's eviction in this design, because
  banks never hold upper-level nodes and every ancestor update, write-back and
  fetch runs inside the walk tracker's sequencer. The models have no such
  message.
* In the serial model the child buffer for a re-MAC is the landing buffer, and
  the model asserts that it is free whenever a re-MAC fetch is issued. In the
  concurrent design it is the sequencer's own landing register.
* A leaf is verified with the counter that its landing buffer took over from
  the record and the parent register when the fill landed, never with slot 1
  as it is at verify time (``VERIFY_WITH_RECORD``).

Cases for the testbench
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - stimulus
   * - replay overtaken
     - Write node B (miss, clean victim). While its fill is outstanding, send a
       second write to B timed to read the tags in the cycle before the
       install. Check that the two writes return consecutive counters in order.
   * - side register overflow
     - Fill both entries of one bank with misses to one set, then send two
       more misses to that set on consecutive cycles. Both must be answered
       in order once the entries free.
   * - hit on a claimed way
     - Write A so it is dirty, then on consecutive cycles send a miss to the
       same set that picks A's way and a write to A. Check A's counter after
       it is fetched again.
   * - stale dirty bit
     - Write A, displace it by a write to B so A drains from the write-back
       register, and send a miss choosing A's way in the cycle of the drain.
       A must be evicted and its next read return the written counter.
   * - claim through replay
     - Miss on A with two requests waiting, and send a miss to another node of
       the same set while A's replays are still pending. A's way must not be
       chosen.
   * - re-MAC with a corrupt child
     - Corrupt one level-1 node in DRAM, overflow the root minor of another,
       then read leaves under every level-1 node. Only leaves under the
       corrupt node may return the integrity error.
   * - write-back before fetch
     - Evict a dirty leaf by a miss of a sibling in the same bank, so that
       slot 1 already holds their parent, and immediately miss on the evicted
       leaf again with the MAC result delayed. The fetch must not be sent
       before the result.
   * - re-MAC with a sibling fetch outstanding
     - Bring a leaf's level-1 minor to 63 and make the leaf dirty. Miss on a
       sibling in another bank and hold its fill, then evict the dirty leaf.
       No re-MAC fetch may be sent before the sibling's fill has arrived, and
       the sibling must pass its verify.
   * - overflow replayed behind a busy overflow buffer
     - Overflow a line, and while ``REENC`` is pending let a second overflowing
       write wait on a miss of another leaf of the same bank.
   * - held responses
     - Overflow a line and send reads to other leaves of the same bank. No
       response may leave before the fifth re-encryption transfer.
   * - DR-1, DR-2, DR-6, DR-7, DR-9
     - As in the design review, with fills returned out of order and fill
       ready held low.

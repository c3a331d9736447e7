Protocol models
===============

Two Murphi models check the parts of Taurage-ICC where requests collide: the
walk protocol between the banks, the walk tracker, DRAM and the MAC engine
(``model/walk_protocol.m``), and one bank's update pipeline cycle by cycle
(``model/bank_pipeline.m``). They are checked with rumur. You run both with
the ``model`` target of the make include ``model/model.mk``, which generates each verifier in ``build/model/``, compiles it
with ``-O2 -mcx16``, runs it on 4 threads and fails if a model reports an
error, misses a cover point or runs longer than 300 s.

Each model has constants that select a variant of the design. The checked-in
values are the proposed design. Setting one of them to ``false`` gives the
variant named in the findings below, which the model is seen to fail.

Walk protocol model
-------------------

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

Both models were run with ``make model`` on 4 threads while other jobs shared
the machine.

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
     - 78 to 81 s
     - no error, every cover point reached
   * - ``bank_pipeline.m``
     - 10,661,923
     - 54,619,550
     - 104 s
     - no error, every cover point reached

A first walk model with two credits per bank, three requests in flight and
three writes passed 36 million states without finishing in 300 s, and a rumur
liveness property on the bank model took longer than the state search itself,
so both were cut to the sizes above.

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

The last variant is a listed miss. At this size the two leaves of a level-1
node sit in different banks, so the job after an eviction always writes back
the dirty slot first and must wait for the MAC engine. The order of a
write-back ahead of a later fetch of the same node is therefore not shown by
the model and must be covered by the testbench case below.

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
  fetch runs inside the serial walk tracker. The model has no such message.
* The child buffer for a re-MAC is the landing buffer. The model asserts that
  it is free whenever a re-MAC fetch is issued.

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
     - Evict a dirty leaf and immediately miss on it again with the MAC
       result delayed. The fetch must not be sent before the result.
   * - overflow replayed behind a busy overflow buffer
     - Overflow a line, and while ``REENC`` is pending let a second overflowing
       write wait on a miss of another leaf of the same bank.
   * - held responses
     - Overflow a line and send reads to other leaves of the same bank. No
       response may leave before the fifth re-encryption transfer.
   * - DR-1, DR-2, DR-6, DR-7, DR-9
     - As in the design review, with fills returned out of order and fill
       ready held low.

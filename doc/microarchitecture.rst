Taurage-ICC microarchitecture
=============================

Taurage-ICC is built as eight identical hardened bank partitions
(``u_bank0`` to ``u_bank7``, module ``icc_bank``) under a top partition
(``icc_top``). The banks cache leaf nodes. The top owns ingress, response
return, the walk tracker with its three ancestor slots and the root, the DRAM
and MAC link ends, the re-encryption queue and the register port. This page
describes the units and the buses between the partitions as they are built.
The ports at the block's edge are in the interface specification.

Partition of the tree
---------------------

Leaf ``index`` lives in bank ``index[2:0]``, set ``index[8:3]`` and has tag
``index[23:9]``. A bank is a 4-way, 64-set cache. The tag memory word (one
64x21 SRAM per way, address = set) is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 14:0
     - tag, leaf index bits 23:9
   * - 16:15
     - node level, always 0 (leaves)
   * - 17
     - valid
   * - 18
     - dirty
   * - 19
     - pending (reserved, written 0)
   * - 20
     - hold (reserved, written 0)

The tag SRAMs are written only by the tag clear after reset (all zero), by an
install (valid and clean, or all zero after a failed fill) and by a write-back
drain (valid and dirty). The pending bit is never written 1. The way that a
fill entry claims does its work instead (see Misses below).

Data sits in four 256x128 SRAMs at address ``{way, set}``. SRAM ``q`` holds
quarter ``q`` of every node, so one access reads or writes a whole node.

Upper levels are not cached in the banks. The walk tracker keeps one node of
each of levels 1 to 3 in its ancestor slots, always as one path from the root
down (slot 2 is the parent of slot 1, slot 3 the parent of slot 2), with a
dirty bit each. This keeps every update of an upper-level node inside one unit,
so that no bank request can race an ancestor's eviction. The slots and the
root hold counters only, 448 bits each. A fetched node keeps its MAC in the
landing buffer until it has been verified.

Bank partition ports
--------------------

Every bank pin is registered inside the bank next to the pin. Upstream buses are
OR-gathered in the top: a bank drives zero on ``rsp_data``, ``rsp_valid``,
``node_data`` and ``node_valid`` unless it is sending.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and reset (the bank has its own reset synchronizer)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - scan, two chains stitched in layout
   * - ``req_valid``, ``req_data``
     - in
     - 1, 52
     - REQ bus: counter requests and walk commands
   * - ``cnt_credit``
     - out
     - 1
     - one pulse for each counter request that leaves the bank's FIFO for the pipeline
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 71
     - FILL bus: a verified node in eight 64-bit beats
   * - ``rsp_request``
     - out
     - 1
     - one pulse for each RSP bus slot that the bank wants
   * - ``rsp_grant``
     - in
     - 1
     - the bank drives the RSP bus in the cycle after its pin register takes the grant
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 91
     - RSP bus: counter responses and jobs for the walk tracker
   * - ``node_valid``, ``node_data``
     - out
     - 1, 67
     - NODE bus: a node from an entry or the overflow buffer, eight 64-bit beats
   * - ``init_done``
     - out
     - 1
     - the tag clear after reset has finished

REQ bus
~~~~~~~

.. list-table:: counter request (bit 0 = 0)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - 0
   * - 1
     - write
   * - 7:2
     - key ID
   * - 11:8
     - allowed way mask (0 means any way, and the base top drives 0)
   * - 24:12
     - request ID
   * - 45:25
     - leaf index bits 23:3
   * - 51:46
     - slot (line address bits 5:0 inside the leaf)

.. list-table:: walk command (bit 0 = 1)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - 1
   * - 2:1
     - command
   * - 5:3
     - entry number
   * - 51:6
     - zero

Walk commands: 0 ``SEND_ENTRY`` (stream the entry's buffer on the NODE bus
and free the buffer), 1 ``SEND_OVERFLOW`` (stream the overflow buffer on the
NODE bus), 2 ``REENC_DONE`` (free the overflow buffer and release the held
response). Walk commands are always accepted and take no credit. They never
wait behind a counter request.

Counter requests use credits. The top starts with ``CNT_CREDITS`` = 4 per
bank, spends one per request and gets one back for each ``cnt_credit`` pulse.
The bank honours the way mask, so the same bank serves a top that restricts
ways.

FILL bus
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - node bits ``64b+63 : 64b`` for beat ``b``
   * - 66:64
     - beat ``b``, 0 to 7, always sent in order on consecutive cycles
   * - 69:67
     - entry number
   * - 70
     - integrity error (read on beat 7): the node failed verification and must not be installed

The bank always accepts the FILL bus. The fill goes to the entry that asked for
it, whose buffer is empty by then.

RSP bus
~~~~~~~

.. list-table:: counter response (type 0)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - type, 0
   * - 2
     - integrity error
   * - 15:3
     - request ID
   * - 79:16
     - major
   * - 85:80
     - minor
   * - 89:86
     - key-ID group (key ID bits 5:2)
   * - 90
     - miss: the request waited in a fill entry

.. list-table:: job (type 1)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - type, 1
   * - 4:2
     - job kind
   * - 7:5
     - entry number
   * - 31:8
     - leaf index (24 bits). The bank drives bits 10:8 (index bits 2:0) as 0.
   * - 37:32
     - key ID of the request that missed or overflowed
   * - 90:38
     - zero

Job kinds: 0 ``MISS`` (fetch the leaf into the entry), 1 ``EVICT`` (the entry's
buffer holds a dirty victim with that leaf index), 2 ``REENC`` (the overflow
buffer holds the old counters of that leaf). An ``EVICT`` job carries the key
ID of the request that missed. The top follows each grant to its item and puts
the granted bank's number into leaf index bits 2:0 of a job.

A bank raises ``rsp_request`` as early as it can be sure of an item, for a hit
at tag compare. The top's arbiter counts the requests of each bank and grants
one bank per cycle, round robin. A granted bank drives its oldest ready item in
the cycle after the grant reaches its pin register, jobs first. If it has none
(a stall after the request, or a response held for re-encryption), it drives
``rsp_valid`` low and raises ``rsp_request`` again. The top grants only while
its return FIFO and job FIFO have room for every grant in flight, so no item is
ever dropped.

NODE bus
~~~~~~~~

``node_data[63:0]`` carries node bits ``64b+63 : 64b`` and ``node_data[66:64]``
the beat ``b``, in order on eight consecutive cycles, in answer to
``SEND_ENTRY`` or ``SEND_OVERFLOW``. For ``SEND_OVERFLOW`` the bank lays the
old counters out as a node with the MAC bits zero. Only one bank streams at a
time, because the walk tracker sends one command at a time and waits for the
eight beats.

Bank
----

Request pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge after accept
     - stage
   * - 0
     - REQ bus register in the top, which is the ingress register
   * - 1
     - REQ bus into the bank's input register (the FIFO is bypassed when empty)
   * - 2
     - issue, tag SRAM read
   * - 3
     - tag compare, entry compare, victim choice, data SRAM address, ``rsp_request`` on a hit
   * - 4
     - data SRAM read, bypass select
   * - 5
     - counter select, increment, merge into the line register, response register, grant register
   * - 6
     - response crosses the channel into the register at the channel mouth
   * - 7
     - response port register, ``cnt_rsp_valid``

The line register holds the last node written. When a write needs another
node, the displaced node moves to the write-back register, which drains to the
tag and data SRAMs. Every request compares its node with the line register,
the write-back register and the write now merging, and takes the newest copy.

Issue
~~~~~

One operation enters the tag stage per cycle. An install comes first, then a
replay from an entry, the head of the side register and the head of the FIFO.
A drain of the write-back register takes a cycle in which none of them is
ready to issue, so a run of writes to the leaf in the line register is never
broken by it. The write-back register stays a bypass source, and its node
counts as dirty for victim choice, until the drain. A drain writes the tag,
valid and dirty, in its issue cycle and the data two cycles later. A request issues only while
the four-entry response queue has room for it and for every response already
between issue and the queue.

A write waits at the issue point until no write to another leaf is between
issue and merge, until it cannot displace the line register into a full
write-back register, and until the overflow buffer is free. The first rule
leaves at most one change of node in flight, so one write-back register is
enough. The overflow buffer stays busy until ``REENC_DONE``, so a second
overflow cannot be in flight. Writes to one leaf issue on consecutive cycles
and respond without bubbles, also right after a change of node. Writes that
alternate between two leaves run below one per cycle, because each waits for
the write before it and for the drain of the node that it displaces.

Misses
~~~~~~

A miss allocates a free fill/evict entry (``FILL_ENTRIES`` of them) and chooses
a victim by pseudo-LRU, an empty way first, among the ways that are allowed by
the request's way mask, not claimed by any busy entry and not in use by a
request between tag compare and merge. The entry records its claimed
``{set, way}`` and keeps it until it is freed. While the entry is filling, a
hit on the claimed way is masked. A way whose node is in the line register or
the write-back register counts as dirty, which also covers a dirty bit that a
drain has not yet written.

A dirty victim is read into the entry's buffer. If its newest copy is in the
line or write-back register it is taken from there and that register is
cleared. The bank then sends an ``EVICT`` job and a ``MISS`` job for the same
entry. Both travel as one item of the job queue, which is first in, first
out and takes each item in the cycle after tag compare, so jobs leave in the
order of tag compare. A later miss of the victim's own leaf therefore leaves
the bank after the victim's ``EVICT``. The walk tracker takes jobs in order,
so the buffer is streamed out before the fill arrives.

The missing request is the first of up to four requests that wait in the
entry. Later requests to the same leaf join the entry in arrival order. When
the last fill beat has arrived the install writes the tag, and the data two
cycles later. The waiting requests are then replayed in order, one per issue
slot, and each responds with miss = 1. The entry stays busy until its last
replay has passed tag compare.

A request that cannot go on at tag compare (no free entry or no eligible way
for a miss, or a full waiting list) is parked in the side register, which is
two deep. A request from the FIFO that reaches tag compare while a request is
parked is parked behind it, which keeps the order of each leaf. No counter
request leaves the FIFO while the side register is occupied, so the bank
returns no credit until it empties.

A fill with an integrity error is not installed. Its install writes the
victim's tag as invalid. Every request waiting in the entry, and every request
that joins it before it is freed, responds with the error.

Leaf overflow
~~~~~~~~~~~~~

A write to a minor of 63 increments the major and clears the minors. The old
major and minors go to the overflow buffer, the bank sends a ``REENC`` job, and
the write's response is held, with every later response of the bank, until
``REENC_DONE``. Jobs still leave while responses are held.

Queues
~~~~~~

.. list-table::
   :header-rows: 1

   * - queue
     - depth
   * - request FIFO (one per credit)
     - 4
   * - side register
     - 2
   * - fill/evict entries
     - ``FILL_ENTRIES``, set in the specification, section Sizes
   * - waiting list of an entry, the missing request included
     - 4
   * - response queue
     - 4
   * - job queue (one item per entry and one for the overflow)
     - ``FILL_ENTRIES`` + 1

Rules from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models in the document Protocol models found four rules that the bank and
the walk tracker follow.

* An entry stays busy, and keeps its claim, until its last replay has passed
  tag compare, so a request to the same leaf that reaches compare earlier
  still joins the entry.
* The side register is two deep and a request behind a parked one is parked
  too, so no request overtakes a parked request to its leaf.
* Tag compare does not trust a stale tag read. Claims mask hits on a filling
  way, victim choice excludes every busy entry's claim, and the line and
  write-back registers count as dirty until their drain.
* A re-MAC skips a child that fails verification and goes on (see Walk
  tracker).

Top
---

Ingress and response return
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The REQ bus register is the ingress register. It takes a counter request from
the port when ``cnt_req_ready`` is high, or a walk command from the walk
tracker in a cycle where ``cnt_req_ready`` is held low, so each walk command
takes about two cycles of port time. ``cnt_req_ready`` is registered and high
only when every bank will have a credit at the next edge, ``ENABLE`` is set,
the tag clear has finished and no walk command waits.

``cnt_credit`` and ``rsp_request`` are used straight off the channel. A
register of their own would stretch the credit loop from four cycles to five
and the hit latency from eight cycles to nine.

The banks' RSP and NODE buses are gathered column by column
(``icc_gather_column``). Each column ORs its two banks into the sum from
further east, so the channel carries one copy of each bus. The gathered buses
are registered at the channel mouth. Responses then pass a four-entry return
FIFO with a bypass into the response port register. Jobs go to the walk
tracker's job FIFO, eight deep, and grants stop while the job FIFO could not
take every grant in flight.

Walk tracker
~~~~~~~~~~~~

The walk tracker has two parts. The sequencer takes jobs in order from the job
FIFO and runs each to the end; it owns the ancestor slots and the root, the
NODE bus, signing and writing back, and the fetches and verifies of ancestors
and of re-MAC children. The leaf path owns the leaf fetches that are in
flight: a record for each bank's fill/evict entries, four landing buffers, the
verifies of the leaves and the FILL bus. A ``MISS`` job ends in the sequencer
as soon as its leaf fetch has been issued, so the sequencer takes the next job
while the leaf path waits for the fill, verifies it and streams it.

Each fetch and each MAC request of the sequencer waits one extra cycle in its
issue state for the registered node address and parent counter.

``MISS`` of leaf X for bank b, entry e:

1. Bring X's ancestors into the slots (below). When slot 1 already holds X's
   parent, this is a single look-up and the job goes straight to step 2.
2. Issue X's leaf fetch with tag ``1 0 b e`` and write the record of
   (b, e): leaf index, X's minor in slot 1 and the number of the parent
   register that holds slot 1's major (below). The job ends here.
3. In the leaf path: the fill lands in a free landing buffer, takes over the
   record, is verified with the recorded parent counter and is streamed to
   entry e on the FILL bus, with the error flag on the last beat.

A ``MISS`` whose parent is in slot 1 takes four cycles of the sequencer: the
job FIFO pop, the look-up, and the two cycles of the fetch issue state.

``EVICT`` of leaf V from bank b, entry e:

1. Send ``SEND_ENTRY`` and take V from the NODE bus into the assembly buffer.
2. Bring V's ancestors into the slots.
3. Increment minor ``V[5:0]`` of slot 1 (with overflow, below) and mark it dirty.
4. Sign and write back V with slot 1's new counter. The job ends when the MAC
   result arrives.

``REENC`` of leaf P from bank b: send ``SEND_OVERFLOW``, take the old counters
into the assembly buffer, send the five re-encryption transfers, then send
``REENC_DONE`` to bank b.

Bringing the ancestors of node N into the slots: find the lowest level k at
which the slot already holds N's ancestor (k = 4 is the root). Going up from
level 1 to k - 1, write back each slot that is valid and dirty: increment its
minor in its parent (slot L + 1, or the root), then sign and write back the slot
with the parent's new counter, and mark it invalid. Then going down from k - 1
to 1, fetch N's ancestor, verify it with its parent's counter and put it in the
slot, clean. Leaf fetches already in flight keep their records, so slot 1 may
change under them.

Incrementing a minor of 63 in slot L or the root re-MACs the node's other 63
children first: each is fetched, verified with the old counter (old major, its
old minor) and signed and written back with (old major + 1, 0). A child that
fails verification is skipped and counted as an integrity error, and the
re-MAC goes on, because ending the job there would leave the siblings already
signed under a major that the parent never reaches. Then the major is
incremented and every minor cleared. The child that caused the increment is
written with (old major + 1, 0) by its own step. The child buffer for re-MAC is
the sequencer's own landing register. Before a re-MAC of the children of slot
1, which are leaves, the sequencer waits until no leaf fetch is outstanding
(rule W3).

Any other verification that fails ends the job. For ``MISS`` the leaf path
streams a fill with the error flag to entry e without fetching the leaf. For
``EVICT`` and a write-back the node's update is lost. A slot that failed
verification stays invalid.

Leaf path
~~~~~~~~~

* Records: one per (bank, entry), 40 in all, each with a valid bit, leaf index
  bits 23:3, the parent minor and a parent register number. A record is valid
  from the issue of its leaf fetch to the transfer of its fill, and takes a
  fill only once its fetch has been transferred.
* Parent registers: four, each holding a level 1 node's major and a count of
  the records that point to it. One of them is current: it holds the major of
  the node now in slot 1. A leaf fetch points its record at the current
  register, and when there is none it makes a free register (count zero)
  current and copies slot 1's major into it, or waits in its issue state until
  a register is free. Installing a node in slot 1, clearing slot 1's valid bit
  and a change of slot 1's major end the current register, which stays in use
  until its count reaches zero.
* Landing buffers: four, each 512 bits of node with the fill's tag, the
  record's fields and the parent major, a MAC pass bit and a state (free,
  landed, waiting for its verify, granted the MAC request register, verifying,
  verified, streaming). A fill with a tag ``10xxxxxx`` is written into the
  buffer chosen at the previous edge. In the next cycle the buffer looks up
  record (b, e) of tag ``1 0 b e``: if the record is valid and its fetch has
  been transferred, the buffer takes the record's fields and the parent major,
  the record is cleared and the parent register's count falls. Otherwise
  (``e`` of 5 to 7, no record, or a fetch still in the fetch register) the
  buffer is freed and the fill is discarded. A fill with a sequencer tag goes
  to the sequencer's landing register if the tag is the outstanding one. Every
  other fill (tags ``11xxxxxx``) is discarded without taking a buffer.
* Verify: the lowest-numbered buffer that waits for its verify loads the MAC
  request register when it is free; the leaf path goes before the sequencer
  when both are ready. A result whose tag names a buffer in the verifying
  state (its verify transferred and not yet answered) sets the buffer's pass
  bit (the result against the MAC field of the fetched node) and makes it
  verified. A result with any other tag is discarded.
  A failed verify pulses the integrity error to the register file. From
  release 1.1 the pulse also sets the stop register there, which the
  response return and the re-encryption queue read to mask what they send.
* FILL bus: one streamer sends one node in eight beats. The sequencer's error
  fill (a ``MISS`` whose ancestor failed) goes first; otherwise the
  lowest-numbered verified buffer goes next. The buffer is free after its last
  beat.

Rules that order the walk tracker:

* W1. The sequencer takes jobs in order and ends an ``EVICT`` only when the
  result of its sign and write back has arrived, so a leaf's fetch never
  passes the write back of the same leaf (the bank sends a victim's ``EVICT``
  before any later ``MISS`` of the same leaf).
* W2. A leaf is verified with the parent counter that was in slot 1 when its
  fetch was issued. That counter cannot change while the fetch is in flight: a
  leaf whose fetch is outstanding is not cached, so no ``EVICT`` increments its
  minor, and the only other change, a minor overflow in slot 1, waits for W3.
  Once the fill has landed, a re-MAC may change the counter in DRAM before
  the verify is sent. The verify is still right, because it checks the copy
  in the landing buffer with the counter in the record, both from before the
  re-MAC.
* W3. A re-MAC of the children of slot 1 starts only when no leaf fetch is
  outstanding, so no fill can carry a MAC that the re-MAC wrote after the
  fetch was issued, and no leaf is fetched twice at once.
* W4. A record and its tag are used again only after the fill of the earlier
  fetch has been transferred, since the bank frees an entry only after its
  fill is installed.
* W5. Sign and write back stay in the sequencer, one at a time, so updates
  along one chain stay in the order of the jobs.
* W6. Until ``ENABLE`` every fill and MAC result is accepted and discarded; no
  record is valid and no sequencer request is outstanding then.

Registers
~~~~~~~~~

``MISS_COUNT`` counts the responses with miss = 1 as they pass the channel
mouth. Each failed verification increments ``ERROR_COUNT`` once and sets
``STATUS.INTEGRITY_ERROR``. ``STATUS.IDLE`` is high when no request is between
the port and its response, every credit is home, no RSP request or grant is
pending, the return FIFO and the port register are empty, the walk tracker and
its job FIFO are idle, and no fetch, fill stream, MAC request or re-encryption
is in flight. The root has a valid bit that a core reset clears and
``ROOT_CLEAR`` sets, and ``ROOT_MAJOR`` reads 0 while it is clear.

From release 1.2 ``STATUS.STRAY_FILL`` is set from three registers that see
each fill at the edge after its transfer. ``u_dram_end.fill_taken`` registers
``dram_fill_valid`` and the leaf path's ready, ``u_dram_end.fetch_done`` is
the sequencer's landing, and the leaf path's claim stage says whether the
landed leaf fill found its record. A fill that was taken, not landed by the
sequencer and not claimed was discarded. Only the fill port's valid enters a
new register, so the fill port's tag compares keep their paths, and the
change could be made from spare cells in the metal layers.

Final revision
~~~~~~~~~~~~~~

The final revision changes the top alone. The bank honours the way mask on
REQ bus bits 11:8 in both revisions, so one hardened bank serves both tops,
and the base top drives the mask bits to zero.

* The register file holds the 64 masks in eight 32-bit words and the sixteen
  group counts. The counts share one incrementer, because at most one
  response passes the channel mouth per cycle, and they count where
  ``MISS_COUNT`` counts, from the key-ID group on the RSP bus.
* Ingress looks up the mask of the request's key ID with a 64-to-1 selection
  of 4 bits and loads it into the REQ bus register with the request. The
  select comes from ``cnt_req_data`` bits 54:49, whose budget leaves 0.75 ns
  of the cycle, and the register's load enable stays that of the base, so
  the look-up adds a selection and one gate to the port's path. Synthesis
  gave it 192 ps of slack at the slow corner, against 195 ps for the base
  path into the same register. The credit loop and the hit latency do not
  change.

Synthesis at the slow corner gives the final top 28,419 cells against
25,271 for the base top, 3,148 more. Counted over the unique logic, the top
and one bank, that is 6.5%.

900 MHz grade
-------------

The 900 MHz grade, release 2.0, runs ``clk`` at 1.111 ns with release 1.2's
function in both revisions. Its RTL is release 1.2's with one set of changes
for each revision, all of them in the top. The bank, the buses between the
partitions and the behaviour at every port are those of release 1.2, apart
from the register port at a core reset (specification, section Clocking) and the
``ID`` values, 0x1CC0_0200 and 0x1CC0_0201 (interface specification, section
Identification). Each change below answers a path of the run record "900 MHz timing
study" (section Worst paths), timed on the routed 1.2 databases at 1.111 ns
at the slow corner.

.. list-table::
   :header-rows: 1

   * - change
     - path in the study
     - class
     - slack (ps)
   * - re-encryption queue
     - ``reenc_req_ready`` to ``u_reenc_queue.reenc_req_data[2]``
     - port paths
     - -81.7
   * - landing clock gate
     - ``dram_fill_data[517]`` to the enable of ``u_dram_end.u_landing_gate``
     - port paths
     - -97.5
   * - credit counters
     - ``cnt_req_data[13]`` to ``u_ingress.credits_q[4][2]``
     - port paths
     - -81.3
   * - link ends and leaf path
     - none named, part of the 253 failing port endpoints of the base top
     - port paths
     -
   * - FILL data copy, final revision
     - ``u_leaf_path.fill_data[13]`` to ``u_bank3/fill_data[13]``
     - leaf path and landing
     - -85.8

Re-encryption queue
~~~~~~~~~~~~~~~~~~~

The port register carries its own transfer number in bits 99:97, so the
queue keeps no transfer counter and no busy flag. The next transfer and its
stop form are selected from that number, the old counters and the stop
register. ``reenc_req_ready`` reaches only the valid register, which falls
after the fifth transfer, and the load select of the 100-bit data register,
which is ``start`` or a transfer at the port. The walk tracker learns of the
end of a request from the fall of the valid register, in the cycle after the
fifth transfer as before, and every transfer leaves at the edge of release
1.2.

The ready cannot be registered on its own. A queue that sees the ready a
cycle late learns of each transfer a cycle late, so it must leave the port
idle in the cycle after every transfer. The testbench checks that a request
held after its second transfer is still offered, and the runs
``overflow_leaf`` and ``stop_in_flight`` failed that check on such a queue.

Landing clock gate
~~~~~~~~~~~~~~~~~~

The DRAM end registers the fill's tag straight from the port
(``fill_tag_q``) and compares it in the next cycle with the tag of the
sequencer's outstanding fetch. The match is ``fetch_done``, high in the cycle
in which release 1.2's registered ``fetch_done`` was high, and it clears the
outstanding flag one edge later. The landing gate is enabled while the
sequencer's fetch is outstanding and not yet matched, from registers alone,
so the gate's early clock and its setup no longer count against the fill
port. The landing register then takes the fill port at every edge of that
window and keeps the fill of the matching edge. The sequencer reads it only
after ``fetch_done`` and before its next fetch. Note that the 512 landing
flops are now clocked in every cycle of a sequencer fetch's DRAM latency.

Credit counters and the REQ bus register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit counters take a request's credit off one cycle after its accept,
from the REQ bus register (a bank's valid with bit 0 clear). The ready
decision subtracts the credit of the request in that register, so
``cnt_req_ready`` follows the edges of release 1.2 and the credit loop stays
at four cycles. The REQ bus data register loads the port in every cycle in
which ``cnt_req_ready`` is high and the walk command otherwise, so the port's
valid reaches no load enable. A bank reads the REQ bus data only with its
valid.

Link ends and leaf path
~~~~~~~~~~~~~~~~~~~~~~~

``dram_req_ready`` and ``mac_req_ready`` set only the valid and outstanding
flags of their link end. Each end takes the outstanding tag while the
sequencer's request waits in its register, because no other sequencer
request enters the register before the result. The MAC result register loads
the port in every cycle, and only its valid follows the handshake.

The leaf path keeps no sent flag for its records and no verifying state for
its landing buffers. A record takes a fill once its fetch no longer waits in
the fetch register, and a granted buffer takes a MAC result once its verify
no longer waits in the MAC request register. These are the edges at which the
flag and the state changed in release 1.2.

FILL data copy
~~~~~~~~~~~~~~

In the final revision the leaf path loads each FILL beat into two 71-bit
registers at once. ``fill_data`` drives banks 0, 1, 4 and 5, and
``fill_data_east`` drives banks 2, 3, 6 and 7 and is placed at the channel
mouth, which takes the west region's wire to column 3 off the register's
cycle. Synthesis must keep both registers, although they are equal. The base
revision keeps one register, because its paths to column 3 pass.

Ports
~~~~~

The table gives, for each port of the grade's top, the register that drives
it or the first registers it reaches, and what lies between. A reset gate is
the AND with the domain's synchronized reset. A handshake gate is the AND of
the port with the block's own registered valid or ready.

.. list-table::
   :header-rows: 1

   * - port
     - driver, or first registers
     - between
   * - ``cnt_req_ready``
     - ``u_ingress.ready_q``
     - reset gate
   * - ``cnt_rsp_valid``
     - ``u_rsp_return.port_valid_q``
     - reset gate
   * - ``cnt_rsp_data``
     - ``u_rsp_return.cnt_rsp_data``
     - nothing
   * - ``dram_req_valid``
     - ``u_dram_end.request_valid_q``
     - reset gate
   * - ``dram_req_data``
     - ``u_dram_end.dram_req_data``
     - nothing
   * - ``dram_fill_ready``
     - ``u_leaf_path.fill_ready_q``
     - reset gate
   * - ``mac_req_valid``
     - ``u_mac_end.request_valid_q``
     - reset gate
   * - ``mac_req_data``
     - ``u_mac_end.mac_req_data``
     - nothing
   * - ``mac_rsp_ready``
     - ``u_mac_end.result_ready_q``
     - reset gate
   * - ``reenc_req_valid``
     - ``u_reenc_queue.valid_q``
     - reset gate
   * - ``reenc_req_data``
     - ``u_reenc_queue.reenc_req_data``
     - nothing
   * - ``reg_ack``
     - ``u_reg_port.ack_q``
     - reset gate of the register domain
   * - ``reg_rdata``
     - ``u_reg_port.reg_rdata``
     - nothing
   * - ``scan_out``
     - tied to 0, the chains' last flops after stitching
     - nothing
   * - ``clk``, ``reg_clk``
     - the clock trees and their gates
     -
   * - ``rst_n``
     - ``u_core_reset``, ``u_core_reset_reg`` (900 MHz grade) and each bank's own synchronizer, asynchronous clear
     - nothing
   * - ``reg_rst_n``
     - ``u_reg_reset`` and ``u_crossing_reset``, asynchronous clear
     - nothing
   * - ``cnt_req_valid``
     - ``u_ingress.req_valid``, ``u_ingress.ready_q``, ``u_rsp_return.accept_q``
     - handshake gate, the bank decode and the spare-credit select
   * - ``cnt_req_data[14:12]``
     - ``u_ingress.req_valid``, ``u_ingress.ready_q``
     - the bank decode and the spare-credit select
   * - ``cnt_req_data[55:15]``, ``cnt_req_data[11:6]``
     - ``u_ingress.req_data``
     - its load select, from ``ready_q``
   * - ``cnt_req_data[54:49]``, final revision
     - ``u_ingress.req_data[11:8]`` as well
     - the way-mask table's 64-to-1 select
   * - ``cnt_req_data[5:0]``
     - none, not read
     -
   * - ``cnt_rsp_ready``
     - ``u_rsp_return.port_valid_q``, ``cnt_rsp_data``, the return FIFO's pointers, ``returned_q``
     - the port register's load select
   * - ``dram_req_ready``
     - ``u_dram_end.request_valid_q``, ``outstanding_q``
     - handshake gate
   * - ``dram_fill_valid``
     - ``u_dram_end.fill_taken``, the landing state of ``u_leaf_path``, its ``allocate_q``, ``fill_ready_q`` and the enables of its four buffer clock gates
     - handshake gate, the leaf-tag decode of bits 519:518 and the buffer allocation
   * - ``dram_fill_data[519:512]``
     - ``u_dram_end.fill_tag_q``, the buffer tags of ``u_leaf_path``, and for bits 519:518 the leaf path's registers above
     - nothing, and for bits 519:518 the leaf-tag decode
   * - ``dram_fill_data[511:0]``
     - ``u_dram_end.landing``, ``u_leaf_path`` buffer nodes
     - nothing
   * - ``mac_req_ready``
     - ``u_mac_end.request_valid_q``, ``outstanding_q``
     - handshake gate
   * - ``mac_rsp_valid``
     - ``u_mac_end.result_valid_q``
     - handshake gate
   * - ``mac_rsp_data``
     - ``u_mac_end.result_q``
     - nothing
   * - ``reenc_req_ready``
     - ``u_reenc_queue.valid_q``, ``reenc_req_data``
     - handshake gate, the last-transfer term and the load select
   * - ``reg_req``
     - ``u_reg_port.request_q``, and ``pending_q`` in the 900 MHz grade
     - their synchronous reset, and for ``pending_q`` the AND with ``ack_q``
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``u_reg_port.write_q``, ``address_q``, ``wdata_q``
     - nothing
   * - ``scan_en``, ``test_mode``
     - the clock gates' test pins, the reset synchronizers and every bank
     - the reset synchronizers' OR, static in functional use
   * - ``scan_in``
     - each bank's chain inputs, and the register domain's chain after stitching
     - nothing

Logic stays next to these ports for the reasons below.

* Every valid and ready output and ``reg_ack`` leave through the reset
  gate, so that they fall as soon as the reset is asserted, without waiting
  for a clock edge (interface specification, section Resets). The testbench
  checks them at the first edge after ``rst_n`` falls.
* ``cnt_req_valid`` and the bank field reach the REQ bus valids through the
  bank decode. Moving the decode behind a register would put it on the
  channel's path to the banks, where the final's paths to column 3 already
  miss.
* ``cnt_req_ready`` must fall at the edge after a request that takes a
  bank's last credit, so the ready register sees the accept and the bank's
  spare credit. A ready one cycle late would need a fifth credit, which the
  bank's four-entry FIFO does not have, or would leave idle cycles in a run
  of writes to one leaf.
* ``cnt_rsp_ready``, ``reenc_req_ready``, ``dram_req_ready`` and
  ``mac_req_ready`` end the offer at the edge of each transfer, and the
  response and re-encryption port registers take their next item at that
  edge, so that one item leaves per cycle.
* ``dram_fill_ready`` must fall at the edge after the fill that takes the
  last free landing buffer, and each leaf fill lands in the buffer chosen at
  the previous edge, so the fill's valid and leaf-tag bits reach the landing
  state and the buffers' clock gates. Gate enables from registers alone would
  clock 520 flops in every cycle in which a buffer is free.
* In the final revision, the way mask travels with the request on the REQ
  bus, which each bank registers at its pin. A look-up behind the ingress
  register would add a cycle to the hit path.

Latency
~~~~~~~

The grade adds no cycle to the hit path. The same-node compare, increment
and merge stay in one cycle, the credit loop stays at four cycles, and the
request pipeline is the one of section Request pipeline. The testbench at
1.111 ns gives these figures in both revisions:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - hit latency (cycles)
     - 8
     - at most 9
   * - idle response cycles in back-to-back writes to one leaf
     - 0
     - 0
   * - throughput with hits spread across banks (%)
     - 100
     - at least 100
   * - outstanding misses per bank
     - 5
     - at least 5

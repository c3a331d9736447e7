Taurage-ICC microarchitecture
=============================

Taurage-ICC is built as eight identical hardened bank partitions
(``u_bank0`` to ``u_bank7``, module ``icc_bank``) under a top partition
(``icc_top``). The banks cache leaf nodes. The top owns ingress, response
return, the walk tracker with its three ancestor slots and the root, the DRAM
and MAC link ends, the re-encryption queue and the register port. This page
describes the units and the buses between the partitions. The ports at the
block's edge are in the interface specification.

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
     - pending (an entry is filling this way)
   * - 20
     - hold (reserved, written 0)

Data sits in four 256x128 SRAMs at address ``{way, set}``. SRAM ``q`` holds
quarter ``q`` of every node, so one access reads or writes a whole node.

Upper levels are not cached in the banks. The walk tracker keeps one node of
each of levels 1 to 3 in its ancestor slots, always as one path from the root
down (slot 2 is the parent of slot 1, slot 3 the parent of slot 2), with a
dirty bit each. This keeps every update of an upper-level node inside one unit,
so that no bank request can race an ancestor's eviction.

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
     - scan
   * - ``req_valid``, ``req_data``
     - in
     - 1, 52
     - REQ bus: counter requests and walk commands
   * - ``cnt_credit``
     - out
     - 1
     - one pulse for each counter request taken out of the bank's FIFO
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
     - the bank may drive the RSP bus in the cycle after the grant is registered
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
     - allowed way mask (0 means any way; the base top drives 0)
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
NODE bus and free it), 2 ``REENC_DONE`` (release the held response). Walk
commands are always accepted and take no credit. They never wait behind a
counter request.

Counter requests use credits: the top starts with ``CNT_CREDITS`` = 4 per
bank, spends one per request and gets one back for each ``cnt_credit`` pulse.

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
     - miss: the request missed in the bank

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
     - leaf index (24 bits)
   * - 37:32
     - key ID
   * - 90:38
     - zero

Job kinds: 0 ``MISS`` (fetch the leaf into the entry), 1 ``EVICT`` (the entry's
buffer holds a dirty victim with that leaf index), 2 ``REENC`` (the overflow
buffer holds the old counters of that leaf). Unused bits are zero.

A bank raises ``rsp_request`` as early as it can be sure of an item, for a hit
at tag compare. The top's arbiter counts the requests of each bank and grants
one bank per cycle, round robin. A granted bank drives its oldest ready item in
the cycle after the grant, jobs first. If it has none (a stall after the
request, or a response held for re-encryption), it drives ``rsp_valid`` low and
raises ``rsp_request`` again. The top grants only while its response FIFO and
job FIFO have room for every grant in flight, so no item is ever dropped.

NODE bus
~~~~~~~~

``node_data[63:0]`` carries node bits ``64b+63 : 64b`` and ``node_data[66:64]``
the beat ``b``, in order on eight consecutive cycles, in answer to
``SEND_ENTRY`` or ``SEND_OVERFLOW``. Only one bank streams at a time, because
the walk tracker sends one command at a time and waits for the eight beats.

Bank
----

Request pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge after accept
     - stage
   * - 0
     - ingress register in the top
   * - 1
     - REQ bus into the bank's input register (the FIFO is bypassed when empty)
   * - 2
     - tag SRAM read
   * - 3
     - tag compare, entry compare, victim choice, data SRAM address, ``rsp_request`` on a hit
   * - 4
     - data SRAM read, bypass select
   * - 5
     - counter select, increment, merge into the line register, response register, grant register
   * - 6
     - response crosses the channel into the top's return FIFO
   * - 7
     - response port register, ``cnt_rsp_valid``

The line register holds the last node updated. When a request needs another
node, the displaced node moves to the write-back register, which is written to
the data SRAMs, with the tag's dirty bit set, in the next free SRAM cycle. Every
request compares its node with the line register, the write-back register and
every request between its compare and the merge, and takes the newest copy.

Misses
~~~~~~

A miss allocates a fill/evict entry (``FILL_ENTRIES`` of them, 2 to 6) and
chooses a victim by pseudo-LRU among the ways that are not pending, not claimed
by another entry, not in use by a request between tag compare and merge, and
allowed by the request's way mask. A way whose node is in the line register or
the write-back register counts as dirty. A dirty victim is read into the entry's
buffer and the bank sends an ``EVICT`` job, then a ``MISS`` job for the same
entry. The walk tracker takes jobs in order, so the buffer is streamed out
before the fill arrives. Later requests to a node that has an entry wait in
that entry in arrival order and are replayed in order once the node is
installed. A request that cannot proceed (no free entry, a full waiting list,
no eligible way, or a write while the overflow buffer is busy) moves to a
one-entry side register, and no counter request leaves the FIFO while it is
occupied. When every entry is busy the bank stops returning credits.

A fill with an integrity error is not installed. Every request waiting on it
responds with the error and the entry is freed.

Leaf overflow
~~~~~~~~~~~~~

A write to a minor of 63 increments the major and clears the minors. The old
major and minors go to the overflow buffer, the bank sends a ``REENC`` job, and
the write's response is held, with every later response of the bank, until
``REENC_DONE``. While the overflow buffer is busy, writes wait in the side
register.

Top
---

Ingress and response return
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress register takes a request from the port when ``cnt_req_ready`` is
high. ``cnt_req_ready`` is registered and high only when every bank will have
a credit at the next edge, the enable is set and the tag clear has finished.
The response return is a four-entry FIFO in front of the response port
register.

Walk tracker
~~~~~~~~~~~~

The walk tracker takes one job at a time from its job FIFO and runs it to the
end.

``MISS`` of leaf X for bank b, entry e:

1. Bring X's ancestors into the slots (below).
2. Fetch X, verify it with the parent counter from slot 1.
3. Stream it to entry e on the FILL bus, with the error flag on the last beat.

``EVICT`` of leaf V from bank b, entry e:

1. Send ``SEND_ENTRY`` and take V from the NODE bus into the assembly buffer.
2. Bring V's ancestors into the slots.
3. Increment minor ``V[5:0]`` of slot 1 (with overflow, below) and mark it dirty.
4. Sign and write back V with slot 1's new counter.

``REENC`` of leaf P from bank b: send ``SEND_OVERFLOW``, take the old counters
into the assembly buffer, send the five re-encryption transfers, then send
``REENC_DONE`` to bank b.

Bringing the ancestors of node N into the slots: find the lowest level k at
which the slot already holds N's ancestor (k = 4 is the root). Going up from
level 1 to k - 1, write back each slot that is valid and dirty: increment its
minor in its parent (slot L + 1, or the root), then sign and write back the slot
with the parent's new counter, and mark it invalid. Then going down from k - 1
to 1, fetch N's ancestor, verify it with its parent's counter and put it in the
slot, clean.

Incrementing a minor of 63 in slot L or the root re-MACs the node's other 63
children first: each is fetched, verified with the old counter (old major, its
old minor) and signed and written back with (old major + 1, 0). Then the major
is incremented and every minor cleared. The child that caused the increment is
written with (old major + 1, 0) by its own step. The child buffer for re-MAC is
the landing buffer, which is free at that point because jobs run one at a time.

A verification that fails ends the job. For ``MISS`` the fill carries the error.
For ``EVICT`` and a write-back the node's update is lost. Either way
``STATUS.INTEGRITY_ERROR`` is set and ``ERROR_COUNT`` is incremented. A slot
that failed verification stays invalid.

Fetch tags and MAC tags count up with every request, and a fill or result whose
tag is not the outstanding one is discarded.

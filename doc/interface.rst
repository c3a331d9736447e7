Taurage-ICC interface
=====================

Taurage-ICC returns the encryption counter of every 64-byte line of one
DDR5 channel and keeps the integrity tree that protects those counters.
This page specifies what you see at its ports and registers in release 2.0,
the current release, in both revisions; where an earlier release differs, the
section says so. Every interface
except the register port is a valid/ready pair: a transfer happens at a rising
edge of ``clk`` where valid and ready are both high. A valid, once raised, must
stay high with its data unchanged until the transfer. Taurage-ICC keeps the
same rule on its own outputs, with two exceptions. A core reset lowers its
valid outputs at once (section Resets). At the stop edge, bit 83 and bits 69:0
of ``cnt_rsp_data`` and the stop flag and counter fields of ``reenc_req_data``
may change while valid stays high, and the request ID, transfer number, page
index and key ID stay stable (section Integrity stop). The ready outputs of
Taurage-ICC never depend combinationally on an input.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.111 ns in release 2.0, which also runs at 1.25 ns; 1.25 ns in releases 1.0 to 1.2
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - west
     - register domain reset, active low
   * - ``cnt_req_valid``, ``cnt_req_ready``, ``cnt_req_data``
     - in, out, in
     - 56
     - clk
     - west
     - counter request
   * - ``cnt_rsp_valid``, ``cnt_rsp_ready``, ``cnt_rsp_data``
     - out, in, out
     - 84
     - clk
     - west
     - counter response
   * - ``dram_req_valid``, ``dram_req_ready``, ``dram_req_data``
     - out, in, out
     - 40
     - clk
     - south
     - node fetch
   * - ``dram_fill_valid``, ``dram_fill_ready``, ``dram_fill_data``
     - in, out, in
     - 520
     - clk
     - south
     - fill data
   * - ``mac_req_valid``, ``mac_req_ready``, ``mac_req_data``
     - out, in, out
     - 560
     - clk
     - south
     - MAC request
   * - ``mac_rsp_valid``, ``mac_rsp_ready``, ``mac_rsp_data``
     - in, out, in
     - 72
     - clk
     - south
     - MAC result
   * - ``reenc_req_valid``, ``reenc_req_ready``, ``reenc_req_data``
     - out, in, out
     - 100
     - clk
     - north
     - re-encryption request
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - reg_clk
     - west
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg_clk
     - west
     - register acknowledge
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - west
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - west
     - scan chains

Tree and node
-------------

The channel holds 2^36 bytes, that is 2^30 lines. A line's counter sits in a
leaf node. The tree has fanout 64 and four levels in DRAM: 2^24 leaves (level
0), 2^18 nodes at level 1, 2^12 at level 2 and 64 at level 3. The single root
node is held in flops inside Taurage-ICC.

A node is identified by its level and a 24-bit index. The leaf of line ``L``
(the byte address bits 35:6) has index ``L[29:6]`` and the line's minor counter
is slot ``L[5:0]``. The parent of node ``(level, index)`` is
``(level + 1, index >> 6)`` and the node's counter in its parent is the
parent's major with minor ``index[5:0]``. The root is the parent of the level 3
nodes.

A node is 512 bits, stored as four 128-bit quarters. Quarter ``q`` is bits
``128q+127`` to ``128q``.

.. list-table::
   :header-rows: 1

   * - node bits
     - field
   * - ``128q+95 : 128q`` (q = 0 to 3)
     - minors ``16q`` to ``16q+15``, minor ``16q+i`` at bits ``128q+6i+5 : 128q+6i``
   * - ``127:96``, ``255:224``
     - major bits 31:0, 63:32
   * - ``383:352``, ``511:480``
     - MAC bits 31:0, 63:32

The counters of a node are its 64-bit major and its 64 six-bit minors. In the
MAC request they travel as 448 bits, the major in bits 447:384 and minor ``i``
in bits ``6i+5 : 6i``.

The node's DRAM line address (in units of 64 bytes) is
``DRAM_BASE + offset(level) + index`` modulo 2^32, where the offsets are 0
for leaves, 2^24 for level 1, 2^24 + 2^18 for level 2 and
2^24 + 2^18 + 2^12 for level 3.

Counter request and response
----------------------------

.. list-table:: ``cnt_req_data``
   :header-rows: 1

   * - bits
     - field
   * - 55
     - write: 1 increments the line's minor counter, 0 reads it
   * - 54:49
     - key ID
   * - 48:36
     - request ID, returned in the response
   * - 35:0
     - channel byte address (bits 5:0 are not read)

.. list-table:: ``cnt_rsp_data``
   :header-rows: 1

   * - bits
     - field
   * - 83
     - integrity error: the leaf or one of its ancestors failed verification,
       or the response was transferred after the stop edge
   * - 82:70
     - request ID
   * - 69:6
     - major
   * - 5:0
     - minor

A read returns the line's current counter. A write increments the line's minor
and returns the new counter, which the encryption engine must use for that
write. A write to a minor of 63 is an overflow: the leaf's major is incremented,
all 64 minors are cleared and the response carries the new major with minor 0.
The page's other 63 lines are re-encrypted from the re-encryption request
described below.

With an integrity error the major and minor fields are zero and must not be
used. A node that fails verification is not installed, so a later request to
it fetches and checks it again. Every response transferred after the stop
edge carries the integrity error until a core reset. The responses
transferred between the first failing MAC result and the stop edge are not
affected by the stop (section Integrity stop).

Responses can return in any order across lines in different leaves. Requests to
one leaf take effect and respond in the order in which they were accepted, so
two writes to one line return consecutive counters in acceptance order, and a
read after a write to the same line returns the written counter. A request to
a leaf that is being fetched waits for the fetch and keeps its order.

Taurage-ICC accepts one counter request per cycle while every bank has room
for one more. ``cnt_req_ready`` also drops for about two cycles whenever the
walk tracker sends a command to a bank. A request that hits in the cache
responds after at most 9 cycles, counted as rising edges of ``clk`` from the
edge that accepts the request to the edge at which its response is transferred
when ``cnt_rsp_ready`` is high. The limit applies to a hit that meets no other
traffic in its bank, and when two hits to one bank arrive back to back the
second can wait longer. With hits spread across the eight banks (address bits
14:12), one response leaves per cycle. Back-to-back writes to one leaf respond
on consecutive cycles.

Replacement
~~~~~~~~~~~

Leaf ``index`` is cached in bank ``index[2:0]`` and set ``index[8:3]``, and
every set has four ways, numbered 0 to 3. After a core reset every way is
empty and the pseudo-LRU tree of every set points at way 0. A request whose
leaf is not cached misses and takes a victim way from the eligible ways of its
set. A way is not eligible while an outstanding miss has claimed it, or while
a request that hit it is still between tag compare and merge, which is the
case for a hit in the same set one or two cycles earlier. A way outside the
request's way mask is not eligible either. In the base revision the mask
allows every way, and the final revision takes it from a table (section
Final revision: key-ID way reservation).

The miss takes the lowest-numbered eligible way that is empty. When every
eligible way holds a node, the miss follows the tree. The tree has three bits.
Bit 0 chooses the half to replace, 0 for ways 0 and 1 and 1 for ways 2 and 3.
Bit 1 chooses the way in the lower half, 0 for way 0 and 1 for way 1, and bit
2 chooses the way in the upper half, 0 for way 2 and 1 for way 3. When the
chosen half has no eligible way the miss takes the other half, and when the
chosen way is not eligible it takes the other way of the same half.

Every use of way ``w`` points the tree away from ``w``. Bit 0 is set to the
other half, the bit of the half of ``w`` is set to the other way of that half,
and the third bit keeps its value. A miss uses its victim way at its tag
compare, and a request answered from way ``w`` uses ``w``, which includes
each waiting request replayed after the fill. A request that joins the waiting
list of a miss leaves the tree unchanged, and so does a request answered with
an integrity error because its leaf or an ancestor failed verification. The
integrity stop does not change these updates, because the bank decides them at
tag compare and the stop only marks the responses as they leave the block. A
fill that fails verification leaves its way empty. Because a miss prefers an
empty way, the tree's value after a reset never decides a victim.

You can follow the choice at the ports. A node is dirty once a write has
changed it since it was installed. A miss whose victim is dirty sends the
victim's sign and write back before its own fetch, and every request that
waited for a fetch counts in ``MISS_COUNT``.

Node fetch and fill
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - field
   * - ``dram_req_data``
     - 39:32
     - tag
   * -
     - 31:0
     - node line address
   * - ``dram_fill_data``
     - 519:512
     - tag of the fetch
   * -
     - 511:0
     - node

Each fetch reads one 64-byte node. The memory controller returns exactly one
fill per fetch, with the fetch's tag, in any order and with any latency.
Up to 41 fetches are outstanding at once: one leaf fetch for each fill/evict
entry of each bank (``FILL_ENTRIES`` per bank, 40 for the block) and one fetch
of the walk tracker's sequencer (an ancestor, or a child during a re-MAC).
A fetch is outstanding from the edge that transfers it to the edge that
transfers its fill.

.. list-table:: fetch tags
   :header-rows: 1

   * - tag
     - fetch
   * - ``1 0 b[2:0] e[2:0]``
     - leaf fetch for entry ``e`` of bank ``b``
   * - ``0 n[6:0]``
     - fetch of the sequencer, ``n`` counting up with every such fetch, from 0 after a core reset

No two outstanding fetches carry the same tag. A tag is used again only after
the fill of its earlier fetch has been transferred. The memory controller
must not transfer a fill at the edge that transfers its fetch or earlier.
All eight tag bits are compared, and a fill whose tag matches no outstanding
fetch is accepted and discarded. A leaf tag is a tag whose bits 7:6 are
``1 0``. With ``FILL_ENTRIES`` = 5, a stray fill is one of these:

* a tag ``0 n[6:0]`` while no fetch of the sequencer is outstanding, or
  while the outstanding one carries another ``n``;
* a leaf tag ``1 0 b e`` with ``e`` from 0 to 4 while entry ``e`` of bank
  ``b`` has no fetch outstanding (an entry whose fetch still waits on
  ``dram_req`` has none);
* a leaf tag with ``e`` from 5 to 7, which no entry has;
* a tag ``1 1 x[5:0]``, which no fetch has.

From release 1.2 every stray fill sets ``STATUS.STRAY_FILL`` at the edge
after the edge that transfers it (section Register port), in both revisions.
Apart from that bit, a stray fill has the effect that release 1.1 gave it.
A stray fill with a leaf tag holds a landing buffer for two cycles, so that
with no other buffer free the next fill is taken two edges after it, and
``STATUS.IDLE`` can read 0 in those two cycles. One with any other tag holds
none. Apart from that, the handshake, the other ``STATUS`` bits, the counts
and every response are as if the fill had not arrived.

A fill whose tag was altered on its way leaves its own fetch without a fill.
That fetch never completes, its requests are never answered and
``STATUS.IDLE`` stays 0 (section Hung fetches). If the altered tag names no
outstanding fetch, ``STRAY_FILL`` is set and shows that a fill was lost this
way. If it names another outstanding fetch, the fill is taken as that
fetch's fill, whose verify then fails, so the fault shows as an integrity
stop (section Integrity stop), and the true fill of the other fetch arrives
later as a stray fill. A fill that the memory controller sends twice is a
stray fill unless its tag is in use again by then, in which case it is taken
as the fill of the new fetch and its verify fails in the same way. A fill
that is lost with its tag intact, and a MAC result whose tag was altered
(section MAC request and result), set no bit, so ``STRAY_FILL`` at 0 does not
rule out a fault on the DRAM or MAC link.

From a core reset until ``ENABLE`` is first set, no fetch is outstanding, so
every fill taken then is a stray fill and sets the bit (section Start-up).

``dram_fill_ready`` is a register. Out of reset it is high while one of the
four landing buffers is free, whatever the tag of the fill, so a fill can
wait at the port while all four hold fills that are being verified or
streamed to the banks. A fill with a leaf tag holds a landing buffer for two
cycles even when it is discarded. The buffers drain through the MAC link and
the banks, without any further fill or fetch, so a waiting fill is taken as
long as the memory system keeps these two rules:

* ``mac_req_ready`` and the MAC results must not wait for ``dram_fill_ready``
  or for the memory controller's read return. In particular the memory
  controller must accept the MAC engine's writes while a fill waits at this
  port.
* A verify result must not wait behind the DRAM write of a sign and write
  back.

With them, ``dram_fill_ready`` is low for at most ``M + 30`` cycles at
a time: one request of the sequencer ahead of the verifies on the MAC link,
one verify, and the eight FILL beats of a node.

How many misses are served per cycle, in terms of the DRAM latency ``D`` and
the MAC latency ``M``, is stated in the specification, section Performance.

Taurage-ICC never writes DRAM itself. Dirty nodes leave through the MAC engine
(below).

MAC request and result
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - field
   * - ``mac_req_data``
     - 559:558
     - operation: 0 verify, 1 sign and write back
   * -
     - 557:550
     - tag
   * -
     - 549:518
     - node line address
   * -
     - 517:448
     - parent counter: parent major in 517:454, parent minor in 453:448
   * -
     - 447:0
     - node counters, as above
   * - ``mac_rsp_data``
     - 71:64
     - tag of the request
   * -
     - 63:0
     - MAC

For a verify, the MAC engine returns the MAC of the node's address, parent
counter and counters, and Taurage-ICC compares it with the MAC field of the
node that was fetched. A mismatch is an integrity error. For a sign and write
back, the MAC engine computes the MAC in the same way, writes the 512-bit node
(counters and MAC, laid out as above) to the node line address, and returns the
result. It must return that result only once the DRAM controller orders the
write ahead of every later fetch, because Taurage-ICC may fetch the same node
again as soon as the result arrives.

Up to five MAC requests are outstanding at once: one verify for each of the
four landing buffers and one request of the sequencer (a verify, or a sign and
write back). A request is outstanding from the edge that transfers it to the
edge that transfers its result, and the MAC engine may return results in any
order.

.. list-table:: MAC tags
   :header-rows: 1

   * - tag
     - request
   * - ``1 00000 k[1:0]``
     - verify of the leaf in landing buffer ``k``
   * - ``0 n[6:0]``
     - request of the sequencer, ``n`` counting up with every such request, from 0 after a core reset

No two outstanding requests carry the same tag. All eight tag bits are
compared, and a result whose tag matches no outstanding request is accepted
and discarded. ``mac_rsp_ready`` is high whenever the core is out of reset.

Only the sequencer signs and writes back, one node at a time, and it issues
no fetch or MAC request of its own until the result of a sign and write back
has arrived. Verifies of the landing buffers go on meanwhile. Two ordering
rules hold for every node: a fetch of a node is transferred only after the
result of every earlier sign and write back of that node, and no sign and
write back of a node is transferred while a fetch of that node is
outstanding. The memory controller may therefore reorder accesses to
different addresses freely.

A parent and its child may be written back in either order, but every write
back of a node carries a parent counter larger than any that node was signed
with before, so no counter is rolled back or reused while every
verification passes. A failed verification means that DRAM was altered. The
update that the failing walk carried is then lost, and the counters of that
leaf could be handed out again once the altered node is restored, so
Taurage-ICC stops handing out counters (section Integrity stop). A core reset
loses the protected contents as well and the root restarts at zero, so you
must replace the keys before the tree is initialized again (section
Start-up).

A walk ends at the result of a failed verify of an ancestor, and nothing
that it carried is retried. Take a miss to leaf ``Y`` whose victim ``X`` is
dirty. The walk that signs and writes back ``X`` fetches and verifies the
ancestors of ``X`` that the walk tracker does not hold. When one of them,
``P``, fails, the walk ends at that result. ``P`` is not installed, and the
node of ``X`` is discarded without a sign and write back. No fetch waits for
that write back, because it was never transferred. The miss to ``Y`` then
runs a walk of its own, which fetches and verifies again the ancestors of
``Y`` that are not held, ``P`` among them if it is one, and fetches ``Y``
only when they all pass. When one fails, that walk ends as well and every
request waiting for ``Y`` is answered with the integrity error. A request
``Z`` to ``X`` that reaches the bank after the miss to ``Y`` waits for a
fetch of ``X`` of its own, which follows the walk of the miss to ``Y``. If
``X`` and its ancestors verify then, the fill holds ``X`` as it was last
written back, without the writes made since, which is the lost update. A
child that fails its verify during a re-MAC does not end the walk. It is not
signed again, the re-MAC goes on with the remaining children, and the walk
continues as usual.

Re-encryption request
---------------------

A leaf overflow sends one request of five transfers, in order, on
``reenc_req``. The transfers of two requests never interleave. Bits 99:97
give the transfer number.

.. list-table::
   :header-rows: 1

   * - transfer
     - bits
     - field
   * - 0, header
     - 96:73
     - page index (the leaf index)
   * -
     - 72:67
     - key ID of the overflowing write
   * -
     - 66:65
     - zero
   * -
     - 64
     - stop flag (section Integrity stop)
   * -
     - 63:0
     - old major
   * - 1 to 4
     - 96
     - stop flag
   * -
     - 95:0
     - old minors ``16(n-1)`` to ``16(n-1)+15``, minor ``16(n-1)+i`` at bits ``6i+5 : 6i``

The re-encryption engine decrypts each of the page's lines with (old major, old
minor) and encrypts it again with (old major + 1, 0). The overflowing write's
response is held and leaves at an edge after the one that accepts the fifth
transfer. Every request to the same page that was accepted after the
overflowing write is answered after it, so no line of the page is read or
written under the new counter before the re-encryption request has been
taken. The bank also holds every response that it produces after the
overflow. A request to another page can still be answered before the
overflowing write when that write waits for its leaf to be fetched.
The engine, which also issues the counter requests, must then hold its own
reads and writes of that page until the page is re-encrypted. When any
transfer of the request carries the stop flag, the page is not re-encrypted
and the hold ends when the fifth transfer is taken. The engine then treats
the page's lines as lost and goes on sending requests, which are all answered
with the integrity error (section Integrity stop).

``reenc_req_ready`` must not wait for ``cnt_req_ready`` or for a counter
response. The responses that a leaf overflow holds are released only once
the fifth transfer is taken, and while they are held the bank may take no
further request. The header carries the key ID of the overflowing write
alone, because Taurage-ICC keeps no key ID for each line. Where a page holds
lines under more than one key, the engine must re-encrypt each line with its
own.

Integrity stop
--------------

A failed verification means that counters of the failing walk's leaf can be
handed out twice (section MAC request and result). Taurage-ICC therefore
hands out no counter on ``cnt_rsp`` or ``reenc_req`` after the stop edge,
until a core reset. Release 1.0 has no integrity stop.

Every failed verification is recorded at the third rising edge of ``clk``
after the edge that transfers its MAC result. This holds for the verify of a
leaf in a landing buffer and for a verify of the sequencer (an ancestor, or a
child during a re-MAC) alike. At that edge ``STATUS.INTEGRITY_ERROR`` is set
and ``ERROR_COUNT`` counts the failure. A write of 1 to ``INTEGRITY_ERROR``
that Taurage-ICC performs at the same edge leaves the bit set. The stop edge
is the edge that records the first failure after a core reset, and
``STATUS.STOPPED`` is set at it.

Every counter response transferred at an edge after the stop edge has the
integrity error bit set (bit 83), zero major and minor fields (bits 69:0) and
its own request ID. This includes the responses in flight at the stop edge,
whether one waits at the port with ``cnt_rsp_ready`` low, in the return FIFO
or still in a bank. A response transferred at the stop edge or earlier comes
before the stop and is not affected. Requests are accepted and answered
exactly as before, in the same order and with the same timing, and only the
counter fields and the error bit of the responses change. Nothing changes in
the banks either. Hits, misses, fills, write-backs and overflows go on, and
the pseudo-LRU trees are updated as before (section Replacement). The
counters in the banks still advance on writes answered after the stop, but
none of them is handed out.

Every leaf overflow still sends its re-encryption request. Each transfer on
``reenc_req`` at an edge after the stop edge has zero counter fields (header
bits 63:0, bits 95:0 of transfers 1 to 4) and the stop flag set (header bit
64, bit 96 of transfers 1 to 4). The transfer number, page index and key ID
are sent as before. Transfers taken at or before the stop edge are not
affected, so a request that is being sent at the stop edge carries the flag
in its later transfers only. The re-encryption engine must still accept all
five transfers, because the overflowing write's response leaves only after
the fifth is taken and the bank holds its later responses until then. It must
not re-encrypt any page from a request in which any transfer carries the stop
flag. Its hold on the page ends when the fifth transfer is taken, and it then
treats the page's lines as lost and goes on sending requests, which are all
answered with the integrity error.

Release 1.1 therefore needs a re-encryption engine that knows the stop flag
and buffers all five transfers of a request before it re-encrypts the page,
because the flag may appear in the later transfers only. An engine built for
release 1.0 must not be used with release 1.1, because it would re-encrypt
the page with zero counters.

Fetches, verifies and sign-and-write-backs go on as before, so the stop never
holds the encryption engine. The MAC requests, the nodes that the MAC engine
writes back to DRAM and ``ROOT_MAJOR_LO`` and ``ROOT_MAJOR_HI`` still carry
counters after the stop edge, but no pad uses them.

``STATUS.STOPPED`` reads 1 from the stop edge until a core reset. Writing 1
to ``STATUS.INTEGRITY_ERROR`` clears that bit alone and does not release the
stop, and a register domain reset (``reg_rst_n``) alone keeps the stop as
well. A further failed verification during the stop is recorded as above and
changes nothing else. The update that the failing walk carried is lost, and
Taurage-ICC cannot tell which counters it has handed out, so only a core
reset, after which the keys are replaced and the tree is initialized again,
makes the counters unique again.

Leaving the stop
~~~~~~~~~~~~~~~~

You leave the stop with a core reset, so software needs control of
``rst_n``. Follow these steps:

1. Read ``ERROR_COUNT`` and ``STATUS``, because the core reset clears them.
2. Clear ``CTRL.ENABLE``.
3. Wait until ``STATUS.IDLE`` is 1. The stop never prevents this, provided
   the re-encryption engine accepts its transfers and every fetch receives
   its fill. If a fetch is hung, follow section Hung fetches instead.
4. Assert ``rst_n`` for at least its minimum length (section Resets) and
   release it.
5. Follow the steps of section Start-up, which include replacing the keys.

A core reset ends every counter request in flight without a response, so the
encryption engine must retire its outstanding requests at the reset.

A driver written for release 1.0 that clears ``INTEGRITY_ERROR`` and carries
on sees every response fail from the stop edge on. A driver must not retry
requests that were answered with the integrity error while ``STATUS.STOPPED``
is 1, because every retry fails as well.

Hung fetches
------------

A fetch that never receives its fill holds its fill/evict entry, and in the
final revision the way that its miss claimed, until a core reset. Requests
to its leaf wait in their bank. Other requests go on until the bank runs out
of room for waiting requests, and a bank that holds its credits keeps
``cnt_req_ready`` low for every bank. A hung fetch of the sequencer stops
every walk and every write-back. Taurage-ICC does not time fetches out and
keeps no record of the tag that it discarded.

A fetch is hung if ``STATUS.IDLE`` stays 0 for longer than the memory system
can delay a fill and a MAC result, after ``CTRL.ENABLE`` has been cleared.
Take that bound from the memory controller and the MAC engine. With
``STATUS.STRAY_FILL`` set, the likely cause is a fill whose tag was altered.
With it clear, a fill or MAC result was lost or never sent. Either way, the
fill cannot be sent again with the correct tag, because the memory controller
has completed the read. To recover:

1. Read ``ERROR_COUNT`` and ``STATUS`` for the error log.
2. Assert ``rst_n`` for at least its minimum length (section Resets) without
   waiting for ``STATUS.IDLE``, and release it. The core reset loses the
   protected contents and every counter request in flight, as in section
   Leaving the stop.
3. Follow the steps of section Start-up, which drain the DRAM and MAC links,
   replace the keys and clear ``STRAY_FILL``.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
Taurage-ICC performs the access in the core clock domain and raises
``reg_ack``, with ``reg_rdata`` valid for a read. You then lower ``reg_req``,
Taurage-ICC lowers ``reg_ack``, and the next request may start. The inputs must
stay stable while ``reg_req`` or ``reg_ack`` is high. An access takes about
eight ``reg_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x1CC0_0120 (0x1CC0_0121 in the final revision)
     - block identifier, release and revision (section Identification)
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: counter requests are accepted; bit 1 ``ROOT_CLEAR``: writing 1 sets the root's major and minors to zero (reads 0)
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0x4
     - bit 0 ``INIT_DONE``: the tag clear has finished; bit 1 ``INTEGRITY_ERROR``: a verification has failed since the bit was last cleared (write 1 to clear); bit 2 ``IDLE``: no request, fetch, MAC request or re-encryption is in flight; bit 3 ``STOPPED``: the integrity stop holds, from a failed verification until a core reset (read-only); bit 4 ``STRAY_FILL``: since the bit was last cleared, a fill has been discarded because its tag matched no outstanding fetch (write 1 to clear, from release 1.2)
   * - 0x0C
     - ``DRAM_BASE``
     - RW
     - 0
     - line address of the first leaf
   * - 0x10
     - ``ERROR_COUNT``
     - RO
     - 0
     - number of failed verifications, saturating at 0xFFFF_FFFF
   * - 0x14
     - ``MISS_COUNT``
     - RO
     - 0
     - number of counter requests that waited for a fetch, wrapping
   * - 0x18
     - ``ROOT_MAJOR_LO``
     - RO
     - 0
     - root major bits 31:0
   * - 0x1C
     - ``ROOT_MAJOR_HI``
     - RO
     - 0
     - root major bits 63:32

Reads of other addresses return zero, and writes to them have no effect.
Bits of ``CTRL`` and ``STATUS`` that the table does not name read 0.

``STATUS.STRAY_FILL`` is set at the edge after the edge that transfers a
stray fill (section Node fetch and fill). It stays set until Taurage-ICC
performs a write of ``STATUS`` with 1 in bit 4, or until a core reset. A
write of 1 that Taurage-ICC performs at the same edge as a set leaves the
bit set, as for ``INTEGRITY_ERROR``, so a stray fill at the edge of a clear
is not lost. The bit records that a stray fill occurred, not how many.

A write of ``STATUS`` clears ``INTEGRITY_ERROR`` where bit 1 is 1 and
``STRAY_FILL`` where bit 4 is 1, so writing 0x12 clears both. Bits 0, 2 and
3 ignore writes. Seen at the ports, a stray fill transferred before the
``reg_clk`` edge that first samples ``reg_req`` high for a write of 1 to bit
4 is cleared by it. A stray fill transferred after ``reg_ack`` of that write
has risen leaves the bit set. Between the two, either outcome is allowed. A
read whose ``reg_req`` rises after the stray fill's transfer returns the bit
set, unless a write of 1 to bit 4 was performed in between.

A register domain reset (``reg_rst_n``) alone keeps the bit, as it keeps
every register of the core domain. Releases 1.1 and 1.0 read bit 4 as 0. The
rules for writing ``DRAM_BASE`` and ``ROOT_CLEAR`` are in section Start-up.

``ERROR_COUNT`` counts failed verifications, so requests that share one failing
fetch count once, and a child that fails during a re-MAC counts as well.
``MISS_COUNT`` counts the request that missed and each later request to the
same leaf that waited for the same fetch. A request that the bank held back
before it could join the fetch is taken again later and counts as a hit if its
leaf is installed by then. The
root is not valid after a core reset, and ``ROOT_MAJOR_LO`` and
``ROOT_MAJOR_HI`` read 0 until ``ROOT_CLEAR`` sets the root to zero. After a
root minor overflows, they show the new major once the re-MAC of the other
level 3 nodes has ended.

Start-up
--------

After a core reset you must:

1. Wait until ``STATUS.INIT_DONE`` is 1 (set within 70 cycles of ``clk``
   after ``rst_n`` rises, after the 64-cycle tag clear).
2. Let the DRAM and MAC links drain, including write-backs that the MAC engine
   accepted before the reset. Taurage-ICC cannot see replies to requests that
   it made before the reset, so take the drain from the memory controller and
   the MAC engine: each must have no request of this block outstanding.
3. Replace the keys. Give the MAC engine a new key, and give a new key to
   every key ID that has encrypted lines of this channel. The root restarts at
   zero after a core reset, so under the old MAC key a node image of the
   earlier run would verify again, and under an old line key a counter would
   be used a second time.
4. Write ``DRAM_BASE`` and initialize DRAM so that every node has zero counters
   and a MAC computed with a parent counter of zero, then write ``CTRL`` with
   ``ROOT_CLEAR`` set.
5. Write 1 to ``STATUS.STRAY_FILL`` (release 1.2 and later), because replies
   to requests made before the reset may have set it while they drained.
6. Write ``CTRL.ENABLE``.

From the core reset until ``ENABLE`` is first set, no fetch or MAC request is
outstanding, so every fill and MAC result is accepted and discarded, and
replies to requests made before the reset have no effect. A reply that
arrives after ``ENABLE`` is set is matched by its tag, which is why step 2
must come first.

``ENABLE`` gates only ``cnt_req_ready``. Clearing it stops new counter
requests, and the requests, fetches, MAC requests and re-encryption requests
already in flight complete as usual, after which ``STATUS.IDLE`` rises. Write
``DRAM_BASE`` only while ``ENABLE`` is 0 and ``STATUS.IDLE`` is 1, and set
``ROOT_CLEAR`` only between a core reset and the first ``ENABLE``, because the
walk tracker's slots keep the nodes that were verified under the old root.

``cnt_rsp_ready`` must not wait for any output other than ``cnt_rsp_valid``.
While it is low, the response return fills and the banks stop sending jobs
too, so fetches, write backs and re-encryption requests stop with the
responses.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in
each domain. While the logic behind a port is in reset, that port neither
accepts nor offers a transfer: every ready and valid output is low from the edge
at which the reset is seen. After ``rst_n`` rises, ``dram_fill_ready`` and
``mac_rsp_ready`` rise within four rising edges of ``clk``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 8 cycles of ``clk``
     - empties the cache and discards dirty nodes, the walk tracker, the root
       and every queue, so the protected contents are lost; clears ``CTRL``,
       ``STATUS``, ``DRAM_BASE`` and the counts; then clears the tag memories
       in 64 cycles. A register access in flight completes after the reset
       ends. A read in flight returns the values from before or after the
       reset.
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - aborts the register access in flight on both sides of the crossing; the
       core and its registers keep running and keep their values
   * - both
     - the longer of the two
     - as above

A register access whose ``reg_req`` rises after both resets have ended is
performed normally. A write aborted by ``reg_rst_n`` may or may not have taken
effect.

A write is in flight from the rise of ``reg_req`` to the rise of ``reg_ack``.
A write whose ``reg_ack`` rises after ``rst_n`` falls takes effect after the
reset's clear, and its ``reg_ack`` rises after the reset ends, never while
``rst_n`` is low. A write whose ``reg_ack`` rose before ``rst_n`` fell is
complete, and the reset clears the register it wrote. Releases 1.0 to 1.2
(``ID`` major 1) do not keep this rule: there such a write can be cleared by
the reset while its ``reg_ack`` still rises.

Final revision: key-ID way reservation
--------------------------------------

The final revision lets you reserve cache ways for key IDs. A table of 64
entries, one for each key ID, holds the ways that a miss of that key ID may
replace, and sixteen counters count the misses of each group of four key IDs.
The ports, the bank partition and everything else on this page are the same
as in the base revision. With every mask zero, which is the state after a
core reset, the final revision behaves as the base revision apart from its new
registers, and it keeps the hit latency, the throughput and the credit loop of
the base revision.

Way masks
~~~~~~~~~

When Taurage-ICC accepts a counter request, it looks up the mask of the
request's key ID (``cnt_req_data`` bits 54:49), and the request carries that
mask to its bank. Bit ``w`` of the mask allows way ``w``. A mask of zero
allows every way, and so does 0xF.

The mask restricts only the choice of a victim. A way outside the mask is not
eligible (section Replacement), so a miss takes the lowest-numbered empty way
among the eligible ways that its mask allows, and otherwise follows the
pseudo-LRU tree among them. The tree is used and updated as in the base
revision. A request finds its leaf in any way, whatever its mask, and the mask
of a request that hits or joins a miss has no effect. A leaf that sits in a
way that its key ID no longer allows therefore stays there until it is
replaced. The leaf of a page that several key IDs use goes to a way that the
mask of the request that missed allows.

Registers
~~~~~~~~~

The final revision adds these registers to those of the section Register
port. The other rules of that section hold for them, and addresses that
neither table names still read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x60 + 4n, n = 0 to 7
     - ``KEY_WAYS0`` to ``KEY_WAYS7``
     - RW
     - 0
     - masks of key IDs ``8n`` to ``8n+7``, the mask of key ID ``8n+i`` at bits ``4i+3 : 4i``
   * - 0x84 + 4g, g = 0 to 15
     - ``GROUP_MISS0`` to ``GROUP_MISS15``
     - RW
     - 0
     - misses of key-ID group ``g`` (key IDs ``4g`` to ``4g+3``), wrapping

For example, the mask of key ID 13 is in ``KEY_WAYS1`` (0x64) at bits 23:20.
A write replaces the eight masks of its word, so to change one key ID you
write the other seven masks back unchanged.

Changing a mask in traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~

You can write the table at any time, also while ``ENABLE`` is 1 and requests
are in flight. The write takes effect at the rising edge of ``clk`` at which
Taurage-ICC performs the access, which is the edge at which its acknowledge
starts back across the crossing. A counter request accepted at that edge or
earlier uses the old mask, and one accepted at a later edge uses the new mask.
Requests already accepted keep their old mask up to their tag compare, also
while they wait in their bank.

At the ports, a request accepted before the ``reg_clk`` edge that first
samples ``reg_req`` high for the write uses the old mask, and a request
accepted after ``reg_ack`` rises uses the new mask.

When every allowed way is busy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss has no eligible way when each way that its mask allows is claimed by an
outstanding miss in the same set, or is in use by a hit in the same set one or
two cycles earlier. The miss then waits in its bank, and the requests behind it
in that bank wait too, so that each leaf keeps its order. The waiting miss goes
on once one of its allowed ways is released. A claimed way is released
when the miss that claimed it has installed its fill and the last request
waiting for that fill has been replayed. The wait always ends, provided every
fetch receives its fill, because a fill needs no further counter request. A
fetch whose fill is lost holds its way for good (section Hung fetches).

While the miss waits, its bank returns no credit. Once that bank's credits are
spent, ``cnt_req_ready`` stays low, so requests to the other banks wait as
well, although their responses still leave. With a mask of one way, the
misses of a key ID to one set are therefore served one at a time, and two
such misses are enough to close the request port for up to one miss latency
(about ``D + M + 20`` cycles when the parent is held, more when ancestors are
fetched). A key ID with a narrow mask can thus slow the requests of every
other key ID, and that delay is visible to them. The base revision needs five
misses to one set for the same stall.

Limits of the reservation
~~~~~~~~~~~~~~~~~~~~~~~~~

The masks decide only where a miss of a key ID may place its leaf. Hits
ignore them and update the pseudo-LRU tree of their set, so the hits of one
key ID steer the victim that a miss of another key ID takes within the ways
that both may use. A key ID whose mask is zero may replace any way, including
ways that other key IDs reserve. For ways that no other key ID can take, give
every key ID a nonzero mask and make the masks of the groups you separate
disjoint. With masks of whole halves (0x3 and 0xC), and pages that the groups do not
share, the hits of one group no longer steer the other's victims either,
because the choice within a half depends only on the uses of that half's
ways.

Miss counts by key-ID group
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``GROUP_MISSg`` counts the responses that ``MISS_COUNT`` counts, integrity
errors included, whose request has a key ID in group ``g``, that is with key ID bits 5:2 equal to ``g``. Each
such response counts once, in the group of its own key ID, so a request that
joins the miss of another key ID counts in its own group. As long as you write
none of the counts, the sixteen counts add up to ``MISS_COUNT`` modulo 2^32.

A count wraps from 0xFFFF_FFFF to 0 at the next miss of its group, as
``MISS_COUNT`` does. You can write a count, for example to clear it or to start
it near its limit. The written value holds from the edge that performs the
write, and a miss of the same group counted at that edge is lost. A write
leaves the other counts and ``MISS_COUNT`` unchanged.

A read returns the count as it stood just before the ``clk`` edge that
performs the access. It includes every miss counted at an earlier edge, and
all 32 bits come from that one edge, so a read never mixes an old and a new
value. A response is counted no later than the edge that transfers it at the
counter response port, so a read whose ``reg_req`` rises after that transfer
includes it.

Resets and start-up
~~~~~~~~~~~~~~~~~~~

A core reset (``rst_n``) clears every mask and every count. A register access
in flight at a core reset completes after the reset ends (section Resets), so
a table write in flight then takes effect after the clear. A register domain
reset (``reg_rst_n``) alone keeps the masks and counts, and a write that it
aborts may or may not have taken effect. To reserve ways from the first
request on, write the table after ``STATUS.INIT_DONE`` and before you set
``ENABLE`` (section Start-up).

A mask change is complete for every request once ``reg_ack`` of the write has
risen and ``STATUS.IDLE`` has been read as 1 after it: requests accepted
earlier may still choose a victim with the old mask until they pass tag
compare, up to one miss latency later.

Identification
~~~~~~~~~~~~~~

In release 2.0 the base revision reads 0x1CC0_0200 in ``ID`` and the final
revision 0x1CC0_0201. Bits 31:12 identify the block (0x1CC00), bits 11:8
give the release major, bits 7:4 the release minor and bit 0 the revision,
and bits 3:1 are 0. Software tells the releases and revisions apart without
writing any register. Earlier releases read 0x1CC0_0120 and 0x1CC0_0121
(1.2), 0x1CC0_0110 and 0x1CC0_0111 (1.1), and 0x1CC0_0100 and 0x1CC0_0101
(1.0), base and final. ``STATUS.STRAY_FILL`` exists from major 1, minor 2.
A register write in flight at a core reset takes effect after the reset
from major 2 (section Resets). The final revision changes no other register
of the base revision, and software written for the base revision runs on it
unchanged.

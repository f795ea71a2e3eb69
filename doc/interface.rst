Shortcut engine interface
=========================

You drive the shortcut engine through three streams and read its results from a fourth. Frames enter
on four 64-bit MAC streams and leave on four 64-bit SAR streams with a VC descriptor. The host
configures the block, installs cache entries and answers flush requests on a 32-bit control stream,
and it receives replies and requests on a second one. This document gives every rule that you need
to verify the block at its ports. How the block is built, and the cycle of each internal step, is
described in the Shortcut engine specification.

Ports
-----

All ports belong to the one clock, ``clk_core``. The budget is the outside delay, counted from the
mean clock arrival at the block's registers.

==================  ===  =====  ======  ===================================================
Port                Dir  Width  Budget  Use
==================  ===  =====  ======  ===================================================
``clk_core``        in   1              155.52 MHz (6.430 ns), 50 MHz in scan shift
``rst_core_n``      in   1              Reset, active low, asserted asynchronously
``mac_valid``       in   4      2.6 ns  One bit for each port p
``mac_sop``         in   4      2.6 ns  First word of a frame
``mac_eop``         in   4      2.6 ns  Last word of a frame
``mac_error``       in   4      2.6 ns  The MAC found the frame faulty, read on the eop word
``mac_empty``       in   12     2.6 ns  3 bits per port, unused bytes of the eop word
``mac_data``        in   256    2.6 ns  Port p in bits 64p+63 to 64p
``mac_ready``       out  4      2.6 ns  From a register
``sar_valid``       out  4      2.9 ns  One bit for each uplink u
``sar_sop``         out  4      2.9 ns  First word of a frame
``sar_eop``         out  4      2.9 ns  Last word of a frame
``sar_error``       out  4      2.9 ns  Set on the eop word of a frame that had ``mac_error``
``sar_empty``       out  12     2.9 ns  3 bits per uplink, unused bytes of the eop word
``sar_data``        out  256    2.9 ns  Uplink u in bits 64u+63 to 64u
``sar_descriptor``  out  128    2.9 ns  Uplink u in bits 32u+31 to 32u, on the sop word
``sar_ready``       in   4      2.9 ns  One bit for each uplink
``ctrl_in_valid``   in   1      3.2 ns  Control input stream
``ctrl_in_last``    in   1      3.2 ns  Last word of a packet
``ctrl_in_data``    in   32     3.2 ns
``ctrl_in_ready``   out  1      3.2 ns
``ctrl_out_valid``  out  1      3.2 ns  Control output stream
``ctrl_out_last``   out  1      3.2 ns  Last word of a packet
``ctrl_out_data``   out  32     3.2 ns
``ctrl_out_ready``  in   1      3.2 ns
``scan_en``         in   1              Shift enable and clock-gate test enable, 0 in use
``scan_mode``       in   1              Test mode, reset straight from ``rst_core_n``, 0 in use
``scan_in``         in   16             Chain inputs, 8 ns in shift
``scan_out``        out  16             Chain outputs, 8 ns in shift
==================  ===  =====  ======  ===================================================

The block has one parameter, ``HEADER_PROCESSORS``, the number of header processors. It is 4 by
default, and 4 to 10 are accepted. Every figure in this document holds for the default.

Block cycles
~~~~~~~~~~~~

Some rules below depend on the block's own cycle count. Cycle 0 is the first cycle after the reset
synchronizer releases the reset. If ``rst_core_n`` is first high in cycle k, cycle 0 is cycle k+2.
The count goes on from there, and even and odd always refer to it.

Streams
-------

A word transfers at a rising edge of ``clk_core`` at which both valid and ready are high. This holds
for the MAC, SAR and control streams alike. A sender that raises valid keeps valid and its data
unchanged until the word transfers. The block does this on ``sar_*`` and ``ctrl_out_*``, and it
expects the same of you on ``mac_*`` and ``ctrl_in_*``.

The block raises ``sar_valid`` and ``ctrl_out_valid`` whenever it has a word, whether ready is high
or not, so you may hold ``sar_ready`` or ``ctrl_out_ready`` low until you see valid. In the same
way, ``mac_ready`` and ``ctrl_in_ready`` depend only on the block's own state and never on your
valid.

Frame format
~~~~~~~~~~~~

A frame runs from the destination MAC address to the end of the payload. It carries no FCS, because
the MAC checks and strips it. Frames are big-endian on the 64-bit streams. Byte 0 of a frame is in
bits 63:56 of the sop word, byte 7 in bits 7:0, and byte 8 in bits 63:56 of the next word. The empty
field gives the number of unused bytes in the eop word, and those are the low-order bytes. Empty is
0 on every other word. A frame is normally at least 60 bytes long, so a minimum frame takes 8 words.

MAC input
~~~~~~~~~

Each port p carries one frame at a time. The block reads ``mac_error`` and ``mac_empty`` only on the
eop word and ignores the unused bytes of that word. ``mac_ready`` may fall at any word, also inside
a frame, when no header processor can take a new frame or the frame's processor is full. It stays
low from reset until the tables are cleared.

Each port has an input buffer of 2 words. The block starts at most one new frame a cycle. When
frames wait to start on several ports, the ports take turns round-robin, beginning with the port
after the one that started a frame last, and with port 0 after reset. A header processor is free
when it receives no frame and holds fewer than three. It takes a new frame only while, in addition,
the lookup requests of all its frames have been accepted and it waits for at most one decision. A
new frame goes to the processor that has been free longest among those that can take it, the
lower-numbered one on a tie. A frame start therefore also waits, and ``mac_ready`` can fall, while
decisions are stalled behind a full order queue.

A frame's lookup request is made when its word 4, or the eop word of a shorter frame, reaches its
header processor, which can be any number of cycles after that word transfers while the processor
is full.

A frame shorter than 60 bytes (a runt) is looked up and forwarded like any other. Two framing faults
are handled as follows.

* A word without sop that arrives while no frame is open is discarded, with or without eop. Nothing
  is counted for it.
* A sop word that arrives while a frame is open ends the open frame and starts a new one. The open
  frame ends after the bytes received so far, with its error flag set, as if an eop word with
  ``mac_error`` and no bytes had followed them. The sop word begins the next frame as usual.

``ERROR_FRAMES`` counts every frame that ended with ``mac_error`` or was ended by a sop in this way.

SAR output
~~~~~~~~~~

Frames on one uplink are never interleaved. ``sar_valid`` may fall inside a frame, when a forwarded
frame's words have not yet arrived from the MAC. Held frames leave only once they are complete. The
block forwards a frame whose MAC ended it with ``mac_error``, and sets ``sar_error`` on its eop
word. ``sar_empty`` is 0 on every word but the eop word, and the unused bytes of the eop word are 0.

The descriptor of uplink u is ``{VPI[11:0], VCI[15:0], encapsulation[1:0], 2'b00}`` in bits 31:20,
19:4, 3:2 and 1:0. It is present on the sop word, and ``sar_descriptor`` is 0 on every other word
and in every cycle without a word.

Idle outputs
~~~~~~~~~~~~

Every output that carries data is 0 while its valid is 0. An uplink whose ``sar_valid`` is 0 has
``sar_sop``, ``sar_eop``, ``sar_error``, ``sar_empty``, ``sar_data`` and ``sar_descriptor`` at 0.
``ctrl_out_last`` and ``ctrl_out_data`` are 0 while ``ctrl_out_valid`` is 0.

Parsing and hashing
-------------------

The block parses the first 34 bytes of every frame.

==================  ======  ==================================================================
Field               Bytes   Rule
==================  ======  ==================================================================
DMAC                0-5     Group address (broadcast or multicast) if bit 0 of byte 0 is 1,
                            which is bit 56 of the sop word
EtherType           12-13   0x0800 for IPv4. A VLAN tag (0x8100) makes the frame non-IPv4.
Version             14      High nibble 4 for IPv4
IPv4 destination    30-33   Complete in word 4
==================  ======  ==================================================================

A frame is IPv4 when its EtherType is 0x0800, its version is 4, and it has at least 33 bytes, so that
word 4 holds at least one byte. Bytes of the DMAC or of the IPv4 destination that lie beyond the
frame's end are taken as 0. The lookup is requested when word 4 has been received, or at the eop word of a shorter frame.

Each key is hashed with CRC-16/CCITT-FALSE, with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR. The key's bytes are taken in network order, 6 bytes for a MAC and 4 for
an IPv4 destination. For each byte the CRC register is XORed with the byte in its high 8 bits and
then shifted left 8 times, XORing in 0x1021 whenever a 1 is shifted out. The index is CRC[7:0]. You
use the same hash to choose the index of every install. The standard check value of the string
"123456789" is 0x29B1.

=========  =====  =====  =====  =====
Byte       0x0A   0x00   0x00   0x01
CRC after  40BA   F2C4   0B5D   FC4A
=========  =====  =====  =====  =====

The IPv4 destination 10.0.0.1 therefore has CRC 0xFC4A and index 0x4A. The MAC 00:11:22:33:44:55
gives CRC 0x2D90 and index 0x90.

Path choice
-----------

The block chooses one VC index for each frame. The first row that applies gives it.

===  ==========================================================  ============================
Row  Frame                                                       VC index
===  ==========================================================  ============================
1    Group DMAC                                                  ``BUS_VC[p]`` of its port
2    IPv4, and a resolved shortcut entry holds its destination   The shortcut entry's
3    Unicast, and a live LE-ARP entry holds its DMAC             The LE-ARP entry's
4    Otherwise                                                   ``BUS_VC[p]`` of its port
===  ==========================================================  ============================

A shortcut entry that has not been resolved is a counting entry and carries no path. An LE-ARP entry
is live while its valid bit is set. When more than one way holds the key, the lowest way is taken.
The VC table entry of the chosen index gives the uplink, VPI, VCI, encapsulation and LEC ID. A held
frame uses instead the VC that its flush entry holds (see `Order and flush`_).

Each cache entry has a path-new bit, which every install sets. A shortcut entry also has a replaced
bit. An ``INSTALL_SHORTCUT`` sets it when the cache already holds, at that index, a resolved entry
for the same destination whose path-new bit is clear or whose replaced bit is set. The path of a
frame is new when the chosen entry's path-new bit is set. The BUS VC is never new.

Rebuild
~~~~~~~

The frame is rebuilt for the VC that it leaves on. Bit 0 of the VC's encapsulation selects the
format, and bit 1 only goes to the descriptor. In the table n is the frame's length at the MAC port.

================  ===============================================  ================  =========================
Encapsulation[0]  Output frame                                     Length in bytes   From a 64-byte frame
================  ===============================================  ================  =========================
0, LAN emulation  LEC ID (2 bytes, big-endian), then the frame     n + 2             9 words, ``sar_empty`` 6
1, LLC/SNAP       AA AA 03 00 00 00 08 00, then bytes 14 onward    8 + max(0, n-14)  8 words, ``sar_empty`` 6
================  ===============================================  ================  =========================

With LAN emulation the sop word is ``{LEC ID, bytes 0 to 5}``. With LLC/SNAP the sop word holds the
8 header bytes and the next word holds bytes 14 to 21. A frame of 14 bytes or less leaves an
LLC/SNAP VC as the 8 header bytes alone. A non-IPv4 frame never takes a shortcut, but if you
configure an LLC/SNAP encapsulation on a BUS or LE-ARP VC, its frames are rebuilt as in the table.

Order and flush
---------------

Frames from one MAC port to one destination leave the block in the order in which they arrived, also
when the path to that destination changes. The destination of an IPv4 frame with a unicast DMAC is
its IPv4 destination address, and that of any other frame is its DMAC. Frames from different ports
are not ordered with each other, even when they go to one destination, and frames to different
destinations may overtake each other. A dropped frame is missing from the sequence and changes
nothing else. The guarantee for an IPv4 destination assumes that its frames from one port carry one
DMAC while they take no shortcut. Frames to one IPv4 destination with two DMACs take two LE-ARP or
BUS paths, and no flush orders them.

The first frame that takes a new path starts a switch. The block holds that frame and every later
frame to the same destination, and places a marker in the queue of each uplink. A marker passes once
every frame ahead of it has been transferred at its SAR port, and the block sends a
``FLUSH_REQUEST`` when all four markers have passed. You then drain the old path, by whatever means
the network's protocol gives, and answer with a ``FLUSH_RESPONSE`` that names the request's entry
and generation. The held frames then leave in order on the new VC, followed by the later frames.

A port's frames to one IPv4 destination can also be held under the entry of their DMAC, and the
frames of an entry are queued for their uplink only at its release. The request of an entry keyed by
an IPv4 destination therefore also waits for the MAC-keyed entries that are in use when the entry is
allocated or re-armed, and that of a MAC-keyed entry waits for the IPv4-keyed entries in use then.
Each of these must be released, by its response or its timeout, and the frames that it released
must have been transferred at their SAR ports before the request is sent (see `Release`_). A
request can therefore wait for your answers to requests sent before it. Entries of one key kind
never wait for each other, because a port's frames to one key are never held under two entries of
one kind at once.

Flush entries
~~~~~~~~~~~~~

The block has 24 flush entries. An entry is in use from its allocation to its release. A switch
allocates the entry under the key of the new path, the DMAC for an LE-ARP entry and the IPv4
destination for a shortcut. Its generation goes up by one, modulo 4, at every allocation and re-arm,
starting from 0 at reset, so the first request from an entry carries generation 1. A switch's entry
stores the VC fields of the new path when it is allocated. A held frame uses these fields for its
uplink, its rebuilt header and its descriptor, and a later ``WRITE_VC`` does not change them.

An entry that a switch to a new path or a fallback flush allocates belongs to no port, because its
VC is the same for every port or not yet known. It comes to belong to a port when a frame from that
port fills its pending VC (see `Fallback flush`_), or when a frame from that port allocates it
because the key was held only under another port's entry. A frame joins only an entry that belongs
to no port or to its own port, so one key can have an entry for each port. An entry of the second
kind, a conflict entry, keeps only its own port's frames in order. Frames of other ports are decided
as if it were not there, until it is marked to re-arm (see `Fallback flush`_).

A frame with a group DMAC is compared with no entry, so it is never held and always leaves on
``BUS_VC[p]`` of its port. A frame with a unicast DMAC is compared with the entries in use as
follows.

* An IPv4 frame's IPv4 destination is compared with the entries keyed by an IPv4 destination.
* Its DMAC is compared with the entries keyed by a MAC address, unless its path is a shortcut whose
  path-new bit is clear or whose replaced bit is set, or an entry in use holds its IPv4
  destination, whichever port that entry belongs to. A frame whose path is a shortcut also skips
  MAC-keyed entries whose VC is pending (see `Fallback flush`_).
* An entry that belongs to another port does not match.

A frame whose IPv4 destination is held only under another port's entry therefore switches under its
IPv4 destination, and its request follows the port's earlier frames to that destination, also when
its DMAC is under flush.

The frame's decision is given by the first row that applies.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - The frame matches an entry
     - Held under that entry. It is dropped and counted in ``OVERFLOW_DROPS`` instead when the entry
       already holds 63 frames or no frame descriptor is free.
   * - No match, the path is new
     - Switch. A free entry is allocated with the path's key, the frame is held under it, and the
       cache entry's path-new and replaced bits are cleared. With no free descriptor the frame is
       dropped and counted, nothing is allocated, and path-new stays set. Otherwise, with no free
       entry, the decisions wait until an entry is released.
   * - No match, and an entry of another port holds the IPv4 destination, or the DMAC unless the
       path is a shortcut
     - Switch to the frame's own path. A free entry is allocated under that key, the IPv4
       destination first, and it belongs to the frame's port. Its request has ``vc_pending`` clear
       and the VC index of the frame's own path. The cache entry's path-new and replaced bits are
       not changed. A missing descriptor or entry is handled as for a switch to a new path.
   * - No match, the path is not new
     - Forwarded on the path's VC

A frame whose path is a new shortcut and whose DMAC matches therefore joins the MAC-keyed entry, and
the shortcut's path-new bit stays set. The switch to the shortcut follows that entry's release. A
frame on an established shortcut is never held for its DMAC.

Release
~~~~~~~

An entry is released by its flush response or by its timeout. At the release its held frames are
queued on the entry's uplink behind every frame already queued there, and they leave in order of
their decisions. A frame decided in the release cycle for that entry joins them. The entry is then
free, and a later frame to its key no longer matches it.

The release happens in an odd cycle, from the third cycle after the response's last word transfers,
or from the cycle after the timeout tick. It waits while any uplink's order queue is nearly full
(see `Where requests meet`_), in the second cycle after the release of a re-armed entry, and in a
cycle in which second markers are placed (below). One entry is released a cycle, the lowest-numbered
first.

The entries that an entry waits for (see `Order and flush`_) are the entries of the other key kind
that are in use in the cycle after its allocation, or after the release that re-arms it, which is
never a release cycle. An allocation and the release of a re-armed entry can fall in one cycle. An
IPv4-keyed entry then leaves out a MAC-keyed entry that is allocated or re-armed in the same cycle,
and that entry waits for it instead, so no two entries wait for each other. An awaited entry drops
out at its next release, also when that release re-arms it. An entry that has waited for at least
one entry then owes second markers, one in the queue of each uplink, which follow the frames that
the awaited entries released. They are placed once every awaited entry has dropped out and the
entry's first markers have passed. In an even cycle in which no order queue is nearly full, the
lowest entry that owes second markers is chosen, unless a re-armed entry's markers are placed in the
next cycle. Its second markers are placed in that next cycle, an odd one, and no entry is released
in it. The request is sent only when the entry waits for no entry and all its markers, second
markers included, have passed. The timeout does not run during this wait, because it counts from the
request.

The timeout is ``ORDER_CONFIG[7:0]`` units of 1024 cycles, and 0 disables it. Ticks fall in block
cycles 1023, 2047 and every 1024th cycle after. An entry counts the ticks from the second cycle
after its request's last word transfers on ``ctrl_out``, so a tick in the first cycle after it is
not counted. The count stops at 255. The entry times out at the tick that brings its count to the
timeout or above, and a re-armed entry counts again from its new request. For a setting T the
timeout tick thus comes (T - 1) x 1024 + 2 to T x 1024 + 1 cycles after the request's last word.

A response matches when it names an entry in use whose request has been sent, with the entry's
generation. A matching response that arrives after the entry took a response or timed out, but
before its release, has no effect and is not counted. Every other response is stale, such as one
that names entry 24 or above, a free entry, an entry whose request has not been sent, or another
generation. The block drops it and counts it in ``STALE_RESPONSES``. A response that matches an
entry already released by its timeout is therefore stale. A response that reaches the entry in the
cycle of its timeout tick, which is a response whose last word transferred two cycles before the
tick, takes precedence over the timeout. A flush response gets no reply.

Fallback flush
~~~~~~~~~~~~~~

A path is also lost when you remove a live entry, by an ``INVALIDATE`` of a live LE-ARP entry or a
resolved shortcut entry, or by an install into a way that holds a live entry of another key. The
table write then starts a fallback flush for the removed key. It allocates an entry under that key,
with its VC pending, and sends a request with ``vc_pending`` set and new VC 0. The frames that match
the entry are held. The first of them sets the entry's VC from its own path, which now falls back to
LE-ARP or BUS, and the entry then belongs to that frame's port. Later frames from that port use that
VC. A frame from another port does not join the entry. It switches under an entry of its own, on
the VC of its own path (see `Flush entries`_), so the frames of every port leave on their own
paths. A frame that would set the VC but is dropped leaves it pending. A frame on a shortcut does not
join a MAC-keyed entry whose VC is pending or that belongs to another port, and it is decided as if
that entry were not there.

If the removed key already has entries in use, each of them is marked to re-arm instead. From then
on a conflict entry among them counts for every port, as the other entries do. At its release a
re-armed entry is not freed. It takes the next generation and a pending VC, keeps the port it
belongs to, and its new request follows the released frames. Frames held before the release leave on
the entry's old VC. As at an allocation, the re-armed entry waits for the entries of the other key
kind that are in use in the next cycle (see `Release`_). A request of a fallback flush or a re-arm
has ``vc_pending`` set and new VC 0, also when a frame has set the VC before the request leaves. An
install over a live entry of the same key, or an ``INVALIDATE`` of a counting or free entry, starts
no flush.

An install for a key that has an entry in use, of the same kind, is parked until the
lowest-numbered such entry is released. It is then replayed, and it passes the lookup and decision
again as if it had just arrived, so it parks again while another entry of the key is in use. An
``INVALIDATE`` is never parked.

Frame storage
~~~~~~~~~~~~~

The 64 frame descriptors are shared by all entries, and an entry holds at most 63 frames. A frame
that would be held when no descriptor is free, or as the 64th frame of its entry, is dropped and
counted in ``OVERFLOW_DROPS``. Each uplink has its own bank of 32 cells of 64 bytes, shared by every
entry on that uplink. A held frame takes its rebuilt length plus 8 bytes, rounded up to whole cells,
and it takes the cells one by one as it is written. When its bank has no free cell as the frame is
written, the frame is dropped and counted in ``OVERFLOW_DROPS``, and the cells that it had taken
return to the bank. A bank takes one frame at a time, whole. When several header processors wait
with frames for one bank, they take turns round-robin by processor number, beginning with the
processor after the one served last. A processor waits for its bank from the cycle in which its
frame's first word is ready to be written, and the bank keeps that frame until its last word, also
while its words wait at the MAC port. A header processor hands over its frames one at a time, in the
order in which it took them. The first word of a held frame is therefore ready only once the earlier
frames of the same processor have gone to their uplinks or banks or have been discarded, and a
forwarded frame goes to its uplink only when the order queue of that uplink reaches it. Until then,
frames that other processors decide later can take the free cells of the bank.

Flow detection
--------------

The block counts frames to IPv4 destinations that have no shortcut yet, so that you can set one up
for a busy flow. Counting is off when ``FLOW_CONFIG[15:0]`` is 0. Otherwise each unicast IPv4 frame
whose destination has no resolved shortcut entry is counted as follows.

* If the destination has no entry, the block allocates a counting entry in the lowest free way at
  its index, with count 1. If both ways are taken, nothing is allocated.
* If the destination has a counting entry, its count goes up by 1. The count stops at 65,535.
* When the count reaches the threshold or more and the entry's requested bit is clear, the block
  queues one ``FLOW_DETECTED`` request for the destination and sets the requested bit. Later frames
  still count, but they make no further request.

The block keeps one ``FLOW_DETECTED`` request waiting for ``ctrl_out``. While that place is taken, a
frame that reaches the threshold makes no request and leaves the requested bit clear, so a later
frame to the same destination tries again. The place is free again for the decisions from the cycle
after the request's last word enters the output buffer. An ``INSTALL_SHORTCUT`` into the counting entry's way
replaces the entry.

Control packets
---------------

A control packet is a header word followed by payload words, and ``ctrl_*_last`` marks its final
word. The header holds the opcode in bits 31:24 and a tag in bits 23:16, which the reply echoes.
Bits 15:0 are 0 in every header that you send, and the block ignores them. Payload bits not named
below are ignored on input and 0 on output.

.. table:: Input packets

   ======  ====================  =====  =====================================================
   Opcode  Name                  Words  Payload
   ======  ====================  =====  =====================================================
   0x01    ``WRITE_REG``         3      w1 byte address in 11:0, w2 data
   0x02    ``READ_REG``          2      w1 byte address in 11:0
   0x10    ``INSTALL_LEARP``     4      w1 way in 9:8 and index in 7:0, w2 MAC[47:16], w3
                                        MAC[15:0] in 31:16, VC index in 15:8, age in 5:0
   0x11    ``INSTALL_SHORTCUT``  4      w1 way in 8 and index in 7:0, w2 IPv4 destination, w3
                                        VC index in 7:0
   0x12    ``WRITE_VC``          4      w1 VC index in 7:0, w2 VPI in 31:20, VCI in 19:4,
                                        encapsulation in 3:2, uplink in 1:0, w3 LEC ID in 15:0
   0x13    ``INVALIDATE``        2      w1 table in 16 (0 LE-ARP, 1 shortcut), way in 9:8,
                                        index in 7:0. Bit 9 is ignored for the shortcut table.
   0x20    ``FLUSH_RESPONSE``    2      w1 generation in 9:8, entry in 4:0
   ======  ====================  =====  =====================================================

.. table:: Output packets

   ======  ====================  =====  =====================================================
   Opcode  Name                  Words  Content
   ======  ====================  =====  =====================================================
   0x81    ``ACK``               1      Status in 15:8 (0 OK, 1 BUSY, 2 MALFORMED)
   0x82    ``READ_DATA``         2      Status 0 in 15:8, w1 register value
   0x90    ``FLUSH_REQUEST``     5      Tag 0, w1 ``vc_pending`` in 31, key kind in 16 (0 MAC,
                                        1 IPv4), generation in 9:8, entry in 4:0, w2 MAC[47:16]
                                        or IPv4 destination, w3 MAC[15:0] in 31:16 or 0, w4 new
                                        VC index in 7:0 or 0 when pending
   0x91    ``FLOW_DETECTED``     2      Tag 0, w1 IPv4 destination
   ======  ====================  =====  =====================================================

``WRITE_REG`` is answered by an ``ACK`` and ``READ_REG`` by ``READ_DATA``. The table writes (the
installs, ``WRITE_VC`` and ``INVALIDATE``) are answered by an ``ACK`` once the SRAM has been
written. A packet with an unknown opcode or the wrong number of words is consumed up to its last
word and answered by an ``ACK`` with status MALFORMED. Words of a packet may arrive with gaps
between them.

Input flow
~~~~~~~~~~

``ctrl_in_ready`` is 0 during reset and the table clear, and in the cycle after every packet's last
word transfers. The block answers ``WRITE_REG``, ``READ_REG`` and every BUSY or MALFORMED packet
from one reply register. ``ctrl_in_ready`` also stays 0 while that register is full, from the second
cycle after such a packet's last word, and it rises again in the cycle after the reply's last word
has entered the output buffer. With an idle output the input therefore rests for 2 cycles after a
packet answered by an ``ACK`` and for 3 after a ``READ_REG``. ``WRITE_REG`` changes the register
from the second cycle after its last word transfers. With an idle output the reply's header appears
on ``ctrl_out`` in the fourth cycle after the last word.

Table writes
~~~~~~~~~~~~

You may have one table write outstanding. It is outstanding from its last word until its ``ACK`` has
been queued for ``ctrl_out``, which happens once the SRAM has been written. The ``ACK`` may then
still wait for the output. A table write whose last word transfers while another is outstanding is
consumed, has no effect, and is answered at once with status BUSY. A parked install stays
outstanding until the ``ACK`` of its replay is queued. A ``WRITE_VC`` writes the VC table in the
compare cycle of its lookup, ahead of its decision, so its ``ACK`` can be queued while decisions are
stalled. Register accesses and flush responses are never held up by a table write.

Output order
~~~~~~~~~~~~

The output is arbitrated by whole packets, and ``ctrl_out_valid`` stays high from a packet's header
to its last word. When a packet ends, the next one is chosen in this order.

1. A reply from the reply register (``READ_DATA``, or an ``ACK`` of ``WRITE_REG``, BUSY or
   MALFORMED)
2. The ``ACK`` of a table write
3. A ``FLUSH_REQUEST``. The block keeps one request ready for the output. Whenever that place is
   empty, it takes the request of the lowest entry that waits for no other entry and whose
   markers, second markers included, have all passed (see `Release`_).
4. The waiting ``FLOW_DETECTED`` request

The output has a buffer of 2 words behind its output register. A packet's words enter the buffer one
a cycle while it has a free place, and a word spends at least one cycle there before it reaches
``ctrl_out``.

Host duties
~~~~~~~~~~~

* Choose every install's index with the hash above, and never install one key in two ways.
* Wait for each table write's ``ACK`` before the next, and repeat a write that was answered BUSY.
* Answer every flush request with its entry and generation, also while you wait to answer others.
  Do not make an answer wait for a request that has not been sent yet. That request can itself wait
  for the answer (see `Order and flush`_), and with the timeout off neither would ever come.
* Age LE-ARP entries yourself. The block stores the age but never reads it or expires an entry, so you
  invalidate expired ones.
* Change the fields of a VC that carries traffic only by installing a new VC index. A frame whose VC
  read comes before a ``WRITE_VC`` uses the old fields. A ``WRITE_VC`` or ``BUS_VC`` write that moves
  traffic to another uplink is not flushed, so frames on either side of it may leave out of order.
* Retire an old path only after the fallback request for its key has arrived, because held frames
  still leave on the old VC up to then.

Registers
---------

Registers are 32 bits wide at byte addresses. Unused bits and unused addresses read 0. Writes to
read-only registers and to unused addresses are ignored but acknowledged. Address bits 1:0 are
ignored.

==================  =======================  ======  =============  ==============================
Address             Name                     Access  Reset          Fields
==================  =======================  ======  =============  ==============================
0x000               ``ID``                   RO      0x5CE0_0001
0x004               ``STATUS``               RO      0              See below
0x008               ``ORDER_CONFIG``         RW      0x0000_0010    7:0 flush timeout in units of
                                                                    1024 cycles, 0 for none. 13:8
                                                                    reserved, read 0.
0x00C               ``FLOW_CONFIG``          RW      0x0000_0008    15:0 flow-detection threshold,
                                                                    0 for off
0x010 + 4p          ``BUS_VC[p]``, p 0 to 3  RW      0              7:0 VC index of port p's BUS
0x040 + 4p          ``FRAMES_IN[p]``         RO      0              Frames started on MAC port p
0x050 + 4u          ``FRAMES_OUT[u]``        RO      0              Frames whose eop left on SAR
                                                                    uplink u
0x060               ``OVERFLOW_DROPS``       RO      0              Frames dropped for want of a
                                                                    descriptor, of room in their
                                                                    entry, or of bank space
0x064               ``ERROR_FRAMES``         RO      0              Frames with ``mac_error`` and
                                                                    frames ended by a sop
0x068               ``FLUSH_REQUESTS``       RO      0              Flush requests sent
0x06C               ``STALE_RESPONSES``      RO      0              Flush responses dropped
0x070               ``FLUSH_TIMEOUTS``       RO      0              Entries released by timeout
0x074               ``FLOW_REQUESTS``        RO      0              Flow-detected requests sent
0x080 + 4e          ``HELD_STATUS[e]``       RO      0              Bit 8 valid, 7:6 generation,
                                                                    5:0 held count of entry e
==================  =======================  ======  =============  ==============================

.. table:: STATUS bits

   ===  ============================================================================================
   Bit  Meaning when 1
   ===  ============================================================================================
   0    The post-reset table clear is done (from block cycle 512).
   1    A table write is outstanding. It is 0 again once the write's ``ACK`` is queued, also while
        that ``ACK`` still waits for ``ctrl_out``.
   2    The outstanding table write is an install parked behind a flush entry.
   ===  ============================================================================================

A ``READ_REG`` returns the values that the registers hold in the cycle after its last word
transfers. ``HELD_STATUS[e]`` has e from 0 to 23. Its valid bit is 1 while the entry is in use. Its
held count is the number of frames held under the entry since it was allocated or re-armed, counting
the switching frame and frames later dropped for bank space, and it returns to 0 at the release. In
the ECO revision bits 13:8 of ``ORDER_CONFIG`` hold the per-destination hold limit, which is 0 for
no limit.

Counters
~~~~~~~~

The counters are 32 bits wide and wrap. Each one lags its event by a few cycles. The table gives the
event and the first cycle whose register value includes it.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Counter
     - Event
     - Included from
   * - ``FRAMES_IN[p]``
     - The frame's sop word leaves the port's input buffer for a header processor
     - the 3rd cycle after
   * - ``ERROR_FRAMES``
     - The frame's last word leaves the input buffer, with ``mac_error`` or ended by a sop
     - the 3rd cycle after
   * - ``FRAMES_OUT[u]``
     - The frame's eop word transfers on ``sar_*``
     - the 3rd cycle after
   * - ``OVERFLOW_DROPS``
     - The decision drops the frame, or its bank has no free cell for it. Drops of several banks in
       one cycle are added one a cycle.
     - the 3rd cycle after
   * - ``FLUSH_REQUESTS``, ``FLOW_REQUESTS``
     - The request's header word enters the output buffer
     - the 2nd cycle after
   * - ``STALE_RESPONSES``
     - The response's last word transfers on ``ctrl_in``
     - the 4th cycle after
   * - ``FLUSH_TIMEOUTS``
     - An entry that timed out is released
     - the 2nd cycle after

Reset
-----

``rst_core_n`` is the block's only reset, and ``clk_core`` its only clock, so a reset always acts on
the whole block. The reset is asserted asynchronously. Its release passes a two-stage synchronizer,
so the block leaves reset at the second rising edge after ``rst_core_n`` rises, at the start of
block cycle 0. The hold-buffer banks leave it one edge later, which no port shows, because no frame
reaches them before ``mac_ready`` rises.

A reset clears every register and counter to its reset value, frees every flush entry and
descriptor, and sets every generation to 0. Frames in flight and held frames are lost. A frame that
is being sent on a SAR port ends without its eop word, and a packet on ``ctrl_out`` ends without its
last word, so the SAR and the host must discard such a partial frame or packet. A table write that
was outstanding gets no ``ACK``. The SRAMs are not reset.

While ``rst_core_n`` is low, ``mac_ready``, ``ctrl_in_ready``, ``sar_valid`` and ``ctrl_out_valid``
are 0, so no port accepts or offers a transfer. These four outputs fall as ``rst_core_n`` falls, not
at a ``clk_core`` edge, so reset the MAC, SAR and host stream logic together with the block. After the release the control unit clears every
entry of every table, index k in block cycle 2k + 1, which takes 512 cycles. ``mac_ready`` and
``ctrl_in_ready`` stay 0 until the clear is done and rise together in block cycle 513. If
``rst_core_n`` is first high in cycle k, that is cycle k + 515.

Minimum length
~~~~~~~~~~~~~~

Hold ``rst_core_n`` low for at least 4 rising edges of ``clk_core``, with the clock running.

==========  ==================================================================================
Edges       What they cover
==========  ==================================================================================
2           The synchronizer's two stages. The release needs two edges, and the specification
            counts the same two on the way in, so that the assertion has crossed the reset tree,
            which is bounded to one period, and reached both stages and every flip-flop outside
            the hold-buffer banks.
1           The clock gates and SRAMs. Each gate's latch takes the enable of its cleared unit
            while the clock is low, and the SRAMs see their enables low at the next edge, so no
            gated pulse or SRAM write is left half done. Each hold-buffer bank takes its reset
            through a register of its own and a second stretch of tree, also bounded to one
            period, so the bank's flip-flops are cleared by this edge.
1           The stream handshakes. Every partner sees ready and valid low at a rising edge before
            the reset ends, so every frame or packet in transfer is cut off at a known cycle. The
            hold-buffer SRAMs see their enables low at this edge.
==========  ==================================================================================

First cycle after the clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first cycle in which ``mac_ready`` and ``ctrl_in_ready`` are high, every cache entry is free,
``BUS_VC`` is 0 on every port, and VC table entry 0 is all zeros. A frame accepted in that cycle
therefore takes VC 0. It leaves on uplink 0 with LAN emulation, with LEC ID 0x0000 in front and a
descriptor of 0. A ``READ_REG`` of ``STATUS`` returns 1, and one of ``ID`` returns 0x5CE0_0001. Flow
counting is on with a threshold of 8.

Latency and throughput
----------------------

===================================  ================================  ====================
Figure                               Value                             Verified by
===================================  ================================  ====================
Latency, word 0 at the MAC port to   15 or 16 cycles, at most 16       test=latency
word 0 at the SAR port, uncontended
Lookups                              One every 2 cycles (77.76 M/s)    test=workload
Frames leaving, four ports of        At least 383 per 1000 cycles      test=workload, also
back-to-back 64-byte frames to       (59.5 Mframes/s). 444 with 4      in builds with 5 to
four LLC/SNAP VCs on four uplinks    header processors, 500 with 5 to  10 processors
                                     10
Table clear after reset              512 cycles                        test=reset
Flush timeout tick for a setting T   (T - 1) x 1024 + 2 to             test=flush
                                     T x 1024 + 1 cycles after the
                                     request
===================================  ================================  ====================

The latency counts from the cycle in which word 0 transfers at the MAC port, as cycle 0, to the
first cycle in which it is valid at the SAR port. It is 15 cycles when word 0 transfers in an even
block cycle and 16 when it transfers in an odd one, because the lookup reads only in even cycles. A
frame shorter than five words makes its request at its eop word and leaves correspondingly earlier.

Each header processor takes a new minimum frame every 9 cycles, 8 to receive it and one to be
offered again, so the 4 processors take 4 / 9 of a frame a cycle, 444 per 1000 cycles. With 5 or
more processors the lookup engine, which starts one lookup every 2 cycles, limits the block to 500
per 1000 cycles, so 8 and 10 processors carry no more than 5. The uplinks give 444 with LAN
emulation, since a 64-byte frame leaves as 9 words and four uplinks carry 4 x 1000 / 9 = 444 such
frames per 1000 cycles. With LLC/SNAP a frame leaves as 8 words, and the uplinks carry 500. These
figures are limits of the design. The testbench's steady-state window counts slightly fewer frames
(442 with 4 processors, 496 with 5 to 10).

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Install or invalidate against a lookup of the same index
     - The table write passes the decision stage in order with the frames. A frame whose request was
       accepted before it uses the old entry, and a frame accepted after it uses the new one, by
       bypass if needed.
   * - Masked write (path-new clear, count, counting allocation) against an install to the same index
     - Every decision makes at most one write in each table, and the writes reach the SRAM in the
       order of the decisions. A masked write decided before the install is written first and then
       overwritten. A frame decided after the install has read the new entry, so its write applies to
       the new entry.
   * - Release against a frame of the same key decided in the same cycle
     - The frame joins the queue and leaves with it. The next frame finds the key without an entry.
   * - Flush response against timeout in one cycle
     - One release, counted as a response. ``FLUSH_TIMEOUTS`` does not count it and the response
       is not stale.
   * - Two header processors parking into one bank
     - The bank takes whole frames one at a time, the processors in turn by processor number. Each
       frame has its own cells, so the frames are unchanged. When cells run out, the frame being
       written is the one dropped.
   * - A second install for a key under flush
     - The first install is parked and outstanding, so the second is answered BUSY and has no
       effect.
   * - An install for a key with entries of two ports
     - Parked behind the lower-numbered entry. At that entry's release it is replayed and parks
       behind the other. It is written after the last entry of the key is released. While it is
       parked, a frame allocates an entry of the key only in a conflict with an entry that is not a
       conflict entry, so the key's entries end once their flushes end, however the ports send.
   * - A second table write while one is outstanding
     - Answered at once with BUSY and no effect.
   * - A stale or repeated flush response
     - Dropped and counted in ``STALE_RESPONSES``. A repeat that arrives while the entry waits for
       its release has no effect and is not counted.
   * - Register write against a counter increment in the same cycle
     - Counters are read-only, so the write is ignored and acknowledged, and the increment happens.
   * - Register write against a frame or timeout that uses the register
     - The frame or timeout uses the value that the register holds when it reads it. ``BUS_VC`` is
       read one cycle before the frame's decision, ``FLOW_CONFIG`` at the decision, and
       ``ORDER_CONFIG`` at every tick.
   * - Two frames to the same new IPv4 destination allocating counting entries
     - The first allocates the entry. The second sees it by bypass and counts in it, so there is one
       entry with count 2.
   * - A frame to a key whose fallback flush is pending
     - The frame is held. The first such frame sets the entry's VC from its own path, and the entry
       belongs to its port. Later frames from that port use that VC. If it is dropped, the VC stays
       pending. A frame on a shortcut does not join a MAC-keyed entry whose VC is pending.
   * - Frames from two ports to a key whose entry belongs to one of them
     - The other port's first frame switches under an entry of its own, with the VC of its own path
       and a request of its own, and its later frames join that entry. Each port's frames leave in
       their order on their own path. Frames from different ports are not ordered with each other.
       Once the first entry is released, the first port's frames are forwarded, because the other
       port's entry is a conflict entry.
   * - Invalidate of a key that is under flush
     - Every entry of the key is marked to re-arm. At its release a new fallback flush starts, with
       a new generation, and its request follows the released frames.
   * - Install over a live entry of another key
     - A fallback flush starts for the other key, then the install is written.
   * - Install of a shortcut over a resolved entry of the same destination
     - The install is written with path-new and replaced set. The next frame to the destination
       switches under its IPv4 destination, even if its DMAC is under flush.
   * - Fallback flush or switch while every flush entry is in use
     - The decision stage waits, with every frame behind it, until an entry is released.
   * - Two entries ready for release in one cycle
     - The lower entry is released first, the other in a later odd cycle.
   * - An IPv4-keyed and a MAC-keyed entry allocated or re-armed in one cycle
     - The MAC-keyed entry waits for the IPv4-keyed one, and the IPv4-keyed entry does not wait for
       it.
   * - The release of an entry that other entries wait for
     - The entry drops out of every waiting entry's set, also when the release re-arms it. The
       waiting entries do not wait for its new request.
   * - Second markers against a release, a re-armed entry's markers or another entry's second
       markers
     - A re-armed entry's markers go out first, and the second markers wait for the next even cycle
       in which they can be chosen. Second markers go out ahead of a release in the same odd cycle,
       and the release waits for a later odd cycle. Of two entries that owe second markers, the
       lower one places them first.
   * - Lookup requests from two header processors
     - Requests are served in the order in which they were made, also after the decision stage has
       stalled. Two requests made in one cycle go lower processor first. A waiting table write goes
       ahead of them. A processor takes a frame only when it can request it at its word 4, so the
       frames of one port are requested, and decided, in their order.
   * - Frames starting on two MAC ports in one cycle
     - One starts in this cycle and the other in a later one. The ports take turns round-robin.
   * - Replies and requests ready together on ``ctrl_out``
     - In the order of `Output order`_, each packet whole.
   * - ``WRITE_VC`` against frames that use that VC
     - A frame whose VC read comes first uses the old fields. Held frames keep their entry's copy.
   * - A table write after a ``WRITE_VC``'s ``ACK`` while the ``WRITE_VC`` still waits for its
       decision
     - The ``WRITE_VC``'s decision changes nothing. The table write is looked up and decided after it,
       with its own entry and its own check of the way that it overwrites, as if the ``WRITE_VC`` had
       been decided before it arrived.
   * - ``READ_REG`` of ``HELD_STATUS`` in a cycle that changes the entry
     - The read returns the value before that cycle's change.
   * - Decisions against full order queues
     - Each uplink queues up to 16 frames, releases and markers between the decision stage and its
       SAR port. While any queue holds 13 or more, no frame or table write is decided, no entry is
       released and no entry is chosen to place second markers.

ECO revision
------------

The block is delivered in two revisions. The base revision is described above. The ECO revision adds
a hold limit for each destination, so that one destination under flush cannot fill the shared hold
space. Everything above holds for the ECO revision too, except where this section says otherwise.

Hold limit
~~~~~~~~~~

In the ECO revision bits 13:8 of ``ORDER_CONFIG`` hold the hold limit, and a ``READ_REG`` of
``ORDER_CONFIG`` returns them. A limit of 0 sets no limit, and the reset value is 0.

==================  =======================  ======  =============  ==============================
Address             Name                     Access  Reset          Fields
==================  =======================  ======  =============  ==============================
0x008               ``ORDER_CONFIG``         RW      0x0000_0010    7:0 flush timeout in units of
                                                                    1024 cycles, 0 for none. 13:8
                                                                    hold limit, 0 for none.
==================  =======================  ======  =============  ==============================

A frame that matches a flush entry is held under it only while the entry's held count, as
``HELD_STATUS`` shows it, is below the limit. Once the count has reached the limit, the frame is
dropped and counted in ``OVERFLOW_DROPS``, in the same way as a frame that finds no free descriptor.
The frames already held stay in the queue in their order and leave at the release. A dropped frame
is missing from the sequence of its destination and changes nothing else, so it takes no
descriptor, no cell and no entry, and it does not fill a pending VC. Frames that match no entry are
never dropped by the limit.

The first row of the decision table in `Flush entries`_ becomes the following.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - The frame matches an entry
     - Held under that entry. It is dropped and counted in ``OVERFLOW_DROPS`` instead when the
       entry's held count has reached a hold limit other than 0, when the entry already holds 63
       frames, or when no frame descriptor is free.

A frame is counted once, also when more than one of these reasons applies. Because a held count
never exceeds 63, a limit of 63 behaves exactly as a limit of 0.

Where the limit meets other events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - The frame that allocates an entry
     - A switching frame is held whenever a descriptor is free, whatever the limit. Its entry starts
       with a held count of 1, so at limit 1 it is the only frame held, and every later frame to
       its key is dropped until the release.
   * - Frames of a fallback entry
     - The entry starts with a held count of 0, so its first frame is held and fills the pending VC
       at any limit. Later frames count against the limit as in any entry.
   * - Frames of a re-armed entry
     - Frames held before the release count toward the released queue. At the release the held
       count returns to 0 and the entry's new generation counts against the limit from its first
       frame, which is held and fills the pending VC.
   * - A limit written lower than a count already held
     - The frames already held stay and leave at the release. ``HELD_STATUS`` keeps showing the
       count above the limit, and every further frame that would join the entry is dropped. A
       higher limit, or 0, written later lets the next frame join again.
   * - A limit written in the cycle of a decision
     - A decision uses the limit that the register holds in its own cycle. The register takes a
       ``WRITE_REG`` from the second cycle after the packet's last word transfers, so a decision in
       that cycle or later uses the new limit and a decision one cycle earlier uses the old one.
       Uncontended, a frame is decided 11 cycles after its word 0 transfers when its latency is 15,
       and 12 cycles after when it is 16.
   * - A release in the cycle of a decision for its key
     - The decision is made against the held count before the release. A frame whose entry has
       reached the limit is dropped and does not join the released queue, which leaves without it.
       A frame below the limit joins the queue and leaves with it, as in the base revision. The
       next frame finds the key without an entry, or the re-armed entry with a count of 0.
   * - A frame that matches an IPv4-key entry at its limit and a MAC-key entry with room
     - Dropped. The IPv4-key match takes precedence as usual, and the MAC-key entry is not used.
   * - Installs and invalidates for a key whose entry is at its limit
     - Not affected. An install is parked, and an invalidate re-arms the entry, as in the base
       revision.
   * - A flush response or timeout of an entry at its limit
     - Not affected. The limit never releases an entry, and a dropped frame does not change the
       entry's request, response or timeout.

Counters and status
~~~~~~~~~~~~~~~~~~~

``OVERFLOW_DROPS`` counts every frame that the limit drops, from the 3rd cycle after its decision,
as for the other drops at the decision. The held count in ``HELD_STATUS`` counts the frames held
under the entry since its allocation or re-arm, the switching frame included, and never a frame
that the limit dropped. It exceeds the limit only after the limit has been lowered below it, and it
returns to 0 at the release.

Verification
~~~~~~~~~~~~

The ECO revision runs every testbench run of the base revision. Its overflow run continues after
the base stimulus with a directed part for the hold limit: limit 4 with frames from two ports and a
station on the BUS between them, limit 1, a limit lowered under a held count and then set to 0, a
limit write and a release raced against decisions at cycle offsets around them, a re-armed and a
fallback entry, and limit 63. It then raises the limit to one above a held count, writes a limit
around the decision of a frame that brings its entry up to that limit, and sends a ``WRITE_REG`` of
``ORDER_CONFIG`` with a word too many, which must be answered MALFORMED and leave the old limit in
force. It reads ``ORDER_CONFIG``, ``OVERFLOW_DROPS`` and ``HELD_STATUS`` after each part. The control
run reads back ``ORDER_CONFIG`` after a write that sets bits 31 to 8, and gets the limit 63 in bits
13:8.

Metal revision
--------------

From release 1.2 the block is also delivered as a metal revision, ``shortcut_engine_m1``. It is the
base revision with two changes, made in the metal and via layers of the base revision's layout: the
SAR descriptor tells which frames left from the hold buffer, and ``ID`` tells the revision.
Everything above holds for the metal revision too, except where this section says otherwise. The
ECO revision does not carry these changes. In it, as in the base revision, descriptor bits 1:0 are 0
and ``ID`` reads 0x5CE0_0001.

Held-frame flag
~~~~~~~~~~~~~~~

Bit 0 of uplink u's descriptor, ``sar_descriptor`` bit 32u, is the held-frame flag. It is 1 on the
sop word of every frame that leaves from the hold buffer, which is every frame held under a flush
entry and sent after the entry's release, by its flush response or by its timeout. It is 0 on the
sop word of a frame sent straight from a header processor, on every other word, and in every cycle
in which ``sar_valid`` is 0. Bit 1 stays reserved and reads 0.

==========  ==================================================================================
Bits        Field of uplink u's descriptor in the metal revision
==========  ==================================================================================
31:20       VPI
19:4        VCI
3:2         Encapsulation
1           Reserved, 0
0           Held-frame flag, 1 on the sop word of a frame that leaves from the hold buffer
==========  ==================================================================================

The flag changes nothing else at the SAR ports. The words, the cycles in which they are valid,
their order and descriptor bits 31:2 are those of the base revision. The flagged frames are exactly
the frames of released queues: the frame that switched the path, the frames that matched its entry,
and a frame decided in the release cycle that joins the queue. A frame to the same destination
decided after the release is sent straight, with the flag at 0, although it follows the flagged
frames on the uplink. The frames of a fallback or re-armed entry that leave at its release are
flagged as well, on the VC that they leave on.

Where the flag meets other events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - ``sar_ready`` low while held frames are sent
     - The flag belongs to its word. Every word keeps its flag while it waits, however long
       ``sar_ready`` stays low, so a flagged sop word still carries the flag when it transfers and
       the words after it carry 0.
   * - A release that waits for the next held frame's first words
     - The bank reads each frame's length before its words, so a released queue leaves with gaps of
       a few cycles between its frames. ``sar_valid`` is 0 in those cycles, and the flag is 0 with
       it.
   * - A single-word frame from the hold buffer
     - Its one word is both sop and eop and carries the flag.
   * - A held frame marked dropped in its bank
     - A frame that found no free cell in its bank never leaves, so no word is flagged for it. It is
       counted in ``OVERFLOW_DROPS`` as in the base revision. The release skips it, and the frames
       of the queue before and after it leave flagged.
   * - A release by timeout
     - The released frames leave flagged exactly as after a flush response. ``FLUSH_TIMEOUTS``
       counts the release.
   * - A held frame with ``mac_error``
     - Flagged on its sop word, with ``sar_error`` on its eop word as in the base revision.
   * - A reset in mid-frame
     - The reset clears the flag at once, with ``sar_valid`` and the rest of the output, also while a
       flagged sop word waits for ``sar_ready``. That frame and every other held frame are lost, as
       in the base revision, and the flag stays 0 until a frame held after the reset leaves.

Revision ID
~~~~~~~~~~~

In the metal revision ``ID`` reads 0x5CE0_0002, also in the first cycle after the table clear. A
``WRITE_REG`` to ``ID`` is ignored and acknowledged, whatever its data, and a later ``READ_REG`` of
any register returns that register's value.

==================  =======================  ======  =============  ==============================
Address             Name                     Access  Reset          Fields
==================  =======================  ======  =============  ==============================
0x000               ``ID``                   RO      0x5CE0_0002
==================  =======================  ======  =============  ==============================

Verification
~~~~~~~~~~~~

The metal revision runs every testbench run of the base revision on the cases that its own
reference model writes. In every run the testbench checks bit 0 and bit 1 of every uplink's
descriptor in every cycle from the first reset on, the reset's own cycles included. Bit 0 must match
the model on every sop word and be 0 in every other cycle, and bit 1 must be 0. A frame may leave
flagged only after a flush request has named its DMAC or its IPv4 destination.

The flush run continues after the base stimulus with a directed part. Single-word frames and longer
ones are held on uplink 1 and released by a flush response, so that the release waits between
frames while old sop words fill the bank's word queue. Frames held on uplink 2 are released by a
timeout of one unit. Frames held on uplink 3 are released while ``sar_ready`` is low and then taken
at random, so that flagged words wait behind the output. Frames to an unknown station are sent
straight on uplinks 1 and 3 meanwhile. The overflow run adds a queue whose second frame its bank
drops between flagged frames. The reset run adds a reset while uplink 1 holds a flagged sop word at
its output, and then switches the same key again. The control run writes ``ID`` with the data
0x0000_0FFC and 0xFFFF_FFFF and reads ``FLOW_CONFIG``, ``STATUS`` and ``ID`` after the writes.

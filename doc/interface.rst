Shortcut engine interface
=========================

You drive the shortcut engine through three streams and read its results from a fourth. Frames
enter on four 64-bit MAC streams and leave on four 64-bit SAR streams with a VC descriptor. The host
configures the block, installs cache entries and answers flush requests on a 32-bit control stream,
and it receives replies and requests on a second one. This document gives every rule that you need to
verify the block at its ports. How the block is built is described in the Shortcut engine
specification.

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
``sar_descriptor``  out  128    2.9 ns  Uplink u in bits 32u+31 to 32u, valid with ``sar_sop``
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

Streams
-------

A word transfers at a rising edge of ``clk_core`` at which both valid and ready are high. This holds
for the MAC, SAR and control streams alike. A sender that raises valid keeps valid and its data
unchanged until the word transfers. The block does this on ``sar_*`` and ``ctrl_out_*``, and it
expects the same of you on ``mac_*`` and ``ctrl_in_*``.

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
eop word. ``mac_ready`` may fall at any word, also inside a frame, when no header processor is free
or the frame's processor is full. It stays low from reset until the tables are cleared.

A frame shorter than 60 bytes (a runt) is looked up and forwarded like any other. Two framing faults
are handled as follows, and ``ERROR_FRAMES`` counts each of them once.

* A word without sop that arrives while no frame is open is discarded. Each eop among such words
  counts one fault.
* A sop word that arrives while a frame is open ends the open frame. The block takes the word as that
  frame's last word, with eop and error set and empty 0. The words that follow, up to the next sop,
  are words outside a frame.

SAR output
~~~~~~~~~~

Frames on one uplink are never interleaved. ``sar_valid`` may fall inside a frame, when a forwarded
frame's words have not yet arrived from the MAC. Held frames leave only once they are complete. The
block forwards a frame whose MAC ended it with ``mac_error``, and sets ``sar_error`` on its eop
word. ``sar_empty`` is 0 on every word but the eop word.

The descriptor of uplink u is ``{VPI[11:0], VCI[15:0], encapsulation[1:0], 2'b00}`` in bits 31:20,
19:4, 3:2 and 1:0. Only its value on the sop word is specified, and the testbench compares it on
that word only.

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

A frame is IPv4 when its EtherType is 0x0800 and its version is 4. A frame that ends before word 4 is
non-IPv4. The lookup is requested when word 4 has been received, or at the eop word of a shorter
frame.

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

A shortcut entry that has not been resolved is a counting entry and carries no path. When more than
one way holds the key, the lowest way is taken. The VC table entry of the chosen index gives the
uplink, VPI, VCI, encapsulation and LEC ID. A held frame uses instead the VC that its flush entry
holds (see `Order and flush`_).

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

With LAN emulation the sop word is ``{LEC ID, bytes 0 to 5}``. With LLC/SNAP the sop word holds the 8
header bytes and the next word holds bytes 14 to 21. A non-IPv4 frame never takes a shortcut, but if
you configure an LLC/SNAP encapsulation on a BUS or LE-ARP VC, its frames are rebuilt as in the table.

Order and flush
---------------

Frames to one destination leave the block in the order in which they arrived, also when the path to
that destination changes. The destination is the frame's IPv4 destination when it takes a shortcut,
and its DMAC otherwise. Frames to different destinations may overtake each other.

Every install sets the entry's path-new flag. The first frame that takes the new path starts a
switch. The block holds that frame and every later frame to the same destination, and sends a
``FLUSH_REQUEST`` once every frame that was decided earlier has left through its SAR port. You then
drain the old path, by whatever means the network's protocol gives, and answer with a
``FLUSH_RESPONSE`` that names the request's entry and generation. The held frames then leave in
order on the new VC, followed by the later frames.

An invalidate of a live entry, or an install that overwrites a live entry of another key, starts a
fallback flush at once. Its request has ``vc_pending`` set and new VC 0. Frames to that destination
are held, and all of them leave on the VC that the first of them finds by its own lookup, which now
falls back to LE-ARP or BUS. If the destination already had a flush in progress, the new request
follows the release of the old one. Invalidating a counting entry starts no flush.

A held frame uses the VC fields that its flush entry stored when it was allocated, for its uplink,
its rebuilt header and its descriptor. A later ``WRITE_VC`` does not change them. The block has 24
flush entries. An entry's generation goes up by one, modulo 4, at every allocation and re-arm, starting from 0
at reset, so the first request from an entry carries generation 1.

A frame is held under its IPv4 destination when that destination is under flush, even if its DMAC is
under flush too. When a new shortcut is first used while the DMAC of its frames is under flush, the
frames join the DMAC's queue, and the switch to the shortcut waits until that queue is released.
A frame on an established shortcut, whose path-new flag is clear, is never held for its DMAC.

The release happens on the matching response, or when the entry's timeout expires. The timeout is
``ORDER_CONFIG[7:0]`` units of 1024 cycles, and 0 disables it. A 10-bit counter that starts at reset
marks every 1024th cycle. An entry counts these ticks from the cycle in which its request's last word
transfers, and it times out at the tick that brings its count to the timeout or above. The timeout
thus ends between (T - 1) x 1024 + 1 and T x 1024 cycles after the request, for a setting T.

A response is stale when it names entry 24 or above, an entry that is free, an entry whose request
has not yet been sent, or a generation other than the entry's. The block drops it and counts it in
``STALE_RESPONSES``. A response that matches an entry already released by its timeout is therefore
stale. A flush response gets no reply.

An entry holds at most 63 frames, and the 64 descriptors are shared by all entries. A frame that
would be held when no descriptor is free, or as the 64th of its entry, is dropped and counted in
``OVERFLOW_DROPS``. A held frame is also dropped and counted when its uplink's bank runs out of
space while the frame is written. The bank holds 32 cells of 64 bytes, the frame takes its length
plus 8 bytes rounded up to whole cells, and the frames of every entry on that uplink share it.

Flow detection
--------------

The block counts frames to IPv4 destinations that have no shortcut yet, so that you can set one up
for a busy flow. Counting is off when ``FLOW_CONFIG[15:0]`` is 0. Otherwise each unicast IPv4 frame
whose destination has no resolved shortcut entry is counted as follows.

* If the destination has no entry, the block allocates a counting entry in the lowest free way at
  its index, with count 1. If both ways are taken, nothing is allocated.
* If the destination has a counting entry, its count goes up by 1.
* When the count reaches the threshold, the block queues one ``FLOW_DETECTED`` request for the
  destination and sets the entry's requested bit. An entry with its requested bit set is no longer
  counted.

``FLOW_REQUESTS`` counts the requests sent. A request that cannot be queued because the output is
full is not made, and the entry's next frame tries again. An install of the destination's shortcut
replaces the counting entry.

Control packets
---------------

A control packet is a header word followed by payload words, and ``ctrl_*_last`` marks its final
word. The header holds the opcode in bits 31:24 and a tag in bits 23:16, which the reply echoes. Bits
15:0 are 0 in every header that you send, and the block ignores them. Payload bits not named below
are ignored on input and 0 on output.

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

``WRITE_REG`` is answered by an ``ACK`` once the register holds the new value, and ``READ_REG`` by
``READ_DATA``. The table writes (the installs, ``WRITE_VC`` and ``INVALIDATE``) are answered by an
``ACK`` once the SRAM has been written. A packet with an unknown opcode or the wrong number of words
is consumed up to its last word and answered by an ``ACK`` with status MALFORMED. Words of a packet
may arrive with gaps between them.

You may have one table write outstanding, from its last word until its ``ACK`` has been sent. A
table write that arrives while one is outstanding is consumed, has no effect, and is answered at once
with status BUSY. An install for a key that is under flush is parked until that key's entry is
released, and it stays outstanding until then. Register accesses and flush responses are never held
up by it. ``ctrl_in_ready`` falls only during reset and the table clear, and while the reply queue
cannot take the reply of another packet because ``ctrl_out_ready`` has been low.

The output is arbitrated by whole packets. Replies go first, then flush requests (lowest entry first),
then flow-detected requests. ``ctrl_out_valid`` stays high from a packet's header to its last word.

The host's duties are these.

* Choose every install's index with the hash above, and never install one key in two ways.
* Wait for each table write's ``ACK`` before the next, and repeat a write that was answered BUSY.
* Answer every flush request with its entry and generation.
* Age LE-ARP entries yourself. The block stores the age but never expires an entry, so you
  invalidate expired ones.
* Change the fields of a VC that carries traffic only by installing a new VC index. A frame whose VC
  read comes before a ``WRITE_VC`` uses the old fields.

Registers
---------

Registers are 32 bits wide at byte addresses. Unused bits and unused addresses read 0. Writes to
read-only registers and to unused addresses are ignored but acknowledged. Address bits 1:0 are
ignored.

==================  =======================  ======  =============  ==============================
Address             Name                     Access  Reset          Fields
==================  =======================  ======  =============  ==============================
0x000               ``ID``                   RO      0x5CE0_0001
0x004               ``STATUS``               RO      0              Bit 0 tables cleared, bit 1
                                                                    table write outstanding, bit
                                                                    2 install parked
0x008               ``ORDER_CONFIG``         RW      0x0000_0010    7:0 flush timeout in units of
                                                                    1024 cycles, 0 for none. 13:8
                                                                    reserved, read 0.
0x00C               ``FLOW_CONFIG``          RW      0x0000_0008    15:0 flow-detection threshold,
                                                                    0 for off
0x010 + 4p          ``BUS_VC[p]``, p 0 to 3  RW      0              7:0 VC index of port p's BUS
0x040 + 4p          ``FRAMES_IN[p]``         RO      0              Frames whose sop was accepted
                                                                    on MAC port p
0x050 + 4u          ``FRAMES_OUT[u]``        RO      0              Frames whose eop left on SAR
                                                                    uplink u
0x060               ``OVERFLOW_DROPS``       RO      0              Frames dropped for want of a
                                                                    descriptor or of bank space
0x064               ``ERROR_FRAMES``         RO      0              Frames with ``mac_error`` and
                                                                    framing faults
0x068               ``FLUSH_REQUESTS``       RO      0              Flush requests sent
0x06C               ``STALE_RESPONSES``      RO      0              Flush responses dropped
0x070               ``FLUSH_TIMEOUTS``       RO      0              Entries released by timeout
0x074               ``FLOW_REQUESTS``        RO      0              Flow-detected requests sent
0x080 + 4e          ``HELD_STATUS[e]``       RO      0              Bit 8 valid, 7:6 generation,
                                                                    5:0 held count of entry e
==================  =======================  ======  =============  ==============================

The counters are 32 bits wide and wrap. A counter counts an event in the cycle in which it happens,
and a request when its last word transfers. ``HELD_STATUS[e]`` has e from 0 to 23. Its held count is
the number of frames decided for hold under the entry since it was allocated, including frames later
dropped for bank space, and it returns to 0 at release. A write to a RW register takes effect from
the next cycle. In the ECO revision bits 13:8 of ``ORDER_CONFIG`` hold the per-destination hold
limit, which is 0 for no limit.

Reset
-----

``rst_core_n`` is the block's only reset, and ``clk_core`` its only clock, so a reset always acts on
the whole block. The reset is asserted asynchronously. Its release passes a two-stage synchronizer,
so the block leaves reset at the second rising edge after ``rst_core_n`` rises.

A reset clears every register and counter to its reset value, frees every flush entry and
descriptor, and sets every generation to 0. Frames in flight and held frames are lost. A frame that
is being sent on a SAR port ends without its eop word, and a packet on ``ctrl_out`` ends without its
last word, so the SAR and the host must discard such a partial frame or packet. A table write that
was outstanding gets no ``ACK``. The SRAMs are not reset.

While ``rst_core_n`` is low, ``mac_ready``, ``ctrl_in_ready``, ``sar_valid`` and ``ctrl_out_valid``
are 0, so no port accepts or offers a transfer. After the release the control unit clears every entry
of every table, one index in each write slot, which takes 256 write slots or 512 cycles.
``mac_ready`` and ``ctrl_in_ready`` stay 0 until the clear is done. They rise about 515 cycles after
``rst_core_n`` rises, and the reference model gives the exact cycle.

Minimum length
~~~~~~~~~~~~~~

Hold ``rst_core_n`` low for at least 4 rising edges of ``clk_core``, with the clock running.

==========  ==================================================================================
Edges       What they cover
==========  ==================================================================================
2           The synchronizer's two stages. The release needs two edges, and the specification
            counts the same two on the way in, so that the assertion has crossed the reset tree,
            which is bounded to one period, and reached both stages and every flip-flop.
1           The clock gates and SRAMs. Each gate's latch takes the enable of its cleared unit
            while the clock is low, and the SRAMs see their enables low at the next edge, so no
            gated pulse or SRAM write is left half done.
1           The stream handshakes. Every partner sees ready and valid low at a rising edge before
            the reset ends, so every frame or packet in transfer is cut off at a known cycle.
==========  ==================================================================================

First cycle after the clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first cycle in which ``mac_ready`` and ``ctrl_in_ready`` are high, every cache entry is free,
``BUS_VC`` is 0 on every port, and VC table entry 0 is all zeros. A frame accepted in that cycle
therefore takes VC 0. It leaves on uplink 0 with LAN emulation, with LEC ID 0x0000 in front and a
descriptor of 0. A ``READ_REG`` of ``STATUS`` returns 1, and one of ``ID`` returns 0x5CE0_0001.
Flow counting is on with a threshold of 8.

Latency and throughput
----------------------

===================================  ================================  ====================
Figure                               Value                             Verified by
===================================  ================================  ====================
Latency, word 0 at the MAC port to   14 or 15 cycles, at most 16       test=latency
word 0 at the SAR port, uncontended
Lookups                              One every 2 cycles (77.76 M/s)    test=workload
Frames leaving, four ports of        At least 383 per 1000 cycles      test=workload
back-to-back 64-byte frames over     (59.5 Mframes/s)
four uplinks
Table clear after reset              512 cycles                        test=reset
Flush timeout for a setting T        (T - 1) x 1024 + 1 to T x 1024    test=flush
                                     cycles
===================================  ================================  ====================

The latency is 14 cycles when the lookup meets a read slot at once, and 15 when it waits one cycle
for it. The workload's figure is limited by the uplinks as well as by the lookups. A 64-byte frame
leaves as 9 words with LAN emulation, so an uplink carries at most 1000 / 9 = 111 such frames per
1000 cycles and four carry 444. With LLC/SNAP it leaves as 8 words, and four uplinks carry 500.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Install or invalidate against a lookup of the same index
     - The table write passes the decision stage in order with the frames. A frame accepted before
       it uses the old entry, and a frame accepted after it uses the new one, by bypass if needed.
   * - Masked write-back (path-new clear, count, counting allocation) against an install to the
       same index
     - The install cancels every queued masked write from an earlier read. The installed fields
       stand, and later frames' write-backs apply to the new entry.
   * - Release against a frame of the same key decided in the same cycle
     - The frame joins the queue and leaves with it. The next frame finds the key without an entry.
   * - Flush response against timeout in one cycle
     - One release, counted as a response. ``FLUSH_TIMEOUTS`` does not count it and the response
       is not stale.
   * - Two header processors parking into one bank
     - They write word by word in turn, in the order of their decisions. Each frame has its own
       cells, so the frames are unchanged and only the processors wait.
   * - A second install for a key under flush
     - The first install is parked and outstanding, so the second is answered BUSY and has no
       effect.
   * - A second table write while one is outstanding
     - Answered at once with BUSY and no effect.
   * - A stale or repeated flush response
     - Dropped and counted in ``STALE_RESPONSES``. A repeat that arrives while the entry waits for
       its release has no effect and is not counted.
   * - Register write against a counter increment in the same cycle
     - Counters are read-only, so the write is ignored and acknowledged, and the increment happens.
       A read in that cycle returns the value before the increment.
   * - Register write against a frame or timeout that uses the register in the same cycle
     - The frame or timeout uses the old value. The new value applies from the next cycle.
   * - Two frames to the same new IPv4 destination allocating counting entries
     - The first allocates the entry. The second sees it by bypass and counts in it, so there is one
       entry with count 2.
   * - A frame to a key whose fallback flush is pending
     - The frame is held. The first such frame fills the entry's VC from its own lookup, and the
       later ones use that VC. If it is dropped, the VC stays pending.
   * - Invalidate of a key that is under flush
     - The entry is marked to re-arm. At its release a new fallback flush starts, with a new
       generation, and its request follows the released frames.
   * - Install over a live entry of another key
     - A fallback flush starts for the other key, then the install is written.
   * - Fallback flush or switch while every flush entry is in use
     - The decision stage waits, with every frame behind it, until an entry is released.
   * - Lookup requests from two header processors in one cycle
     - The lower processor goes first.
   * - Frames starting on two MAC ports in one cycle
     - The lower port gets a header processor first.
   * - Reply, flush request and flow-detected request ready together
     - Replies first, then flush requests by entry number, then flow-detected requests, each packet
       whole.
   * - ``WRITE_VC`` against frames that use that VC
     - A frame whose VC read comes first uses the old fields. Held frames keep their entry's copy.
   * - ``READ_REG`` of ``HELD_STATUS`` in a cycle that changes the entry
     - The read returns the value before that cycle's change.

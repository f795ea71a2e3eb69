Shortcut engine specification
=============================

The shortcut engine connects four 10 Gb/s Ethernet ports to four OC-192c ATM uplinks of the router
interface chip. It takes four 64-bit frame streams from the MAC, finds the ATM virtual channel (VC)
of each frame, rebuilds the frame's header for LAN emulation or for an MPOA shortcut, and hands the
frame to the AAL5 SAR on one of four 64-bit streams together with a VC descriptor. When the path to
a destination changes, the engine holds that destination's new frames until the old path has
drained, so frames from one port to one destination leave in the order in which they arrived.

The block is one hard macro named ``shortcut_engine`` in IHP SG13G2. It has one clock, ``clk_core``,
at 155.52 MHz (6.430 ns), about 100,000 placed cells and 15 SRAMs, and it is built flat. There are
two revisions. The base revision is described here, and the ECO revision adds a per-destination hold
limit (see `ECO revision`_). Everything that you can see at the ports and registers is specified in
the Shortcut engine interface. This document describes the structure behind it, gives the cycle of
each internal step, and derives the main sizes and margins. Cycle numbers that are called even or
odd count from block cycle 0, the first cycle after the reset synchronizer releases the reset.

Units
-----

Frames flow from west to east. Each MAC stream fans out to every header processor, and every header
processor feeds every egress scheduler and every hold-buffer bank. Both crossbars are registered on
both sides, so a wire that crosses the die has a whole cycle to do it.

=======================  ===========  ============================================================
Unit                     Count        Function and storage
=======================  ===========  ============================================================
``mac_ingress``          4            Input buffer of 2 words, framing check, frame start to the
                                      dispatcher, ``mac_ready`` from a register
``frame_dispatcher``     1            Starts at most one frame a cycle, taking the ports in turn,
                                      and gives it to the free header processor that has been
                                      free longest. Ring credits of every processor.
``header_processor``     4 (4 to 10)  Captures the first 64 bytes, hashes the DMAC and IPv4
                                      destination, requests a lookup, rebuilds and realigns the
                                      header, and streams the frame to egress or to the hold
                                      buffer, or drops it. Ring of 16 words in flip-flops.
``lookup_engine``        1            Request queue in the order of the requests, LE-ARP,
                                      shortcut and VC table pipelines, flow counting, table
                                      writes. 7 SRAMs.
``ordering_controller``  1            Flush table of 24 entries in flip-flops, per-frame decision,
                                      markers, flush requests, release, flush timeout
``hold_buffer``          1            Parks frames per uplink bank, descriptor pool, releases queues
                                      in order. 8 two-port SRAMs.
``egress_scheduler``     4            Order FIFO of 16 entries, frame mux from the header
                                      processors and the hold bank, output register with a skid
                                      buffer of 2 words
``control_unit``         1            Control packets, registers and counters, replies and
                                      requests, post-reset table clear
=======================  ===========  ============================================================

The number of header processors is the parameter ``HEADER_PROCESSORS``, 4 by default (see `Header
processor count`_). The SRAMs, clock gates and the reset synchronizer sit behind the wrappers
``sram_1p_256x64``, ``sram_1p_256x48``, ``sram_2p_256x32``, ``clock_gate`` and
``reset_synchronizer``.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which word 0 of a frame transfers at the MAC port. The table gives the steps
of a 64-byte frame with no contention. Where two cycles are given, the first holds when cycle 0 is
an even block cycle and the second when it is odd, because the caches are read only in even cycles.

===========  ===========================================================================================
Cycle        Step
===========  ===========================================================================================
0            Word 0 transfers into the port's input buffer
1            The dispatcher starts the frame on the offered header processor, word 0 crosses
2            Word 0 in the processor's input register, DMAC hash
6            Word 4 in the input register, IPv4 destination complete, its hash
7            Lookup request valid and accepted into the lookup queue
8 or 9       Cache read of every way in the first even cycle
9 or 10      Read data captured beside the macros
10 or 11     Way compare with the write bypass, path choice, VC table read, flush-table key match
             into registers
11 or 12     Decision in the odd cycle, VC entry captured
12 or 13     Decision broadcast to the header processors, header rebuilt, first output word into the
             processor's output register
13 or 14     Push into the uplink's order FIFO, with the uplink and descriptor from the VC capture
             register
14 or 15     FIFO head register, the frame mux takes the first word
15 or 16     Output register, first word at ``sar_data``
===========  ===========================================================================================

The specification's bound is 16 cycles from word 0 at the MAC port to word 0 at the SAR port, and
the worst uncontended figure is 16. A frame shorter than five words makes its request in the cycle
after its eop word reaches the input register, instead of word 4.

Lookup rate
~~~~~~~~~~~

Each cache and the VC table alternate a read slot and a write slot, so the lookup engine starts one
lookup every 2 cycles. That gives 155.52 / 2 = 77.76 million lookups a second. Four ports of
back-to-back minimum frames offer exactly as much, because a 60-byte or 64-byte frame occupies 8
words and 4 / 8 = 0.5 frames a cycle. The specification requires 59.5 Mframes/s, which is 59.5 /
155.52 = 0.383 frames a cycle, or 383 frames per 1000 cycles. The read slots left over serve
table-write tokens and let the queue catch up after a stall.

A frame needs at most one write in any one table (a path-new clear, a count update or a counting
allocation), and a token at most one. The write slots therefore keep up with the read slots.

Header processor count
~~~~~~~~~~~~~~~~~~~~~~

A header processor is free for a new frame when it is not receiving one, fewer than three of its
frames are in flight, and its lookup requests are not busy (see `Lookup queue`_). It becomes free in
the cycle after its frame's last word crosses, and the dispatcher's offer is registered, so it can
start the next frame in the second cycle after that last word. A frame of 7 words or more has its
request accepted by then when the lookup queue has room, so the busy rule costs it no cycle. For a
minimum frame of 8 words a processor therefore takes a new frame every 9 cycles, while an older
frame waits for its decision and another drains. N processors take N / 9 frames a cycle,
and the lookup engine takes at most 0.5.

==========  ==========================  ==============  =========  ============================
Processors  Processors' frames a cycle  Block's frames  Mframes/s  Against 59.5 Mframes/s
==========  ==========================  ==============  =========  ============================
3           0.333                       0.333           51.8       short
4           0.444                       0.444           69.1       meets, the default
8           0.889                       0.5             77.8       meets, limited by lookups
10          1.111                       0.5             77.8       the largest accepted
==========  ==========================  ==============  =========  ============================

The first trial synthesis, at 6.430 ns and the slow corner, gave these sizes.

==========  =======  ===========
Processors  Cells    Flip-flops
==========  =======  ===========
8           145,523  28,128
4           110,399  21,442
==========  =======  ===========

Each processor costs about 8,800 cells and 1,670 flip-flops. ``HEADER_PROCESSORS`` is 4 by default,
because that count comes nearest to the requirements' estimate of about 100,000 cells and still
exceeds 59.5 Mframes/s. The testbench and the cases use the default.

Ring depth
~~~~~~~~~~

The dispatcher sends a word only while the processor's ring has a free place, and it counts the free
places as credits. Word k of a frame crosses to the processor in cycle k + 1. Word 0 leaves the ring
when the decision arrives, in cycle 12 or 13. Its place is returned as a credit in the next cycle
and can be used from the cycle after, 14 or 15. Until then every word that has crossed holds a
place.

=============================================================  =====
Part                                                           Words
=============================================================  =====
Words sent before the first place returns (cycles 1 to 14)     14
Spare places up to the next power of two                       2
Ring depth                                                     16
=============================================================  =====

From then on one word enters and one leaves each cycle. An emulated-LAN frame grows by the 2-byte
LEC ID, so output word k holds the last 2 bytes of input word k - 1 and the first 6 of input word k.
The processor keeps those 2 bytes in a register, so the growth needs no ring place. The first output
word of an LLC/SNAP frame is the fixed header, and it frees words 0 and 1 at once. A ring of 16
words keeps its 4-bit pointers free of wrap logic. When the egress is blocked the ring fills, the
dispatcher stops sending, the port's input buffer fills, and ``mac_ready`` falls.

Memories
--------

Both caches are set-associative. One CRC-16 of the key gives an 8-bit index, and all ways of a cache
are read at that index in one access. The memories are not reset. After reset the control unit
clears every entry of every table, index k in block cycle 2k + 1, so the clear ends in cycle 511.
``mac_ready`` and ``ctrl_in_ready`` rise in cycle 513.

================================  =====================================================
Table                             Macros
================================  =====================================================
LE-ARP cache, 4 ways              4 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
Shortcut cache, 2 ways            2 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
VC table                          1 x ``RM_IHPSG13_1P_256x48_c2_bm_bist``
Hold buffer, 4 banks of 256 x 64  8 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``, A writes, B reads
================================  =====================================================

.. list-table:: Entry layouts
   :header-rows: 1
   :widths: 14 14 72

   * - Table
     - Bits
     - Field
   * - LE-ARP
     - 63:16
     - MAC address
   * -
     - 15:8
     - VC index
   * -
     - 7:2
     - Age, written by the install and read by nothing in the block
   * -
     - 1
     - Valid. The entry is live while it is set.
   * -
     - 0
     - Path-new
   * - Shortcut
     - 63:32
     - IPv4 destination
   * -
     - 31:24
     - VC index, 0 in a counting entry
   * -
     - 23:8
     - Flow count, stops at 65,535
   * -
     - 7
     - Valid
   * -
     - 6
     - Resolved. A valid entry that is not resolved is a counting entry and carries no path.
   * -
     - 5
     - Path-new
   * -
     - 4
     - Requested, set when the entry's flow-detected request is queued
   * -
     - 3
     - Replaced, set by an install over a settled shortcut of the same destination
   * -
     - 2:0
     - 0
   * - VC table
     - 47:36
     - VPI
   * -
     - 35:20
     - VCI
   * -
     - 19:18
     - Encapsulation. Bit 0 selects LLC/SNAP, bit 1 only goes to the descriptor.
   * -
     - 17:2
     - LEC ID
   * -
     - 1:0
     - Uplink

Every install sets path-new and tells the decision stage that the next frame on this path switches.
An LE-ARP install writes valid and path-new. A shortcut install writes valid, resolved and path-new,
a count of 0 and a clear requested bit, and it sets replaced when the read of its index finds a
resolved entry of the same destination whose path-new is clear or whose replaced bit is set. An
invalidate writes the entry as 0.

Reads and writes
~~~~~~~~~~~~~~~~

Reads use the even cycles and writes the odd ones. A decision makes at most one write in each table,
and the write waits in a register for the next odd cycle. The writes therefore reach the SRAM in the
order of the decisions and never wait behind each other. The path-new clear and the count update are
bit-masked writes of their own fields.

============================  ================  ==================
Write                         Table             Bits written
============================  ================  ==================
LE-ARP path-new clear         LE-ARP            0
Shortcut path-new clear       Shortcut          5 and 3
Count update                  Shortcut          23:8 and 4
Counting allocation           Shortcut          all
Install, invalidate           LE-ARP, shortcut  all
============================  ================  ==================

Each cache keeps the write that waits for its slot and the write done in the last slot, and merges
both into every read captured since, each under its own mask. The merge is selected in the odd cycle
before the compare, so the compare cycle keeps one merge gate in front of the key compare. A compare
thus sees every write decided before it, including the token's write and the path-new clear of the
decision just before. There is no cancelling of queued writes, because a masked write from an
earlier read can only be written before a later decision's write, never after it.

Installs, invalidates and VC writes from the control unit travel through the lookup queue as tokens,
in order with frames. A cache token reads its (table, way, index) in a read slot, passes the
decision stage and writes in the odd cycle after its decision. A VC write token writes the VC table
in its compare cycle, where frames read it. A frame accepted before the token therefore sees the old
entry, and a frame accepted after it sees the new one.

The lookup engine reads a token's fields from the control unit's holding register (see `Control
unit`_) in every stage. A cache token keeps that register until its write, but a VC write frees it
at its compare, so the register can hold the next table write while the VC write still waits for
its decision. The decision stage therefore keeps a flag of its own that its token is a VC write, and
such a decision writes no cache and reports no write. The flag is one flip-flop loaded at the
compare, and it replaces the register's VC-write bit in the cache write enables.

The SRAM reads are captured by a flip-flop beside the macro's pins with no logic in between (see
`SRAM read margin`_). ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST pins are tied off in the
wrappers.

Lookup queue
~~~~~~~~~~~~

A header processor makes its request in the cycle after word 4 reaches its input register, and it
may have at most 2 requests waiting for decisions. The lookup queue holds 2 entries and accepts one
a cycle. A waiting token goes first. Requests go in the order in which they became valid, lower
processor first when two became valid in one cycle. The head of the queue is read in the first even
cycle in which the compare stage will be free. Between its read and its decision an entry holds the
compare stage and then the decision stage, so at most two entries are past the read.

A processor has one request output, and it requests its frames in their order. A frame that it took
while an earlier frame's request still waited for the queue, or while two requests waited for
decisions, would therefore request late, and a later frame of the same port on another processor
could request first and be served first. To avoid this, the processor reports its requests as busy
(``request_busy``, from a register) while it holds a frame whose request has not been accepted,
while 2 requests wait for decisions, and in the cycle after a frame starts on it. The dispatcher
offers no frame to a busy processor.

A port's frames then reach the decision stage in their order, whatever stalls. The dispatcher starts
a port's frames one after another, so each frame's word 4 (or its eop word, in a frame shorter than
five words) reaches its processor after that of the frame before. A processor is not busy when it
takes a frame, so each of its older frames has been requested and at most one waits for a decision.
Until the new frame's word 4 arrives the processor receives no other frame, and its older requests
stay accepted while decisions can only arrive, so that still holds then. The frame's request is
therefore valid in the cycle after its word 4, and the requests of one port become valid in strictly
increasing cycles. The queue takes them in that order, and the decisions follow the queue. A stall
of the decision stage, the queue or a SAR port only delays requests that are already valid, and they
keep their order. A frame shorter than 7 words, or one whose request waits for the queue, delays its
processor's next frame until the request is accepted.

Flush table
~~~~~~~~~~~

The flush table has 24 entries in flip-flops. Each entry has a 2-bit state.

=======  ===================================================================================
State    Meaning
=======  ===================================================================================
FREE     Not in use, matches no frame
NEW      Allocated by a switch or a fallback flush, or re-armed. Markers travelling or entries
         awaited, request not yet sent.
LIVE     Request sent, waiting for the flush response or the timeout
LEAVING  Response or timeout taken, waiting for the release
=======  ===================================================================================

.. table:: Flush entry fields

   ==================  ======  ====================================================================
   Field               Bits    Use
   ==================  ======  ====================================================================
   state               2       FREE, NEW, LIVE, LEAVING
   generation          2       Incremented at every allocation and re-arm, carried by the request
                               and the response
   key kind, key       1 + 48  MAC, or IPv4 destination in the low 32 bits
   fallback            1       Allocated by a fallback flush or re-armed, reported as
                               ``vc_pending`` in the request
   VC pending          1       The VC is not known yet
   owned, owner        1 + 2   The VC belongs to this MAC port
   by conflict         1       Allocated by a conflict switch and not marked to re-arm since
   re-arm              1       Start a new fallback flush when the entry is released
   by timeout          1       The entry left LIVE by its timeout
   VC index            8       New VC, reported in the flush request, 0 for a fallback
   VC fields           48      Uplink, VPI, VCI, encapsulation and LEC ID, copied from the VC
                               table's output
   held count          6       Frames held since allocation or re-arm
   queue head, tail    6 + 6   Descriptors of the first and last held frame
   markers             4       One for each uplink, cleared as the marker passes
   awaited             24      Entries of the other key kind in use at the allocation or re-arm
                               and not released since
   awaited load        1       Load the awaited set in this cycle
   second markers      1       Second markers owed, set when an awaited entry is released
   request queued      1       The request is in the request register
   ticks               8       Timeout ticks counted since the request left, stopping at 255
   match registers     3       Key equality bits for the next decision, and the shortcut flag
   other-port matches  2       Key equality bits with an entry that belongs to another port
   IPv4 key seen       1       IPv4-key equality with any entry that the frame does not ignore
   VC fill             1       Copy the VC table's output in this cycle
   ==================  ======  ====================================================================

That is 181 flip-flops an entry and 4,344 in the table. A switch's entry copies the VC fields in the
cycle after its allocation. An entry with VC pending copies them in the cycle after its first held
frame, from that frame's own VC read, and it then belongs to that frame's MAC port. Every frame held
under the entry uses these fields and not its own lookup result, except the frame that fills a
pending VC. It is parked in bank ``uplink``, rebuilt with the entry's VC and sent with the entry's
descriptor. A BUS VC, and the LE-ARP VC by which a port reaches an IPv4 destination, differ from port
to port, so a filled entry takes only its own port's frames. An entry allocated by a switch to a new
path or by a fallback flush belongs to no port. An entry allocated by a conflict switch keeps only
its own port's frames in order, so other ports' frames ignore it until it is marked to re-arm. A
port's frames after a path change therefore make one conflict switch per entry that holds the
change, and the key's entries end when those flushes end, which a parked install needs.

Ordering loop
-------------

The decision stage takes at most one frame or token a cycle, in the order of the lookup queue.
Decisions come only in odd cycles. In one cycle the stage matches the frame against every entry,
chooses its action, updates the held count and queue tail of the matched or new entry, and applies a
release. The next frame sees all of it.

Loop structure
~~~~~~~~~~~~~~

The key match is computed one cycle ahead. When a frame or token enters the compare stage, the
lookup engine copies the frame's IPv4 destination and DMAC, or the token's key, into registers that
feed only the flush table. A token's second key, the one that it evicts, comes straight from the
cache read. In the even compare cycle every entry compares them with its own kind and key and
registers each equality bit twice, once for the decision and once for the selects of the entry's VC
and queue tail, which load it with about 30 gates. The enable of the MAC-key match and the flag that
the frame's path is a shortcut come late from the cache compare, so they are registered once for the
whole table rather than in every entry. An entry's key and state change only at a decision or a
release, which both come in odd cycles, so the table does not change in the compare cycle. No entry
can be allocated between the compare and the decision either, because only the waiting decision
could allocate one.

The compare cycle also splits each equality by the entry's owner. The equality bits above are set
only when the entry belongs to no port or to the frame's port, or the item is a token, and two more
bits register the equality with an entry of another port that is not a conflict entry. A third bit
registers the IPv4-key equality with any entry that the frame does not ignore, the sum of the first
IPv4-key bit and its other-port bit. This costs a 2-bit compare of the owner with the frame's port in
every entry, before the registers. The owner and the conflict flag change only at a decision, and a
release keeps the owner, so the split still holds in the decision cycle.

In the odd decision cycle each entry gates its registered equality bits with its current valid bit.
The gate covers an entry that was released while the decision stage stalled. The MAC-key match is
also gated off for an entry with VC pending when the frame is on a shortcut, and every MAC-key match
is gated by the registered enable. An entry has room for one more frame unless its held count is 63,
which gives the 24-bit vector ``entry_room``. This per-entry vector is where the ECO ANDs in its
limit compare (see `ECO reserve`_), so the compare works from registers beside the key match and adds
no gate after it.

The other-port bits, gated with valid, are ORed over the table apart, the MAC-key side only for a
frame off a shortcut. They enter the action only beside the path-new bit and the need for an entry,
as a wider OR, and not the hold enables or the selects, so the path from the match to the decision
register gains no gate on the hold side and at most one on the switch side. The allocation key is a
2:1 select between the IPv4 destination and the result's key, taken by the IPv4-key side.

The IPv4-key and the MAC-key matches are reduced apart. Each side has its own OR of the matches with
room, and its own select of the matched entry's VC, queue tail, VC-pending and empty flags. Only the
last gate of each result takes the IPv4-key hit, which chooses the IPv4-key side whenever it matched,
so the hit never waits for a select in the 24 entries. The MAC-key side is chosen only when no entry
that the frame sees holds its IPv4 destination, from an OR of the third equality bit, as deep as
the IPv4-key hit. The entry's own hold bit, ``entry_hold``, is its IPv4-key match with room, or its
MAC-key match with room when the MAC-key side is chosen. Each
entry updates itself from its own bit of ``entry_hold`` and the shared descriptor number. The action
follows from the two reductions, the path-new bit and the free descriptor.

A frame or token that matches never needs a free entry, so the enables that follow a match are
formed from registers alone: the holds from the phase, the frame, the order FIFOs and the free
descriptor, and a parked install from the phase, the token and the order FIFOs. The match enters the
allocation once, through the need for an entry. The lowest free, leaving and requesting entries are
found by comparing each entry with all lower ones at once, not by a running flag, which synthesis
had chained with the selects of the fields behind it. The request register takes its fields through
a tree of two-way selects, each taking its lower half when that is ready.

The decision register holds the action, the processor and the descriptor. The VC that goes with the
decision is a 2:1 select after registers, between the VC capture register (the frame's own VC) and
the registered VC of the matched entry. Frame pushes and markers go to the order FIFOs in the cycle
after the decision broadcast, when the VC capture register gives the uplink.

Matching
~~~~~~~~

A frame with a group DMAC is compared with no entry and stays on its port's BUS VC. Both compare
enables are cleared for it, the IPv4-key enable at the read and the MAC-key enable at the compare.
For a frame with a unicast DMAC, an IPv4 frame's destination is compared with every IPv4-key entry.
The DMAC is compared with every MAC-key entry, unless the frame's path is a shortcut whose path-new
bit is clear or whose replaced bit is set. A frame whose path is a shortcut does not match a MAC-key
entry with VC pending. An entry that belongs to another port matches no frame, and a conflict entry
of another port is ignored. A frame whose IPv4 destination is held by any entry that it does not
ignore is not held for its DMAC, and a frame that finds its destination only under another port's
entry switches under the destination behind the port's earlier frames to it. A port's frames to one
IPv4 destination can still meet both keys in turn, an earlier frame held under one key and a later
one held under the other or forwarded. The wait of each entry's request for the entries of the other
key kind keeps them in order (see `Markers and requests`_).
Entries in state FREE match nothing. The three shortcut rules come from the protocol models, and the
Protocol models document gives the counterexample of each.

Decision
~~~~~~~~

The first row that applies gives the action.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Row
     - Case
     - Action
   * - 1
     - Any order FIFO holds 13 or more entries
     - Stall
   * - 2
     - Match, the entry holds fewer than 63 frames, a descriptor is free
     - HOLD in the entry's queue. If the entry's VC is pending, this frame's own VC fills it. A
       MAC-key match of a frame on a new shortcut leaves the shortcut's path-new set, so the switch
       is postponed.
   * - 3
     - Match
     - DROP, count
   * - 4
     - Path-new set or another port's entry, no free descriptor
     - DROP, count. Nothing is allocated and path-new stays set.
   * - 5
     - Path-new set or another port's entry, no FREE entry
     - Stall until an entry is released
   * - 6
     - Another port's entry holds the IPv4 destination, or the DMAC of a frame off a shortcut
     - Switch under that key, the IPv4 destination first. Allocate the lowest FREE entry (NEW)
       owned by the frame's port with a held count of 1 and the frame's own VC, put a marker in
       every order FIFO and HOLD the frame. Path-new is not cleared, because the key can differ from
       the path's.
   * - 7
     - Path-new set
     - Switch. Allocate the lowest FREE entry (NEW) with a held count of 1, put a marker in every
       order FIFO, HOLD the frame and write the masked path-new clear.
   * - 8
     - Otherwise
     - FORWARD on the looked-up VC, ORDER_FRAME into that uplink's order FIFO

``OVERFLOW_DROPS`` counts the drops of rows 3 and 4, and a pending VC stays pending. A switch
allocates the entry by the key of the chosen path, the IPv4 destination for a shortcut and the DMAC
for an LE-ARP entry. The decision does not need the uplink, since descriptors come from one shared
pool. The new entry's VC fields, including the uplink that selects the bank, come from the VC table
in the next cycle.

Tokens
~~~~~~

=====================================================  =============================================
Token at the decision stage                            Action
=====================================================  =============================================
Install for key K while K has an entry                 Returned to the control unit's holding
                                                       register and replayed when K's lowest
                                                       entry is released
Install over a live entry of another key M, or         Fallback flush for M, then the write
invalidate of a live entry of key M
The same while M has entries                           Mark every entry of M re-arm, then the write
Install over a FREE, counting or same-key entry        The write, with path-new set
Invalidate of a counting or FREE entry                 The write only
VC write                                               Nothing, written at its compare
Fallback flush that needs an entry while none is FREE  Stall until one is released
=====================================================  =============================================

A fallback flush for key M allocates the lowest FREE entry with VC pending and a held count of 0,
and it puts a marker in every order FIFO. Its request has ``vc_pending`` set and VC 0. The first
frame that matches the entry fills its VC fields from its own lookup, which now falls back to LE-ARP
or BUS, and the entry becomes its port's. Later frames of that port use the entry's fields, and
frames of other ports switch under entries of their own (row 6 of the decision table). A counting
shortcut entry carries no path, so invalidating one frees it without a flush.

Markers and requests
~~~~~~~~~~~~~~~~~~~~

The flush request must not overtake frames that left the decision stage before the switch. At every
allocation a marker enters each of the four egress order FIFOs, in the cycle after the decision
broadcast. A marker passes when it is the head of its FIFO, the skid buffer is empty and
``sar_valid`` is 0, that is, once every earlier frame on that uplink has transferred at the SAR
port. The egress scheduler then pulses ``marker_done`` in the next cycle, and the entry clears that
uplink's marker bit. Once all four are clear, the request waits for the request register, which
takes the lowest such entry whenever it is empty, and then for the control stream. The entry becomes
LIVE in the second cycle after the request's last word transfers on ``ctrl_out``, and its tick count
starts from 0 then. The request carries the entry number, the generation, the key and the new VC
index.

Nor may the request overtake frames that another entry holds when this one is allocated or re-armed.
A port's frames to an IPv4 destination can be held first under their DMAC's entry and then under the
destination's entry, or the other way round, and the frames of the other entry enter an order FIFO
only at its release, behind this entry's markers. In the cycle after its allocation or re-arm, an
even cycle and never a release cycle, each entry therefore loads its awaited set. An IPv4-keyed
entry takes the MAC-keyed entries in use, and a MAC-keyed entry the IPv4-keyed ones. Entries of one
kind need not wait for each other, because a port's frames to one key are never held under two
entries of one kind at once. An allocation and a re-arm's release can fall in one decision cycle, so
an IPv4-keyed and a MAC-keyed entry can load in the same cycle. The IPv4-keyed entry then leaves the
MAC-keyed one out of its set (``awaited_mac`` masks entries with ``await_load`` set), and the
MAC-keyed entry waits for it, so no two entries wait for each other.

An awaited entry drops out of the set at its next release, a re-arm's release included, and the
entry's second-markers flag is set. Once the set is empty and the first markers have all passed, an
entry that owes second markers puts a marker into every order FIFO again. In an even cycle in which
no order FIFO holds 13 or more entries and no re-arm's markers are due in the next cycle, the lowest
such entry is chosen. Its second markers are pushed at the end of the next cycle, a decision cycle,
in the slot of the releases and the re-arm markers, so they follow on each uplink the release token
of every awaited entry. They set the entry's marker bits again, which clear as the markers pass. The
request register takes an entry only when its markers have passed, its set is empty and it owes no
second markers. A request can therefore wait for other entries' responses or timeouts and for the
frames that they release. The tick count starts only at the request, so the wait does not count
toward the timeout.

Release
~~~~~~~

A matching flush response in state LIVE, or the timeout, moves the entry to LEAVING. A response
reaches the ordering controller in the second cycle after its last word, so the entry can leave in
the third. A response and a timeout tick in the same cycle count as a response. A response in
LEAVING with the entry's generation is accepted and changes nothing. A response that names an entry
in state FREE or NEW, or another generation, is stale and is dropped.

The release takes the lowest LEAVING entry in an odd cycle, unless any order FIFO holds 13 or more
entries, or the markers of a re-armed entry or an entry's second markers go out in that cycle. It
puts one ORDER_RELEASE with the queue head, the held count and the entry's VC descriptor into the
order FIFO of the entry's uplink, unless the queue is empty. A frame of the same key decided in the
release cycle joins the queue first and leaves with it, and its count is added beforehand. The token
is pushed at the end of the release cycle and enters the FIFO in the next, an even cycle. When that
joining frame also fills the entry's pending VC, the token waits one more cycle for the VC capture
register. The pushes of a decision enter the FIFOs in odd cycles, so no order FIFO takes two pushes
in one cycle. A late token enters in an odd cycle too, but the decision that delayed it was a hold
and pushes nothing. The entry then becomes FREE, and a parked install for its key is replayed.
``FLUSH_TIMEOUTS`` counts the release of an entry that left LIVE by its timeout.

An entry marked re-arm is not freed. It takes a new generation, VC pending and state NEW, keeps its
owner, and its new markers enter the order FIFOs two cycles after its release token. On the entry's
uplink the marker follows the release, so the new request leaves only after the released frames. In
the next cycle the entry loads a new awaited set, as at an allocation.

The plan first let an entry leave only once its own cache write was done and every lookup read
issued before that write had passed the decision stage. The ordering controller has no such guard.
Every cache write, the path-new clear included, is merged into every read issued before it (see
`Reads and writes`_), so no decision after the release can see the old path-new bit. This holds also
for a frame that waits behind a decision that stalls: its compare, where it takes its path and
path-new bit, comes only in an even cycle in which the decision stage is empty, so it follows the
decision ahead of it and merges that decision's clear from the write that still waits for its slot.
No key therefore switches a second time without an install, and the decision table needs no row for
it. The bench's flush run holds a switch at the decision for a free entry with a frame of its key
waiting behind it, and that frame joins the new entry. The pipeline model passes without the guard;
the Protocol models document gives what its path read must merge.

Loop timing
~~~~~~~~~~~

The path from the key match through the decision to the decision register closes in one cycle with
at least 0.6 ns of setup slack, which is reserved for the ECO (see `ECO reserve`_). At the first
trial synthesis that path had 2.14 ns of slack at 6.430 ns. The routed timing at the slow corner
with maximum RC gives the figure that counts. The loop lies between the lookup block and the hold
buffer, and two sites of padding on each side of every ordering controller cell leave white space
for the ECO's cells. The control unit's registers and reply select have one site on each side, for
the ECO's load selects and readback gates: without it no free site lay within 30 um of the reply
select on run r38's first base, and the ECO packed its readback gates up to 123 um away. A fence between the lower lookup row and the hold buffer, west of the VC table
(``ordering_fence_box`` in the layout settings), can also hold the controller's cells together. In
run r12 it raised the loop's slack after the clock tree from 0.65 to 1.17 ns, but it doubled the
global-route overflow and routed 0.8 ns worse, so it is left off.

After global placement the 46 decision registers (``decision*`` and ``descriptor_link*``) are moved
to the cells that drive their D inputs, so that the wires to the hold buffer and the egress start
from the registers and lie outside the loop. Without that step, timing-driven placement once pulled
``descriptor_link_tail[5]`` a millimetre toward the hold buffer, and the loop kept 0.44 ns (run r17).

``make loop-report`` times the loop on the final layout with sign-off's slow-corner parasitics and
fails below 0.6 ns. On the signed-off base layout (run r18) the worst path keeps 1.063 ns. It starts
at an entry's registered key match (``ordering.entry[20].table_entry.primary_equal``), runs through
the reduction of the matches and the take decision, and ends at ``ordering.descriptor_link``:

::

    Startpoint: ordering.entry[20].table_entry.primary_equal$_DFFE_PP0P_
    Endpoint: ordering.descriptor_link$_DFF_PP0_
         4    0.111    0.364    0.404    5.139 ^ _12743_/X (sg13g2_and2_2)
         2    0.148    0.476    0.573    6.472 ^ load_slew135396/X (sg13g2_buf_2)
                       0.091    0.000    7.169 ^ ordering.descriptor_link$_DFF_PP0_/D (sg13g2_sdfrbp_1)
                                         1.063   slack (MET)

In the ECO revision (the ECO layout on the r18 base, run r22) the loop is unchanged outside the
compares: the same worst path keeps 1.072 ns. The ECO's 24 compares and the AND into
``entry_room`` take 351 new cells behind the hold limit's flip-flops. The worst path from a key
match through one of them to a decision register keeps 1.585 ns:

::

    Startpoint: ordering.entry[0].table_entry.secondary_equal$_DFFE_PP0P_
    Endpoint: ordering.decision[55]$_DFF_PP0_
         1    0.012    0.403    0.452    4.171 ^ ordering._11535_/Y (sg13g2_nor4_1)
         1    0.005    0.179    0.320    4.490 v ordering._13755__eco167129/Y (sg13g2_nand4_1)
         3    0.087    0.831    0.734    5.428 v ordering._13645_/Y (sg13g2_a21oi_1)
                                         1.585   slack (MET)

Both figures come from ``make loop-report`` on the ECO layout with the ECO sign-off run's
slow-corner parasitics, where the report also times the paths through the cells that the ECO
added.

Hold buffer
-----------

Bank u holds the frames whose VC leaves on uplink u, so a bank's read port feeds one egress
scheduler. A bank is two 256x32 macros side by side in width, 256 words of 64 bits, divided into 32
cells of 8 words. The cells of a frame are chained by a 5-bit next pointer per cell, kept in
flip-flops beside the bank. Slot 0 of a frame's first cell holds its length in words, the empty
count of its last word and its error flag, which keeps the descriptors small.

The 64 frame descriptors form one pool shared by the four banks. A descriptor holds the first cell
(5 bits), the next descriptor of its queue (6) and the complete and dropped flags, 13 bits in all.
It needs no bank, because the queue's release names the bank. The pool offers its lowest idle
descriptor from a register. The decision stage takes it for every held frame and links it to the
tail of its entry's queue. The header processor then writes the frame.

A bank's write port takes one word a cycle and one frame at a time. When several header processors
have frames for one bank, the bank grants them whole frames, round-robin by processor number,
beginning with the processor after the one granted last. The first word of a frame goes to slot 1 of
a new cell, and a further cell is taken each time the slot wraps, the lowest free cell first. The
length word is written last, and the descriptor is marked complete as the length word leaves the
writer's register, from the third cycle after the eop word reaches the bank. If no cell is free
when one is needed, the frame is dropped. Its descriptor is marked complete and dropped, its cells
are freed, the rest of its words are discarded, and ``OVERFLOW_DROPS`` counts it. Drops of several
banks in one cycle are counted one a cycle.

The writer's registers take the words of header processors from across the die, and every write
then passes a second register that is placed beside the memory pins. This register delays only the
memory write. The grants, the cells and the descriptor flags keep their cycles, and so does
everything at the ports. The memory takes the length word one cycle after the descriptor is marked
complete, and the reader's first read of the frame comes one cycle later still. This holds also for
a queue released in the cycle in which its last frame was parked, because the reader waits for that
frame's complete flag. A cell that the reader returns is written again four cycles after its last
read at the earliest.

A released queue is read in order. The reader waits for each descriptor to be complete, skips a
dropped frame and returns its descriptor, and reads the length word and then the data into an output
queue of 4 words. A held frame therefore leaves only once it is complete, so held frames are
store-and-forward. Cells return to the free list as they are read, and the descriptor when its last
read is issued.

A 1514-byte frame without FCS grows to 1516 bytes on an emulated-LAN VC. With its length word that
is 191 words, or 24 of a bank's 32 cells.

Egress scheduler
----------------

The order FIFO of an uplink holds 16 entries, a head register and 15 more. It reports
``order_almost_full`` from a register when 13 or more are used, so that the decision stage stops
with room for the pushes still on their way. The head entry chooses the word source. An ORDER_FRAME
takes the words of one header processor until its eop, an ORDER_RELEASE takes the words of the hold
bank's reader until it reports the queue done, and an ORDER_MARKER passes as described in `Markers
and requests`_.

The chosen word goes to the output register, or to a skid buffer of 2 words when the output register
is full and not being taken. A word is taken from its source only while the skid buffer has room, so
the choice never waits for ``sar_ready``. The output register loads when ``sar_ready`` is high or
``sar_valid`` is low, so a word is offered whether the SAR is ready or not. ``sar_ready`` drives
this load enable directly. The VC descriptor is taken from the head entry on the sop word only, and
every field of the output register is 0 while it holds no word.

Control unit
------------

The control unit parses control packets, holds the registers and counters, sends replies and
requests, and runs the post-reset clear. Each input word is registered before it is parsed, so a
packet ends in the cycle after its last word. ``WRITE_REG``, ``READ_REG`` and the BUSY and MALFORMED
answers share one reply register. ``ctrl_in_ready`` comes from a register and is low in the cycle
after every last word and while the reply register is full, so a packet's reply always finds the
register free. Flush responses go to the ordering controller in the next cycle.

The host may have one table write unacknowledged. The control unit keeps it in one holding register
until its ``ACK`` is queued for output.

=========  ===========================================================================================
State      Meaning
=========  ===========================================================================================
IDLE       No table write outstanding
WAITING    The token waits for the lookup queue
IN FLIGHT  The token is in the lookup pipeline
PARKED     The install waits for the release of the flush entry named at its decision
WRITTEN    The SRAM has been written and the ``ACK`` waits for the output
=========  ===========================================================================================

A further table write is answered BUSY at once, so ``ctrl_in`` never waits behind a parked install.
A parked install returns to WAITING when its entry is released, also in the cycle in which it parks.
Register accesses and flush responses always pass. ``STATUS`` bit 1 is set in every state but IDLE,
and bit 2 in PARKED.

The output has a buffer of 2 words behind the ``ctrl_out`` register, which loads when
``ctrl_out_ready`` is high or ``ctrl_out_valid`` is low. Packets enter the buffer a word a cycle, in
the order replies, table-write ``ACK``, flush requests, flow-detected requests, each packet whole.
The flush request is held in a request register of the ordering controller and the flow-detected
request in a register of one place, which a frame that reaches the threshold fills only when it is
empty. The event counters register their pulses before they add them, so a counter lags its event by
2 or 3 cycles. The formats and counting points are given in the Shortcut engine interface, sections
Control packets and Registers.

Clocking
--------

=================  ==============================================
Item               Value
=================  ==============================================
Clock              ``clk_core`` only, no asynchronous clocks
Functional period  6.430 ns (155.52 MHz, the OC-192 rate over 64)
Scan shift period  20 ns (50 MHz)
Insertion delay    3.0 ns at most, at every corner
Skew               0.6 ns at most, at every corner
SRAM clock pins    tapped about 0.3 ns ahead of the flip-flops
Uncertainty        0.2 ns setup, 0.05 ns hold
=================  ==============================================

The insertion delay and skew limits let the top balance the MAC and SAR trees against this block.
The SRAM clock pins are tapped early because the read path needs the time (see `SRAM read margin`_),
and the early clock also shortens the hold that the SRAMs' address and data pins need. Those pins
ask for up to 1.05 ns of hold at the slow corner, so hold buffers on them are expected.

The tree is built after placement, with leaves of at most eight sinks, the kit's fanout limit.
Three steps of the flow shape it around the layout.

- Each SRAM clock pin gets a buffer of its own in front of the pin, fed from a net up to three
  levels above its leaf. Where that net's driver is more than 150 um from the pin, the tap starts
  at a second buffer (``sg13g2_buf_16``) beside the driver, so the long tap wire loads that buffer
  alone. A tap wire of up to 1,500 um hung on an upper net had slowed every register below it, and
  had raised the slow-corner insertion delay from 2.48 ns to 2.76 ns between releases.
- Full leaves whose sinks are mostly registers of the control registers or the ordering controller
  are split in two by a copy of the leaf's buffer on the same upper net, where that net has room.
  Late changes add their flip-flops there, and each must join a leaf with fewer than eight sinks
  near its driver.
- The soft blockages that keep other logic out of the SRAM channels during global placement are
  lifted before the tree is built. Left in, they turned the tree's buffers out of the channels, and
  the channel registers took their clock from above the SRAMs.

Each header processor, each egress scheduler and the lookup pipeline's capture registers have one
clock gate, 9 in all with the default 4 processors. The gate is ``sg13g2_slgcp_1`` behind
``clock_gate``, and its test enable is ``scan_en``. A gate's enable is timed to the gate's own clock
pin, which is earlier in the tree than the flip-flops it drives.

Reset and scan
--------------

``rst_core_n`` is active low. It is asserted asynchronously and released through the two-stage
``reset_synchronizer``. Every flip-flop has an asynchronous reset. In ``scan_mode`` the flip-flops'
reset comes straight from ``rst_core_n``. The reset tree is bounded to one period. What a reset does
at the ports, and its minimum length of 4 cycles, are given in the Shortcut engine interface,
section Reset.

Each hold-buffer bank takes its reset from a register of its own, a one-stage
``reset_synchronizer`` fed by the synchronized reset, because the banks lie at the far end of the
tree. The register is cleared asynchronously with the rest of the block and releases the bank one
cycle later, in block cycle 1. Its own tree to the bank is also bounded to one period. No frame
reaches a bank before ``mac_ready`` rises, so the later release is not seen at the ports.

Full scan uses ``sg13g2_sdfrbp_1``. There are 16 chains of equal length, stitched by location after
the first global placement. No chain ends on the first stage of the reset synchronizer. The chain
length is the flip-flop count over 16, about 1,340 with the 21,442 flip-flops of the first
synthesis. ``scan_en`` drives the scan enables and the clock gates' test enables, and it gets its
own buffer tree.

Reset trees
~~~~~~~~~~~

A bank's reset net starts at its bypass mux, which passes the release register's output, or
``rst_core_n`` in ``scan_mode``, and it ends at the reset pins of the bank's 835 flip-flops. These
flip-flops do not sit together. The SRAM registers lie in the bank's channel, and the registers of
the writer, the cell list and the release queues lie near the units that they serve. A bank's reset
pins therefore fall into three or four groups spread over up to about 2,100 x 1,100 um. Left to the
layout tool's repair, such a net becomes chains of up to 35 buffers at placement, whose last
reset arrives about 5.7 ns after the clock edge. The flow therefore builds the four trees itself,
after global placement and the moves of the SRAM and decision registers, and before the scan chains
are stitched.

A tree is built from the leaves up. The reset pins are split into groups by recursive bisection.
Each cut runs across the wider spread of the pins and divides them in proportion to the number of
groups on either side, so the groups are compact and nearly even in size. Each group gets one
buffer, which is placed on the load nearest the group's centroid. Every load is a placed cell, so no
buffer lands on an SRAM or in a gap kept free beside one. The inputs of these buffers are grouped in
the same way for the next level, until a single buffer remains, and the bypass mux drives it.

=====  ================  ======================  ==================
Level  Buffers per bank  Loads of each buffer    Cell
=====  ================  ======================  ==================
1      105               7 or 8 reset pins       ``sg13g2_buf_4``
2      27                3 or 4 level 1 buffers  ``sg13g2_buf_8``
3      7                 3 or 4 level 2 buffers  ``sg13g2_buf_8``
4      2                 3 or 4 level 3 buffers  ``sg13g2_buf_8``
5      1                 2 level 4 buffers       ``sg13g2_buf_8``
=====  ================  ======================  ==================

The four trees hold 568 buffers. A leaf takes up to eight reset pins, because the kit's cells have
a maximum fanout of 8, which sign-off holds on every net, and full leaves need the fewest buffers.
The levels above take four. With eight, each upper net reached across most of its bank and took up
to 1.1 ns of wire delay. A leaf's pins and wire come to 0.2 to 0.3 pF, because some groups reach a
stray flip-flop, and an ``sg13g2_buf_4`` drives that load in about 0.6 ns where an
``sg13g2_buf_2`` takes about 0.85 ns. The upper levels drive the long wires between a bank's groups
and use ``sg13g2_buf_8``. In trials on the global placement of commit 21e00ba, with ideal clocks and
before repair, the worst recovery slack of a bank was 1.40 ns with eight loads at every level and
2.20 ns with the levels above the leaves at four.

Every buffer and net of the trees is marked with ``set_dont_touch``. Without the mark, the timing
repair sized most of the buffers down to ``sg13g2_buf_1``, and the repairs put buffers of their own
in front of about 600 reset pins.

=========================  ================================  ======================
Worst slack of a bank      Repair's chains (commit 21e00ba)  Trees (commit 176e581)
=========================  ================================  ======================
Recovery at placement      0.29 ns                           1.96 ns
Recovery after routing     1.16 ns                           2.67 ns
Removal after routing      0.28 ns                           0.46 ns
=========================  ================================  ======================

The core reset is built the same way. Its net starts at the bypass mux behind the second stage of
``reset_sync`` and ends at 18,534 reset pins, every flip-flop but the banks' own and the
synchronizers'. Left to repair it became chains of up to 55 buffers and missed recovery at
placement by 0.51 ns. Its tree has seven levels of 2,317, 580, 145, 37, 10, 3 and 1 buffers, with
the same fanouts and cells as the banks' trees.

The table gives the layout tool's figures for layouts built with four threads. Placement is timed
with ideal clocks at the slow corner, and the routed layout with its own extraction, recovery at the
slow corner and removal at the fast corner. In ``scan_mode`` the same trees carry ``rst_core_n``,
which the one-period bound on the reset port covers.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle at 62% starting utilization, counting cells and macros over the
core. The macro areas come from the kit's datasheets.

===================================  ===============  =====  ==========
Macro                                Size (um)        Count  Area (mm2)
===================================  ===============  =====  ==========
``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78  6      0.559
``RM_IHPSG13_1P_256x48_c2_bm_bist``  596.48 x 118.78  1      0.071
``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97  8      0.770
Total                                                 15     1.400
===================================  ===============  =====  ==========

The flip-flop storage alone (rings, flush table, descriptors, cell pointers and order FIFOs) is
about 15,000 bits. At 87 um2 a bit for ``sg13g2_sdfrbp_1`` (69 um2) with its enable mux, that is
about 1.3 mm2. With the logic around it the cells are estimated at 2.17 mm2. The core is then (2.17
+ 1.40) / 0.62 = 5.76 mm2. At 1.6:1 the width is sqrt(5.76 x 1.6) = 3.04 mm and the height 1.90 mm,
so the core is planned at about 3,030 x 1,900 um. The synthesized netlist at RTL freeze set the
outline, which is frozen since then.

At RTL freeze (commit a9a596e) synthesis gives 111,896 cells, 21,876 of them flip-flops, with a
standard-cell area of 1.8923 mm2 before scan (run r13). The core is then (1.8923 + 1.4001) / 0.62 =
5.3103 mm2, and at 1.6:1 its width is sqrt(5.3103 x 1.6) = 2.9149 mm and its height 1.8218 mm. The
floorplan rounds the width to the 0.48 um site pitch and the height to whole 3.78 um rows, which
gives the frozen outline below. The die adds a 10 um margin on every side.

=======  =========================  ==========
Outline  Width x height (um)        Area (mm2)
=======  =========================  ==========
Core     2,915.04 x 1,821.96        5.311
Die      2,935.04 x 1,841.96        5.406
=======  =========================  ==========

The ratio is 1.600 and the starting utilization 62.0%, counting cells and macros over the core.
``flow/floorplan.tcl`` lays the core at these 6,073 sites by 482 rows (``core_sites`` and
``core_rows`` in ``flow/settings.tcl``), whatever the netlist's area, and ``make check-floorplan``
holds it there. The mends of the ordering faults added 0.8% of cell area after the freeze, and the
netlist now starts at 62.3%.

Macro placement
~~~~~~~~~~~~~~~

::

   north   [LA0 R0][LA1 R0][SC0 R0]    control pins, control_unit
           ------ lookup channel ------
           [LA2 MX][LA3 MX][SC1 MX]
   west                                                     east
   MAC     ingress   header processor pool   ordering   [VCT MX]   egress
   pins    dispatch                          controller             SAR
                                      [HB R0][HB R0]               pins
                                      --- channel ---
                                      [HB MX][HB MX]
   south   clock, reset, scan pins    [HB R0][HB R0]
                                      --- channel ---
                                      [HB MX][HB MX]

Every signal pin of these SRAMs is on the macro's bottom edge, so in R0 the pins face down and in MX
they face up. Each channel therefore has R0 macros above it and MX macros below it, and the capture
flip-flops sit in the channel beside the read pins. Macros keep R0 or MX and never take a quarter
turn.

===========  =======================================================================================
Group        Placement
===========  =======================================================================================
Caches       Two rows of three along the north edge, facing a 100 um channel, 60 um from the west
             edge and 100 um apart. The LE-ARP ways lie over the header processor pool and the
             shortcut ways toward the centre. A row is 3 x 784.48 + 2 x 100 = 2,553 um wide, and the
             pair with its channel is 337.6 um high.
Hold buffer  Two columns of four in the south-east, 100 um apart. Each bank's two macros face each
             other across a 90 um channel. The bottom row's pinless edge lies on the south halo, and
             a 220 um egress strip separates the buffer from the east edge. The macros and channels
             take 2 x 702.83 + 100 = 1,506 um in width and 4 x 136.97 + 2 x 90 = 728 um in height.
VC table     Above the hold buffer in MX (pins up), next to the ordering controller and the egress
             strip
Halos        20 um around every macro, covered by hard blockages so that global placement puts no
             cell there (run r24). They keep every Metal2 and Metal3 track at global routing (run r27)
Gaps         Every wire between a channel and the logic beyond a row of macros passes between two
             macros or west of the lookup rows. Those gaps are kept free of cells by hard blockages
             and keep every Metal2 and Metal3 track at global routing (runs r16 and r27). The gap
             between the hold columns is blocked from the bottom of the core to the top halo, so no
             pocket of rows is left between the channels (run r24)
===========  =======================================================================================

Pins
~~~~

=====  ============================================  ===========  ============================  ======================================
Edge   Ports                                         Signal pins  Span, run r27 (um)            Pitch, run r27
=====  ============================================  ===========  ============================  ======================================
West   ``mac_*``                                     288          y 777.3 to 1,285.5 (508.2)    0.84 um or more, 1.77 um on average
East   ``sar_*``                                     416          y 39.8 to 1,480.4 (1,440.6)   0.84 um or more, in three groups
North  ``ctrl_*``, east of the lookup rows           70           x 2,644.2 to 2,710.5 (66.2)   0.96 um
South  ``clk_core``, ``rst_core_n``, ``scan_*``      36           x 31.1 to 1,178.3 (1,147.2)   0.96 um or more, in groups
=====  ============================================  ===========  ============================  ======================================

The spans run between pin centres and count from the die's lower left corner. The pin placer
chooses the places along each edge at the floorplan step, and its choice moved with release 1.1's
changes to the netlist and the floorplan, while the edges and layers stayed those of release 1.0
(run r18). The pins lie on a grid
of 0.84 um on the west and east edges and of 0.96 um on the north and south edges. The groups on the
east and south edges are given in the Shortcut engine integration guide, section Ports.

Power grid
~~~~~~~~~~

Signals use Metal1 to Metal5, and TopMetal2 belongs to the top. The grid has Metal1 rails, 0.44 um
wide, along the rows, and TopMetal1 straps, 2.2 um wide, every 75.6 um for each net. The TopMetal1
straps are the block's supply pins, where the top reaches them from TopMetal2. Every rail joins each
TopMetal1 strap of its net that crosses it by a via stack from Metal1 to TopMetal1. Over each SRAM
a macro grid of Metal5 straps, 2.2 um wide every 20 um, crosses the macro's Metal4 supply pins and
joins the TopMetal1 straps above. The core has no Metal5 straps, because the grid builder joins a
rail that lies under a Metal5 strap of its net to that strap alone, by one or two stacks, and no
longer to the TopMetal1 straps. On the r14 layout such rails, one in every 40 rows, carried up to
1.2 mA through a single stack and dropped 100 mV at their far ends.

The specification allows 3% static IR drop on each rail. In a hierarchy the drops of the levels add,
so this 3% is the block's share, measured from its own TopMetal1 pins, and the drop of the top's grid
from the bumps to those pins is the top's. The block's own drop is estimated below from the kit's
resistances and r14's workload power, and the sign-off figure is in the README.

==============================================  ==========================================
Item                                            Value
==============================================  ==========================================
Supply current (227 mW at 1.2 V)                189 mA, 17 mA of it in the SRAMs
Cell current density (172 mA over 3.5 mm2)      0.049 uA per um2
Current per um of a VDD rail (7.56 um of rows)  0.37 uA
Metal1 rail (0.135 ohm per square, 0.44 um)     0.31 ohm per um
Rail drop, fed every 75.6 um (i r L^2 / 8)      0.08 mV
Current per stack (75.6 um of rail)             28 uA
Stack (Via1 to Via4 1 x 5 cuts, TopVia1 1 x 2)  4 x 4 + 2 = 18 ohm, so 0.5 mV
Block drop, estimated                           0.6 mV, 0.05% of 1.2 V
==============================================  ==========================================

The estimate leaves almost all of the 3% to spare, which covers denser logic than the average (the
header processors' rings), the ECO's cells and the top's own share. A stack's 28 uA is far below the
0.4 mA that the technology LEF allows through one Via1 cut.

Spare cells
~~~~~~~~~~~

The base layout carries groups of spare cells, so that a fix found after the base layers are made
can be done in the metal layers alone. A group is sized for one small fix of the kinds that are
likely in this block: a few gates of a compare, a counter or status bit, a 2-to-1 select of a field,
or a held bit.

=====================  =====  ===================================================================
Cell                   Count  Use in a fix
=====================  =====  ===================================================================
``sg13g2_sdfrbp_1``    2      A held bit or a status bit, already on the clock tree and a chain
``sg13g2_mux2_1``      2      One bit of a 2-to-1 field select, or the hold mux of a held bit
``sg13g2_xor2_1``      1      A compare bit, or the toggle of a counter bit
``sg13g2_xnor2_1``     1      A compare bit
``sg13g2_nand2_1``     2      Joining compare bits and enables
``sg13g2_nor2_1``      2      Joining compare bits and enables
``sg13g2_a21oi_1``     1      Set or clear of a status bit
``sg13g2_o21ai_1``     1      Set or clear of a status bit
``sg13g2_inv_1``       2      Polarity
``sg13g2_buf_4``       1      A long wire or a wide load
``sg13g2_tielo``       4      Holds the other 29 inputs low, at most 8 each
``sg13g2_tiehi``       1      Holds both flip-flops' resets inactive
=====================  =====  ===================================================================

A group is 20 cells on 82.56 um of row, 312.1 um2, laid out as a block three rows high. A fix that
needs more than one group, such as a 6-bit compare or a 6-bit field select, takes the four groups of
a split region (below), which hold 8 compare gates, 8 muxes and 8 flip-flops.

Every input of a spare cell is held by a tie cell of its own group, each tie driving at most the
kit's fanout of 8. The gates' outputs are left unconnected. The flip-flops' clock pins are joined to
the root of ``clk_core`` before the tree is built, so the tree's builder puts them on its leaves, and
their scan enables to ``scan_en``. The stitcher then takes them into the 16 chains like every other
scan flip-flop. A metal-only change therefore cuts a tie and wires the freed input, and never touches
the clock tree or a chain. The gates, the tie cells and the tie nets are marked dont_touch, so that
no repair sizes, buffers or removes them. The flip-flops are not marked, because the tree's builder
and the stitcher connect their pins after placement, and the layout tool refuses to connect a pin of
a dont_touch cell. Like all the spares they are fixed, and ``make check-spares`` holds the final DEF
to their places, sizes and connections.

``flow/spare_cells.tcl`` places the groups after global placement and before the chains are
stitched, by this rule:

1. The core is cut into a grid of regions of about 250 um, 12 x 7 regions of 242.9 x 260.3 um.
2. A region whose placed cells cover less than 25% of it lies over SRAMs or their channels and gets
   no group.
3. A region where the ordering controller (``ordering.*``), the control registers
   (``control.registers.*``) and the egress schedulers (``egress*``) hold at least 25% of the cell
   area is split in four, with a group in each quarter, because late changes fall in those units.
   The egress schedulers joined them after the metal revision's change fell there.
4. Every other region gets one group at its centre.
5. A group takes the free place nearest its region's or quarter's centre, within 100 um and inside
   the region, on rows and sites, clear of the macros' halos, the gaps beside the SRAMs and the SRAM
   channels. Detailed placement then moves the other cells around the fixed spares.

A region's centre lies within about 180 um of every point of the region, and a quarter's within
about 90 um. The settings are in the Spare cells block of ``flow/settings.tcl``, and the script
writes the regions and groups that it chose to ``reports/spare_cells.tsv`` in the build folder.
Every instance and net of the spares begins with ``spare``: ``spare_12_nand2_0`` is a cell,
``spare_12_tielo_net_0`` a tie net and ``spare_12_flop_0_scan_q`` a chain link. A later metal-only
change can therefore name them in sign-off's [frozen] table with ``except = ["spare*"]``, so that
every other cell and connection is held to the base. The ECO revision's patch leaves the spares as
the base has them.

The placement made these groups in the layout of commit 455ec1a (run r33), the base of release 1.2.
The split regions lie where the ordering controller, the control registers and the egress schedulers
lie in that layout. The counts of placed cells leave out fill, decap and antenna cells (``make
check-spares``, run r33).

=====================  ===============================================================
Item                   Result
=====================  ===============================================================
Regions                84, 31 of them without logic and 29 split
Groups                 140, 24 alone in their region and 116 in split regions
Cells                  2,800, 2.00% of the 140,326 placed cells
Area                   43,691 um2, 1.65% of the placed cell area
Scan chains            1,392 or 1,393 flip-flops
=====================  ===============================================================

Release 1.1's layout (commit 721caff, run r24) had 101 groups, 16 split regions and 2,020 cells,
1.46% of its placed cells.

Margins
-------

SRAM read margin
~~~~~~~~~~~~~~~~

The read path runs from the SRAM's clock pin to the capture flip-flop beside its data pins, with no
logic between. The placement tiles the flip-flops wired straight to an SRAM on legal sites in the
first rows beyond its halo, nearest the mean x of their pins, and holds them there while the other
cells are legalized: left to the legalizer at 0.90 density, three VC table captures went 350 um away
and missed setup by up to 0.11 ns (run r38). The figures rest on the kit's abstract SRAM timing models at the slow corner (1.08 V,
125 C), so they are estimates.

==================================================  ===========  =====================
Term                                                256x64 (ns)  256x48, 256x32 (ns)
==================================================  ===========  =====================
Period                                              6.430        6.430
Early SRAM clock                                    +0.30        +0.30
Setup uncertainty                                   -0.20        -0.20
Clock to output, slowest clock slew and worst load  -5.46        -5.57
5% late derate on that delay                        -0.27        -0.28
Setup of ``sg13g2_sdfrbp_1``, about                 -0.32        -0.32
Margin                                              0.48         0.36
==================================================  ===========  =====================

The clock-to-output time ranges over 5.15 to 5.46 ns for the 256x64 macros and over 5.26 to 5.57 ns
for the others, depending on clock slew and load. Without the early clock the margin would be 0.06
to 0.18 ns, which leaves nothing for wire. The placed timing of every SRAM read path gives the real
figure.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers. A port register's clock may differ
from the mean by up to half the skew, 0.3 ns.

==========================  ============  =============================  =======================
Interface, both directions  Outside (ns)  Inside, 6.430 - outside - 0.2  Less half the skew (ns)
==========================  ============  =============================  =======================
MAC                         2.6           3.63                           3.33
SAR                         2.9           3.33                           3.03
Control                     3.2           3.03                           2.73
==========================  ============  =============================  =======================

``mac_ready`` comes from a register. ``sar_ready`` drives the load enable of its uplink's output
register and skid buffer directly, about 200 flip-flops, and ``ctrl_out_ready`` drives the 34 of the
control output register. A buffer tree of four levels at about 0.2 ns each, the enable mux and the
setup fit in the 3.03 and 2.73 ns left.

ECO reserve
~~~~~~~~~~~

The ECO adds one gate level on the path from the key match to the decision register. At the slow
corner a NAND2 or AND2 with a typical load takes about 0.15 to 0.25 ns. The reserve of 0.6 ns covers
that gate and the wire to the white space where the ECO's cells are placed. A 24-to-1 select of the
held count followed by a 6-bit compare would take about 1.4 to 1.8 ns, so the ECO instead compares
each entry's own count against the limit, from registers, in parallel with the key match. The base
revision's timing report of that path gives its slack, which was 2.14 ns at the first trial
synthesis. Release 1.2's ECO patch ORs the compare into each entry's full flag ahead of the take
gates, so the key match keeps its own gates and only the flag's side of the take gates gains the
compare's levels (see `ECO revision`_).

The flag's side leads on to the release's push into the order FIFO, and the ECO also lengthens the
load of the ``ORDER_CONFIG`` timeout, whose select its new register shares, and reply bits 8 to 13,
where its readback gates splice in. The metal revision lengthens reply bits 0 and 1 and hangs its
taps on each egress unit's clock gate enable. The base's placement, clock tree and routing repairs
therefore hold these paths shorter than the clock (``flow/eco_reserve.tcl``, with the figures in the
layout settings); the final reports, the route check and sign-off time the base with the functional
constraints alone.

======================================================  =======  ==================================
Paths                                                   Reserve  Run r38's base, functional timing
======================================================  =======  ==================================
Held counts to the order FIFO pushes                    0.8 ns   1.03 ns
Held counts to the decision register                    0.8 ns   1.62 ns
Into the timeout's load                                 0.6 ns   1.32 ns
Into reply bits 8 to 13                                 0.4 ns   0.73 ns
Into reply bits 0 and 1                                 0.9 ns   1.12 ns
Into the egress clock gate enables                      1.2 ns   1.51 ns
======================================================  =======  ==================================

Without the reserve, run r38's first bases kept 0.15 to 0.51 ns from the held counts to the pushes
(0.84 ns in run r37), and the ECO on them missed setup by 0.10 to 0.40 ns; with the ECO's reserves
alone the metal revision missed reply bit 0 by 0.60 ns and its skid bits, behind uplink 0's clock
gate enable, by 0.48 ns.

ECO revision
------------

After the netlist is frozen, the ECO defines bits 13:8 of ``ORDER_CONFIG`` as the hold limit, where
zero means no limit. It adds 24 compares, one for each entry's held count against the limit, and
ANDs each into its entry's bit of ``entry_room`` (see `Loop structure`_). A frame to a destination
whose count has reached the limit is dropped and counted in ``OVERFLOW_DROPS``. The frozen RTL and
scripts stay as they are, and the change is a patch in ``eco/`` applied to a copy. The ECO script
works on the routed database, keeps the clock tree, moves or resizes at most 300 instances, hangs
the six new flip-flops on existing clock leaves and scan chains, and is proved equal to the patched
RTL.

The patch ``eco/rtl.patch`` adds six flip-flops, ``hold_limit`` in ``control_registers``, loaded
with ``ORDER_CONFIG`` and read back in its bits 13:8, and carries them through ``control_unit`` and
``shortcut_engine`` to the ordering controller. There each entry forms ``limit_reached`` from its
own held count, which is set when the limit is not 0 and the count has reached it, and
``entry_room`` becomes ``~count_full & ~limit_reached``. Both the count and the limit come from
registers, so the compare settles beside the key match and only the AND of ``entry_room`` lies on
the loop. Every register of the base revision keeps its name. The reference model, the case
writer, the pipeline model and the testbench have patches of their own in ``eco/``.

``make eco-sources`` copies the frozen RTL, testbench, model and cases to ``build/eco/src`` and
applies every patch there, and the ECO revision is built and checked from that copy only.

From release 1.2 the layout takes the ECO as a patch of the base's own netlist
(``scripts/eco_patch.py``, ``make eco-patch``), not as the patched synthesis's changed cones, which
brought in the decision logic of every flush entry and missed setup by 0.5 to 2.7 ns on release 1.2's
base (runs r33 and r34). The patch keeps every base gate and adds:

- the six ``hold_limit`` flip-flops, each loaded through a mux from its bit of the register write's
  data word under the write enable of ``timeout_limit``, which shares their register word;
- the readback of bits 13:8 at the reply register's load select, gated by the register-word decode
  of the ``timeout_limit`` readback: an AND-OR gate ahead of a read data input in true form, or a
  NAND and an AND that add a factor to a read data product in complement form (bit 8 in run r37);
- per flush entry, a compare of its held count with the limit in five gate levels, ORed into the
  entry's full flag (``count_full``). The script finds that flag by function: the one net whose truth
  table over the entry's six count bits is their AND or NAND, read only by the entry's two take gates,
  since ``count_full`` feeds nothing but ``entry_room``.

The other points are found by the shapes that synthesis gave them, and the script stops where a shape
differs. Its compare is checked on every count, limit and flag value, and ``make eco-patch-test``
shows that check failing on a wrong compare. The equivalence checker then proves the patched layout
equal to the patched RTL. The ECO script packs the new gates into free spans next to their logic and
opens room for each new flip-flop at the centre of its loads by shifting the gates beside it, which
count among the moved cells (run r35). Its repair rounds on the routed layout may resize base cells
on the paths under the repair margin, up to the settings' number, which count among the resized
cells (run r37).

==========================  ==================================================================
Target                      Result
==========================  ==================================================================
``make eco-sources``        the patched copy in ``build/eco/src``
``make eco-rtl-list``       the patched RTL files in the order of ``design.json``
``make eco-cases``          the ECO cases written again by the patched model, and
                            ``eco/cases.patch`` from them
``make eco-cases-check``    the patched cases compared with what the patched model writes
``make eco-bench``          every testbench run of the ECO revision in the simulator
``make eco-model``          the two Murphi models of the ECO revision
``make eco-model-faults``   each rule under test turned off in the ECO's models
``make eco-function``       the sign-off command on lock, design, bench, coverage and mutants
                            of the ECO revision
==========================  ==================================================================

The ECO revision's sign-off configuration names ``eco/shortcut_engine_eco.json``, which lists the
patched files and passes ``+cases`` to each bench run so that the bench reads the patched cases.
Its netlist and layout are expected in ``build/shortcut_engine_eco/`` (``synth/`` for the patched
RTL's netlist, ``final/`` for the DEF and GDS of the ECO). Besides the locked limits it bounds the
instances moved and resized at 300.

Metal revision
--------------

From release 1.2 the base layers of the base revision's layout are fixed, and the metal revision
``shortcut_engine_m1`` makes its change in the metal and via layers alone, on the spare cells that
release 1.1 placed (`Spare cells`_). It flags held frames in each uplink's descriptor bit 0 and reads
0x5CE0_0002 from ``ID`` (Shortcut engine interface, section Metal revision). The frozen RTL and
scripts stay as they are: the change is a set of patches in ``m1/`` applied to a copy, like the ECO
revision's, and ``make m1-sources``, ``m1-cases``, ``m1-cases-check``, ``m1-bench`` and
``m1-function`` do for it what the ECO's targets do for that revision.

RTL form
~~~~~~~~

The patch writes the new bits as the spares build them. Each uplink's egress scheduler gets three
flip-flops on the ungated clock with the core reset: ``skid_held[1]`` and ``skid_held[0]`` beside the
skid buffer's two entries and ``output_held`` beside the output register. The flag of the word
chosen in a cycle is ``held_take & held_valid & held_sop`` (finding M1). ``skid_held[1]`` loads the
flag while busy and the skid buffer is not full, ``skid_held[0]`` loads the flag, or
``skid_held[1]`` when the buffer is full, while busy and either empty or loading the output, and
``output_held`` loads, while busy and loading the output, the flag when the buffer is empty and
``skid_held[0]`` otherwise. ``busy`` is the scheduler's clock-gate enable, so no bit changes in a
cycle in which the gated registers keep their values. The skid entries' load conditions exist in no
single net of the base's netlist, so the RTL states them in this form, and the bench checks the bit
that results against the reference model's flag of each word. Bit 0 of ``sar_descriptor`` is ``output_held``, bit 1 stays 0. For the
identity, bit 1 of the reply register takes OR the select of address 0x000 and bit 0 takes AND NOT
that select, at the register's load (finding M2).

Layout
~~~~~~

``make m1-route`` works on the base revision's routed database, and ``make m1-final`` and
``m1-gds`` then run the base's own final and stream steps on it. The steps are these.

1. ``scripts/m1_taps.py`` evaluates every net of the base's final netlist over random register
   states and inputs and finds, per uplink, the nets of the bank's pop, the chosen sop, the skid
   buffer's empty and full flags, the output load and the clock gate's enable, and for the
   identity the select of address 0x000 and the reply register's load. Of the nets with a function
   it takes the one nearest the skid buffer's count, of the polarity that an inverter turns into
   what the logic reads, and it avoids the nets that ``flow/m1_critical.tcl`` lists: those whose
   driver's worst setup slack in the base is under 1.0 ns divided by the driver's drive strength,
   since a tap adds an input and a wire that may run 100 um and more (in run r31 an inv_1 net with
   0.519 ns of slack lost 0.55 ns to its tap). ``flow/m1_taps.tcl`` is its output, committed as
   generated, and ``make m1-taps-check`` compares it with a new run. The equivalence check proves
   every tap.
2. ``flow/m1.tcl`` chooses the spares by rule. The two skid bits of an uplink take the two free
   flip-flops of the group nearest to the midpoint of the sop's and the output load's drivers, the
   two latest taps (pod A), and the output bit the nearest other free flip-flop (pod B). Each hold or
   NOR that a pod needs and its group cannot make, less what pods chosen earlier claimed there,
   counts 200 um farther. Where pod A's group can make only one hold, because base wiring shuts in
   the pins of its other mux and of its xor2, the second skid bit takes the nearest free flip-flop
   of another group that can make its hold (pod S), with its own load and, where it shares pod B's
   group, pod B's flag. The logic of each bit lies nearest its flip-flop: each hold is a mux2 of the
   flip-flop's group, or an xor2, a nand2 and an xnor2 as ``XNOR(q, NAND(load, XOR(value, q)))``;
   a NOR is a nor2, or within 30 um an a21oi with A1 and A2 joined or an o21ai with B1 on its
   group's tie-high net. Each tapped net gains one spare input at its origin, which is its driver
   or, where one of its loads lies nearer the pods, that load, since the base's wire already runs
   there: an inverter taken nearest to the origin, the sop's first of all, or for a tap whose driver
   lies more than 400 um from a pod a drive-4 buffer within 200 um of the origin, chosen by the
   shortest wire from the origin through the buffer to the farthest pod, with an inverter of its own
   in each pod. Each uplink's three flip-flops take a reset leaf of their own, a spare
   ``sg13g2_buf_4`` fed from the nearest level-2 net of the core reset tree with fewer than 8 loads
   (finding M3). Each changed ``sar_descriptor`` port is cut from its tie and driven from
   ``output_held`` through a spare drive-4 buffer into the port's own buffer. The spare flip-flops
   keep their clock and scan pins. No cell is added, moved, resized or removed. The script writes
   the changed spare pins to ``reports/spares_used.tsv``.
3. ``scripts/m1_wires.py`` writes a scratch layout in which every other net, the supply nets
   included, is special wiring, and where a tapped net gains a branch it ends on a pin laid over its
   held wire. The pin keeps half its length from the wire's ends and lies only on a wire on its
   layer's track, since the router finds no access to a pin off the track (run r38: two such pins
   stopped the first layout); a net with no such wire takes the nearest on-track one with 100 nm
   beside the pin. A tapped net whose held wires have no piece long enough for such a pin (two
   abutting cells joined by vias and a short Metal2 jog) is routed again whole. The router routes the
   changed nets on Metal1 to Metal4 (finding M4). A round that leaves a router violation on a
   changed net marks the spare or branch point there, and every spare under the violation, and
   the next round chooses again without them, up to eight rounds. The wires are then spliced into
   the base's DEF, less the router's dead ends (a via or wire of a changed net whose one end meets
   nothing of the net: run r31's sign-off found three via stacks down to Metal1 beside branches,
   each a Metal1 Min_Area fault), and the script checks that every other net, the components, pins
   and supply wiring are as in the base. The router's check of the spliced layout is written to
   ``reports/m1_route_drc.rpt``, which must be empty.

The change stays at or below Metal4 because the logic it joins lies within a few hundred microns,
Metal2 to Metal4 have free tracks over the logic, and Via4 and above would add masks. It crosses no
SRAM. Sign-off's [frozen] check of the metal revision holds the base layers, pins, outline and clock
tree against the base's final DEF, and lists Via4, Metal5, TopVia1 and TopMetal1 as unchanged.
``make gds-layers`` compares the two streams layer by layer and names the masks to be made.

The spare cells used, with their groups, the pins that changed and the nets they joined, are listed
by ``flow/m1.tcl`` in ``reports/spares_used.tsv`` of the metal revision's build folder, and ``make
check-spares SPARE_USED=...`` holds the layout to that list. Run r32 (layout of commit cf943f2,
sign-off at 9d5dd68) gave:

==============================  ================================================================
Item                            Run r32
==============================  ================================================================
Spare cells used                106 (the layout step's count), 12 of them flip-flops, in 14
                                groups; 11 spares skipped where base wiring shuts their pins in
Per uplink                      3 flip-flops in two pods (uplink 3: three, its second skid bit
                                beside a free mux of pod B's group), a reset leaf, a port
                                buffer, six taps
Identity                        5 cells nearest the reply register
Changed nets                    148 routed whole and 42 branches; sign-off counts 189 nets
                                routed again and no cell added, moved, removed or resized
Layers changed                  Metal1 to Metal4, Via1 to Via3 (``make gds-layers``)
New paths, flow, slow corner    every new flip-flop met; worst setup +0.101 ns on a base path
Sign-off                        SIGNOFF PASS, 31 checks (``--record``): setup +0.082 ns, hold
                                +0.105 ns, 222.06 mW, IR drop 0.184%
Equivalence checker             final netlist proved equal to the patched RTL (940 s), and the
                                check fails on an inverted output
==============================  ================================================================


Verification
------------

The reference model in ``model/`` is cycle-exact at the ports and writes the cases in
``tests/cases/``. The testbench is self-checking, compares every port in every cycle, and keeps its
own scoreboard of order per MAC port and destination. Its runs are smoke, workload, latency, flush,
overflow, backpressure, control, reset, errors, two random seeds, the reset case again from random
flip-flop and memory contents, order and paths, all with the default of 4 header processors. The
order run stalls the decisions while short frames from every port reach processors that already wait
for decisions, which the busy rule of `Lookup queue`_ holds back. The paths run sends group frames
to keys under flush, table writes right behind a ``WRITE_VC`` that waits for its decision, and
frames of two ports to destinations whose paths are lost while they send, so that each port's frames
meet the other port's entries and a parked install must still be written. Its last part, "two keys",
holds a port's frame to an IPv4 destination under one key while the port's next frame to it meets an
entry of the other key, or none, so that the other entry's request must wait for the first entry's
release and for the frame that it releases. The workload run prints ``FIGURE frames_per_kcycle``,
which must be at least 383, and 442 was measured in run r13. The latency run prints the worst
uncontended ``FIGURE latency_cycles``, which must be at most 16, and 16 is expected. Every run
checks that the input ports stay closed from the reset until block cycle 513 and open together then.
The sign-off command takes at most twelve runs, so its list leaves out the reset run from zeros,
whose stimulus and expected outputs the run from random contents repeats, and the smoke run, whose
switches, group and unknown frames and register reads the flush, control and paths runs also make.

The control run also evicts a live shortcut from way 1 of an index while way 0 holds another live
destination, and the errors run cuts frames whose cutting sop waits in the second skid word of a
port. Two one-line faults of the RTL that no case showed before, the overwritten key read from way 0
for way 1 and the cut mark lost on the way from the second skid word to the head, are kept as
patches in ``tests/faults/``. The sign-off command's ``faults`` check plants each in a copy of the
project and requires the control or the errors run to fail, and ``make function`` runs it.

The runs at 8 header processors need a separate build of the testbench, because the sign-off bench
does not override parameters. ``tb/run.sh --processors 8`` builds it and replays each case's words
and packets against the design's own ready signals, checked by the bench's scoreboard alone.

Two Murphi models check the flush protocol at two entries and two keys. The message model covers
table writes, BUSY replies, parking, markers, requests, responses, generations, timeouts, fallback
flushes and re-arm. The pipeline model covers the lookup and decision stages cycle by cycle with the
stalls and bypasses described above. It also passes without the release guard that the ordering
controller leaves out (see `Release`_). Both carry the wait of an entry for the entries of the
other key kind (see `Markers and requests`_) as a rule under test, and each finds an order miss
without it; the paths run covers the case that neither reaches. The Design review table names the
test or run that covers each fault found in review.

The block is signed off as one level. Sign-off times the whole routed block flat with its macros'
Liberty views, so its timing is the block's flat timing, and no separate flat-timing script is
needed. The project's own checks cover what sign-off does not measure: the scan shift through every
chain at 50 MHz, a four-state simulation in which no control output is unknown after reset, clock
insertion delay and skew at every corner from the routed database, the floorplan, routing layers
and chains of the routed DEF, and its spare cells. ``make signoff`` runs them after the whole
sign-off run.

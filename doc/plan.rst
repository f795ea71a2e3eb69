Shortcut engine specification
=============================

The shortcut engine connects four 10 Gb/s Ethernet ports to four OC-192c ATM uplinks of the
router interface chip. It takes four 64-bit frame streams from the MAC, finds the ATM virtual
channel (VC) of each frame, rebuilds the frame's header for LAN emulation or for an MPOA shortcut,
and hands the frame to the AAL5 SAR on one of four 64-bit streams together with a VC descriptor.
When the path to a destination changes, the engine holds that destination's new frames until the
old path has drained, so frames to one destination leave in the order in which they arrived.

The block is one hard macro named ``shortcut_engine`` in IHP SG13G2. It has one clock,
``clk_core``, at 155.52 MHz (6.430 ns), about 100,000 placed cells and 15 SRAMs, and it is built
flat. There are two revisions. The base revision is described here, and the ECO revision adds a
per-destination hold limit (see `ECO revision`_). Everything that you can see at the ports and
registers is specified in the Shortcut engine interface. This document describes the structure
behind it and derives the main sizes and margins.

Units
-----

Frames flow from west to east. Each MAC stream fans out to every header processor, and every
header processor feeds every egress scheduler and every hold-buffer bank. Both crossbars are
registered on both sides, so a wire that crosses the die has a whole cycle to do it.

=======================  ===========  ============================================================
Unit                     Count        Function and storage
=======================  ===========  ============================================================
``mac_ingress``          4            Skid register of 2 words, framing check, frame start to the
                                      dispatcher, ``mac_ready`` from a register
``frame_dispatcher``     1            Gives each new frame to the free header processor that has
                                      waited longest, the lower port first when two frames start
                                      together
``header_processor``     8 (4 to 10)  Captures the first 64 bytes, hashes the DMAC and IPv4
                                      destination, requests a lookup, rebuilds and realigns the
                                      header, and streams the frame to egress or to the hold
                                      buffer, or drops it. Ring of 16 words in flip-flops.
``lookup_engine``        1            Request queue in arrival order, LE-ARP, shortcut and VC table
                                      pipelines, flow counting, table writes. 7 SRAMs.
``ordering_controller``  1            Flush table of 24 entries in flip-flops, per-frame decision,
                                      markers, flush requests, release, flush timeout
``hold_buffer``          1            Parks frames per uplink bank, descriptor pool, releases queues
                                      in order. 8 two-port SRAMs.
``egress_scheduler``     4            Order FIFO of decisions, frame mux from the header processors
                                      and the hold bank, output register with its skid buffer
``control_unit``         1            Control packets, registers and counters, replies and
                                      requests, post-reset table clear
=======================  ===========  ============================================================

The SRAMs, clock gates and the reset synchronizer sit behind the wrappers ``sram_1p_256x64``,
``sram_1p_256x48``, ``sram_2p_256x32``, ``clock_gate`` and ``reset_synchronizer``.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which word 0 of a frame transfers at the MAC port. The table gives the
planned pipeline with no contention.

=====  =======================================================================================
Cycle  Step
=====  =======================================================================================
0      Word 0 enters the ingress register
1      Crossbar into the header processor's ring
5      Word 4, which completes the IPv4 destination, reaches the ring
6      Both hashes are computed
7      The lookup queue accepts the request
8      Cache address register (a request out of phase with the read slot waits here one cycle)
9      SRAM read of every way, data captured beside the macros
10     Way compare and path choice (shortcut, LE-ARP or BUS), result register
11     VC table read and ordering decision in parallel
12     Decision and VC entry reach the header processor, header rebuilt
13     Egress order FIFO and frame mux
14     Output register, first word at ``sar_data``
=====  =======================================================================================

The specification's bound is 16 cycles from word 0 at the MAC port to word 0 at the SAR port.
The planned figure is 14 cycles when the request meets a read slot at once, and 15 when it waits
one cycle for it. The remaining cycle may be spent on one more crossbar register if placement needs
it. A frame shorter than five words makes its request at its last word instead of word 4.

Lookup rate
~~~~~~~~~~~

Each cache and the VC table alternate a read slot and a write slot, so the lookup engine starts one
lookup every 2 cycles. That gives 155.52 / 2 = 77.76 million lookups a second. Four ports of
back-to-back minimum frames offer exactly as much, because a 60-byte or 64-byte frame occupies 8
words and 4 / 8 = 0.5 frames a cycle. The specification requires 59.5 Mframes/s, which is
59.5 / 155.52 = 0.383 frames a cycle, or 383 frames per 1000 cycles. The read slots left over,
1 - 0.383 / 0.5 = 23% of them, serve install and invalidate tokens and let the queue catch up after
a stall.

Every table has its own write slot, and a frame needs at most one write in any one table (a path-new
clear, a flow-count write-back or a counting allocation). The write slots therefore keep up with
the read slots, and installs take the slots that frames leave free.

Header processor count
~~~~~~~~~~~~~~~~~~~~~~

A header processor is free for a new frame once the last word of its previous frame has entered its
ring. For a minimum frame of 8 words it takes a new frame every 8 cycles, while an older frame
waits for its decision and another drains. N processors take N / 8 frames a cycle.

==========  ================  =========  ============================
Processors  Frames per cycle  Mframes/s  Against 59.5 Mframes/s
==========  ================  =========  ============================
3           0.375             58.3       short
4           0.5               77.8       meets, the smallest accepted
8           1.0               155.5      planned
10          1.25              194.4      the largest accepted
==========  ================  =========  ============================

Eight processors take twice the peak that four ports can offer, so a processor that waits behind a
busy uplink or a busy hold-buffer bank does not slow the ports. Ten is the upper end because the
processors are most of the cells, and more would not fit the outline below.

Ring depth
~~~~~~~~~~

Word k of a frame enters the ring in cycle k + 1, and the first word is read out in cycle 13, so
words 0 to 12 are in the ring when reading starts. From then on one word enters and one leaves each
cycle. An emulated-LAN frame grows by the 2-byte LEC ID, so output word k holds the last 2 bytes of
input word k - 1 and the first 6 of input word k. Input word k - 1 must therefore stay one cycle
longer.

=========================================================  =====
Part                                                       Words
=========================================================  =====
Words received before the first read (cycles 1 to 13)      13
Word kept for the 2-byte growth                            1
The two cycles between the planned 14 and the bound of 16  2
Ring depth                                                 16
=========================================================  =====

An LLC/SNAP frame shrinks by 6 bytes and needs no extra word. When the egress is blocked the ring
fills, and the ingress lowers ``mac_ready`` until there is room again.

Memories
--------

Both caches are set-associative. One CRC-16 of the key gives an 8-bit index, and all ways of a
cache are read at that index in one access. The memories are not reset. After reset the control
unit clears every entry of every table in 256 write slots (512 cycles), and ``mac_ready`` and
``ctrl_in_ready`` stay low until it is done.

================================  =====================================================
Table                             Macros
================================  =====================================================
LE-ARP cache, 4 ways              4 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
Shortcut cache, 2 ways            2 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
VC table                          1 x ``RM_IHPSG13_1P_256x48_c2_bm_bist``
Hold buffer, 4 banks of 256 x 64  8 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``, A writes, B reads
================================  =====================================================

.. list-table:: Cache and VC table entries
   :header-rows: 1
   :widths: 18 42 40

   * - Table
     - Fields, most significant first
     - Notes
   * - LE-ARP
     - MAC 48, VC index 8, age 6, valid 1, path-new 1
     - The age is written by the install and not used by the block
   * - Shortcut
     - IPv4 destination 32, VC index 8, flow count 16, valid 1, resolved 1, path-new 1,
       requested 1, spare 4
     - A valid entry that is not resolved is a counting entry and carries no path
   * - VC table
     - VPI 12, VCI 16, LEC ID 16, encapsulation 2, uplink 2
     -

An LE-ARP entry, or a resolved shortcut entry, is live when its valid bit is set. Path-new is set
by every install and tells the decision stage that the next frame on this path switches. It is
cleared again by a bit-masked write of its own field. The flow count and the requested bit are
written back in the same way. A write to a (table, index), such as an install, cancels every queued
masked write to it that comes from an earlier read. A read that follows a write to the same index in
the pipeline gets the written value by bypass.

Installs, invalidates and VC writes from the control unit travel through the lookup queue as tokens,
in order with frames. A token reads its (table, way, index) in a read slot, passes the decision
stage and writes in the write slot. A frame accepted before the token therefore sees the old entry,
and a frame accepted after it sees the new one.

The SRAM reads are captured by a flip-flop beside the macro's pins with no logic in between (see
`SRAM read margin`_). ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST pins are tied off in the
wrappers.

Flush table
~~~~~~~~~~~

The flush table has 24 entries in flip-flops. Each entry has a 2-bit state.

=======  ===================================================================================
State    Meaning
=======  ===================================================================================
FREE     Not allocated, matches no frame
NEW      Allocated by a switch or a fallback flush, markers travelling, request not yet sent
LIVE     Request sent, waiting for the flush response or the timeout
LEAVING  Response or timeout taken, release waiting for its conditions (see `Release`_)
=======  ===================================================================================

.. table:: Flush entry fields

   ================  ======  =======================================================================
   Field             Bits    Use
   ================  ======  =======================================================================
   state             2       FREE, NEW, LIVE, LEAVING
   generation        2       Incremented at every allocation and re-arm, carried by the request and
                             the response
   key kind, key     1 + 48  MAC, or IPv4 destination in the low 32 bits
   VC pending        1       Fallback flush whose VC is not known yet
   re-arm            1       Start a new fallback flush when the entry is released
   VC index          8       New VC, reported in the flush request
   VC fields         48      Uplink, VPI, VCI, encapsulation and LEC ID, copied from the VC table's
                             output
   held count        6       Frames decided for hold since allocation
   queue head, tail  6 + 6   Descriptors of the first and last held frame
   timeout           8       Ticks of 1024 cycles since the request left
   write done        1       The entry's own cache write is done and every earlier read has been
                             decided
   ================  ======  =======================================================================

That is 138 bits an entry and 3,312 flip-flops in the table. The VC fields are written in the cycle
after allocation and bypassed to a frame of the same key decided in that cycle. Every frame held
under the entry uses these fields and not its own lookup result. It is parked in bank ``uplink``,
rebuilt with the entry's VC and sent with the entry's descriptor.

Ordering loop
-------------

The decision stage takes at most one frame or token a cycle, in the order of the lookup queue, which
keeps every port's frames in arrival order. Because the lookup engine reads every second cycle,
decisions in fact come at most every second cycle. In one cycle the stage matches the frame against
every entry, chooses its action, updates the held count and queue tail of the matched or new entry,
and applies a release. The next frame sees all of it.

Matching
~~~~~~~~

The stage compares the frame's IPv4 destination with every IPv4-key entry and its DMAC with every
MAC-key entry. An IPv4-key match takes precedence, so frames to one IPv4 destination are never held
under two keys. A frame whose path is a resolved shortcut with path-new clear is compared with
IPv4-key entries only, because none of its destination's frames can be waiting under a MAC key.
Entries in state FREE match nothing.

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
     - Any order FIFO has fewer than 4 free places
     - Stall
   * - 2
     - Match
     - HOLD in the entry's queue. If the entry's VC is pending, this frame's own looked-up VC fills
       it.
   * - 3
     - Path is a shortcut with path-new set and the DMAC matches a MAC-key entry
     - HOLD in the MAC-key entry's queue. Path-new stays set, so there is no new switch.
   * - 4
     - Path-new set, no free descriptor
     - DROP, count. Nothing is allocated and path-new stays set.
   * - 5
     - Path-new set, no FREE entry
     - Stall until an entry is released
   * - 6
     - Path-new set
     - Switch. Allocate a FREE entry (NEW), put a marker in every order FIFO, HOLD the frame and
       queue the masked path-new clear.
   * - 7
     - Otherwise
     - FORWARD on the looked-up VC, ORDER_FRAME into that uplink's order FIFO

A HOLD becomes a DROP when no descriptor is free or the entry already holds 63 frames, the most
that its 6-bit count can record. ``OVERFLOW_DROPS`` counts it, and a pending VC stays pending.
Row 3 is a case of row 2 in which the switch is postponed. A switch allocates the entry by the key of
the chosen path, the IPv4 destination for a shortcut and the DMAC for an LE-ARP entry. The decision
does not need the uplink, since descriptors come from one shared pool. The new entry's VC fields,
including the uplink that selects the bank, come from the VC table in the next cycle.

Tokens
~~~~~~

=====================================================  =============================================
Token at the decision stage                            Action
=====================================================  =============================================
Install for key K while K has an entry                 Returned to the control unit's holding
                                                       register and replayed when K's entry is
                                                       released
Install over a live entry of another key M             Fallback flush for M, then the write
Install over a FREE, counting or same-key entry        The write, with path-new set
VC write                                               The write
Invalidate of a live entry of key K                    Fallback flush for K, then a write that frees
                                                       the entry
Invalidate of a counting or FREE entry                 The write only
Fallback flush that needs an entry while none is FREE  Stall until one is released
=====================================================  =============================================

A fallback flush for key K allocates an entry with VC pending, puts a marker in every order FIFO and
will send a flush request with the VC pending. If K already has an entry, that entry is marked
re-arm instead. The first frame that matches the new entry fills its VC fields from its own lookup,
which now falls back to LE-ARP or BUS. Later frames use the entry's fields. A counting shortcut
entry carries no path, so invalidating one frees it without a flush.

Markers and requests
~~~~~~~~~~~~~~~~~~~~

The flush request must not overtake frames that left the decision stage before the switch. At every
allocation a marker enters each of the four egress order FIFOs. A marker reaches its FIFO's head
only once every earlier frame in that FIFO has left through the output register, and the egress
scheduler then pulses ``marker_done``. Once all four markers are done, the request waits for the
control stream. The entry becomes LIVE when the request's last word has been sent, and its timeout
starts then. The request carries the entry number, the generation, the key and the new VC index.

Release
~~~~~~~

A matching flush response in state LIVE, or the timeout, moves the entry to LEAVING. A response
and a timeout in the same cycle count as a response. A response that names an entry in state FREE
or NEW, or another generation, is stale and is dropped. The entry is released in the first cycle in
which both of these hold:

* its own cache write (the path-new clear, or the freeing write of a fallback flush) is done, and
  every lookup read issued before that write has passed the decision stage, and
* its uplink's order FIFO takes no push from the decision stage in that cycle.

Each order FIFO takes at most one push a cycle. Since decisions come every second cycle at most,
a release waits one cycle at most for the second condition. A release puts one ORDER_RELEASE with
the queue head, the held count and the entry's VC descriptor into the order FIFO of the entry's
uplink, unless the queue is empty. A frame of the same key decided in the release cycle joins the
queue first and leaves with it. The entry then becomes FREE, and a parked install for its key is
replayed.

An entry marked re-arm is not freed. It takes a new generation, VC pending and state NEW, and its
new markers go into the order FIFOs in the cycles after the release. On the entry's uplink the marker
follows the release, so the new request leaves only after the released frames.

Loop timing
~~~~~~~~~~~

The path from the key match through the decision to the decision register closes in one cycle with
at least 0.6 ns of setup slack, which is reserved for the ECO (see `ECO reserve`_). The loop lies
between the lookup block and the hold buffer. Its cells are placed together, with white space left
around them for the ECO's cells.

Hold buffer
-----------

Bank u holds the frames whose VC leaves on uplink u, so a bank's read port feeds one egress
scheduler. A bank is two 256x32 macros side by side in width, 256 words of 64 bits, divided into 32
cells of 8 words. The cells of a frame are chained by a 5-bit next pointer per cell, kept in
flip-flops beside the bank. The first word of a frame's first cell holds its length in bytes and
its error flag, which keeps the descriptors small.

The 64 frame descriptors form one pool shared by the four banks. A descriptor holds the bank (2
bits), the first cell (5), the next descriptor of its queue (6) and the complete and dropped flags,
15 bits in all. The decision stage takes a descriptor for every held frame and links it to the tail
of its entry's queue. The header processor then writes the frame cell by cell.

A bank's write port takes one word a cycle. When several header processors have words for one bank,
they take turns word by word in the order of their decisions. Each frame has its own cells, so the
turns delay the processors but change no frame. If a bank runs out of cells during a frame, the frame
is marked dropped and complete, its cells are freed, and ``OVERFLOW_DROPS`` counts it. A held frame
leaves only once its descriptor is complete, so held frames are store-and-forward. A released queue
is read in order, dropped frames are skipped, and cells and descriptors return to their free lists
as they are read or skipped.

A 1514-byte frame without FCS grows to 1516 bytes on an emulated-LAN VC. With its length word that
is 191 words, or 24 of a bank's 32 cells.

Control unit
------------

The control unit parses control packets, holds the registers and counters, sends replies and
requests, and runs the post-reset clear. The host may have one table write unacknowledged. The
control unit keeps it until it is written, or parked in the holding register when its key is under
flush. A further table write is answered BUSY at once, so ``ctrl_in`` never waits behind a parked
install. Register accesses and flush responses always pass. The output is arbitrated by packet,
replies first, then flush requests, then flow-detected requests. The formats are given in the
Shortcut engine interface, section Control packets.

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
The SRAM clock pins are tapped early because the read path needs the time (see `SRAM read
margin`_), and the early clock also shortens the hold that the SRAMs' address and data pins need.
Those pins ask for up to 1.05 ns of hold at the slow corner, so hold buffers on them are expected.

Each header processor, each egress scheduler and the lookup pipeline has one clock gate, 13 in all
with 8 processors. The gate is ``sg13g2_slgcp_1`` behind ``clock_gate``, and its test enable is
``scan_en``. A gate's enable is timed to the gate's own clock pin, which is earlier in the tree
than the flip-flops it drives.

Reset and scan
--------------

``rst_core_n`` is active low. It is asserted asynchronously and released through the two-stage
``reset_synchronizer``. Every flip-flop has an asynchronous reset. In ``scan_mode`` the flip-flops'
reset comes straight from ``rst_core_n``. The reset tree is bounded to one period. What a reset does
at the ports, and its minimum length of 4 cycles, are given in the Shortcut engine interface,
section Reset.

Full scan uses ``sg13g2_sdfrbp_1``. There are 16 chains of equal length, stitched by location after
the first global placement. No chain ends on the first stage of the reset synchronizer. The chain
length is the flip-flop count over 16 and is set from the first synthesis. ``scan_en`` drives the
scan enables and the clock gates' test enables, and it gets its own buffer tree.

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
about 1.3 mm2. With the logic around it the cells are estimated at 2.17 mm2. The core is then
(2.17 + 1.40) / 0.62 = 5.76 mm2. At 1.6:1 the width is sqrt(5.76 x 1.6) = 3.04 mm and the height
1.90 mm, so the core is planned at about 3,030 x 1,900 um. The cell area, and with it the outline, is set from the first synthesis.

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

Every signal pin of these SRAMs is on the macro's bottom edge, so in R0 the pins face down and in
MX they face up. Each channel therefore has R0 macros above it and MX macros below it, and the
capture flip-flops sit in the channel beside the read pins. Macros keep R0 or MX and never take a
quarter turn.

===========  =======================================================================================
Group        Placement
===========  =======================================================================================
Caches       Two rows of three along the north edge, facing a 100 um channel. The LE-ARP ways lie
             over the header processor pool and the shortcut ways toward the centre. A row is 3 x
             784.48 = 2,353 um wide, and the pair with its channel is 337.6 um high.
Hold buffer  Two columns of four in the south-east. Each bank's two macros face each other across a
             90 um channel. The bottom row's pinless edge lies on the south halo, and a 220 um
             egress strip separates the buffer from the east edge. The macros and channels take 2 x
             702.83 = 1,406 um in width and 4 x 136.97 + 2 x 90 = 728 um in height.
VC table     Above the hold buffer in MX (pins up), next to the ordering controller and the egress
             strip
Halos        20 um around every macro
===========  =======================================================================================

Pins
~~~~

=====  ============================================  ===========  ==========================
Edge   Ports                                         Signal pins  Pitch
=====  ============================================  ===========  ==========================
West   ``mac_*``                                     288          about 6.6 um over 1,900 um
East   ``sar_*``                                     416          about 4.6 um over 1,900 um
North  ``ctrl_*``, east of the lookup rows           70           about 8 um over 550 um
South  ``clk_core``, ``rst_core_n``, ``scan_*``      36
=====  ============================================  ===========  ==========================

Power grid
~~~~~~~~~~

Signals use Metal1 to Metal5, and TopMetal2 belongs to the top. The grid has Metal1 rails along the
rows, Metal5 straps and TopMetal1 straps. The block's supply pins are on TopMetal1, where the top
reaches them from TopMetal2. Over each SRAM a macro grid of Metal5 straps crosses the macro's
Metal4 supply pins. The strap pitches are set in the power grid script and checked by the first IR
analysis.

The specification allows 3% static IR drop on each rail. In a hierarchy the drops of the levels
add, so this 3% is the block's share, measured from its own TopMetal1 pins. The top's grid from the
pads to those pins has a share of its own, and the chip's total is the sum. The block's figure is
set from the first power-grid run with the workload run's activity.

Margins
-------

SRAM read margin
~~~~~~~~~~~~~~~~

The read path runs from the SRAM's clock pin to the capture flip-flop beside its data pins, with no
logic between. The figures rest on the kit's abstract SRAM timing models at the slow corner
(1.08 V, 125 C), so they are estimates.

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

The clock-to-output time ranges over 5.15 to 5.46 ns for the 256x64 macros and over 5.26 to
5.57 ns for the others, depending on clock slew and load. Without the early clock the margin
would be 0.06 to 0.18 ns, which leaves nothing for wire. The placed timing of every SRAM read path
gives the real figure.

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
corner a NAND2 or AND2 with a typical load takes about 0.15 to 0.25 ns. The reserve of 0.6 ns
covers that gate and the wire to the white space where the ECO's cells are placed. A 24-to-1 select
of the held count followed by a 6-bit compare would take about 1.4 to 1.8 ns, so the ECO instead
compares each entry's own count against the limit, from registers, in parallel with the key match.
The base revision's timing report of that path gives its slack.

ECO revision
------------

After the netlist is frozen, the ECO defines bits 13:8 of ``ORDER_CONFIG`` as the hold limit, where
zero means no limit. It adds 24 compares, one for each entry's held count against the limit, and
ANDs each into its entry's hold decision. A frame to a destination whose count has reached the limit
is dropped and counted in ``OVERFLOW_DROPS``. The frozen RTL and scripts stay as they are, and the
change is a patch in ``eco/`` applied to a copy. The ECO script works on the routed database, keeps
the clock tree, moves or resizes at most 300 instances, hangs the six new flip-flops on existing
clock leaves and scan chains, and is proved equal to the patched RTL.

Verification
------------

The reference model in ``model/`` is cycle-exact at the ports and writes the cases in
``tests/cases/``. The testbench is self-checking, compares every port in every cycle, and keeps
its own scoreboard of order per destination. Its runs are smoke, workload, latency, flush,
overflow, backpressure, control, reset, errors and two random seeds. The workload run prints
``FIGURE frames_per_kcycle``, which must be at least 383. The latency run prints the worst
uncontended ``FIGURE latency_cycles``, which must be at most 16.

Two Murphi models check the flush protocol at two entries and two keys. The message model covers
table writes, BUSY replies, parking, markers, requests, responses, generations, timeouts,
fallback flushes and re-arm. The pipeline model covers the lookup and decision stages cycle by
cycle with the stalls and bypasses described above. The Design review table names the test or run
that covers each fault found in review.

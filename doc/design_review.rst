Design review
=============

The plan of the shortcut engine was reviewed twice before design work began, by reviewers who had
taken no part in it. The first review found faults R1 to R11 in ordinary operation, at limits and
errors, and in the budgets. The second review, made after the first fixes, found S1 to S6 in the
flush protocol and the stream handshakes. The protocol models then found P1 to P4 before the
ordering controller's RTL was written, and the first run of the RTL against the reference model and
the testbench found I1 to I3. The testbench's order case later found I4, and I5 to I10 were found
afterwards in the RTL of all three revisions. The plan's metal revision section was reviewed in one
reading before any of it was built, which found M1 to M4. Every fault below is fixed in the Shortcut engine specification and the
Shortcut engine interface. The last column names the bench run (``test=``), Murphi model or flow run
that covers the fault. A test or run that does not exist yet is marked planned.

.. csv-table::
   :header: "Case", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 33, 7, 30, 25

   "R1", "A header processor kept a frame from its first word in to its last word out, about 21 cycles for a 64-byte emulated-LAN frame. Eight processors then carried 59.2 Mframes/s, short of 59.5.", "high", "Each processor keeps up to three frames in a ring of 16 words and takes a new frame 9 cycles after the previous one started, for minimum frames. Four processors, the default, carry 69.1 Mframes/s.", "``test=workload`` at 4 processors, at least 383 frames per 1000 cycles, and the same run in the testbench built with 8 processors by ``tb/run.sh --processors 8``"
   "R2", "A switch in cycle 11 needed the new uplink to choose a bank, but the uplink comes from the VC table read in that same cycle, with about 0.5 ns left after its clock-to-output time.", "high", "The decision does not use the uplink. Descriptors come from one shared pool, and the entry's VC fields and uplink are written in the next cycle.", "``test=flush`` with frames of the same key right after a switch and with a frame held in the release cycle, and the ordering loop group of the layout's path report"
   "R3", "Old-path frames stalled behind a SAR uplink were still inside when the flush request left. The response could return first and the released frames overtook them.", "high", "A switch puts a marker in all four order FIFOs, and the request leaves only when every marker has passed, that is, when every earlier frame has transferred at its SAR port.", "``test=flush`` with ``sar_ready`` low on the old uplink, where the request leaves only after the stall, ``model/flush_messages.m``"
   "R4", "A flow-count write-back from a read made before a shortcut install landed after it and overwrote the install. A stale path-new clear could do the same.", "high", "Path-new clears and count updates write only their own bits. A decision makes at most one write in each table, the writes reach the SRAM in decision order, and every write is merged into the reads issued before it, so no write-back from an earlier read can land after a later install.", "``test=control``, a shortcut install while frames to the destination are in the lookup pipeline"
   "R5", "An install written between a frame's read and its decision was undone, because the frame switched from its stale copy to the old VC and the change was never flushed.", "high", "Installs and invalidates pass the decision stage as tokens, in order with frames, and the token's write is merged into later reads (this replaces the first fix, in which an install waited for lookups of its index).", "``model/flush_pipeline.m`` (token bypass), ``test=control`` with frames from 6 cycles before to 13 cycles after an install of their key, in all four LE-ARP ways and both shortcut ways"
   "R6", "An install for a key under flush waited in the control parser and blocked the flush response behind it, so the entry ended only by timeout.", "high", "The install is parked in one holding register and replayed at the release. Flush responses and register accesses pass it. See also S1.", "``test=control``, install then flush response for the same key, released by the response, and ``test=flush`` with the install parked in the release cycle and installs parked behind every odd entry, with all 24 entries in use from entry 9 on"
   "R7", "A late or repeated flush response, matched by entry number alone, released the entry's next user. A response to a free entry left a stale flag.", "high", "Each entry has a 2-bit generation, carried by request and response. A response to a free entry, to an entry whose request has not been sent, or with another generation is dropped and counted.", "``test=errors`` with late, repeated, free-entry and wrong-generation responses, ``model/flush_messages.m``"
   "R8", "A released queue began to send a long frame still being written. When the bank ran out of cells the frame was marked dropped, but its start had already left.", "high", "A descriptor is complete only once the frame's length word is being written or the frame is dropped, and a held frame leaves only when complete. The length word passes a register beside the memory pins and reaches the memory one cycle after the flag is set, one cycle before the first read.", "``test=overflow`` with a 1518-byte frame released while it is written, and ``test=control`` with one held under a fallback entry, ``model/flush_pipeline.m``"
   "R9", "The hold-buffer rows faced away from their channels, so no capture flip-flop could sit beside a read pin.", "high", "R0 above each channel and MX below it, with the bottom row's pinless edge on the south halo.", "``make check-floorplan``, macro orientation against the pin side and channel, and the SRAM read groups of the layout's path report"
   "R10", "About 17,000 flip-flop bits at 87 um2 left 0.3 mm2 inside 1.8 mm2 for the other 66,000 cells.", "medium", "Cells estimated at 2.17 mm2 and a core of about 3,030 x 1,900 um, set from the first synthesis. Descriptors kept small. The first trial synthesis gave 110,399 cells and 21,442 flip-flops at 4 processors.", "First synthesis cell count, floorplan check of 62% starting utilization"
   "R11", "The 0.6 ns ECO reserve could not hold a 24-to-1 select and a 6-bit compare, about 1.4 to 1.8 ns.", "medium", "The ECO compares each entry's own count from registers and ANDs it into that entry's bit of ``entry_room``, beside the key match. The key match is registered one cycle ahead of the decision, the IPv4-key and MAC-key matches are reduced apart so that the hit only chooses between the two results.", "First trial synthesis, 2.14 ns of slack on the key-match path. The flow's report of that path after placement and the clock tree, 0.65 ns after the tree in r12; the routed reserve at maximum RC is not met yet. The ECO sign-off (planned)"
   "S1", "An install was parked and the host sent a further table write. That write waited in the parser, the flush response behind it could not arrive, and with the timeout off the entry was never released.", "high", "One table write may be outstanding, until its ``ACK`` is queued. A further one is answered BUSY at once, so ``ctrl_in`` never waits behind a parked install.", "``test=control``, table writes right behind one another, ``model/flush_messages.m``"
   "S2", "Frames held under one entry used their own lookups. An overwrite during the flush sent part of the queue to another bank and VC, out of order.", "high", "The entry stores the VC table's output at allocation, or from its first held frame when the VC is pending, and every other matching frame takes bank, header and descriptor from it.", "``test=flush``, whose frames to a MAC overwritten in the LE-ARP cache during its flush leave on the entry's uplink and VC; a ``WRITE_VC`` during a flush is not tested yet"
   "S3", "With ``sar_ready`` registered before use, the output register sent a word in the cycle after the SAR lowered ready, and the word was lost.", "high", "``sar_ready`` and ``ctrl_out_ready`` drive the output registers' load enables directly, with a skid buffer of 2 words. See also I2.", "``test=backpressure``, port timing of ``sar_ready`` in the synthesis report (planned)"
   "S4", "An invalidate, or an install over another key, moved a destination's frames to BUS while its earlier frames were still queued on the old VC, so they left out of order.", "high", "Table writes travel as tokens. Losing a live path starts a fallback flush with the VC pending, and a key already under flush is re-armed.", "``model/flush_messages.m``, ``model/flush_pipeline.m``, ``test=control`` with an invalidate and its fallback flush"
   "S5", "While the router's MAC was under flush, a new shortcut switched its destination to an IPv4 key. That entry could be released first, and frames overtook those held under the MAC.", "high", "The decision matches both keys, the IPv4 key first. A frame on a new shortcut whose DMAC is under flush joins the MAC queue and the switch waits. P1 to P3 narrow this rule.", "``model/flush_pipeline.m``, ``test=flush``, with a first shortcut install while the router's MAC is under flush"
   "S6", "The held counts reached no output, so synthesis would remove the 144 count flip-flops that the ECO needs.", "medium", "``HELD_STATUS[0..23]`` returns each entry's valid bit, generation and held count.", "``test=overflow`` reading ``HELD_STATUS`` during a flush, and ``make check-held-counts``, which finds all 144 count flip-flops in the synthesized netlist"
   "P1", "K was on its resolved shortcut and its router's MAC M switched. A frame to K matched M's entry by its DMAC and was held on M's VC. M's response released it after the next frame to K had left on K's shortcut.", "high", "A frame on a shortcut whose path-new bit is clear is compared with IPv4-key entries only.", "``model/flush_pipeline.m`` with the rule turned off, ``test=flush`` with a frame on a settled shortcut while its DMAC switches"
   "P2", "K was on its resolved shortcut and M was switching. The host installed K again, which set path-new, so the next frame to K joined M's queue and left before the previous frame to K.", "high", "An install over a resolved shortcut of the same destination sets a new replaced bit, and the switch clears it with path-new. A frame on a replaced shortcut does not match MAC-key entries.", "``model/flush_pipeline.m`` with the rule turned off, ``test=flush`` with a settled shortcut installed again while its DMAC switches"
   "P3", "M's LE-ARP entry was invalidated, and its fallback entry waited with the VC pending. A frame to K on a new shortcut joined M's entry by its DMAC and filled the VC with K's shortcut, so the next frame to M left on that shortcut.", "high", "A frame on a shortcut does not match a MAC-key entry whose VC is pending.", "``model/flush_pipeline.m`` with the rule turned off, ``test=control`` with a frame on a new shortcut while its DMAC's fallback entry waits for its VC"
   "P4", "An old-path frame waited on a stalled uplink while a new switch's marker on another uplink had passed. A timeout counted from the allocation released the held frame before the request had even left, and it overtook the waiting frame.", "high", "The timeout counts ticks from the second cycle after the request's last word transfers on ``ctrl_out``, and a re-armed entry counts again from its new request.", "``model/flush_messages.m`` with the rule turned off, ``test=flush`` with a request held back across a tick and responses around the tick"
   "I1", "After the decision stage stalled, a lower-numbered header processor's newer request went into the lookup queue ahead of an older request of another processor, so two frames from one port left out of order.", "high", "The lookup queue takes requests in the order in which they became valid, lower processor first only within one cycle.", "``test=backpressure`` with the decisions stalled behind a full order FIFO, order check per port and destination in every run, and ``test=order`` for the related I4"
   "I2", "The SAR output register loaded only while ``sar_ready`` was high, so a SAR that waits for ``sar_valid`` before it raises ready, as the handshake allows, never received a word.", "high", "The SAR output register loads when ``sar_ready`` is high or ``sar_valid`` is low, as the ``ctrl_out`` register already did, so valid never waits for ready.", "``test=backpressure`` with ``sar_ready`` and ``ctrl_out_ready`` low while words wait"
   "I3", "A frame whose last input word held 7 or 8 bytes grew by one output word, and the word before that new eop word carried a nonzero ``sar_empty``.", "low", "``sar_empty`` is 0 on every word but the eop word.", "Every bench run, which compares ``sar_empty`` on every word, ``test=smoke`` and ``test=random``"
   "I4", "The decisions stalled while a header processor had two requests awaiting decisions. It took frame 56 from port 3 anyway and could not request it, while frame 57 of the same port and DMAC, on another processor, was requested first. Frame 57 left uplink 3 first, at cycle 1872 of the order case. With 8 processors the backpressure case lost order the same way at cycle 3591.", "high", "A processor reports its requests busy while it holds a frame whose request has not been accepted or waits for two decisions, and the dispatcher offers no frame to a busy processor. Every frame is then requested in the cycle after its word 4, so a port's requests become valid in its frame order. ``test=workload`` still gives 442 frames per 1000 cycles and ``test=latency`` 16 cycles.", "``test=order``, which stalls the decisions while short frames from every port reach processors that wait for decisions, ``test=backpressure`` with ``tb/run.sh --processors 8``, and the order check in every run"
   "I5", "A WRITE_VC frees the table-write slot at its compare. With the decisions stalled behind a full order FIFO, the host's next install entered the slot while the WRITE_VC waited for its decision, and that decision wrote the install into the cache without its eviction check and reported it written. The station that it overwrote got no fallback flush, so its next frame left on the BUS before an older frame that waited on the station's uplink.", "high", "The decision stage keeps a flag of its own that its token is a VC write, and such a decision writes no cache and reports no write. A cache token keeps the slot until its write.", "``test=paths``, with an install right after a WRITE_VC's ACK and, in a second round, a frame to the installed key between them"
   "I6", "A broadcast IPv4 frame to a destination under a shortcut switch was held under the IPv4-keyed entry and sent on the shortcut rebuilt for LLC/SNAP, and a later broadcast frame to it left first on its port's BUS.", "high", "A frame with a group DMAC is compared with no entry, IPv4-keyed or MAC-keyed, so it always leaves on its port's BUS.", "``test=paths``, with group frames around a shortcut switch and during the fallback flush of an installed multicast address"
   "I7", "A fallback entry kept one VC, set by the first frame held under it. Frames from other ports to the key joined it and were sent on that port's BUS or router, and a port's later frame, with no entry left to match after the release, took its own path and overtook its held frame.", "high", "A pending entry's VC belongs to the port whose frame fills it. A frame joins only an entry of no port or of its own port. A frame whose key is held only under another port's entry switches to its own path under an entry of its own, which sends its own flush request.", "``test=paths``, with fallback flushes of a station and of an IPv4 destination whose frames come from two ports with different paths while uplink 1 is held, ``model/flush_messages.m`` and ``model/flush_pipeline.m`` (owned VC)"
   "I8", "Port 0's frame Y to IPv4 destination D, on its router M's LE-ARP path, found D held only under port 1's fallback entry and M under flush, joined M's entry by its DMAC, and left when M's response came, before port 0's earlier frame X to D, which waited at a stalled uplink on D's removed shortcut.", "high", "A frame is compared with MAC-keyed entries only when no entry that it sees holds its IPv4 destination, another port's entry included. Y therefore switches under D behind X.", "``test=paths``, a frame on a settled shortcut at stalled uplink 2 while the shortcut is removed and its router's MAC is under flush; no protocol model reaches it, as the Protocol models document says"
   "I9", "Ports 0 and 1 sent to D after its shortcut was removed. Each port's frame found D held only under the other port's entry and allocated one of its own, so D always had an entry, and an install of D was replayed at every release and parked again behind the other port's entry until the ports stopped.", "high", "An entry that a conflict allocates keeps only its own port's frames in order. Frames of other ports neither match it nor switch for it, until it is marked to re-arm, so D's entries end when the flushes of its lost path end.", "``test=paths``, ports 0 and 1 sending to D every 80 cycles while its shortcut is removed and installed again, ``model/flush_messages.m`` (conflict entry hidden)"
   "I10", "Port 0's frame A to IPv4 destination D was held on its BUS under D's fallback entry, and port 2 then switched under A's DMAC M while D's entry was in use. D's entry was released while uplink 0 was stalled, so A entered the order FIFO behind the markers of M's entry, and port 0's next frame B to D, held under M's entry, left at M's response ahead of A. B overtook A in the same way when it found neither key in use after M's release, when A on a new shortcut waited under M's entry and B was held under the shortcut's fallback entry after an invalidate, and when another port's switch to A's new shortcut cleared path-new and B took the shortcut. An entry's request waited only for its own markers, and frames held under an entry of the other key kind enter an order FIFO only at that entry's release.", "high", "In the cycle after its allocation or re-arm an entry loads the set of entries of the other key kind in use, and each drops out at its next release. Once the set is empty and its own markers have passed, the entry puts second markers into every order FIFO, behind the frames that those entries released, and its request waits for them. An IPv4-keyed entry leaves out a MAC-keyed entry that loads in the same cycle, so no two entries wait for each other. The host must answer every request also while it waits to answer others. The table grows by 26 flip-flops an entry.", "``test=paths``, part ""two keys"", with these four cases. Before the fix each part failed the order check of the bench built with 10 header processors (cycles 16367, 17736, 18478 and 19638, each part run alone), and the reference model reported an order miss in each. Both Murphi models carry the wait as ``OTHER_KIND_WAIT``: without it the message model meets the first two cases and the pipeline model the third, and the fourth, which needs a second DMAC, lies outside both (Protocol models document)."
   "M1", "A flag of sop and release mode was 1 with no word: with the bank's word queue empty, ``held_sop`` still shows the old head slot's sop, so the output register loaded bit 0 = 1 with ``sar_valid`` low, and equivalence failed in every state with no chosen word.", "high", "The flag of the chosen word is ``held_take & held_valid & held_sop``. In the metal revision's netlist it is the bank's pop net, taken with the scheduler's chosen sop, which equals the bank's sop wherever a word is taken.", "``test=flush`` with a release waiting for the next frame's first words and bit 0 checked in every cycle, the planted fault ``m1/faults/held_flag_without_valid.patch`` (fails the bench), sign-off's faults check (3 of 3 in run r32, once the faults' copies took the built case files of over 1 MB that run r31's copies had lacked), sign-off's equiv and rtl of the metal revision and the equivalence checker's own proof of run r32's final netlist against the patched RTL (940 s; it fails on an inverted ``mac_ready[0]``)"
   "M2", "No registered read address exists, so a decode of the last data word broke equivalence after a WRITE_REG to 0x000 with data bits 11:2 set, and an AND into bit 1 gave 0x5CE0_0000.", "high", "The metal revision taps the netlist's select of address 0x000 and the reply register's load. Bit 1 becomes the old bit 1 OR (load AND select), bit 0 the old bit 0 AND NOT (load AND select), at the reply register's inputs, in five spare cells of one group.", "``test=control`` with the ID read and reads of another register after WRITE_REG to ``ID`` with data 0x0000_0FFC and 0xFFFF_FFFF, sign-off's equiv and rtl and the equivalence checker's own proof of the metal revision's final netlist in run r32"
   "M3", "The core reset tree's leaves carry 7 or 8 reset pins and fanout 8 is held on every net, so no leaf can take the new flip-flops.", "high", "Each uplink's three flag bits get a reset leaf of their own, a spare ``sg13g2_buf_4`` fed from the nearest level-2 net of the core reset tree with fewer than eight loads.", "``test=reset`` with a flagged sop word at the output in mid-frame, the planted fault ``m1/faults/output_flag_reset_lost.patch``; the metal revision's layout stage reports each leaf; sign-off's electrical (fanout) and slack (recovery, removal) checks of the metal revision passed in run r32"
   "M4", "The grid uses every layer from the Metal1 rails to TopMetal1, so a list of the grid's layers as unchanged fails by construction.", "high", "[frozen] ``layers`` lists only Via4, Metal5, TopVia1 and TopMetal1, which the change does not use. The supply nets and every other net are held as fixed special wiring while the changed nets are routed, and the splice fails if any of them differs from the base.", "``scripts/m1_wires.py splice`` (every other net, the components, pins and supply wiring compared with the base's DEF), ``make gds-layers`` (Metal1 to Metal4 and Via1 to Via3 differ, no base layer, run r32); sign-off's frozen, LVS and IR drop of the metal revision passed in run r32"

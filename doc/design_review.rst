Design review
=============

The plan of the shortcut engine was reviewed twice before design work began, by reviewers who had
taken no part in it. The first review found faults R1 to R11 in ordinary operation, at limits and
errors, and in the budgets. The second review, made after the first fixes, found S1 to S6 in the
flush protocol and the stream handshakes. Every fault below is fixed in the Shortcut engine
specification and the Shortcut engine interface. The last column names the bench run (``test=``),
Murphi model or flow run that covers the fault. A test or run that does not exist yet is marked
planned.

.. csv-table::
   :header: "Case", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 33, 7, 30, 25

   "R1", "A header processor kept a frame from its first word in to its last word out, about 21 cycles for a 64-byte emulated-LAN frame. Eight processors then carried 59.2 Mframes/s, short of 59.5.", "high", "Each processor keeps up to three frames in a ring of 16 words and takes a new frame once the last word of the previous one is in, every 8 cycles for minimum frames.", "``test=workload``, at least 383 frames per 1000 cycles, and a build with 4 processors (planned)"
   "R2", "A switch in cycle 11 needed the new uplink to choose a bank, but the uplink comes from the VC table read in that same cycle, with about 0.5 ns left after its clock-to-output time.", "high", "The decision does not use the uplink. Descriptors come from one shared pool, and the entry's VC fields and uplink are written in the next cycle.", "Placement timing report of the decision stage (planned), ``test=flush`` with a frame of the same key right after a switch (planned)"
   "R3", "Old-path frames stalled behind a SAR uplink were still inside when the flush request left. The response could return first and the released frames overtook them.", "high", "A switch puts a marker in all four order FIFOs, and the request leaves only when every marker has reached its output register.", "``test=flush`` with ``sar_ready`` low on the old uplink (planned)"
   "R4", "A flow-count write-back from a read made before a shortcut install landed after it and overwrote the install. A stale path-new clear could do the same.", "high", "Path-new clears and count write-backs write only their own bits. A write to an index cancels queued masked writes to it from earlier reads.", "``test=control``, a shortcut install while frames to the destination are in the lookup pipeline (planned)"
   "R5", "An install written between a frame's read and its decision was undone, because the frame switched from its stale copy to the old VC and the change was never flushed.", "high", "Installs and invalidates pass the decision stage as tokens, in order with frames (this replaces the first fix, in which an install waited for lookups of its index).", "``model/flush_messages.m``, pipeline model (planned), ``test=flush`` racing an install against frames of its key (planned)"
   "R6", "An install for a key under flush waited in the control parser and blocked the flush response behind it, so the entry ended only by timeout.", "high", "The install is parked in one holding register and replayed at the release. Flush responses and register accesses pass it. See also S1.", "``test=control``, install then flush response for the same key, released by the response (planned)"
   "R7", "A late or repeated flush response, matched by entry number alone, released the entry's next user. A response to a free entry left a stale flag.", "high", "Each entry has a 2-bit generation, carried by request and response. A response to a free entry or another generation is dropped and counted.", "``test=errors`` with late, repeated and free-entry responses (planned), ``model/flush_messages.m``"
   "R8", "A released queue began to send a long frame still being written. When the bank ran out of cells the frame was marked dropped, but its start had already left.", "high", "A descriptor is complete only at the frame's end or drop, and a held frame leaves only when complete.", "``test=overflow`` with a 1518-byte frame released while it is written (planned)"
   "R9", "The hold-buffer rows faced away from their channels, so no capture flip-flop could sit beside a read pin.", "high", "R0 above each channel and MX below it, with the bottom row's pinless edge on the south halo.", "Floorplan check of macro orientation, placement timing of every SRAM read (planned)"
   "R10", "About 17,000 flip-flop bits at 87 um2 left 0.3 mm2 inside 1.8 mm2 for the other 66,000 cells.", "medium", "Cells estimated at 2.17 mm2 and a core of about 3,030 x 1,900 um, set from the first synthesis. Descriptors kept small.", "First synthesis area report, floorplan check of 62% utilization (planned)"
   "R11", "The 0.6 ns ECO reserve could not hold a 24-to-1 select and a 6-bit compare, about 1.4 to 1.8 ns.", "medium", "The ECO compares each entry's own count from registers and ANDs it into that entry's hold decision, one gate level.", "Synthesis and placement timing report of the key-match path, ECO sign-off (planned)"
   "S1", "An install was parked and the host sent a further table write. That write waited in the parser, the flush response behind it could not arrive, and with the timeout off the entry was never released.", "high", "One table write may be outstanding. Every table write gets an ``ACK`` when written, and a further one is answered BUSY at once, so ``ctrl_in`` never waits behind a parked install.", "``test=control``, a table write while one is parked (planned), ``model/flush_messages.m``"
   "S2", "Frames held under one entry used their own lookups. An overwrite during the flush sent part of the queue to another bank and VC, out of order.", "high", "The entry stores the VC table's output at allocation, and every matching frame takes bank, header and descriptor from it.", "``test=flush`` with a ``WRITE_VC`` and an overwrite during a flush (planned)"
   "S3", "With ``sar_ready`` registered before use, the output register sent a word in the cycle after the SAR lowered ready, and the word was lost.", "high", "``sar_ready`` and ``ctrl_out_ready`` drive the output registers' load enables directly, with a small skid buffer.", "``test=backpressure`` (planned), port timing of ``sar_ready`` in the synthesis report (planned)"
   "S4", "An invalidate, or an install over another key, moved a destination's frames to BUS while its earlier frames were still queued on the old VC, so they left out of order.", "high", "Table writes travel as tokens. Losing a live path starts a fallback flush with the VC pending, and a key already under flush is re-armed.", "``model/flush_messages.m``, pipeline model (planned), ``test=flush`` (planned)"
   "S5", "While the router's MAC was under flush, a new shortcut switched its destination to an IPv4 key. That entry could be released first, and frames overtook those held under the MAC.", "high", "The decision matches both keys, the IPv4 key first. A frame on a new shortcut whose DMAC is under flush joins the MAC queue and the switch waits.", "``test=flush`` with a shortcut install while the router's MAC is under flush (planned)"
   "S6", "The held counts reached no output, so synthesis would remove the 144 count flip-flops that the ECO needs.", "medium", "``HELD_STATUS[0..23]`` returns each entry's valid bit, generation and held count.", "``test=control`` reading ``HELD_STATUS`` during a flush (planned), first synthesis flip-flop count (planned)"

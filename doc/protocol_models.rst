Protocol models
===============

The ordering controller keeps the frames to one destination in order while
their path moves from one VC to another. Two Murphi models check that flush
protocol before the controller's RTL is written. The first model holds the
messages (frames, installs, invalidates, flush requests and responses with
their generation, timeouts, holds, releases and drops), and a message that
arrives in a state that does not expect it is an error. The second model holds
the lookup and decision pipeline cycle by cycle, with its tables and only the
stalls and bypasses that the plan states. Both are checked by rumur at the
smallest size at which requests collide.

Running the models
------------------

You run both models with ``make model``, or with
``make -f model/model.mk model`` from the top of the repository. The target
generates each verifier, compiles it with ``-O2 -mcx16``, runs it with a limit
of 300 s and prints ``PASS`` or the counterexample trace. A run that does not
finish within the limit fails.

``make model-faults`` turns each rule under test off alone and requires the
verifier to find the counterexample that the rule removes. Each model names
these rules as constants near its top, and ``true`` is the adopted rule.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``MODEL_BUILD``
     - ``build/model``
     - generated C, verifiers and logs
   * - ``MODEL_THREADS``
     - 2
     - threads of each verifier
   * - ``MODEL_TIME_LIMIT``
     - 300
     - seconds before a run counts as failed

Message model
-------------

``model/flush_messages.m`` decides a frame in one step, so lookup and decision
are atomic here. Keys A and B are MAC keys that share one LE-ARP slot, so an
install of one evicts the other and starts a fallback flush for it. Key D is
an IPv4 destination whose frames carry DMAC A. Its shortcut starts resolved on
VC3 and can only be invalidated, which starts a fallback flush for D. A frame
to D takes the shortcut while it is live, else A's LE-ARP path, else its
port's BUS VC. It joins an entry of D that it sees, and otherwise, off the
shortcut, an entry of A, as the ordering controller does. Frames come from
ports 0 and 1 in turn, and each port's BUS VC lies on an uplink of its own.
The host sends table writes with a tag and waits for the reply, may send one
more write while a write is outstanding, answers every flush request, and may
repeat one old flush response. Control packets travel over channels one
message deep in each direction, and each uplink takes the head of its egress
order FIFO whenever it likes.

The tables start in one of three ways: the LE-ARP slot empty, A live on VC1,
or D's shortcut live with the slot empty. The first two starts have frames
and table writes to A and B, the third to A and D. From the start with A
live, the two table writes can remove A's path and then install A again,
which parks behind the fallback entry. From the second and third starts no
entry times out and the host repeats no response, which keeps the run within
the time limit.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - flush entries
     - 2, generation of 2 bits
   * - keys and VCs
     - A and B in one LE-ARP slot, D on its shortcut, VCs BUS0, VC2 and VC3 on uplink 0, BUS1 and VC1 on uplink 1
   * - uplinks
     - 2, each with an egress order FIFO of 4
   * - frames
     - 3, to A or B (to A or D from the third start) in any order, from ports 0, 1 and 0
   * - table writes
     - 2 (install or invalidate of A or B, invalidate of D), one of them may arrive while the other is outstanding
   * - descriptors
     - 3
   * - start of the tables
     - LE-ARP slot empty, A live on VC1, or D's shortcut live on VC3
   * - timeouts and repeated responses
     - 1 each from the empty start, none from the other two

Pipeline model
--------------

``model/flush_pipeline.m`` advances the whole block by one clock cycle per
rule. Frames to K are IPv4 frames to destination K with DMAC M, and frames to
M are other frames to DMAC M. M's path is its LE-ARP slot (VC_M on uplink 1),
K's path is its shortcut slot (VC_K on uplink 0). Frame 0 comes from port 1
and the others from port 0, and each port's BUS VC (BUS0 or BUS1) lies on the
uplink of its number. The
model starts from every combination of the two slots being absent, live, or
live with path-new set.

.. list-table::
   :header-rows: 1

   * - Cycle (relative)
     - Step in the model
   * - odd
     - the head of the request queue enters the read stage if the compare stage will be free, so reads fall in even cycles
   * - read + 1
     - data captured
   * - read + 2, or a later even cycle
     - way compare and path choice, once the decision stage is empty, with written values, the queued path-new clears and the token's queued write bypassed
   * - next odd cycle
     - decision: flush table match, hold, switch, forward or drop, markers, queue tail, and a stalled decision is tried again two cycles later
   * - same cycle
     - release of any entry whose conditions hold, after the decision of that cycle joined, then the awaited entries of each entry allocated or re-armed in the cycle
   * - odd
     - write slot: path-new clears first, then the token's write

The stages follow the lookup engine's registers. A lookup holds one register
from its read to its compare, the compare takes place only in an even cycle
in which the decision stage is empty, and a read starts only when the compare
stage will be free. The path is therefore chosen after the decision of the
item ahead, and the choice merges that decision's path-new clear, which still
waits for its write slot, as the compare merges the write waiting for its slot
and the write done in the last slot. If that merge is taken out, the model
with ``OTHER_KIND_WAIT`` off and the order check set aside finds at three
descriptors a second switch of M without a new install. M's path is new and
K's shortcut is invalidated. Port 1's frame to K fills K's fallback entry with
VC_M, port 0's frame to M switches under the second entry, and port 0's next
frame to K, compared in the cycle after that switch, keeps path-new set. It
waits for an entry for its conflict switch under K until both entries are
released, then switches M a second time. The compare in the RTL sees the
clear, so that frame is forwarded on VC_M, and the assertion comes from the
model's path read, not from the design. With the wait on, M's entry stays
until that frame joins it, and the model without the merge finds no error.

The token of a release reaches its order FIFO one cycle ahead of the frame or
markers of a decision made in the same cycle, and the model pushes them in
that order within its one rule for the cycle. An entry allocated in the cycle
of another entry's release therefore puts its markers behind the released
frames, and it does not wait for that entry.

The model holds these tables: the LE-ARP and shortcut slots with valid,
path-new and the new replaced bit, the queued path-new clears and token write,
the flush table (valid, generation, key, VC or VC pending, markers out,
response and timeout flags, clear written, reads still before the decision,
fallback, re-arm, owner and conflict flag, awaited entries, second markers
owed), the hold queues with one shared pool of 3 descriptors, two egress order
FIFOs of 5 with forwarded frames, markers and release tokens, two header
processors of two frames each that output or write their frames in decision
order, and the control unit's holding register. A held frame is written by its
header processor before its descriptor is complete. The stalls are the
decision stage waiting for a free flush entry, a release waiting for its
path-new clear and earlier reads, an egress FIFO waiting for its header
processor, and a release token waiting for a complete frame.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - flush entries
     - 2
   * - destinations
     - K and M
   * - frames
     - 3, dispatched to the two header processors in turn
   * - descriptors
     - 3
   * - table writes
     - 1 (install or invalidate of M or K)
   * - timeouts
     - 1
   * - ready of each uplink
     - free in every cycle

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Check
   * - order
     - both
     - frames to one destination leave in arrival order, and dropped frames may be missing
   * - ownership
     - both
     - one valid flush entry per key for each port, and the frames under a port's entry come from that port
   * - ownership
     - message
     - held frames belong to their entry's key, and frames to D also to A's entries
   * - ownership
     - pipeline
     - frames to M are held only under M, and with the other kind's wait a port's frame to K held under another entry than its earlier frame to K belongs to an entry that waits for the earlier frame's entry
   * - data
     - both
     - no frame leaves on the path that a fallback flush removed once that flush's request has gone out, until a new install of its key, and held frames are never released without a VC
   * - data
     - pipeline
     - a frame to M never leaves on K's shortcut, and a held frame leaves only when complete
   * - messages
     - both
     - a marker reaches the output only for an entry that waits for it
   * - messages
     - message
     - a flush response with the current generation never arrives before its request, and the host never receives a reply it does not wait for or a request twice
   * - switches
     - pipeline
     - a key switches again only after a new install of it
   * - deadlock
     - both
     - from every reachable state the block can drain (a liveness property)
   * - progress
     - message
     - while an install waits after it has parked, its key takes a new entry only by a conflict switch beside an entry that held the key when the install first parked

Rumur checks a liveness property as a state that can be reached from every
reachable state. A parked install that two ports keep replaying does not
break such a property, because the ports can always stop sending, and the
model's frames run out anyway. The message model therefore checks the
condition that bounds the wait. The entries that held the key when the
install parked end within the flush timeout, the conflict entries beside them
end within one more timeout, and no other entry of the key can start, so the
install is then written.

Cover properties confirm that the runs reach a parked install, a BUSY reply,
a re-armed entry, a filled fallback entry, a release by timeout, a frame to K
held under M, a release that waits for earlier reads, and both entries in use.
In the message model covers also confirm one key under entries of both ports,
an install parked beside a conflict entry, a frame to D held under A's entry,
and an entry that owes second markers. The pipeline model has no cover
of one key under two ports' entries or of owed second markers, because its
one-entry table of the rule under test cannot reach them, and a cover that is
not reached ends the run before the liveness check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - flush_messages
     - 5,037,681
     - 16,257,667
     - 187 s
     - no error
   * - flush_pipeline
     - 496,558
     - 4,066,888
     - 101 s
     - no error

The times depend on the load of the machine, and the two models ran side by
side. Three descriptors reach the cases of the wait for the other key kind
that the models can hold, at about the states of two. Larger sizes run past
the limit. With 4 frames the message model searched 19.6 million states in
300 s without reaching its liveness check, so it stays at 3 frames and
one-deep channels. The pipeline model with 4 frames found no error in
2,200,888 states in 489 s, and with 2 table writes no error in 4,682,421
states in 1,114 s, so it stays at 3 frames and 1 table write.

Counterexamples and the rules that remove them
----------------------------------------------

Each counterexample below came from the model with the rule turned off, and
``make model-faults`` finds it again. The rules marked new were not in the
plan, and the Shortcut engine specification and interface now state them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Counterexample without it
   * - markers before the request (design review R3)
     - A frame to B waits on its uplink when a table write makes B's path change. Without markers the flush request goes out at once, and the waiting frame leaves on the old path after the request, so the host may drain that path too early.
   * - new: the flush timeout starts when the request has gone out
     - Two frames to A are forwarded on BUS and the second waits on stalled uplink 0. A is installed on VC1, the next frame to A switches, and its marker on uplink 1 leaves. A timeout counted from allocation releases the held frame on uplink 1 before the marker on uplink 0 is out, and it overtakes the waiting frame.
   * - generation check on responses (design review R7)
     - An entry is released by timeout and reallocated with the next generation for a new switch of A. The host's answer to the first request then arrives. Matched by entry number alone it releases the new switch while its old-path frame still waits on the other uplink.
   * - an install for a key with a flush entry is parked until the entry is released (design review R6)
     - A is live on VC1, and the host invalidates it, which starts a fallback flush of A with the VC pending. The host installs A on VC1 again, and the install is written at once. The next frame to A fills the fallback entry with VC1 from its own lookup, the fallback request tells the host that VC1 is free of A's frames, and the frame is then released onto VC1. A search on several threads can meet first a second case, in which the written install's path-new bit makes port 0's frame switch under a new entry beside port 1's conflict entry.
   * - new: a frame on a resolved shortcut does not match MAC-key entries
     - K is on its resolved shortcut and M switches to a new LE-ARP VC. A frame to K matches M's entry by its DMAC and is held on VC_M. M's response releases it, the next frame to K is forwarded on VC_K (uplink 0), and it leaves while the held frame still waits on uplink 1.
   * - new: a shortcut installed over a resolved shortcut of the same key is marked replaced, and a replaced shortcut does not match MAC-key entries
     - K is on its resolved shortcut and M is switching. The host installs K again, which sets path-new. The next frame to K has a shortcut with path-new set, so the rule for IPv4 and DMAC matching puts it into M's queue on VC_M, and it leaves before the previous frame to K that waits on uplink 0.
   * - new: a frame on a shortcut does not join a MAC-key entry whose VC is pending
     - M's LE-ARP entry is invalidated, which starts a fallback flush for M with the VC pending, and K has a new shortcut with path-new set. A frame to K joins M's entry by its DMAC and fills the pending VC from its own lookup, VC_K. The next frame to M is held there and leaves on K's shortcut.
   * - new: a filled fallback entry belongs to the port whose frame filled it, and another port's frame switches under an entry of its own
     - The path of A is removed, and a frame from port 1 fills the fallback entry with BUS1 on uplink 1. A frame from port 0 joins the entry, is released onto uplink 1 and leaves on port 1's BUS. The check of the entries' ports fails first, and without it the frame leaving on BUS1 does. In the RTL the next frame from port 0 then takes BUS0 on uplink 0 and overtakes it while uplink 1 is held.
   * - new: an entry that a conflict switch allocates is not seen by the frames of other ports until it is marked to re-arm
     - A is live on VC1, and the host installs B, which removes A's path. A frame from port 0 fills A's fallback entry with BUS0, and the host's install of A parks behind it. A frame from port 1 switches under an entry of its own with BUS1. The response releases port 0's entry, and the install is replayed and parks behind port 1's entry. Port 0's next frame then switches again beside port 1's entry, which is newer than the park. Frames that keep coming from both ports keep A under flush, and the install is never written.
   * - held frames are store-and-forward (design review R8)
     - The shortcut of K is invalidated, and the next frame to K is held under the fallback entry. The response releases the queue while the header processor is still writing the frame, and the release token reads it before it is complete.
   * - the token's queued write is bypassed to later reads (design review R5)
     - The shortcut of K is invalidated. The frame right behind the token reads the shortcut before the token's write, joins the fallback entry, fills its VC with VC_K, and leaves on VC_K after the fallback flush request.
   * - new: an entry that is allocated or re-armed waits for the entries of the other key kind in use then, and for second markers behind their releases (``OTHER_KIND_WAIT``)
     - Message model: D's shortcut is invalidated, and port 0's frame to D fills D's fallback entry with BUS0. A is installed on VC1, and port 1's frame to A switches under a second entry. D's entry is released while uplink 0 still holds port 0's frame, and port 0's next frame to D finds no entry of D, takes A's path and joins A's entry. A's response releases it on uplink 1, and it leaves first. If A's entry is released first, the next frame finds neither key and is forwarded on VC1, and it overtakes in the same way. Pipeline model: port 1's frame to M switches under a new entry, and port 0's frame to K on K's new shortcut joins it by its DMAC. An invalidate of K starts a fallback entry, port 0's next frame to K fills it with VC_M, K's response comes first, and that frame leaves ahead of the one held under M.
   * - at least three flush entries
     - With one entry, K switches and a frame to M with path-new set follows close behind. That frame was read before K's path-new clear was written and needs an entry for its own switch, so the decision stage stalls. K's entry waits for that read to pass the decision stage, and neither can move.

The last case cannot occur in the 24-entry table. An entry waits only for the
reads that were in flight when its clear was written. Reads come at most every
second cycle, so no more than two entries can wait for a stalled decision,
and the others release normally.

A port's frames to one IPv4 destination can be held under its IPv4-keyed
entry and under the entry of their DMAC, one after the other, but never under
two entries of one kind. An entry that is allocated or re-armed therefore
waits for the entries of the other key kind that are in use at that time.
Each of them drops out at its next release, a re-arm included, and the entry
then puts second markers into every egress order FIFO behind the tokens of
those releases. Its request goes once its markers are out, no awaited entry
is left and no second markers are owed. An IPv4-keyed entry leaves out a
MAC-keyed entry that loads its set in the same cycle, and that entry waits for
it instead, so no two entries wait for each other. In the message model an
allocation and a re-arm never fall in one step, so only the pipeline model
has that case. The order holds as long as a port's frames to one IPv4
destination carry one DMAC while they take no shortcut.

The rule mends four cases in which a port's later frame to an IPv4
destination leaves before an earlier one held under the other key. The
message model at three descriptors reaches two of them: the later frame held
under the DMAC's entry, as above, and the later frame forwarded after that
entry's release. The pipeline model at three descriptors reaches the third,
with the earlier frame held under M's entry on K's new shortcut and the later
one under K's fallback entry. In the fourth, another port's frame to the
destination with another DMAC switches to the destination's new shortcut and
clears path-new, and the later frame then takes the shortcut. That case needs
a second DMAC and four frames. The pipeline model's frames to K all carry
DMAC M, so neither model reaches it, and the testbench's paths case covers
all four.

Choices made in the models
--------------------------

These points were open in the plan. The models fix them as follows, and the
Shortcut engine specification and interface now state them.

- A marker counts as out when it reaches the head of its egress order FIFO,
  that is, when every frame before it on that uplink has been transferred.
- The flush timeout counts from the cycle the request is sent. A re-armed
  entry counts again from its new request. The RTL counts the ticks from the
  second cycle after the request's last word transfers.
- The host may retire a path only when the fallback flush request (VC pending)
  for its key has arrived, because held frames still leave on the old VC up to
  that point. Frames held by a re-armed entry before its release leave on the
  entry's old VC.
- A frame that fills a pending VC takes the VC of its own path, so a frame to
  an IPv4 destination fills an IPv4-key entry with its LE-ARP or BUS VC. The
  entry then belongs to that frame's port, and a re-arm keeps it so. A frame
  from another port switches under an entry of its own (a conflict switch),
  so one key has at most one entry for each port, and an eviction re-arms all
  of them.
- An entry that a conflict switch allocates keeps only its own port's frames
  in order. Frames of other ports neither join it nor switch for it, as if it
  were not there. Once it is marked to re-arm it stands for the lost path, and
  every port sees it as any other entry.
- A frame whose IPv4 destination is held under an entry that it sees (its own
  port's, one of no port, or another port's entry that no conflict switch
  allocated) is not compared with MAC-key entries. If only another port's
  entry holds the destination, the frame makes a conflict switch under the
  destination.
- The shortcut entry gets a replaced bit from its spare bits. An install over
  a resolved entry of the same IPv4 key sets it, and the path-new clear clears
  both bits with one masked write.
- A held frame leaves on the VC stored in its entry, so the VC table is read
  only for the switching frame.

Two adopted rules never changed a result of the pipeline model. Without
parking an install for a key under flush it still finds no error, because its
one table write cannot both start a flush and install the key again, and only
the cover of a parked install is not reached. Without the release condition on
the path-new clear and the earlier reads it also passes, because the fastest
flush round trip is longer than the three cycles between a read and its
decision. The ordering controller leaves the release condition out, because
every cache write, the path-new clear included, is merged into the reads
issued before it. The pipeline model with ``RELEASE_AFTER_CLEAR`` set to false
finds no error in 490,653 states. Without the condition an entry never waits
for earlier reads, so the deadlock of the one-entry table above does not
arise.

The pipeline model also holds the rule on conflict entries
(``CONFLICT_ENTRY_HIDDEN``) and the rule that a frame whose IPv4 destination
is held under an entry that it sees is not compared with MAC-key entries
(``HELD_IPV4_IGNORES_MAC``). Turning either off changes no result there
(496,558 and 496,466 states). The fault of the first needs two table writes
and a frame of the other port between two frames of one port, which the
pipeline model's one table write and ports 1, 0 and 0 do not give, and the
message model shows it.

Neither model shows the fault of the second rule, which the message model
holds without a constant for D and A. The fault needs a switch of M, a frame
of port 0 to K that waits at a held uplink, a frame of port 1 that fills K's
fallback entry, and port 0's next frame to K, which joins M's entry and leaves
first on M's uplink. These are four frames. In the pipeline model the two
header processors take frames in turn, so the waiting frame and the one that
overtakes it share a processor unless the first is held and released, and
that takes a fourth descriptor. Four frames run past the limit (see Results),
so the models stay at three frames and three descriptors, and the testbench's
paths case covers this rule.

What the models leave out
-------------------------

- Flow counting. Without count write-backs a frame queues at most one write,
  so the write slot never holds a backlog. With count write-backs a frame
  could queue two writes, and a path-new clear from a read after an install
  must then not be written before that install, or path-new stays set and the
  key switches again. The RTL rules this out, because a decision makes at most
  one write in each table and the writes reach the SRAM in decision order.
- VC table writes. A VC that is rewritten while frames use it can reorder
  frames, and the host must not do that.
- Frames with a group DMAC. They match no flush entry and always take their
  port's BUS VC.
- Frames of several words, hold-buffer cells and drops during a frame. A frame
  is one step at the output, and a drop happens only for lack of a descriptor.
- The full size. The models have 2 entries, 2 uplinks, 2 header processors,
  3 descriptors and 2 or 3 keys against 24 entries, 4 uplinks, 4 header
  processors, 64 descriptors and 1,280 cache entries. Generations never wrap
  within the budgets of the runs.
- Free choice of ports. The port of a frame follows from its number, in the
  message model ports 0, 1 and 0 and in the pipeline model ports 1, 0 and 0,
  which keeps the state count near that of one port and leaves two frames of
  one port behind a frame of the other.
- A second DMAC for one IPv4 destination, which the fourth case of the wait
  for the other key kind needs, and shortcut installs in the message model.
- Register access, packet framing on the control stream, reset, and the hold
  limit of the ECO.

ECO revision
------------

The ECO revision's copy of the pipeline model, made by ``eco/protocol_model.patch``, adds the hold
limit. The limit starts at 0 (none), and in any one cycle the host may write it to 1. The write
takes effect at the clock edge, so the decisions of later cycles use it, as the register does. A
frame that matches an entry whose queue already holds as many frames as the limit is dropped, and
it takes no descriptor and fills no pending VC. A frame that allocates an entry always finds it
empty. Run it with ``make eco-model``, and its rules under test with ``make eco-model-faults``. The
message model is the same in both revisions.

The write in any cycle doubles the states. With one timeout as well, the model took 315 s for
1,096,895 states, past the limit of 300 s, so the ECO copy sets ``TIMEOUTS`` to 0. A timeout
releases an entry in the same way as a response, and the base revision's models check timeouts.

The verifier tries every input of the cycle rule in every state, first in its search and then again
on one thread when it proves that the block can drain from every state. These tries took most of
the time, more than the cycles themselves, so the ECO copy gives the rule fewer of them:

- An event is one number for none, a response to an entry, or a timeout of an entry. There are no
  timeout numbers while ``TIMEOUTS`` is 0, so the rule has 360 inputs in place of 720.
- Ready high is offered to an uplink only where a frame can leave on it in that cycle, because
  elsewhere it gives the same next state as ready low (``ready_matters``). From an empty order FIFO
  that takes a frame decided in that cycle, which is an odd one, or a release. A run of the rule
  with every input reaches the same 446,163 states with 4,895,764 rules fired. If you change the
  egress step or the cycles of the decision, change ``ready_matters`` with it. A state count that
  falls shows that it no longer matches.
- The narrow inputs are the outer parameters of the rule, which the verifier writes less often.
- The ECO copy's make file passes ``RUMUR_FLAGS`` (``--pack-state off``) to the generator, which
  keeps each state's trace link unpacked.

The states, the properties and the result are those of the model before these changes, and only
the duplicate ready inputs are gone from the rules fired. With frames from two ports and flush
entries owned by a port, the ECO copy gives the figures below.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - flush_pipeline, ECO revision
     - 446,163
     - 2,611,408
     - 77 s
     - no error

The order, ownership, data and deadlock properties above hold unchanged. The covers confirm that a
frame is refused at the limit and that the limit is written below a count already held.

.. list-table::
   :header-rows: 1

   * - Rule
     - Counterexample without it
   * - a frame refused by the limit is dropped (``LIMIT_DROPS``)
     - K's shortcut is new, and the first frame to K switches and is held under K. The host writes
       limit 1, and the second frame to K is refused. Forwarded on VC_K, it leaves on uplink 0
       while the first frame still waits for the response, so it overtakes that frame.

The ECO copy's verifier also finds every counterexample of the base revision's rules. With every
rule under test turned off in turn, ``make eco-model-faults`` gives each expected counterexample,
the wait for the other key kind included.

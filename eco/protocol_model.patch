diff --git a/model/flush_pipeline.m b/model/flush_pipeline.m
index 158c8e5..2336b99 100644
--- a/model/flush_pipeline.m
+++ b/model/flush_pipeline.m
@@ -14,7 +14,9 @@ const
   PROCESSOR_FRAMES: 2;
   FRAMES: 3;
   HOST_OPS: 1;
-  TIMEOUTS: 1;
+  -- No timeouts beside the hold limit's write, which doubles the states. A timeout releases an entry as a
+  -- response does, and the base model checks both.
+  TIMEOUTS: 0;
   DESCRIPTORS: 3;
   REQUEST_DEPTH: 3;
   FIFO_DEPTH: 5;
@@ -31,6 +33,7 @@ const
   HELD_IPV4_IGNORES_MAC: true;
   CONFLICT_ENTRY_HIDDEN: true;
   OTHER_KIND_WAIT: true;
+  LIMIT_DROPS: true;
 
 type
   EntryId: 0..ENTRIES-1;
@@ -51,6 +54,8 @@ type
   WriteState: enum { NO_WRITE, IN_FLIGHT, PARKED, REPLAY };
   Arrival: enum { NO_FRAME, FRAME_K, FRAME_M };
   Event: enum { NO_EVENT, RESPONSE, TIMEOUT };
+  -- 0 for none, 1 to ENTRIES a response, and above that a timeout, so no timeout is offered while TIMEOUTS is 0
+  EventNumber: 0..ENTRIES * (1 + TIMEOUTS);
 
   Slot: record
     valid: boolean;
@@ -181,6 +186,9 @@ var
   host_ops_left: 0..HOST_OPS;
   timeouts_left: 0..TIMEOUTS;
 
+  -- Hold limit, 0 for none, which the host sets to 1 once in any cycle
+  hold_limit: 0..1;
+
   -- observers
   next_frame: FrameCount;
   last_sent: array [Port] of array [Dest] of -1..FRAMES-1;
@@ -488,11 +496,28 @@ end;
 
 -- Hold a frame in an entry, filling a pending VC from the frame's own path
 procedure hold(f: FrameId; e: EntryId; vc: Vc);
+var item: FifoItem;
 begin
   if free_descriptors = 0 then
     frame[f].state := DROPPED;
     return;
   end;
+
+  -- Refuse a frame once the entry holds as many as the limit
+  if hold_limit > 0 & flush[e].queue.count >= hold_limit then
+    if LIMIT_DROPS then
+      frame[f].state := DROPPED;
+    else
+      undefine item;
+      item.kind := FORWARD;
+      item.frame := f;
+      item.vc := vc;
+      fifo_push(uplink_of(vc), item);
+      frame[f].state := FORWARDED;
+      frame[f].vc := vc;
+    end;
+    return;
+  end;
   if flush[e].vc_pending then
     flush[e].vc_pending := false;
     flush[e].vc := vc;
@@ -772,7 +797,7 @@ end;
 
 -- Clock cycle
 procedure cycle(arrival: Arrival; op: Op; event: Event; event_entry: EntryId;
-                ready0: boolean; ready1: boolean);
+                ready0: boolean; ready1: boolean; limit_write: boolean);
 var item: Item;
     item_out: FifoItem;
     decided: boolean;
@@ -1018,6 +1043,11 @@ begin
     next_frame := next_frame + 1;
   end;
 
+  -- The limit register takes a write at the clock edge, for the decisions from the next cycle on
+  if limit_write then
+    hold_limit := 1;
+  end;
+
   odd_cycle := !odd_cycle;
 end;
 
@@ -1090,6 +1120,7 @@ ruleset m_valid: boolean; m_new: boolean; k_valid: boolean; k_new: boolean do
     undefine write_op;
     host_ops_left := HOST_OPS;
     timeouts_left := TIMEOUTS;
+    hold_limit := 0;
     next_frame := 0;
     for d: Dest do
       for q: Port do
@@ -1101,19 +1132,64 @@ ruleset m_valid: boolean; m_new: boolean; k_valid: boolean; k_new: boolean do
   end;
 end;
 
-ruleset arrival: Arrival; op: Op; event: Event; event_entry: EntryId;
-        ready0: boolean; ready1: boolean do
+-- Decode an event number
+function event_kind(event: EventNumber): Event;
+begin
+  if event = 0 then
+    return NO_EVENT;
+  elsif event <= ENTRIES then
+    return RESPONSE;
+  end;
+  return TIMEOUT;
+end;
+
+function event_entry(event: EventNumber): EntryId;
+begin
+  if event = 0 then
+    return 0;
+  end;
+  return (event - 1) % ENTRIES;
+end;
+
+-- Offer ready high only where a frame can leave on the uplink in this cycle, because elsewhere it gives the
+-- same next state as ready low. A frame sent on uplink 0 can bring uplink 1's frame to the head of its
+-- header processor in the same cycle, so uplink 1 is offered it for every forwarded frame.
+function ready_matters(u: Uplink): boolean;
+var f: FrameId;
+begin
+  if fifo[u].count > 0 then
+    switch fifo[u].items[0].kind
+    case MARKER:
+      return false;
+    case FORWARD:
+      f := fifo[u].items[0].frame;
+      return u = 1 | processor[frame[f].processor].frames[0] = f;
+    case RELEASE:
+      f := fifo[u].items[0].released.frames[0];
+      return frame[f].state = WRITTEN | (!STORE_AND_FORWARD & frame[f].state != DROPPED);
+    end;
+  end;
+  return (odd_cycle & decision_stage.full & decision_stage.item.kind = FRAME_ITEM)
+    | exists e: EntryId do flush[e].valid & (flush[e].responded | flush[e].timed_out) end;
+end;
+
+-- The verifier tries every input for every state and writes the inner parameters most often, so the narrow
+-- ones go first
+ruleset limit_write: boolean; ready1: boolean; ready0: boolean;
+        arrival: Arrival; event: EventNumber; op: Op do
   rule "cycle"
     (arrival != NO_FRAME -> (next_frame < FRAMES & request_count < REQUEST_DEPTH - 1
                                & processor[next_frame % PROCESSORS].count < PROCESSOR_FRAMES))
     & (op != NO_OP -> (write_state = NO_WRITE & host_ops_left > 0 & request_count < REQUEST_DEPTH - 1))
-    & (event = NO_EVENT -> event_entry = 0)
-    & (event = RESPONSE -> (flush[event_entry].valid & flush[event_entry].host_open))
-    & (event = TIMEOUT -> (flush[event_entry].valid & flush[event_entry].phase = REQUESTED
-                           & !flush[event_entry].timed_out & timeouts_left > 0))
+    & ((event > 0 & event <= ENTRIES) -> (flush[event - 1].valid & flush[event - 1].host_open))
+    & (event > ENTRIES -> (event <= 2 * ENTRIES & timeouts_left > 0 & flush[event - ENTRIES - 1].valid
+                           & flush[event - ENTRIES - 1].phase = REQUESTED & !flush[event - ENTRIES - 1].timed_out))
+    & (limit_write -> hold_limit = 0)
+    & (ready0 -> ready_matters(0))
+    & (ready1 -> ready_matters(1))
   ==>
   begin
-    cycle(arrival, op, event, event_entry, ready0, ready1);
+    cycle(arrival, op, event_kind(event), event_entry(event), ready0, ready1, limit_write);
   end;
 end;
 
@@ -1160,3 +1236,7 @@ cover "K frame held under M" exists e: EntryId do flush[e].valid & flush[e].key
 cover "fallback entry filled" exists e: EntryId do flush[e].valid & flush[e].fallback & !flush[e].vc_pending end;
 cover "release waits for reads" exists e: EntryId do flush[e].valid & flush[e].responded & flush[e].reads_before > 0 end;
 cover "two entries in use" forall e: EntryId do flush[e].valid end;
+cover "frame refused at the hold limit" exists f: FrameId do f < next_frame & frame[f].state = DROPPED end
+  & free_descriptors > 0 & hold_limit > 0;
+cover "hold limit under a held count" exists e: EntryId do flush[e].valid & flush[e].queue.count > hold_limit
+  & hold_limit > 0 end;
diff --git a/model/model.mk b/model/model.mk
index 239b7b7..4b50dc5 100644
--- a/model/model.mk
+++ b/model/model.mk
@@ -5,6 +5,8 @@ MODEL_BUILD ?= build/model
 MODEL_THREADS ?= 2
 MODEL_TIME_LIMIT ?= 300
 RUMUR ?= rumur
+# Keep each state's trace link unpacked, which is faster and costs little memory at these sizes
+RUMUR_FLAGS ?= --pack-state off
 MODEL_CC ?= cc
 MODEL_CFLAGS ?= -O2 -mcx16 -std=gnu11
 MODEL_LIBS ?= -lpthread
@@ -27,6 +29,7 @@ MODEL_FAULTS := \
   flush_pipeline.TOKEN_BYPASS \
   flush_pipeline.OWNED_VC \
   flush_pipeline.OTHER_KIND_WAIT \
+  flush_pipeline.LIMIT_DROPS \
   flush_pipeline.ENTRIES
 
 # A search on several threads can meet either of two counterexamples of the markers rule or of the
@@ -45,6 +48,7 @@ expect.flush_pipeline.STORE_AND_FORWARD := left before it was complete
 expect.flush_pipeline.TOKEN_BYPASS := after the fallback flush request
 expect.flush_pipeline.OWNED_VC := come from its port
 expect.flush_pipeline.OTHER_KIND_WAIT := left out of arrival order
+expect.flush_pipeline.LIMIT_DROPS := left out of arrival order
 expect.flush_pipeline.ENTRIES := the block can drain. violated
 
 # A table of one entry shows the deadlock that three or more entries avoid
@@ -60,7 +64,7 @@ model-faults: $(MODEL_FAULTS:%=model-fault-%)
 define model_run
 	@mkdir -p $(MODEL_BUILD)
 	@echo "model $(1): generating the verifier"
-	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$(1).c $(2)
+	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(2)
 	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c $(MODEL_LIBS)
 	@echo "model $(1): checking, limit $(MODEL_TIME_LIMIT) s"
 	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \

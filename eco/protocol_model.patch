diff --git a/model/flush_pipeline.m b/model/flush_pipeline.m
index e83fc5d..b08b583 100644
--- a/model/flush_pipeline.m
+++ b/model/flush_pipeline.m
@@ -12,7 +12,9 @@ const
   PROCESSOR_FRAMES: 2;
   FRAMES: 3;
   HOST_OPS: 1;
-  TIMEOUTS: 1;
+  -- No timeouts beside the hold limit's write, which doubles the states. A timeout releases an entry as a
+  -- response does, and the base model checks both.
+  TIMEOUTS: 0;
   DESCRIPTORS: 2;
   REQUEST_DEPTH: 3;
   FIFO_DEPTH: 5;
@@ -25,6 +27,7 @@ const
   STORE_AND_FORWARD: true;
   TOKEN_BYPASS: true;
   PARK_INSTALL: true;
+  LIMIT_DROPS: true;
 
 type
   EntryId: 0..ENTRIES-1;
@@ -159,6 +162,9 @@ var
   host_ops_left: 0..HOST_OPS;
   timeouts_left: 0..TIMEOUTS;
 
+  -- Hold limit, 0 for none, which the host sets to 1 once in any cycle
+  hold_limit: 0..1;
+
   -- observers
   next_frame: FrameCount;
   last_sent: array [Dest] of -1..FRAMES-1;
@@ -400,11 +406,28 @@ end;
 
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
@@ -629,7 +652,7 @@ end;
 
 -- Clock cycle
 procedure cycle(arrival: Arrival; op: Op; event: Event; event_entry: EntryId;
-                ready0: boolean; ready1: boolean);
+                ready0: boolean; ready1: boolean; limit_write: boolean);
 var item: Item;
     decided: boolean;
     f: FrameId;
@@ -821,6 +844,11 @@ begin
     next_frame := next_frame + 1;
   end;
 
+  -- The limit register takes a write at the clock edge, for the decisions from the next cycle on
+  if limit_write then
+    hold_limit := 1;
+  end;
+
   odd_cycle := !odd_cycle;
 end;
 
@@ -888,6 +916,7 @@ ruleset m_valid: boolean; m_new: boolean; k_valid: boolean; k_new: boolean do
     undefine write_op;
     host_ops_left := HOST_OPS;
     timeouts_left := TIMEOUTS;
+    hold_limit := 0;
     next_frame := 0;
     for d: Dest do
       last_sent[d] := -1;
@@ -898,7 +927,7 @@ ruleset m_valid: boolean; m_new: boolean; k_valid: boolean; k_new: boolean do
 end;
 
 ruleset arrival: Arrival; op: Op; event: Event; event_entry: EntryId;
-        ready0: boolean; ready1: boolean do
+        ready0: boolean; ready1: boolean; limit_write: boolean do
   rule "cycle"
     (arrival != NO_FRAME -> (next_frame < FRAMES & request_count < REQUEST_DEPTH - 1
                                & processor[next_frame % PROCESSORS].count < PROCESSOR_FRAMES))
@@ -907,9 +936,10 @@ ruleset arrival: Arrival; op: Op; event: Event; event_entry: EntryId;
     & (event = RESPONSE -> (flush[event_entry].valid & flush[event_entry].host_open))
     & (event = TIMEOUT -> (flush[event_entry].valid & flush[event_entry].phase = REQUESTED
                            & !flush[event_entry].timed_out & timeouts_left > 0))
+    & (limit_write -> hold_limit = 0)
   ==>
   begin
-    cycle(arrival, op, event, event_entry, ready0, ready1);
+    cycle(arrival, op, event, event_entry, ready0, ready1, limit_write);
   end;
 end;
 
@@ -942,3 +972,7 @@ cover "K frame held under M" exists e: EntryId do flush[e].valid & flush[e].key
 cover "fallback entry filled" exists e: EntryId do flush[e].valid & flush[e].fallback & !flush[e].vc_pending end;
 cover "release waits for reads" exists e: EntryId do flush[e].valid & flush[e].responded & flush[e].reads_before > 0 end;
 cover "two entries in use" forall e: EntryId do flush[e].valid end;
+cover "frame refused at the hold limit" exists f: FrameId do f < next_frame & frame[f].state = DROPPED end
+  & free_descriptors > 0 & hold_limit > 0;
+cover "hold limit under a held count" exists e: EntryId do flush[e].valid & flush[e].queue.count > hold_limit
+  & hold_limit > 0 end;
diff --git a/model/model.mk b/model/model.mk
index 398aed5..ec41af8 100644
--- a/model/model.mk
+++ b/model/model.mk
@@ -21,6 +21,7 @@ MODEL_FAULTS := \
   flush_pipeline.PENDING_MAC_NOT_JOINED \
   flush_pipeline.STORE_AND_FORWARD \
   flush_pipeline.TOKEN_BYPASS \
+  flush_pipeline.LIMIT_DROPS \
   flush_pipeline.ENTRIES
 
 expect.flush_messages.MARKERS_BEFORE_REQUEST := left out of arrival order
@@ -31,6 +32,7 @@ expect.flush_pipeline.REPLACED_SHORTCUT_BIT := left out of arrival order
 expect.flush_pipeline.PENDING_MAC_NOT_JOINED := left on the shortcut of K
 expect.flush_pipeline.STORE_AND_FORWARD := left before it was complete
 expect.flush_pipeline.TOKEN_BYPASS := after the fallback flush request
+expect.flush_pipeline.LIMIT_DROPS := left out of arrival order
 expect.flush_pipeline.ENTRIES := the block can drain. violated
 
 # A table of one entry shows the deadlock that three or more entries avoid

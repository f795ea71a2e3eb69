diff --git a/rtl/control_registers.sv b/rtl/control_registers.sv
index b6d7d49..69e9a33 100644
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -16,6 +16,7 @@ module control_registers
   output logic [7:0]  bus_vc [PORTS],
   output logic [15:0] flow_threshold,
   output logic [7:0]  timeout_limit,
+  output logic [5:0]  hold_limit,
 
   // Status
   input  logic        tables_ready,
@@ -64,6 +65,7 @@ module control_registers
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       timeout_limit <= 8'h10;
+      hold_limit <= '0;
       flow_threshold <= 16'h0008;
       for (int p = 0; p < PORTS; p++) begin
         bus_vc[p] <= '0;
@@ -71,6 +73,7 @@ module control_registers
     end else if (write) begin
       if (word == 10'h002) begin
         timeout_limit <= write_data[7:0];
+        hold_limit <= write_data[13:8];
       end
       if (word == 10'h003) begin
         flow_threshold <= write_data[15:0];
@@ -155,7 +158,7 @@ module control_registers
     case (word)
       10'h000: read_data = IDENTITY;
       10'h001: read_data = {29'h0, write_parked, write_busy, tables_ready};
-      10'h002: read_data = {24'h0, timeout_limit};
+      10'h002: read_data = {18'h0, hold_limit, timeout_limit};
       10'h003: read_data = {16'h0, flow_threshold};
       10'h018: read_data = overflow_drops;
       10'h019: read_data = error_frames;
diff --git a/rtl/control_unit.sv b/rtl/control_unit.sv
index dc36ca9..03597ef 100644
--- a/rtl/control_unit.sv
+++ b/rtl/control_unit.sv
@@ -26,6 +26,7 @@ module control_unit
   output logic [7:0]  bus_vc [PORTS],
   output logic [15:0] flow_threshold,
   output logic [7:0]  timeout_limit,
+  output logic [5:0]  hold_limit,
 
   // Table write token
   output logic        token_valid,
@@ -211,6 +212,7 @@ module control_unit
     .bus_vc(bus_vc),
     .flow_threshold(flow_threshold),
     .timeout_limit(timeout_limit),
+    .hold_limit(hold_limit),
     .tables_ready(tables_ready),
     .write_busy(write_busy),
     .write_parked(write_parked),
diff --git a/rtl/ordering_controller.sv b/rtl/ordering_controller.sv
index 5f173ac..7129b5c 100644
--- a/rtl/ordering_controller.sv
+++ b/rtl/ordering_controller.sv
@@ -52,6 +52,7 @@ module ordering_controller
 
   // Control unit
   input  logic [7:0]  timeout_limit,
+  input  logic [5:0]  hold_limit,
   output logic        token_park,
   output logic [4:0]  park_entry,
   output logic        entry_release,
@@ -105,6 +106,7 @@ module ordering_controller
   logic [ENTRIES-1:0] rearm;
   logic [ENTRIES-1:0] by_timeout;
   logic [ENTRIES-1:0] count_full;
+  logic [ENTRIES-1:0] limit_reached;
   logic [1:0]  generation [ENTRIES];
   logic        kind [ENTRIES];
   logic [47:0] key [ENTRIES];
@@ -336,10 +338,19 @@ module ordering_controller
   assign held_tail = primary_tail | (secondary_chosen ? secondary_tail : '0);
   assign held_empty = primary_empty || (secondary_chosen && secondary_empty);
 
+  // Compare each entry's own held count with the hold limit
+  // The compares work from registers beside the key match, so the limit adds no select of the matched
+  // entry's count to the decision path. A limit of 0 sets no bound.
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      limit_reached[e] = hold_limit != 6'd0 && count[e] >= hold_limit;
+    end
+  end
+
   // Decide per entry whether it takes one more frame
   // Every rule that can refuse a matching frame goes into entry_room. The two keys are reduced apart, so
   // that the IPv4-key hit selects only between the two reductions.
-  assign entry_room = ~count_full;
+  assign entry_room = ~count_full & ~limit_reached;
   assign primary_take = primary_match & entry_room;
   assign secondary_take = secondary_match & entry_room;
   assign entry_hold = primary_take | (secondary_chosen ? secondary_take : '0);
diff --git a/rtl/shortcut_engine.sv b/rtl/shortcut_engine.sv
index b7bc0f6..1ef3108 100644
--- a/rtl/shortcut_engine.sv
+++ b/rtl/shortcut_engine.sv
@@ -328,6 +328,7 @@ module shortcut_engine #(
   logic [7:0]        bus_vc [PORTS];
   logic [15:0]       flow_threshold;
   logic [7:0]        timeout_limit;
+  logic [5:0]        hold_limit;
 
   // Table write token
   logic              token_valid;
@@ -486,6 +487,7 @@ module shortcut_engine #(
     .descriptor_link_tail(descriptor_link_tail),
     .descriptor_link_next(descriptor_link_next),
     .timeout_limit(timeout_limit),
+    .hold_limit(hold_limit),
     .token_park(token_park),
     .park_entry(park_entry),
     .entry_release(entry_release),
@@ -529,6 +531,7 @@ module shortcut_engine #(
     .bus_vc(bus_vc),
     .flow_threshold(flow_threshold),
     .timeout_limit(timeout_limit),
+    .hold_limit(hold_limit),
     .token_valid(token_valid),
     .token_vc_write(token_vc_write),
     .token_install(token_install),

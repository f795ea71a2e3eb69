diff --git a/tb/shortcut_engine_tb.sv b/tb/shortcut_engine_tb.sv
index 8c8119c..b42c8f8 100644
--- a/tb/shortcut_engine_tb.sv
+++ b/tb/shortcut_engine_tb.sv
@@ -234,6 +234,7 @@ module shortcut_engine_tb;
   // Run settings
   string test_name;
   string case_name;
+  string case_folder;
   int seed;
   real period_ns;
 
@@ -936,7 +937,7 @@ module shortcut_engine_tb;
     bit [11:0] address;
     address = {byte_address[11:2], 2'b00};
     if (address == 12'h008) begin
-      order_config = {24'd0, data[7:0]};
+      order_config = {18'd0, data[13:0]};
     end else if (address == 12'h00C) begin
       flow_config = {16'd0, data[15:0]};
     end else if (address >= 12'h010 && address <= 12'h01C) begin
@@ -1714,8 +1715,8 @@ module shortcut_engine_tb;
     string expected_path;
     int file;
     int expected_count;
-    input_path = {"tests/cases/", case_name, ".in.hex"};
-    expected_path = {"tests/cases/", case_name, ".out.hex"};
+    input_path = {case_folder, "/", case_name, ".in.hex"};
+    expected_path = {case_folder, "/", case_name, ".out.hex"};
     file = $fopen(input_path, "r");
     if (file == 0) begin
       $display("ERROR: cannot read %s", input_path);
@@ -1780,9 +1781,9 @@ module shortcut_engine_tb;
     real input_delay;
     real sample_margin;
 
-    // Hold the design in reset with quiet inputs
+    // Start with quiet inputs and the reset released
     clk_core = 1'b0;
-    rst_core_n = 1'b0;
+    rst_core_n = 1'b1;
     mac_valid = '0;
     mac_sop = '0;
     mac_eop = '0;
@@ -1806,9 +1807,11 @@ module shortcut_engine_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    case_folder = "tests/cases";
+    void'($value$plusargs("cases=%s", case_folder));
     case_name = test_name == "random" ? $sformatf("random_seed%0d", seed) : test_name;
     load_case();
-    $display("Bench test=%s: %0d cycles from tests/cases/%s at %.3f ns", test_name, line_count, case_name,
+    $display("Bench test=%s: %0d cycles from %s/%s at %.3f ns", test_name, line_count, case_folder, case_name,
              period_ns);
     if (!EXACT_CASE) begin
       prepare_replay();
@@ -1831,6 +1834,18 @@ module shortcut_engine_tb;
     half_period = period_ns / 2.0;
     input_delay = period_ns / 5.0;
     sample_margin = period_ns / 10.0;
+
+    // Run three cycles with the reset released, then assert it
+    // From a random start the synchronizer can be low from time 0, and a reset net that falls at time 0 is not
+    // an edge to the simulator. A flip-flop on a gated clock that stays off during the reset would then keep
+    // its start value. After these cycles the reset's fall reaches every flip-flop as an edge.
+    repeat (3) begin
+      #(half_period);
+      clk_core = 1'b1;
+      #(half_period);
+      clk_core = 1'b0;
+    end
+    rst_core_n = 1'b0;
     #(half_period);
     for (int cycle = 0; cycle < line_count; cycle++) begin
       clk_core = 1'b1;

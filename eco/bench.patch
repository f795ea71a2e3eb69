diff --git a/tb/shortcut_engine_tb.sv b/tb/shortcut_engine_tb.sv
index 19839be..b42c8f8 100644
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

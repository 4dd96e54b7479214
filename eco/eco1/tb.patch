diff -ru a/tb/bfw_engine_tb.sv b/tb/bfw_engine_tb.sv
--- a/tb/bfw_engine_tb.sv
+++ b/tb/bfw_engine_tb.sv
@@ -35,7 +35,7 @@
   localparam logic [11:0] ADDR_ID = 12'h00C;
   localparam logic [31:0] CONFIG_FIELDS = 32'h0000_3F73;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_2042;
-  localparam logic [31:0] ID_VALUE = 32'h4246_5701;
+  localparam logic [31:0] ID_VALUE = 32'h4246_5702;
 
   // PORTS
   logic clk = 1'b0;
@@ -71,6 +71,7 @@
 
   // RUN SETTINGS
   string test_name = "";
+  string case_root = "tests/cases/";     // from cases, for a copy of the cases elsewhere
   int unsigned seed = 1;
   real base_period = 0.889;      // from period_ns
   real clk_period = 0.889;
@@ -261,7 +262,7 @@
   endfunction
 
   task automatic load_case(string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {case_root, name, "/"};
     int beat = 0;
     int entry = 1;
     if (expected.size() != 0 || rx_active) fail($sformatf("case %s loaded while reports are still due", name));
@@ -1315,6 +1316,7 @@
         end
       join
     end
+    if (name == "random2") held_rounds();
     end_run();
   endtask
 
@@ -2303,6 +2305,50 @@
     end_run();
   endtask
 
+  // The report port is held across three one-group UEs, so that the first report waits at the port, the second
+  // UE waits to write its beat 1 and the third projects and searches meanwhile. The first rounds hold until all
+  // three are long done, and the others release at points spread over the latency of one UE.
+  localparam int HELD_UES = 3;
+  localparam int HELD_LONG = 3;                // rounds held for UE_BOUND cycles after the last beat
+  localparam int HELD_STEPS = 6;               // rounds released within the latency
+
+  // Runs at the end of random2, after that case's reports are all checked.
+  task automatic held_rounds();
+    longint unsigned latency;
+    int ue = 0;
+    ready_mode = READY_ON;
+    wait_reports();
+    load_case("held_report");
+    for (int i = 0; i < ue_count; i++) begin
+      logic [31:0] config_word = ue_config(i);
+      int previous = (i + ue_count - 1) % ue_count;
+      if (config_word[13:8] != 6'd1 || ue_malformed(i))
+        bad_vectors($sformatf("UE %0d must be well formed with G = 1", i));
+      if (rpt_mem[ue_first_report[i] + 1][56:24] == rpt_mem[ue_first_report[previous] + 1][56:24])
+        bad_vectors($sformatf("UEs %0d and %0d must differ in their group sums", previous, i));
+    end
+
+    // latency of one UE with the port open
+    configure(0);
+    send_ue(0);
+    wait_reports();
+    latency = rpt_done_cycle[$] - srs_closed_cycle[$];
+
+    for (int round = 0; round < HELD_LONG + HELD_STEPS; round++) begin
+      int hold = round < HELD_LONG ? UE_BOUND : int'(latency) * (round - HELD_LONG) / (HELD_STEPS - 1);
+      wait_reports();
+      ready_mode = READY_OFF;
+      for (int i = 0; i < HELD_UES; i++) begin
+        configure(ue);
+        send_ue(ue);
+        ue = (ue + 1) % ue_count;
+      end
+      if (verbose) $display("reports released %0d clk cycles after the last beat, latency %0d", hold, latency);
+      repeat (hold) @(posedge clk);
+      ready_mode = READY_ON;
+    end
+  endtask
+
   // CLOCK PHASES
   string phase_text = "";
 
@@ -2341,6 +2387,7 @@
     foreach (test_name[i]) seed = seed * 31 + test_name[i];
     void'($value$plusargs("seed=%d", seed));
     if (!$value$plusargs("period_ns=%f", base_period)) base_period = 0.889;
+    if ($value$plusargs("cases=%s", case_root)) case_root = {case_root, "/"};
     verbose = $test$plusargs("verbose");
     short_error_reset = $test$plusargs("short_error_reset");
     void'($urandom(seed));

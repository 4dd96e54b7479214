diff -ru a/rtl/bfw_apb_regs.sv b/rtl/bfw_apb_regs.sv
--- a/rtl/bfw_apb_regs.sv
+++ b/rtl/bfw_apb_regs.sv
@@ -29,7 +29,7 @@
   output logic        err_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4246_5701;
+  localparam logic [31:0] ID_VALUE = 32'h4246_5702;
 
   // SYNCHRONIZERS
   logic cfg_ack_sync;
diff -ru a/rtl/bfw_engine.sv b/rtl/bfw_engine.sv
--- a/rtl/bfw_engine.sv
+++ b/rtl/bfw_engine.sv
@@ -181,6 +181,8 @@
   logic        error_report;
   ue_desc_t    error_desc;
   logic        report_idle;
+  logic        report_open;
+  logic [32:0] search_sum;
   logic        lane_gate_en [LANES];
   logic        search_gate_en;
   logic        coeff_gate_en;
@@ -223,6 +225,7 @@
     .coeff_desc      (coeff_desc),
     .coeff_done      (coeff_done),
     .coeff_busy      (coeff_busy),
+    .report_open     (report_open),
     .error_report    (error_report),
     .error_desc      (error_desc),
     .report_idle     (report_idle),
@@ -343,6 +346,7 @@
     .search_beam  (search_beam),
     .search_q1    (search_q1),
     .search_q2    (search_q2),
+    .search_sum   (search_sum),
     .search_ren   (search_ren),
     .search_raddr (search_raddr),
     .search_rdata (search_rdata)
@@ -350,7 +354,6 @@
 
   // COEFFICIENTS AND REPORT
   logic        coeff_clk;
-  logic        report_open;
   logic        report_wen;
   logic [4:0]  report_waddr;
   logic [63:0] report_wdata;
@@ -399,6 +402,7 @@
     .report_commit (report_commit),
     .report_beats  (report_beats),
     .report_idle   (report_idle),
+    .search_sum    (search_sum),
     .error_report  (error_report),
     .error_desc    (error_desc),
     .rpt_tvalid    (rpt_tvalid),
diff -ru a/rtl/bfw_report.sv b/rtl/bfw_report.sv
--- a/rtl/bfw_report.sv
+++ b/rtl/bfw_report.sv
@@ -14,6 +14,9 @@
   input  logic [4:0]  report_beats,
   output logic        report_idle,
 
+  // SEARCH
+  input  logic [32:0] search_sum,     // held until word 1 is written
+
   // ERROR REPORT
   input  logic        error_report,
   input  ue_desc_t    error_desc,
@@ -29,14 +32,17 @@
   // Header, wideband amplitudes and one 32-bit word per subband.
   logic [63:0] header_word;
   logic [23:0] wideband_word;
+  logic [32:0] group_sum;
   logic [31:0] subband_word [16];
   logic [63:0] error_header;
 
   logic        unused_error_flag;
+  logic        wideband_write;
 
   // An error report always carries bit 62, whatever the descriptor says.
   assign unused_error_flag = error_desc.error;
 
+  assign wideband_write = report_wen && (report_waddr == 5'd1);
   assign error_header = {2'b11, error_desc.number, 5'(error_desc.groups - 6'd1),
                          2'(error_desc.beams - 3'd1), error_desc.psk8, 46'd0};
 
@@ -46,8 +52,9 @@
     end else if (report_wen && (report_waddr == 5'd0)) begin
       header_word <= report_wdata;
     end
-    if (report_wen && (report_waddr == 5'd1)) begin
+    if (wideband_write) begin
       wideband_word <= report_wdata[23:0];
+      group_sum <= search_sum;
     end
     if (report_wen && (report_waddr >= 5'd2)) begin
       subband_word[4'(report_waddr - 5'd2)] <= report_wdata[31:0];
@@ -71,7 +78,7 @@
     if (send_pointer == 5'd0) begin
       send_word = header_word;
     end else if (send_pointer == 5'd1) begin
-      send_word = {40'd0, wideband_word};
+      send_word = {7'd0, group_sum, wideband_word};
     end else begin
       send_word = {32'd0, subband_word[4'(send_pointer - 5'd2)]};
     end
diff -ru a/rtl/bfw_search.sv b/rtl/bfw_search.sv
--- a/rtl/bfw_search.sv
+++ b/rtl/bfw_search.sv
@@ -12,6 +12,7 @@
   output logic [7:0]  search_beam [4],
   output logic [1:0]  search_q1,
   output logic [1:0]  search_q2,
+  output logic [32:0] search_sum,     // sum of the selected group's L energies
 
   // ENERGY STORE
   output logic        search_ren,
@@ -244,6 +245,12 @@
     end
   end
 
+  // Each energy is below 2^31, so the sum of four is below 2^33 and its top bit is always 0.
+  logic unused_sum_bit;
+
+  assign unused_sum_bit = best_sum[SUM_WIDTH-1];
+  assign search_sum = best_sum[32:0];
+
   // RESULTS
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ru a/rtl/bfw_sequencer.sv b/rtl/bfw_sequencer.sv
--- a/rtl/bfw_sequencer.sv
+++ b/rtl/bfw_sequencer.sv
@@ -25,6 +25,7 @@
   output ue_desc_t     coeff_desc,
   output logic         coeff_done,
   input  logic         coeff_busy,
+  input  logic         report_open,
 
   // REPORT
   output logic         error_report,
@@ -289,6 +290,26 @@
     end
   end
 
+  // SUM INTERLOCK
+  // The report buffer takes the selected group's sum from the search with word 1, two cycles after the
+  // coefficient unit opens the report. Under back-pressure the next UE's search could end first and replace
+  // the sum, so it starts only once the report is open or the coefficient unit is idle. A search first
+  // changes its sum 22 cycles after its start.
+  logic search_due;
+  logic search_held;
+  logic sum_taken;
+
+  assign search_due = state == PROJECT && position == last_position;
+  assign sum_taken = !coeff_busy || report_open;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      search_held <= 1'b0;
+    end else begin
+      search_held <= (search_due || search_held) && !sum_taken;
+    end
+  end
+
   // CONTROL
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -345,7 +366,7 @@
           chbuf_raddr <= read.addr;
           chbuf_rstream <= 1'b0;
           if (position == last_position) begin
-            search_start <= 1'b1;
+            search_start <= sum_taken;
             state <= SEARCH;
           end
         end
@@ -429,6 +450,11 @@
           state <= IDLE;
         end
       endcase
+
+      // A held search is in SEARCH, and starts once the sum is taken
+      if (search_held && sum_taken) begin
+        search_start <= 1'b1;
+      end
     end
   end
 

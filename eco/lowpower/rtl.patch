diff -ru a/rtl/bfw_apb_regs.sv b/rtl/bfw_apb_regs.sv
--- a/rtl/bfw_apb_regs.sv
+++ b/rtl/bfw_apb_regs.sv
@@ -29,7 +29,7 @@
   output logic        err_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4246_5702;
+  localparam logic [31:0] ID_VALUE = 32'h4246_5703;
 
   // SYNCHRONIZERS
   logic cfg_ack_sync;
diff -ru a/rtl/bfw_chbuf.sv b/rtl/bfw_chbuf.sv
--- a/rtl/bfw_chbuf.sv
+++ b/rtl/bfw_chbuf.sv
@@ -4,6 +4,7 @@
 (
   input  logic         clk,
   input  logic         reset,
+  input  logic         scan_en,
 
   // INGRESS WRITE SIDE
   output logic         wr_free,
@@ -75,8 +76,26 @@
     end
   end
 
+  // Each buffer's clock passes only in the cycles of its own accesses, because every edge at a macro clock pin costs
+  // power whatever its enables say.
+  logic ram_clk [2];
+
+  bfw_clock_gate u_gate0 (
+    .clk     (clk),
+    .enable  (ram_ce[0] || reset),
+    .scan_en (scan_en),
+    .gclk    (ram_clk[0])
+  );
+
+  bfw_clock_gate u_gate1 (
+    .clk     (clk),
+    .enable  (ram_ce[1] || reset),
+    .scan_en (scan_en),
+    .gclk    (ram_clk[1])
+  );
+
   bfw_sram_chbuf u_ram0 (
-    .clk   (clk),
+    .clk   (ram_clk[0]),
     .ce    (ram_ce[0]),
     .we    (ram_we[0]),
     .addr  (ram_addr[0]),
@@ -85,7 +104,7 @@
   );
 
   bfw_sram_chbuf u_ram1 (
-    .clk   (clk),
+    .clk   (ram_clk[1]),
     .ce    (ram_ce[1]),
     .we    (ram_we[1]),
     .addr  (ram_addr[1]),
@@ -111,11 +130,21 @@
   always_ff @(posedge clk) begin
     read_buffer <= read_pointer;
     read_stream <= chbuf_rstream;
-    if (read_pending && !read_stream) begin
-      chbuf_rdata[0] <= ram_rdata[read_buffer];
-    end
-    if (read_pending && read_stream) begin
-      chbuf_rdata[1] <= ram_rdata[read_buffer];
+  end
+
+  // Each stream's word loads only after a read of its own, so it has a clock gate in place of a load mux.
+  for (genvar s = 0; s < 2; s++) begin : stream
+    logic word_clk;
+
+    bfw_clock_gate u_gate (
+      .clk     (clk),
+      .enable  ((read_pending && read_stream == 1'(s)) || reset),
+      .scan_en (scan_en),
+      .gclk    (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      chbuf_rdata[s] <= ram_rdata[read_buffer];
     end
   end
 
@@ -131,6 +160,12 @@
 
   write_to_free_buffer: assert property (@(posedge clk) disable iff (reset) reset_seen && wr_en |-> wr_free);
   read_of_full_buffer: assert property (@(posedge clk) disable iff (reset) reset_seen && chbuf_ren |-> ue_ready);
+  buffer0_clock_follows_enable: assert property (@(negedge clk)
+    $past(reset_seen) |-> ram_clk[0] == $past(ram_ce[0] || reset || scan_en));
+
+  buffer1_clock_follows_enable: assert property (@(negedge clk)
+    $past(reset_seen) |-> ram_clk[1] == $past(ram_ce[1] || reset || scan_en));
+
   release_of_full_buffer: assert property (@(posedge clk) disable iff (reset) reset_seen && ue_release |-> ue_ready);
 
 endmodule
diff -ru a/rtl/bfw_coeff.sv b/rtl/bfw_coeff.sv
--- a/rtl/bfw_coeff.sv
+++ b/rtl/bfw_coeff.sv
@@ -4,6 +4,7 @@
 (
   input  logic                          clk,
   input  logic                          reset,
+  input  logic                          scan_en,
 
   // SEQUENCER
   input  logic                          coeff_start,
@@ -231,8 +232,19 @@
 
   assign store_wdata = {13'd0, coeff_q, 13'd0, coeff_i};
 
+  // The store's clock passes only in the cycles of its own accesses, because every edge at a macro clock pin costs
+  // power whatever its enables say.
+  logic store_clk;
+
+  bfw_clock_gate u_store_gate (
+    .clk     (clk),
+    .enable  (store_ce || reset),
+    .scan_en (scan_en),
+    .gclk    (store_clk)
+  );
+
   bfw_sram_coeff u_ram (
-    .clk   (clk),
+    .clk   (store_clk),
     .ce    (store_ce),
     .we    (store_we),
     .addr  (store_addr),
diff -ru a/rtl/bfw_energy.sv b/rtl/bfw_energy.sv
--- a/rtl/bfw_energy.sv
+++ b/rtl/bfw_energy.sv
@@ -4,6 +4,7 @@
 (
   input  logic                          clk,
   input  logic                          reset,
+  input  logic                          scan_en,
 
   // LANES
   input  logic                          word_valid [LANES],
@@ -155,8 +156,29 @@
     end
   end
 
+  // MACRO CLOCKS
+  // Each port's clock passes only in the cycles of its own accesses, because every edge at a macro clock pin costs
+  // power whatever its enables say.
+  logic read_clk;
+  logic write_clk;
+
+  bfw_clock_gate u_read_gate (
+    .clk     (clk),
+    .enable  (ram_ren || reset),
+    .scan_en (scan_en),
+    .gclk    (read_clk)
+  );
+
+  bfw_clock_gate u_write_gate (
+    .clk     (clk),
+    .enable  (write_valid || reset),
+    .scan_en (scan_en),
+    .gclk    (write_clk)
+  );
+
   bfw_sram_energy u_ram (
-    .clk   (clk),
+    .rclk  (read_clk),
+    .wclk  (write_clk),
     .ren   (ram_ren),
     .raddr (ram_raddr),
     .rdata (ram_rdata),
@@ -194,6 +216,12 @@
   store_word_written: assert property (@(posedge clk) disable iff (reset)
     settled && $past(|valid_bits, 4) |-> write_valid);
 
+  read_clock_follows_enable: assert property (@(negedge clk)
+    $past(reset_seen) |-> read_clk == $past(ram_ren || reset || scan_en));
+
+  write_clock_follows_enable: assert property (@(negedge clk)
+    $past(reset_seen) |-> write_clk == $past(write_valid || reset || scan_en));
+
   first_pass_without_read: assert property (@(posedge clk) disable iff (reset)
     reset_seen && in_valid |-> ram_ren == !in_first && ram_raddr == in_addr);
 
diff -ru a/rtl/bfw_engine.sv b/rtl/bfw_engine.sv
--- a/rtl/bfw_engine.sv
+++ b/rtl/bfw_engine.sv
@@ -152,6 +152,7 @@
   bfw_chbuf u_chbuf (
     .clk           (clk),
     .reset         (core_reset),
+    .scan_en       (scan_en),
     .wr_free       (wr_free),
     .wr_en         (wr_en),
     .wr_addr       (wr_addr),
@@ -315,6 +316,7 @@
   bfw_energy u_energy (
     .clk          (clk),
     .reset        (core_reset),
+    .scan_en      (scan_en),
     .word_valid   (word_valid),
     .word_addr    (word_addr),
     .word_first   (word_first),
@@ -370,6 +372,7 @@
   bfw_coeff u_coeff (
     .clk           (coeff_clk),
     .reset         (core_reset),
+    .scan_en       (scan_en),
     .coeff_start   (coeff_start),
     .coeff_desc    (coeff_desc),
     .coeff_done    (coeff_done),
@@ -395,6 +398,7 @@
   bfw_report u_report (
     .clk           (clk),
     .reset         (core_reset),
+    .scan_en       (scan_en),
     .report_open   (report_open),
     .report_wen    (report_wen),
     .report_waddr  (report_waddr),
diff -ru a/rtl/bfw_lane.sv b/rtl/bfw_lane.sv
--- a/rtl/bfw_lane.sv
+++ b/rtl/bfw_lane.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                           clk,
   input  logic                           reset,
+  input  logic                           scan_en,
 
   // CHAIN REGISTER OF THIS LANE
   input  logic signed [SAMPLE_WIDTH-1:0] sample_i,
@@ -268,11 +269,33 @@
   assign rounded_i = round_value(acc_i, step[2].y_write);
   assign rounded_q = round_value(acc_q, step[2].y_write);
 
-  always_ff @(posedge clk) begin
-    if (step[2].x_write) begin
-      x_i[step[2].x_set][step[2].n2] <= rounded_i;
-      x_q[step[2].x_set][step[2].n2] <= rounded_q;
+  // X WORDS
+  // Each word loads once in a b1 period, so it has a clock gate of its own in place of a load mux. The words are
+  // registers of their own, since an array written on several clocks would be taken for a memory.
+  for (genvar s = 0; s < 2; s++) begin : x_sets
+    for (genvar n = 0; n < 2; n++) begin : x_words
+      logic                          x_clk;
+      logic signed [VALUE_WIDTH-1:0] word_i;
+      logic signed [VALUE_WIDTH-1:0] word_q;
+
+      bfw_clock_gate u_gate (
+        .clk     (clk),
+        .enable  ((step[2].x_write && step[2].x_set == 1'(s) && step[2].n2 == 1'(n)) || reset),
+        .scan_en (scan_en),
+        .gclk    (x_clk)
+      );
+
+      always_ff @(posedge x_clk) begin
+        word_i <= rounded_i;
+        word_q <= rounded_q;
+      end
+
+      assign x_i[s][n] = word_i;
+      assign x_q[s][n] = word_q;
     end
+  end
+
+  always_ff @(posedge clk) begin
     if (step[2].y_write) begin
       y_i <= rounded_i;
       y_q <= rounded_q;
diff -ru a/rtl/bfw_lanes.sv b/rtl/bfw_lanes.sv
--- a/rtl/bfw_lanes.sv
+++ b/rtl/bfw_lanes.sv
@@ -144,6 +144,7 @@
     ) u_lane (
       .clk          (lane_clk),
       .reset        (reset),
+      .scan_en      (scan_en),
       .sample_i     (link[k].sample_i),
       .sample_q     (link[k].sample_q),
       .stage_one    (link[k].stage_one),
diff -ru a/rtl/bfw_report.sv b/rtl/bfw_report.sv
--- a/rtl/bfw_report.sv
+++ b/rtl/bfw_report.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
 
   // NORMALIZATION
   input  logic        report_open,    // normalization is filling the buffer
@@ -46,19 +47,50 @@
   assign error_header = {2'b11, error_desc.number, 5'(error_desc.groups - 6'd1),
                          2'(error_desc.beams - 3'd1), error_desc.psk8, 46'd0};
 
-  always_ff @(posedge clk) begin
-    if (error_report) begin
-      header_word <= error_header;
-    end else if (report_wen && (report_waddr == 5'd0)) begin
-      header_word <= report_wdata;
-    end
-    if (wideband_write) begin
-      wideband_word <= report_wdata[23:0];
-      group_sum <= search_sum;
-    end
-    if (report_wen && (report_waddr >= 5'd2)) begin
-      subband_word[4'(report_waddr - 5'd2)] <= report_wdata[31:0];
+  // Every word loads once a report, so each has a clock gate of its own in place of a load mux.
+  logic header_clk;
+  logic wideband_clk;
+
+  bfw_clock_gate u_header_gate (
+    .clk     (clk),
+    .enable  (error_report || (report_wen && (report_waddr == 5'd0)) || reset),
+    .scan_en (scan_en),
+    .gclk    (header_clk)
+  );
+
+  always_ff @(posedge header_clk) begin
+    header_word <= error_report ? error_header : report_wdata;
+  end
+
+  bfw_clock_gate u_wideband_gate (
+    .clk     (clk),
+    .enable  (wideband_write || reset),
+    .scan_en (scan_en),
+    .gclk    (wideband_clk)
+  );
+
+  always_ff @(posedge wideband_clk) begin
+    wideband_word <= report_wdata[23:0];
+    group_sum <= search_sum;
+  end
+
+  // The words are registers of their own, since an array written on several clocks would be taken for a memory.
+  for (genvar k = 0; k < 16; k++) begin : subband
+    logic        word_clk;
+    logic [31:0] word;
+
+    bfw_clock_gate u_gate (
+      .clk     (clk),
+      .enable  ((report_wen && (report_waddr == 5'(k + 2))) || reset),
+      .scan_en (scan_en),
+      .gclk    (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      word <= report_wdata[31:0];
     end
+
+    assign subband_word[k] = word;
   end
 
   // SEND POINTER
@@ -146,4 +178,11 @@
     reset_seen && (report_commit || error_report) |-> !pending && !(report_commit && error_report))
     else $error("report buffer written while it holds a report");
 
+  header_clock_follows_enable: assert property (@(negedge clk)
+    $past(reset_seen) |-> header_clk == $past(error_report || (report_wen && (report_waddr == 5'd0)) || reset
+                                              || scan_en));
+
+  wideband_clock_follows_enable: assert property (@(negedge clk)
+    $past(reset_seen) |-> wideband_clk == $past(wideband_write || reset || scan_en));
+
 endmodule
diff -ru a/rtl/bfw_sram_energy.sv b/rtl/bfw_sram_energy.sv
--- a/rtl/bfw_sram_energy.sv
+++ b/rtl/bfw_sram_energy.sv
@@ -1,6 +1,7 @@
-// Energy store memory, one fakeregfile_128x64 macro with both ports on clk.
+// Energy store memory, one fakeregfile_128x64 macro with a gated clock on each port.
 module bfw_sram_energy (
-  input  logic        clk,
+  input  logic        rclk,
+  input  logic        wclk,
   input  logic        ren,
   input  logic [6:0]  raddr,
   output logic [63:0] rdata,
@@ -10,11 +11,11 @@
 );
 
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (rclk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (wclk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),

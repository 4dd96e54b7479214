--- a/tb/bfw_engine_tb.sv
+++ b/tb/bfw_engine_tb.sv
@@ -35,7 +35,7 @@
   localparam logic [11:0] ADDR_ID = 12'h00C;
   localparam logic [31:0] CONFIG_FIELDS = 32'h0000_3F73;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_2042;
-  localparam logic [31:0] ID_VALUE = 32'h4246_5702;
+  localparam logic [31:0] ID_VALUE = 32'h4246_5703;
 
   // PORTS
   logic clk = 1'b0;

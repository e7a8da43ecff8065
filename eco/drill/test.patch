--- a/tb/sarnen_me_tb.sv
+++ b/tb/sarnen_me_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_LAMBDA = 12'h004;
   localparam logic [11:0] ADDRESS_STATUS = 12'h008;
-  localparam logic [31:0] ID_VALUE = 32'h534D_4501;
+  localparam logic [31:0] ID_VALUE = 32'h534D_4502;
   localparam logic [31:0] LAMBDA_RESET = 32'h0000_0100;
 
   // limits

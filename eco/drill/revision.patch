--- a/rtl/sme_cfg_regs.sv
+++ b/rtl/sme_cfg_regs.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] ADDRESS_LAMBDA = 12'h004;
   localparam logic [11:0] ADDRESS_STATUS = 12'h008;
   localparam logic [23:0] ID_BASE = 24'h534D_45;
-  localparam logic [7:0]  REVISION = 8'h01;
+  localparam logic [7:0]  REVISION = 8'h02;
   localparam logic [15:0] LAMBDA_RESET = 16'h0100;
 
   logic        gated_clk;

--- a/rtl/sme_cfg_regs.sv
+++ b/rtl/sme_cfg_regs.sv
@@ -73,7 +73,7 @@
   assign select_id = (addr == ADDRESS_ID);
   assign select_lambda = (addr == ADDRESS_LAMBDA);
   assign select_status = (addr == ADDRESS_STATUS);
-  assign access_error = ~(select_lambda | select_status | (select_id & ~write));
+  assign access_error = ~(select_lambda | ~select_status | (select_id & ~write));
 
   // Select read data
   always_comb begin

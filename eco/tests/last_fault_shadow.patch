# ----------------------------------------------------------------------------
# last_fault_shadow.patch  Wrong STATUS.LAST_FAULT, the shadow fault, bench input
# ----------------------------------------------------------------------------
--- a/rtl/eqf_ahb_regs.sv
+++ b/rtl/eqf_ahb_regs.sv
@@ -238,7 +238,8 @@
   logic [31:0] status_word;
   logic [31:0] read_data;
 
-  assign status_word = {23'd0,
+  assign status_word = {22'd0,
+                        shadow_fault,
                         status_solved,
                         1'b0,
                         status_clear_pending,

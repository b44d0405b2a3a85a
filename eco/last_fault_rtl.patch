# ----------------------------------------------------------------------------
# last_fault_rtl.patch  Release 1.6 RTL change, STATUS.LAST_FAULT
# ----------------------------------------------------------------------------
--- a/rtl/eqf_ahb_regs.sv
+++ b/rtl/eqf_ahb_regs.sv
@@ -238,7 +238,8 @@
   logic [31:0] status_word;
   logic [31:0] read_data;
 
-  assign status_word = {23'd0,
+  assign status_word = {22'd0,
+                        status_result_fault,
                         status_solved,
                         1'b0,
                         status_clear_pending,

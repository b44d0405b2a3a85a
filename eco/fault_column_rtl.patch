# ----------------------------------------------------------------------------
# fault_column_rtl.patch  Release 1.1 RTL change, the fault column
# ----------------------------------------------------------------------------
--- a/rtl/eqf_solver.sv
+++ b/rtl/eqf_solver.sv
@@ -18,6 +18,7 @@
 
   output logic         result_valid,
   output logic         result_fault,
+  output logic [3:0]   result_fault_column,
   output logic [143:0] result_coefs,
   output logic [31:0]  result_residual,
   output logic [31:0]  result_count
@@ -667,10 +668,12 @@
   logic exec_result;
   logic result_special;
   logic pivot_bad;
+  logic pivot_named;
 
   assign exec_result    = issue & (exec_kind == OP_FMA || exec_kind == OP_SQRT || exec_kind == OP_RECIP);
   assign result_special = &last_result[30:23];
   assign pivot_bad      = exec_pivot & (last_result[31] | ~(|last_result[30:0]));
+  assign pivot_named    = pivot_bad | (exec_pivot & (|last_result[22:0]));
 
   always_ff @(posedge clk) begin
     if (rst)
@@ -681,6 +684,17 @@
       result_fault <= 1'b1;
   end
 
+  // Only the first event counts. A pivot is judged while the generator is
+  // still in its column, so column names it; +Inf falls to 15.
+  always_ff @(posedge clk) begin
+    if (rst)
+      result_fault_column <= 4'd0;
+    else if (accept)
+      result_fault_column <= 4'd0;
+    else if (exec_result && (result_special || pivot_bad) && !result_fault)
+      result_fault_column <= pivot_named ? column : 4'd15;
+  end
+
   // ==========================================================================
   // Q2.14 coefficients
   // ==========================================================================
--- a/rtl/eqf_coef_out.sv
+++ b/rtl/eqf_coef_out.sv
@@ -9,6 +9,7 @@
 
   input  logic         result_valid,
   input  logic         result_fault,
+  input  logic [3:0]   result_fault_column,
   input  logic [143:0] result_coefs,
   input  logic [31:0]  result_residual,
   input  logic [31:0]  result_count,
@@ -19,6 +20,7 @@
 
   output logic [31:0]  st_result_count,
   output logic         st_result_fault,
+  output logic [3:0]   st_result_fault_column,
   output logic [143:0] st_coefs,
   output logic [31:0]  st_residual,
   output logic         st_solved,
@@ -27,6 +29,7 @@
 
   logic        hold_clk;
   logic [31:0] residual;
+  logic [3:0]  fault_column;
 
   // ==========================================================================
   // Result registers, clocked only for a result or reset
@@ -45,6 +48,7 @@
       coef_data       <= 144'd0;
       residual        <= 32'd0;
       coef_fault      <= 1'b0;
+      fault_column    <= 4'd0;
       st_result_count <= 32'd0;
       st_solved       <= 1'b0;
     end else begin
@@ -53,6 +57,7 @@
         residual  <= result_residual;
       end
       coef_fault      <= result_fault;
+      fault_column    <= result_fault_column;
       st_result_count <= result_count;
       st_solved       <= 1'b1;
     end
@@ -74,6 +79,7 @@
   // ==========================================================================
 
   assign st_result_fault   = coef_fault;
+  assign st_result_fault_column = fault_column;
   assign st_coefs          = coef_data;
   assign st_residual       = residual;
   assign st_result_changed = coef_valid;
--- a/rtl/eqf_cdc.sv
+++ b/rtl/eqf_cdc.sv
@@ -36,6 +36,7 @@
   output logic [31:0]  status_config_count,
   output logic [31:0]  status_result_count,
   output logic         status_result_fault,
+  output logic [3:0]   status_result_fault_column,
   output logic [143:0] status_coefs,
   output logic [31:0]  status_residual,
 
@@ -58,6 +59,7 @@
   input  logic         st_changed,
   input  logic [31:0]  st_result_count,
   input  logic         st_result_fault,
+  input  logic [3:0]   st_result_fault_column,
   input  logic [143:0] st_coefs,
   input  logic [31:0]  st_residual,
   input  logic         st_solved,
@@ -307,6 +309,7 @@
   logic [31:0]  status_transfer_config_count;
   logic [31:0]  status_transfer_result_count;
   logic         status_transfer_result_fault;
+  logic [3:0]   status_transfer_result_fault_column;
   logic [143:0] status_transfer_coefs;
   logic [31:0]  status_transfer_residual;
 
@@ -329,6 +332,7 @@
       status_transfer_config_count  <= 32'd0;
       status_transfer_result_count  <= 32'd0;
       status_transfer_result_fault  <= 1'b0;
+      status_transfer_result_fault_column <= 4'd0;
       status_transfer_coefs         <= 144'd0;
       status_transfer_residual      <= 32'd0;
     end else begin
@@ -342,6 +346,7 @@
       status_transfer_config_count  <= st_config_count;
       status_transfer_result_count  <= st_result_count;
       status_transfer_result_fault  <= st_result_fault;
+      status_transfer_result_fault_column <= st_result_fault_column;
       status_transfer_coefs         <= st_coefs;
       status_transfer_residual      <= st_residual;
     end
@@ -395,6 +400,7 @@
       status_config_count  <= 32'd0;
       status_result_count  <= 32'd0;
       status_result_fault  <= 1'b0;
+      status_result_fault_column <= 4'd0;
       status_coefs         <= 144'd0;
       status_residual      <= 32'd0;
     end else begin
@@ -408,6 +414,7 @@
       status_config_count  <= status_transfer_config_count;
       status_result_count  <= status_transfer_result_count;
       status_result_fault  <= status_transfer_result_fault;
+      status_result_fault_column <= status_transfer_result_fault_column;
       status_coefs         <= status_transfer_coefs;
       status_residual      <= status_transfer_residual;
     end
--- a/rtl/eqf_ahb_regs.sv
+++ b/rtl/eqf_ahb_regs.sv
@@ -44,6 +44,7 @@
   input  logic [31:0]  status_config_count,
   input  logic [31:0]  status_result_count,
   input  logic         status_result_fault,
+  input  logic [3:0]   status_result_fault_column,
   input  logic [143:0] status_coefs,
   input  logic [31:0]  status_residual
 );
@@ -205,6 +206,7 @@
   // same result set here, so that later reads see one solve
   logic         shadow_clk;
   logic         shadow_fault;
+  logic [3:0]   shadow_fault_column;
   logic [143:0] shadow_coefs;
   logic [31:0]  shadow_residual;
 
@@ -218,10 +220,12 @@
   always_ff @(posedge shadow_clk) begin
     if (fabric_rst) begin
       shadow_fault    <= 1'b0;
+      shadow_fault_column <= 4'd0;
       shadow_coefs    <= 144'd0;
       shadow_residual <= 32'd0;
     end else begin
       shadow_fault    <= status_result_fault;
+      shadow_fault_column <= status_result_fault_column;
       shadow_coefs    <= status_coefs;
       shadow_residual <= status_residual;
     end
@@ -256,7 +260,7 @@
       SWATH_COUNT_INDEX:   read_data = status_swath_count;
       CONFIG_COUNT_INDEX:  read_data = status_config_count;
       RESULT_COUNT_INDEX:  read_data = status_result_count;
-      RESULT_STATUS_INDEX: read_data = {31'd0, shadow_fault};
+      RESULT_STATUS_INDEX: read_data = {24'd0, shadow_fault_column, 3'd0, shadow_fault};
       COEF_0_1_INDEX:      read_data = shadow_coefs[31:0];
       COEF_2_3_INDEX:      read_data = shadow_coefs[63:32];
       COEF_4_5_INDEX:      read_data = shadow_coefs[95:64];
--- a/rtl/eqf_top.sv
+++ b/rtl/eqf_top.sv
@@ -67,6 +67,7 @@
   logic [31:0]                 status_config_count;
   logic [31:0]                 status_result_count;
   logic                        status_result_fault;
+  logic [3:0]                  status_result_fault_column;
   logic [143:0]                status_coefs;
   logic [31:0]                 status_residual;
 
@@ -89,6 +90,7 @@
   logic                        st_changed;
   logic [31:0]                 st_result_count;
   logic                        st_result_fault;
+  logic [3:0]                  st_result_fault_column;
   logic [143:0]                st_coefs;
   logic [31:0]                 st_residual;
   logic                        st_solved;
@@ -152,6 +154,7 @@
   logic                        store_fresh;
   logic                        result_valid;
   logic                        result_fault;
+  logic [3:0]                  result_fault_column;
   logic [143:0]                result_coefs;
   logic [31:0]                 result_residual;
   logic [31:0]                 result_count;
@@ -188,6 +191,7 @@
     .status_config_count     (status_config_count),
     .status_result_count     (status_result_count),
     .status_result_fault     (status_result_fault),
+    .status_result_fault_column (status_result_fault_column),
     .status_coefs            (status_coefs),
     .status_residual         (status_residual),
     .cfg_enable              (cfg_enable),
@@ -206,6 +210,7 @@
     .st_changed              (st_changed),
     .st_result_count         (st_result_count),
     .st_result_fault         (st_result_fault),
+    .st_result_fault_column  (st_result_fault_column),
     .st_coefs                (st_coefs),
     .st_residual             (st_residual),
     .st_solved               (st_solved),
@@ -252,6 +257,7 @@
     .status_config_count     (status_config_count),
     .status_result_count     (status_result_count),
     .status_result_fault     (status_result_fault),
+    .status_result_fault_column (status_result_fault_column),
     .status_coefs            (status_coefs),
     .status_residual         (status_residual)
   );
@@ -448,6 +454,7 @@
     .store_fresh     (store_fresh),
     .result_valid    (result_valid),
     .result_fault    (result_fault),
+    .result_fault_column (result_fault_column),
     .result_coefs    (result_coefs),
     .result_residual (result_residual),
     .result_count    (result_count)
@@ -459,6 +466,7 @@
     .test_enable       (scan_en),
     .result_valid      (result_valid),
     .result_fault      (result_fault),
+    .result_fault_column (result_fault_column),
     .result_coefs      (result_coefs),
     .result_residual   (result_residual),
     .result_count      (result_count),
@@ -467,6 +475,7 @@
     .coef_fault        (coef_fault),
     .st_result_count   (st_result_count),
     .st_result_fault   (st_result_fault),
+    .st_result_fault_column (st_result_fault_column),
     .st_coefs          (st_coefs),
     .st_residual       (st_residual),
     .st_solved         (st_solved),

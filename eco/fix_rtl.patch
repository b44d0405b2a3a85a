# ----------------------------------------------------------------------------
# fix_rtl.patch  Release 1.8 RTL, clear claim, reset response, transfers
# ----------------------------------------------------------------------------
--- a/rtl/eqf_accumulators.sv
+++ b/rtl/eqf_accumulators.sv
@@ -21,6 +21,7 @@
   output logic [23*40-1:0]        snapshot,
   output logic                    snapshot_loaded,
   output logic                    snapshot_ok,
+  output logic                    snapshot_dropped,
 
   // Status
   input  logic                    cfg_clear_flags,
@@ -113,13 +114,21 @@
       snapshot[40*lag +: 40] <= total[lag];
   end
 
+  // A swath that passed framing but gets no snapshot, or loses it to a carry
+  // in the last add, is dropped in the cycle in which it would be accepted
+  logic swath_end;
+
+  assign swath_end = sum_valid & sum_last & sum_swath_ok;
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      snapshot_loaded <= 1'b0;
-      snapshot_ok     <= 1'b0;
+      snapshot_loaded  <= 1'b0;
+      snapshot_ok      <= 1'b0;
+      snapshot_dropped <= 1'b0;
     end else begin
-      snapshot_loaded <= snapshot_load;
-      snapshot_ok     <= snapshot_load & ~carry_any;
+      snapshot_loaded  <= snapshot_load;
+      snapshot_ok      <= snapshot_load & ~carry_any;
+      snapshot_dropped <= swath_end & ~(snapshot_load & ~carry_any);
     end
   end
 
--- a/rtl/eqf_ahb_regs.sv
+++ b/rtl/eqf_ahb_regs.sv
@@ -139,10 +139,11 @@
     end
   end
 
-  // fabric_rst rises as soon as hresetn falls, so hreadyout is high from that
-  // moment rather than from the next edge
+  // fabric_rst rises as soon as hresetn falls. A transfer held over from the
+  // end of an earlier reset keeps hreadyout low until the next edge, and the
+  // response state it loads there is not shown while the reset lasts.
   assign hreadyout = (response_ready | fabric_rst) & ~reset_hold;
-  assign hresp     = response_error;
+  assign hresp     = response_error & ~fabric_rst;
 
   // --------------------------------------------------------------------------
   // Data phase
--- a/rtl/eqf_cdc.sv
+++ b/rtl/eqf_cdc.sv
@@ -106,9 +106,9 @@
   assign fabric_rst = ~fabric_reset_n;
   assign core_rst   = ~core_reset_n;
 
-  // The handshake halves are held by either reset. Both copies of a reset
-  // assert at once from its pin, so neither side captures while the other
-  // side's transfer register is being reset.
+  // The handshake halves are held by either reset. The transfer registers
+  // take no reset, so a capture that races the other domain's reset still
+  // takes a whole transfer.
   assign fabric_handshake_rst = ~fabric_reset_n | ~core_reset_fabric_n;
   assign core_handshake_rst   = ~core_reset_n | ~fabric_reset_core_n;
 
@@ -176,26 +176,20 @@
 
   eqf_clock_gate u_config_transfer_gate (
     .clk         (hclk),
-    .enable      (config_start | fabric_rst),
+    .enable      (config_start),
     .test_enable (test_enable),
     .gated_clk   (config_transfer_clk)
   );
 
-  // Held from the request until the acknowledge returns
+  // Held from the request until the acknowledge returns, through either
+  // reset. A fabric reset leaves a transfer pending, so the registers are
+  // sent again after its release.
   always_ff @(posedge config_transfer_clk) begin
-    if (fabric_rst) begin
-      config_transfer_enable      <= 1'b0;
-      config_transfer_k           <= 4'd4;
-      config_transfer_lambda      <= 32'd0;
-      config_transfer_clear_lags  <= 1'b0;
-      config_transfer_clear_flags <= 1'b0;
-    end else begin
-      config_transfer_enable      <= ctrl_enable;
-      config_transfer_k           <= {1'b0, ctrl_k_minus_1} + 4'd1;
-      config_transfer_lambda      <= ctrl_load;
-      config_transfer_clear_lags  <= command_clear_lags;
-      config_transfer_clear_flags <= command_clear_flags;
-    end
+    config_transfer_enable      <= ctrl_enable;
+    config_transfer_k           <= {1'b0, ctrl_k_minus_1} + 4'd1;
+    config_transfer_lambda      <= ctrl_load;
+    config_transfer_clear_lags  <= command_clear_lags;
+    config_transfer_clear_flags <= command_clear_flags;
   end
 
   // --------------------------------------------------------------------------
@@ -315,41 +309,27 @@
 
   eqf_clock_gate u_status_transfer_gate (
     .clk         (core_clk),
-    .enable      (status_start | core_rst),
+    .enable      (status_start),
     .test_enable (test_enable),
     .gated_clk   (status_transfer_clk)
   );
 
+  // Held from the request until the acknowledge returns, through either
+  // reset. The core sends its status again after the release.
   always_ff @(posedge status_transfer_clk) begin
-    if (core_rst) begin
-      status_transfer_configured    <= 1'b0;
-      status_transfer_framing_error <= 1'b0;
-      status_transfer_overflow      <= 1'b0;
-      status_transfer_clear_pending <= 1'b0;
-      status_transfer_solved        <= 1'b0;
-      status_transfer_width         <= 13'd0;
-      status_transfer_swath_count   <= 32'd0;
-      status_transfer_config_count  <= 32'd0;
-      status_transfer_result_count  <= 32'd0;
-      status_transfer_result_fault  <= 1'b0;
-      status_transfer_result_fault_column <= 4'd0;
-      status_transfer_coefs         <= 144'd0;
-      status_transfer_residual      <= 32'd0;
-    end else begin
-      status_transfer_configured    <= cfg_configured;
-      status_transfer_framing_error <= st_framing_error;
-      status_transfer_overflow      <= st_overflow;
-      status_transfer_clear_pending <= st_clear_pending;
-      status_transfer_solved        <= st_solved;
-      status_transfer_width         <= st_width;
-      status_transfer_swath_count   <= st_swath_count;
-      status_transfer_config_count  <= st_config_count;
-      status_transfer_result_count  <= st_result_count;
-      status_transfer_result_fault  <= st_result_fault;
-      status_transfer_result_fault_column <= st_result_fault_column;
-      status_transfer_coefs         <= st_coefs;
-      status_transfer_residual      <= st_residual;
-    end
+    status_transfer_configured    <= cfg_configured;
+    status_transfer_framing_error <= st_framing_error;
+    status_transfer_overflow      <= st_overflow;
+    status_transfer_clear_pending <= st_clear_pending;
+    status_transfer_solved        <= st_solved;
+    status_transfer_width         <= st_width;
+    status_transfer_swath_count   <= st_swath_count;
+    status_transfer_config_count  <= st_config_count;
+    status_transfer_result_count  <= st_result_count;
+    status_transfer_result_fault  <= st_result_fault;
+    status_transfer_result_fault_column <= st_result_fault_column;
+    status_transfer_coefs         <= st_coefs;
+    status_transfer_residual      <= st_residual;
   end
 
   // --------------------------------------------------------------------------
@@ -376,9 +356,7 @@
     end
   end
 
-  // Status copies read as zero from either reset until the core sends again.
-  // Their reset is the asynchronous copy of core_rst_n, so it also blocks a
-  // capture while the core transfer register is being reset.
+  // Status copies read as zero from either reset until the core sends again
   logic status_fabric_clk;
 
   eqf_clock_gate u_status_fabric_gate (
--- a/rtl/eqf_pixel_in.sv
+++ b/rtl/eqf_pixel_in.sv
@@ -27,6 +27,9 @@
   input  logic                clear_pending,
   output logic                config_captured,
 
+  // Closed swath dropped before its update
+  input  logic                snapshot_dropped,
+
   // Status
   output logic                st_framing_error,
   output logic [12:0]         st_width,
@@ -296,6 +299,14 @@
   logic        swath_clear;
   logic        swath_clear_latest;
   logic        swath_config_latest;
+  logic        clear_claimed;
+  logic        clear_handed;
+  logic        clear_available;
+  logic        clear_returned;
+  logic        clear_takeover;
+  logic        start_claim;
+  logic        open_claim;
+  logic        open_dropped;
 
   assign config_captured = cfg_generation ^ generation_seen;
   assign swath_start     = input_valid & swath_first;
@@ -326,7 +337,46 @@
   always_ff @(posedge settings_clk) begin
     swath_shift  <= 3'(cfg_k - 4'd1);
     swath_lambda <= cfg_lambda;
-    swath_clear  <= clear_pending | cfg_clear_lags;
+    swath_clear  <= start_claim;
+  end
+
+  // --------------------------------------------------------------------------
+  // Claim of the pending clear
+  // --------------------------------------------------------------------------
+
+  // One valid swath at a time holds a pending CLEAR_LAGS, so that only the
+  // first valid swath that starts after the capture is folded as R = A. A
+  // holder that is dropped hands the clear to the swath in progress, or frees
+  // it for the next one. A new command frees it for the next swath.
+  assign clear_returned  = snapshot_dropped & closed_clear & closed_clear_latest & ~cfg_clear_lags;
+  assign clear_available = cfg_clear_lags | (clear_pending & (~clear_claimed | clear_returned));
+  assign start_claim     = cfg_enable & clear_available;
+  assign open_claim      = swath_first ? start_claim : (swath_clear | clear_handed);
+  assign open_dropped    = accept & input_last & swath_failed;
+  assign clear_takeover  = clear_returned & swath_open & swath_enable & ~open_dropped;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      clear_claimed <= 1'b0;
+    else if (open_dropped & open_claim)
+      clear_claimed <= 1'b0;
+    else if (swath_start & start_claim)
+      clear_claimed <= 1'b1;
+    else if (cfg_clear_lags)
+      clear_claimed <= 1'b0;
+    else if (clear_returned)
+      clear_claimed <= clear_takeover;
+    else
+      clear_claimed <= clear_claimed & clear_pending;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      clear_handed <= 1'b0;
+    else if (swath_start)
+      clear_handed <= 1'b0;
+    else if (clear_takeover)
+      clear_handed <= 1'b1;
   end
 
   // Cleared by any later command or capture while the swath is in flight
@@ -354,7 +404,7 @@
   always_ff @(posedge closed_clk) begin
     closed_shift  <= swath_shift;
     closed_lambda <= swath_lambda;
-    closed_clear  <= swath_clear;
+    closed_clear  <= swath_clear | clear_handed | clear_takeover;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/eqf_top.sv
+++ b/rtl/eqf_top.sv
@@ -141,6 +141,7 @@
   logic                        snapshot_free;
   logic                        snapshot_loaded;
   logic                        snapshot_ok;
+  logic                        snapshot_dropped;
   logic [23*40-1:0]            snapshot;
 
   // Solver
@@ -285,6 +286,7 @@
     .cfg_clear_flags      (cfg_clear_flags),
     .cfg_configured       (cfg_configured),
     .clear_pending        (st_clear_pending),
+    .snapshot_dropped     (snapshot_dropped),
     .config_captured      (config_captured),
     .st_framing_error     (st_framing_error),
     .st_width             (st_width),
@@ -389,20 +391,21 @@
   eqf_accumulators #(
     .LANES (LANES)
   ) u_accumulators (
-    .clk             (core_clk),
-    .rst             (core_rst),
-    .test_enable     (scan_en),
-    .sum_valid       (sum_valid),
-    .sum_last        (sum_last),
-    .sum_swath_ok    (sum_swath_ok),
-    .lane_sum        (lane_sum),
-    .snapshot_free   (snapshot_free),
-    .snapshot        (snapshot),
-    .snapshot_loaded (snapshot_loaded),
-    .snapshot_ok     (snapshot_ok),
-    .cfg_clear_flags (cfg_clear_flags),
-    .st_overflow     (st_overflow),
-    .status_changed  (overflow_changed)
+    .clk              (core_clk),
+    .rst              (core_rst),
+    .test_enable      (scan_en),
+    .sum_valid        (sum_valid),
+    .sum_last         (sum_last),
+    .sum_swath_ok     (sum_swath_ok),
+    .lane_sum         (lane_sum),
+    .snapshot_free    (snapshot_free),
+    .snapshot         (snapshot),
+    .snapshot_loaded  (snapshot_loaded),
+    .snapshot_ok      (snapshot_ok),
+    .snapshot_dropped (snapshot_dropped),
+    .cfg_clear_flags  (cfg_clear_flags),
+    .st_overflow      (st_overflow),
+    .status_changed   (overflow_changed)
   );
 
   eqf_swath_update u_swath_update (

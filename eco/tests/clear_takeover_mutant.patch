# ----------------------------------------------------------------------------
# clear_takeover_mutant.patch  Takeover of a returned clear wants ENABLE 0
# ----------------------------------------------------------------------------
--- a/rtl/eqf_pixel_in.sv
+++ b/rtl/eqf_pixel_in.sv
@@ -353,7 +353,7 @@
   assign start_claim     = cfg_enable & clear_available;
   assign open_claim      = swath_first ? start_claim : (swath_clear | clear_handed);
   assign open_dropped    = accept & input_last & swath_failed;
-  assign clear_takeover  = clear_returned & swath_open & swath_enable & ~open_dropped;
+  assign clear_takeover  = clear_returned & swath_open & ~swath_enable & ~open_dropped;
 
   always_ff @(posedge clk) begin
     if (rst)

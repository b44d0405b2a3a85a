# ----------------------------------------------------------------------------
# fix_constraints.patch  Release 1.8 shift mode, scan flops' SE held
# ----------------------------------------------------------------------------
--- a/constraints/eqf_shift.sdc
+++ b/constraints/eqf_shift.sdc
@@ -19,9 +19,14 @@
 # Mode
 # ============================================================================
 
-# Scan enable held high: every scan flop loads its scan input and every
-# clock gate is open
-set_case_analysis 1 [get_ports scan_en]
+# Scan flops on the chains, spare flops aside
+set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH* && name !~ spare_*"]
+
+# Every scan flop loads its scan input. The constant goes on the scan flops'
+# SE pins rather than on scan_en, because with SE constant a clock gate's
+# clock arc is dropped by the timer, and every register behind the gate
+# would then have no clock. The gates' SE pins stay free and pass the clock.
+set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
 
 # ============================================================================
 # Derates

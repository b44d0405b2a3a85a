# ----------------------------------------------------------------------------
# place.tcl  Port buffers and timing-driven global placement
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

open_stage $build_dir/3_pdn.odb

# Port buffers
# Each port gets a buffer of its own ahead of placement, so the placer puts
# it beside its pin and repair never loads a port with a long net.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Global placement
global_placement \
  -timing_driven \
  -density     $place_density \
  -random_seed $place_seed

estimate_parasitics -placement

# ============================================================================
# Checks, reports and checkpoint
# ============================================================================

check_stage shapes 1
report_paths 4_place
report_stage 4_place
write_db      $build_dir/4_place.odb
write_def     $build_dir/4_place.def
write_verilog $build_dir/4_place.v

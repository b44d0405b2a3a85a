# ----------------------------------------------------------------------------
# views.tcl  Hand-off abstract, netlist and timing models
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

set view        $::env(VIEW)
set stage       $::env(VIEWS_STAGE)
set views_dir   $::env(VIEWS_DIR)
set stage_odb   $build_dir/$stage.odb
set stage_spef  $build_dir/$stage.spef

file mkdir $views_dir
set_thread_count $thread_count

# ============================================================================
# Abstract and netlist
# ============================================================================

# The abstract closes every layer inside the outline, M9 included, so the top
# routes nothing across the block. It reaches the signal pins on the edges
# and the supply straps on M9, which are the block's supply pins.
if {$view eq "layout"} {
  read_libraries
  if {![file exists $stage_odb]} {
    flow_fail "checkpoint $stage_odb not found"
  }
  read_db $stage_odb

  write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef
  write_verilog -remove_cells $filler_masters $views_dir/$top_module.v
  puts "views: abstract and netlist of $stage written"
  exit 0
}

# ============================================================================
# Timing model at one corner
# ============================================================================

# Only this corner's Liberty is loaded, so that the model takes this
# corner's delays alone.
set corner $view
if {![dict exists $corner_liberty $corner]} {
  flow_fail "no Liberty files for corner $corner"
}
set liberty_files [dict get $corner_liberty $corner]
read_libraries
if {![file exists $stage_odb]} {
  flow_fail "checkpoint $stage_odb not found"
}
read_db $stage_odb

if {![file exists $stage_spef]} {
  flow_fail "parasitics $stage_spef not found"
}
read_spef $stage_spef

# The model is written in the functional mode, which also times the scan
# ports against their clocks. Scan shift differs only in its clock periods.
#
# The port drivers of the constraints name a slow-corner cell, and the model
# would carry the driver of the clock port in every arc. The top gives its
# own drivers, so the model's constraints leave them out.
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set dropped 0
set model_sdc $views_dir/model_$corner.sdc
set sink [open $model_sdc w]
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $sink $line
}
close $sink
if {$dropped == 0} {
  flow_fail "no set_driving_cell line found in $sdc_file"
}

# The port budgets count from the mean clock arrival of the routed tree
set ::clock_tree_built 1
read_sdc_checked $model_sdc
set_propagated_clock [all_clocks]

set library ${top_module}_$corner
write_timing_model -library_name $library -cell_name $top_module $views_dir/$library.lib
file delete $model_sdc
puts "views: timing model $library written from $stage"

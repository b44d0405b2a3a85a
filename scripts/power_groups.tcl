# ----------------------------------------------------------------------------
# power_groups.tcl  Instance power by group on a sign-off run
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set run_dir     [input_file SIGNOFF_RUN]
set table_file  [output_file TABLE]
set odb_file    $run_dir/layout/final.odb
set spef_file   $run_dir/parasitics/TT.spef
set annotation  $run_dir/activity/activity.tcl
set port_file   $run_dir/power/ports.sdc
foreach path [list $odb_file $spef_file $annotation $port_file] {
  if {![file readable $path]} {
    check_fail "$path not found"
  }
}

# ============================================================================
# Design, parasitics and workload activity
# ============================================================================

suppress_message STA 1212
suppress_message ORD 2011

foreach liberty [kit_liberty TT] {
  if {[catch {read_liberty $liberty} message]} {
    check_fail "reading $liberty: $message"
  }
}
if {[catch {read_db $odb_file} message]} {
  check_fail "reading $odb_file: $message"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
if {[catch {read_spef $spef_file} message]} {
  check_fail "reading $spef_file: $message"
}
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_file
namespace eval ::so {}
source $annotation
puts "power_groups: activity annotated at [clock format [clock seconds] -format %T]"

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# ============================================================================
# Clock network
# ============================================================================

# The network is walked from each clock port through buffers, inverters and
# clock gates, and ends at the registers and SRAMs that it clocks
proc is_clock_cell {master_name} {
  return [regexp {^(BUF|INV|HB|ICG)} $master_name]
}

set clock_cells [dict create]
set clock_sinks [dict create]
set clock_source [dict create]
set pending {}
foreach port {core_clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    check_fail "clock port $port not found"
  }
  lappend pending [list [$bterm getNet] $port]
}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net source
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set master_name [[$inst getMaster] getName]
    if {[is_clock_cell $master_name] && [$iterm getMTerm] ne "NULL" \
          && [[$iterm getMTerm] getName] in {A CLK}} {
      if {[dict exists $clock_cells $name]} {
        continue
      }
      dict set clock_cells $name 1
      dict set clock_source $name $source
      set next [expr {[string match ICG* $master_name] ? $name : $source}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next]
        }
      }
    } else {
      dict set clock_sinks $name [[$iterm getMTerm] getName]
      dict set clock_source $name $source
    }
  }
}
puts "power_groups: [dict size $clock_cells] clock cells, [dict size $clock_sinks] clock sinks"

# ============================================================================
# Instance power
# ============================================================================

proc instance_figures {inst} {
  global scene
  return [sta::instance_power $inst $scene]
}

set rows [dict create]
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    continue
  }
  set name [string map {\\ {} / .} [get_full_name $inst]]
  lassign [instance_figures $inst] internal switching leakage total
  dict set rows $name [list $cell $internal $switching $leakage]
  if {[dict exists $clock_sinks $name] && [regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    lappend registers $inst
  }
}

puts "power_groups: instance power read at [clock format [clock seconds] -format %T]"

# Register power with only the clock pin toggling, which is the part that
# the clock alone costs
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] in {CLK}} {
      continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    set duty [expr {[info exists ::so::activity($key)] ? [lindex $::so::activity($key) 1] : 0.5}]
    sta::set_power_pin_activity $pin 0 $duty
  }
}
set clock_part [dict create]
foreach inst $registers {
  set name [string map {\\ {} / .} [get_full_name $inst]]
  lassign [instance_figures $inst] internal switching leakage total
  dict set clock_part $name [expr {$internal + $switching}]
}

# SRAM clock pulses per second, from the annotated activity of each clock pin
set sram_pulses [dict create]
foreach inst [get_cells -hierarchical *] {
  if {![string match fakeram_* [get_property $inst ref_name]]} {
    continue
  }
  set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == clk"]
  if {[llength $pin] != 1} {
    check_fail "no clock pin on SRAM [get_full_name $inst] ([get_property $inst ref_name], SRAM_MASTER $sram_master)"
  }
  dict set sram_pulses [string map {\\ {} / .} [get_full_name $inst]] [expr {[lindex [get_property $pin activity] 0] / 2.0}]
}

# ============================================================================
# Table
# ============================================================================

set file [open $table_file w]
puts $file "instance\tcell\tclock_role\tclock_source\tinternal_w\tswitching_w\tleakage_w\tclock_part_w\tpulses_per_s"
dict for {name figures} $rows {
  lassign $figures cell internal switching leakage
  set role [expr {[dict exists $clock_cells $name] ? "tree" : ([dict exists $clock_sinks $name] ? "sink" : "-")}]
  set part  [expr {[dict exists $clock_part $name] ? [dict get $clock_part $name] : 0}]
  set pulse [expr {[dict exists $sram_pulses $name] ? [dict get $sram_pulses $name] : 0}]
  set source [expr {[dict exists $clock_source $name] ? [dict get $clock_source $name] : "-"}]
  puts $file [join [list $name $cell $role $source $internal $switching $leakage $part $pulse] \t]
}
close $file
puts "power_groups: [dict size $rows] instances, [llength $registers] clocked registers written to $table_file"

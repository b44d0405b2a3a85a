# ----------------------------------------------------------------------------
# power.tcl  Workload power of a stage by group
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl

set stage         $::env(POWER_STAGE)
set activity_file $::env(POWER_ACTIVITY)
if {![file readable $activity_file]} {
  flow_fail "activity file $activity_file not found"
}

# ============================================================================
# Design at the typical corner
# ============================================================================

set_thread_count $thread_count
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
suppress_message STA 1212
foreach vt $vt_flavours {
  foreach pattern [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                        OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                        SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$pattern
  }
}
read_liberty $lib_dir/$sram_master.lib
read_db $build_dir/$stage.odb
set_wire_values

# Routed stages carry their extracted parasitics
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ============================================================================
# Workload activity
# ============================================================================

# The activity of an earlier layout is taken by pin name. Cells of the clock
# tree are new in every layout, so each takes the activity of the clock port
# or clock gate output at the head of its branch.
# The file gives transitions per second, which become transitions per core
# clock period
set period_s [expr {[get_property [get_clocks core_clk] period] * 1e-12}]
proc set_pin_activity {pin density duty} {
  set_power_activity -pins $pin -activity [expr {$density * $::period_s}] -duty $duty -clock core_clk
}
proc set_port_activity {port density duty} {
  set_power_activity -input_ports $port -activity [expr {$density * $::period_s}] -duty $duty -clock core_clk
}
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_pin_activity $pin $density $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_port_activity $port $density $duty
}
source $activity_file

set block [ord::get_db_block]
set pending {}
foreach port {core_clk hclk} {
  lappend pending [list [[$block findBTerm $port] getNet] $port]
}
set tree_cells 0
set gate_cells 0
set clock_network [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net head
  set pending [lrange $pending 1 end]
  if {![info exists ::so::activity($head)]} {
    flow_fail "no activity for clock source $head"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    set pin    [get_pins $name/[[$iterm getMTerm] getName]]
    if {[regexp {^(BUF|INV)} $master]} {
      dict set clock_network $name tree
      incr tree_cells
      set_pin_activity $pin {*}$::so::activity($head)
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set_pin_activity [get_pins $name/[[$output getMTerm] getName]] {*}$::so::activity($head)
          lappend pending [list [$output getNet] $head]
        }
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set clock_network $name gate
      incr gate_cells
      set_pin_activity $pin {*}$::so::activity($head)
      set gate_output [string map {\\ {}} $name].GCLK
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $gate_output]
        }
      }
    } else {
      set_pin_activity $pin {*}$::so::activity($head)
    }
  }
}

# ============================================================================
# Report
# ============================================================================

set groups [dict create clock 0.0 gates 0.0 registers 0.0 srams 0.0 other 0.0 leakage 0.0]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  lassign [sta::instance_power $inst] internal switching leakage total
  set name [get_full_name $inst]
  if {[dict exists $clock_network $name]} {
    set group [expr {[dict get $clock_network $name] eq "tree" ? "clock" : "gates"}]
  } elseif {$master eq $sram_master} {
    set group srams
  } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    set group registers
  } else {
    set group other
  }
  dict set groups $group [expr {[dict get $groups $group] + ($internal + $switching) * 1e3}]
  dict set groups leakage [expr {[dict get $groups leakage] + $leakage * 1e3}]
}

# The SRAMs' fixed power of the specification comes on top
set fixed_sram_mw 18.0
set measured 0.0
dict for {group value} $groups {
  set measured [expr {$measured + $value}]
}
set file [open $build_dir/reports/${stage}_power.rpt w]
foreach line [list \
  [format "power: %s, %d tree cells and %d clock gates on the workload activity at TT" $stage $tree_cells $gate_cells] \
  [format "power: clock network %.3f mW (tree %.3f, gates %.3f)" \
     [expr {[dict get $groups clock] + [dict get $groups gates]}] [dict get $groups clock] [dict get $groups gates]] \
  [format "power: registers %.3f, SRAMs %.3f, other cells %.3f, leakage %.3f mW" \
     [dict get $groups registers] [dict get $groups srams] [dict get $groups other] [dict get $groups leakage]] \
  [format "power: total %.3f mW with the SRAMs' fixed %.1f mW" [expr {$measured + $fixed_sram_mw}] $fixed_sram_mw]] {
  puts $line
  puts $file $line
}
close $file

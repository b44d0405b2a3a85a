# ----------------------------------------------------------------------------
# check_views.tcl  Read-back checks of the hand-off views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set check       $::env(VIEW_CHECK)
set netlist     [input_file NETLIST]
set report_file [output_file REPORT]
set top_module  eqf_top

# Edge of each port, as the specification places them. The first pattern
# that matches a port gives its edge.
set port_edges {
  s_axis_* west
  coef_*   east
  *        south
}
set clock_ports {core_clk hclk}

set lines {}
proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

# ============================================================================
# Ports of the netlist
# ============================================================================

# Port bits of the top module, with their directions. The netlist must hold
# no filler cell.
proc netlist_ports {file top} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "module $top \\(.*?\\nendmodule" $text module]} {
    check_fail "$file holds no module $top"
  }
  if {[regexp {FILLER\w*_ASAP7} $module filler]} {
    check_fail "$file still holds fill cells ($filler)"
  }
  set ports [dict create]
  set declarations [dict create]
  foreach {line direction range msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $module] {
    dict set declarations $name "$direction $range$name"
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  if {[dict size $ports] == 0} {
    check_fail "no port declarations found in module $top of $file"
  }
  return [list $ports $declarations]
}

lassign [netlist_ports $netlist $top_module] ports declarations
note "views: $netlist has [dict size $ports] port bits and no fill"

# ============================================================================
# Abstract
# ============================================================================

if {$check eq "abstract"} {
  set lef_file [input_file LEF]
  set def_file [input_file DEF]

  # Outline of the layout, in microns
  set channel [open $def_file]
  set header [read $channel 20000]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units] ||
      ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1]} {
    check_fail "$def_file has no units or outline in its header"
  }
  set die_width  [expr {double($x1 - $x0) / $def_units}]
  set die_height [expr {double($y1 - $y0) / $def_units}]

  set tech_lef [lindex [kit_lefs] 0]
  foreach lef [list $tech_lef $lef_file] {
    if {[catch {read_lef $lef} message]} {
      check_fail "reading $lef: $message"
    }
  }
  set master [[ord::get_db] findMaster $top_module]
  if {$master eq "NULL"} {
    check_fail "$lef_file has no macro $top_module"
  }
  if {![$master isBlock]} {
    check_fail "macro $top_module is of class [$master getType], not BLOCK"
  }
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]
  if {abs(double($width) / $dbu - $die_width) > 0.001 || abs(double($height) / $dbu - $die_height) > 0.001} {
    check_fail [format "macro is %.3f x %.3f um, the layout %.3f x %.3f um" \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $die_width $die_height]
  }
  note [format "views: abstract %s is a block of %.3f x %.3f um, as the layout" \
    $top_module $die_width $die_height]

  # Signal pins against the netlist, each shape on its own edge
  set seen [dict create]
  set supplies [dict create]
  set side_counts [dict create west 0 east 0 south 0]
  foreach mterm [$master getMTerms] {
    set name  [$mterm getName]
    set type  [$mterm getSigType]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] == 0} {
      check_fail "pin $name has no shape"
    }
    if {$type in {POWER GROUND}} {
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "M9"} {
          check_fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
        }
      }
      dict set supplies $name [list $type [llength $boxes]]
      continue
    }
    if {![dict exists $ports $name]} {
      check_fail "pin $name of the abstract is no port of the netlist"
    }
    set direction [string tolower [$mterm getIoType]]
    if {$direction ne [dict get $ports $name]} {
      check_fail "pin $name is $direction in the abstract and [dict get $ports $name] in the netlist"
    }
    foreach {pattern edge} $port_edges {
      if {[string match $pattern $name]} {
        break
      }
    }
    foreach box $boxes {
      set on_edge [dict get [dict create \
        west  [expr {[$box xMin] == 0}] \
        east  [expr {[$box xMax] == $width}] \
        south [expr {[$box yMin] == 0}]] $edge]
      if {!$on_edge} {
        check_fail [format "pin %s has a shape at (%.3f %.3f) that does not touch the %s edge" $name \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $edge]
      }
    }
    dict incr side_counts $edge
    dict set seen $name 1
  }
  set missing [lmap name [dict keys $ports] {expr {[dict exists $seen $name] ? [continue] : $name}}]
  if {[llength $missing] > 0} {
    check_fail "[llength $missing] ports have no pin in the abstract, such as [lrange $missing 0 9]"
  }
  note [format "views: every port is a pin on its edge (west %d, east %d, south %d)" \
    [dict get $side_counts west] [dict get $side_counts east] [dict get $side_counts south]]

  if {![dict exists $supplies VDD] || [lindex [dict get $supplies VDD] 0] ne "POWER" ||
      ![dict exists $supplies VSS] || [lindex [dict get $supplies VSS] 0] ne "GROUND"} {
    check_fail "supply pins of the abstract are [dict keys $supplies], not VDD (power) and VSS (ground)"
  }
  note [format "views: supply pins VDD (%d straps) and VSS (%d straps) on M9" \
    [lindex [dict get $supplies VDD] 1] [lindex [dict get $supplies VSS] 1]]
}

# ============================================================================
# Timing models
# ============================================================================

if {$check eq "models"} {
  set corner_files [dict create SS [input_file SS_LIB] FF [input_file FF_LIB]]
  define_corners {*}[dict keys $corner_files]

  # Every port bit with its direction, and no other pin
  dict for {corner file} $corner_files {
    if {[catch {read_liberty -corner $corner $file} message]} {
      check_fail "reading $file: $message"
    }
    set channel [open $file]
    set header [read $channel 2000]
    close $channel
    if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $header -> library]} {
      check_fail "$file has no library line"
    }
    set pins [get_lib_pins -quiet $library/$top_module/*]
    if {[llength $pins] == 0} {
      check_fail "$file has no cell $top_module in library $library"
    }
    set bits 0
    foreach pin $pins {
      if {[$pin is_bus]} {
        continue
      }
      set name [get_name $pin]
      if {![dict exists $ports $name]} {
        check_fail "pin $name of $file is no port of the netlist"
      }
      if {[get_property $pin direction] ne [dict get $ports $name]} {
        check_fail "pin $name is [get_property $pin direction] in $file and [dict get $ports $name] in the netlist"
      }
      incr bits
    }
    if {$bits != [dict size $ports]} {
      check_fail "$file has $bits pin bits, the netlist [dict size $ports] ports"
    }
    note "views: $library has every port with its direction"
  }

  # The model is placed alone in a top of the same ports and timed at both
  # corners. Both clocks get one period, so that every output is timed from
  # its own clock, and the slack gives its clock-to-output time.
  set wrapper [file rootname $report_file]_top.v
  set channel [open $wrapper w]
  puts $channel "module views_top ([join [dict keys $declarations] {, }]);"
  dict for {name declaration} $declarations {
    puts $channel "  $declaration;"
  }
  puts $channel "  $top_module u_block ([join [lmap name [dict keys $declarations] {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design views_top

  set period 10000.0
  foreach clock $clock_ports {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_output_delay 0 -clock [lindex $clock_ports 0] [all_outputs]

  set figures [dict create]
  foreach corner [dict keys $corner_files] {
    set latest   [expr {$period - [worst_slack -max -corner $corner]}]
    set earliest [worst_slack -min -corner $corner]
    if {!($earliest > 0 && $latest >= $earliest && $latest < $period)} {
      check_fail [format "%s clock-to-output of %.1f to %.1f ps is not a real figure" $corner $earliest $latest]
    }
    dict set figures $corner [list $earliest $latest]
    note [format "views: %s clock-to-output %.1f to %.1f ps" $corner $earliest $latest]
  }

  # The fast view must be clearly faster, at most 0.8 times the slow one
  lassign [dict get $figures SS] slow_earliest slow_latest
  lassign [dict get $figures FF] fast_earliest fast_latest
  if {$fast_latest > 0.8 * $slow_latest || $fast_earliest > 0.8 * $slow_earliest} {
    check_fail [format "FF clock-to-output (%.1f to %.1f ps) is not clearly below SS (%.1f to %.1f ps)" \
      $fast_earliest $fast_latest $slow_earliest $slow_latest]
  }
  note [format "views: FF clock-to-output is %.2f (latest) and %.2f (earliest) of SS" \
    [expr {$fast_latest / $slow_latest}] [expr {$fast_earliest / $slow_earliest}]]
}

if {[llength $lines] < 2} {
  check_fail "unknown check '$check', expected abstract or models"
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel

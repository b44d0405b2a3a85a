# ----------------------------------------------------------------------------
# check_views.tcl  Read-back checks of the hand-off views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set check       $::env(VIEW_CHECK)
set report_file [output_file REPORT]
set top_module  eqf_top

# Edge of each port, as the specification places them. The first pattern
# that matches a port gives its edge.
set port_edges {
  s_axis_* west
  coef_*   east
  *        south
}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layer  M9
set clock_ports   {core_clk hclk}
set chain_count   8
set balance_limit 0.10

# Largest difference of a port's slack between the hand-off and the sign-off
# constraints, in ps
set slack_tolerance 1.0

set lines {}
proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

# Warnings and errors of a command, which end the check, but for those that
# match the pattern in ::expected_warnings. The timer prints its warnings as
# "Warning N:" alone and as "[WARNING STA-N]" inside the layout tool.
set expected_warnings {^$}
proc run_clean {what args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$status} {
    check_fail "$what stopped: $message"
  }
  set warnings [lsearch -all -inline -regexp -not \
    [regexp -all -inline -line {^\s*(?:Warning|\[WARNING|Error|\[ERROR).*$} $output] $::expected_warnings]
  if {[llength $warnings] > 0} {
    check_fail "$what gives [llength $warnings] warning(s), such as: [join [lrange $warnings 0 4] {; }]"
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# ============================================================================
# Ports of the timing netlist
# ============================================================================

# Port bits of the top module, with their directions. The timing netlist
# must hold no physical-only cell.
proc netlist_ports {file top} {
  set text [read_text $file]
  if {![regexp "module $top \\(.*?\\nendmodule" $text module]} {
    check_fail "$file holds no module $top"
  }
  if {[regexp {\m(FILLER\w*|TAPCELL\w*|DECAP\w*)_ASAP7_75t_\w+} $module cell]} {
    check_fail "$file still holds physical-only cells ($cell)"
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

proc read_netlist_ports {} {
  global ports declarations top_module
  set netlist [input_file NETLIST]
  lassign [netlist_ports $netlist $top_module] ports declarations
  note "views: $netlist has [dict size $ports] port bits and no physical-only cell"
  return $netlist
}

# The timing netlist linked against one corner's Liberty. A cell without a
# Liberty view would become an empty box, so every warning fails.
proc link_timing_netlist {corner} {
  global top_module
  set netlist [read_netlist_ports]
  foreach liberty [kit_liberty $corner] {
    if {[catch {read_liberty $liberty} message]} {
      check_fail "reading $liberty: $message"
    }
  }
  run_clean "reading $netlist" read_verilog $netlist
  run_clean "linking $netlist" link_design $top_module
  return $netlist
}

# ============================================================================
# Abstract
# ============================================================================

if {$check eq "abstract"} {
  read_netlist_ports
  set lef_file [input_file LEF]
  set def_file [input_file DEF]

  read_kit_lefs
  if {[catch {read_lef $lef_file} message]} {
    check_fail "reading $lef_file: $message"
  }
  set master [[ord::get_db] findMaster $top_module]
  if {$master eq "NULL"} {
    check_fail "$lef_file has no macro $top_module"
  }
  if {![$master isBlock]} {
    check_fail "macro $top_module is of class [$master getType], not BLOCK"
  }
  set block [read_layout $def_file]

  # Outline against the layout's die
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [$master getWidth]
  set height [$master getHeight]
  if {$width != [$die dx] || $height != [$die dy]} {
    check_fail [format "macro is %.3f x %.3f um, the layout %.3f x %.3f um" \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
      [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  }
  note [format "views: abstract %s is a block of %.3f x %.3f um, as the layout" \
    $top_module [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

  # Shapes of each pin of the layout, as {layer xmin ymin xmax ymax}
  proc box_list {boxes} {
    return [lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
  }
  set layout_pins [dict create]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    dict set layout_pins [$bterm getName] [box_list $boxes]
  }

  # M9 straps of each supply net of the layout
  set layout_straps [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $supply_layer} {
          lappend boxes $sbox
        }
      }
    }
    dict set layout_straps [$net getName] [lsort [lmap box $boxes {list [$box xMin] [$box xMax]}]]
  }

  # Signal pins against the netlist and the layout, each shape on its own edge
  set seen [dict create]
  set supplies [dict create]
  set side_counts [dict create west 0 east 0 south 0]
  set layers_used [dict create]
  foreach mterm [$master getMTerms] {
    set name  [$mterm getName]
    set type  [$mterm getSigType]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] == 0} {
      check_fail "pin $name has no shape"
    }
    if {$type in {POWER GROUND}} {
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          check_fail "supply pin $name has a shape on [[$box getTechLayer] getName], not $supply_layer"
        }
      }
      if {![dict exists $layout_straps $name]} {
        check_fail "supply pin $name is no supply net of the layout"
      }
      set straps [lsort [lmap box $boxes {list [$box xMin] [$box xMax]}]]
      if {$straps ne [dict get $layout_straps $name]} {
        check_fail "the $supply_layer straps of supply pin $name ([llength $straps]) differ from the layout's ([llength [dict get $layout_straps $name]])"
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
    if {![dict exists $layout_pins $name] || [box_list $boxes] ne [dict get $layout_pins $name]} {
      check_fail "pin $name has shapes [box_list $boxes] in the abstract, [expr {[dict exists $layout_pins $name] ? [dict get $layout_pins $name] : {none}}] in the layout"
    }
    foreach {pattern edge} $port_edges {
      if {[string match $pattern $name]} {
        break
      }
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        check_fail "pin $name has a shape on $layer, outside the signal layers $signal_layers"
      }
      dict incr layers_used $layer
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
  note [format "views: every port is a pin on its edge as in the layout (west %d, east %d, south %d), on %s" \
    [dict get $side_counts west] [dict get $side_counts east] [dict get $side_counts south] \
    [join [lsort [dict keys $layers_used]] " and "]]

  if {![dict exists $supplies VDD] || [lindex [dict get $supplies VDD] 0] ne "POWER" ||
      ![dict exists $supplies VSS] || [lindex [dict get $supplies VSS] 0] ne "GROUND"} {
    check_fail "supply pins of the abstract are [dict keys $supplies], not VDD (power) and VSS (ground)"
  }
  note [format "views: supply pins VDD (%d straps) and VSS (%d straps) on %s, every strap of the layout" \
    [lindex [dict get $supplies VDD] 1] [lindex [dict get $supplies VSS] 1] $supply_layer]
}

# ============================================================================
# Timing models
# ============================================================================

# Timing types of each pin's arcs, with their related pins, read from the
# text of a model
proc pin_arcs {file} {
  set arcs [dict create]
  set pin ""
  foreach line [split [read_text $file] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      dict set arcs $pin {}
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?(\w+)"?} $line -> related]} {
    } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict lappend arcs $pin "$type/$related"
    }
  }
  return $arcs
}

proc port_bits {pattern} {
  global ports
  return [lsort -dictionary [lsearch -all -inline -glob [dict keys $ports] $pattern]]
}

if {$check eq "models"} {
  read_netlist_ports
  set model_files [dict create \
    SS       [input_file SS_LIB]       FF       [input_file FF_LIB] \
    shift_SS [input_file SHIFT_SS_LIB] shift_FF [input_file SHIFT_FF_LIB]]
  define_corners {*}[dict keys $model_files]

  # Every port bit with its direction, and no other pin
  set libraries [dict create]
  dict for {corner file} $model_files {
    if {[catch {read_liberty -corner $corner $file} message]} {
      check_fail "reading $file: $message"
    }
    if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} [string range [read_text $file] 0 2000] -> library]} {
      check_fail "$file has no library line"
    }
    dict set libraries $corner $library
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

  # Scan ports. Every model times scan_in and scan_out against their
  # clocks. Only the shift models time scan_en, which the functional mode
  # holds at 0.
  dict for {corner file} $model_files {
    set arcs [pin_arcs $file]
    foreach bit [port_bits scan_in*] {
      foreach type {setup_rising hold_rising} {
        if {[lsearch -glob [dict get $arcs $bit] $type/*] < 0} {
          check_fail "$bit has no $type arc in $file"
        }
      }
    }
    foreach bit [port_bits scan_out*] {
      if {[lsearch -glob [dict get $arcs $bit] rising_edge/*] < 0} {
        check_fail "$bit has no clock-to-output arc in $file"
      }
    }
    set enable_arcs [lsort -unique [dict get $arcs scan_en]]
    if {[string match shift_* $corner]} {
      foreach type {setup_rising hold_rising} {
        foreach clock $clock_ports {
          if {"$type/$clock" ni $enable_arcs} {
            check_fail "scan_en has no $type arc to $clock in $file"
          }
        }
      }
    } elseif {[llength $enable_arcs] > 0} {
      check_fail "scan_en has arcs ($enable_arcs) in $file, but the functional mode holds it"
    }
    note [format "views: %s times scan_in and scan_out, scan_en %s" [dict get $libraries $corner] \
      [expr {[llength $enable_arcs] > 0 ? "by [join $enable_arcs {, }]" : "not (held in this mode)"}]]
  }

  # Each model is placed alone in a top of the same ports and timed at its
  # corner. Both clocks get one period, so that every output is timed from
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
  foreach corner [dict keys $model_files] {
    set latest   [expr {$period - [worst_slack -max -corner $corner]}]
    set earliest [worst_slack -min -corner $corner]
    if {!($earliest > 0 && $latest >= $earliest && $latest < $period)} {
      check_fail [format "%s clock-to-output of %.1f to %.1f ps is not a real figure" $corner $earliest $latest]
    }
    dict set figures $corner [list $earliest $latest]
    note [format "views: %s clock-to-output %.1f to %.1f ps" [dict get $libraries $corner] $earliest $latest]
  }

  # The fast view must be clearly faster, at most 0.8 times the slow one
  foreach {slow fast} {SS FF shift_SS shift_FF} {
    lassign [dict get $figures $slow] slow_earliest slow_latest
    lassign [dict get $figures $fast] fast_earliest fast_latest
    if {$fast_latest > 0.8 * $slow_latest || $fast_earliest > 0.8 * $slow_earliest} {
      check_fail [format "%s clock-to-output (%.1f to %.1f ps) is not clearly below %s (%.1f to %.1f ps)" \
        $fast $fast_earliest $fast_latest $slow $slow_earliest $slow_latest]
    }
    note [format "views: %s clock-to-output is %.2f (latest) and %.2f (earliest) of %s" \
      $fast [expr {$fast_latest / $slow_latest}] [expr {$fast_earliest / $slow_earliest}] $slow]
  }
}

# ============================================================================
# Netlists
# ============================================================================

# The timing netlist links against the slow Liberty with no empty box
if {$check eq "netlist"} {
  set netlist [link_timing_netlist SS]
  set cells [llength [get_cells *]]
  note "views: $netlist links against the kit's Liberty, $cells cells"
}

# The LVS netlist links against the kit's LEF and holds every placed cell,
# the physical-only ones included, with its supply pins on VDD and VSS
if {$check eq "lvs_netlist"} {
  set netlist [input_file NETLIST]
  set def_file [input_file DEF]
  if {![regexp {\nCOMPONENTS (\d+) ;} [read_text $def_file] -> placed]} {
    check_fail "$def_file has no COMPONENTS count"
  }
  read_kit_lefs
  if {[catch {read_verilog $netlist} message]} {
    check_fail "reading $netlist: $message"
  }
  # Linked against the LEF alone, every cell lacks a Liberty view
  set ::expected_warnings {ORD-2011\]? LEF master \S+ has no liberty cell}
  run_clean "linking $netlist" link_design $top_module
  set block [ord::get_db_block]
  set counts [dict create physical 0 macro 0 other 0]
  set open_supplies 0
  foreach inst [$block getInsts] {
    set class [cell_class [$inst getMaster]]
    dict incr counts [expr {$class in {physical macro} ? $class : "other"}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  set total [llength [$block getInsts]]
  if {$total != $placed} {
    check_fail "$netlist has $total cells, the layout $placed"
  }
  if {[dict get $counts physical] == 0} {
    check_fail "$netlist holds no physical-only cell"
  }
  if {$open_supplies > 0} {
    check_fail "$open_supplies supply pins of $netlist are unconnected"
  }
  foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      check_fail "$netlist has no supply port $supply"
    }
  }
  note [format "views: %s links against the kit's LEF, %d cells as the layout (%d physical-only, %d macros), supplies connected" \
    $netlist $total [dict get $counts physical] [dict get $counts macro]]
}

# ============================================================================
# Parasitics
# ============================================================================

# Every net that has a load must be annotated. Outputs that drive nothing
# (unused adder carries) have no wire and are only counted.
if {$check eq "spef"} {
  set netlist [link_timing_netlist SS]
  set spef_file [input_file SPEF]
  run_clean "reading $spef_file" read_spef $spef_file
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set output [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $output -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $output -> partial]} {
    check_fail "annotation report not understood:\n[string range $output 0 2000]"
  }
  set floating 0
  set misses {}
  foreach line [split $output \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {$net ne "" && [llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} {
      incr floating
    } else {
      lappend misses $pin_name
    }
  }
  if {[llength $misses] > 0 || $partial > 0} {
    check_fail "$spef_file leaves [llength $misses] loaded nets and $partial partly unannotated, such as [lrange $misses 0 9]"
  }
  if {$floating != $unannotated} {
    check_fail "$unannotated unannotated drivers reported, $floating of them found without loads"
  }
  note "views: $spef_file annotates every loaded net of $netlist ($floating unloaded outputs have no wire)"
}

# ============================================================================
# Constraints
# ============================================================================

# Worst setup and hold slack of the paths through each port, in ps
proc port_slacks {file} {
  set channel [open $file w]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set direction [get_property [get_ports $port] direction]
    set row [list $port]
    foreach delay {max min} {
      set paths [expr {$direction eq "input" ?
        [find_timing_paths -from [get_ports $port] -path_delay $delay] :
        [find_timing_paths -to   [get_ports $port] -path_delay $delay]}]
      if {[llength $paths] == 0} {
        lappend row none
      } else {
        lappend row [format %.3f [get_property [lindex $paths 0] slack]]
      }
    }
    puts $channel [join $row \t]
  }
  close $channel
}

proc read_slacks {file} {
  set slacks [dict create]
  foreach line [split [string trim [read_text $file]] \n] {
    if {[llength [split $line \t]] != 3} {
      check_fail "$file: line not understood: $line"
    }
    lassign [split $line \t] port setup hold
    dict set slacks $port [list $setup $hold]
  }
  return $slacks
}

# Sign-off's reading: parasitics, then the constraints with sign-off's SDC
# procedures behind the routed tree, then the parasitics again for the port
# loads
if {$check eq "port_slacks"} {
  set corner $::env(CORNER)
  set netlist [link_timing_netlist $corner]
  set spef_file [input_file SPEF]
  set sdc_file [input_file SDC]
  set slack_file [output_file SLACKS]
  run_clean "reading $spef_file" read_spef $spef_file
  set ::clock_tree_built 1
  run_clean "reading $sdc_file" read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  run_clean "reading $spef_file again" read_spef $spef_file
  port_slacks $slack_file
  note "views: port slacks of $sdc_file at $corner written to $slack_file"
}

# A hand-off file is read as a chip team reads it, in a plain session
# without sign-off's procedures. Its slacks must equal sign-off's.
if {$check eq "sdc"} {
  set corner $::env(CORNER)
  set netlist [link_timing_netlist $corner]
  set spef_file [input_file SPEF]
  set sdc_file [input_file SDC]
  set reference_file [input_file REFERENCE]
  set slack_file [output_file SLACKS]
  set text [read_text $sdc_file]
  if {[regexp -line {^.*(?:\msource\M|at_mean_arrival|mean_clock_arrival|/opt/|/work/|/var/|/home/).*$} $text line]} {
    check_fail "$sdc_file is not stand-alone: $line"
  }
  run_clean "reading $sdc_file" read_sdc $sdc_file
  run_clean "reading $spef_file" read_spef $spef_file
  port_slacks $slack_file

  set handoff  [read_slacks $slack_file]
  set signoff  [read_slacks $reference_file]
  if {[lsort [dict keys $handoff]] ne [lsort [dict keys $signoff]]} {
    check_fail "$slack_file and $reference_file list different ports"
  }
  set largest 0.0
  set worst [dict create input {none none} output {none none}]
  dict for {port pair} $handoff {
    set direction [get_property [get_ports $port] direction]
    foreach value $pair reference [dict get $signoff $port] side {setup hold} index {0 1} {
      if {($value eq "none") != ($reference eq "none")} {
        check_fail "$port has $side slack $value with $sdc_file and $reference with the sign-off constraints"
      }
      if {$value eq "none"} {
        continue
      }
      set difference [expr {abs($value - $reference)}]
      if {$difference > $slack_tolerance} {
        check_fail [format "%s %s slack is %.3f ps with %s and %.3f ps with the sign-off constraints" \
          $port $side $value $sdc_file $reference]
      }
      set largest [expr {max($largest, $difference)}]
      set current [lindex [dict get $worst $direction] $index]
      if {$current eq "none" || $value < $current} {
        dict set worst $direction [lreplace [dict get $worst $direction] $index $index $value]
      }
    }
  }
  note [format "views: %s is stand-alone; port slacks at most %.3f ps from sign-off's; worst input setup %s, hold %s; output setup %s, hold %s ps" \
    [file tail $sdc_file] $largest {*}[dict get $worst input] {*}[dict get $worst output]]
}

# ============================================================================
# Scan chains
# ============================================================================

# Buffers and inverters that a chain may pass through
proc chain_buffer {cell} {
  return [regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]
}

# First scan data pin behind a scan_in port, and last output ahead of a
# scan_out port, through buffers and inverters
proc first_on_chain {port} {
  set net [get_nets -quiet [list $port]]
  for {set hops 0} {$hops < 32 && $net ne ""} {incr hops} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $loads]
    if {![chain_buffer $cell]} {
      return $loads
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  return ""
}

proc last_on_chain {port} {
  set net [get_nets -quiet [list $port]]
  for {set hops 0} {$hops < 32 && $net ne ""} {incr hops} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $drivers]
    if {![chain_buffer $cell]} {
      return $drivers
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

if {$check eq "scan"} {
  set netlist [link_timing_netlist SS]
  set chains_file [input_file CHAINS]
  set lengths_file [input_file LENGTHS]

  # Description
  set chains [dict create]
  set design ""
  set number 0
  foreach line [split [read_text $chains_file] \n] {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $fields 0] {
      "" - "#*" {
        continue
      }
      design {
        if {[llength $fields] != 8} {
          check_fail "$chains_file:$number: line not understood: $line"
        }
        set design $fields
      }
      chain {
        lassign $fields - chain - source - exit - flops - latches - parity
        if {[llength $fields] != 12 || ![string is integer -strict $chain] || [dict exists $chains $chain]} {
          check_fail "$chains_file:$number: line not understood: $line"
        }
        dict set chains $chain [dict create source $source exit $exit flops $flops latches $latches elements {} closed 0]
      }
      element {
        lassign $fields - chain position role instance cell clock domain phase inverters buffers parity
        if {[llength $fields] != 12 || ![dict exists $chains $chain] || [dict get $chains $chain closed]} {
          check_fail "$chains_file:$number: line not understood: $line"
        }
        dict with chains $chain {
          lappend elements [list $position $role $instance $cell $clock]
        }
      }
      exit {
        lassign $fields - chain port
        if {[llength $fields] != 6 || ![dict exists $chains $chain] || $port ne [dict get $chains $chain exit]} {
          check_fail "$chains_file:$number: line not understood: $line"
        }
        dict set chains $chain closed 1
      }
      default {
        check_fail "$chains_file:$number: line not understood: $line"
      }
    }
  }
  if {$design eq "" || [lindex $design 1] ne $top_module} {
    check_fail "$chains_file has no design line for $top_module"
  }
  set expected {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend expected $chain
  }
  if {[lsort -integer [dict keys $chains]] ne $expected} {
    check_fail "$chains_file describes chains [lsort -integer [dict keys $chains]], not 0 to [expr {$chain_count - 1}]"
  }

  # Cells of the netlist. Spare flops (spare_*) stay off the chains and out
  # of the count.
  set scan_flops 0
  set spare_flops 0
  set cell_of [dict create]
  foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    dict set cell_of [get_full_name $cell] $ref
    if {[string match SDFH* $ref] && [string match spare_* [get_full_name $cell]]} {
      incr spare_flops
    } elseif {[string match SDFH* $ref]} {
      incr scan_flops
    }
  }

  # Stitch report's lengths, as the scan shift testbench gets them
  set stitched [dict create]
  foreach {line chain length} [regexp -all -inline -line {^\+chain_length_(\d+)=(\d+)$} [read_text $lengths_file]] {
    dict set stitched $chain $length
  }

  set lengths {}
  set total 0
  dict for {chain record} $chains {
    set elements [dict get $record elements]
    if {![dict get $record closed]} {
      check_fail "chain $chain has no exit line"
    }
    set flops [llength [lsearch -all -index 1 $elements flop]]
    set latches [llength [lsearch -all -index 1 $elements lockup]]
    if {$flops != [dict get $record flops] || $latches != [dict get $record latches] ||
        $flops + $latches != [llength $elements]} {
      check_fail "chain $chain lists $flops flops and $latches latches, its header [dict get $record flops] and [dict get $record latches]"
    }
    set position 0
    foreach element $elements {
      lassign $element index role instance cell
      if {$index != [incr position]} {
        check_fail "chain $chain has element $index at position $position"
      }
      if {![dict exists $cell_of $instance] || [dict get $cell_of $instance] ne $cell} {
        check_fail "chain $chain element $index ($instance, $cell) is no such cell of $netlist"
      }
      if {[string match spare_* $instance]} {
        check_fail "chain $chain element $index is the spare $instance"
      }
    }
    if {[dict get $record source] ne "scan_in\[$chain\]" || [dict get $record exit] ne "scan_out\[$chain\]"} {
      check_fail "chain $chain runs from [dict get $record source] to [dict get $record exit]"
    }

    # Ends against the ports of the netlist
    set head [first_on_chain scan_in\[$chain\]]
    set tail [last_on_chain scan_out\[$chain\]]
    set first [lindex $elements 0 2]
    set last  [lindex $elements end 2]
    if {$head eq "" || [get_full_name [get_cells -of_objects $head]] ne $first} {
      check_fail "scan_in\[$chain\] reaches [expr {$head eq "" ? "no single scan pin" : [get_full_name $head]}], the description starts at $first"
    }
    if {$tail eq "" || [get_full_name [get_cells -of_objects $tail]] ne $last} {
      check_fail "scan_out\[$chain\] is driven by [expr {$tail eq "" ? "no single output" : [get_full_name $tail]}], the description ends at $last"
    }

    if {![dict exists $stitched $chain] || [dict get $stitched $chain] != $flops} {
      check_fail "chain $chain has $flops flops, the stitch report [expr {[dict exists $stitched $chain] ? [dict get $stitched $chain] : "none"}]"
    }
    lappend lengths $flops
    incr total $flops
  }
  if {$total != $scan_flops} {
    check_fail "the chains hold $total scan flops, $netlist $scan_flops"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$longest > (1.0 + $balance_limit) * $shortest} {
    check_fail "chain lengths $shortest to $longest differ by more than [expr {round(100 * $balance_limit)}]%"
  }
  note "views: $chains_file describes $chain_count chains of $shortest to $longest flops ($total in all, as $netlist and the stitch report), each from scan_in to scan_out"
  if {$spare_flops > 0} {
    note "views: $spare_flops spare flops of $netlist left out of the chains"
  }
}

if {[llength $lines] < 1} {
  check_fail "unknown check '$check'"
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel

# ----------------------------------------------------------------------------
# timing_reading.tcl  Setup reading of a netlist or placement
# ----------------------------------------------------------------------------

# The flow's settings come first, so that the names below override theirs
set script_dir [file dirname [info script]]
source [file join $script_dir check_common.tcl]
source [file join $script_dir .. flow config.tcl]
source [file join $script_dir .. flow common.tcl]

set netlist_file [optional_file NETLIST]
set def_file     [optional_file DEF]
if {($netlist_file eq "") == ($def_file eq "")} {
  check_fail "give exactly one of NETLIST and DEF"
}
set sdc_file     [input_file SDC]
set report_file  [output_file REPORT]
set path_count   [expr {[info exists ::env(PATH_COUNT)] && $::env(PATH_COUNT) ne "" ? $::env(PATH_COUNT) : 100}]
if {![string is integer -strict $path_count] || $path_count < 1} {
  check_fail "PATH_COUNT $path_count is no positive whole number"
}

set top_module   eqf_top
set sram_count   6
set full_paths   3
set group_rows   15

# Port groups, each timed from or to its ports
set input_groups {
  pixel  {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}
  AHB    {hsel haddr* htrans* hwrite hsize* hwdata* hready}
  scan   {scan_in*}
  reset  {core_rst_n hresetn}
}
set output_groups {
  coefficient {coef_data* coef_valid coef_fault}
  ready       {s_axis_tready}
  AHB         {hrdata* hreadyout hresp}
  scan        {scan_out*}
}

# ============================================================================
# Design at SS
# ============================================================================

# The kit's Liberty has timing groups on output pins, and no LEF master
# needs a warning here
suppress_message STA 1212
suppress_message ORD 2011

read_kit_lefs
foreach liberty [kit_liberty SS] {
  if {[catch {read_liberty $liberty} message]} {
    check_fail "reading $liberty: $message"
  }
}

if {$netlist_file ne ""} {
  if {[catch {read_verilog $netlist_file} message]} {
    check_fail "reading $netlist_file: $message"
  }
  if {[catch {link_design $top_module} message]} {
    check_fail "linking $top_module from $netlist_file: $message"
  }
  set design_file $netlist_file
} else {
  if {[catch {read_def $def_file} message]} {
    check_fail "reading $def_file: $message"
  }
  set design_file $def_file
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  check_fail "$design_file holds no design"
}
if {[$block getName] ne $top_module} {
  check_fail "$design_file holds design [$block getName], not $top_module"
}

# Parasitics as the flow estimates them at placement
if {$def_file ne ""} {
  set_wire_values
  if {[catch {estimate_parasitics -placement} message]} {
    check_fail "wire estimate of $def_file: $message"
  }
  set parasitics "estimated from placement with the platform's wire RC"
} else {
  set parasitics "none, the synthesis netlist has no wires"
}

# No tree is built yet, so the port budgets count from the ideal clock edge
set clock_tree_built 0
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set output [sta::redirect_string_end]
if {$status} {
  check_fail "reading $sdc_file: $message"
}
set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $output]
if {[llength $warnings] > 0} {
  check_fail "$sdc_file gives [llength $warnings] warnings, such as [lindex $warnings 0]"
}
foreach clock_name {core_clk hclk} {
  if {[llength [get_clocks -quiet $clock_name]] != 1} {
    check_fail "$sdc_file defines no clock $clock_name"
  }
  if {[[get_clocks $clock_name] is_propagated]} {
    check_fail "$sdc_file propagates $clock_name, which has no tree yet"
  }
}
if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]] ne "0"} {
  check_fail "$sdc_file does not hold scan_en at 0"
}

# ============================================================================
# Cell counts
# ============================================================================

set counts [dict create cells 0 flops 0 scan 0 gates 0 srams 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class  [cell_class $master]
  if {$class eq "physical"} {
    continue
  }
  dict incr counts cells
  set base [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {}]
  if {[string match DFF* $base] || [string match SDF* $base]} {
    dict incr counts flops
  }
  if {[string match SDF* $base]} {
    dict incr counts scan
  }
  if {[string match ICG* $base]} {
    dict incr counts gates
  }
  if {[$master getName] eq $sram_master} {
    dict incr counts srams
  }
}
if {[dict get $counts srams] != $sram_count} {
  check_fail "$design_file holds [dict get $counts srams] SRAMs, not $sram_count"
}
if {[dict get $counts flops] == 0 || [dict get $counts gates] == 0} {
  check_fail "$design_file holds no flops or no clock gates"
}

# ============================================================================
# Names and groups
# ============================================================================

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc is_port {pin} {
  return [$pin is_top_level_port]
}

# Register or port name without bit indices and without the synthesis
# suffix of the flop ($_DFF_P_ and the like)
proc group_name {pin} {
  if {[is_port $pin]} {
    set name [get_full_name $pin]
  } else {
    set name [get_full_name [$pin instance]]
  }
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

proc unit_name {pin} {
  if {[is_port $pin]} {
    return (ports)
  }
  set name [get_full_name [$pin instance]]
  if {[string first . $name] < 0} {
    return (top)
  }
  return [lindex [split $name .] 0]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return (none)
  }
  return [get_name $clock]
}

# Path ends are read out into plain lists at once, because a later timing
# query can rebuild the search data and leave them dangling
proc path_ends {args} {
  set result {}
  foreach path_end [find_timing_paths {*}$args] {
    set slack [$path_end slack]
    if {![string is double -strict $slack]} {
      check_fail "no slack at [get_full_name [$path_end pin]]"
    }
    set start [get_property $path_end startpoint]
    lappend result [list $slack [get_full_name [$path_end pin]] [unit_name [$path_end pin]] \
      [group_name [$path_end pin]] [get_full_name $start] [group_name $start] \
      [clock_name [$path_end target_clk]]]
  }
  return $result
}

# Worst path of each endpoint, worst first
proc by_endpoint {ends} {
  set worst [dict create]
  foreach item $ends {
    set name [lindex $item 1]
    if {![dict exists $worst $name] || [lindex $item 0] < [lindex [dict get $worst $name] 0]} {
      dict set worst $name $item
    }
  }
  return [lsort -real -index 0 [dict values $worst]]
}

# ============================================================================
# Failing endpoints
# ============================================================================

set endpoint_limit 1000000
set failing [path_ends -path_delay max -group_path_count $endpoint_limit -endpoint_path_count 1 -slack_max 0]
if {[llength $failing] >= $endpoint_limit} {
  check_fail "more than $endpoint_limit failing path ends"
}
set failing [lmap item [by_endpoint $failing] {
  if {[lindex $item 0] >= 0} continue
  set item
}]

# The failing endpoints must add up to the timer's own total
set total_slack 0.0
foreach item $failing {
  set total_slack [expr {$total_slack + [lindex $item 0]}]
}
set timer_total [sta::total_negative_slack_cmd max]
if {abs($total_slack - $timer_total) > 1e-12} {
  check_fail "failing endpoints add up to [ps $total_slack] ps, the timer's TNS is [ps $timer_total] ps"
}

proc add_to {table_name key slack} {
  upvar $table_name table
  if {![dict exists $table $key]} {
    dict set table $key [list 0 $slack 0.0]
  }
  lassign [dict get $table $key] count worst total
  dict set table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

set by_clock [dict create]
set by_unit  [dict create]
set by_pair  [dict create]
foreach item $failing {
  lassign $item slack end_name unit end_group start_name start_group clock
  add_to by_clock $clock $slack
  add_to by_unit $unit $slack
  add_to by_pair "$start_group -> $end_group" $slack
}

# Worst setup slack of each capture clock, also where it is met
set clock_worst [dict create]
foreach clock [all_clocks] {
  set ends [path_ends -path_delay max -to $clock -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    check_fail "no setup path is captured by [get_name $clock]"
  }
  dict set clock_worst [get_name $clock] [lindex [by_endpoint $ends] 0 0]
}

# ============================================================================
# Worst paths
# ============================================================================

set vt_cells [dict create logic [dict create] clocked [dict create]]
set depths   {}
set cell_delay 0.0
set wire_delay 0.0
set worst_depth ""

# Each path runs from its start point to the endpoint. The launch arc of a
# register or SRAM is taken from the ideal clock edge named in the tag of
# its first point, and the input delay of a port is left out.
proc read_path {path_end} {
  global period_of
  set points [get_property $path_end points]
  if {[llength $points] < 2} {
    check_fail "the path to [get_full_name [$path_end pin]] has [llength $points] points"
  }
  set first [lindex $points 0]
  set cells {}
  set cell_sum 0.0
  set wire_sum 0.0
  if {![is_port [$first pin]]} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$first tag] -> clock edge]} {
      check_fail "no launch clock in the tag [$first tag]"
    }
    set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    set launch [expr {[$first arrival] - $edge_time}]
    if {$launch < 0 || $launch > [dict get $period_of $clock]} {
      check_fail "launch arc of [ps $launch] ps at [get_full_name [$first pin]]"
    }
    set cell_sum $launch
    lappend cells [list clocked [get_full_name [[$first pin] instance]] [get_property [[$first pin] instance] ref_name]]
  }
  # A full adder's sum follows its carry output within the cell, so the two
  # outputs make one cell on the path
  set previous [$first arrival]
  set previous_cell ""
  foreach point [lrange $points 1 end] {
    set pin   [$point pin]
    set delay [expr {[$point arrival] - $previous}]
    set previous [$point arrival]
    if {![is_port $pin] && [get_property $pin direction] eq "output"} {
      set cell_sum [expr {$cell_sum + $delay}]
      set cell_name [get_full_name [$pin instance]]
      if {$cell_name ne $previous_cell} {
        lappend cells [list logic $cell_name [get_property [$pin instance] ref_name]]
      }
      set previous_cell $cell_name
    } else {
      set wire_sum [expr {$wire_sum + $delay}]
    }
  }
  set end_pin [[lindex $points end] pin]
  if {![is_port $end_pin]} {
    lappend cells [list clocked [get_full_name [$end_pin instance]] [get_property [$end_pin instance] ref_name]]
  }
  return [list $cell_sum $wire_sum $cells]
}

set period_of [dict create]
foreach clock [all_clocks] {
  dict set period_of [get_name $clock] [$clock period]
}

# One path per endpoint and path group, ranked over all groups
set ranked [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
                    -endpoint_path_count 1 -sort_by_slack] {
  set end_name [get_full_name [$path_end pin]]
  set slack    [$path_end slack]
  if {![string is double -strict $slack]} {
    check_fail "no setup slack at $end_name"
  }
  if {[dict exists $ranked $end_name] && [lindex [dict get $ranked $end_name] 0] <= $slack} {
    continue
  }
  dict set ranked $end_name [list $slack $end_name {*}[read_path $path_end] [$path_end pin]]
}
set ranked [lrange [lsort -real -index 0 [dict values $ranked]] 0 [expr {$path_count - 1}]]
if {[llength $ranked] < $path_count} {
  check_fail "only [llength $ranked] setup endpoints found, $path_count asked for"
}

foreach item $ranked {
  lassign $item slack end_name cell_sum wire_sum cells end_pin
  set cell_delay [expr {$cell_delay + $cell_sum}]
  set wire_delay [expr {$wire_delay + $wire_sum}]
  set depth 0
  foreach cell $cells {
    lassign $cell kind name master
    if {$kind eq "logic"} {
      incr depth
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict set vt_cells $kind $name $vt
    } elseif {$master ne $sram_master} {
      check_fail "cell $name ($master) on the path to $end_name has no Vt suffix"
    }
  }
  lappend depths $depth
  if {$worst_depth eq ""} {
    set worst_depth $depth
  }
}
if {$cell_delay <= 0} {
  check_fail "the worst $path_count paths have no cell delay"
}
if {$def_file ne "" && $wire_delay <= 0} {
  check_fail "the worst $path_count paths have no wire delay on a placed design"
}
set depths [lsort -integer $depths]
set middle [expr {[llength $depths] / 2}]
if {[llength $depths] % 2} {
  set median_depth [lindex $depths $middle]
} else {
  set median_depth [format %g [expr {([lindex $depths $middle-1] + [lindex $depths $middle]) / 2.0}]]
}

set vt_rows {}
foreach kind {logic clocked} {
  set mix [dict create SL 0 L 0 R 0]
  dict for {name vt} [dict get $vt_cells $kind] {
    dict incr mix $vt
  }
  lappend vt_rows [list $kind $mix]
}

# ============================================================================
# SRAM and port paths
# ============================================================================

# Worst setup path of a set of pins: start or end of the worst path
proc worst_through {label option pins} {
  if {[llength $pins] == 0} {
    check_fail "no pin in the set $label"
  }
  set ends [by_endpoint [path_ends -path_delay max $option $pins -group_path_count 1 -endpoint_path_count 1]]
  if {[llength $ends] == 0} {
    check_fail "no setup path $option $label"
  }
  return [lindex $ends 0]
}

set sram_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *]] {
  set port_name [regsub {\[[0-9]+\]$} [$pin port_name] {}]
  if {$port_name eq "clk"} {
    continue
  }
  dict lappend sram_pins [list [get_property $pin direction] $port_name] $pin
}
if {![dict exists $sram_pins {output rd_out}]} {
  check_fail "the SRAMs have no rd_out pins"
}

set sram_rows {}
foreach key [lsort [dict keys $sram_pins]] {
  lassign $key direction port_name
  set pins [dict get $sram_pins $key]
  if {$direction eq "output"} {
    set worst [worst_through "SRAM $port_name" -through $pins]
    lappend sram_rows [list from $port_name [llength $pins] [lindex $worst 0] [lindex $worst 1]]
  } else {
    set worst [worst_through "SRAM $port_name" -to $pins]
    lappend sram_rows [list into $port_name [llength $pins] [lindex $worst 0] [lindex $worst 4]]
  }
}
if {[llength $sram_rows] < 2} {
  check_fail "no SRAM input pins found"
}

# Before the scan stitch the scan inputs connect to no cell and the scan
# outputs are tied low. A group whose every port is idle in this way is
# listed as such, and any other group must have a path.
proc group_ports {label patterns} {
  global block
  set ports {}
  set idle [dict create open 0 tied 0]
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
      check_fail "no port matches $pattern of the $label group"
    }
    foreach port $found {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        dict incr idle open
      } elseif {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        dict incr idle tied
      }
    }
    lappend ports {*}$found
  }
  return [list $ports $idle]
}

set port_rows {}
foreach {direction groups option other} {from input_groups -from 1 to output_groups -to 4} {
  foreach {label patterns} [set $groups] {
    lassign [group_ports $label $patterns] ports idle
    if {[dict get $idle open] + [dict get $idle tied] == [llength $ports]} {
      lappend port_rows [list $direction $label [llength $ports] "" \
        "[dict get $idle open] connect to no cell, [dict get $idle tied] are tied"]
      continue
    }
    set worst [worst_through "$label ports" $option $ports]
    lappend port_rows [list $direction $label [llength $ports] [ps [lindex $worst 0]] [lindex $worst $other]]
  }
}

# ============================================================================
# Hold
# ============================================================================

set hold_failing [by_endpoint [path_ends -path_delay min -group_path_count $endpoint_limit \
                                 -endpoint_path_count 1 -slack_max 0]]
set hold_failing [lmap item $hold_failing {
  if {[lindex $item 0] >= 0} continue
  set item
}]
set hold_worst [lindex [by_endpoint [path_ends -path_delay min -group_path_count 1 -endpoint_path_count 1]] 0]
if {$hold_worst eq ""} {
  check_fail "no hold path found"
}

# ============================================================================
# Worst paths in full
# ============================================================================

set full_text ""
foreach item [lrange $ranked 0 [expr {$full_paths - 1}]] {
  sta::redirect_string_begin
  report_checks -path_delay max -to [lindex $item end] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
  append full_text [sta::redirect_string_end]
}
if {[regexp -all {slack \((VIOLATED|MET)\)} $full_text] < $full_paths} {
  check_fail "the full report of the worst $full_paths paths is incomplete"
}

# ============================================================================
# Report
# ============================================================================

set lines {}
lappend lines "Setup reading of $top_module at SS, func mode"
if {$netlist_file ne ""} {
  lappend lines "netlist       $netlist_file"
} else {
  lappend lines "layout        $def_file"
}
lappend lines "constraints   $sdc_file"
lappend lines "clocks        [join [lmap clock [all_clocks] {format "%s %s ps" [get_name $clock] [ps [$clock period]]}] {, }], ideal"
lappend lines "parasitics    $parasitics"
lappend lines [format "cells         %d, %d flops (%d scan), %d clock gates, %d SRAMs" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts scan] \
  [dict get $counts gates] [dict get $counts srams]]
lappend lines ""
lappend lines "Slacks are in ps, with the derates and uncertainty of the constraints."
lappend lines "Each endpoint counts once, with its worst path."

lappend lines ""
lappend lines "1. Setup slack by capture clock"
lappend lines ""
lappend lines [format "  %-10s %9s %12s %8s" clock worst TNS failing]
foreach clock [dict keys $clock_worst] {
  lassign [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {0 0 0.0}}] count worst total
  lappend lines [format "  %-10s %9s %12s %8d" $clock [ps [dict get $clock_worst $clock]] [ps $total] $count]
}
dict for {clock row} $by_clock {
  if {![dict exists $clock_worst $clock]} {
    lassign $row count worst total
    lappend lines [format "  %-10s %9s %12s %8d" $clock [ps $worst] [ps $total] $count]
  }
}
lappend lines [format "  %-10s %9s %12s %8d" all [ps [tcl::mathfunc::min {*}[dict values $clock_worst]]] \
  [ps $total_slack] [llength $failing]]

lappend lines ""
lappend lines "2. Failing endpoints by unit"
lappend lines ""
if {[dict size $by_unit] == 0} {
  lappend lines "  No endpoint fails."
} else {
  lappend lines [format "  %-20s %8s %9s %12s" unit failing worst TNS]
  foreach unit [lsort [dict keys $by_unit]] {
    lassign [dict get $by_unit $unit] count worst total
    lappend lines [format "  %-20s %8d %9s %12s" $unit $count [ps $worst] [ps $total]]
  }
}

lappend lines ""
lappend lines "3. Failing endpoints by start and end group, $group_rows largest of [dict size $by_pair]"
lappend lines ""
if {[dict size $by_pair] == 0} {
  lappend lines "  No endpoint fails."
} else {
  set pairs {}
  dict for {pair row} $by_pair {
    lappend pairs [list $pair {*}$row]
  }
  set pairs [lsort -real -index 2 $pairs]
  set pairs [lsort -integer -decreasing -index 1 $pairs]
  lappend lines [format "  %-76s %6s %9s" "start group -> end group" failing worst]
  foreach row [lrange $pairs 0 [expr {$group_rows - 1}]] {
    lassign $row pair count worst
    lappend lines [format "  %-76s %6d %9s" $pair $count [ps $worst]]
  }
}

lappend lines ""
lappend lines "4. Worst $path_count setup paths"
lappend lines ""
lappend lines [format "  Slack runs from %s to %s ps." [ps [lindex $ranked 0 0]] [ps [lindex $ranked end 0]]]
lappend lines [format "  Logic depth (cells after the launching register) is %d to %d, median %s; the worst path has %d." \
  [lindex $depths 0] [lindex $depths end] $median_depth $worst_depth]
set delay_sum [expr {$cell_delay + $wire_delay}]
lappend lines [format "  Cell delay is %.1f%% and wire delay %.1f%% of the %s ps summed over the paths." \
  [expr {100.0 * $cell_delay / $delay_sum}] [expr {100.0 * $wire_delay / $delay_sum}] [ps $delay_sum]]
lappend lines "  Cell delay includes the launch arc of each register and SRAM."
lappend lines ""
lappend lines "  The cells on these paths, each counted once, have the following Vt."
lappend lines ""
lappend lines [format "  %-10s %7s %7s %7s %7s" cells SLVT LVT RVT total]
foreach row $vt_rows {
  lassign $row kind mix
  set total [expr {[dict get $mix SL] + [dict get $mix L] + [dict get $mix R]}]
  lappend lines [format "  %-10s %7d %7d %7d %7d" $kind [dict get $mix SL] [dict get $mix L] [dict get $mix R] $total]
}

lappend lines ""
lappend lines "5. SRAM paths"
lappend lines ""
lappend lines [format "  %-5s %-10s %5s %9s  %s" path pins count worst "other end of the worst path"]
foreach row $sram_rows {
  lassign $row direction port_name count slack other
  lappend lines [format "  %-5s %-10s %5d %9s  %s" $direction $port_name $count [ps $slack] $other]
}

lappend lines ""
lappend lines "6. Port paths"
lappend lines ""
lappend lines "  scan_en is held at 0 by case analysis and starts no path."
lappend lines ""
lappend lines [format "  %-5s %-12s %5s %9s  %s" path ports count worst "other end of the worst path"]
foreach row $port_rows {
  lassign $row direction label count slack other
  lappend lines [format "  %-5s %-12s %5d %9s  %s" $direction $label $count $slack $other]
}

lappend lines ""
lappend lines "7. Hold at SS"
lappend lines ""
lappend lines [format "  Worst hold slack is %s ps at %s, and %d endpoints fail." \
  [ps [lindex $hold_worst 0]] [lindex $hold_worst 1] [llength $hold_failing]]

lappend lines ""
lappend lines "8. Worst $full_paths paths"
lappend lines ""
lappend lines [string trimright $full_text]

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
exit 0

# ----------------------------------------------------------------------------
# input_paths.tcl  Setup and hold of the input ports by group
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set def_file    [input_file DEF]
set spef_file   [input_file SPEF]
set sdc_file    [input_file SDC]
set report_file [output_file REPORT]
set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  check_fail "CORNER $corner is none of SS, TT, FF"
}

# The hand-off timing models are written without the port drivers of the
# constraints, so DRIVERS=drop times the ports as the models see them
set drivers [expr {[info exists ::env(DRIVERS)] ? $::env(DRIVERS) : "keep"}]
if {$drivers ni {keep drop}} {
  check_fail "DRIVERS $drivers is neither keep nor drop"
}

set port_groups {
  s_axis_tdata  {s_axis_tdata*}
  s_axis_tvalid {s_axis_tvalid}
  s_axis_tuser  {s_axis_tuser}
  s_axis_tlast  {s_axis_tlast}
  hwdata        {hwdata*}
  haddr         {haddr*}
  hsize         {hsize*}
  htrans        {htrans*}
  hsel          {hsel}
  hwrite        {hwrite}
  hready        {hready}
  scan_in       {scan_in*}
}

# ============================================================================
# Design and timing
# ============================================================================

# The kit's Liberty has timing groups on output pins, the two clocks share
# no period, and no LEF master needs a warning here
suppress_message STA 1212
suppress_message STA 1010
suppress_message ORD 2011

read_kit_lefs
foreach liberty [kit_liberty $corner] {
  if {[catch {read_liberty $liberty} message]} {
    check_fail "reading $liberty: $message"
  }
}
if {[catch {read_def $def_file} message]} {
  check_fail "reading $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  check_fail "$def_file holds no placed design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A SPEF of another layout reads with warnings only, so every warning fails
sta::redirect_string_begin
set status [catch {read_spef $spef_file} message]
set output [sta::redirect_string_end]
if {$status} {
  check_fail "reading $spef_file: $message"
}
set warnings [regexp -all -inline -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $output]
if {[llength $warnings] > 0} {
  check_fail "$spef_file does not fit $def_file, [llength $warnings] warnings such as [lindex $warnings 0]"
}

# The input budgets count from the mean clock arrival of the built tree,
# which needs the parasitics, so the constraints come last
set timing_sdc $sdc_file
if {$drivers eq "drop"} {
  set channel [open $sdc_file]
  set sdc_lines [split [read $channel] \n]
  close $channel
  set kept_lines [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}]
  if {[llength $kept_lines] == [llength $sdc_lines]} {
    check_fail "no set_driving_cell line found in $sdc_file"
  }
  set channel [file tempfile timing_sdc input_paths.sdc]
  puts $channel [join $kept_lines \n]
  close $channel
}

set clock_tree_built 1
if {[catch {read_sdc $timing_sdc} message]} {
  check_fail "reading $sdc_file: $message"
}
if {$drivers eq "drop"} {
  file delete $timing_sdc
}
if {[llength [all_clocks]] == 0} {
  check_fail "$sdc_file defines no clock"
}

# ============================================================================
# Path points
# ============================================================================

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    return [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  return "-"
}

proc location_um {instance} {
  global dbu
  set cell [sta::find_instance $instance]
  if {$cell eq "NULL"} {
    check_fail "instance $instance of a path is not in the layout"
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The timer's own report of the path is split into the launch clock, the
# data path from the port and the capture clock. Every line up to the data
# required time must be read, or the report fails.
proc read_path_report {text} {
  set section launch
  set data {}
  set capture {}
  set external ""
  set edge ""
  set started 0
  foreach line [split $text \n] {
    if {[regexp {^-+$} $line]} {
      if {$started} {
        break
      }
      set started 1
      continue
    }
    if {!$started || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?\s*$} $line -> delay time name master]} {
      set point [list $delay $time $name $master]
      switch $section {
        data    { lappend data $point }
        capture { lappend capture $point }
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+input external delay\s*$} $line -> delay time]} {
      set external [list $delay $time]
      set section data
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time\s*$} $line]} {
      set section capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)\s*$} $line -> delay time]} {
      if {$section eq "capture"} {
        set edge $time
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock source latency|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time)\s*$} $line]} {
      continue
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time\s*$} $line]} {
      break
    } else {
      check_fail "unparsed line in the path report: $line"
    }
  }
  if {$external eq "" || [llength $data] < 2 || [llength $capture] < 2 || $edge eq ""} {
    check_fail "the path report has no input delay, data path or capture clock:\n$text"
  }
  return [list $external $data $capture $edge]
}

# ============================================================================
# Worst path of each group
# ============================================================================

# The worst register check from the group's ports, its figures from the
# timer's path end and its points from the timer's report of that path. The
# two must agree, or the report fails.
proc worst_input_path {pattern delay_type} {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    check_fail "no port matches $pattern"
  }
  set path_ends [find_timing_paths -from $ports -path_delay $delay_type \
                   -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach path_end $path_ends {
    if {[$path_end is_check]} {
      set worst $path_end
      break
    }
  }
  if {$worst eq ""} {
    check_fail "no register check from $pattern ($delay_type)"
  }

  set slack [$worst slack]
  if {![string is double -strict $slack]} {
    check_fail "no $delay_type slack from $pattern"
  }
  set end_pin  [$worst pin]
  set start    [lindex [[$worst path] pins] end]
  set figures [dict create \
    port      [get_full_name $start] \
    endpoint  [get_full_name $end_pin] \
    arrival   [ps [$worst data_arrival_time]] \
    latency   [ps [$worst target_clk_delay]] \
    check     [ps [$worst margin]] \
    slack     [ps $slack]]

  sta::redirect_string_begin
  report_checks -from $start -to $end_pin -path_delay $delay_type \
    -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  lassign [read_path_report $text] external data capture edge

  set data_end [lindex $data end 1]
  set capture_latency [expr {[lindex $capture end 1] - $edge}]
  if {abs($data_end - [dict get $figures arrival]) > 0.01 ||
      abs($capture_latency - [dict get $figures latency]) > 0.01} {
    check_fail [format "report and path end of %s differ: arrival %.3f against %.3f, latency %.3f against %.3f" \
      [dict get $figures endpoint] $data_end [dict get $figures arrival] $capture_latency [dict get $figures latency]]
  }
  lassign $external budget launch_time
  dict set figures budget    $budget
  dict set figures reference [expr {$launch_time - $budget}]
  dict set figures to_data   [expr {$data_end - $launch_time}]
  dict set figures data      $data
  dict set figures capture   $capture
  dict set figures edge      $edge
  dict set figures launch    $launch_time
  return $figures
}

set results {}
foreach {group pattern} $port_groups {
  lappend results $group [worst_input_path $pattern max] [worst_input_path $pattern min]
}

# ============================================================================
# Report
# ============================================================================

proc register_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

set lines {}
lappend lines "Input paths of [$block getName], $corner corner"
lappend lines "layout       $def_file"
lappend lines "parasitics   $spef_file"
lappend lines "constraints  $sdc_file"
lappend lines "drivers      [expr {$drivers eq "keep" ? "as constrained" : "left out, as in the timing models"}]"
lappend lines ""
lappend lines "Times in ps. Reference is the clock arrival at the reference register of"
lappend lines "the input delay, and budget is the input delay itself. Port to D runs from"
lappend lines "the port, with its driver, to the data pin. Latency is the capture clock"
lappend lines "arrival at the register. Arc is the figure of the block's timing model,"
lappend lines "port to D less latency plus setup, or latency less port to D plus hold."
lappend lines "It matches the model's arc at zero slews when the drivers are left out."
lappend lines ""

foreach {kind title column} {max "Worst setup path of each group" setup min "Worst hold path of each group" hold} {
  lappend lines $title
  lappend lines [format "  %-13s %-17s %9s %8s %9s %9s %8s %8s %8s  %s" \
    group port reference budget "port to D" latency $column slack arc register]
  foreach {group setup hold} $results {
    set figures [expr {$kind eq "max" ? $setup : $hold}]
    dict with figures {
      set arc [expr {$kind eq "max" ? $to_data - $latency + $check : $latency - $to_data + $check}]
      lappend lines [format "  %-13s %-17s %9.1f %8.1f %9.1f %9.1f %8.1f %8.1f %8.1f  %s" \
        $group $port $reference $budget $to_data $latency $check $slack $arc [register_of $endpoint]]
    }
  }
  lappend lines ""
}

lappend lines "Cells of the worst setup paths"
foreach {group setup hold} $results {
  dict with setup {
    lappend lines ""
    lappend lines [format "%s: %s to %s, slack %.1f ps" $group $port $endpoint $slack]
    lappend lines [format "  %-6s %8s %9s  %-44s %-22s %-5s %8s %8s" \
      path stage arrival pin cell vt x_um y_um]
    foreach {section points base} [list data $data $launch capture $capture $edge] {
      foreach point $points {
        lassign $point delay time name master
        if {$master eq "in"} {
          set master port
          set vt "-"
          set x ""
          set y ""
        } else {
          set vt [vt_of $master]
          lassign [location_um [register_of $name]] x y
          set x [format %.2f $x]
          set y [format %.2f $y]
        }
        lappend lines [format "  %-6s %8.1f %9.1f  %-44s %-22s %-5s %8s %8s" \
          $section $delay [expr {$time - $base}] $name $master $vt $x $y]
      }
    }
  }
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit 0

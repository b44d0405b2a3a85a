# ----------------------------------------------------------------------------
# common.tcl  Shared procedures of the metal ECO stages
# ----------------------------------------------------------------------------

proc read_patch {path} {
  if {![file exists $path]} {
    flow_fail "patch $path not found"
  }
  set lines {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    regsub {#.*$} $line {} line
    if {[string trim $line] ne ""} {
      lappend lines [regexp -all -inline {\S+} $line]
    }
  }
  close $file
  return $lines
}

proc split_pin {reference} {
  if {![regexp {^(.*)/([^/]+)$} $reference -> inst pin]} {
    flow_fail "$reference is not INSTANCE/PIN"
  }
  return [list $inst $pin]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "instance $name of the patch is not in the layout"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "$inst_name has no pin $pin"
  }
  return $iterm
}

proc write_touched_nets {path names} {
  set file [open $path w]
  foreach name $names {
    puts $file $name
  }
  close $file
}

proc read_touched_nets {path} {
  if {![file exists $path]} {
    flow_fail "list of touched nets $path not found"
  }
  set file [open $path]
  set names [regexp -all -inline {\S+} [read $file]]
  close $file
  return $names
}

# dont_touch state of every spare cell and spare tie net, for the spare check
proc write_dont_touch {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  puts $file "# dont_touch of the spare cells and their tie nets"
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      puts $file [format "inst  %-20s %d" [$inst getName] [$inst isDoNotTouch]]
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      puts $file [format "net   %-20s %d" [$net getName] [$net isDoNotTouch]]
    }
  }
  close $file
}

# Worst slew, setup and hold slack (ps) at the loads of a net, over the
# loaded scenes, and the tightest slew limit that the timer reports
proc load_figures {net_name} {
  set slew 0.0
  set setup ""
  set hold ""
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    foreach {kind property} {setup slack_max hold slack_min} {
      set value [get_property $pin $property]
      if {$value ne "" && abs($value) < 1e6 && ([set $kind] eq "" || $value < [set $kind])} {
        set $kind $value
      }
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -net $net_name -verbose -max_count 1000
  set text [sta::redirect_string_end]
  set limits [regexp -all -inline -line {^max slew\s+([-0-9.]+)} $text]
  set limit ""
  foreach {- value} $limits {
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  return [list $slew $limit [expr {$setup eq "" ? "-" : $setup}] [expr {$hold eq "" ? "-" : $hold}]]
}

proc format_ps {value} {
  return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

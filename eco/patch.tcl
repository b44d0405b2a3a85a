# ----------------------------------------------------------------------------
# patch.tcl  Netlist patch applied to the released layout
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl
source eco/config.tcl

set_thread_count $thread_count
read_libraries
if {![file exists $eco_start_odb]} {
  flow_fail "released layout $eco_start_odb not found"
}
read_db $eco_start_odb

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $build_dir/reports

# ============================================================================
# Patch file
# ============================================================================

set lines {}
set file [open $eco_patch_file]
foreach line [split [read $file] \n] {
  regsub {#.*$} $line {} line
  if {[string trim $line] ne ""} {
    lappend lines [regexp -all -inline {\S+} $line]
  }
}
close $file
puts "eco: [llength $lines] patch lines read from $eco_patch_file"

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    flow_fail "instance $name of the patch is not in the layout"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# A pin without a net gets a new one, named after the pin
set net_count 0
proc net_on {iterm} {
  global block eco_prefix net_count
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    incr net_count
    set net [odb::dbNet_create $block [format "%s_net_%03d" $eco_prefix $net_count]]
    $iterm connect $net
  }
  return $net
}

# A reference is 'pin INST/PIN', 'new INST/PIN' or 'port NAME'. An input port
# is taken behind its port buffer, where it has one.
proc resolve {kind value} {
  global block
  switch -- $kind {
    pin - new {
      regexp {^(.*)/([^/]+)$} $value -> inst_name pin
      return [net_on [find_iterm [find_inst $inst_name] $pin]]
    }
    port {
      set bterm [$block findBTerm $value]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        flow_fail "port $value of the patch is not connected in the layout"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [master_base [[[lindex $loads 0] getInst] getMaster] getName]]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  flow_fail "unknown reference '$kind $value'"
}

# The pins of each net before its first change are kept, so that a net that
# ends with the same pins is not counted as touched
proc pin_names {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

proc note_net {net} {
  global touched original
  if {![dict exists $original [$net getName]]} {
    dict set original [$net getName] [pin_names $net]
  }
  dict set touched [$net getName] 1
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_net $old
    $iterm disconnect
  }
  note_net $net
  $iterm connect $net
  return $old
}

# ============================================================================
# Cells added
# ============================================================================

# Register names of the netlists carry bus indices in their text, which the
# database keeps escaped, as it does for the released registers
proc db_name {name} {
  if {[string first "\\\[" $name] < 0} {
    return [string map {\[ \\\[ \] \\\]} $name]
  }
  return $name
}

set touched  [dict create]
set original [dict create]
set new_insts {}
set siblings [dict create]
foreach words $lines {
  lassign $words verb name master
  if {$verb ni {add flop}} {
    continue
  }
  set name [db_name $name]
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    flow_fail "cell $master not found"
  }
  if {[$block findInst $name] ne "NULL"} {
    flow_fail "instance $name already exists in the released layout"
  }
  lappend new_insts [odb::dbInst_create $block $lib_master $name]
}

# ============================================================================
# Connections
# ============================================================================

set detached {}
set reconnected 0
foreach words $lines {
  set verb [lindex $words 0]
  switch -- $verb {
    connect {
      regexp {^(.*)/([^/]+)$} [lindex $words 1] -> inst_name pin
      set net [resolve [lindex $words 2] [lindex $words 3]]
      move_pin [find_iterm [find_inst $inst_name] $pin] $net
    }
    clock {
      # Clock and scan enable come from the named register's own nets
      set inst    [find_inst [lindex $words 1]]
      set sibling [find_inst [lindex $words 3]]
      move_pin [find_iterm $inst CLK] [[find_iterm $sibling CLK] getNet]
      move_pin [find_iterm $inst SE]  [[find_iterm $sibling SE] getNet]
      dict set siblings [$inst getName] $sibling
    }
    reconnect {
      if {[lindex $words 1] eq "port"} {
        # The port buffer nearest the logic takes the new driver
        set bterm [$block findBTerm [lindex $words 2]]
        if {$bterm eq "NULL"} {
          flow_fail "port [lindex $words 2] not found"
        }
        set net [resolve [lindex $words 3] [lindex $words 4]]
        set port_net [$bterm getNet]
        set input NULL
        while {1} {
          set driver [driver_iterm $port_net]
          if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [master_base [[[$driver getInst] getMaster] getName]]]} {
            break
          }
          set input [[$driver getInst] findITerm A]
          set port_net [$input getNet]
        }
        if {$input eq "NULL"} {
          flow_fail "port [lindex $words 2] has no buffer to take the new driver"
        }
        lappend detached [move_pin $input $net]
      } else {
        regexp {^(.*)/([^/]+)$} [lindex $words 1] -> inst_name pin
        set net [resolve [lindex $words 2] [lindex $words 3]]
        lappend detached [move_pin [find_iterm [find_inst $inst_name] $pin] $net]
      }
      incr reconnected
    }
  }
}

# ============================================================================
# Cells removed
# ============================================================================

# The patch names the frozen gates left without a load. Buffers that layout
# repair put behind them go too, found by the same rule.
proc is_logic {inst} {
  set master [$inst getMaster]
  set base [master_base [$master getName]]
  return [expr {![$master isBlock] && [$master getType] eq "CORE" &&
                ![regexp {^(SDF|DFF|DLL|DHL|ICG|TIE|TAP|FILLER|DECAP)} $base] && ![$inst isDoNotTouch]}]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_names {}
set candidates $detached
foreach words $lines {
  if {[lindex $words 0] ne "remove"} {
    continue
  }
  set inst [find_inst [lindex $words 1]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend candidates $net
      dict set touched [$net getName] 1
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
}
set listed [llength $removed_names]

set swept 0
while {[llength $candidates] > 0} {
  set net [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  if {[catch {$net getName}] || [has_loads $net]} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver ne "NULL" && [is_logic [$driver getInst]]} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && ![$input_net isSpecial] && [$iterm isInputSignal]} {
        lappend candidates $input_net
        dict set touched [$input_net getName] 1
      }
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
  }
}

# Nets left with no pin at all go
set nets_removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts "eco: $listed gates removed as listed, $swept more without a load, $nets_removed nets removed"

# ============================================================================
# First places
# ============================================================================

# A new flop starts on its clock sibling, a new gate at the centre of the
# placed pins on its nets. Gates between new gates take a few passes.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
foreach inst $new_insts {
  if {[dict exists $siblings [$inst getName]]} {
    $inst setLocation {*}[[dict get $siblings [$inst getName]] getLocation]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $placed $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} {
          continue
        }
        if {[lsearch -exact $new_insts $other_inst] >= 0 && ![dict exists $placed $other_inst]} {
          continue
        }
        lassign [inst_centre $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed $inst]} {
    flow_fail "new cell [$inst getName] has no placed neighbour"
  }
}

# ============================================================================
# Loads moved onto buffer trees
# ============================================================================

# Layout repair split large frozen nets, such as the synchronized resets,
# into trees of buffers and inverter pairs. A new load on such a net is moved
# to the net of the tree with the same polarity whose driver lies nearest,
# so that the root's timing stays as released.
proc tree_nets {net} {
  set result [list [list $net 0]]
  set queue  [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set base [master_base [[$load getMaster] getName]]
      if {[regexp {^(BUF|HB)} $base]} {
        set step 0
      } elseif {[regexp {^INV} $base]} {
        set step 1
      } else {
        continue
      }
      set output [[$load findITerm Y] getNet]
      if {$output eq "NULL" || [lsearch -exact -index 0 $result $output] >= 0} {
        continue
      }
      set entry [list $output [expr {($parity + $step) % 2}]]
      lappend result $entry
      lappend queue $entry
    }
  }
  return $result
}

set rehomed 0
foreach inst $new_insts {
  lassign [inst_centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK" ||
        [[$iterm getMTerm] getName] in {CLK SE}} {
      continue
    }
    set best $net
    set best_distance inf
    foreach entry [tree_nets $net] {
      lassign $entry candidate parity
      set driver [driver_iterm $candidate]
      if {$parity != 0 || $driver eq "NULL" || [lsearch -exact $new_insts [$driver getInst]] >= 0} {
        continue
      }
      lassign [inst_centre [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      move_pin $iterm $best
      incr rehomed
    }
  }
}
puts "eco: $rehomed new loads moved from a tree's root onto a nearer net of the tree"

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
global_connect

set unchanged 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [dict exists $original $name] && [dict get $original $name] eq [pin_names $net]} {
    dict unset touched $name
    incr unchanged
  }
}
puts "eco: $unchanged nets end with the pins they had and are not touched"

# ============================================================================
# Lists for the later stages, checkpoint
# ============================================================================

set file [open $build_dir/eco_new_cells.txt w]
foreach inst $new_insts {
  puts $file [$inst getName]
}
close $file
set file [open $build_dir/eco_removed_cells.txt w]
puts $file [join $removed_names \n]
close $file
set file [open $build_dir/eco_touched_patch.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

set flops [llength [dict keys $siblings]]
puts "eco: [llength $new_insts] cells added ($flops flops), $reconnected pins reconnected,\
      [llength $removed_names] cells removed, [dict size $touched] nets touched"

write_db      $build_dir/1_patch.odb
write_verilog -remove_cells $filler_masters $build_dir/1_patch.v

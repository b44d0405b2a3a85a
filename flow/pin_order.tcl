# ----------------------------------------------------------------------------
# pin_order.tcl  Released pins placed in their order on a new outline
# ----------------------------------------------------------------------------

# Sourced by the floorplan stage where pin_order_def names a released DEF.
# Every signal pin keeps its released edge, its order along that edge, its
# layer and shape, and its spacing to the pins of its group. A group is a run
# of pins on one edge with no gap wider than pin_order_gap. Each group moves
# as a whole, by a whole number of track pitches:
# - on the west edge, the pixel stream is centred on the pixel path: on the
#   band between the SRAM groups, or below a row of SRAMs against the north
#   edge (pin_order_west_centre, in um from the die's south edge, overrides);
# - on the other edges, each group starts at its released distance from the
#   die's south or west corner, scaled by the new edge length over the
#   released one.
# The order, the spacing and the corner keepouts are checked after the move.

if {![info exists pin_order_west_centre]} {
  set pin_order_west_centre ""
}

# Signal pins of a DEF as {name layer x1 y1 x2 y2 x y}, and its die box
proc read_released_pins {file} {
  if {[catch {open $file} channel]} {
    flow_fail "released pin DEF $file not readable"
  }
  set text [read $channel]
  close $channel
  if {![regexp {\nDIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;} $text -> dx1 dy1 dx2 dy2]} {
    flow_fail "no DIEAREA in $file"
  }
  if {$dx1 != 0 || $dy1 != 0} {
    flow_fail "the die of $file does not start at the origin"
  }
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pin_text]} {
    flow_fail "no PINS section in $file"
  }
  set entries {}
  foreach line [split $pin_text \n] {
    if {[regexp {^\s*- } $line]} {
      lappend entries $line
    } elseif {[llength $entries] > 0} {
      lset entries end "[lindex $entries end] $line"
    }
  }
  set pins {}
  foreach entry $entries {
    if {[string match "*SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \).*\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} \
            $entry -> name layer x1 y1 x2 y2 x y]} {
      flow_fail "pin entry not read from $file: [string range [string trim $entry] 0 80]"
    }
    lappend pins [list $name $layer $x1 $y1 $x2 $y2 $x $y]
  }
  return [list $pins $dx2 $dy2]
}

# Edge of a released pin, from the side of the die its shape touches
proc released_edge {pin width height} {
  lassign $pin name layer x1 y1 x2 y2 x y
  if {$x + $x1 <= 0} {
    return west
  } elseif {$x + $x2 >= $width} {
    return east
  } elseif {$y + $y1 <= 0} {
    return south
  } elseif {$y + $y2 >= $height} {
    return north
  }
  flow_fail "released pin $name touches no edge of the die"
}

proc place_pins_in_order {file} {
  global pin_order_gap pin_order_west_centre pin_corner_keepout
  global sram_layout sram_row_edge south_edge north_edge core_lly core_ury die_urx die_ury

  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [read_released_pins $file] pins old_width old_height
  set new_width  [expr {int(round($die_urx * $dbu))}]
  set new_height [expr {int(round($die_ury * $dbu))}]
  set gap        [expr {int(round($pin_order_gap * $dbu))}]
  set keepout    [expr {int(round($pin_corner_keepout * $dbu))}]

  # Centre of the pixel path on the west edge
  if {$pin_order_west_centre ne ""} {
    set west_centre $pin_order_west_centre
  } elseif {$sram_layout eq "row" && $sram_row_edge eq "north"} {
    set west_centre [expr {($core_lly + $north_edge) / 2.0}]
  } elseif {$sram_layout eq "row"} {
    set west_centre [expr {($south_edge + $core_ury) / 2.0}]
  } else {
    set west_centre [expr {($south_edge + $north_edge) / 2.0}]
  }
  set west_centre [expr {int(round($west_centre * $dbu))}]

  # Pins by edge, in order along the edge
  set edges [dict create west {} east {} south {} north {}]
  foreach pin $pins {
    dict lappend edges [released_edge $pin $old_width $old_height] $pin
  }

  set placed 0
  set report {}
  dict for {edge edge_pins} $edges {
    if {[llength $edge_pins] == 0} {
      continue
    }
    set along      [expr {$edge in {west east} ? 7 : 6}]
    set edge_pins  [lsort -integer -index $along $edge_pins]
    set old_length [expr {$edge in {west east} ? $old_height : $old_width}]
    set new_length [expr {$edge in {west east} ? $new_height : $new_width}]

    # Groups at the wide gaps; the west edge moves as one group
    set groups {}
    set previous ""
    foreach pin $edge_pins {
      set position [lindex $pin $along]
      if {$previous eq "" || ($edge ne "west" && $position - $previous > $gap)} {
        lappend groups [list $pin]
      } else {
        lset groups end [concat [lindex $groups end] [list $pin]]
      }
      set previous $position
    }

    # The pins' layer gives the track pitch that a move keeps
    set layer [$tech findLayer [lindex $edge_pins 0 1]]
    foreach pin $edge_pins {
      if {[lindex $pin 1] ne [$layer getName]} {
        flow_fail "the $edge edge has pins on [$layer getName] and [lindex $pin 1]"
      }
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      flow_fail "no tracks on [$layer getName]"
    }
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      lassign [$grid getGridPatternX 0] origin count step
    }

    set last_end ""
    foreach group $groups {
      set first [lindex $group 0 $along]
      set last  [lindex $group end $along]
      if {$edge eq "west"} {
        set target [expr {$west_centre - ($last - $first) / 2}]
      } else {
        set target [expr {int(round(double($first) * $new_length / $old_length))}]
      }
      set shift [expr {int(round(double($target - $first) / $step)) * $step}]
      set low   [expr {$first + $shift}]
      set high  [expr {$last + $shift}]
      if {$low < $keepout || $high > $new_length - $keepout} {
        flow_fail [format "a group of %d pins on the %s edge would lie at %.3f to %.3f um, outside the corner keepouts" \
          [llength $group] $edge [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
      }
      if {$last_end ne "" && $low - $last_end < $step} {
        flow_fail "pin groups on the $edge edge meet or change order after the move"
      }
      set last_end $high
      lappend report [format "pin_order: %-5s %3d pins from %s to %s at %.3f to %.3f um (released %.3f to %.3f)" \
        $edge [llength $group] [lindex $group 0 0] [lindex $group end 0] \
        [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] \
        [expr {double($first) / $dbu}] [expr {double($last) / $dbu}]]

      foreach pin $group {
        lassign $pin name layer_name x1 y1 x2 y2 x y
        switch $edge {
          west  { set y [expr {$y + $shift}] }
          east  { set x [expr {$new_width - ($old_width - $x)}]; set y [expr {$y + $shift}] }
          south { set x [expr {$x + $shift}] }
          north { set x [expr {$x + $shift}]; set y [expr {$new_height - ($old_height - $y)}] }
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
          flow_fail "pin $name of $file is not a port of the netlist"
        }
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr placed
      }
    }
  }

  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$placed != $signal_ports} {
    flow_fail "$placed pins placed from $file for $signal_ports signal ports"
  }
  foreach line $report {
    puts $line
  }
  puts "floorplan: $placed pins placed in their order from $file"
}

# ----------------------------------------------------------------------------
# route_keep.tcl  ECO route keeping the touched nets' released wiring
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl
source metal/config.tcl
source metal/common.tcl

set stage 2_route

# Trial settings. The mode is incremental (the router's own incremental
# route, wires left in place) or branch (each net that only gains pins keeps
# its wire, and only the new connection is routed). New wiring is held to
# the branch layers where they are given.
set patch_dir       $::env(PATCH_DIR)
set keep_mode       $::env(KEEP_MODE)
set branch_layers   [expr {[info exists ::env(KEEP_LAYERS)] ? $::env(KEEP_LAYERS) : ""}]
set keep_own_top    [expr {[info exists ::env(KEEP_OWN_TOP)] ? $::env(KEEP_OWN_TOP) : 0}]
if {[info exists ::env(KEEP_ROUTE_LAYERS)]} {
  set metal_route_layers $::env(KEEP_ROUTE_LAYERS)
}
if {$keep_mode ni {incremental branch}} {
  flow_fail "unknown KEEP_MODE $keep_mode"
}

# The router's own commands for a net's layers and the wiring check
if {![info exists ::env(KEEP_TOOL_PROCS)] || ![file exists $::env(KEEP_TOOL_PROCS)]} {
  flow_fail "router procedures KEEP_TOOL_PROCS not given or not found"
}
source $::env(KEEP_TOOL_PROCS)

set_thread_count $thread_count
read_libraries
read_db $patch_dir/1_patch.odb
set block [ord::get_db_block]
file mkdir $build_dir/reports
file copy -force $patch_dir/reports/1_patch_touched.txt $build_dir/reports/1_patch_touched.txt

set_routing_layers -signal $metal_route_layers -clock $clock_layers
set_global_routing_layer_adjustment $metal_route_layers $route_adjustment

# ============================================================================
# Touched nets and the patch's pins
# ============================================================================

set touched {}
foreach name [read_touched_nets $build_dir/reports/1_patch_touched.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    flow_fail "touched net $name is not a signal net of the layout"
  }
  lappend touched $net
}

# Pins that the patch put on a net, and nets that lost a pin
set gained [dict create]
set lost [dict create]
foreach words [read_patch $metal_patch_file] {
  switch -- [lindex $words 0] {
    break {
      dict set lost [lindex $words 3] 1
    }
    connect {
      set iterm [find_iterm {*}[split_pin [lindex $words 1]]]
      dict lappend gained [[$iterm getNet] getName] $iterm
    }
  }
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    flow_fail "$name is not a metal layer"
  }
  return $number
}

# Highest metal of a net's wire, 0 without one
proc wire_top {net} {
  set top 0
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [regexp {^M(\d+)$} [$layer getName] -> number]} {
      set top [expr {max($top, $number)}]
    }
  }
  return $top
}

# The opcodes of a wire as a list. The router reuses a detached wire and the
# layout tool makes no global wire here, so a kept wire is held in Tcl.
proc save_wire {wire} {
  set records {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch -- $opcode \
      $odb::dbWireDecoder_PATH      { lappend records [list path [$decoder getLayer] [$decoder getWireType]] } \
      $odb::dbWireDecoder_JUNCTION  { lappend records [list junction [$decoder getJunctionValue] [$decoder getWireType]] } \
      $odb::dbWireDecoder_POINT     { lappend records [list point $id {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend records [list point $id {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_VIA       { lappend records [list via $id [$decoder getVia]] } \
      $odb::dbWireDecoder_TECH_VIA  { lappend records [list tech_via $id [$decoder getTechVia]] } \
      $odb::dbWireDecoder_RECT      { lappend records [list rect {*}[$decoder getRect]] } \
      $odb::dbWireDecoder_ITERM     { lappend records [list iterm [$decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM     { lappend records [list bterm [$decoder getBTerm]] } \
      default                       { flow_fail "wire of [[$wire getNet] getName] has opcode $opcode, which is not kept" }
  }
  return $records
}

# The saved opcodes written into a new wire of a net, with junctions
# renumbered
proc write_wire {net records} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach record $records {
    set arguments [lassign $record kind]
    switch -- $kind {
      path     { $encoder newPath {*}$arguments }
      junction { $encoder newPath [dict get $ids [lindex $arguments 0]] [lindex $arguments 1] }
      point    { dict set ids [lindex $arguments 0] [$encoder addPoint {*}[lrange $arguments 1 end]] }
      via      { dict set ids [lindex $arguments 0] [$encoder addVia [lindex $arguments 1]] }
      tech_via { dict set ids [lindex $arguments 0] [$encoder addTechVia [lindex $arguments 1]] }
      rect     { $encoder addRect {*}$arguments }
      iterm    { $encoder addITerm {*}$arguments }
      bterm    { $encoder addBTerm {*}$arguments }
    }
  }
  $encoder end
  return $wire
}

# ============================================================================
# Kind of route by net
# ============================================================================

# In branch mode a net that only gains pins keeps its wire. Every other
# touched net has lost a pin that its wire still reaches, or is new, and is
# routed again whole.
set kept {}
set whole {}
foreach net $touched {
  set name [$net getName]
  if {$keep_mode eq "branch" && [$net getWire] ne "NULL" && ![dict exists $lost $name] && [dict exists $gained $name]} {
    lappend kept $net
  } else {
    lappend whole $net
  }
}
puts "eco: mode $keep_mode, wire kept on [llength $kept] nets [join [lmap net $kept {$net getName}] {, }]"

# Layer range of each net's new wiring. The router takes off any wire
# outside a net's range, so a net may keep its own upper layers.
set own_top [dict create]
foreach net $touched {
  dict set own_top [$net getName] [wire_top $net]
}
if {$branch_layers ne ""} {
  lassign [split $branch_layers -] branch_bottom branch_top
  foreach net $touched {
    set top [layer_number $branch_top]
    if {$keep_own_top} {
      set top [expr {max($top, [dict get $own_top [$net getName]])}]
    }
    hold_net_layers [$net getName] $branch_bottom-M$top
    set released [dict get $own_top [$net getName]]
    puts "eco: [$net getName] routed on $branch_bottom-M$top, [expr {$released ? "released wire up to M$released" : "no released wire"}]"
  }
}

set held {}
foreach net $touched {
  if {[$net isDoNotTouch]} {
    puts "eco: dont_touch lifted from [$net getName] for the route"
    $net setDoNotTouch 0
    lappend held $net
  }
}

# ============================================================================
# Kept wires set aside, new connections alone
# ============================================================================

# Each kept net's wire is saved and taken off. The router then sees none of
# the released pins but the one nearest each new pin, which anchors the new
# connection, and the saved wire is appended again after the route.
set parked [dict create]
foreach net $kept {
  set new_pins [dict get $gained [$net getName]]
  set old_pins {}
  foreach iterm [$net getITerms] {
    if {[lsearch $new_pins $iterm] < 0} {
      lappend old_pins $iterm
    }
  }
  set anchors {}
  foreach iterm $new_pins {
    set box [$iterm getBBox]
    set best ""
    foreach old $old_pins {
      set other [$old getBBox]
      set distance [expr {abs([$box xCenter] - [$other xCenter]) + abs([$box yCenter] - [$other yCenter])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set anchor $old
      }
    }
    lappend anchors $anchor
    puts [format "eco: %s/%s of %s anchored at %s/%s, %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$net getName] [[$anchor getInst] getName] [[$anchor getMTerm] getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  }
  set records [save_wire [$net getWire]]
  set released_entries [[$net getWire] length]
  set released_um [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
  odb::dbWire_destroy [$net getWire]
  set aside {}
  foreach old $old_pins {
    if {[lsearch $anchors $old] < 0} {
      if {[[$old getInst] isDoNotTouch]} {
        flow_fail "[[$old getInst] getName] on kept net [$net getName] is dont_touch"
      }
      $old disconnect
      lappend aside $old
    }
  }
  dict set parked [$net getName] [list $aside $records $released_entries $released_um]
}

# ============================================================================
# Incremental global route
# ============================================================================

# Nets routed whole lose their wires in incremental mode only if the router
# takes them off. On a tie net only the tie cell's output is connected
# again, with the cell's flag lifted for that.
global_route -start_incremental
foreach net $touched {
  if {$keep_mode eq "branch" && [lsearch $whole $net] >= 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      if {![string match spare_*_tie [$inst getName]]} {
        continue
      }
      puts "eco: dont_touch lifted from [$inst getName] for the route"
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch 1
      puts "eco: dont_touch set again on [$inst getName]"
      continue
    }
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental

# ============================================================================
# Detailed routing
# ============================================================================

lassign [split $metal_route_layers -] bottom_layer top_layer
detailed_route \
  -output_drc           $build_dir/reports/${stage}_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -or_seed              $route_seed \
  -verbose              1

# ============================================================================
# Kept wires joined again
# ============================================================================

# The released pins return to their nets and each released wire is appended
# to the new connection's wire. A second pass settles any fault where the two
# meet, and its count is the stage's.
dict for {name entry} $parked {
  lassign $entry aside records released_entries released_um
  set net [$block findNet $name]
  foreach iterm $aside {
    $iterm connect $net
  }
  if {[$net getWire] eq "NULL"} {
    flow_fail "new connection of $name was not routed"
  }
  set holder [odb::dbNet_create $block "eco_keep_$name"]
  set copy [write_wire $holder $records]
  if {[$copy length] != $released_entries} {
    flow_fail "saved wire of $name has [$copy length] entries, not $released_entries"
  }
  set branch_um [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
  odb::dbWire_append [$net getWire] $copy
  odb::dbNet_destroy $holder
  puts [format "eco: released wire of %s (%.1f um) joined to its new connection (%.1f um)" $name $released_um $branch_um]

  # The joined wire reaches the net's own top layer again
  if {$branch_layers ne ""} {
    set top [expr {max([layer_number $branch_top], [dict get $own_top $name])}]
    hold_net_layers $name $branch_bottom-M$top
    puts "eco: $name held to $branch_bottom-M$top for the second pass"
  }
}
if {[dict size $parked] > 0} {
  set joined_faults [wiring_faults]
  puts "eco: $joined_faults wiring faults where kept wires join"
  file rename -force $build_dir/reports/${stage}_drc.rpt $build_dir/reports/${stage}_drc_branch.rpt
  detailed_route \
    -output_drc           $build_dir/reports/${stage}_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -or_seed              $route_seed \
    -verbose              1
}

foreach net $held {
  $net setDoNotTouch 1
  puts "eco: dont_touch set again on [$net getName]"
}

set drc_count 0
if {[file exists $build_dir/reports/${stage}_drc.rpt]} {
  set file [open $build_dir/reports/${stage}_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set wiring_faults [wiring_faults]
set antenna_nets [check_antennas -report_file $build_dir/reports/${stage}_antenna.rpt]
puts "eco: $drc_count router violations, $wiring_faults wiring faults, $antenna_nets antenna violations"

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# ============================================================================
# Checkpoint and extraction
# ============================================================================

write_dont_touch $build_dir/reports/${stage}_dont_touch.rpt
write_db      $build_dir/${stage}.odb.new
write_def     $build_dir/${stage}.def
write_verilog -remove_cells $filler_masters $build_dir/${stage}.v

if {$drc_count > 0} {
  flow_fail "$drc_count router violations left, listed in $build_dir/reports/${stage}_drc.rpt"
}
if {$wiring_faults > 0 || $antenna_nets > 0} {
  flow_fail "$wiring_faults wiring faults and $antenna_nets antenna violations left"
}
if {[llength $unrouted] > 0} {
  flow_fail "[llength $unrouted] nets without wires, such as [join [lrange $unrouted 0 9] {, }]"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/${stage}.spef
file rename -force $build_dir/${stage}.odb.new $build_dir/${stage}.odb

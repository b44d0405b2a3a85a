# ----------------------------------------------------------------------------
# patch.tcl  Spare cells connected into the released layout
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/common.tcl
source metal/config.tcl
source metal/common.tcl

set stage 1_patch

set_thread_count $thread_count
read_libraries
if {![file exists $metal_start_odb]} {
  flow_fail "released layout $metal_start_odb not found"
}
read_db $metal_start_odb
set block [ord::get_db_block]
file mkdir $build_dir/reports

set lines [read_patch $metal_patch_file]
puts "eco: [llength $lines] patch lines read from $metal_patch_file"

# ============================================================================
# Used spares and their tie nets
# ============================================================================

# The database refuses to change a pin of a dont_touch cell or net, so the
# flag is lifted from each used spare and its tie net for the edit
set spares {}
set tie_nets {}
foreach words $lines {
  if {[lindex $words 0] ne "spare"} {
    continue
  }
  lassign $words - name master
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    flow_fail "$name is [[$inst getMaster] getName], not $master"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    flow_fail "$name is not a fixed spare"
  }
  lappend spares $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]] && [lsearch $tie_nets $net] < 0} {
      lappend tie_nets $net
    }
  }
}
foreach object [concat $spares $tie_nets] {
  puts "eco: dont_touch lifted from [$object getName], was [$object isDoNotTouch]"
  $object setDoNotTouch 0
}

# ============================================================================
# Connections
# ============================================================================

set touched [dict create]
set broken 0
set made 0
foreach words $lines {
  switch -- [lindex $words 0] {
    spare {
    }
    break {
      lassign $words - pin_ref - net_name
      set iterm [find_iterm {*}[split_pin $pin_ref]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        flow_fail "$pin_ref is not on $net_name"
      }
      if {[$net isDoNotTouch] || [[$iterm getInst] isDoNotTouch]} {
        flow_fail "$pin_ref or $net_name is dont_touch"
      }
      $iterm disconnect
      dict set touched $net_name 1
      incr broken
    }
    connect {
      lassign $words - pin_ref kind source_ref
      set iterm [find_iterm {*}[split_pin $pin_ref]]
      if {[$iterm getNet] ne "NULL"} {
        flow_fail "$pin_ref is connected without a break line"
      }
      set source [find_iterm {*}[split_pin $source_ref]]
      set net [$source getNet]
      if {$kind eq "new" && $net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_lf_[string map {/ _} $source_ref]"]
        $source connect $net
      } elseif {$kind ne "pin" && $kind ne "new"} {
        flow_fail "unknown reference $kind in the patch"
      } elseif {$net eq "NULL"} {
        flow_fail "$source_ref has no net"
      }
      $iterm connect $net
      dict set touched [$net getName] 1
      incr made
    }
    default {
      flow_fail "unknown patch line: $words"
    }
  }
}
puts "eco: [llength $spares] spare cells used, $broken connections broken, $made made"

# ============================================================================
# Flags set again, records
# ============================================================================

foreach object [concat $spares $tie_nets] {
  $object setDoNotTouch 1
  puts "eco: dont_touch set again on [$object getName]"
}
write_touched_nets $build_dir/reports/${stage}_touched.txt [dict keys $touched]
write_dont_touch $build_dir/reports/${stage}_dont_touch.rpt
puts "eco: [dict size $touched] nets touched: [join [dict keys $touched] {, }]"

write_db  $build_dir/${stage}.odb
write_def $build_dir/${stage}.def

# ----------------------------------------------------------------------------
# check_common.tcl  Layout loading shared by the report scripts
# ----------------------------------------------------------------------------

# ============================================================================
# Failure and inputs
# ============================================================================

# Every error ends the session with a non-zero status, also one raised by a
# tool command, because the report must never pass on a half-read layout.
proc check_fail {message} {
  puts stderr "CHECK-FAIL: $message"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_fail "environment variable $variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    check_fail "$variable file $path not found"
  }
  return $path
}

proc optional_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return ""
  }
  return [input_file $variable]
}

proc output_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_fail "environment variable $variable is not set"
  }
  file mkdir [file dirname $::env($variable)]
  return $::env($variable)
}

# ============================================================================
# Kit
# ============================================================================

if {![info exists ::env(FLOW_HOME)]} {
  check_fail "FLOW_HOME is not set"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set vt_classes   {SL L R}
set vt_names     [dict create SL SLVT L LVT R RVT]
# Cell groups with the release date of their Liberty files
set cell_groups  {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123}
set sram_master  [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}]

proc kit_lefs {} {
  global lef_dir vt_classes sram_master
  set files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt $vt_classes {
    lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend files $lef_dir/$sram_master.lef
  return $files
}

# Liberty files of one corner (TT, SS or FF), one per cell group and Vt
proc kit_liberty {corner} {
  global lib_dir vt_classes vt_names cell_groups sram_master
  set files {}
  foreach vt $vt_classes {
    foreach {group date} $cell_groups {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_[dict get $vt_names $vt]_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        check_fail "expected one $group [dict get $vt_names $vt] $corner Liberty file, found [llength $found]"
      }
      lappend files [lindex $found 0]
    }
  }
  lappend files $lib_dir/$sram_master.lib
  return $files
}

proc read_kit_lefs {} {
  foreach lef [kit_lefs] {
    if {![file readable $lef]} {
      check_fail "LEF $lef not found"
    }
    if {[catch {read_lef $lef} message]} {
      check_fail "reading $lef: $message"
    }
  }
}

proc read_layout {def_file} {
  read_kit_lefs
  if {[catch {read_def $def_file} message]} {
    check_fail "reading $def_file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    check_fail "$def_file holds no placed design"
  }
  return $block
}

# ============================================================================
# Cell classes
# ============================================================================

# Returns macro, physical (taps, fill, decap, end caps) or the Vt suffix of a
# standard cell; anything else is reported as unknown.
proc cell_class {master} {
  set type [$master getType]
  if {[$master isBlock] || [string match BLOCK* $type]} {
    return macro
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    return physical
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
    return $suffix
  }
  return unknown
}

proc master_area_um2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

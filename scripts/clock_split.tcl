# ----------------------------------------------------------------------------
# clock_split.tcl  Clock paths of the worst setup paths, in full
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set def_file    [input_file DEF]
set spef_file   [input_file SPEF]
set sdc_file    [input_file SDC]
set report_file [output_file REPORT]
set path_count  [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
set group_count [expr {4 * $path_count}]

foreach liberty [kit_liberty SS] {
  if {[catch {read_liberty $liberty} message]} {
    check_fail "reading $liberty: $message"
  }
}
read_layout $def_file
if {[catch {read_spef $spef_file} message]} {
  check_fail "reading $spef_file: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  check_fail "reading $sdc_file: $message"
}
read_spef $spef_file

# One path to each of the worst endpoints, with both clock paths expanded
report_checks -path_delay max -group_path_count $group_count -endpoint_path_count 1 \
  -format full_clock_expanded -digits 2 > $report_file
puts "clock-split: $path_count paths written to $report_file"

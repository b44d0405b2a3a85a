# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of eqf_top at the slow corner
# ----------------------------------------------------------------------------

# Logic flavours are "R L" unless given, and "R L SL" lets SLVT in. The
# constraints are the functional ones of the block unless given.
lassign $argv lanes out_dir vt_classes sdc_file
if {$lanes eq "" || $out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl LANES OUT_DIR \[VT_CLASSES\] \[SDC\]"
}
if {$vt_classes eq ""} {
    set vt_classes {R L}
}
if {$sdc_file eq ""} {
    set sdc_file constraints/eqf_func.sdc
}
file mkdir $out_dir

set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================

set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# Flops and clock gates come from the RVT sequential library alone, which is
# read first because it sets the units (ps, fF)
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set vt_names [dict create R RVT L LVT SL SLVT]
foreach vt $vt_classes {
    set name [dict get $vt_names $vt]
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz
}

# The SRAM view is in ns and pF, so it comes last. A derivative names its
# SRAM in the environment.
set sram_master [expr {[info exists env(SRAM_MASTER)] ? $env(SRAM_MASTER) : "fakeram_256x64"}]
read_liberty $lib_dir/$sram_master.lib

# DFFHQx4 has no scan twin, so every register is a DFFHQN that the scan swap
# can replace. Scan flops, latches and further clock gates are added by the
# layout steps or instantiated in the RTL, never chosen here. The fractional
# drive sizes are barred as in the platform.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQ*
    SDF*
    DHL*
    DLL*
    *x1p*_ASAP7*
    *xp*_ASAP7*
}

# ============================================================================
# Layout estimate
# ============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_classes {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef

flow_source $platform_dir/setRC.tcl

# ============================================================================
# Design
# ============================================================================

read_rtl -top eqf_top -parameter LANES=$lanes [glob rtl/*.sv]

# Registers stay as the RTL names them, with the stored value uncomplemented,
# so that sign-off can pair them with the RTL and the scan swap keeps the
# function
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, as in
# sign-off, so the clock tree is taken as balanced and ideal here. Left to
# itself, synthesis would count port delays from the clock pin and charge
# every output the whole depth of the tree.
set_clock_latency 0 [all_clocks]

# Clock gates are the RTL's own, each with its domain's reset in the enable,
# so none is removed and none is inferred
set_dont_touch [get_cells -hierarchical *u_icg]
set_clock_gating -off

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

# ============================================================================
# Results
# ============================================================================

write_netlist                 $out_dir/eqf.v
write_register_record         $out_dir/registers.tsv
report_results              > $out_dir/results.txt
report_cell_usage -flat     > $out_dir/cells.txt
report_estimate             > $out_dir/estimate.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_check_types          > $out_dir/electrical.txt
report_self_check           > $out_dir/self_check.txt

# ============================================================================
# Cell classes
# ============================================================================

set counts [dict create cells 0 flops 0 latches 0 clock_gates 0 macros 0 buffers 0 inverters 0 ties 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        dict incr counts flops
    } elseif {[string match DHL* $master] || [string match DLL* $master]} {
        dict incr counts latches
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
}

# Inverters that a flop's QN drives, which restore the stored value
set behind_flops [dict create]
foreach flop [all_registers -cells -edge_triggered] {
    if {[get_property $flop is_macro]} continue
    foreach output [get_pins -of_objects $flop -filter "direction == output"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set reader [$load instance]
            if {[get_property $reader is_inverter]} {
                dict set behind_flops [get_full_name $reader] 1
            }
        }
    }
}
dict set counts flop_inverters [dict size $behind_flops]

set channel [open $out_dir/counts.txt w]
dict for {name value} $counts {
    puts $channel [format "%-14s %8d" $name $value]
}
puts $channel [format "%-14s %10.1f" area_um2 $area]
close $channel

# ============================================================================
# Setup slack by unit
# ============================================================================

foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack > 1e29} continue
    set name [get_full_name $pin]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    if {![info exists endpoints($unit)]} {
        set endpoints($unit) 0
        set failing($unit)   0
        set tns($unit)       0.0
        set worst($unit)     $slack
        set worst_pin($unit) $name
    }
    incr endpoints($unit)
    if {$slack < 0} {
        incr failing($unit)
        set tns($unit) [expr {$tns($unit) + $slack}]
    }
    if {$slack < $worst($unit)} {
        set worst($unit)     $slack
        set worst_pin($unit) $name
    }
}

set channel [open $out_dir/unit_slack.txt w]
puts $channel [format "%-20s %9s %9s %10s %12s  %s" unit endpoints failing worst_ps tns_ps worst_endpoint]
foreach unit [lsort [array names endpoints]] {
    puts $channel [format "%-20s %9d %9d %10.1f %12.1f  %s" \
        $unit $endpoints($unit) $failing($unit) $worst($unit) $tns($unit) $worst_pin($unit)]
}
close $channel

set channel [open $out_dir/unit_paths.txt w]
close $channel
foreach unit [lsort [array names endpoints]] {
    report_checks -to $worst_pin($unit) >> $out_dir/unit_paths.txt
}

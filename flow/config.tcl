# ----------------------------------------------------------------------------
# config.tcl  Layout flow settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================

set top_module             eqf_top
set platform_dir           $::env(FLOW_HOME)/platforms/asap7
set lef_dir                $platform_dir/lef
set lib_dir                $platform_dir/lib/NLDM

set build_dir              [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pnr"}]
set netlist_file           [expr {[info exists ::env(NETLIST)]   ? $::env(NETLIST)   : "build/synth/eqf.v"}]
set sdc_file               [expr {[info exists ::env(SDC)]       ? $::env(SDC)       : "constraints/eqf_func.sdc"}]
set shift_sdc_file         [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/eqf_shift.sdc"}]

set thread_count           4

set tech_lef               $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
# A derivative names its SRAM in the environment
set sram_master            [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram_256x64"}]
set sram_lef               $lef_dir/$sram_master.lef

# Slow corner (SS, 0.63 V, 100 C) up to placement. From the clock tree on,
# the fast corner (FF) joins it for hold.
set corner_tag             SS
set timing_corners         {SS FF}
set vt_flavours            {RVT LVT SLVT}
set corner_liberty [dict create]
foreach tag $timing_corners {
  set files {}
  foreach vt $vt_flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The SRAM model is typical only, so both corners take it and the SDC
  # derates it
  lappend files $lib_dir/$sram_master.lib
  dict set corner_liberty $tag $files
}
set liberty_files          [dict get $corner_liberty $corner_tag]

# Fractional drive strengths crowd the pins
set dont_use_cells         {*x1p*_ASAP7* *xp*_ASAP7*}

set rc_script              $platform_dir/setRC.tcl
set tracks_script          $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Floorplan
# ============================================================================

set target_utilization     0.56
set target_aspect          1.4
# Aspect rule of the outline check: ratio holds the core's width over its
# height to the target within 0.01, row_site holds its width to the target
# times its height within one site and one row
set outline_aspect_rule    ratio
set core_margin            1.08
# Rows and sites of the core, {ROWS SITES}, where a released outline fixes
# them; empty sizes the core from the netlist
set core_rows_sites        {}
set site_name              asap7sc7p5t
set row_height             0.270
set site_width             0.054

# SRAM groups against the north and south edges. A derivative with one SRAM
# a column sets sram_layout to row, with the row against sram_row_edge and
# sram_row_offset from the west core edge.
set sram_layout            band
set sram_count             6
set sram_row_edge          north
set sram_row_offset        0.0
# Distance of a band's SRAM group from the west core edge, for a west channel
set sram_band_offset       0.0
set sram_orientation       MY
set sram_pin_layer         M4
set sram_band_width        75.0
set sram_channel           8.0
set sram_halo              1.0
set channel_mouth_depth    4.0

set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25.0

# Pins on M4 at the west and east edges, on M5 at the south edge
set pin_layer_horizontal   M4
set pin_layer_vertical     M5
set pin_corner_keepout     4.0
# 1 where SRAMs stand against the south edge: the floorplan check then holds
# the south pins east of the SRAM group
set south_pins_east_of_srams 1

# DEF of a released layout whose pin shapes are copied; empty places the
# pins anew
set pin_source_def         ""

# DEF of a released layout whose pins keep their edges, their order and
# their spacing on a new outline; empty leaves the pins to the settings
# above. Each edge's pins are cut into groups at gaps wider than
# pin_order_gap um. A group starts at its released distance from the die
# corner scaled by the new edge length over the released one, except on the
# west edge, whose pins are centred on the pixel path.
set pin_order_def          ""
set pin_order_gap          1.0

# Share of the core width east of the SRAM group where the correlation array
# ends, and where the fabric-clock pins start
set array_east_share       0.45
set fabric_pins_share      0.78

# ============================================================================
# Power grid
# ============================================================================

set power_net              VDD
set ground_net             VSS
set rail_width             0.018
set strap_m5               {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6               {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set strap_m7               {width 0.544 spacing 0.128 pitch 10.800 offset 2.000}
set strap_m8               {width 1.600 spacing 1.000 pitch 10.800 offset 2.000}
set strap_m9               {width 1.600 spacing 1.000 pitch 10.800 offset 2.000}
set sram_strap_m5          {width 0.120 spacing 0.072 pitch 2.160 offset 0.500}
set cut_pitch_m6_m7        {0.078 0.078}
set cut_pitch_m8_m9        {0.114 0.114}
# M8 and M9 carry no resistance in the platform's RC values
set m8_resistance          8.4e-3
set m9_resistance          8.9e-3

# ============================================================================
# Scan
# ============================================================================

# Plain flop masters and their scan twins. A flop with Q only gets an
# inverter behind its twin.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
}
set scan_inverter          INVx1
set reset_sync_pattern     *reset*sync*
set scan_chain_count       8
set scan_balance_limit     0.10
set lockup_master          DLLx1_ASAP7_75t_R
set scan_buffer_master     BUFx4_ASAP7_75t_R
set scan_port_buffer       BUFx2_ASAP7_75t_R
set scan_enable_fanout     24
set scan_column_width      10.0
# Behind the tree (scan_restitch): the corner whose clock arrivals order the
# leaves, the hold skew in ps that a hop between leaves takes at no cost, the
# um of hop wire that each ps of skew beyond it costs, and the hop length in
# um above which a buffer drives the hop
set restitch_corner        FF
set restitch_tolerance     5
set restitch_skew_cost     5
set restitch_buffer_length 20

# ============================================================================
# Placement
# ============================================================================

set signal_layers          M1-M7
set clock_layers           M4-M7
set power_layers           {M8 M9}
set place_density          0.62
set place_seed             1
set port_buffer            BUFx2_ASAP7_75t_R
set setup_margin           0.0
set max_slew_margin        10
set max_cap_margin         10
set max_displacement       {40 10}

# Ports whose first registers are placed beside their pins ahead of global
# placement and then held there (glob patterns): the sequential cells that an
# input reaches through logic, the register behind an output through buffers
# and inverters, and an output's own driver where no register stands behind
# it within reach. Each cell stands within port_register_reach um of its
# pin, in x plus y, from pin centre to cell centre.
set port_register_ports    {}
set port_register_reach    10.0

# ============================================================================
# Spare cells
# ============================================================================

# 1 places clusters of spare cells for metal-only fixes behind global
# placement, each within spare_max_distance um of every point of the
# standard-cell area. A cluster holds one cell of each kind below. The kit
# has no two-input multiplexer, so an AO22 with the cluster's inverter on
# its select takes that place.
set spare_cells            0
set spare_max_distance     15.0
set spare_masters {
  tie   TIELOx1_ASAP7_75t_R
  inv   INVx2_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  ao21  AO21x1_ASAP7_75t_R
  oa21  OA21x2_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
}

# ============================================================================
# Clock tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, which has 19.
set clock_wire_layer       M5
set clock_root_buffer      BUFx12f_ASAP7_75t_R
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew         25
set clock_tree_options     {}
set clock_max_slew         60
set sram_clock_pin         clk
set sram_gate_offset       0.5
# Tree levels by which the SRAM clock gates are clocked ahead of their leaf;
# 0 leaves them on the leaf that the tree builder gave them
set sram_clock_advance     0
# Sink slew at SS in ps above which the stage after leakage recovery splits a
# clock gate's sinks with a twin gate; empty leaves every gate as it is
set gate_split_slew        {}
set cts_setup_margin       10
# Share of the paths with spare slack that are sized down for power behind
# the tree, and the setup slack that they keep; 0 leaves them as repaired
set power_recovery_percent 0
set power_recovery_margin  40
set hold_margin            15
# 1 stitches the scan chains again after the tree, from the built leaves and
# their arrivals, in a stage of its own ahead of hold repair
set scan_restitch          0
# Spare flops on free-running leaves, each entry {DOMAIN UNIT}: the spare
# flop nearest to an ungated register of that unit in that clock domain takes
# that register's leaf. The other spare flops take their nearest register's.
set spare_free_running     {}

# ============================================================================
# Routing
# ============================================================================

# M1 holds the cell pins and the rails, so signal routing starts on M2
set route_signal_layers    M2-M7
set route_adjustment       0.25
set route_seed             0
set route_setup_margin     5
# Hold margin of the repair on the global routes; empty takes hold_margin
set route_hold_margin      {}
set rcx_rules              $platform_dir/rcx_patterns.rules

# Setup slack on the global routes below which the stage ends before the
# detailed route
set route_entry_slack      -20

# Each Vt's implant needs fillers of its own
set filler_masters {
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# ============================================================================
# ECO
# ============================================================================

# Slack that the routed layout must keep, below which the ECO repairs
set eco_setup_margin       0
set eco_hold_margin        0

# Share of the Liberty slew limit that the ECO and leakage recovery keep free,
# in percent. At 0 they hold the Liberty limit itself.
set liberty_max_slew       320
set eco_slew_margin        0
set leakage_slew_margin    0

# ============================================================================
# Settings of a later release
# ============================================================================

# A release that is laid out again changes settings in a file of its own,
# which is read last. A trial may name a second file after it.
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) {
    source $settings_file
  }
}

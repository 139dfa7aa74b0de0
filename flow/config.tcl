# ============================================================================
# config.tcl : layout settings for ranohira_dsp
# ============================================================================

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------
set design_name  ranohira_dsp
# Name of the hand-off views, which a derivative's settings change
set view_name    $design_name
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_dir     [file dirname [file normalize [info script]]]

proc flow_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

# Technology, cells and SRAMs, with the slow and fast corners of each
proc read_libraries {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::libs_slow {
    read_liberty -corner slow $lib
  }
  foreach lib $::libs_fast {
    read_liberty -corner fast $lib
  }
}

# Constraints of release 1.0: constraints/func.sdc, shift.sdc and flow.sdc,
# at a core_clk period of 8.333 ns. A speed grade's settings file, named by
# GRADE and read at the end, changes these and what else it needs.
set constraint_suffix  ""
set core_func_period   8.333
# Die width and height (um) to keep, or empty to size the die from the
# netlist at the starting utilization. Release 1.0's die was sized so at its
# RTL freeze and is kept since, so that its pins and abstract stay.
set frozen_outline     {1631.04 1164.24}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# The SRAM views come from the kit's SRAM folder. The flow platform's copies
# of the 64-bit SRAMs' Liberty differ only in a quoted A_DOUT max_capacitance
# of 6.4e-14 pF, which no register meets, where the kit has 0.064 pF.
set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set rc_script    $platform_dir/setRC.tcl

# SRAM of each role. The views' lists are made at the end, after a
# derivative's settings.
set sram_masters {
  program  RM_IHPSG13_1P_512x64_c2_bm_bist
  table    RM_IHPSG13_1P_256x64_c2_bm_bist
  bank     RM_IHPSG13_1P_512x32_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name          CoreSite
set utilization        0.53
set utilization_band   {0.50 0.62}
set aspect_ratio       1.4
set core_margin        25.0
# Width of channels C1 and C2, or of each where a second value is given
set channel_width      90.0
set bank_gap           80.0
set macro_keepout      5.0
set macro_pin_keepout  10.0
# Channels C1 and C2 left open to placement (none) or held for routes by a
# soft blockage below their capture rows (soft), which reach the depth (um)
# under the upper SRAM's pin edge
set channel_blockage       none
set channel_capture_depth  20.0
# Cells held by their pins, as pairs of instance prefix and die edge, each in
# an inclusive region filled to the density and set in from the core edge
# by the offset (um)
set pin_regions         {}
set pin_region_density  0.6
set pin_region_offset   10.0

# Tracks on the cells' grid, 0.48 um in x and 0.42 um in y
set track_pitch_x      0.48
set track_pitch_y      0.42

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Metal1 carries the cell pins and rails, so routes start on Metal2.
# TopMetal1 and TopMetal2 carry supplies only.
set min_signal_layer   Metal2
set max_signal_layer   Metal5
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# Buffer put back at an input port whose buffer repair removed
set port_buffer_cell   sg13g2_buf_2

set scan_flop_map {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains_core   7
set scan_chains_ring   1
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set core_clock_port    core_clk
set ring_clock_port    ring_clk

# A chain never ends on the first flop of a synchronizer
set sync_first_stage_patterns {*first_stage*}

# Every chain ends on a reset flop that is not a spare, so that no scan_out
# is unknown after reset
set scan_end_on_reset  1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Below the usual 0.6 the cells spread into the wings, which left more setup
# slack and less crowding at the channel mouths.
set place_density      0.50
set capture_distance_max   100.0
set table_distance_max     300.0

# Spare cell pool: columns and rows of its grid, empty for none, and the
# cells of a cluster's rows. A tie cell holds the inputs of the cells after
# it in its row, up to the kit's fanout limit.
set spare_grid         {}
set spare_rows         {}
set spare_tie_fanout   8
# Grid points left without a cluster, as rNcN
set spare_grid_drop        {}
# Grid points whose cluster is moved off the grid cell's middle, each with
# its move in x and y (um)
set spare_grid_moves       {}
# Channel clusters, each as an SRAM instance, the grid column it is centred
# on and the indexes of the cluster rows that it holds
set spare_channel_clusters {}
# Reach of the SRAM outputs, listed at placement from the wire capacitance
# (fF per um), the share of the output limit kept in hand and the spare input
# pin that a change loads, empty for no listing
set spare_sram_reach       {}
# Guard layer over the spare flip-flops as well as the gates (1), or not (0)
set spare_flop_guard       0
# Least number of usable spare flip-flops in the routed layout, empty for
# none, and the usable gates, flip-flops and diodes of the layout before,
# which make spare-reach reports beside its own
set spare_flops_usable     {}
set spare_reference_usable {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree as well, leaves included.
set cts_cluster_size   8
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer    sg13g2_buf_16
set insertion_max      2.7
set skew_max           0.6

# Factors on the RC script's resistance and capacitance of each routing layer
# and wire kind for the clock tree stage's estimates, as corner {resistance
# capacitance}. Left empty, the script's values stand.
set cts_rc_scale       {}

# Cell placed at the core clock port and set in the centre band before the
# tree is built, none to leave the root to the tree builder; and gates above
# other gates that are set at the centre of the gates they drive
set clock_root_cell    ""
set placed_clock_gates {}

# A tree load that only a wire round an SRAM's end reaches is moved to an
# earlier net of its branch within the reach (um), at least a step (ns)
# earlier, and buffers bring it within the tolerance (ns) of its planned
# arrival. A wire that passes a macro's end within the margin (um) counts as
# straight.
set tree_detour_margin     30.0
set tree_detour_reach      400.0
set tree_detour_step       0.1
set tree_detour_tolerance  0.02

# Every SRAM hangs on the branch of its own capture registers, which are
# clocked within the window after it at slow. Left to the tree builder, the
# tables came out up to 0.38 ns ahead of their registers, and the plan's
# 0.2 to 0.3 ns of useful skew at the program SRAM and the banks was not
# needed, since those paths kept 1.18 ns of slack with it (r04).
set planned_skew {
  u_program_ram.u_macro
  u_table_a_ram.u_macro
  u_table_b_ram.u_macro
  u_bank0_ram.u_macro
  u_bank1_ram.u_macro
}
set planned_skew_window    {0.0 0.1}
# Window of an SRAM that differs from the one above
set planned_skew_windows   {}
set planned_skew_margin    0.015
set planned_skew_chain_max 3
# Window (ns) before the tree's latest flip-flop at slow into which the
# capture registers of those SRAMs are delayed, or empty to leave them where
# the tree builder puts them
set planned_capture_window {}
# Cells of those SRAMs' clock branches chosen again on the routed
# parasitics at the ECO stage (1), or kept (0)
set planned_skew_retune    0
# Window (ns) of that choice where it differs from the clock tree stage's
set planned_skew_retune_window {}
set planned_skew_cells     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
                            sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold into the kit's SRAMs needs a margin of 0.1 ns to pass at sign-off.
set hold_margin        0.1
set setup_margin       0.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each layer's tracks that the global route leaves to the detailed
# route, most on Metal2 for pin access. At 0.3 on Metal3 to Metal5 the west
# mouth of channel C2 ran over, so those layers give up less.
set routing_adjustments {
  Metal2  0.3
  Metal3  0.15
  Metal4  0.15
  Metal5  0.15
}

# Lowest and highest layer of the spare flip-flops' scan-in and scan-out
# nets, empty to leave them to the router
set spare_scan_layers  {}
# Layers on which nets that the detailed route left over a free spare gate's
# pins are routed again, empty to leave them
set spare_clear_layers {}

# Detailed routing starts only if setup at global route misses by less
# than this
set route_start_slack  -0.05
set antenna_cell       sg13g2_antennanp
set antenna_margin     10

# Decap cells break rule M1.b of the kit's deck, so the rows get plain fill
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Extraction and GDS
# ----------------------------------------------------------------------------
# The rules hold one nominal model, which serves both corners.
set rcx_rules          $platform_dir/rcx_patterns.rules

# The ECO stage extracts with those rules (flow), or at each corner as
# sign-off does (kit), when it is given no sign-off parasitics
set eco_parasitics     flow

set gds_layer_map      $platform_dir/sg13g2.map
set cell_gds           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
# The SRAM layouts ship these bit-cell placeholders empty
set gds_allow_empty    {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade_file $flow_dir/grade_$::env(GRADE).tcl
  if {![file readable $grade_file]} {
    error "GRADE is $::env(GRADE), but $grade_file is missing"
  }
  source $grade_file
}

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------
# An ECO on a derivative's layout reads the derivative's settings, which make
# passes as LAYOUT_DERIVATIVE
set derivative ""
foreach name {LAYOUT_DERIVATIVE DERIVATIVE} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set derivative $::env($name)
    break
  }
}
if {$derivative ne ""} {
  set derivative_file $flow_dir/derivative_$derivative.tcl
  if {![file readable $derivative_file]} {
    error "the layout is the $derivative derivative's, but $derivative_file is missing"
  }
  source $derivative_file
}

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------
set macros [dict values $sram_masters]
set macro_lefs {}
set macro_libs_slow {}
set macro_libs_fast {}
set gds_files [list $cell_gds]
foreach macro $macros {
  lappend macro_lefs      $sram_dir/lef/$macro.lef
  lappend macro_libs_slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  lappend macro_libs_fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
  lappend gds_files       $sram_dir/gds/$macro.gds
}

set lef_files  [concat [list $tech_lef $cell_lef] $macro_lefs]
set libs_slow  [concat [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib] $macro_libs_slow]
set libs_fast  [concat [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] $macro_libs_fast]

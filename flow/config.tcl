# ============================================================================
# config.tcl : layout settings for ranohira_dsp
# ============================================================================

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------
set design_name  ranohira_dsp
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_dir     [file dirname [file normalize [info script]]]

proc flow_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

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
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

set macro_lefs {}
set macro_libs_slow {}
set macro_libs_fast {}
foreach macro $macros {
  lappend macro_lefs      $sram_dir/lef/$macro.lef
  lappend macro_libs_slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  lappend macro_libs_fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

set lef_files  [concat [list $tech_lef $cell_lef] $macro_lefs]
set libs_slow  [concat [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib] $macro_libs_slow]
set libs_fast  [concat [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] $macro_libs_fast]
set rc_script  $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name          CoreSite
set utilization        0.53
set utilization_band   {0.50 0.62}
set aspect_ratio       1.4
set core_margin        25.0
set channel_width      90.0
set bank_gap           80.0
set macro_keepout      5.0
set macro_pin_keepout  10.0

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

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Below the usual 0.6 the cells spread into the wings, which left more setup
# slack and less crowding at the channel mouths.
set place_density      0.50
set capture_distance_max   100.0
set table_distance_max     300.0

# ============================================================================
# 1_floorplan.tcl : outline, macros, pins, scan flops and supply grid
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set netlist    [flow_env NETLIST]
set sdc_file   [flow_env SDC]
set out_prefix [flow_env OUT_PREFIX]
set report_dir [flow_env REPORT_DIR]
file mkdir [file dirname $out_prefix] $report_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
read_libraries
read_verilog $netlist
link_design $design_name
source $rc_script

# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------
set plan_tcl  $out_prefix.outline.tcl
set plan_json $out_prefix.plan.json
puts [exec python3 $flow_dir/floorplan.py --netlist $netlist \
  --lef $cell_lef {*}$macro_lefs --scan-map {*}$scan_flop_map \
  --utilization $utilization --aspect $aspect_ratio --margin $core_margin \
  --channel {*}$channel_width --bank-gap $bank_gap \
  --keepout $macro_keepout --pin-keepout $macro_pin_keepout \
  --channel-blockage $channel_blockage --capture-depth $channel_capture_depth \
  --site-name $site_name \
  {*}[expr {[llength $frozen_outline] == 2 ? [list --outline {*}$frozen_outline] : {}}] \
  --tcl $plan_tcl --json $plan_json --report $report_dir/floorplan.txt]
source $plan_tcl

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x \
    -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pins_tcl $out_prefix.pins.tcl
puts [exec python3 $flow_dir/pins.py --netlist $netlist --top $design_name \
  --plan $plan_json --vertical-layer $pin_layer_vertical \
  --horizontal-layer $pin_layer_horizontal \
  --track-x $track_pitch_x --track-y $track_pitch_y --tcl $pins_tcl]
source $pins_tcl

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
# The swap comes ahead of the grid, as OpenROAD's scan_replace was seen to
# crash on this kit once the grid existed.
source $flow_dir/scan_swap.tcl

# Read after the swap, which would drop exceptions on the old flops' pins
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_design_area
report_design_area > $report_dir/1_floorplan_area.txt
write_db  $out_prefix.odb
write_def $out_prefix.def

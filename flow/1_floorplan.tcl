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
  --site-name $site_name --sram {*}$sram_masters \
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
# Pin regions
# ----------------------------------------------------------------------------
# Each region spans the rows of the signal pins on its edge and reaches in
# from the core edge far enough to hold its cells at the region density. It
# comes after the swap, which makes the flops anew. The region is inclusive,
# so no other cell may stand in it, the port buffers included, which take
# the strip left between it and the core edge.
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
foreach {prefix edge} $pin_regions {
  if {$edge ni {west east}} {
    error "pin region $prefix: edge $edge is not west or east"
  }
  set edge_x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getSigType] ni {POWER GROUND} && ([$box xMin] == $edge_x || [$box xMax] == $edge_x)} {
      lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }

  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]]} {
      lappend members $inst
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  if {[llength $pin_ys] == 0 || [llength $members] == 0} {
    error "pin region $prefix: [llength $pin_ys] pins on the $edge edge, [llength $members] cells"
  }

  set row_h  [$site getHeight]
  set site_w [$site getWidth]
  set y1 [expr {[$core yMin] + int(floor(double([tcl::mathfunc::min {*}$pin_ys] - [$core yMin]) / $row_h)) * $row_h}]
  set y2 [expr {[$core yMin] + int(ceil(double([tcl::mathfunc::max {*}$pin_ys] - [$core yMin]) / $row_h)) * $row_h}]
  set depth  [expr {int(ceil($area / $pin_region_density / ($y2 - $y1) / $site_w)) * $site_w}]
  set offset [expr {int(ceil($pin_region_offset * $dbu / $site_w)) * $site_w}]
  if {$edge eq "west"} {
    set x1 [expr {[$core xMin] + $offset}]
    set x2 [expr {$x1 + $depth}]
  } else {
    set x2 [expr {[$core xMax] - $offset}]
    set x1 [expr {$x2 - $depth}]
  }

  set region [odb::dbRegion_create $block $prefix]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $prefix]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "pin region %s: %d cells, %.0f um2, (%.2f, %.2f) to (%.2f, %.2f) um on the %s edge" \
    $prefix [llength $members] [expr {$area / $dbu / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $edge]
}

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

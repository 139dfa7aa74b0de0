# ============================================================================
# 2_place.tcl : global placement, scan chains, repair, legal placement
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set in_db      [flow_env IN_DB]
set sdc_file   [flow_env SDC]
set out_prefix [flow_env OUT_PREFIX]
set report_dir [flow_env REPORT_DIR]
file mkdir [file dirname $out_prefix] $report_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
read_libraries
read_db $in_db
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# SRAM capture registers
# ----------------------------------------------------------------------------
# Each SRAM output feeds one register. The IR and the load/store registers
# must stand within 100 um of their pins and the CW register within 300 um,
# so each is set on the row just outside the pin keep-out, under its own pin,
# and held there while the other cells are placed around it.
set core      [$block getCoreArea]
set core_llx  [$core xMin]
set core_lly  [$core yMin]
set site      [[lindex [$block getRows] 0] getSite]
set site_w    [$site getWidth]
set row_h     [$site getHeight]
set keep      [expr {round($macro_pin_keepout * $dbu)}]

set capture_flops {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set name  [$macro getName]
  set limit [expr {[string match *table* $name] ? $table_distance_max : $capture_distance_max}]
  set box      [$macro getBBox]
  set pins_up  [expr {[$macro getOrient] eq "MX"}]
  set count    0
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $macro} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] > 1 || [[$loads getMTerm] getName] ne "D"} {
      puts "capture: [$iterm getName] drives [llength $loads] pins, left to the placer"
      continue
    }
    set flop  [$loads getInst]
    set width [[$flop getMaster] getWidth]
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set x [expr {$core_llx + (($pin_x - $width / 2 - $core_llx) / $site_w) * $site_w}]
    if {$pins_up} {
      set row [expr {int(ceil(double([$box yMax] + $keep - $core_lly) / $row_h)) + $count % 2}]
    } else {
      set row [expr {int(floor(double([$box yMin] - $keep - $core_lly) / $row_h)) - 1 - $count % 2}]
    }
    $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $flop setLocation $x [expr {$core_lly + $row * $row_h}]
    $flop setPlacementStatus FIRM
    lappend capture_flops [list $flop $iterm $limit]
    incr count
  }
  puts "capture: $count registers set by $name"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density
foreach entry $capture_flops {
  [lindex $entry 0] setPlacementStatus PLACED
}
set global_done [clock seconds]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source $flow_dir/spare_pool.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
# repair_design also gives scan_en its buffer tree.
estimate_parasitics -placement
repair_design
detailed_placement

# The capture registers stay where legalization put them.
foreach entry $capture_flops {
  [lindex $entry 0] setPlacementStatus LOCKED
}
improve_placement
optimize_mirroring
foreach entry $capture_flops {
  [lindex $entry 0] setPlacementStatus PLACED
}
check_placement
set detail_done [clock seconds]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $out_prefix.odb
write_def $out_prefix.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set distance_file [open $report_dir/2_place_capture.txt w]
puts $distance_file [format "%-40s %-24s %9s %9s" register sram_pin distance limit]
set worst [dict create]
foreach entry $capture_flops {
  lassign $entry flop iterm limit
  set d_box [[$flop findITerm D] getBBox]
  set p_box [$iterm getBBox]
  set dx [expr {abs(([$d_box xMin] + [$d_box xMax]) - ([$p_box xMin] + [$p_box xMax])) / 2.0}]
  set dy [expr {abs(([$d_box yMin] + [$d_box yMax]) - ([$p_box yMin] + [$p_box yMax])) / 2.0}]
  set distance [expr {($dx + $dy) / $dbu}]
  set macro [[$iterm getInst] getName]
  if {![dict exists $worst $macro] || [dict get $worst $macro] < $distance} {
    dict set worst $macro $distance
  }
  puts $distance_file [format "%-40s %-24s %9.1f %9.1f%s" [$flop getName] \
    [$iterm getName] $distance $limit [expr {$distance > $limit ? "  OVER" : ""}]]
}
close $distance_file
dict for {macro distance} $worst {
  puts [format "capture: farthest register from %-24s %6.1f um" $macro $distance]
}

report_design_area
report_design_area > $report_dir/2_place_area.txt

set tree_buffers 0
set tree_levels  0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {_buf_} [[$inst getMaster] getName]]} {
        incr tree_buffers
        lappend next [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $next] > 0} {
    incr tree_levels
  }
  set nets $next
}
puts "scan_en: $tree_buffers buffers in $tree_levels levels"

# Timing at slow in the functional mode, with scan_en and scan_mode held at 0
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
read_sdc $func_sdc
puts "setup at slow, functional constraints"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 \
  -format full_clock_expanded -fields {capacitance slew fanout} \
  > $report_dir/2_place_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format end

foreach label {program bank table} {
  set pattern [dict get $sram_masters $label]
  set outputs [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern"] -filter "direction == output"]
  puts "worst path from the $label SRAMs"
  report_checks -path_delay max -corner slow -through $outputs -format end
  report_checks -path_delay max -corner slow -through $outputs \
    > $report_dir/2_place_${label}_path.txt
}

# Congestion estimate from a global route of this placement
global_route -allow_congestion -verbose -congestion_report_file $report_dir/2_place_congestion.rpt

# Static drop with the TopMetal1 straps as the feeds
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}

puts [format "run time: global placement %d s, stitching to legal placement %d s" \
  [expr {$global_done - $stage_start}] [expr {$detail_done - $global_done}]]

# ============================================================================
# eco1_layout.tcl : saturation flags on release 1.0's routed layout
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
source $flow_dir/parasitics.tcl

set in_db      [flow_env IN_DB]
set sdc_file   [flow_env SDC]
set out_prefix [flow_env OUT_PREFIX]
set report_dir [flow_env REPORT_DIR]
set in_chains  [flow_env IN_CHAINS]
set out_chains [flow_env OUT_CHAINS]
file mkdir [file dirname $out_prefix] $report_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
read_libraries
read_db $in_db
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set stage_start [clock seconds]

# Cells of the start layout, which the repair may not touch
set start_cells  [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------
# Wires are routed again for every net that changes from here on
remove_fillers
global_route -start_incremental
set flop_master sg13g2_sdfrbpq_1
source [file join [file dirname [info script]] eco1_logic.tcl]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
proc net_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Sinks of a net, its driver left out
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# The net among CANDIDATES, with room for one more sink under the kit's fanout
# limit of 8, whose sinks lie nearest to X Y
proc nearest_net {candidates x y} {
  set best ""
  set best_distance 0
  foreach net [lsort -unique $candidates] {
    if {[load_count $net] >= 8} {
      continue
    }
    lassign [net_centre $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no net among [llength $candidates] candidates has room for another sink"
  }
  return $best
}

proc pin_nets {pattern pin} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {$nets eq {}} {
    error "eco1: no $pin pin of an instance $pattern is connected"
  }
  return $nets
}

proc place_near {inst xy} {
  lassign $xy x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Each flag sits on the free-running core_clk leaf of registers nearest to its
# MAC's result clock gate, beside that leaf's sinks, so that the leaf's wire
# barely grows. A leaf that drives clock gates alone is balanced to their
# early pins, so it is not taken.
set free_leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend free_leaves $net
      break
    }
  }
}
set flag_leaves {}
for {set mac 0} {$mac < 4} {incr mac} {
  set readout u_execute.u_mac_$mac.u_readout
  set leaf [nearest_net $free_leaves {*}[centre_of [list $readout.u_result_gate.u_cell]]]
  lappend flag_leaves $leaf
  place_near [find_inst eco1_mac${mac}_hold_or] [net_centre $leaf]
  place_near [find_inst "u_run_control.saturated\[$mac\]\$_DFF_PP0_"] [net_centre $leaf]

  # The load gate beside the driver of the range term
  set range_net [[[find_inst eco1_mac${mac}_load_gate] findITerm A] getNet]
  foreach iterm [$range_net getITerms] {
    if {[$iterm isOutputSignal]} {
      place_near [find_inst eco1_mac${mac}_load_gate] [[$iterm getInst] getLocation]
    }
  }
}

# The rest beside the registers whose logic they join
set start_regs {
  u_command_receiver.command_valid$_DFF_PP0_ u_command_receiver.command_code[0]$_DFF_PP0_
  u_command_receiver.command_code[1]$_DFF_PP0_ u_command_receiver.command_code[2]$_DFF_PP0_
  u_host_loader.word_valid$_DFF_PP0_ u_host_loader.receiving$_DFFE_PP0P_
}
foreach name {eco1_start_code eco1_start_idle eco1_start_nand} {
  place_near [find_inst $name] [centre_of $start_regs]
}
set payload_xy [centre_of [lmap bit {0 1 2 3 4 5 6 7 8 9} {string cat "u_status_sender.payload\[$bit\]" {$_DFF_P_}}]]
set copy_xy    [centre_of [lmap bit {0 1 2 3 4 5 6 7 8 9} {string cat "u_ring_node.u_status_receiver.status\[$bit\]" {$_DFF_PP0_}}]]
set read_xy    [centre_of [lmap bit {2 3 4 5} {string cat "u_ring_node.held_byte\[$bit\]" {$_DFF_PP0_}}]]
for {set bit 10} {$bit < 14} {incr bit} {
  place_near [find_inst "u_status_sender.payload\[$bit\]\$_DFF_P_"] $payload_xy
  place_near [find_inst "u_ring_node.u_status_receiver.status\[$bit\]\$_DFF_PP0_"] $copy_xy
}
foreach name {eco1_read_address_inv eco1_read_decode eco1_read_merge2 eco1_read_merge3 eco1_read_merge4 eco1_read_merge5} {
  place_near [find_inst $name] $read_xy
}

# Every start cell is held, so only the new cells move into free sites
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Clocks, resets and scan of the new flops
# ----------------------------------------------------------------------------
# Registers with a reset to 0 are named *_PP0_ or *_PN0_ (with an enable,
# *_PP0P_), and those without one have their reset pin tied high
set core_resets  [concat [pin_nets {u_run_control.*$_DFF*_P[PN]0*} RESET_B] \
                   [pin_nets {u_execute.*$_DFF*_P[PN]0*} RESET_B]]
set payload_ties [pin_nets {u_status_sender.payload*$_DFF_P_} RESET_B]
# The ring node's command sender has a reset of its own, which the core reset
# also asserts, so its nets are no candidates for the status copy
set sender_resets [pin_nets {u_ring_node.u_command_sender.*$_DFF*_P[PN]0*} RESET_B]
set ring_resets   {}
foreach net [pin_nets {u_ring_node.*$_DFF*_P[PN]0*} RESET_B] {
  if {$net ni $sender_resets} {
    lappend ring_resets $net
  }
}
set scan_enables [pin_nets {*$_DFF_*} SCE]

set flops {}
for {set mac 0} {$mac < 4} {incr mac} {
  lappend flops "u_run_control.saturated\[$mac\]\$_DFF_PP0_" [list [lindex $flag_leaves $mac]] $core_resets core_clk
}
for {set bit 10} {$bit < 14} {incr bit} {
  lappend flops "u_status_sender.payload\[$bit\]\$_DFF_P_" \
    [pin_nets {u_status_sender.payload*} CLK] $payload_ties core_clk
  lappend flops "u_ring_node.u_status_receiver.status\[$bit\]\$_DFF_PP0_" \
    [pin_nets {u_ring_node.u_status_receiver.status*} CLK] $ring_resets ring_clk
}

# Chain file: chain position clock instance
set chains [dict create]
set chain_of [dict create]
set chain_clock [dict create]
set chain_file [open $in_chains]
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position clock name
  dict lappend chains $chain $name
  dict set chain_of $name $chain
  dict set chain_clock $chain $clock
}
close $chain_file

foreach {name leaves resets clock} $flops {
  set flop [find_inst $name]
  lassign [$flop getLocation] x y
  foreach pin {CLK RESET_B SCE} nets [list $leaves $resets $scan_enables] {
    set net [nearest_net $nets $x $y]
    [$flop findITerm $pin] connect $net
    touch $net
  }

  # Stitched in ahead of the nearest chained flop of its clock, away from the
  # synchronizers, whose stages may feed nothing but the next stage
  set next ""
  set next_distance 0
  dict for {chained chain} $chain_of {
    if {[dict get $chain_clock $chain] ne $clock || ![dict exists $start_cells $chained]} {
      continue
    }
    set members [dict get $chains $chain]
    set index [lsearch -exact $members $chained]
    set before [expr {$index > 0 ? [lindex $members [expr {$index - 1}]] : ""}]
    if {[string match *synchronizer* $chained] || [string match *synchronizer* $before]} {
      continue
    }
    lassign [[find_inst $chained] getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$next eq "" || $distance < $next_distance} {
      set next $chained
      set next_distance $distance
    }
  }
  set next_scan [[find_inst $next] findITerm SCD]
  set scan_net [$next_scan getNet]
  $next_scan disconnect
  [$flop findITerm SCD] connect $scan_net
  $next_scan connect [[$flop findITerm Q] getNet]
  touch $scan_net
  touch [[$flop findITerm Q] getNet]

  set chain [dict get $chain_of $next]
  set members [dict get $chains $chain]
  set index [lsearch -exact $members $next]
  dict set chains $chain [linsert $members $index $name]
  dict set chain_of $name $chain
  puts "eco1: $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, scan chain $chain ahead of $next"
}

set chain_file [open $out_chains w]
puts $chain_file "# chain position clock instance (as named in the netlist)"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $chain_file "$chain $position [dict get $chain_clock $chain] $name"
    incr position
  }
}
close $chain_file
global_connect

# The constraints name the status crossing's registers by pattern, so they
# are read once the new registers stand
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
proc route_touched {} {
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco1: [dict size $::touched_nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/eco1_drc.rpt -verbose 1
  check_antennas -report_file $::report_dir/eco1_antennas.txt
  if {[ant::antenna_violation_count] > 0} {
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    check_placement
    detailed_route -output_drc $::report_dir/eco1_drc.rpt -verbose 1
    check_antennas -report_file $::report_dir/eco1_antennas.txt
  }
}

route_touched
set edit_done [clock seconds]

# ----------------------------------------------------------------------------
# Extraction and repair
# ----------------------------------------------------------------------------
proc timing_summary {label} {
  foreach corner {slow fast} {
    puts [format "%-8s %-5s setup %7.3f %9.3f   hold %7.3f %9.3f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts "$label limit violations: slew [sta::max_slew_violation_count],\
    capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
}

proc read_corners {prefix} {
  extract_corners $prefix {slow fast}
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

read_corners $report_dir/eco1_routed
timing_summary routed
report_checks -path_delay max -corner slow -through [get_pins eco1_*/*] -group_path_count 5 -format end \
  > $report_dir/eco1_routed_setup.txt
report_checks -path_delay min -corner fast -through [get_pins eco1_*/*] -group_path_count 5 -format end \
  > $report_dir/eco1_routed_hold.txt

# The repair buffers and sizes the ECO's own cells only, and only for what
# fails. The start layout holds some hold paths between 0 and the flow's
# margin, which it must keep as they are.
set setup_fails  [expr {[worst_slack -max -corner slow] < 0}]
set hold_fails   [expr {[worst_slack -min -corner fast] < 0}]
set limits_fail  [expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0
                        || [sta::max_fanout_violation_count] > 0}]
if {$setup_fails || $hold_fails || $limits_fail} {
  set_dont_touch [get_cells *]
  unset_dont_touch [lmap inst $new_cells {get_cells [$inst getName]}]
  set touched_nets [dict create]
  lassign [list [dict create] [dict create]] pins_before places_before
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  global_route -start_incremental
  if {$limits_fail} {
    repair_design
  }
  if {$setup_fails} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_fails} {
    repair_timing -hold -hold_margin 0
  }
  detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && ![dict exists $start_cells [$inst getName]]} {
      lappend new_cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          touch [$iterm getNet]
        }
      }
    }
  }
  foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
      touch $net
    }
  }
  global_connect
  route_touched
  read_corners $report_dir/eco1_repaired
  timing_summary repaired
}
set repair_done [clock seconds]

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------
set violations [detailed_route_num_drvs]
set antenna_violations [ant::antenna_violation_count]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db  $out_prefix.odb
write_def $out_prefix.def
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $flow_dir/gds_merge.py --def $out_prefix.def --lef {*}$lef_files \
  --gds {*}$gds_files --map $gds_layer_map --top $design_name \
  --allow-empty $gds_allow_empty --out $out_prefix.gds 2>@1]

report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/eco1_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/eco1_hold.txt
report_checks -path_delay max -corner slow -through [get_pins eco1_*/*] -format full_clock_expanded \
  > $report_dir/eco1_flag_setup.txt
timing_summary final
source [file join $flow_dir .. scripts clock_report.tcl]

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco1: [llength $new_cells] cells added, $moved start cells moved"
puts "detailed route: $violations violations, $antenna_violations antenna violations"
puts [format "run time: edit and route %d s, repair %d s" \
  [expr {$edit_done - $stage_start}] [expr {$repair_done - $edit_done}]]
if {$violations > 0 || $antenna_violations > 0 || $moved > 0} {
  error "the ECO layout has $violations route violations, $antenna_violations antenna violations and $moved moved cells"
}

# ============================================================================
# 6_eco.tcl : timing ECO on the routed database
# ============================================================================

# Run by hand on build/pnr/5_final.odb into build/pnr/6_eco unless IN_DB and
# OUT_PREFIX say otherwise. Sign-off's parasitics are read from SPEF_DIR
# (default its own folder) when both corners are there.

source [file join [file dirname [info script]] config.tcl]

set in_db      [expr {[info exists ::env(IN_DB)] && $::env(IN_DB) ne "" ? $::env(IN_DB) : "build/pnr/5_final.odb"}]
set sdc_file   [flow_env SDC]
set out_prefix [expr {[info exists ::env(OUT_PREFIX)] ? $::env(OUT_PREFIX) : "build/pnr/6_eco"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/pnr/report/6_eco"}]
set spef_dir   [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/$design_name/parasitics"}]
file mkdir [file dirname $out_prefix] $report_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
read_libraries
read_db $in_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set stage_start [clock seconds]
source $flow_dir/parasitics.tcl

# Sign-off names its files by corner, as slow_1p08V_125C.spef
proc read_parasitics {spef_dir out_file} {
  set slow_spef [lindex [glob -nocomplain $spef_dir/slow*.spef] 0]
  set fast_spef [lindex [glob -nocomplain $spef_dir/fast*.spef] 0]
  if {$slow_spef ne "" && $fast_spef ne ""} {
    puts "parasitics: $slow_spef, $fast_spef"
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
  } else {
    own_parasitics [file rootname $out_file]
  }
}

# With eco_parasitics kit, each corner as sign-off extracts it, and otherwise
# the stages' nominal extraction at both
proc own_parasitics {prefix} {
  if {$::eco_parasitics eq "kit"} {
    puts "parasitics: own extraction with the kit's rules"
    extract_corners $prefix {slow fast}
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
  } else {
    puts "parasitics: own extraction"
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $prefix.spef
    read_spef -corner slow $prefix.spef
    read_spef -corner fast $prefix.spef
  }
}

proc timing_summary {label} {
  foreach corner {slow fast} {
    puts [format "%-8s %-5s setup %7.3f %9.3f   hold %7.3f %9.3f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts "$label limit violations: slew [sta::max_slew_violation_count],\
    capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
}

# Pins of each signal net, and master and place of each cell
proc layout_state {block} {
  set nets  [dict create]
  set cells [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [list $nets $cells]
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------
read_parasitics $spef_dir $report_dir/6_eco_before.spef
timing_summary before
report_checks -path_delay max -corner slow -group_path_count 5 -format end \
  > $report_dir/6_eco_before_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end \
  > $report_dir/6_eco_before_hold.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
lassign [layout_state $block] nets_before cells_before

global_route -start_incremental

# ----------------------------------------------------------------------------
# SRAM clock branches on routed parasitics
# ----------------------------------------------------------------------------
# Where the settings ask for it, the cells of each planned SRAM's clock
# branch are chosen again on the routed parasitics, with the window of the
# clock tree stage or one of its own, and a chain too short for it grows up to the longest
# that the settings allow. The first cell of a chain stays, since a new
# cell there would route the clock net it hangs on again, and in run r27
# that moved every SRAM by 0.15 to 0.19 ns.
if {$planned_skew_retune} {
  source $flow_dir/clock_branches.tcl
  set retune_report [open $report_dir/6_eco_sram_clocks.txt w]
  puts $retune_report [format "%-24s %-44s %-44s %7s %7s %7s %7s" sram "cells before" "cells after" \
    "gap min" "max" "after" "max"]
  set added 0
  foreach name $planned_skew {
    set sram  [$block findInst $name]
    set chain [sram_clock_chain $sram]
    if {[llength $chain] == 0} {
      error "$name has no clock branch of its own to choose again"
    }
    set window $planned_skew_window
    if {[dict exists $planned_skew_windows $name]} {
      set window [dict get $planned_skew_windows $name]
    }
    if {[llength $planned_skew_retune_window] == 2} {
      set window $planned_skew_retune_window
    }
    lassign $window skew_low skew_high
    set flop_pins [lmap flop [capture_registers $sram] {expr {"[$flop getName]/CLK"}}]
    set chain_before [lmap inst $chain {[$inst getMaster] getName}]
    set gap_before [capture_gap $name $flop_pins]
    if {[llength $chain] < 2} {
      error "$name: its clock branch has a single cell, which must stay"
    }

    # A chain too short for the window grows by a cell behind its first
    set cell_count [llength $planned_skew_cells]
    while {1} {
      set tuned [lrange $chain 1 end]
      unset_dont_touch [get_cells [lmap inst $tuned {$inst getName}]]
      set best_score -1.0e9
      set best_cells {}
      for {set mix 0} {$mix < int(pow($cell_count, [llength $tuned]))} {incr mix} {
        set cells {}
        set code $mix
        foreach inst $tuned {
          set cell [lindex $planned_skew_cells [expr {$code % $cell_count}]]
          set code [expr {$code / $cell_count}]
          replace_cell [$inst getName] $cell
          lappend cells $cell
        }
        lassign [capture_gap $name $flop_pins] gap_low gap_high
        set score [expr {min($gap_low - $skew_low, $skew_high - $gap_high)}]
        if {$score > $best_score} {
          set best_score $score
          set best_cells $cells
        }
      }
      foreach inst $tuned cell $best_cells {
        replace_cell [$inst getName] $cell
      }
      set_dont_touch [get_cells [lmap inst $tuned {$inst getName}]]
      if {$best_score >= 0.0 || [llength $chain] >= $planned_skew_chain_max} {
        break
      }
      set second [lindex $chain 1]
      lassign [$second getLocation] x y
      unset_dont_touch [get_cells [lmap inst [lrange $chain 0 1] {$inst getName}]]
      insert_buffer -buffer_cell [lindex $planned_skew_cells 0] \
        -load_pins [get_pins "[$second getName]/A"] \
        -location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]] \
        -buffer_name sram_clock_retune_[incr added] -net_name sram_clock_retune_$added
      set_dont_touch [get_cells [[lindex $chain 0] getName]]
      set chain [sram_clock_chain $sram]
    }
    set best_cells [lmap inst $chain {[$inst getMaster] getName}]
    puts $retune_report [format "%-24s %-44s %-44s %7.3f %7.3f %7.3f %7.3f" $name [join $chain_before ,] \
      [join $best_cells ,] {*}$gap_before {*}[capture_gap $name $flop_pins]]
    if {$best_score < 0.0} {
      error "$name: no cells of its clock branch give the planned window on the routed parasitics"
    }
  }
  close $retune_report
  timing_summary branches
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source $flow_dir/port_buffers.tcl
restore_port_buffers

# Cells that the repair left alone are held while the others are legalized
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved lose their wires and are routed again
lassign [layout_state $block] nets_after cells_after
set changed [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed $name 1
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[dict size $cells_after] - [llength $held]}] cells placed anew,\
  [dict size $changed] nets routed again"
global_route -end_incremental
set repair_done [clock seconds]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/6_eco_antennas.txt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_placement
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
  check_antennas -report_file $report_dir/6_eco_antennas.txt
}
set violations [detailed_route_num_drvs]
set antenna_violations [ant::antenna_violation_count]

filler_placement $fill_cells
global_connect
check_placement
set route_done [clock seconds]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $out_prefix.odb
write_def $out_prefix.def

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $flow_dir/gds_merge.py --def $out_prefix.def --lef {*}$lef_files \
  --gds {*}$gds_files --map $gds_layer_map --top $design_name \
  --allow-empty $gds_allow_empty --out $out_prefix.gds 2>@1]

# ----------------------------------------------------------------------------
# Timing after, on an own extraction
# ----------------------------------------------------------------------------
own_parasitics $out_prefix
timing_summary after
report_checks -path_delay max -corner slow -group_path_count 5 -format end \
  > $report_dir/6_eco_after_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end \
  > $report_dir/6_eco_after_hold.txt
source [file join $flow_dir .. scripts clock_report.tcl]

puts "detailed route: $violations violations, $antenna_violations antenna violations"
puts [format "run time: repair %d s, route and fill %d s" \
  [expr {$repair_done - $stage_start}] [expr {$route_done - $repair_done}]]
if {$violations > 0 || $antenna_violations > 0} {
  error "the ECO route has $violations violations and $antenna_violations antenna violations"
}

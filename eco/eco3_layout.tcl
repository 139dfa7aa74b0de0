# ============================================================================
# eco3_layout.tcl : metal-only ECO 3 on the derivative's routed layout
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

set in_db      [flow_env IN_DB]
set in_def     [flow_env IN_DEF]
set sdc_file   [flow_env SDC]
set out_prefix [flow_env OUT_PREFIX]
set report_dir [flow_env REPORT_DIR]
set eco_dir    [file dirname [file normalize [info script]]]
file mkdir [file dirname $out_prefix] $report_dir
set_thread_count $thread_count
set stage_start [clock seconds]

# Masks that may change, decided before the run: Metal1 to Metal3 with Via1
# and Via2. Signal routes keep to Metal2 and Metal3 and reach the pins on
# Metal1 through Via1.
set eco_layers   {Metal1 Via1 Metal2 Via2 Metal3}
set route_layers {Metal2 Metal3}

# ----------------------------------------------------------------------------
# Scratch session
# ----------------------------------------------------------------------------
# The router moves neighbouring wires and clock trunks of a routed database,
# so the change is routed in a session read from the DEF (the database
# crashes this way), with every other wire held as special wiring
read_libraries
read_def $in_def
source $eco_dir/eco3_logic.tcl
set scratch_edits $edits
set spare_names [lmap used $spares_used {[lindex $used 0] getName}]

set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The write-mask net beside DOUT[54] is routed again with it, so it must lie
# on the change's masks
set mask_net [[$table_a findITerm {A_BM[54]}] getNet]
if {$mask_net eq "NULL" || ![wire_allowed $mask_net]} {
  eco_error "the net on A_BM\[54\] has wiring on [wire_layers $mask_net], which the change may not route again"
}

# Budget of each new path, with the placement's estimate for every net, at
# both corners: each spare's output and the join must keep setup_margin at
# slow and some hold at fast, or the change stops before routing
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
estimate_parasitics -placement
set plan [open $report_dir/eco3_plan.txt w]
puts $plan [format "%-18s %-34s %12s %12s" role pin "setup (ns)" "hold (ns)"]
set plan_pins {}
foreach used $spares_used {
  lassign $used spare role
  lappend plan_pins [list $role "[$spare getName]/[[[output_iterm $spare] getMTerm] getName]"]
}
lappend plan_pins [list "sat_halt load" "[$flop getName]/D"] [list "join" "[[$join_iterm getInst] getName]/[[$join_iterm getMTerm] getName]"] \
  [list "running" "[$running_flop getName]/D"]
set plan_worst {}
foreach entry $plan_pins {
  lassign $entry role name
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  puts $plan [format "%-18s %-34s %12.3f %12.3f" $role $name $setup $hold]
  if {$setup < $setup_margin || $hold < 0} {
    lappend plan_worst "$role $name setup $setup hold $hold"
  }
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells $spare_names]] -group_path_count 4 \
  -format full_clock_expanded >> $report_dir/eco3_plan_paths.txt
close $plan
puts [exec cat $report_dir/eco3_plan.txt]
if {$plan_worst ne {}} {
  eco_error "the plan leaves these paths short before routing: [join $plan_worst {; }]"
}

# Metal2 obstructions of the pool's guard over the spares used are deleted,
# and listed, before any route; the others stay
proc guard_over {insts} {
  set found {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $::spare_guard_layer} {
      continue
    }
    foreach inst $insts {
      set cell [$inst getBBox]
      if {[$box xMin] < [$cell xMax] && [$cell xMin] < [$box xMax] && [$box yMin] < [$cell yMax] && [$cell yMin] < [$box yMax]} {
        lappend found $obstruction
        break
      }
    }
  }
  return $found
}

proc guard_key {obstruction} {
  set box [$obstruction getBBox]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set deleted_guards {}
foreach obstruction [guard_over [lmap used $spares_used {lindex $used 0}]] {
  lappend deleted_guards [guard_key $obstruction]
  odb::dbObstruction_destroy $obstruction
}
puts "eco3: [llength $deleted_guards] guard obstructions deleted over the spares used"

# A pin that other nets' Metal1 or Metal2 wiring covers has no access point
# (DRT-0073 in ECO 2's run r22). The guard keeps such wiring off the gates,
# but not off the flip-flops and the SRAM's pins, so every net with Metal1,
# Metal2 or a via on them within the margin round a pin that the change
# connects is routed again with the change.
set connected {}
foreach used $spares_used {
  foreach iterm [[lindex $used 0] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [dict exists $touched_nets [$net getName]]} {
      lappend connected $iterm
    }
  }
}
# DOUT[54] lies 0.25 um from A_BM[54], so the write-mask net is routed again
# with it in any case
lappend connected $dout_iterm
proc untouched {net} {
  return [expr {![dict exists $::touched_nets [$net getName]]}]
}
set reached_nets [dict create]
dict for {name pins} [wiring_on_pins $connected untouched] {
  dict set reached_nets $name [[lindex $pins end] getName]
}
dict set reached_nets [$mask_net getName] [$table_a getName]/A_BM\[54\]
dict for {name pin} $reached_nets {
  puts "eco3: $name lies on $pin and is routed again"
}

foreach name [concat [dict keys $touched_nets] [dict keys $reached_nets]] {
  set net [$block findNet $name]
  if {![wire_allowed $net]} {
    eco_error "$name has wiring on [wire_layers $net], which the change may not route again"
  }
}
set routed_nets [lsort -unique [concat [dict keys $touched_nets] [dict keys $reached_nets]]]

# Held nets: each wire shape and via becomes a special shape
proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getName] in $routed_nets} {
    odb::dbWire_destroy [$net getWire]
  } else {
    hold_net $net
    lappend held $net
  }
}
puts "eco3: [llength $held] nets held as special wiring, [llength $routed_nets] routed again"
set hold_done [clock seconds]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Antenna faults are mended by layer jumps within Metal2 and Metal3 alone, so
# that no cell is added
# The global router counts Metal2 inside the pool's remaining guard as full,
# and with the tie nets of the used gates routed again it reported one track
# of overflow beside cluster r2c4 (run r30). The detailed router, which sees
# the openings, is left to settle it, and any violation it leaves fails the
# stage.
proc route_changed {} {
  global_route -guide_file $::report_dir/eco3_route.guide -congestion_report_file $::report_dir/eco3_congestion.rpt -allow_congestion -verbose
  detailed_route -bottom_routing_layer [lindex $::route_layers 0] -top_routing_layer [lindex $::route_layers end] \
    -bridge_antennas -output_drc $::report_dir/eco3_drc.rpt -verbose 1
}

set_routing_layers -signal [join $route_layers -]
route_changed
set antenna_violations [check_antennas -report_file $report_dir/eco3_antennas.txt]
set diode_edits {}

# A net that jumps cannot mend takes the free spare diode nearest to its
# loads, and is routed again
if {$antenna_violations > 0} {
  set diodes {}
  dict for {name entry} $listing {
    if {[dict get $entry kind] eq "diode" && [dict get $entry usable]} {
      lappend diodes [$block findInst $name]
    }
  }
  foreach name $routed_nets {
    set net [$block findNet $name]
    if {[check_antennas -net $name] == 0} {
      continue
    }
    set nearest ""
    foreach diode $diodes {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set distance [point_distance [inst_centre $diode] [inst_centre [$iterm getInst]]]
          if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $diode
            set nearest_distance $distance
          }
        }
      }
    }
    if {$nearest eq ""} {
      eco_error "$name breaks the antenna rule, and no spare diode is free"
    }
    set diodes [lsearch -all -inline -not -exact $diodes $nearest]
    foreach obstruction [guard_over [list $nearest]] {
      lappend deleted_guards [guard_key $obstruction]
      odb::dbObstruction_destroy $obstruction
    }
    lappend diode_edits [list $nearest $net]
    foreach iterm [$nearest getITerms] {
      if {[$iterm isInputSignal]} {
        reconnect $iterm $net
      }
    }
    odb::dbWire_destroy [$net getWire]
    puts [format "eco3: %s takes the spare diode %s, %.1f um from a load" $name [$nearest getName] $nearest_distance]
  }
  route_changed
  set antenna_violations [check_antennas -report_file $report_dir/eco3_antennas.txt]
}
set violations [detailed_route_num_drvs]
set route_done [clock seconds]

foreach name $routed_nets {
  set net [$block findNet $name]
  foreach layer [wire_layers $net] {
    if {$layer ni $eco_layers} {
      eco_error "$name was routed on $layer"
    }
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  eco_error "the route changed the cell count from $cells_before to [llength [$block getInsts]]"
}
# Patches of the held wiring cannot be written as special paths, and only the
# routed nets are spliced, so the held shapes are dropped first
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $report_dir/eco3_scratch.def
set scratch_diodes [lmap edit $diode_edits {list [[lindex $edit 0] getName] [[lindex $edit 1] getName]}]
ord::clear

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
set net_list [open $report_dir/eco3_nets.txt w]
puts $net_list [join $routed_nets \n]
close $net_list
set guard_list [open $report_dir/eco3_guards.txt w]
foreach guard $deleted_guards {
  puts $guard_list [join $guard " "]
}
close $guard_list
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $eco_dir/eco3_splice.py $in_def $report_dir/eco3_scratch.def \
  --nets $report_dir/eco3_nets.txt --deleted $report_dir/eco3_guards.txt --out $out_prefix.def 2>@1]

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------
# The start database takes the same edits, and the spliced wiring of the
# changed nets, so that it keeps all that the DEF does not carry (dont_touch
# marks, the order of the ports). Written as DEF, it must equal the splice.
read_libraries
read_db $in_db
source $eco_dir/eco3_logic.tcl
if {$edits ne $scratch_edits} {
  eco_error "the database gives another mapping than the DEF"
}
foreach edit $scratch_diodes {
  lassign $edit diode_name net_name
  set diode [$block findInst $diode_name]
  foreach iterm [$diode getITerms] {
    if {[$iterm isInputSignal]} {
      reconnect $iterm [$block findNet $net_name]
    }
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  if {[guard_key $obstruction] in $deleted_guards} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $deleted_guards]} {
  eco_error "the database holds $removed of the [llength $deleted_guards] guard obstructions deleted in the DEF"
}

proc spliced_routes {def_file names} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  set routes [dict create]
  foreach name $names {
    set first [string first "\n    - $name " $text]
    if {$first < 0} {
      eco_error "$name is not in $def_file"
    }
    set entry [string range $text $first [string first ";\n" $text $first]]
    set routed [string first "+ ROUTED " $entry]
    dict set routes $name [expr {$routed < 0 ? "" : [string range $entry [expr {$routed + 9}] end-1]}]
  }
  return $routes
}

# Wiring of one net from its DEF routing statement
proc load_route {net route} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  regsub -all {\s+} [string map {( " ( " ) " ) "} $route] " " route
  foreach path [split [regsub -all { NEW } " $route " "\n"] "\n"] {
    set words [regexp -all -inline {\S+} $path]
    if {$words eq {}} {
      continue
    }
    set layer [$tech findLayer [lindex $words 0]]
    if {$layer eq "NULL"} {
      eco_error "[$net getName]: no layer [lindex $words 0]"
    }
    $encoder newPath $layer ROUTED
    set index 1
    while {$index < [llength $words]} {
      set word [lindex $words $index]
      if {$word eq "("} {
        lassign [lrange $words [expr {$index + 1}] [expr {$index + 3}]] x y close
        if {$close ne ")"} {
          eco_error "[$net getName]: a point with an extension or a mask in its route"
        }
        set x [expr {$x eq "*" ? $last_x : $x}]
        set y [expr {$y eq "*" ? $last_y : $y}]
        $encoder addPoint $x $y
        lassign [list $x $y] last_x last_y
        incr index 4
      } elseif {$word eq "RECT"} {
        lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
      } else {
        set via [$tech findVia $word]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [[ord::get_db_block] findVia $word]
          if {$via eq "NULL"} {
            eco_error "[$net getName]: no via $word"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
}

set changed $routed_nets
dict for {name route} [spliced_routes $out_prefix.def $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$route ne ""} {
    load_route $net $route
  }
}
set opens [check_wiring]
write_db $out_prefix.odb
write_def $report_dir/eco3_database.def
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec cmp -s $out_prefix.def $report_dir/eco3_database.def}]} {
  eco_error "the final database, written as DEF, differs from the spliced DEF"
}
puts [exec $python $flow_dir/gds_merge.py --def $out_prefix.def --lef {*}$lef_files \
  --gds {*}$gds_files --map $gds_layer_map --top $design_name \
  --allow-empty $gds_allow_empty --out $out_prefix.gds 2>@1]
set write_done [clock seconds]

# ----------------------------------------------------------------------------
# Timing, on an own extraction
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
extract_parasitics -ext_model_file $rcx_rules
write_spef $report_dir/7_eco3.spef
read_spef -corner slow $report_dir/7_eco3.spef
read_spef -corner fast $report_dir/7_eco3.spef
foreach corner {slow fast} {
  puts [format "after    %-5s setup %7.3f %9.3f   hold %7.3f %9.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
# Electrical limits on the own extraction: a pin over its capacitance or
# slew limit fails the stage
report_check_types -max_capacitance -max_slew -violators > $report_dir/eco3_electrical.txt
set electrical [exec cat $report_dir/eco3_electrical.txt]
puts $electrical
set electrical_violations [regexp -all {VIOLATED} $electrical]
set eco_pins [get_pins -of_objects [get_cells $spare_names]]
report_checks -path_delay max -corner slow -through $eco_pins -format full_clock_expanded \
  > $report_dir/eco3_setup.txt
report_checks -path_delay min -corner fast -through $eco_pins -format full_clock_expanded \
  > $report_dir/eco3_hold.txt

puts "detailed route: $violations violations, $antenna_violations antenna violations, $opens wiring faults,\
  $electrical_violations electrical violations"
puts [format "run time: hold %d s, route %d s, splice and write %d s" \
  [expr {$hold_done - $stage_start}] [expr {$route_done - $hold_done}] [expr {$write_done - $route_done}]]
if {$violations > 0 || $antenna_violations > 0 || $opens > 0 || $electrical_violations > 0} {
  error "the ECO route has $violations violations, $antenna_violations antenna violations and $opens wiring faults"
}

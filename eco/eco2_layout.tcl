# ============================================================================
# eco2_layout.tcl : metal-only ECO 2 on the derivative's routed layout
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
source $eco_dir/eco2_logic.tcl
set scratch_edits $edits
set spare_names [lmap used $spares_used {[lindex $used 0] getName}]

set cells_before [llength [$block getInsts]]

# The pool's pins lie open to the router of the derivative, which ran other
# nets' Metal1 and Metal2 wiring over many of them, and a pin so covered has
# no access point (DRT-0073 in run r22). Every net with Metal1, Metal2 or a
# via on them within the margin round a pin that the change connects is
# routed again with the change.
set connected {}
foreach used $spares_used {
  foreach iterm [[lindex $used 0] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [dict exists $touched_nets [$net getName]]} {
      lappend connected $iterm
    }
  }
}
proc untouched {net} {
  return [expr {![dict exists $::touched_nets [$net getName]]}]
}
set reached_nets [dict create]
dict for {name pins} [wiring_on_pins $connected untouched] {
  dict set reached_nets $name [[lindex $pins end] getName]
}
dict for {name pin} $reached_nets {
  puts "eco2: $name lies on $pin and is routed again"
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
puts "eco2: [llength $held] nets held as special wiring, [llength $routed_nets] routed again"
set hold_done [clock seconds]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Antenna faults are mended by layer jumps within Metal2 and Metal3 alone, so
# that no cell is added
proc route_changed {} {
  global_route -guide_file $::report_dir/eco2_route.guide
  detailed_route -bottom_routing_layer [lindex $::route_layers 0] -top_routing_layer [lindex $::route_layers end] \
    -bridge_antennas -output_drc $::report_dir/eco2_drc.rpt -verbose 1
}

set_routing_layers -signal [join $route_layers -]
route_changed
set antenna_violations [check_antennas -report_file $report_dir/eco2_antennas.txt]

# A net that jumps cannot mend takes the free spare diode nearest to its
# loads, and is routed again
if {$antenna_violations > 0} {
  set diodes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      set free 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set free 0
        }
      }
      if {$free} {
        lappend diodes $inst
      }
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
    foreach iterm [$nearest getITerms] {
      if {[$iterm isInputSignal]} {
        reconnect $iterm $net
      }
    }
    odb::dbWire_destroy [$net getWire]
    puts [format "eco2: %s takes the spare diode %s, %.1f um from a load" $name [$nearest getName] $nearest_distance]
  }
  route_changed
  set antenna_violations [check_antennas -report_file $report_dir/eco2_antennas.txt]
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
write_def $report_dir/eco2_scratch.def
ord::clear

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
set net_list [open $report_dir/eco2_nets.txt w]
puts $net_list [join $routed_nets \n]
close $net_list
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $eco_dir/eco2_splice.py $in_def $report_dir/eco2_scratch.def \
  --nets $report_dir/eco2_nets.txt --out $out_prefix.def 2>@1]

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------
# The start database takes the same edits, and the spliced wiring of the
# changed nets, so that it keeps all that the DEF does not carry (dont_touch
# marks, the order of the ports). Written as DEF, it must equal the splice.
read_libraries
read_db $in_db
source $eco_dir/eco2_logic.tcl
if {$edits ne $scratch_edits} {
  eco_error "the database gives another mapping than the DEF"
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
write_def $report_dir/eco2_database.def
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec cmp -s $out_prefix.def $report_dir/eco2_database.def}]} {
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
write_spef $report_dir/7_eco2.spef
read_spef -corner slow $report_dir/7_eco2.spef
read_spef -corner fast $report_dir/7_eco2.spef
foreach corner {slow fast} {
  puts [format "after    %-5s setup %7.3f %9.3f   hold %7.3f %9.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
set eco_pins [get_pins -of_objects [get_cells $spare_names]]
report_checks -path_delay max -corner slow -through $eco_pins -format full_clock_expanded \
  > $report_dir/eco2_setup.txt
report_checks -path_delay min -corner fast -through $eco_pins -format full_clock_expanded \
  > $report_dir/eco2_hold.txt

puts "detailed route: $violations violations, $antenna_violations antenna violations, $opens wiring faults"
puts [format "run time: hold %d s, route %d s, splice and write %d s" \
  [expr {$hold_done - $stage_start}] [expr {$route_done - $hold_done}] [expr {$write_done - $route_done}]]
if {$violations > 0 || $antenna_violations > 0 || $opens > 0} {
  error "the ECO route has $violations violations, $antenna_violations antenna violations and $opens wiring faults"
}

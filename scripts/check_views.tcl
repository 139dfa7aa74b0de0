# =============================================================================
# check_views.tcl : reads the hand-off views back
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
cd [file dirname $script_dir]
source flow/config.tcl

set view_dir    [flow_env VIEW_DIR]
set check_dir   [flow_env CHECK_DIR]
set part        [flow_env VIEW_CHECK]
set corner      [flow_env CORNER]
set view_prefix $view_dir/$view_name
if {[flow_env VIEW_NAME] ne $view_name} {
  error "VIEW_NAME is $::env(VIEW_NAME), but the settings name the views $view_name"
}

# A session reads one corner, either as the block in a one-instance top
# (macro: LEF and timing model) or as the final netlist (block: SDC of one
# mode, and in the functional mode the SPEF)
if {$part eq "macro"} {
  set mode    func
  set session macro_$corner
} elseif {$part eq "block"} {
  set mode    [flow_env MODE]
  set session block_${corner}_$mode
} else {
  error "VIEW_CHECK is $part, not macro or block"
}
if {$corner ni {slow fast} || $mode ni {func shift}} {
  error "CORNER is $corner and MODE is $mode, not slow or fast and func or shift"
}
file mkdir $check_dir

set problems 0
proc problem {text} {
  incr ::problems
  puts "problem: $text"
}

# Every message of the session goes to its log, so that a warning or an
# error of any reader fails the check
set log_file $check_dir/$session.log
log_begin $log_file

proc finish {} {
  log_end
  set channel [open $::log_file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[regexp {^\s*\[?(WARNING|Warning|ERROR|Error)\M} $line]} {
      problem "message while reading: $line"
    }
  }
  if {$::problems > 0} {
    puts "views check $::session: failed, [expr {$::problems == 1 ? "1 problem" : "$::problems problems"}]"
    exit 1
  }
  puts "views check $::session: passed"
  exit 0
}

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------
set block_figures $check_dir/block_$corner.txt
if {$part eq "macro"} {
  set inputs [list $view_prefix.v ${view_prefix}_pg.v $view_prefix.lef \
                ${view_prefix}_$corner.lib ${view_prefix}_func.sdc $block_figures]
} else {
  set inputs [concat [set libs_$corner] [list $view_prefix.v ${view_prefix}_$mode.sdc]]
  if {$mode eq "func"} {
    lappend inputs ${view_prefix}_$corner.spef
  }
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    problem "$file is missing or empty"
  }
}
if {$problems > 0} {
  finish
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Declarations {direction msb lsb name} of a netlist's module, and the
# direction of each port bit
proc netlist_declarations {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set declarations {}
  foreach {match direction msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $text] {
    lappend declarations [list $direction $msb $lsb $name]
  }
  return $declarations
}

proc port_bits {declarations} {
  set bits [dict create]
  foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    if {$msb eq ""} {
      dict set bits $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set bits "$name\[$bit\]" $direction
    }
  }
  return $bits
}

# Names of the modules that a netlist defines
proc netlist_modules {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [lmap {match name} [regexp -all -inline -line {^\s*module\s+([^\s(]+)} $text] { set name }]
}

set declarations [netlist_declarations $view_prefix.v]
set ports [port_bits $declarations]
if {[dict size $ports] == 0} {
  problem "$view_prefix.v declares no ports"
  finish
}

# Clock of each port, and the ports whose constraints keep no hold check
# (asynchronous resets, and test controls that change only with the clocks
# stopped). core_rst_n also clears the ring node's command sender through a
# synchronizer on ring_clk.
proc port_clocks {port} {
  if {$port in {scan_en scan_mode core_rst_n}} {
    return {core_clk ring_clk}
  }
  if {[string match ring_* $port] || $port eq "scan_in\[7\]" || $port eq "scan_out\[7\]"} {
    return ring_clk
  }
  return core_clk
}
set setup_only {core_rst_n ring_rst_n scan_en scan_mode}
set clock_ports {core_clk ring_clk}

# Ports whose model is compared with the block's own timing
set compared_ports {}
foreach port [dict keys $ports] {
  if {[regexp {^(host|sample|result|ring)_} $port] && $port ni $clock_ports && $port ni $setup_only} {
    lappend compared_ports $port
  }
}

# Setup and hold of an input in ns, against the clock edge at the block's
# clock pin, and the latest and earliest time at an output after that edge
proc port_figures {port direction} {
  set figures {}
  if {$direction eq "input"} {
    foreach {figure side} {setup max hold min} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        problem "no $side path from $port"
        continue
      }
      set end    [lindex $ends 0]
      set slack  [sta::time_sta_ui [$end slack]]
      set start  [sta::time_sta_ui [[[$end path] start_path] arrival]]
      if {$figure eq "setup"} {
        set period [get_property [$end target_clk] period]
        lappend figures setup [expr {$period - $start - $slack}]
      } else {
        lappend figures hold [expr {$start - $slack}]
      }
    }
  } else {
    foreach {figure side} {latest max earliest min} {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        problem "no $side path to $port"
        continue
      }
      lappend figures $figure [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
    }
  }
  return $figures
}

# SDC commands that a standalone constraints file may hold
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
  current_design current_instance get_cells get_clocks get_lib_cells get_lib_pins
  get_libs get_nets get_pins get_ports group_path set set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_drive set_driving_cell set_false_path set_fanout_load set_hierarchy_separator
  set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
  set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_area set_max_capacitance set_max_delay set_max_dynamic_power set_max_fanout
  set_max_leakage_power set_max_time_borrow set_max_transition set_min_capacitance
  set_min_delay set_min_porosity set_multicycle_path set_operating_conditions
  set_output_delay set_port_fanout_number set_propagated_clock set_resistance
  set_sense set_timing_derate set_units set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}

# Lines of an SDC file with their continuations joined, comments left out
proc sdc_lines {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lappend lines [string trim $line]
  }
  return $lines
}

# =============================================================================
# Block: final netlist with an SDC and the SPEF
# =============================================================================
if {$part eq "block"} {
  foreach lib [set libs_$corner] {
    read_liberty $lib
  }
  read_verilog $view_prefix.v
  link_design $view_name

  # -----------------------------------------------------------------------------
  # Constraints
  # -----------------------------------------------------------------------------
  foreach line [sdc_lines ${view_prefix}_$mode.sdc] {
    set command [lindex [split $line] 0]
    if {$command ni $sdc_commands} {
      problem "${view_prefix}_$mode.sdc runs $command, which is no SDC command: $line"
    }
    if {$command eq "current_design" && [lindex $line 1] ne $view_name} {
      problem "${view_prefix}_$mode.sdc sets the design [lindex $line 1], not $view_name"
    }
  }
  read_sdc ${view_prefix}_$mode.sdc
  foreach clock $clock_ports {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      problem "${view_prefix}_$mode.sdc creates no clock $clock"
    }
  }
  check_setup -verbose

  # -----------------------------------------------------------------------------
  # Parasitics
  # -----------------------------------------------------------------------------
  # A driver that reaches no load has no wire, so only loaded nets count
  if {$mode eq "func"} {
    set channel [open ${view_prefix}_$corner.spef]
    set spef_design ""
    while {[gets $channel line] >= 0 && ![regexp {^\*DESIGN\s+"([^"]*)"} $line -> spef_design]} {
      if {[string match {\*NAME_MAP*} $line]} {
        break
      }
    }
    close $channel
    if {$spef_design ne $view_name} {
      problem "${view_prefix}_$corner.spef names the design '$spef_design', not $view_name"
    }
    read_spef ${view_prefix}_$corner.spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    foreach line [split $annotation \n] {
      if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] > 0} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $name]
      }

      # The output of a free spare cell is on no net, which the query gives
      # as NULL
      if {[llength $net] == 0 || $net eq "NULL"} {
        continue
      }
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                        [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {[llength $loads] > 0} {
        incr unannotated
        problem "net [get_full_name $net] of $name has loads and no parasitics"
      }
    }
    if {![regexp {Found 0 partially unannotated} $annotation]} {
      problem "some drivers have parasitics only in part: $annotation"
    }
    puts "parasitics: design $spef_design, [llength [get_nets *]] nets, $unannotated loaded nets without parasitics"

    # -----------------------------------------------------------------------------
    # Port figures
    # -----------------------------------------------------------------------------
    set channel [open $block_figures w]
    foreach port $compared_ports {
      foreach {figure value} [port_figures $port [dict get $ports $port]] {
        puts $channel [format "%-18s %-9s %8.4f" $port $figure $value]
      }
    }
    close $channel
  }
  finish
}

# =============================================================================
# Macro: one-instance top with the LEF and the timing model
# =============================================================================
# -----------------------------------------------------------------------------
# Netlist with supply pins
# -----------------------------------------------------------------------------
set modules {}
foreach netlist [list $view_prefix.v ${view_prefix}_pg.v] {
  lappend modules "[file tail $netlist] [join [netlist_modules $netlist] {, }]"
  if {[netlist_modules $netlist] ne [list $view_name]} {
    problem "$netlist defines the modules {[netlist_modules $netlist]}, not $view_name alone"
  }
}
puts "netlists: [join $modules {; }]"

set supply_ports [port_bits [netlist_declarations ${view_prefix}_pg.v]]
foreach {port direction} $ports {
  if {![dict exists $supply_ports $port] || [dict get $supply_ports $port] ne $direction} {
    problem "${view_prefix}_pg.v lacks the $direction $port"
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_ports $supply]} {
    problem "${view_prefix}_pg.v has no supply pin $supply"
  }
}
if {[dict size $supply_ports] != [dict size $ports] + 2} {
  problem "${view_prefix}_pg.v has [dict size $supply_ports] ports, not [dict size $ports] and VDD and VSS"
}

# -----------------------------------------------------------------------------
# Top netlist and libraries
# -----------------------------------------------------------------------------
set top_file $check_dir/views_top.v
set channel [open $top_file w]
puts $channel "// Written by scripts/check_views.tcl"
set names [lsort -unique [lmap declaration $declarations { lindex $declaration 3 }]]
puts $channel "module views_top ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction msb lsb name
  puts $channel [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $channel "  $view_name u_block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $channel "endmodule"
close $channel

# The kit's cells give the port drivers of the functional constraints
read_lef $tech_lef
read_lef $cell_lef
read_lef $view_prefix.lef
read_liberty [lindex [set libs_$corner] 0]
read_liberty ${view_prefix}_$corner.lib
read_verilog $top_file
link_design views_top

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
set master [[ord::get_db] findMaster $view_name]
if {$master eq "NULL"} {
  problem "$view_prefix.lef has no macro $view_name"
  finish
}
set width  [$master getWidth]
set height [$master getHeight]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "abstract: %.2f x %.2f um, %d pins" [expr {double($width) / $dbu}] \
  [expr {double($height) / $dbu}] [llength [$master getMTerms]]]

# Samples enter on the west edge, results leave on the east edge, and every
# other signal is on the south edge
set side_counts {west 0 east 0 south 0}
foreach {port direction} $ports {
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    problem "$view_prefix.lef has no pin $port"
    continue
  }
  if {[string tolower [$mterm getIoType]] ne $direction} {
    problem "$port is [$mterm getIoType] in the LEF and $direction in the netlist"
  }
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    problem "$port is a [$mterm getSigType] pin in the LEF"
  }
  if {[string match sample_* $port]} {
    lassign [list west $pin_layer_horizontal] side layer
  } elseif {[string match result_* $port]} {
    lassign [list east $pin_layer_horizontal] side layer
  } else {
    lassign [list south $pin_layer_vertical] side layer
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set on_side [dict get [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                                  south [expr {[$box yMin] == 0}]] $side]
      set shape_layer [[$box getTechLayer] getName]
      if {!$on_side || $shape_layer ne $layer} {
        problem "$port has a shape on $shape_layer at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]),\
          not on $layer at the $side edge"
      }
    }
  }
  if {$shapes == 0} {
    problem "$port has no shape in the LEF"
  }
  dict incr side_counts $side
}
puts "signal pins: [dict get $side_counts west] west, [dict get $side_counts east] east,\
  [dict get $side_counts south] south"

# Supply pins on the top supply layer, and nothing else besides the ports
set supply_layer TopMetal1
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[dict exists $ports $name]} {
    continue
  }
  if {$name ni {VDD VSS}} {
    problem "$view_prefix.lef has a pin $name, which is no port of the netlist"
  }
}
foreach {supply use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    problem "$view_prefix.lef has no $use pin $supply"
    continue
  }
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        problem "$supply has a shape on [[$box getTechLayer] getName], not $supply_layer"
      }
      incr straps
    }
  }
  puts "$supply: $straps straps on $supply_layer"
}

# The chip routes over the block on TopMetal2
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
puts "obstructions: $obstructed"
if {"TopMetal2" in $obstructed} {
  problem "$view_prefix.lef obstructs TopMetal2"
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
set library ${view_name}_$corner
if {[llength [get_lib_cells -quiet $library/$view_name]] != 1} {
  problem "${view_prefix}_$corner.lib has no cell $library/$view_name"
  finish
}
set model_pins [dict create]
foreach pin [get_lib_pins -quiet $library/$view_name/*] {
  dict set model_pins [get_property $pin name] [get_property $pin direction]
}
foreach {port direction} $ports {
  if {![dict exists $model_pins $port]} {
    problem "the timing model has no pin $port"
  } elseif {[dict get $model_pins $port] ne $direction} {
    problem "$port is [dict get $model_pins $port] in the timing model and $direction in the netlist"
  }
}
foreach pin [dict keys $model_pins] {
  if {![dict exists $ports $pin]} {
    problem "the timing model has a pin $pin, which is no port of the netlist"
  }
}

# Arcs as the timer reads them: a clock's own period and width checks,
# setup and hold of an input (setup only where the constraints keep no hold
# check), and an early and a late clock-to-output arc of an output
set arcs [dict create]
foreach edge [get_timing_edges -of_objects [get_cells u_block]] {
  set from [string range [get_full_name [get_property $edge from_pin]] [string length u_block/] end]
  set to   [string range [get_full_name [get_property $edge to_pin]] [string length u_block/] end]
  dict lappend arcs $to "$from [$edge role]"
}
set arc_count 0
foreach {port direction} $ports {
  set expected {}
  if {$port in $clock_ports} {
    set expected [list "$port period" "$port width"]
  } else {
    foreach clock [port_clocks $port] {
      if {$direction eq "output"} {
        lappend expected "$clock Reg Clk to Q" "$clock Reg Clk to Q"
      } elseif {$port in $setup_only} {
        lappend expected "$clock setup"
      } else {
        lappend expected "$clock setup" "$clock hold"
      }
    }
  }
  set found [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
  if {[lsort $found] ne [lsort $expected]} {
    problem "$port has the arcs {[join [lsort $found] {, }]} in the timing model, not {[join [lsort $expected] {, }]}"
  }
  incr arc_count [llength $found]
}
puts "timing model: $arc_count arcs on [dict size $ports] pins"

# -----------------------------------------------------------------------------
# Model against the block
# -----------------------------------------------------------------------------
# The top takes the block's clocks, drivers, loads and derates from its
# functional constraints, with ideal port delays. Clocks are propagated, so
# that the model's insertion delay stays inside its arcs.
set top_sdc $check_dir/views_top.sdc
set channel [open $top_sdc w]
foreach line [sdc_lines ${view_prefix}_func.sdc] {
  if {[lindex [split $line] 0] in {create_clock set_clock_uncertainty set_propagated_clock set_driving_cell set_load
                                       set_timing_derate}} {
    puts $channel $line
  }
}
foreach {port direction} $ports {
  if {$port in $clock_ports} {
    continue
  }
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  foreach clock [port_clocks $port] {
    puts $channel "$command 0 -clock $clock -add_delay \[get_ports {$port}\]"
  }
}
close $channel
read_sdc $top_sdc

set block_values [dict create]
set channel [open $block_figures]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 3} {
    dict set block_values [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
}
close $channel

set table_file $check_dir/timing_$corner.txt
set table [open $table_file w]
puts $table [format "%-18s %-9s %8s %8s %8s" Port Figure Block Model Diff]
set worst [dict create]
foreach port $compared_ports {
  foreach {figure value} [port_figures $port [dict get $ports $port]] {
    if {![dict exists $block_values $port $figure]} {
      problem "$block_figures has no $figure of $port"
      continue
    }
    set block_value [dict get $block_values $port $figure]
    set difference  [expr {$value - $block_value}]
    puts $table [format "%-18s %-9s %8.3f %8.3f %+8.3f" $port $figure $block_value $value $difference]
    set group [lindex [split $port _] 0]_$figure
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 1])} {
      dict set worst $group [list $port $difference]
    }
  }
}
close $table
puts "model against the block at $corner, largest difference of each interface (ns):"
dict for {group entry} $worst {
  puts [format "  %-18s %-18s %+8.3f" $group {*}$entry]
}
finish

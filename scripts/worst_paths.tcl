# =============================================================================
# worst_paths.tcl : worst setup and hold paths by path class
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
cd [file dirname $script_dir]
source flow/config.tcl
set_thread_count $thread_count

proc fail {message} {
  puts "worst_paths: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
foreach name {IN_DB SPEF_SLOW SPEF_FAST WORST_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(IN_DB) $::env(SPEF_SLOW) $::env(SPEF_FAST)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set setup_count [expr {[info exists ::env(SETUP_COUNT)] ? $::env(SETUP_COUNT) : 10}]
set hold_count  [expr {[info exists ::env(HOLD_COUNT)] ? $::env(HOLD_COUNT) : 5}]

read_libraries
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# -----------------------------------------------------------------------------
# Path classes
# -----------------------------------------------------------------------------
# The first pattern pair that matches the start and the end names the class.
set path_classes {
  {u_program_ram.*|u_bank*_ram.*}   {*ir\[*|*u_load_store.g_bank*value*}  "SRAM to IR or LS register"
  {u_table_*_ram.*}                 {*cw_*|*imm\[*}                       "table SRAM to CW"
  {u_execute.u_alu_*.result*}       {u_execute.u_alu_*.result*}           "ALU loop"
  {*accumulator*}                   {*accumulator*}                       "accumulator loop"
  {u_front_end.cw_*|u_front_end.imm*} {*}                                 "CW fanout"
  {*_fifo.*pointer*|*_fifo.*count*|*_fifo.*full*|*_fifo.*empty*} {*} "freeze"
}

proc matches {name patterns} {
  foreach pattern [split $patterns |] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc path_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  if {[get_ports -quiet $start] ne "" || [get_ports -quiet $end] ne ""} {
    return "port"
  }
  if {$start_clock ne "" && $end_clock ne ""
      && [get_name $start_clock] ne [get_name $end_clock]} {
    return "crossing"
  }
  foreach {from to class} $::path_classes {
    if {[matches $start $from] && [matches $end $to]} {
      return $class
    }
  }
  return "other"
}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------
proc path_lines {delay corner count} {
  set paths [find_timing_paths -path_delay $delay -corner $corner \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] < $count} {
    fail "only [llength $paths] $delay paths at $corner, not $count"
  }
  set lines {}
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "no slack on the path from $start to $end"
    }
    lappend lines [format "%-6s %-5s %8.3f  %-22s %s -> %s" \
      [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack [path_class $path] $start $end]
  }
  return $lines
}

set lines [list [format "%-6s %-5s %8s  %-22s %s" check corner slack class "start -> end"]]
lappend lines {*}[path_lines max slow $setup_count]
lappend lines {*}[path_lines min fast $hold_count]

# -----------------------------------------------------------------------------
# Rows of the timing budget
# -----------------------------------------------------------------------------
# Worst setup slack at slow of each row of the specification's budget table
set budget_rows {
  "Program SRAM to IR"                    {-from {u_program_ram.u_macro} -to {u_front_end.ir*}}
  "Data bank to LS register"              {-from {u_bank*_ram.u_macro} -to {u_execute.u_load_store.g_bank*value*}}
  "Table SRAM to CW register"             {-from {u_table_*_ram.u_macro} -to {u_front_end.cw_*}}
  "ALU loop"                              {-from {u_execute.u_alu_*.result*} -to {u_execute.u_alu_*.result*}}
  "CW to MAC operand register"            {-from {u_front_end.cw_* u_front_end.imm*} -to {u_execute.u_mac_*.operand_*}}
  "Accumulator loop"                      {-from {u_execute.u_mac_*.accumulator*} -to {u_execute.u_mac_*.accumulator*}}
  "Freeze to clock gates and SRAM enables" {-to_pins {*_gate.u_cell/GATE *.u_macro/A_MEN}}
  "Host input"                            {-from_ports {host_*}}
}

lappend lines "" [format "%-40s %8s  %s" "budget row" slack "start -> end"]
foreach {row query} $budget_rows {
  set options {}
  foreach {key patterns} $query {
    switch -- $key {
      -from       { set objects [get_cells -quiet $patterns] }
      -to         { set objects [get_cells -quiet $patterns] }
      -to_pins    { set objects [get_pins -quiet $patterns]; set key -to }
      -from_ports { set objects [get_ports -quiet $patterns]; set key -from }
    }
    if {[llength $objects] == 0} {
      fail "$row: $patterns matches nothing"
    }
    lappend options $key $objects
  }
  set paths [find_timing_paths -path_delay max -corner slow {*}$options -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "$row: no path"
  }
  set path [lindex $paths 0]
  lappend lines [format "%-40s %8.3f  %s -> %s" $row [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(WORST_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

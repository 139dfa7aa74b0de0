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
read_sdc constraints/func.sdc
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

set report [open $::env(WORST_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# ============================================================================
# power_windows.tcl : power of one activity window in OpenSTA
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# The final layout has its tree, so the clocks are propagated
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# One line a net: name, transitions a ns, fraction of the window high
set activity [dict create]
set activity_file [open $::env(POWER_ACTIVITY)]
set number 0
while {[gets $activity_file line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
      || ![string is double -strict [lindex $fields 2]]} {
    error "$::env(POWER_ACTIVITY):$number: expected 'net density duty'"
  }
  dict set activity [lindex $fields 0] [lrange $fields 1 2]
}
close $activity_file

# Every pin of a net takes the net's activity
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pins -density $density -duty $duty
  }
}

# Clock ports keep the activity of their clock, which OpenSTA insists on
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && [dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
with_output_to_variable annotation {report_activity_annotation}
set annotation_file [open $::env(POWER_ANNOTATION) w]
puts $annotation_file $annotation
close $annotation_file

report_power -digits 8 > $::env(POWER_REPORT).design
report_power -instances [get_cells *] -digits 8 > $::env(POWER_REPORT)

# ============================================================================
# eco2_netlist.tcl : ECO 2 netlist from the derivative's database
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

set in_db       [flow_env IN_DB]
set out_netlist [flow_env OUT_NETLIST]
set report_dir  [flow_env REPORT_DIR]
file mkdir [file dirname $out_netlist] $report_dir

read_libraries
read_db $in_db
source [file join [file dirname [info script]] eco2_logic.tcl]

# The pool marks its spares dont_touch, which the DEF that the layout stage
# reads does not carry, so it is checked here alone
foreach used $spares_used {
  if {![[lindex $used 0] isDoNotTouch]} {
    eco_error "spare [[lindex $used 0] getName] is not dont_touch"
  }
}

# Spares used, with the longest route round the macros to the logic each
# joins, and every pin rewired
set report [open $report_dir/eco2_mapping.txt w]
puts $report [format "%-12s %-28s %-16s %10s %10s %14s" role spare cell "x (um)" "y (um)" "distance (um)"]
foreach used $spares_used distance $spare_distances {
  lassign $used spare role
  lassign [$spare getLocation] x y
  puts $report [format "%-12s %-28s %-16s %10.2f %10.2f %14.1f" $role [$spare getName] \
    [[$spare getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
puts $report ""
puts $report [format "%-44s %-24s %s" pin from to]
foreach edit $edits {
  puts $report [format "%-44s %-24s %s" {*}$edit]
}
close $report

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
  sg13g2_antennanp} \
  $out_netlist

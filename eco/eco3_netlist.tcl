# ============================================================================
# eco3_netlist.tcl : ECO 3 netlist from the derivative's database
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

set in_db       [flow_env IN_DB]
set out_netlist [flow_env OUT_NETLIST]
set report_dir  [flow_env REPORT_DIR]
file mkdir [file dirname $out_netlist] $report_dir

read_libraries
read_db $in_db
source [file join [file dirname [info script]] eco3_logic.tcl]

# The pool marks its spare gates dont_touch, which the DEF that the layout
# stage reads does not carry, so it is checked here alone
foreach used $spares_used {
  set spare [lindex $used 0]
  if {[[$spare getMaster] findMTerm CLK] eq "NULL" && ![$spare isDoNotTouch]} {
    eco_error "spare [[lindex $used 0] getName] is not dont_touch"
  }
}

# Spares used, with the longest route round the macros to the logic each
# joins, and every pin rewired
set report [open $report_dir/eco3_mapping.txt w]
puts $report [format "%-18s %-28s %-18s %10s %10s %14s" role spare cell "x (um)" "y (um)" "distance (um)"]
foreach used $spares_used distance $spare_distances {
  lassign $used spare role
  lassign [$spare getLocation] x y
  puts $report [format "%-18s %-28s %-18s %10.2f %10.2f %14.1f" $role [$spare getName] \
    [[$spare getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
puts $report ""
puts $report [format "%-44s %-24s %s" pin from to]
foreach edit $edits {
  puts $report [format "%-44s %-24s %s" {*}$edit]
}
close $report

# The spare flip-flop and the RTL register it holds, by which the
# equivalence proof pairs them
set names [open $report_dir/eco3_registers.txt w]
puts $names "[$flop getName] $held_register"
close $names

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
  sg13g2_antennanp} \
  $out_netlist

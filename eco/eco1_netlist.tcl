# ============================================================================
# eco1_netlist.tcl : saturation flags on release 1.0's synthesized netlist
# ============================================================================

# Sign-off's equivalence check compares the ECO layout with this netlist,
# which holds the same logic edits on the netlist that release 1.0's layout
# was built from.

source [file join [file dirname [info script]] .. flow config.tcl]

set in_netlist  [flow_env IN_NETLIST]
set out_netlist [flow_env OUT_NETLIST]

read_libraries
read_verilog $in_netlist
link_design $design_name

set flop_master sg13g2_dfrbpq_1
source [file join [file dirname [info script]] eco1_logic.tcl]

# Clocks and resets of the new registers, as their neighbours have them
proc connect_as {inst_name pins neighbour} {
  foreach pin $pins {
    [[find_inst $inst_name] findITerm $pin] connect [pin_net $neighbour $pin]
  }
}
for {set mac 0} {$mac < 4} {incr mac} {
  connect_as "u_run_control.saturated\[$mac\]\$_DFF_PP0_" {CLK RESET_B} {u_run_control.running$_DFF_PP0_}
}
for {set bit 10} {$bit < 14} {incr bit} {
  connect_as "u_status_sender.payload\[$bit\]\$_DFF_P_" {CLK RESET_B} {u_status_sender.payload[0]$_DFF_P_}
  connect_as "u_ring_node.u_status_receiver.status\[$bit\]\$_DFF_PP0_" {CLK RESET_B} \
    {u_ring_node.u_status_receiver.status[0]$_DFF_PP0_}
}

write_verilog $out_netlist

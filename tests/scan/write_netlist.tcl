# ============================================================================
# write_netlist.tcl : Verilog netlist of a layout database
# ============================================================================

# Fill, decap and antenna cells carry no logic and are left out.
read_db $::env(IN_DB)
write_verilog -remove_cells {
  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp
} $::env(OUT_NETLIST)

# ============================================================================
# derivative_deep_b.tcl : layout settings of the derivative's revision B
# ============================================================================
# Read at the end of config.tcl when DERIVATIVE is deep_b. Revision B starts
# from the deep-memory derivative's settings.
source [file join [file dirname [file normalize [info script]]] derivative_deep.tcl]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The grid clusters reach neither the middle output pins of table A nor
# those of the program SRAM, whose channels the grid keeps free. Each of
# those channels takes one cluster row at each quarter point of the SRAM
# row (grid columns 3 and 5), and two grid corners are left out, so that the
# pool keeps 403 gates, 62 flip-flops and 31 diodes.
set spare_grid_drop        {r0c8 r5c0}
set spare_channel_clusters {
  u_program_ram.u_macro  3  1
  u_program_ram.u_macro  5  0
  u_table_a_ram.u_macro  3  0
  u_table_a_ram.u_macro  5  1
}

# The band's clusters over the data banks stand 30 um nearer the banks' pin
# edge, since every bank output carries a capture register already. At 60 um
# sign-off's recovery check from core_rst_n missed by 0.018 ns on a trial
# layout, where this one passes.
set spare_grid_moves {
  r2c2  0.0  -30.0
  r2c3  0.0  -30.0
  r2c5  0.0  -30.0
  r2c6  0.0  -30.0
}

# Sign-off's extraction at slow gave 0.20 fF per um on a route along a
# channel (run r30). With a tenth of the 0.064 pF output limit in hand and a
# multiplexer input as the spare's load, a free output reaches 275 um, less
# the present load of an output that has one.
set spare_sram_reach       {0.20 0.1 sg13g2_mux2_1/A1}

# The scan-in and scan-out nets of the spare flip-flops stay on Metal2 and
# Metal3, and Metal2 is obstructed over the flip-flops as over the gates
set spare_scan_layers      {Metal2 Metal3}
set spare_flop_guard       1

# Trial routes left a free gate and two spare flip-flops under nets that
# jogged on Metal2 through guard openings. Such a net is routed again on
# Metal4 and Metal5, outside its own pins.
set spare_clear_layers     {Metal4 Metal5}

# Usable spares of the derivative's released layout (run r30), and the
# flip-flops that this layout must leave usable
set spare_reference_usable {403 10 31}
set spare_flops_usable     56

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The RC script's estimate put the sinks 0.133 ns (r27) and 0.040 ns (r34,
# attempt 1) ahead of sign-off's parasitics at slow. With 1.25 times its
# resistance and sign-off's corner capacitance the two means were -0.036 and
# +0.034 ns, at 0.057 ns rms over both layouts against 0.108 ns.
set cts_rc_scale {
  slow {1.25 1.12}
  fast {1.25 0.88}
}

# ============================================================================
# derivative_compact.tcl : layout settings of the compact derivative
# ============================================================================
# Read at the end of config.tcl when DERIVATIVE is compact. Everything not
# set here is as in release 1.0.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The views carry the derivative's own name, while the RTL's top stays
# ranohira_dsp
set view_name          ranohira_dsp_compact

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline was sized at 70 % starting utilization for the derivative's
# release and is kept since, so that its pins and abstract stay. The final
# layout stands near 73 %.
set utilization        0.70
set utilization_band   {0.68 0.80}
set frozen_outline     {1426.08 1020.6}

# Channels C1 and C2 narrow to 45 and 60 um, which gives the centre band
# under table B 75 um back. Logic that the placer put into the channels
# loaded their mouths with local wires, and C2 ran 591 tracks over at global
# route at 60 um and 1,209 at 90 um. With soft blockages below the capture
# rows they carry only routes and repair buffers (run r18).
set channel_width      {45.0 60.0}
set channel_blockage   soft

# The stream FIFOs stand by their pins. Left free, the placer put the result
# FIFO at the band's west end, about 0.9 mm from the result pins (run r19).
set pin_regions        {u_sample_fifo west u_result_fifo east}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The cells take 56 % of the free core at the start, so the target density
# lies above it. At 0.62 the global route ran 10 tracks over against 34 to
# 45 at 0.60, 0.65 and 0.70 (run r18).
set place_density      0.62

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# 30 clusters of 15 spare gates and flip-flops, 1.7 % of the synthesized
# cells, one every 172 x 161 um where the grid point falls on free rows.
# Each cluster has two AND2, since a coming change needs four AND2 near run
# control, and a diode for an antenna fault.
set spare_grid         {8 6}
set spare_rows {
  {sg13g2_tielo sg13g2_sdfrbpq_1 sg13g2_and2_1 sg13g2_and2_1 sg13g2_or2_1
   sg13g2_tielo sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_inv_1 sg13g2_inv_1}
  {sg13g2_tielo sg13g2_sdfrbpq_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1
   sg13g2_tielo sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_antennanp}
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The ECO repairs on parasitics extracted as sign-off extracts them. On the
# flow's nominal extraction ECO 2's first layout of its own read +0.276 ns,
# and sign-off found -0.310 ns on a MAC readout to ALU path, whose readout
# flip-flop drove 226 fF with a 1.17 ns slew (run r38).
set eco_parasitics     kit
set setup_margin       0.1

# ============================================================================
# derivative_deep.tcl : layout settings of the deep-memory derivative
# ============================================================================
# Read at the end of config.tcl when DERIVATIVE is deep. Everything not set
# here is as in release 1.0.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set view_name          ranohira_dsp_deep

set sram_masters {
  program  RM_IHPSG13_1P_1024x64_c2_bm_bist
  table    RM_IHPSG13_1P_256x64_c2_bm_bist
  bank     RM_IHPSG13_1P_1024x32_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The program SRAM and the banks are 145 um taller than release 1.0's. With
# its 90 um channels the centre band under table B would be 149 um, so the
# channels narrow to the compact derivative's, each with a soft blockage
# below its capture rows, which gives the band 228 um.
set channel_width      {45.0 60.0}
set channel_blockage   soft

# The outline as sized for the derivative's release, kept since, so that its
# pins and abstract stay
set frozen_outline     {1817.76 1300.32}

# The stream FIFOs stand by their pins
set pin_regions        {u_sample_fifo west u_result_fifo east}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The root stands in the centre band before the tree is built, and the
# pipeline gate at the centre of the gates it drives
set clock_root_cell    sg13g2_buf_16
set placed_clock_gates {u_pipeline_gate.u_cell}

# The 1024-word SRAMs take 7.3 to 7.4 ns from clock to output at slow, so
# the program SRAM and the banks are clocked ahead of their capture
# registers. They stay on the free-running tree, above the pipeline gate,
# for host writes while the core is halted. The tables are balanced with
# every other sink.
set planned_skew {
  u_program_ram.u_macro
  u_bank0_ram.u_macro
  u_bank1_ram.u_macro
}
set planned_skew_window  {0.30 0.40}

# A bank reached from the root needs up to about 1.3 ns of delay, which three
# delay cells did not always give once its capture registers waited for the
# tree's latest (run r27)
set planned_skew_chain_max 4
set planned_skew_cells   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
                          sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# The capture registers wait for the tree's latest flip-flops. Left where
# the tree builder put them, IR came 0.30 ns before the latest, and a
# 0.34 ns lead gave a skew of 0.639 ns over every sink (run r27).
set planned_capture_window {0.0 0.08}

# On the routed parasitics the banks came out 0.1 ns nearer their capture
# registers than the placement estimate had them (run r27), so the ECO stage
# chooses their branch cells again
set planned_skew_retune 1

# On those parasitics bank 1's capture registers spread over 0.09 ns, which
# no chain fits into a 0.1 ns window, so the ECO stage allows leads of up to
# 0.45 ns, inside the skew limit with the tree's latest sinks (run r27)
set planned_skew_retune_window {0.30 0.45}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The ECO repairs on parasitics extracted as sign-off extracts them. On the
# flow's nominal extraction the first layout read +0.219 ns, and sign-off
# found -0.126 ns on a CW to ALU path through a NAND4 driving 100 fF and one
# output at 317 fF against the 300 fF limit (run r27).
set eco_parasitics     kit
set setup_margin       0.1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# 31 clusters of the compact derivative's 15 gates and flip-flops, 1.7 % of
# the synthesized cells, one every 196 x 208 um where the grid point falls on
# free rows. The outline is sized from the netlist without them.
set spare_grid         {9 6}

# Each row ends in its flip-flop, away from the gates' pins, so that the
# flip-flop's nets stay clear of them. The ties still hold at most 8 inputs.
set spare_rows {
  {sg13g2_tielo sg13g2_and2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_tielo
   sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_sdfrbpq_1}
  {sg13g2_tielo sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_tielo
   sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_antennanp sg13g2_sdfrbpq_1}
}

# In the compact derivative's routed layout other nets ran Metal2 over 128
# of the 390 free gates, and the same pool here left 85 of 403 under nets
# that also reach beyond Metal3. Metal2 is obstructed over the gates, open
# 0.6 um round the tie nets' pins, and Via3 over them keeps the ties on
# Metal1 to Metal3. A metal-only change deletes these obstructions first.
set spare_guard_layer    Metal2
set spare_guard_via      Via3
set spare_guard_opening  0.6

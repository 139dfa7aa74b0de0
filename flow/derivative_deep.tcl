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
set planned_skew_cells   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
                          sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

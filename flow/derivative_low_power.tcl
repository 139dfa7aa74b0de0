# ============================================================================
# derivative_low_power.tcl : layout settings of the low-power revision
# ============================================================================
# Read at the end of config.tcl when DERIVATIVE is low_power. Floorplan,
# pins, SRAM places and power grid are release 1.0's.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# A chip takes these views in place of release 1.0's, under the same name
set view_name          ranohira_dsp

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is release 1.0's die. Sized from this netlist at 53 % it came
# out 8,400 um2 larger (run r25).
set frozen_outline     {1631.04 1164.24}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The root stands in the centre band before the tree is built, so that the
# builder balances every branch from there.
set clock_root_cell    sg13g2_buf_16

# Gates above other gates stand at the centre of the gates they drive
set placed_clock_gates {u_pipeline_gate.u_cell}

# The SRAMs must see every edge while the core is halted, for host writes,
# while their capture registers stand behind the pipeline gate. The tree
# builder therefore balances the SRAM clock pins on the free-running tree
# with every other sink, in place of release 1.0's branches by the capture
# registers.
set planned_skew       {}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Without blockages the placer put logic into channel C2 up to its east
# mouth, which ran at 127 % of the routing capacity at global route, and
# clock branches detoured round it (run r25). The compact derivative's soft
# blockages below the capture rows leave the channels to routes and repair
# buffers. They guide placement alone and are not part of the abstract.
set channel_blockage   soft

# ============================================================================
# grade_135.tcl : layout settings of the 135 MHz speed grade
# ============================================================================
# Read at the end of config.tcl when GRADE is 135. Everything not set here is
# as in release 1.0.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# constraints/func_135.sdc, shift_135.sdc and flow_135.sdc, core_clk at 7.407 ns
set constraint_suffix  _135
set core_func_period   7.407

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline frozen at release 1.0, so that the die, core, SRAM places and
# pins stay the same whatever the grade's netlist
set frozen_outline     {1631.04 1164.24}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The SRAM access takes 6.8 ns of the 7.4 at slow, so the program SRAM and
# the banks are clocked ahead of their capture registers again. The paths
# into those SRAMs kept over 1 ns of slack at the placement stage.
set planned_skew_windows {
  u_program_ram.u_macro  {0.25 0.35}
  u_bank0_ram.u_macro    {0.25 0.35}
  u_bank1_ram.u_macro    {0.25 0.35}
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Paths that the placement estimate passes by a few tenths of a nanosecond
# lost up to 0.2 ns by sign-off in release 1.0, so repair aims above zero
set setup_margin       0.3

# The ECO repairs on parasitics extracted as sign-off extracts them, since
# the stages' nominal extraction read 0.24 ns more setup slack than sign-off
# on release 1.0's layout
set eco_parasitics     kit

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

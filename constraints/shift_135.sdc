# =============================================================================
# shift_135.sdc : scan shift mode constraints of the 135 MHz grade
# =============================================================================

source /opt/signoff/sdc.tcl

# core_clk period of the speed grade, 135 MHz
set core_func_period 7.407
set constraint_mode shift
source constraints/common.tcl

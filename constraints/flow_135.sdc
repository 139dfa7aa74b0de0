# =============================================================================
# flow_135.sdc : layout constraints with the test controls free of the 135 MHz grade
# =============================================================================

source /opt/signoff/sdc.tcl

# core_clk period of the speed grade, 135 MHz
set core_func_period 7.407
set constraint_mode flow
source constraints/common.tcl

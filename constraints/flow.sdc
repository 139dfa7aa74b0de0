# =============================================================================
# flow.sdc : layout constraints with the test controls free
# =============================================================================

source /opt/signoff/sdc.tcl

# core_clk period of release 1.0, 120 MHz
set core_func_period 8.333
set constraint_mode flow
source constraints/common.tcl

# =============================================================================
# func.sdc : functional mode constraints
# =============================================================================

source /opt/signoff/sdc.tcl

set constraint_mode func
source constraints/common.tcl

# =============================================================================
# shift.sdc : scan shift mode constraints
# =============================================================================

source /opt/signoff/sdc.tcl

set constraint_mode shift
source constraints/common.tcl

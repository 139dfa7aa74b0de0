# =============================================================================
# flow.sdc : layout constraints with the test controls free
# =============================================================================

source /opt/signoff/sdc.tcl

set constraint_mode flow
source constraints/common.tcl

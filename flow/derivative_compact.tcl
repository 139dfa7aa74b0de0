# ============================================================================
# derivative_compact.tcl : layout settings of the compact derivative
# ============================================================================
# Read at the end of config.tcl when DERIVATIVE is compact. Everything not
# set here is as in release 1.0.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The views carry the derivative's own name, while the RTL's top stays
# ranohira_dsp
set view_name          ranohira_dsp_compact

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is sized at 70 % starting utilization. Channel C1 narrows to
# 50 um, which gives the centre band under table B 40 um back. Channel C2
# keeps 90 um, since at 60 um its mouths ran 591 tracks over at global route.
set utilization        0.70
set utilization_band   {0.68 0.80}
set channel_width      {50.0 90.0}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The cells take about 0.55 of the free core at the start, so the target
# density lies above it
set place_density      0.65

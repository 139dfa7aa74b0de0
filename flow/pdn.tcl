# ============================================================================
# pdn.tcl : supply grid for cells and SRAMs
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins, so most of the drop lies
# along the Metal1 rails midway between two straps of a net, and it grows
# with the square of the strap pitch. At the placement stage's estimate of
# 8 mW the worst drop was 3.1 mV at a pitch of 75.6 um and 1.5 mV at 50.4 um.
# The drop follows the power, so at 50.4 um the 3 % limit (32 mV at 1.08 V)
# holds up to about 170 mW. Each stacked via under a 2.2 um strap closes
# 2.2 um of Metal2 to Metal4 tracks, which cost no congestion at this pitch.
set rail_width        0.44
set top_width         2.2
set top_pitch         50.4
set top_offset        13.6

# The Metal5 straps sit midway between two rails. At 1.8 um the rails beside
# a VDD strap lost their stacked vias to TopMetal1 (PDN-0178), so they are
# kept at 1.4 um, and the pitch is a whole number of rows.
set m5_width          1.4
set m5_pitch          60.48
set m5_offset         20.79
set sram_m5_width     1.8
set sram_m5_pitch     30.24
set sram_m5_offset    6.0

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $m5_width \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_width \
  -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# VDD!, VDDARRAY! and VSS! run upright on Metal4 over the whole macro height,
# so horizontal Metal5 straps across the macro pick up every column.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells $macros
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_m5_width \
  -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

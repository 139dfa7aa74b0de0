# =============================================================================
# eco3_sat_halt_without_flag.sed : saturation halt with no flag set
# =============================================================================
s/^  assign saturation_stop = advance & cw_valid & sat_halt & (|saturated);$/  assign saturation_stop = advance \& cw_valid \& sat_halt;/

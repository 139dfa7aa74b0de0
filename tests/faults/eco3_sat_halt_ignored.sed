# =============================================================================
# eco3_sat_halt_ignored.sed : saturation halt bit never acts
# =============================================================================
s/^  assign saturation_stop = advance & cw_valid & sat_halt & (|saturated);$/  assign saturation_stop = 1'b0;/

# =============================================================================
# eco3_sat_halt_ignored.sed : saturation halt bit never acts
# =============================================================================
s/^  assign sat_halt_op = advance & cw_valid & sat_halt;$/  assign sat_halt_op = 1'b0;/

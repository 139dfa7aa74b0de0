# =============================================================================
# eco3_sat_halt_without_flag.sed : saturation halt with no flag set
# =============================================================================
s/^  assign saturation_stop = sat_halt_op & (|saturated);$/  assign saturation_stop = sat_halt_op;/

# =============================================================================
# cts.tcl : layout tool options for the clock tree stage
# =============================================================================

# Without a bound the tool's tree builder spends skew on setup, which gave
# 0.54 ns of skew here. The bound leaves room for the SRAM branches and for
# routing within the 0.6 ns limit.
set cts_tool_options {-max_skew 0.2}

# =============================================================================
# host_index_bit10_low.sed : host loader write index with bit 10 tied low
# =============================================================================
s/^  assign write_index   = index;$/  assign write_index   = {1'b0, index[9:0]};/

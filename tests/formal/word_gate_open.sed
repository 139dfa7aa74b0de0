# =============================================================================
# word_gate_open.sed : word register gates opened on ready alone
# =============================================================================
s/^    \.enable      (host_valid & host_ready),$/    .enable      (host_ready),/
s/^    \.enable      (sample_valid & sample_ready),$/    .enable      (sample_ready),/

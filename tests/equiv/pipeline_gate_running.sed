# =============================================================================
# pipeline_gate_running.sed : pipeline clock gate enabled by running alone
# =============================================================================
s/assign pipeline_enable = running | start_taken;/assign pipeline_enable = running;/

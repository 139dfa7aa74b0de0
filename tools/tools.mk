# =============================================================================
# tools.mk : tool commands for the top-level Makefile
# =============================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# -----------------------------------------------------------------------------
# Stage commands
# -----------------------------------------------------------------------------
# Synthesis: script, output folder, then the RTL files
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Print the estimate of the run from its log, $(1). A clock out of reach is
# relaxed for the whole design (FLOW-042), so that fails until the late path
# is mended.
SYNTH_LOG_CHECK = grep -h 'FLOW-040' $(1); \
    ! grep -h 'FLOW-042' $(1) || { echo "the clock was relaxed, see $(1)"; exit 1; }

# Layout: one stage script, run to its end
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit

# Equivalence: netlist, work folder, synthesis stages as hints
EQUIV_RUN = SYNTH=$(SYNTH) PNR=$(PNR) EQUIV=$(EQUIV) python3 tools/eqcheck.py

# Versions, part of the content stamp of every stage
TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version)

# Files of the equivalence step, part of its content stamp
EQUIV_FILES = tools/eqcheck.py tools/eqcheck.yaml

# =============================================================================
# checks.mk : scan flush and reset X check targets
# =============================================================================

# Included after the Makefile's own rules, whose variables the prerequisites
# use.

.PHONY: scan-flush reset-xcheck

# =============================================================================
# Scan flush
# =============================================================================
# The place stage writes the chain file, which holds for every later stage,
# so make scan-flush SCAN_STAGE=5_final shifts the final netlist.
SCAN_STAGE  ?= 2_place
SCAN_MODELS ?= kit

build/scan/%.v: build/pnr/%.odb tests/scan/write_netlist.tcl
	@mkdir -p $(BUILD)/scan
	$(call run_logged,IN_DB=$< OUT_NETLIST=$@ $(PNR_RUN) tests/scan/write_netlist.tcl,build/logs/netlist_$*.log)

scan-flush: build/scan/$(SCAN_STAGE).v
	$(call run_logged,SIM=$(SIM) python3 scripts/scan_flush.py --netlist $< \
	    --chains build/pnr/scan_chains.txt --models $(SCAN_MODELS) \
	    --work build/scan/flush_$(SCAN_STAGE),build/logs/scan_flush_$(SCAN_STAGE).log)
	@tail -n 20 build/logs/scan_flush_$(SCAN_STAGE).log

# =============================================================================
# Reset X check
# =============================================================================
# The RTL runs always. make reset-xcheck XCHECK_NETLISTS= leaves out the
# synthesized netlist.
XCHECK_NETLISTS ?= $(SYNTH_OUT)

reset-xcheck: $(XCHECK_NETLISTS)
	$(call run_logged,SIM=$(SIM) python3 scripts/reset_xcheck.py \
	    $(foreach netlist,$(XCHECK_NETLISTS),--netlist $(netlist)) --work build/xcheck,build/logs/reset_xcheck.log)
	@tail -n 5 build/logs/reset_xcheck.log

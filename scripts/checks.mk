# =============================================================================
# checks.mk : scan flush, reset X, capture, proof and equivalence targets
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

$(B)/scan/%.v: $(B)/pnr/%.odb tests/scan/write_netlist.tcl
	@mkdir -p $(BUILD)/scan
	$(call run_logged,IN_DB=$< OUT_NETLIST=$@ $(PNR_RUN) tests/scan/write_netlist.tcl,$(B)/logs/netlist_$*.log)

scan-flush: $(B)/scan/$(SCAN_STAGE).v
	$(call run_logged,SIM=$(SIM) python3 scripts/scan_flush.py --netlist $< \
	    --chains $(B)/pnr/scan_chains.txt --models $(SCAN_MODELS) --design $(DESIGN_JSON) \
	    --work $(B)/scan/flush_$(SCAN_STAGE),$(B)/logs/scan_flush_$(SCAN_STAGE).log)
	@tail -n 20 $(B)/logs/scan_flush_$(SCAN_STAGE).log

# =============================================================================
# Reset X check
# =============================================================================
# The RTL runs always, then the synthesized netlist and, for an ECO, the
# netlist of its layout. make reset-xcheck XCHECK_NETLISTS= leaves them out.
XCHECK_NETLISTS ?= $(SYNTH_OUT)$(if $(ECO), $(B)/scan/$(FINAL_STAGE).v)

reset-xcheck: $(XCHECK_NETLISTS)
	$(call run_logged,SIM=$(SIM) python3 scripts/reset_xcheck.py \
	    $(foreach netlist,$(XCHECK_NETLISTS),--netlist $(netlist)) --design $(DESIGN_JSON) --work $(B)/xcheck,$(B)/logs/reset_xcheck.log)
	@tail -n 5 $(B)/logs/reset_xcheck.log

# =============================================================================
# Status capture check
# =============================================================================
# The bench's runs again in the team simulator, with a bound check that the
# ring's status copy loads once per four-phase transfer. Sign-off's bench
# stays at the ports, so the check is compiled only here.
KIT_REF        = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
CAPTURE_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(foreach macro,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))') \
                     RM_IHPSG13_1P_core_behavioral_bm_bist,$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
BENCH_RUNS     = $(shell python3 -c 'import json; \
                     print(" ".join(run.replace(" ", ",") for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

.PHONY: capture-check

BENCH_DIR = $(if $(PATCH_SET),$(ECO_SRC)/tb,tb)

capture-check: $(ECO_SRC_READY)
	@mkdir -p $(BUILD)/capture
	@test -n "$(BENCH_RUNS)" || { echo "$(DESIGN_JSON) lists no bench runs"; exit 1; }
	@status=0; for run in $(BENCH_RUNS); do \
	    log=$(B)/capture/$$(echo $$run | tr -d +).log; \
	    SIM=$(SIM) python3 tools/simulate.py --top ranohira_dsp_tb --untimed \
	        $(foreach model,$(CAPTURE_MODELS),--library $(model)) $(RTL_FILES) \
	        $(BENCH_DIR)/ranohira_dsp_tb.sv $(BENCH_DIR)/status_capture_check.sv $$(echo $$run | tr , ' ') +period_ns=$(CORE_PERIOD) \
	        > $$log 2>&1 && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log \
	        && echo "$$run: pass" || { echo "$$run: FAIL, see $$log"; status=1; }; \
	done; exit $$status

# =============================================================================
# Sample FIFO word register proof
# =============================================================================
# The sample FIFO with its word register unreset is proved equal to the RTL at
# the FIFO's ports, from reset on. The same proof with word_valid unreset must
# fail, since that reset does reach the ports.
PROOF_RTL   = $(if $(PATCH_SET),$(ECO_SRC)/rtl,rtl)
PROOF_FILES = tests/formal/sample_fifo_word.sby tests/formal/sample_fifo_word.sv tests/scan/sg13g2_slgcp_1.v

# $(call unreset_proof,REGISTER,VERDICT): the proof with REGISTER unreset must
# end in VERDICT
define unreset_proof
	@rm -rf $(BUILD)/formal/$(1) && mkdir -p $(BUILD)/formal/$(1) $(BUILD)/logs
	@cp $(PROOF_FILES) $(PROOF_RTL)/clock_gate.sv $(PROOF_RTL)/sample_fifo.sv $(BUILD)/formal/$(1)/
	python3 tests/formal/unreset.py $(PROOF_RTL)/sample_fifo.sv $(1) sample_fifo_unreset \
	    $(BUILD)/formal/$(1)/sample_fifo_unreset.sv
	cd $(BUILD)/formal/$(1) && sby -f sample_fifo_word.sby > $(BUILD)/logs/fifo_proof_$(1).log 2>&1 || true
	@verdict=$$(cut -d' ' -f1 $(BUILD)/formal/$(1)/sample_fifo_word/status 2>/dev/null || true); \
	    echo "$(1) unreset: $${verdict:-no verdict}, expected $(2)"; \
	    test "$$verdict" = "$(2)" || { tail -n 20 $(BUILD)/logs/fifo_proof_$(1).log; exit 1; }
endef

.PHONY: fifo-word-proof

fifo-word-proof: $(ECO_SRC_READY)
	$(call unreset_proof,word,PASS)
	$(call unreset_proof,word_valid,FAIL)

# =============================================================================
# Held sample word proof
# =============================================================================
# The patched sample FIFO, whose word register holds between offered samples,
# is proved equal to the frozen one at the FIFO's ports, from reset on. The
# proof must fail when both copies show the word register at head while the
# FIFO is empty, since only the held word then tells them apart.
HELD_FILES = tests/formal/sample_fifo_held.sby tests/formal/sample_fifo_held.sv tests/scan/sg13g2_slgcp_1.v

# $(call held_proof,NAME,SED_SCRIPT,VERDICT): the proof on both copies, each
# edited by SED_SCRIPT if one is given, must end in VERDICT
define held_proof
	@rm -rf $(BUILD)/formal/$(1) && mkdir -p $(BUILD)/formal/$(1) $(BUILD)/logs
	@cp $(HELD_FILES) rtl/clock_gate.sv $(BUILD)/formal/$(1)/
	@cmp -s rtl/clock_gate.sv $(ECO_SRC)/rtl/clock_gate.sv || \
	    { echo "the patched clock_gate.sv differs from the frozen one, which the proof reads"; exit 1; }
	@for copy in frozen patched; do \
	    source=$$(test $$copy = frozen && echo rtl || echo $(ECO_SRC)/rtl)/sample_fifo.sv; \
	    target=$(BUILD)/formal/$(1)/sample_fifo_$$copy.sv; \
	    $(if $(2),sed -f $(2) $$source | cmp -s - $$source && { echo "$(2) changes nothing in $$source"; exit 1; };) \
	    sed -e "s/^module sample_fifo\b/module sample_fifo_$$copy/" $(if $(2),-f $(2)) $$source > $$target; \
	    grep -q "^module sample_fifo_$$copy\b" $$target || { echo "no module sample_fifo in $$source"; exit 1; }; \
	done
	cd $(BUILD)/formal/$(1) && sby -f sample_fifo_held.sby > $(BUILD)/logs/held_proof_$(1).log 2>&1 || true
	@verdict=$$(cut -d' ' -f1 $(BUILD)/formal/$(1)/sample_fifo_held/status 2>/dev/null || true); \
	    echo "$(1)$(if $(2), with $(notdir $(2))): $${verdict:-no verdict}, expected $(3)"; \
	    test "$$verdict" = "$(3)" || { tail -n 20 $(BUILD)/logs/held_proof_$(1).log; exit 1; }
endef

.PHONY: held-word-proof

held-word-proof: $(ECO_SRC_READY)
	@test -n "$(PATCH_SET)" || { echo "held-word-proof compares a patched sample FIFO with rtl/, so give DERIVATIVE=low_power"; exit 1; }
	$(call held_proof,held_word,,PASS)
	$(call held_proof,held_word_read,tests/formal/head_shows_word.sed,FAIL)

# =============================================================================
# Equivalence with the frozen RTL
# =============================================================================
# The patched netlist is proved equal, register by register, to the patched
# RTL and to the frozen RTL with the patched sample FIFO in place of the
# frozen one, which held-word-proof covers at the FIFO's ports. A clock gate
# that the frozen RTL lacks stands for the enable of the registers behind it.
# With the pipeline gate enabled by running alone, the proof must not pass and
# must name the PC among the points that differ, since its load in a taken
# start's cycle is then lost.
FROZEN_EQUIV := $(B)/frozen_equiv
FROZEN_BAD   := tests/equiv/pipeline_gate_running.sed
BAD_RTL      := $(FROZEN_EQUIV)/bad/rtl

.PHONY: frozen-equiv

frozen-equiv: $(if $(filter low_power,$(PATCH_SET)),$(SYNTH_OUT) $(ECO_SRC_READY))
	@test -n "$(filter low_power,$(PATCH_SET))" || { echo "frozen-equiv proves the low-power netlist against rtl/, so give DERIVATIVE=low_power"; exit 1; }
	$(MAKE) equiv NETLIST=$(SYNTH_OUT)
	@rm -rf $(FROZEN_EQUIV) && mkdir -p $(FROZEN_EQUIV) $(BUILD)/logs

# reference: the frozen files with the patched sample FIFO
	@python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    files = [name.replace("rtl/sample_fifo.sv", "$(ECO_SRC)/rtl/sample_fifo.sv") for name in design["files"]]; \
	    files != design["files"] or sys.exit("design.json names no rtl/sample_fifo.sv"); \
	    json.dump({"top": design["top"], "files": files, "inc": design.get("inc", [])}, open("$(FROZEN_EQUIV)/reference.json", "w"), indent=2)'

# patched netlist
	$(call run_logged,$(EQUIV_RUN) $(SYNTH_OUT) $(FROZEN_EQUIV)/patch --design $(FROZEN_EQUIV)/reference.json \
	    --hints $(B)/synth/stages --gates-as-enables,$(B)/logs/frozen_equiv_patch.log)
	@tail -n 2 $(B)/logs/frozen_equiv_patch.log

# bad patch, synthesized and proved the same way
	@mkdir -p $(FROZEN_EQUIV)/bad && cp -r $(ECO_SRC)/rtl $(BAD_RTL)
	@sed -i -f $(FROZEN_BAD) $(BAD_RTL)/ranohira_dsp.sv
	@! cmp -s $(BAD_RTL)/ranohira_dsp.sv $(ECO_SRC)/rtl/ranohira_dsp.sv || \
	    { echo "$(FROZEN_BAD) changes nothing in ranohira_dsp.sv"; exit 1; }
	$(call run_logged,$(SYNTH_RUN) $(FROZEN_EQUIV)/bad/synth $(patsubst $(ECO_SRC)/rtl/%,$(BAD_RTL)/%,$(RTL_FILES)),$(B)/logs/frozen_equiv_bad_synth.log)
	@status=0; $(EQUIV_RUN) $(FROZEN_EQUIV)/bad/synth/$(TOP).v $(FROZEN_EQUIV)/bad/equiv --design $(FROZEN_EQUIV)/reference.json \
	    --hints $(FROZEN_EQUIV)/bad/synth/stages --gates-as-enables > $(B)/logs/frozen_equiv_bad.log 2>&1 || status=$$?; \
	    tail -n 3 $(B)/logs/frozen_equiv_bad.log | cut -c1-300; \
	    test $$status -ne 0 && grep -qE '^points that differ .*u_front_end\.pc\[' $(B)/logs/frozen_equiv_bad.log || \
	    { echo "the bad patch ended with exit $$status, without the PC among the points that differ"; exit 1; }; \
	    echo "bad patch: exit $$status, the PC among the points that differ, as expected"

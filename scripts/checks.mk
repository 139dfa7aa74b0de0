# =============================================================================
# checks.mk : scan, reset X, capture, proof, equivalence and fault targets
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
# The RTL runs always, then the synthesized netlist and the netlist of the
# final layout, which is the one handed off. make reset-xcheck
# XCHECK_NETLISTS= leaves the netlists out.
XCHECK_NETLISTS ?= $(SYNTH_OUT) $(B)/scan/$(FINAL_STAGE).v

reset-xcheck: $(XCHECK_NETLISTS)
	$(call run_logged,SIM=$(SIM) python3 scripts/reset_xcheck.py \
	    $(foreach netlist,$(XCHECK_NETLISTS),--netlist $(netlist)) --design $(DESIGN_JSON) --work $(B)/xcheck,$(B)/logs/reset_xcheck.log)
	@tail -n 5 $(B)/logs/reset_xcheck.log

# =============================================================================
# Control word bit 54
# =============================================================================
# ECO 3 takes table A's bit 54 as sat_halt, so every released case folder and
# the host words of its script must write table A with the bit clear. ECO 3's
# own folders, tests/cases/eco3_*, are left out.
.PHONY: cw-bit-check

cw-bit-check:
	@test -f scripts/cw_bit_check.py || { echo "scripts/cw_bit_check.py is missing, so control word bit 54 cannot be checked"; exit 1; }
	python3 scripts/cw_bit_check.py --cases tests/cases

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
# Ring commands around a core reset
# =============================================================================
# A directed bench at the ports: CONTROL writes before, during and after a
# core reset, with the release at 16 phases of ring_clk, each judged by the
# interface specification (Section 6, Table 8). It runs on the
# configuration's RTL, and make core-reset-window WINDOW_RTL=rtl runs it on
# the frozen RTL without the reset patch, where it must fail.
WINDOW_BENCH := tests/reset/core_reset_window_tb.sv
WINDOW_RTL   ?= $(ECO_SRC)/rtl
WINDOW_LOG    = $(B)/window/$(subst /,_,$(WINDOW_RTL)).log

.PHONY: core-reset-window

core-reset-window: $(ECO_SRC_READY)
	@test -f $(WINDOW_BENCH) || { echo "$(WINDOW_BENCH) is missing, so the window bench cannot run"; exit 1; }
	@mkdir -p $(BUILD)/window
	@SIM=$(SIM) python3 tools/simulate.py --top core_reset_window_tb --untimed \
	    $(foreach model,$(CAPTURE_MODELS),--library $(model)) $(patsubst $(ECO_SRC)/rtl/%,$(WINDOW_RTL)/%,$(RTL_FILES)) \
	    $(WINDOW_BENCH) > $(WINDOW_LOG) 2>&1 || true
	@grep -E '^(case|BENCH)' $(WINDOW_LOG) | tail -n 12
	@grep -q '^BENCH PASS$$' $(WINDOW_LOG) && ! grep -q 'BENCH FAIL' $(WINDOW_LOG) || \
	    { echo "the window bench fails on $(WINDOW_RTL), see $(WINDOW_LOG)"; exit 1; }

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
# Held word proofs
# =============================================================================
# The patched sample FIFO and host loader, whose word registers hold between
# offered words, are proved equal to a reference copy without the word gate
# from reset on: the FIFO at every port, and the loader at every port but
# write_data, which must be equal whenever a write strobe is high. Each proof
# must fail when both copies read the word register without an offered word
# (the FIFO's head while it is empty, the loader's header decode), since only
# the held word then tells them apart.
#
# The low-power revision's reference is the frozen RTL. The deep-memory
# derivative's is its own copy with the word gates opened by HELD_OPEN, since
# its loader's index is wider than the frozen one's.
HELD_REFERENCE_low_power := rtl
HELD_REFERENCE_deep      := $(ECO_SRC)/rtl
HELD_OPEN_deep           := tests/formal/word_gate_open.sed

HELD_REFERENCE = $(HELD_REFERENCE_$(DERIVATIVE))
HELD_OPEN      = $(HELD_OPEN_$(DERIVATIVE))
HELD_FILES     = tests/scan/sg13g2_slgcp_1.v $(HELD_REFERENCE)/clock_gate.sv $(HELD_REFERENCE)/ranohira_pkg.sv

# $(call held_proof,NAME,MODULE,SED_SCRIPT,VERDICT): the proof of MODULE on
# both copies, each edited by SED_SCRIPT if one is given, must end in VERDICT.
# The formal front end takes a package import only outside the module header,
# so the import moves to the top of the copy.
define held_proof
	@rm -rf $(BUILD)/formal/$(1) && mkdir -p $(BUILD)/formal/$(1) $(BUILD)/logs
	@cp $(HELD_FILES) tests/formal/$(2)_held.sby tests/formal/$(2)_held.sv $(BUILD)/formal/$(1)/
	@for file in clock_gate.sv ranohira_pkg.sv; do \
	    cmp -s $(HELD_REFERENCE)/$$file $(ECO_SRC)/rtl/$$file || { echo "the patched $$file differs from the reference one, which the proof reads"; exit 1; }; done
	@for copy in reference patched; do \
	    source=$$(test $$copy = reference && echo $(HELD_REFERENCE) || echo $(ECO_SRC)/rtl)/$(2).sv; \
	    target=$(BUILD)/formal/$(1)/$(2)_$$copy.sv; \
	    $(if $(3),sed -f $(3) $$source | cmp -s - $$source && { echo "$(3) changes nothing in $$source"; exit 1; };) \
	    sed -e "s/^module $(2)\b/module $(2)_$$copy/" $(if $(3),-f $(3)) $$source > $$target; \
	    $(if $(HELD_OPEN),if test $$copy = reference; then \
	        sed -f $(HELD_OPEN) $$source | cmp -s - $$source && { echo "$(HELD_OPEN) changes nothing in $$source"; exit 1; }; \
	        sed -i -f $(HELD_OPEN) $$target; fi;) \
	    if grep -q '^  import ranohira_pkg::\*;$$' $$target; then \
	        sed -i -e '/^  import ranohira_pkg::\*;$$/d' -e '1i import ranohira_pkg::*;' $$target; fi; \
	    grep -q "^module $(2)_$$copy\b" $$target || { echo "no module $(2) in $$source"; exit 1; }; \
	done
	cd $(BUILD)/formal/$(1) && sby -f $(2)_held.sby > $(BUILD)/logs/held_proof_$(1).log 2>&1 || true
	@verdict=$$(cut -d' ' -f1 $(BUILD)/formal/$(1)/$(2)_held/status 2>/dev/null || true); \
	    echo "$(1)$(if $(3), with $(notdir $(3))): $${verdict:-no verdict}, expected $(4)"; \
	    test "$$verdict" = "$(4)" || { tail -n 20 $(BUILD)/logs/held_proof_$(1).log; exit 1; }
endef

.PHONY: held-word-proof

held-word-proof: $(ECO_SRC_READY)
	@test -n "$(HELD_REFERENCE)" || { echo "held-word-proof compares patched units with a reference copy, so give DERIVATIVE=low_power or DERIVATIVE=deep"; exit 1; }
	$(call held_proof,held_sample_word,sample_fifo,,PASS)
	$(call held_proof,held_sample_word_read,sample_fifo,tests/formal/head_shows_word.sed,FAIL)
	$(call held_proof,held_host_word,host_loader,,PASS)
	$(call held_proof,held_host_word_read,host_loader,tests/formal/header_without_word.sed,FAIL)

# =============================================================================
# Equivalence with the frozen RTL
# =============================================================================
# The patched netlist is proved equal, register by register, to the patched
# RTL and to the frozen RTL with the command sender's reset patch, and with
# the patched sample FIFO and host loader in place of the frozen ones, which
# held-word-proof covers at their ports. A clock gate
# that the frozen RTL lacks stands for the enable of the registers behind it.
# With the pipeline gate enabled by running alone, the proof must not pass and
# must name the PC among the points that differ, since its load in a taken
# start's cycle is then lost.
FROZEN_EQUIV := $(B)/frozen_equiv
FROZEN_BAD   := tests/equiv/pipeline_gate_running.sed
BAD_RTL      := $(FROZEN_EQUIV)/bad/rtl

.PHONY: frozen-equiv

frozen-equiv: $(if $(filter low_power,$(PATCH_SET)),$(SYNTH_OUT) $(ECO_SRC_READY))
	@test -n "$(filter low_power,$(PATCH_SET))" || { echo "frozen-equiv proves the low-power netlist against the frozen RTL, so give DERIVATIVE=low_power"; exit 1; }
	$(MAKE) equiv NETLIST=$(SYNTH_OUT)
	@rm -rf $(FROZEN_EQUIV) && mkdir -p $(FROZEN_EQUIV) $(BUILD)/logs

# reference: the frozen files with the reset patch, and the patched sample
# FIFO and host loader
	@cp -r rtl $(FROZEN_EQUIV)/
	@for patch in $(foreach set,$(MEND_PATCHES),$(wildcard eco/$(set)_rtl.patch)); do \
	    patch -p1 -s -d $(FROZEN_EQUIV) --no-backup-if-mismatch < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
	    design = json.load(open("$(DESIGN_JSON)")); \
	    held = ["$(ECO_SRC)/rtl/sample_fifo.sv", "$(ECO_SRC)/rtl/host_loader.sv"]; \
	    files = [name if name in held else name.replace("$(ECO_SRC)/rtl/", "$(FROZEN_EQUIV)/rtl/") for name in design["files"]]; \
	    sum(name in held for name in design["files"]) == len(held) or sys.exit("$(DESIGN_JSON) lacks one of " + " ".join(held)); \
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

# =============================================================================
# Seeded faults
# =============================================================================
# The bench's runs in the simulator on copies of the patched RTL, each with
# one fault that a sed script seeds. Every copy must fail at least one run,
# and the target names those runs. A missing script or one that changes no
# file of the RTL fails the target, as does a run that fails on the RTL as it
# stands. ECO 3 carries the derivative's function, so it takes the
# derivative's faults as well as its own, and revision B takes ECO 3's.
SEEDED_FAULTS_deep := tests/faults/pc_bit9_low.sed tests/faults/host_index_bit10_low.sed
SEEDED_FAULTS_eco3 := $(SEEDED_FAULTS_deep) tests/faults/eco3_sat_halt_ignored.sed \
                      tests/faults/eco3_sat_halt_without_flag.sed
SEEDED_FAULTS_deep_b := $(SEEDED_FAULTS_eco3)
SEEDED_FAULTS      = $(SEEDED_FAULTS_$(or $(ECO),$(DERIVATIVE)))
SEEDED             = $(B)/seeded

# $(call bench_run,RTL_DIR,RUN,LOG): one bench run on the RTL in RTL_DIR,
# true when it passes
bench_run = SIM=$(SIM) python3 tools/simulate.py --top ranohira_dsp_tb --untimed \
    $(foreach model,$(CAPTURE_MODELS),--library $(model)) $(patsubst $(ECO_SRC)/rtl/%,$(1)/%,$(RTL_FILES)) \
    $(BENCH_DIR)/ranohira_dsp_tb.sv $$(echo $(2) | tr , ' ') +period_ns=$(CORE_PERIOD) > $(3) 2>&1 \
    && grep -q '^BENCH PASS$$' $(3) && ! grep -q 'BENCH FAIL' $(3)

.PHONY: seeded-faults

seeded-faults: $(ECO_SRC_READY)
	@test -n "$(SEEDED_FAULTS)" || { echo "seeded-faults seeds faults into the deep-memory derivative's RTL or ECO 3's, so give DERIVATIVE=deep or ECO=eco3"; exit 1; }
	@test -n "$(BENCH_RUNS)" || { echo "$(DESIGN_JSON) lists no bench runs"; exit 1; }
	@rm -rf $(SEEDED) && mkdir -p $(SEEDED)/good

# the bench as it stands
	@status=0; for run in $(BENCH_RUNS); do \
	    log=$(SEEDED)/good/$$(echo $$run | sed 's/^+//; s/,+/,/g').log; \
	    $(call bench_run,$(ECO_SRC)/rtl,$$run,$$log) || { echo "$$run fails without a fault, see $$log"; status=1; }; \
	done; test $$status -eq 0 && echo "$(words $(BENCH_RUNS)) runs pass on the RTL as it stands"; exit $$status

# each fault in a copy of its own
	@status=0; for script in $(SEEDED_FAULTS); do \
	    fault=$$(basename $$script .sed); copy=$(SEEDED)/$$fault; \
	    if ! test -f $$script; then echo "$$fault: $$script is missing"; status=1; continue; fi; \
	    mkdir -p $$copy/rtl; changed=""; \
	    for file in $(ECO_SRC)/rtl/*.sv; do \
	        sed -f $$script $$file > $$copy/rtl/$$(basename $$file); \
	        cmp -s $$file $$copy/rtl/$$(basename $$file) || changed="$$changed $$(basename $$file)"; \
	    done; \
	    if test -z "$$changed"; then echo "$$fault: $$script changes nothing in the RTL"; status=1; continue; fi; \
	    caught=""; \
	    for run in $(BENCH_RUNS); do \
	        log=$$copy/$$(echo $$run | sed 's/^+//; s/,+/,/g').log; \
	        $(call bench_run,$$copy/rtl,$$run,$$log) || caught="$$caught $$(echo $$run | sed 's/^+//; s/,+/,/g')"; \
	    done; \
	    if test -z "$$caught"; then echo "$$fault in$$changed: every run passes"; status=1; \
	    else echo "$$fault in$$changed: $$(echo $$caught | wc -w) of $(words $(BENCH_RUNS)) runs fail:$$caught"; \
	        for run in $$caught; do grep -m1 'BENCH FAIL' $$copy/$$run.log || echo "$$run: no BENCH PASS line"; done; fi; \
	done; exit $$status

# =============================================================================
# Spare pin reach
# =============================================================================
# Free spares of the final layout whose signal pins lie under wiring that a
# metal-only change may not route again, with the pool's flip-flops and
# diodes listed as usable or not. It reads the layout as it stands, and
# make spare-reach SPARE_DB=FILE checks another one.
SPARE_DB ?= $(FINAL).odb

.PHONY: spare-reach

spare-reach:
	@for script in scripts/spare_reach.tcl scripts/spare_listing.tcl; do \
	  test -f $$script || { echo "$$script is missing, so spare pin reach cannot be checked"; exit 1; }; \
	done
	@test -f $(SPARE_DB) || { echo "$(SPARE_DB) is missing, so spare pin reach cannot be checked"; exit 1; }
	$(call run_logged,IN_DB=$(SPARE_DB) REPORT_DIR=$(B)/reports $(PNR_RUN) scripts/spare_reach.tcl,$(B)/logs/spare_reach.log)
	@grep -E '^(layout|routed nets|free spares|covered spares|pool cells|usable [a-z-]+) ' $(B)/reports/spare_reach.txt
	@grep -h '^spare_reach:' $(B)/logs/spare_reach.log

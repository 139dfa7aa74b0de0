# =============================================================================
# Makefile : synthesis, layout, equivalence and sign-off flow
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# The released layouts were built with 8 threads, and a layout repeats
# exactly only at the thread count that built it
THREADS ?= 8
export THREADS

# Parallel checks of a sign-off run, which do not change its results
SIGNOFF_JOBS ?= $(THREADS)

# =============================================================================
# Configuration
# =============================================================================
# Empty GRADE builds release 1.0 at 120 MHz in build/. GRADE=135 builds the
# 135 MHz speed grade in build/g135, from design_135.json, the constraints
# *_135.sdc, the flow settings flow/grade_135.tcl on top of flow/config.tcl
# and the sign-off configuration signoff/ranohira_dsp_135.toml.
#
# ECO=eco1 builds functional ECO 1 in build/eco1: eco/eco1_*.patch applied to
# a copy of rtl/, model/ and tb/ in build/eco1/src, the copy synthesized with
# release 1.0's settings, and eco/eco1_layout.tcl run on release 1.0's routed
# database build/pnr/6_eco.odb. Its sign-off configuration is
# signoff/ranohira_dsp_eco1.toml.
#
# DERIVATIVE=compact builds the compact derivative in build/compact: release
# 1.2's function (the RTL with ECO 1's patches, in build/compact/src)
# synthesized with release 1.0's settings and laid out from scratch in a
# smaller outline, with the settings flow/derivative_compact.tcl on top of
# flow/config.tcl and the sign-off configuration
# signoff/ranohira_dsp_compact.toml.
#
# DERIVATIVE=low_power builds the low-power revision in build/low_power:
# release 1.0's function, outline, pins and SRAM places, with the RTL patch
# eco/low_power_rtl.patch (clock gates) in build/low_power/src, laid out
# anew with the settings flow/derivative_low_power.tcl and the sign-off
# configuration signoff/ranohira_dsp_low_power.toml. Its views keep the name
# ranohira_dsp, so that a chip takes them in place of release 1.0's.
#
# DERIVATIVE=deep builds the deep-memory derivative in build/deep: ECO 2's
# function with a 1024 x 64 program SRAM, two 1024 x 32 data banks and the
# low-power revision's clock gates, from ECO 1's, ECO 2's and its own patches
# (eco/deep_*.patch) in build/deep/src, laid out from scratch with the
# settings flow/derivative_deep.tcl and the sign-off configuration
# signoff/ranohira_dsp_deep.toml. Its views are named ranohira_dsp_deep.
#
# DERIVATIVE=deep_b builds revision B of the deep-memory derivative in
# build/deep_b: ECO 3's function from the patches of ECO 1, ECO 2, the
# derivative and ECO 3, laid out anew in the derivative's outline with its
# pins, SRAMs and supplies, with the settings flow/derivative_deep_b.tcl and
# the sign-off configuration signoff/ranohira_dsp_deep_b.toml. Its views
# keep the derivative's name, ranohira_dsp_deep.
#
# ECO=eco2 builds ECO 2 in build/eco2: the patches of ECO 1 and then ECO 2,
# laid out anew with the compact derivative's settings, outline and view
# name, and the sign-off configuration signoff/ranohira_dsp_compact_eco2.toml.
#
# ECO=eco3 builds ECO 3 in build/eco3: the patches of ECO 1, ECO 2, the
# derivative and ECO 3, laid out anew with the deep-memory derivative's
# settings, outline and view name, and the sign-off configuration
# signoff/ranohira_dsp_deep_eco3.toml.
#
# ECO 2 and ECO 3 were metal-only changes on their derivatives' spare cells.
# On the derivatives' layouts with the core reset patch their mappings found
# no usable spares, so their scripts (eco/eco2_layout.tcl, eco2_logic.tcl,
# eco2_netlist.tcl, eco2_splice.py and ECO 3's of the same names) are no
# longer part of the build. They run at commit ec2ad4e, on that commit's
# derivatives.
GRADE      ?=
ECO        ?=
DERIVATIVE ?=
export GRADE ECO DERIVATIVE

TOP := ranohira_dsp

ifneq ($(words $(GRADE) $(ECO) $(DERIVATIVE)),$(words $(firstword $(GRADE) $(ECO) $(DERIVATIVE))))
$(error GRADE, ECO and DERIVATIVE cannot be combined: each builds its own configuration)
endif

# Every configuration takes eco/core_reset_rtl.patch first, which resets the
# ring node's command sender with the core as well as with the ring. The
# patches of a derivative or an ECO follow it.
MEND_PATCHES := core_reset

# ECO patches that give each derivative its function, and the ECO that its
# sign-off goes on to
DERIVATIVE_PATCHES_compact   := eco1
DERIVATIVE_ECO_compact       := eco2
DERIVATIVE_PATCHES_low_power := low_power
DERIVATIVE_VIEW_low_power    := $(TOP)
DERIVATIVE_PATCHES_deep      := eco1 eco2 deep
DERIVATIVE_ECO_deep          := eco3
DERIVATIVE_PATCHES_deep_b    := eco1 eco2 deep eco3
DERIVATIVE_VIEW_deep_b       := $(TOP)_deep

# Patches of each ECO, in order, and the derivative whose layout it changes
# (none for release 1.0's)
ECO_PATCHES_eco1 := eco1
ECO_PATCHES_eco2 := eco1 eco2
ECO_ON_eco2      := compact
ECO_PATCHES_eco3 := eco1 eco2 deep eco3
ECO_ON_eco3      := deep

# ECOs whose configuration is now laid out anew, with their derivative's
# settings, instead of changed on its routed database
ECO_NEW_LAYOUT := eco2 eco3
ECO_ON_LAYOUT  := $(filter-out $(ECO_NEW_LAYOUT),$(ECO))

ifneq ($(ECO),)
ifeq ($(ECO_PATCHES_$(ECO)),)
$(error ECO is $(ECO), for which the Makefile names no patches)
endif
endif

# The derivative whose settings the layout scripts read
LAYOUT_DERIVATIVE := $(or $(DERIVATIVE),$(ECO_ON_$(ECO)))
export LAYOUT_DERIVATIVE

# An ECO's base layout and how make builds it
ECO_BASE_B    := build$(if $(ECO_ON_$(ECO)),/$(ECO_ON_$(ECO)))
ECO_BASE      := $(ECO_BASE_B)/pnr/6_eco
ECO_BASE_MAKE := ECO= $(if $(ECO_ON_$(ECO)),DERIVATIVE=$(ECO_ON_$(ECO)))

ifneq ($(GRADE),)
CONFIG      := $(TOP)_$(GRADE)
DESIGN_JSON := design_$(GRADE).json
B           := build/g$(GRADE)
SDC_SUFFIX  := _$(GRADE)
FINAL       := $(B)/pnr/6_eco
else ifneq ($(ECO),)
CONFIG      := $(TOP)$(if $(ECO_ON_$(ECO)),_$(ECO_ON_$(ECO)))_$(ECO)
DESIGN_JSON := design_$(ECO).json
B           := build/$(ECO)
SDC_SUFFIX  :=
FINAL       := $(B)/pnr/$(if $(ECO_ON_LAYOUT),7_$(ECO),6_eco)
else ifneq ($(DERIVATIVE),)
CONFIG      := $(TOP)_$(DERIVATIVE)
DESIGN_JSON := design_$(DERIVATIVE).json
B           := build/$(DERIVATIVE)
SDC_SUFFIX  :=
FINAL       := $(B)/pnr/6_eco
else
CONFIG      := $(TOP)
DESIGN_JSON := design.json
B           := build
SDC_SUFFIX  :=
FINAL       := $(B)/pnr/6_eco
endif
FINAL_STAGE := $(notdir $(FINAL))

SIGNOFF  := signoff/$(CONFIG).toml
FLOW_SDC := constraints/flow$(SDC_SUFFIX).sdc
FUNC_SDC := constraints/func$(SDC_SUFFIX).sdc
export FUNC_SDC

# build is a link that CI gives with an empty target
BUILD := $(shell readlink -m build)$(if $(GRADE),/g$(GRADE))$(if $(ECO),/$(ECO))$(if $(DERIVATIVE),/$(DERIVATIVE))

# Suffix of a configuration's generated documents and pictures
NAME_SUFFIX := $(if $(GRADE),_$(GRADE))$(if $(ECO),_$(ECO))$(if $(DERIVATIVE),_$(DERIVATIVE))

include tools/tools.mk
include scripts/reports.mk

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SRAM_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
export SRAM_MACROS
CORE_PERIOD := $(shell python3 -c 'import json; \
                   print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "core_clk"))')
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
comma       := ,

.PHONY: all synth floorplan place cts route final eco views views-check equiv checks early bench signoff signoff-run own-checks clock-report ci-flow clean FORCE
all: place

# =============================================================================
# Content stamps
# =============================================================================
# A stamp is written again only when the content of its files or its words
# changes. Stages depend on stamps, so dates alone never redo a stage.
define stamp
	@mkdir -p $(BUILD)/stamps
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_logged,COMMAND,LOG): run with its output in LOG, and show the end
# of LOG if it fails
define run_logged
	@mkdir -p $(BUILD)/logs
	@echo "$(1) > $(2)"
	@$(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed, see $(2)"; exit 1; }
endef

# =============================================================================
# ECO sources
# =============================================================================
# The RTL, model and bench of every configuration are the frozen files with
# eco/NAME_*.patch applied, in a copy in $(B)/src that is made again whenever
# the content of either changes.
CONFIG_PATCHES := $(if $(ECO),$(ECO_PATCHES_$(ECO)),$(if $(DERIVATIVE),$(DERIVATIVE_PATCHES_$(DERIVATIVE))))
ifneq ($(DERIVATIVE),)
ifeq ($(CONFIG_PATCHES),)
$(error DERIVATIVE is $(DERIVATIVE), for which the Makefile names no patches)
endif
endif
PATCH_SET := $(MEND_PATCHES) $(CONFIG_PATCHES)

ifneq ($(PATCH_SET),)
ECO_SRC        := $(B)/src
ECO_PATCHES    := $(foreach set,$(PATCH_SET),$(sort $(wildcard eco/$(set)_*.patch)))
ECO_SRC_INPUTS := $(sort $(wildcard rtl/* model/*.py tb/*.sv)) $(ECO_PATCHES)

.PHONY: eco-src
eco-src: $(ECO_SRC)/.copied

$(B)/stamps/src: $(ECO_SRC_INPUTS) FORCE
	$(call stamp,$(ECO_SRC_INPUTS),)

$(ECO_SRC)/.copied: $(B)/stamps/src
	@for set in $(PATCH_SET); do \
	    ls eco/$${set}_*.patch > /dev/null 2>&1 || { echo "eco/ holds no $${set}_*.patch"; exit 1; }; done
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@rm -rf $(ECO_SRC)/model/__pycache__
	@for patch in $(ECO_PATCHES); do \
	    echo "patch -p1 < $$patch"; \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

$(ECO_SRC)/%: $(ECO_SRC)/.copied ;

# The ECO's case folders, tests/cases/$(ECO)_*, are written by its own
# generator from the patched model. They are committed, and only the patched
# bench reads them.
ECO_GENERATOR := tests/cases/generate_$(lastword $(CONFIG_PATCHES)).py

.PHONY: eco-cases
eco-cases: $(ECO_SRC)/.copied
	@test -f $(ECO_GENERATOR) || { echo "$(ECO_GENERATOR) is missing, so the ECO's cases cannot be made"; exit 1; }
	python3 $(ECO_GENERATOR) --model $(ECO_SRC)/model
endif

# =============================================================================
# Synthesis
# =============================================================================
SYNTH_OUT    := $(B)/synth/$(TOP).v
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk

synth: $(SYNTH_OUT)

$(B)/stamps/synth: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(TOOL_VERSIONS))

$(SYNTH_OUT): $(B)/stamps/synth
	@mkdir -p $(BUILD)/synth
	$(call run_logged,$(SYNTH_RUN) $(B)/synth $(RTL_FILES),$(B)/logs/synth.log)
	@$(call SYNTH_LOG_CHECK,$(B)/logs/synth.log)
	@cat $(B)/synth/report/summary.txt

# =============================================================================
# Layout
# =============================================================================
# Each stage script reads the database of the stage before and writes its own
# .odb and .def. A stage whose script is missing fails.
LAYOUT_INPUTS = $(SYNTH_OUT) $(CONSTRAINTS) flow/config.tcl \
                $(filter-out flow/%_floorplan.tcl flow/%_place.tcl flow/%_cts.tcl flow/%_route.tcl flow/%_final.tcl flow/%_eco.tcl \
                    flow/views.tcl flow/parasitics.tcl, \
                    $(wildcard flow/*.tcl)) \
                $(filter-out flow/gds_merge.py,$(wildcard flow/*.py)) \
                $(filter-out tools/synth.tcl,$(wildcard tools/*.tcl)) tools/tools.mk \
                scripts/spare_listing.tcl

# The GDS is streamed by the last two stages only, and the clock tree stage
# reads the corner scaling of parasitics.tcl
stage_extra = $(if $(filter final eco,$(1)),flow/gds_merge.py)$(if $(filter cts eco,$(1)), flow/parasitics.tcl)

# The ECO reads sign-off's parasitics only when ECO_SPEF_DIR names them, and
# otherwise extracts its own, so that a clean build repeats exactly
ECO_SPEF_DIR ?=

# Files of a stage, passed in the environment: $(call layout_env,NAME,PREVIOUS)
layout_env = NETLIST=$(SYNTH_OUT) SDC=$(FLOW_SDC) FUNC_SDC=$(FUNC_SDC) IN_DB=$(if $(2),$(B)/pnr/$(2).odb) OUT_PREFIX=$(B)/pnr/$(1) REPORT_DIR=$(B)/pnr/report/$(1) SPEF_DIR=$(ECO_SPEF_DIR)

# $(call layout_stage,TARGET,NAME,PREVIOUS,OUTPUTS)
define layout_stage
$(1): $(B)/pnr/$(2).def

$(B)/stamps/$(1): FORCE $(if $(3),$(B)/pnr/$(3).odb $(B)/pnr/$(3).def) $(SYNTH_OUT)
	@test -f flow/$(2).tcl || { echo "flow/$(2).tcl is missing, so the $(1) stage cannot run"; exit 1; }
	@test -f flow/config.tcl || { echo "flow/config.tcl is missing, so the $(1) stage cannot run"; exit 1; }
	$$(call stamp,$$(LAYOUT_INPUTS) $$(call stage_extra,$(1)) flow/$(2).tcl $(if $(3),$(B)/pnr/$(3).odb $(B)/pnr/$(3).def),$$(TOOL_VERSIONS) $$(THREADS) $$(ECO_SPEF_DIR))

$(foreach suffix,$(4),$(B)/pnr/$(2).$(suffix)) &: $(B)/stamps/$(1)
	@mkdir -p $$(BUILD)/pnr/report/$(2)
	$$(call run_logged,$$(call layout_env,$(2),$(3)) $$(PNR_RUN) flow/$(2).tcl,$(B)/logs/$(1).log)
	@for out in $(foreach suffix,$(4),$(B)/pnr/$(2).$(suffix)); do \
	    test -s $$$$out || { echo "$$$$out was not written, see $(B)/logs/$(1).log"; exit 1; }; touch $$$$out; done
endef

ifeq ($(ECO_ON_LAYOUT),)
$(eval $(call layout_stage,floorplan,1_floorplan,,odb def))
$(eval $(call layout_stage,place,2_place,1_floorplan,odb def))
$(eval $(call layout_stage,cts,3_cts,2_place,odb def))
$(eval $(call layout_stage,route,4_route,3_cts,odb def))
$(eval $(call layout_stage,final,5_final,4_route,odb def gds))
$(eval $(call layout_stage,eco,6_eco,5_final,odb def gds))
else

# -----------------------------------------------------------------------------
# ECO on a routed database
# -----------------------------------------------------------------------------
# make ECO=NAME eco builds its base layout (release 1.0's in build/pnr, or its
# derivative's) when it is not up to date, then runs eco/NAME_layout.tcl on a
# copy of it.
$(ECO_BASE).odb $(ECO_BASE).def $(ECO_BASE).gds $(ECO_BASE_B)/pnr/scan_chains.txt &: FORCE
	$(MAKE) $(ECO_BASE_MAKE) eco

# The ECO's netlist needs the base's synthesis alone
$(ECO_BASE_B)/synth/$(TOP).v: FORCE
	$(MAKE) $(ECO_BASE_MAKE) synth

ECO_LAYOUT  := eco/$(ECO)_layout.tcl
ECO_NETLIST := $(B)/netlist/$(TOP).v

.PHONY: eco-netlist
eco-netlist: $(ECO_NETLIST)

eco: $(FINAL).def

# -----------------------------------------------------------------------------
# Functional ECO 1 on release 1.0's routed database
# -----------------------------------------------------------------------------
# The scan chain file of the ECO layout lists the new flops where they were
# stitched.
ECO_LAYOUT_INPUTS := $(SYNTH_OUT) $(ECO_BASE).odb $(ECO_BASE).def build/pnr/scan_chains.txt \
                     $(ECO_LAYOUT) eco/$(ECO)_logic.tcl $(CONSTRAINTS) flow/config.tcl flow/parasitics.tcl \
                     flow/gds_merge.py tools/tools.mk

# The ECO's netlist: the same logic edits on the netlist that release 1.0's
# layout was built from, which sign-off's equivalence check compares with the
# ECO layout. The fresh synthesis of the patched RTL differs from it in the
# form of untouched logic, such as the multipliers.
ECO_NETLIST_INPUTS := build/synth/$(TOP).v eco/$(ECO)_netlist.tcl eco/$(ECO)_logic.tcl flow/config.tcl tools/tools.mk

$(B)/stamps/eco_netlist: $(ECO_NETLIST_INPUTS) FORCE
	$(call stamp,$(ECO_NETLIST_INPUTS),$(TOOL_VERSIONS))

$(ECO_NETLIST): $(B)/stamps/eco_netlist
	@mkdir -p $(BUILD)/netlist
	$(call run_logged,IN_NETLIST=build/synth/$(TOP).v OUT_NETLIST=$@ $(PNR_RUN) eco/$(ECO)_netlist.tcl,$(B)/logs/eco_netlist.log)
	@test -s $@ || { echo "$@ was not written, see $(B)/logs/eco_netlist.log"; exit 1; }

# The synthesized difference: cells of each netlist that serve only the ECO's
# registers and the registers whose input it changes
ECO_REGISTERS := 'u_run_control\.saturated.*' 'u_status_sender\.payload\[1[0-3]\].*' \
                 'u_ring_node\.u_status_receiver\.status\[1[0-3]\].*' 'u_ring_node\.held_byte\[[2-5]\].*'

.PHONY: eco-difference
eco-difference: $(SYNTH_OUT) build/synth/$(TOP).v
	python3 scripts/eco_difference.py $(SYNTH_OUT) --base build/synth/$(TOP).v \
	    $(foreach pattern,$(ECO_REGISTERS),--register $(pattern))

$(B)/stamps/eco_layout: $(ECO_LAYOUT_INPUTS) FORCE
	@test -f $(ECO_LAYOUT) || { echo "$(ECO_LAYOUT) is missing, so the ECO stage cannot run"; exit 1; }
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(TOOL_VERSIONS) $(THREADS))

$(FINAL).odb $(FINAL).def $(FINAL).gds $(B)/pnr/scan_chains.txt &: $(B)/stamps/eco_layout
	@mkdir -p $(BUILD)/pnr/report/$(FINAL_STAGE)
	$(call run_logged,NETLIST=$(SYNTH_OUT) SDC=$(FLOW_SDC) FUNC_SDC=$(FUNC_SDC) IN_DB=$(ECO_BASE).odb \
	    IN_CHAINS=build/pnr/scan_chains.txt OUT_CHAINS=$(B)/pnr/scan_chains.txt OUT_PREFIX=$(FINAL) \
	    REPORT_DIR=$(B)/pnr/report/$(FINAL_STAGE) $(PNR_RUN) $(ECO_LAYOUT),$(B)/logs/eco.log)
	@for out in $(FINAL).odb $(FINAL).def $(FINAL).gds $(B)/pnr/scan_chains.txt; do \
	    test -s $$out || { echo "$$out was not written, see $(B)/logs/eco.log"; exit 1; }; touch $$out; done


# The ECO's cells in red on its base layout
ECO_MAP_IMAGE ?= doc/images/$(ECO)_cells.png

.PHONY: eco-map
eco-map: $(FINAL).def $(ECO_BASE).def
	python3 scripts/eco_map.py $(ECO_BASE).def $(FINAL).def --image $(ECO_MAP_IMAGE)
endif

# =============================================================================
# Hand-off views
# =============================================================================
# Views of the ECO layout. Each corner's SPEF and timing model come from a run
# of their own, and each mode's SDC from a run over both corners' SPEF.
#
# A derivative's views carry its own name, which its settings file gives as
# view_name, and views.tcl stops if that differs from VIEW_NAME. The grade,
# the ECOs and the low-power revision keep the RTL's top name.
VIEW_NAME   := $(or $(DERIVATIVE_VIEW_$(LAYOUT_DERIVATIVE)),$(TOP)$(if $(LAYOUT_DERIVATIVE),_$(LAYOUT_DERIVATIVE)))
VIEWS       := $(B)/views/$(VIEW_NAME)
VIEW_FILES  := $(VIEWS).gds $(VIEWS).v $(VIEWS)_pg.v $(VIEWS).lef \
               $(VIEWS)_slow.lib $(VIEWS)_fast.lib $(VIEWS)_slow.spef $(VIEWS)_fast.spef \
               $(VIEWS)_func.sdc $(VIEWS)_shift.sdc
VIEW_INPUTS := $(CONSTRAINTS) flow/config.tcl flow/views.tcl flow/parasitics.tcl tools/tools.mk \
               $(if $(LAYOUT_DERIVATIVE),flow/derivative_$(LAYOUT_DERIVATIVE).tcl scripts/gds_rename.py) \
               $(FINAL).odb $(FINAL).def $(FINAL).gds

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)
	@$(MAKE) --no-print-directory views-check

$(B)/stamps/views: FORCE $(FINAL).odb $(FINAL).def $(FINAL).gds
	$(call stamp,$(VIEW_INPUTS),$(TOOL_VERSIONS) $(THREADS))

# The layout's GDS with its top cell renamed where the views take another
# name, every other byte kept
$(VIEWS).gds: $(B)/stamps/views
	@mkdir -p $(BUILD)/views
ifeq ($(VIEW_NAME),$(TOP))
	cp $(FINAL).gds $@
else
	python3 scripts/gds_rename.py $(FINAL).gds $@ --old $(TOP) --new $(VIEW_NAME)
endif

# $(call view_run,PART,OUTPUTS,VIEWS READ)
define view_run
$(2) &: $(B)/stamps/views $(3)
	@mkdir -p $$(BUILD)/views
	$$(call run_logged,IN_DB=$(FINAL).odb VIEW_DIR=$(B)/views VIEW_NAME=$(VIEW_NAME) VIEW=$(1) $$(PNR_RUN) flow/views.tcl,$(B)/logs/views_$(1).log)
	@for out in $(2); do \
	    test -s $$$$out || { echo "$$$$out was not written, see $(B)/logs/views_$(1).log"; exit 1; }; touch $$$$out; done
endef

$(eval $(call view_run,block,$(VIEWS).v $(VIEWS)_pg.v $(VIEWS).lef))
$(eval $(call view_run,slow,$(VIEWS)_slow.lib $(VIEWS)_slow.spef))
$(eval $(call view_run,fast,$(VIEWS)_fast.lib $(VIEWS)_fast.spef))
$(eval $(call view_run,func,$(VIEWS)_func.sdc,$(VIEWS)_slow.spef $(VIEWS)_fast.spef))
$(eval $(call view_run,shift,$(VIEWS)_shift.sdc,$(VIEWS)_slow.spef $(VIEWS)_fast.spef))

# -----------------------------------------------------------------------------
# Views check
# -----------------------------------------------------------------------------
# At each corner, OpenSTA reads the netlist with each mode's SDC (and the SPEF
# in the functional mode), then the layout tool reads the LEF and the timing
# model as the only cell of a top. KLayout reads the GDS. Every view is read
# under VIEW_NAME. make views-check VIEW_CHECK_DIR=FOLDER reads the views in
# another folder.
STA            ?= sta
VIEW_CHECK_DIR ?= $(B)/views

# $(call view_check,PART,CORNER,MODE,TOOL)
view_check = $(call run_logged,VIEW_DIR=$(VIEW_CHECK_DIR) CHECK_DIR=$(VIEW_CHECK_DIR)/check VIEW_NAME=$(VIEW_NAME) \
    VIEW_CHECK=$(1) CORNER=$(2) MODE=$(3) $(4) scripts/check_views.tcl,$(B)/logs/views_check_$(1)_$(2)$(if $(3),_$(3)).log)

views-check:
	@test -f scripts/check_views.tcl || { echo "scripts/check_views.tcl is missing, so the views check cannot run"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@rm -rf $(VIEW_CHECK_DIR)/check
	$(call run_logged,$(or $(PYTHON_EXE),python3) scripts/check_view_gds.py $(VIEW_CHECK_DIR)/$(VIEW_NAME).gds \
	    --lef $(VIEW_CHECK_DIR)/$(VIEW_NAME).lef --top $(VIEW_NAME) --old $(TOP),$(B)/logs/views_check_gds.log)
	$(call view_check,block,slow,func,$(STA) -no_splash -exit)
	$(call view_check,block,slow,shift,$(STA) -no_splash -exit)
	$(call view_check,macro,slow,,$(PNR_RUN))
	$(call view_check,block,fast,func,$(STA) -no_splash -exit)
	$(call view_check,block,fast,shift,$(STA) -no_splash -exit)
	$(call view_check,macro,fast,,$(PNR_RUN))
	@grep -h -E '^(gds|netlists|parasitics|abstract|signal pins|VDD|VSS|obstructions|timing model):' $(B)/logs/views_check_*.log
	@awk '/^model against the block/ { show = 1; print; next } show && /^  / { print; next } { show = 0 }' \
	    $(B)/logs/views_check_macro_slow.log $(B)/logs/views_check_macro_fast.log
	@grep -h '^views check' $(B)/logs/views_check_*.log

# =============================================================================
# Checks
# =============================================================================
checks: $(SYNTH_OUT) $(B)/pnr/2_place.def
	@! grep -q '^self-check *open' $(B)/synth/report/summary.txt || \
	    { echo "synthesis left steps of its self-check open"; exit 1; }
	@! grep -qE '^\s*sg13g2_(dl[hl]|sdf)' $(SYNTH_OUT) || \
	    { echo "the synthesized netlist holds a latch or a scan flip-flop"; exit 1; }
	@grep -qE '^\s*sg13g2_slgcp_1 ' $(SYNTH_OUT) || { echo "the clock gates are missing"; exit 1; }
	@awk '/^COMPONENTS/ { count = $$2 } /\+ (PLACED|FIXED|COVER)/ { placed++ } \
	    END { if (placed < count) { print count - placed " cells of 2_place.def are not placed"; exit 1 } }' \
	    $(B)/pnr/2_place.def
	@grep -qE '^\s*- .* sg13g2_sdf' $(B)/pnr/2_place.def || { echo "2_place.def has no scan flip-flops"; exit 1; }
	@echo "checks passed: $$(grep -cE '^\s*sg13g2_slgcp_1 ' $(SYNTH_OUT)) clock gates," \
	    "$$(grep -cE '^\s*- .* sg13g2_sdf' $(B)/pnr/2_place.def) scan flip-flops placed"

# =============================================================================
# Equivalence
# =============================================================================
# make equiv NETLIST=$(B)/pnr/2_place.odb proves the netlist of a layout
NETLIST ?= $(SYNTH_OUT)
EQUIV_NAME   := $(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(basename $(notdir $(NETLIST)))
EQUIV_INPUTS := $(NETLIST) $(DESIGN_JSON) $(RTL_FILES) $(EQUIV_FILES) tools/tools.mk \
                $(filter-out --%,$(EQUIV_FLAGS_$(ECO)))

equiv: $(B)/equiv/$(EQUIV_NAME).pass

$(B)/stamps/equiv_$(EQUIV_NAME): $(EQUIV_INPUTS) FORCE
	$(call stamp,$(EQUIV_INPUTS),$(TOOL_VERSIONS))

$(B)/equiv/$(EQUIV_NAME).pass: $(B)/stamps/equiv_$(EQUIV_NAME)
	@mkdir -p $(BUILD)/equiv
	@rm -f $@
	$(call run_logged,$(EQUIV_RUN) $(NETLIST) $(B)/equiv/$(EQUIV_NAME) --design $(DESIGN_JSON) --hints $(B)/synth/stages \
	    $(EQUIV_FLAGS_$(ECO)),$(B)/logs/equiv_$(EQUIV_NAME).log)
	@tail -n 2 $(B)/logs/equiv_$(EQUIV_NAME).log | tee $@

# =============================================================================
# Sign-off
# =============================================================================
early: $(B)/pnr/2_place.def
	@test -f $(SIGNOFF) || { echo "$(SIGNOFF) is missing, so the early check cannot run"; exit 1; }
	$(call run_logged,signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) --early $(B)/pnr/2_place.def,$(B)/logs/early.log)
	@tail -n 5 $(B)/logs/early.log

# The bench and model of an ECO or a derivative are the patched copies
ECO_SRC_READY := $(if $(PATCH_SET),$(ECO_SRC)/.copied)

# make bench BENCH_CHECKS=lock,design,bench leaves out coverage and mutants
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench: $(ECO_SRC_READY)
	@test -f $(SIGNOFF) || { echo "$(SIGNOFF) is missing, so the bench cannot run"; exit 1; }
	$(call run_logged,signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out $(B)/signoff_bench,$(B)/logs/bench.log)
	@tail -n 5 $(B)/logs/bench.log

# The whole sign-off run, then the project's own checks on the same layout.
# Both always run; the target fails if either fails. Release 1.0's make
# signoff goes on to ECO 1 and the compact derivative's to ECO 2, each built
# on its layout.
SIGNOFF_NEXT := $(if $(GRADE)$(ECO),,$(if $(DERIVATIVE),$(DERIVATIVE_ECO_$(DERIVATIVE)),eco1))

signoff: $(FINAL).def
	@test -f $(SIGNOFF) || { echo "$(SIGNOFF) is missing, so sign-off cannot run"; exit 1; }
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) own-checks || status=1; \
	$(if $(SIGNOFF_NEXT),$(MAKE) GRADE= DERIVATIVE= ECO=$(SIGNOFF_NEXT) signoff || status=1;) \
	exit $$status

# make signoff SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv, and SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_FLAGS ?=

signoff-run: $(FINAL).def $(ECO_SRC_READY) $(if $(ECO_ON_LAYOUT),$(ECO_NETLIST))
	$(call run_logged,signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),$(B)/logs/signoff.log)
	@tail -n 5 $(B)/logs/signoff.log

# The netlist from which the floorplan stage derived the outline, which an
# ECO keeps from its base
FLOORPLAN_NETLIST := $(if $(ECO_ON_LAYOUT),$(ECO_BASE_B)/synth/$(TOP).v,$(SYNTH_OUT))

# Sign-off's slow and fast parasitics of the final layout, when it has run
SIGNOFF_SPEF_SLOW = $(firstword $(wildcard build/signoff/$(CONFIG)/parasitics/slow*.spef))
SIGNOFF_SPEF_FAST = $(firstword $(wildcard build/signoff/$(CONFIG)/parasitics/fast*.spef))

own-checks: $(FINAL).def
	@mkdir -p $(BUILD)/reports
	@status=0; \
	python3 scripts/check_floorplan.py $(FINAL).def --netlist $(FLOORPLAN_NETLIST) || status=1; \
	$(MAKE) utilization REPORT_DEF=$(FINAL).def || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) link-slack LINK_DB=$(FINAL).odb LINK_SPEF=$(SIGNOFF_SPEF_SLOW) || status=1; \
	$(MAKE) worst-paths WORST_SPEF_SLOW=$(SIGNOFF_SPEF_SLOW) WORST_SPEF_FAST=$(SIGNOFF_SPEF_FAST) || status=1; \
	$(MAKE) scan-flush SCAN_STAGE=$(FINAL_STAGE) || status=1; \
	$(MAKE) reset-xcheck || status=1; \
	$(MAKE) capture-check || status=1; \
	$(MAKE) core-reset-window || status=1; \
	$(if $(filter eco3,$(ECO)),$(MAKE) spare-reach || status=1; $(MAKE) equiv NETLIST=$(FINAL).odb || status=1; \
	    $(MAKE) seeded-faults || status=1;) \
	$(if $(filter deep_b,$(DERIVATIVE)),$(MAKE) spare-reach || status=1; $(MAKE) equiv NETLIST=$(FINAL).odb || status=1;) \
	exit $$status

clock-report: $(FINAL).odb
	@mkdir -p $(BUILD)/reports
	$(call run_logged,IN_DB=$(FINAL).odb REPORT_DIR=$(B)/reports SDC=$(FUNC_SDC) \
	    $(if $(SIGNOFF_SPEF_FAST),SPEF_SLOW=$(SIGNOFF_SPEF_SLOW) SPEF_FAST=$(SIGNOFF_SPEF_FAST)) \
	    $(PNR_RUN) scripts/clock_report.tcl,$(B)/logs/clock_report.log)
	@cat $(B)/reports/clock.txt

# =============================================================================
# Continuous integration
# =============================================================================
ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) checks
	python3 scripts/check_floorplan.py $(B)/pnr/2_place.def --netlist $(FLOORPLAN_NETLIST)
	$(MAKE) equiv NETLIST=$(SYNTH_OUT)
	$(MAKE) equiv NETLIST=$(B)/pnr/2_place.odb
	$(MAKE) early

# The test command of the repository, in chains that share no build folder
# and run side by side: release 1.0's bench, whose bench is locked, without
# mutants, the bench of ring commands around a core reset, its status capture
# check and its flow through global placement, then ECO 1's bench with coverage, capture check, sample FIFO
# word proof, synthesis and netlist, proved equal to its patched RTL; the
# compact derivative's flow with its spare pool, ECO 2's bench with coverage
# and its flow, then the 135 MHz grade's flow; the
# low-power revision's bench with coverage, its held word proofs, capture
# check, flow and the proof of its netlist against the frozen RTL; the
# deep-memory derivative's bench with coverage and mutants, its held word
# proofs, capture check and seeded faults; and its flow, then the check that
# released programs leave CW bit 54 clear and ECO 3's bench with coverage;
# and the flows of the derivative's revision B, whose bench is ECO 3's, and of
# ECO 3.
# Each flow runs its floorplan check, equivalence proofs and early sign-off
# check. The mutants of release 1.0, ECO 1, ECO 2 and ECO 3, and ECO 3's
# seeded faults, run in make signoff.
CI_CHAINS := ci-release ci-compact ci-low-power ci-deep ci-deep-flow ci-deep-b

.PHONY: ci $(CI_CHAINS)

# Each chain prints its run time at its end
ci:
	$(MAKE) -j $(words $(CI_CHAINS)) --output-sync=recurse $(addprefix timed-,$(CI_CHAINS))

timed-%:
	@start=$$(date +%s); $(MAKE) $*; echo "$*: done in $$(( $$(date +%s) - start )) s"

ci-release:
	$(MAKE) -j1 bench BENCH_CHECKS=lock,design,bench
	$(MAKE) -j1 core-reset-window
	$(MAKE) -j1 capture-check
	$(MAKE) -j1 ci-flow
	$(MAKE) -j1 ECO=eco1 bench BENCH_CHECKS=lock,design,bench,coverage
	$(MAKE) -j1 ECO=eco1 capture-check
	$(MAKE) -j1 ECO=eco1 fifo-word-proof
	$(MAKE) -j1 ECO=eco1 synth
	$(MAKE) -j1 ECO=eco1 equiv NETLIST=build/eco1/synth/$(TOP).v
	$(MAKE) -j1 ECO=eco1 eco-netlist
	$(MAKE) -j1 ECO=eco1 equiv NETLIST=build/eco1/netlist/$(TOP).v

ci-compact:
	$(MAKE) -j1 DERIVATIVE=compact ci-flow
	$(MAKE) -j1 ECO=eco2 bench BENCH_CHECKS=lock,design,bench,coverage
	$(MAKE) -j1 ECO=eco2 ci-flow
	$(MAKE) -j1 GRADE=135 ci-flow

ci-low-power:
	$(MAKE) -j1 DERIVATIVE=low_power bench BENCH_CHECKS=lock,design,bench,coverage
	$(MAKE) -j1 DERIVATIVE=low_power held-word-proof
	$(MAKE) -j1 DERIVATIVE=low_power capture-check
	$(MAKE) -j1 DERIVATIVE=low_power ci-flow
	$(MAKE) -j1 DERIVATIVE=low_power frozen-equiv

ci-deep:
	$(MAKE) -j1 DERIVATIVE=deep bench
	$(MAKE) -j1 DERIVATIVE=deep held-word-proof
	$(MAKE) -j1 DERIVATIVE=deep capture-check
	$(MAKE) -j1 DERIVATIVE=deep seeded-faults

ci-deep-flow:
	$(MAKE) -j1 DERIVATIVE=deep ci-flow
	$(MAKE) -j1 ECO=eco3 cw-bit-check
	$(MAKE) -j1 ECO=eco3 bench BENCH_CHECKS=lock,design,bench,coverage

ci-deep-b:
	$(MAKE) -j1 DERIVATIVE=deep_b ci-flow
	$(MAKE) -j1 ECO=eco3 ci-flow

clean:
	rm -rf $(B)/synth $(B)/pnr $(B)/views $(B)/equiv $(B)/formal $(B)/stamps $(B)/logs \
	       $(B)/signoff_bench $(if $(PATCH_SET),$(B)/src) $(if $(ECO),$(B)/netlist) build/signoff/$(CONFIG) build/signoff/$(CONFIG).early
include scripts/checks.mk
include scripts/power.mk

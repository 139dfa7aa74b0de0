# =============================================================================
# reports.mk : layout reports, unit map and hand-off tables
# =============================================================================
# make link-slack LINK_DB=$(B)/pnr/3_cts.odb times another layout, and a
# .def there is read with the LEF files instead.

LINK_DB     ?= $(B)/pnr/2_place.odb
LINK_SPEF   ?=
REPORT_DEF  ?= $(B)/pnr/2_place.def

.PHONY: link-slack utilization

# =============================================================================
# Link slack
# =============================================================================
link_layout = $(if $(filter %.def,$(LINK_DB)),DEF,IN_DB)=$(LINK_DB)

link-slack: $(LINK_DB)
	@mkdir -p $(BUILD)/reports
	@rm -f $(B)/reports/link_slack.txt
	$(call run_logged,$(link_layout) SPEF=$(LINK_SPEF) LINK_REPORT=$(B)/reports/link_slack.txt $(PNR_RUN) scripts/link_slack.tcl,$(B)/logs/link_slack.log)
	@sed -n '/^Destination/,/^Run time/p' $(B)/reports/link_slack.txt
	@tail -n 1 $(B)/logs/link_slack.log

# =============================================================================
# Utilization
# =============================================================================
utilization: $(REPORT_DEF)
	@mkdir -p $(BUILD)/reports
	python3 scripts/utilization.py $(REPORT_DEF) | tee $(B)/reports/utilization.txt

# =============================================================================
# Worst paths
# =============================================================================
# Ten worst setup paths at slow and five worst hold paths at fast in func,
# each with its path class, on sign-off's parasitics
WORST_DB        ?= $(FINAL).odb
WORST_SPEF_SLOW ?=
WORST_SPEF_FAST ?=

.PHONY: worst-paths

worst-paths: $(WORST_DB)
	@mkdir -p $(BUILD)/reports
	@rm -f $(B)/reports/worst_paths.txt
	$(call run_logged,IN_DB=$(WORST_DB) SPEF_SLOW=$(WORST_SPEF_SLOW) SPEF_FAST=$(WORST_SPEF_FAST) \
	    WORST_REPORT=$(B)/reports/worst_paths.txt $(PNR_RUN) scripts/worst_paths.tcl,$(B)/logs/worst_paths.log)
	@cat $(B)/reports/worst_paths.txt

# =============================================================================
# Unit map
# =============================================================================
# Reads the layout as it stands, so that drawing it never starts the flow
UNIT_MAP_DEF   ?= $(FINAL).def
UNIT_MAP_IMAGE ?= doc/images/unit_map$(NAME_SUFFIX).png

.PHONY: unit-map

unit-map:
	@test -f $(UNIT_MAP_DEF) || { echo "$(UNIT_MAP_DEF) is missing, so the unit map cannot be drawn"; exit 1; }
	@mkdir -p $(BUILD)/reports
	$(or $(PYTHON_EXE),python3) scripts/unit_map.py $(UNIT_MAP_DEF) --image $(UNIT_MAP_IMAGE) \
	    | tee $(B)/reports/unit_map.txt

# =============================================================================
# Layout picture
# =============================================================================
# The routed block drawn from the ECO layout, then shrunk to 640 pixels wide
LAYOUT_IMAGE ?= doc/images/layout$(NAME_SUFFIX).png

.PHONY: layout-picture

layout-picture:
	@test -f $(FINAL).def || { echo "$(FINAL).def is missing, so the layout cannot be drawn"; exit 1; }
	@mkdir -p $(BUILD)/reports
	$(call run_logged,QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def IMAGE=$(B)/reports/layout_full.png \
	    openroad -gui -no_init -no_splash -exit flow/picture.tcl,$(B)/logs/layout_picture.log)
	python3 scripts/png_scale.py $(B)/reports/layout_full.png $(LAYOUT_IMAGE) --width 640

# =============================================================================
# Hand-off tables
# =============================================================================
# make doc-tables RUN=r05 COMMIT=1234abc writes the pin, link slack and clock
# documents from $(B)/reports of that run, into DOC_DIR. The documents of a
# speed grade or a derivative carry its name, such as doc/pins_135.rst or
# doc/pins_compact.rst. The clock report does not name its parasitics, so
# CLOCK_PARASITICS (signoff, extracted or estimated) does.
RUN              ?=
COMMIT           ?=
CLOCK_PARASITICS ?= signoff
DOC_DIR          ?= doc

DOC_INPUTS := $(FINAL).def $(B)/reports/link_slack.txt $(B)/reports/clock.txt
config_flag = $(if $(GRADE),--grade $(GRADE))$(if $(DERIVATIVE),--derivative $(DERIVATIVE))

.PHONY: doc-tables

# Every input is looked for first, so that a missing one leaves all three
# documents as they were rather than one of them from another run
doc-tables:
	@test -z "$(ECO)" || { echo "doc-tables writes the documents of release 1.0, the grade and the derivatives; an ECO's figures go in its run record"; exit 1; }
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "doc-tables needs RUN and COMMIT, such as RUN=r04 COMMIT=aabbb4a"; exit 1; }
	@for input in $(DOC_INPUTS); do \
	    test -f $$input || { echo "$$input is missing, so the documents cannot be written"; exit 1; }; done
	python3 scripts/pin_table.py $(FINAL).def --run $(RUN) --commit $(COMMIT) $(config_flag) \
	    --out $(DOC_DIR)/pins$(NAME_SUFFIX).rst
	python3 scripts/doc_tables.py --run $(RUN) --commit $(COMMIT) $(config_flag) --design $(DESIGN_JSON) \
	    --clock-parasitics $(CLOCK_PARASITICS) --clock-layout $(FINAL).odb \
	    --link-report $(B)/reports/link_slack.txt --clock-report $(B)/reports/clock.txt --out $(DOC_DIR)

# =============================================================================
# Abstract comparison
# =============================================================================
# make lef-compare LEF_REFERENCE=FILE compares the views' LEF with another
# abstract of the block: its size and every pin's direction and shapes. The
# Makefile sets VIEWS after it includes this file, so the views are named in
# the recipe alone, where a prerequisite would read as .lef.
LEF_REFERENCE ?=

.PHONY: lef-compare

lef-compare:
	@test -n "$(LEF_REFERENCE)" || { echo "lef-compare needs LEF_REFERENCE, the abstract to compare with"; exit 1; }
	python3 scripts/lef_compare.py $(LEF_REFERENCE) $(VIEWS).lef

# =============================================================================
# Views against a reference
# =============================================================================
# Each target reads the files as they stand, so that comparing never starts
# the flow, and writes its tables to $(B)/reports. A missing file, a pin or
# arc on one side only or a line that cannot be read fails it.
#
# make liberty-compare LIBERTY_REFERENCE_DIR=FOLDER compares the slow and
# fast timing models with those of the same name in FOLDER, or of the name
# LIBERTY_REFERENCE_NAME where the views are named otherwise, every arc at
# COMPARE_TRANSITION (ns) and COMPARE_LOAD (pF), or at each table's largest
# value with COMPARE_LARGEST=1. make antenna-compare LEF_REFERENCE=FILE
# compares every pin's antenna figures with another abstract, and make
# clock-compare CLOCK_REFERENCE=FILE the insertion delay of the clock report
# with another clock report.
LIBERTY_REFERENCE_DIR ?=
LIBERTY_REFERENCE_NAME = $(VIEW_NAME)
CLOCK_REFERENCE       ?=
COMPARE_TRANSITION    ?= 0.1
COMPARE_LOAD          ?= 0.02
COMPARE_LARGEST       ?=

.PHONY: liberty-compare antenna-compare clock-compare

liberty-compare:
	@test -n "$(LIBERTY_REFERENCE_DIR)" || { echo "liberty-compare needs LIBERTY_REFERENCE_DIR, the views to compare with"; exit 1; }
	@mkdir -p $(BUILD)/reports
	python3 scripts/liberty_compare.py \
	    --corner slow $(LIBERTY_REFERENCE_DIR)/$(LIBERTY_REFERENCE_NAME)_slow.lib $(VIEWS)_slow.lib \
	    --corner fast $(LIBERTY_REFERENCE_DIR)/$(LIBERTY_REFERENCE_NAME)_fast.lib $(VIEWS)_fast.lib \
	    --transition $(COMPARE_TRANSITION) --load $(COMPARE_LOAD) $(if $(COMPARE_LARGEST),--largest) \
	    $(if $(filter-out $(VIEW_NAME),$(LIBERTY_REFERENCE_NAME)),--reference-cell $(LIBERTY_REFERENCE_NAME)) \
	    --out $(B)/reports/liberty_compare.rst

antenna-compare:
	@test -n "$(LEF_REFERENCE)" || { echo "antenna-compare needs LEF_REFERENCE, the abstract to compare with"; exit 1; }
	@mkdir -p $(BUILD)/reports
	python3 scripts/antenna_compare.py $(LEF_REFERENCE) $(VIEWS).lef --out $(B)/reports/antenna_compare.rst

clock-compare:
	@test -n "$(CLOCK_REFERENCE)" || { echo "clock-compare needs CLOCK_REFERENCE, the clock report to compare with"; exit 1; }
	@mkdir -p $(BUILD)/reports
	python3 scripts/clock_compare.py $(CLOCK_REFERENCE) $(B)/reports/clock.txt --out $(B)/reports/clock_compare.rst

# make route-overflow gives the overflow of each global route in the route
# stage's log, or in an ECO stage's log where it routes globally
ROUTE_LOG ?= $(B)/logs/$(if $(ECO_ON_LAYOUT),eco,route).log

.PHONY: route-overflow

route-overflow:
	@test -f $(ROUTE_LOG) || { echo "$(ROUTE_LOG) is missing, so the overflow cannot be counted"; exit 1; }
	python3 scripts/route_overflow.py $(ROUTE_LOG)

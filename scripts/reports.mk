# =============================================================================
# reports.mk : link slack and utilization reports
# =============================================================================
# make link-slack LINK_DB=build/pnr/3_cts.odb times another layout, and a
# .def there is read with the LEF files instead.

LINK_DB     ?= build/pnr/2_place.odb
LINK_SPEF   ?=
REPORT_DEF  ?= build/pnr/2_place.def

.PHONY: link-slack utilization

# =============================================================================
# Link slack
# =============================================================================
link_layout = $(if $(filter %.def,$(LINK_DB)),DEF,IN_DB)=$(LINK_DB)

link-slack: $(LINK_DB)
	@mkdir -p $(BUILD)/reports
	@rm -f build/reports/link_slack.txt
	$(call run_logged,$(link_layout) SPEF=$(LINK_SPEF) LINK_REPORT=build/reports/link_slack.txt $(PNR_RUN) scripts/link_slack.tcl,build/logs/link_slack.log)
	@sed -n '/^Destination/,/^Run time/p' build/reports/link_slack.txt
	@tail -n 1 build/logs/link_slack.log

# =============================================================================
# Utilization
# =============================================================================
utilization: $(REPORT_DEF)
	@mkdir -p $(BUILD)/reports
	python3 scripts/utilization.py $(REPORT_DEF) | tee build/reports/utilization.txt

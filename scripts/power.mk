# =============================================================================
# power.mk : workload power tables of the final layout
# =============================================================================

# make power-tables POWER_RUN=FOLDER breaks down the power of a sign-off power
# run (signoff run $(SIGNOFF) --only power --out FOLDER) of the configuration's
# final layout by group, unit and phase of the workload run. The layout is
# read as it stands, so that the tables never start the flow, and the script
# stops when the power run was made on another layout.
POWER_RUN ?=
POWER_WORK = $(B)/power

.PHONY: power-tables

power-tables: $(ECO_SRC_READY)
	@test -n "$(POWER_RUN)" || { echo "power-tables needs POWER_RUN, the folder of a sign-off power run"; exit 1; }
	@test -f $(FINAL).odb -a -f $(FINAL).def || { echo "$(FINAL).odb or .def is missing, so the tables cannot be made"; exit 1; }
	@mkdir -p $(BUILD)/power $(BUILD)/reports
	$(call run_logged,IN_DB=$(FINAL).odb OUT_NETLIST=$(POWER_WORK)/$(FINAL_STAGE).v $(PNR_RUN) tests/scan/write_netlist.tcl,$(B)/logs/power_netlist.log)
	$(call run_logged,SIM=$(SIM) STA=$(STA) python3 scripts/power_tables.py --run $(POWER_RUN) \
	    --def $(FINAL).def --netlist $(POWER_WORK)/$(FINAL_STAGE).v --design $(DESIGN_JSON) --sdc $(FUNC_SDC) \
	    --configuration $(CONFIG) --work $(POWER_WORK) \
	    --out $(B)/reports/power_tables.rst --csv $(B)/reports/power_tables.csv,$(B)/logs/power_tables.log)
	@grep -E '^(groups|whole run|power tables):' $(B)/logs/power_tables.log

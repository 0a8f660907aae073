# Hand-off views of the final layout, included by the top Makefile

VIEWS_DIR := $(BUILD)/views
VIEWS_FROM ?= $(RESULTS)
VIEWS_ODB = $(VIEWS_FROM)/6_final.odb
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEW_NAME := $(VIEWS_DIR)/sunshine_dfa

VIEW_FILES := $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME)_scan_chains.txt \
  $(VIEWS_CORNERS:%=$(VIEW_NAME)_%.lib) $(VIEWS_CORNERS:%=$(VIEW_NAME)_%.spef) $(VIEWS_MODES:%=$(VIEW_NAME)_%.sdc)

# The kit's extraction rules hold a single model, which serves every corner.
VIEWS_RC_MODEL := 0

# Each view is written in a session of its own, with the flow's platform settings.
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(VIEWS_DIR)/work LOG_DIR=$(VIEWS_LOGS) OPENROAD_EXE=$(PNR) BANK_LEF=$(BANK_LEF) NUM_CORES=4 \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' VIEWS_ODB=$(VIEWS_ODB) run
VIEWS_QUIET = > /dev/null || { tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }

.PHONY: views views-check
.SECONDARY: $(VIEWS_CORNERS:%=$(VIEW_NAME)_%.spef)

views: gds
	$(MAKE) --no-print-directory $(VIEW_FILES)

$(VIEW_NAME).gds: $(VIEWS_FROM)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Chain order and polarity for the chip's test program, traced from the routed layout
$(VIEW_NAME)_scan_chains.txt: $(FINAL_SCAN_REPORT)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_NAME).lef: $(VIEWS_ODB) flow/views_lef.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_lef.tcl RUN_LOG_NAME_STEM=lef VIEWS_LEF=$@ $(call VIEWS_QUIET,lef)

$(VIEW_NAME).v: $(VIEWS_ODB) flow/views_netlist.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_netlist.tcl RUN_LOG_NAME_STEM=netlist VIEWS_NETLIST=$@ $(call VIEWS_QUIET,netlist)

$(VIEW_NAME)_%.spef: $(VIEWS_ODB) flow/views_spef.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_spef.tcl RUN_LOG_NAME_STEM=spef_$* VIEWS_CORNER=$* \
	  VIEWS_RC_MODEL=$(VIEWS_RC_MODEL) VIEWS_SPEF=$@ $(call VIEWS_QUIET,spef_$*)

# write_timing_model counts the driving cell of the clock port into every arc,
# so the models take the functional SDC without its set_driving_cell lines.
$(VIEWS_DIR)/model_func.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_NAME)_%.lib: $(VIEWS_ODB) $(VIEW_NAME)_%.spef $(VIEWS_DIR)/model_func.sdc flow/views_liberty.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_liberty.tcl RUN_LOG_NAME_STEM=liberty_$* VIEWS_CORNER=$* \
	  VIEWS_SPEF=$(VIEW_NAME)_$*.spef VIEWS_SDC=$(VIEWS_DIR)/model_func.sdc VIEWS_LIB=$@ $(call VIEWS_QUIET,liberty_$*)

$(VIEW_NAME)_%.sdc: $(VIEWS_ODB) $(VIEWS_CORNERS:%=$(VIEW_NAME)_%.spef) constraints/sunshine_dfa_%.sdc flow/views_sdc.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* VIEWS_SPEF=$(VIEW_NAME)_CORNER.spef \
	  VIEWS_SDC=constraints/sunshine_dfa_$*.sdc VIEWS_OUT=$@ $(call VIEWS_QUIET,sdc_$*)

# Read-back of every view
views-check: $(VIEW_FILES)
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_check_abstract.tcl RUN_LOG_NAME_STEM=check_abstract VIEWS_LEF=$(VIEW_NAME).lef \
	  $(call VIEWS_QUIET,check_abstract)
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_check_timing.tcl RUN_LOG_NAME_STEM=check_timing VIEWS_NETLIST=$(VIEW_NAME).v \
	  'VIEWS_SPEFS=$(VIEWS_CORNERS:%=$(VIEW_NAME)_%.spef)' 'VIEWS_LIBS=$(VIEWS_CORNERS:%=$(VIEW_NAME)_%.lib)' \
	  $(call VIEWS_QUIET,check_timing)
	grep -h -E '^(abstract|netlist|model):' $(VIEWS_LOGS)/check_abstract.log $(VIEWS_LOGS)/check_timing.log

# Hand-off views of the routed layouts, included by the top Makefile

# Databases
# The frozen database and the kit-update ECO's each get a folder of views, and
# so does the 1 GHz grade in its own build folder (make GRADE=1ghz views).
VIEWS_FROZEN_FROM ?= $(RESULTS)
VIEWS_ECO_FROM ?= $(BUILD)/eco/results/asap7/sunshine_dfa/base
VIEWS_ECO_KIT ?= $(if $(filter $(RESULTS),$(VIEWS_ECO_FROM)),,$(BUILD)/kit)

VIEWS_SET ?= $(if $(GRADE),$(GRADE),frozen)
VIEWS_DIR := $(BUILD)/views/$(VIEWS_SET)
VIEWS_FROM = $(if $(filter eco,$(VIEWS_SET)),$(VIEWS_ECO_FROM),$(VIEWS_FROZEN_FROM))
VIEWS_KIT = $(if $(filter eco,$(VIEWS_SET)),$(VIEWS_ECO_KIT),$(GRADE_KIT))
VIEWS_ODB = $(VIEWS_FROM)/6_final.odb

VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEW_NAME := $(VIEWS_DIR)/sunshine_dfa

VIEW_FILES := $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME)_scan_chains.txt \
  $(VIEWS_CORNERS:%=$(VIEW_NAME)_%.lib) $(VIEWS_CORNERS:%=$(VIEW_NAME)_%.spef) $(VIEWS_MODES:%=$(VIEW_NAME)_%.sdc)

# The kit's extraction rules hold a single model, which serves every corner.
VIEWS_RC_MODEL := 0

# The ECO's and the grade's views take the updated kit's platform copy, whose
# layer RC and extraction rules carry the added capacitance, and its list of
# banned cells, which the netlist must not use. The list is written with the copy.
VIEWS_KIT_LIST = $(if $(VIEWS_KIT),$(VIEWS_KIT)/banned_cells.txt)
VIEWS_KIT_ARGS = $(if $(VIEWS_KIT),PLATFORM_DIR=$(abspath $(VIEWS_KIT))/asap7 VIEWS_BANNED=$(VIEWS_KIT_LIST))

# Each view is written in a session of its own, with the flow's platform settings.
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(VIEWS_DIR)/work LOG_DIR=$(VIEWS_LOGS) OPENROAD_EXE=$(PNR) NUM_CORES=4 \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' VIEWS_ODB=$(VIEWS_ODB) $(VIEWS_KIT_ARGS) run
VIEWS_QUIET = > /dev/null || { tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }

.PHONY: views views-check views-set views-check-set
.SECONDARY: $(VIEWS_CORNERS:%=$(VIEW_NAME)_%.spef)

ifeq ($(GRADE),)
views: gds eco
	$(MAKE) --no-print-directory views-set VIEWS_SET=frozen
	$(MAKE) --no-print-directory views-set VIEWS_SET=eco
else
views: gds
	$(MAKE) --no-print-directory views-set VIEWS_SET=$(GRADE)
endif

views-set: $(VIEW_FILES)

$(VIEW_NAME).gds: $(VIEWS_FROM)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Chain order and polarity for the chip's test program, traced from the routed layout
$(VIEW_NAME)_scan_chains.txt: $(VIEWS_ODB) flow/scan_report.tcl
	mkdir -p $(VIEWS_LOGS)
	ODB_FILE=$< SCAN_REPORT=$@ $(PNR_RUN) flow/scan_report.tcl > $(VIEWS_LOGS)/scan_chains.log 2>&1 || \
	  { tail -20 $(VIEWS_LOGS)/scan_chains.log; exit 1; }

$(VIEW_NAME).lef: $(VIEWS_ODB) flow/views_lef.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_lef.tcl RUN_LOG_NAME_STEM=lef VIEWS_LEF=$@ $(call VIEWS_QUIET,lef)

$(VIEW_NAME).v: $(VIEWS_ODB) flow/views_netlist.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_netlist.tcl RUN_LOG_NAME_STEM=netlist VIEWS_NETLIST=$@ $(call VIEWS_QUIET,netlist)

$(VIEW_NAME)_%.spef: $(VIEWS_ODB) $(VIEWS_KIT_LIST) flow/views_spef.tcl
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

$(VIEW_NAME)_%.sdc: $(VIEWS_ODB) $(VIEWS_CORNERS:%=$(VIEW_NAME)_%.spef) constraints/$(CONFIG_NAME)_%.sdc flow/views_sdc.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* VIEWS_SPEF=$(VIEW_NAME)_CORNER.spef \
	  VIEWS_SDC=constraints/$(CONFIG_NAME)_$*.sdc VIEWS_OUT=$@ $(call VIEWS_QUIET,sdc_$*)

# Read-back of every view against its database
VIEWS_CHECKS := $(VIEWS_DIR)/check

ifeq ($(GRADE),)
views-check:
	$(MAKE) --no-print-directory views-check-set VIEWS_SET=frozen
	$(MAKE) --no-print-directory views-check-set VIEWS_SET=eco
else
views-check:
	$(MAKE) --no-print-directory views-check-set VIEWS_SET=$(GRADE)
endif

views-check-set: $(VIEW_FILES) $(VIEWS_KIT_LIST)
	@echo "views: $(VIEWS_SET) views of $(VIEWS_ODB)$(if $(VIEWS_KIT), with the kit copy $(VIEWS_KIT))"
	mkdir -p $(VIEWS_CHECKS)
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_check_abstract.tcl RUN_LOG_NAME_STEM=check_abstract VIEWS_LEF=$(VIEW_NAME).lef \
	  $(call VIEWS_QUIET,check_abstract)
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_RUN) RUN_SCRIPT=flow/views_port_slack.tcl RUN_LOG_NAME_STEM=port_slack_$$corner VIEWS_CORNER=$$corner \
	    VIEWS_SPEF=$(VIEW_NAME)_$$corner.spef VIEWS_SDC=$(VIEWS_DIR)/model_func.sdc \
	    VIEWS_SLACKS=$(VIEWS_CHECKS)/port_slack_$$corner.txt VIEWS_WRAPPER=$(VIEWS_CHECKS)/chip.v \
	    $(call VIEWS_QUIET,port_slack_$$corner); \
	  $(VIEWS_RUN) RUN_SCRIPT=flow/views_check_model.tcl RUN_LOG_NAME_STEM=check_model_$$corner VIEWS_CORNER=$$corner \
	    VIEWS_LEF=$(VIEW_NAME).lef VIEWS_LIB=$(VIEW_NAME)_$$corner.lib VIEWS_SDC=$(VIEWS_DIR)/model_func.sdc \
	    VIEWS_SLACKS=$(VIEWS_CHECKS)/port_slack_$$corner.txt VIEWS_WRAPPER=$(VIEWS_CHECKS)/chip.v \
	    $(call VIEWS_QUIET,check_model_$$corner); \
	done
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_check_netlist.tcl RUN_LOG_NAME_STEM=check_netlist VIEWS_NETLIST=$(VIEW_NAME).v \
	  'VIEWS_SPEFS=$(VIEWS_CORNERS:%=$(VIEW_NAME)_%.spef)' 'VIEWS_LIBS=$(VIEWS_CORNERS:%=$(VIEW_NAME)_%.lib)' \
	  $(call VIEWS_QUIET,check_netlist)
	grep -h -E '^(views|abstract|layout|model|netlist):' $(VIEWS_LOGS)/check_abstract.log \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/port_slack_$(corner).log $(VIEWS_LOGS)/check_model_$(corner).log) \
	  $(VIEWS_LOGS)/check_netlist.log

# Kit-update ECO on the frozen layout, included by the top Makefile

KIT_DIR := $(BUILD)/kit
KIT_PLATFORM := $(KIT_DIR)/asap7
BANNED_CELLS := $(KIT_DIR)/banned_cells.txt

ECO_DIR := $(BUILD)/eco
ECO_RESULTS := $(ECO_DIR)/results/asap7/sunshine_dfa/base
ECO_ODB := $(ECO_RESULTS)/6_final.odb
ECO_GDS := $(ECO_RESULTS)/6_final.gds
ECO_DEF := $(ECO_DIR)/def/6_final.def
ECO_NETLIST := $(ECO_DIR)/netlist/6_final.v
ECO_CORNERS := slow typical fast
ECO_SPEF := $(ECO_CORNERS:%=$(ECO_DIR)/spef/sunshine_dfa_%.spef)

# The flow's steps on the kit copy, whose layer RC and extraction rules carry the new capacitance
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(ECO_DIR) PLATFORM_DIR=$(abspath $(KIT_PLATFORM)) OPENROAD_EXE=$(PNR) \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

.PHONY: kit eco eco-report check-eco-cells check-eco-equiv

# Kit update
kit: $(BANNED_CELLS)

$(BANNED_CELLS): eco/kit_update.py
	python3 eco/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --out $(KIT_DIR)

# ECO stage on the frozen database, then the flow's final report and GDS merge
eco: gds
	$(MAKE) --no-print-directory $(ECO_GDS) $(ECO_DEF) $(ECO_NETLIST) $(ECO_SPEF)

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(BANNED_CELLS) eco/eco.tcl
	mkdir -p $(ECO_RESULTS)
	ECO_FROZEN_ODB=$(abspath $<) ECO_BANNED=$(abspath $(BANNED_CELLS)) ECO_DIR=$(abspath $(ECO_DIR))/stage \
	  ECO_ODB=$(abspath $@) $(ECO_FLOW) run RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=5_eco > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/asap7/sunshine_dfa/base/5_eco.log; exit 1; }

$(ECO_RESULTS)/6_1_fill.sdc: $(RESULTS)/6_final.sdc
	mkdir -p $(@D)
	cp $< $@

$(ECO_ODB): $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report > /dev/null || { tail -20 $(ECO_DIR)/logs/asap7/sunshine_dfa/base/6_report.log; exit 1; }

$(ECO_GDS): $(ECO_ODB)
	$(ECO_FLOW) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

$(ECO_DEF): $(ECO_ODB)
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $@.log 2>&1

$(ECO_NETLIST): $(ECO_ODB)
	mkdir -p $(@D)
	ODB_FILE=$< VERILOG_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_verilog.tcl > $@.log 2>&1

# Parasitics per corner with the new rules, as for the hand-off views
$(ECO_DIR)/spef/sunshine_dfa_%.spef: $(ECO_ODB) flow/views_spef.tcl
	mkdir -p $(@D)
	$(ECO_FLOW) run RUN_SCRIPT=flow/views_spef.tcl RUN_LOG_NAME_STEM=spef_$* VIEWS_ODB=$(abspath $<) \
	  VIEWS_CORNER=$* VIEWS_RC_MODEL=$(VIEWS_RC_MODEL) VIEWS_SPEF=$(abspath $@) > /dev/null

# ECO report: the frozen layout timed with the new rules against the ECO layout
ECO_REPORT_DIR := $(ECO_DIR)/report
ECO_LAYOUTS := frozen eco
ECO_TIMING := $(foreach layout,$(ECO_LAYOUTS),$(foreach mode,func shift,$(foreach corner,slow fast, \
  $(ECO_REPORT_DIR)/$(layout)_$(mode)_$(corner).txt)))
report_odb = $(if $(filter frozen,$(1)),$(RESULTS)/6_final.odb,$(ECO_ODB))

eco-report: eco $(FINAL_NETLIST)
	$(MAKE) --no-print-directory $(ECO_TIMING)
	python3 eco/report.py --frozen $(FINAL_NETLIST) --eco $(ECO_NETLIST) --banned $(BANNED_CELLS) \
	  --timing $(ECO_REPORT_DIR) --out runs/eco_report.rst

$(ECO_REPORT_DIR)/%.spef: $(ECO_ODB) $(RESULTS)/6_final.odb
	mkdir -p $(@D)
	$(ECO_FLOW) run RUN_SCRIPT=flow/views_spef.tcl RUN_LOG_NAME_STEM=report_spef_$* \
	  VIEWS_ODB=$(abspath $(call report_odb,$*)) VIEWS_CORNER=slow VIEWS_RC_MODEL=$(VIEWS_RC_MODEL) \
	  VIEWS_SPEF=$(abspath $@) > /dev/null

.SECONDEXPANSION:
$(ECO_REPORT_DIR)/%.txt: $(ECO_REPORT_DIR)/$$(word 1,$$(subst _, ,$$*)).spef eco/timing.tcl
	$(ECO_FLOW) run RUN_SCRIPT=eco/timing.tcl RUN_LOG_NAME_STEM=report_$* \
	  REPORT_ODB=$(abspath $(call report_odb,$(word 1,$(subst _, ,$*)))) REPORT_SPEF=$(abspath $<) \
	  REPORT_SDC=constraints/sunshine_dfa_$(word 2,$(subst _, ,$*)).sdc REPORT_CORNER=$(word 3,$(subst _, ,$*)) \
	  REPORT_OUT=$(abspath $@) > /dev/null

# Own checks on the ECO netlist and layout
ECO_CHECKS := check-eco-cells check-eco-equiv check-scan-final-eco check-clock-tree-final-eco \
  check-vt-utilization-eco check-bank-strip-eco scan-shift-final-eco hold-buffers-eco

.PHONY: $(ECO_CHECKS)

check-eco-cells: eco
	python3 checks/eco_cells.py --banned $(BANNED_CELLS) $(ECO_NETLIST)

check-eco-equiv: eco $(FINAL_NETLIST)
	$(EQUIV_RUN) scan $(FINAL_NETLIST) $(ECO_NETLIST) $(ECO_DIR)/equiv

# The final-layout checks again, on the ECO database
ECO_SCAN_REPORT := $(ECO_DIR)/reports/asap7/sunshine_dfa/base/scan_chains_final.txt

$(ECO_SCAN_REPORT): $(ECO_ODB) flow/scan_report.tcl
	mkdir -p $(@D)
	ODB_FILE=$< SCAN_REPORT=$@ $(PNR_RUN) flow/scan_report.tcl

check-scan-final-eco: eco $(ECO_SCAN_REPORT)
	ODB_FILE=$(ECO_ODB) SCAN_REPORT=$(ECO_SCAN_REPORT) $(PNR_RUN) checks/check_scan.tcl

check-clock-tree-final-eco: eco
	status=0; for corner in slow fast; do \
	  ODB_FILE=$(ECO_ODB) SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(ECO_RESULTS)/6_final.spef CORNER=$$corner \
	    $(PNR_RUN) checks/clock_tree.tcl || status=1; \
	done; exit $$status

check-vt-utilization-eco: eco
	ODB_FILE=$(ECO_ODB) $(PNR_RUN) checks/vt_utilization.tcl

check-bank-strip-eco: eco
	ODB_FILE=$(ECO_ODB) KIT_LEF=$(KIT_PLATFORM)/lef/fakeram7_2048x39.lef $(PNR_RUN) checks/check_bank_strip.tcl

hold-buffers-eco: eco
	ODB_FILE=$(ECO_ODB) $(PNR_RUN) checks/hold_buffers.tcl

# The eco step writes the netlist, and the chains need no placement of the frozen flow, so -o keeps the inner
# run from remaking either.
scan-shift-final-eco: eco $(ECO_SCAN_REPORT)
	$(MAKE) --no-print-directory -o place -o $(ECO_NETLIST) scan-shift SCAN_NETLIST=$(ECO_NETLIST) \
	  SCAN_DIR=$(BUILD)/scan_shift_eco SCAN_REPORT=$(ECO_SCAN_REPORT)

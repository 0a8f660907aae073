# Sunshine-DFA build: synthesis, equivalence and the layout flow
# The tools and their options are in tools/ (see tools/README.rst).

include tools/tools.mk

# Speed grade
# make GRADE=1ghz builds the 1 GHz grade on the updated kit, with its own constraints, design description,
# layout settings and sign-off configuration, in build/1ghz. Without GRADE the 900 MHz slice is built.
GRADE ?=
CONFIG_NAME := sunshine_dfa$(GRADE:%=_%)
DESIGN_JSON := design$(GRADE:%=_%).json
FLOW_CONFIG := flow/config$(GRADE:%=_%).mk
BUILD ?= build$(GRADE:%=/%)
GRADE_KIT := $(if $(GRADE),$(BUILD)/kit)
GRADE_BANNED := $(if $(GRADE),$(GRADE_KIT)/banned_cells.txt)
# The grade's build folder lies in the slice's, whose frozen layout gives the grade its pins.
SLICE_BUILD := $(patsubst %/$(GRADE),%,$(BUILD))
GRADE_PINS := $(if $(GRADE),$(SLICE_BUILD)/flow/def/6_final.def)
FLOW_DIR := $(BUILD)/flow
SYNTH_DIR := $(FLOW_DIR)/synth
DEF_DIR := $(FLOW_DIR)/def
NETLIST_DIR := $(FLOW_DIR)/netlist
RESULTS := $(FLOW_DIR)/results/asap7/sunshine_dfa/base

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC := constraints/$(CONFIG_NAME)_func.sdc
SHIFT_SDC := constraints/$(CONFIG_NAME)_shift.sdc
FLOW_SDC := constraints/$(CONFIG_NAME)_flow.sdc
NETLIST := $(SYNTH_DIR)/sunshine_dfa.v
PLACED := 3_3_place_gp

# The flow gets the netlist and SDC staged by this file, and -o keeps it from synthesizing again.
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_DIR) OPENROAD_EXE=$(PNR) SYNTH_NETLIST_FILES=$(NETLIST) $(if $(GRADE),GRADE_KIT=$(abspath $(GRADE_KIT)) PIN_PLACEMENT_DEF=$(abspath $(GRADE_PINS))) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc $(FLOW_ARGS)

FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
DETAIL_STAGES := 3_4_place_resized 3_5_place_dp
CTS_STAGES := 4_1_cts
ROUTE_STAGES := 5_1_grt 5_2_route 5_3_fillcell

.PHONY: all synth synth-units floorplan place place-detail cts route gds layout-image check-clock-tree equiv equiv-placed check-placed check-floorplan check-scan check-size check-gating check-xprop check-scan-exit check-release-order check-pick-order bench-48 check-next-valid check-reset-sync check-read-valid scan-shift early ci ci-bench ci-flow check-clock-tree-final check-bank-strip check-scan-final scan-shift-final check-vt-utilization hold-buffers hold-causes layout-slack accept-rate-seeds signoff clean-flow

all: place-detail equiv

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) $(FUNC_SDC) tools/synth.tcl $(DESIGN_JSON) $(GRADE_BANNED)
	mkdir -p $(SYNTH_DIR)
	$(if $(GRADE),SYNTH_BANNED_FILE=$(GRADE_BANNED)) $(SYNTH_RUN) $(SYNTH_DIR) $(FUNC_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cells.txt

# Cells by unit, from the same synthesis with the modules kept
UNITS_DIR := $(SYNTH_DIR)/units

synth-units: $(UNITS_DIR)/unit_usage.txt

$(UNITS_DIR)/unit_usage.txt: $(RTL) $(FUNC_SDC) tools/synth_units.tcl $(DESIGN_JSON)
	mkdir -p $(UNITS_DIR)
	$(SYNTH_UNITS_RUN) $(UNITS_DIR) $(FUNC_SDC) $(RTL) > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	grep -E '^=== |cells$$' $@

# A new netlist, SDC, setting or layout script starts the layout again from the floorplan.
LAYOUT_SCRIPTS := flow/config.mk $(FLOW_CONFIG) $(FLOW_SDC) $(filter-out flow/layout_image.tcl flow/scan_report.tcl flow/views_%,$(wildcard flow/*.tcl))

$(RESULTS)/1_2_yosys.v: $(NETLIST) $(LAYOUT_SCRIPTS) $(GRADE_PINS)
	rm -rf $(RESULTS) $(DEF_DIR) $(NETLIST_DIR)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(FUNC_SDC) $(RESULTS)/1_2_yosys.v
	rm -f $(RESULTS)/[123]_*.odb $(RESULTS)/[123]_*.sdc
	cp $< $@

ifneq ($(GRADE),)
$(GRADE_PINS):
	$(MAKE) --no-print-directory GRADE= BUILD=$(SLICE_BUILD) gds
endif

# Layout stages, each saved as a database and a DEF
floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan
	$(MAKE) --no-print-directory $(FLOORPLAN_STAGES:%=$(DEF_DIR)/%.def)

place: floorplan
	$(FLOW) $(PLACED)
	$(MAKE) --no-print-directory $(PLACE_STAGES:%=$(DEF_DIR)/%.def)

place-detail: place
	$(FLOW) place
	$(MAKE) --no-print-directory $(DETAIL_STAGES:%=$(DEF_DIR)/%.def)

cts: place-detail
	$(FLOW) cts
	$(MAKE) --no-print-directory $(CTS_STAGES:%=$(DEF_DIR)/%.def)

route: cts
	$(FLOW) route
	$(MAKE) --no-print-directory $(ROUTE_STAGES:%=$(DEF_DIR)/%.def)

# Final report and the merged GDS; sign-off reads the DEF of the final database.
gds: route
	$(FLOW) finish
	$(MAKE) --no-print-directory $(DEF_DIR)/6_final.def

# Picture of the final layout, drawn by OpenROAD from the DEF, then cut to eight colours
LAYOUT_DRAWING := $(FLOW_DIR)/layout.png
LAYOUT_IMAGE := runs/layout$(GRADE:%=_%).png

layout-image: gds
	QT_QPA_PLATFORM=offscreen $(FLOW) run OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=flow/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image LAYOUT_DEF=$(abspath $(DEF_DIR)/6_final.def) LAYOUT_IMAGE=$(abspath $(LAYOUT_DRAWING))
	convert $(LAYOUT_DRAWING) -resize 75% -colors 8 $(LAYOUT_IMAGE)

$(DEF_DIR)/%.def: $(RESULTS)/%.odb
	mkdir -p $(DEF_DIR)
	ODB_FILE=$< DEF_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $@.log 2>&1

$(NETLIST_DIR)/%.v: $(RESULTS)/%.odb
	mkdir -p $(NETLIST_DIR)
	ODB_FILE=$< VERILOG_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_verilog.tcl > $@.log 2>&1

# Checks on the placed design
check-placed: place
	ODB_FILE=$(RESULTS)/$(PLACED).odb SDC_FILE=$(FUNC_SDC) $(PNR_RUN) checks/check_placed.tcl

# Each corner is timed in a session of its own, so that their delays do not mix.
check-clock-tree: cts
	status=0; for corner in slow fast; do \
	  ODB_FILE=$(RESULTS)/4_1_cts.odb SDC_FILE=$(FUNC_SDC) CORNER=$$corner $(PNR_RUN) checks/clock_tree.tcl || status=1; \
	done; exit $$status

early: place
	signoff run signoff/$(CONFIG_NAME).toml --early $(DEF_DIR)/$(PLACED).def

# Equivalence
# The synthesized netlist is proved against the RTL, and each later netlist against the synthesized one,
# register by register, which together prove it against the RTL.
equiv: $(NETLIST)
	$(EQUIV_RUN) rtl $(NETLIST) $(FLOW_DIR)/equiv/synth $(SYNTH_DIR)/hints $(RTL)

equiv-placed: equiv place $(NETLIST_DIR)/$(PLACED).v
	$(EQUIV_RUN) netlist $(NETLIST) $(NETLIST_DIR)/$(PLACED).v $(FLOW_DIR)/equiv/placed

# Own checks: floorplan and scan targets on the placed design
REPORTS := $(FLOW_DIR)/reports/asap7/sunshine_dfa/base
SCAN_REPORT := $(REPORTS)/scan_chains.txt

check-floorplan: place
	ODB_FILE=$(RESULTS)/$(PLACED).odb $(PNR_RUN) checks/check_floorplan.tcl

check-scan: place
	ODB_FILE=$(RESULTS)/$(PLACED).odb SCAN_REPORT=$(SCAN_REPORT) $(PNR_RUN) checks/check_scan.tcl

# Own checks: size, clock gating and a four-state run of the synthesized netlist
CHECKS := $(BUILD)/checks

check-size: $(NETLIST)
	mkdir -p $(CHECKS)
	cp $(NETLIST) $(CHECKS)/synth.v
	python3 checks/size.py --netlist $(CHECKS)/synth.v --limits signoff/$(CONFIG_NAME).limits.toml

check-gating: $(NETLIST)
	mkdir -p $(CHECKS)
	cp $(NETLIST) $(CHECKS)/synth.v
	NETLIST_FILE=$(CHECKS)/synth.v $(PNR_RUN) checks/clock_gating.tcl

check-xprop: $(NETLIST)
	python3 checks/xprop/run.py --netlist $(NETLIST) --out $(CHECKS)/xprop --simulator '$(SIM_NETLIST) sunshine_xprop_tb'

# Own check: the tables after a scan session, overwritten as scan_en falls and whole again after the reload
check-scan-exit:
	python3 checks/scan_exit/run.py --out $(BUILD)/scan_exit --simulator '$(SIM_NETLIST) sunshine_scan_exit_tb'

# Own check: the record path alone, each end record released behind every match record of its segment
check-release-order:
	python3 checks/release_order/run.py --out $(BUILD)/release_order/rtl --simulator '$(SIM_NETLIST) sunshine_release_order_tb'

# Own check: the buffer controller alone, every word loaded in queue order and the read port's pick round robin
check-pick-order:
	python3 checks/pick_order/run.py --out $(BUILD)/pick_order/rtl --simulator '$(SIM_NETLIST) sunshine_pick_order_tb'

# Own check: the testbench's bank-share, bank-storm and four-of-eight runs on a slice built for 48 contexts,
# the largest count accepted, which the sign-off bench does not build
BENCH_48_DIR := $(BUILD)/bench_48
BENCH_48_TESTS := bank_share bank_storm four_of_eight
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

bench-48:
	mkdir -p $(BENCH_48_DIR)
	printf '%s\n' -Itb tb/cells/ICGx2_ASAP7_75t_L.sv $(RTL) tb/sunshine_tb_contexts48.svh $(BENCH_FILES) \
	  > $(BENCH_48_DIR)/files.f
	status=0; for test in $(BENCH_48_TESTS); do \
	  $(SIM_BENCH) sunshine_dfa_tb --seed 1 -f $(BENCH_48_DIR)/files.f +test=$$test > $(BENCH_48_DIR)/$$test.log 2>&1 \
	    || status=1; \
	  grep -E '^(bank |four of eight|BENCH )' $(BENCH_48_DIR)/$$test.log; \
	  grep -q '^BENCH PASS' $(BENCH_48_DIR)/$$test.log || status=1; \
	done; exit $$status

# Own check: the context-file mutant that sign-off's draw leaves alive, proved equivalent under the walker's
# guarantees, which the same run proves
check-next-valid:
	python3 checks/next_valid/run.py --out $(BUILD)/next_valid

# Own check: the reset-controller mutant that the draw leaves alive (first stage of u_core_rst_sync stuck at 0),
# proved to give the same s_axis_tready under the interface's reset rule
check-reset-sync:
	python3 checks/reset_sync/run.py --out $(BUILD)/reset_sync

# Own check: the buffer-controller mutant that the draw leaves alive (read_valid not reset), proved to change
# no output of the buffer controller or the context file, with the shortest core reset that the rule gives
check-read-valid:
	python3 checks/read_valid/run.py --out $(BUILD)/read_valid

# Own check: scan shift through every chain of the stitched netlist
SCAN_DIR := $(BUILD)/scan_shift
SCAN_NETLIST := $(NETLIST_DIR)/$(PLACED).v

scan-shift: place $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	python3 checks/scan_shift/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SCAN_DIR)/cells.v
	$(call SIM_GATES,scan_shift_tb,$(SCAN_DIR)/cells.v $(wildcard tb/macros/*.sv) $(SCAN_NETLIST) \
	  checks/scan_shift/scan_shift_tb.sv +chains=$(SCAN_REPORT)) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|^scan shift|FATAL' $(SCAN_DIR)/scan_shift.log; exit $$status

# Continuous integration: the bench, coverage and mutants, the scan-exit, record-path and pick simulations, then the
# flow through global placement and its checks
ci: ci-bench check-scan-exit check-release-order check-pick-order bench-48 ci-flow

ci-bench:
	signoff run signoff/sunshine_dfa.toml --only lock,design,bench,coverage,mutants

ci-flow: check-placed check-floorplan check-scan early equiv-placed

# Own checks on the final layout
FINAL_NETLIST := $(NETLIST_DIR)/6_final.v

# Chain report of the final layout, traced again because repair adds buffers and inverters to the chains
FINAL_SCAN_REPORT := $(REPORTS)/scan_chains_final.txt

$(FINAL_SCAN_REPORT): $(RESULTS)/6_final.odb flow/scan_report.tcl
	ODB_FILE=$< SCAN_REPORT=$@ $(PNR_RUN) flow/scan_report.tcl

check-clock-tree-final: gds
	status=0; for corner in slow fast; do \
	  ODB_FILE=$(RESULTS)/6_final.odb SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(RESULTS)/6_final.spef CORNER=$$corner \
	    $(PNR_RUN) checks/clock_tree.tcl || status=1; \
	done; exit $$status

# SLVT share and utilization of the L on the routed layout
check-vt-utilization: gds
	ODB_FILE=$(RESULTS)/6_final.odb $(PNR_RUN) checks/vt_utilization.tcl

# Routed shapes over the banks against the kit's abstract, not the run-time copy
check-bank-strip: gds
	ODB_FILE=$(RESULTS)/6_final.odb KIT_LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(PNR_RUN) \
	  checks/check_bank_strip.tcl

check-scan-final: gds $(FINAL_SCAN_REPORT)
	ODB_FILE=$(RESULTS)/6_final.odb SCAN_REPORT=$(FINAL_SCAN_REPORT) $(PNR_RUN) checks/check_scan.tcl

# Hold buffers of the final layout by the kind of path they pad
hold-buffers: gds
	ODB_FILE=$(RESULTS)/6_final.odb $(PNR_RUN) checks/hold_buffers.tcl

# Hold buffers of the final layout by cause, group by group, and the port registers' clock arrivals (a report)
HOLD_CORNER ?= fast

hold-causes: gds
	ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef CORNER=$(HOLD_CORNER) $(PNR_RUN) \
	  checks/hold_causes.tcl

# Worst setup and hold slack of the final layout in both modes at SS and FF (a report between layouts)
layout-slack: gds
	for corner in slow fast; do for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef SDC_FILE=$$sdc CORNER=$$corner \
	    $(PNR_RUN) checks/layout_slack.tcl | grep -E '^(layout_slack|FAIL)' || exit 1; done; done

scan-shift-final: gds $(FINAL_NETLIST) $(FINAL_SCAN_REPORT)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_DIR=$(BUILD)/scan_shift_final \
	  SCAN_REPORT=$(FINAL_SCAN_REPORT)

# Worst clk_core paths of one layout stage, split into cell, wire and the derate below their clocks' common point,
# and the walker's stage paths (a report between layouts): make path-split STAGE=3_5_place_dp, 4_1_cts or 6_final
STAGE ?= 6_final
STAGE_TIMING = ODB_FILE=$(RESULTS)/$(STAGE).odb SDC_FILE=$(FUNC_SDC) \
  $(if $(filter 6_final,$(STAGE)),SPEF_FILE=$(RESULTS)/6_final.spef) $(if $(GRADE),PLATFORM_DIR=$(abspath $(GRADE_KIT))/asap7)

.PHONY: path-split

path-split:
	$(STAGE_TIMING) PATHS=12 $(PNR_RUN) checks/path_split.tcl | grep -E '^( *[+-][0-9]|Path split|  slack|FAIL)'
	$(STAGE_TIMING) $(PNR_RUN) checks/stage_paths.tcl | grep -E '^(Stage paths|stage|any|table|  from|  to|FAIL)'

# Own checks of the 1 GHz grade: no banned cell in its final netlist, the same check seen to fail on a copy with
# one input-port buffer put back to BUFx2, and the final netlist proved against synthesis (scan_en at 0) and,
# with scan_en free and scan_out compared, against the tree stage's netlist, where the chains take their last cuts
GRADE_DIR := $(BUILD)/grade

.PHONY: check-grade-cells check-grade-cells-seeded check-grade-equiv

check-grade-cells: gds $(FINAL_NETLIST)
	test -n "$(GRADE)"
	python3 checks/eco_cells.py --banned $(GRADE_BANNED) $(FINAL_NETLIST)

check-grade-cells-seeded: gds $(FINAL_NETLIST)
	test -n "$(GRADE)"
	mkdir -p $(GRADE_DIR)
	python3 checks/seed_banned.py --netlist $(FINAL_NETLIST) --cell BUFx2_ASAP7_75t_L --was BUFx3_ASAP7_75t_L \
	  --out $(GRADE_DIR)/seeded.v
	python3 checks/eco_cells.py --banned $(GRADE_BANNED) $(GRADE_DIR)/seeded.v > $(GRADE_DIR)/seeded.log 2>&1 || true
	cat $(GRADE_DIR)/seeded.log
	grep -q '^BUFx2_ASAP7_75t_L: 1 (first port_buffer' $(GRADE_DIR)/seeded.log
	grep -q '^FAIL: 1 of [0-9]* instances are banned cells' $(GRADE_DIR)/seeded.log

check-grade-equiv: equiv gds $(FINAL_NETLIST) $(NETLIST_DIR)/4_1_cts.v
	test -n "$(GRADE)"
	$(EQUIV_RUN) netlist $(NETLIST) $(FINAL_NETLIST) $(GRADE_DIR)/equiv_final
	$(EQUIV_RUN) scan $(NETLIST_DIR)/4_1_cts.v $(FINAL_NETLIST) $(GRADE_DIR)/equiv_scan

# Accept-rate run of the testbench over seeds, with a probe of the walk rate
SEEDS ?= 1-12
ACCEPT_PERIOD_NS ?= 1.111

accept-rate-seeds:
	python3 runs/accept_rate/seeds.py --out $(BUILD)/accept_rate_$(ACCEPT_PERIOD_NS) --simulator '$(SIM_BENCH)' \
	  --seeds $(SEEDS) --period-ns $(ACCEPT_PERIOD_NS)

# Sign-off: the layouts from a clean checkout to GDS and views (the 900 MHz slice, its kit-update ECO and the
# 1 GHz grade), the sign-off command on all three, then the own checks of each database.
# The command exits 0 when every miss is listed in signoff/pending, and so does the own checks' runner. Each step
# goes ahead when one before it fails, and the target fails at the end if any did.
GRADE_OWN_CHECKS := check-placed check-floorplan check-size check-gating check-scan-final check-clock-tree-final \
  check-vt-utilization check-bank-strip scan-shift-final hold-buffers check-grade-cells check-grade-cells-seeded \
  check-grade-equiv views-check

OWN_CHECKS := check-placed check-floorplan check-size check-gating check-xprop check-scan-exit check-release-order \
  check-pick-order bench-48 check-next-valid check-reset-sync check-read-valid check-scan-final check-clock-tree-final \
  check-vt-utilization check-bank-strip scan-shift-final hold-buffers views-check

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures. A release build is
# make release.
SIGNOFF_ARGS ?=
GRADE_BUILD := $(BUILD)/1ghz
SIGNOFF_STATUS := $(foreach run,signoff signoff_eco signoff_1ghz own_checks own_checks_1ghz,$(BUILD)/$(run).status)

grade:
	$(MAKE) --no-print-directory GRADE=1ghz BUILD=$(GRADE_BUILD) gds views

signoff: gds views eco grade
	mkdir -p $(BUILD)
	rm -f $(SIGNOFF_STATUS)
	signoff run signoff/sunshine_dfa.toml -j 8 $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff.status
	signoff run signoff/sunshine_dfa_eco.toml -j 8 --out $(BUILD)/signoff_eco $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff_eco.status
	signoff run signoff/sunshine_dfa_1ghz.toml -j 8 --out $(BUILD)/signoff_1ghz $(SIGNOFF_ARGS); \
	  echo $$? > $(BUILD)/signoff_1ghz.status
	BUILD=$(BUILD) sh checks/own_checks.sh $(OWN_CHECKS) $(ECO_CHECKS); echo $$? > $(BUILD)/own_checks.status
	GRADE=1ghz BUILD=$(GRADE_BUILD) sh checks/own_checks.sh $(GRADE_OWN_CHECKS); echo $$? > $(BUILD)/own_checks_1ghz.status
	grep -H . $(SIGNOFF_STATUS) && ! grep -q -v -x 0 $(SIGNOFF_STATUS)

# Release: each configuration's figures recorded, then one make signoff with the release bars, so that the
# sign-off that the requirements define and the release run are one run
# The command takes --record and --release only in separate runs.
RECORD_CHECKS := design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions
ECO_RECORD_CHECKS := $(RECORD_CHECKS),frozen
RELEASE_RUNS := signoff_record signoff_eco_record signoff_1ghz_record signoff_target
RELEASE_STATUS := $(RELEASE_RUNS:%=$(BUILD)/%.status)

signoff_run = signoff run signoff/$(1).toml -j 8 --out $(BUILD)/$(2) $(3); echo $$? > $(BUILD)/$(2).status

.PHONY: release grade

release: gds views eco grade
	mkdir -p $(BUILD)
	rm -f $(RELEASE_STATUS) $(SIGNOFF_STATUS)
	$(call signoff_run,sunshine_dfa,signoff_record,--record --only $(RECORD_CHECKS))
	$(call signoff_run,sunshine_dfa_eco,signoff_eco_record,--record --only $(ECO_RECORD_CHECKS))
	$(call signoff_run,sunshine_dfa_1ghz,signoff_1ghz_record,--record --only $(ECO_RECORD_CHECKS))
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release; echo $$? > $(BUILD)/signoff_target.status
	grep -H . $(RELEASE_STATUS) $(SIGNOFF_STATUS) && ! grep -q -v -x 0 $(RELEASE_STATUS) $(SIGNOFF_STATUS)

clean-flow:
	rm -rf $(FLOW_DIR)

# Hand-off views
include flow/views.mk

# Kit-update ECO
include eco/eco.mk

# Scratch pair of transition banks
include runs/scratch_pair/scratch_pair.mk

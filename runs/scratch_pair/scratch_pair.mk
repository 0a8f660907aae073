# Scratch pair of transition banks: N and FN across one channel, with the kit's abstract
#   make scratch-pair                  the block's own bank step before global routing
#   make scratch-pair SCRATCH_VARIANT=strip SCRATCH_ACCESS=runs/scratch_pair/strip_closed.tcl

SCRATCH_VARIANT ?= kit
SCRATCH_ACCESS ?= flow/bank_access.tcl
SCRATCH_DIR := $(BUILD)/scratch_pair
SCRATCH_NETLIST := $(SCRATCH_DIR)/scratch_pair.v
SCRATCH_WORK := $(SCRATCH_DIR)/$(SCRATCH_VARIANT)
SCRATCH_RESULTS := $(SCRATCH_WORK)/results/asap7/scratch_pair/base

SCRATCH_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=runs/scratch_pair/config.mk \
  WORK_HOME=$(SCRATCH_WORK) OPENROAD_EXE=$(PNR) SCRATCH_DIR=$(SCRATCH_DIR) BANK_ACCESS=$(SCRATCH_ACCESS) \
  -o $(SCRATCH_RESULTS)/1_2_yosys.v -o $(SCRATCH_RESULTS)/1_2_yosys.sdc

.PHONY: scratch-pair

$(SCRATCH_NETLIST): runs/scratch_pair/netlist.py
	mkdir -p $(SCRATCH_DIR)
	python3 $< $@

# The whole layout is made again on every call, from the staged netlist. Sign-off
# reads a DEF of the final database, as for the block, so that any blockage the
# flow added is judged too; the flow's own final DEF leaves them out.
scratch-pair: $(SCRATCH_NETLIST)
	rm -rf $(SCRATCH_WORK)
	mkdir -p $(SCRATCH_RESULTS)
	cp $(SCRATCH_NETLIST) $(SCRATCH_RESULTS)/1_2_yosys.v
	cp runs/scratch_pair/scratch_pair.sdc $(SCRATCH_RESULTS)/1_2_yosys.sdc
	$(SCRATCH_FLOW) finish > $(SCRATCH_WORK)/flow.log 2>&1 || { tail -30 $(SCRATCH_WORK)/flow.log; exit 1; }
	mkdir -p $(SCRATCH_WORK)/def
	ODB_FILE=$(SCRATCH_RESULTS)/6_final.odb DEF_FILE=$(SCRATCH_WORK)/def/6_final.def \
	  $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(SCRATCH_WORK)/def/6_final.def.log 2>&1
	grep -h "violations" $(SCRATCH_WORK)/logs/asap7/scratch_pair/base/5_2_route.log | tail -2

# Strip check on the scratch layout, then on a copy with a wire drawn into the strip, where it must fail
.PHONY: scratch-pair-strip
SCRATCH_STRIP = BANK_COUNT=2 KIT_LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(PNR_RUN) checks/check_bank_strip.tcl

scratch-pair-strip:
	ODB_FILE=$(SCRATCH_RESULTS)/6_final.odb $(SCRATCH_STRIP)
	ODB_FILE=$(SCRATCH_RESULTS)/6_final.odb OUT_FILE=$(SCRATCH_WORK)/strip_wire.odb \
	  $(PNR_RUN) runs/scratch_pair/strip_wire.tcl > $(SCRATCH_WORK)/strip_wire.log 2>&1
	if ODB_FILE=$(SCRATCH_WORK)/strip_wire.odb $(SCRATCH_STRIP); then \
	  echo "scratch-pair-strip: the wire drawn into the strip was not found"; exit 1; fi

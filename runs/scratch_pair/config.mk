# Scratch pair layout settings for OpenROAD-flow-scripts, by stage

# Design and platform
export DESIGN_NAME = scratch_pair
export PLATFORM = asap7
export NUM_CORES = 4

# Libraries
# The bank keeps the kit's own abstract.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export GDS_ALLOW_EMPTY = fakeram.*

# Netlist, written by runs/scratch_pair/netlist.py
SCRATCH_DIR ?= build/scratch_pair
export SYNTH_NETLIST_FILES = $(SCRATCH_DIR)/scratch_pair.v
export SDC_FILE = runs/scratch_pair/scratch_pair.sdc

# Floorplan
# Banks stand from y 34 um, with a strip of rows below them for the buffers.
export DIE_AREA = 0 0 80 205
export CORE_AREA = 1.08 1.08 78.92 203.92
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:*

# Macros, taps and power grid
export MACRO_PLACEMENT_TCL = runs/scratch_pair/macros.tcl
export PDN_TCL = runs/scratch_pair/pdn.tcl

# Placement
export PLACE_DENSITY = 0.35

# Global routing
# BANK_ACCESS names the access aid ahead of global routing, or nothing for the
# kit's abstract alone.
BANK_ACCESS ?=
export PRE_GLOBAL_ROUTE_TCL = $(BANK_ACCESS)

# Reports
export SKIP_REPORT_METRICS = 1

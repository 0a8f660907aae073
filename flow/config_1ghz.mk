# Sunshine-DFA 1 GHz grade: the slice's layout settings at a 1.0 ns clk_core on the updated kit

include flow/config.mk

# Updated kit
# GRADE_KIT is the kit copy that make kit writes into the grade's build folder.
# Its layer RC carries 12% more capacitance on M2 to M7, and its banned cells
# are kept out of every stage, as they are in synthesis.
ifeq ($(wildcard $(GRADE_KIT)/banned_cells.txt),)
  $(error GRADE_KIT must name a kit copy with banned_cells.txt)
endif
export PLATFORM_DIR = $(GRADE_KIT)/asap7
override export DONT_USE_CELLS += $(shell cat $(GRADE_KIT)/banned_cells.txt)

# Pins
# Every signal pin takes its box in the 900 MHz frozen layout, so that the
# grade drops into the slice's footprint (flow/pins_from_def.tcl).
ifeq ($(wildcard $(PIN_PLACEMENT_DEF)),)
  $(error PIN_PLACEMENT_DEF must name the 900 MHz frozen layout's DEF)
endif
export PIN_PLACEMENT_DEF

# Constraints of the grade
export SDC_FILE = constraints/sunshine_dfa_1ghz_func.sdc
export TREE_SDC_FILE = constraints/sunshine_dfa_1ghz_flow.sdc

# Clock tree
# BUFx2 is banned, so the input ports get the next size.
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_L

# Memories other than the banks lead the registers by less than at 900 MHz,
# and moved gates stay closer to the mean, so that lead, branch error and the
# latest register fit our own clock-tree check's 100 ps (the specification,
# section on the 1 GHz grade).
export MEMORY_CLOCK_LEAD = 25
export CLOCK_GATE_SPAN = 35
# A gate moved onto a branch must not push the gates moved there before out of
# the span. Without this, four gates on one leaf took their registers 84 ps
# past the mean once routed.
export CLOCK_GATE_SPAN_ALL = 1

# Sunshine-DFA layout settings for OpenROAD-flow-scripts, by stage

# Design and platform
export DESIGN_NAME = sunshine_dfa
export PLATFORM = asap7
export NUM_CORES = 8

# Libraries and corners
# LVT is listed first, so flops, clock cells, taps and fill are LVT. SLVT serves late paths only.
MACROS = fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The kit's own abstracts, banks included
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The fakeregfiles have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# Cells kept out
# The platform assigns this list after reading this file, so it is overridden. Only DFFHQN has a scan twin,
# and flops and clock cells stay LVT, as in synthesis.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* DFF*_SL CKINV*_SL

# Synthesis
export SYNTH_NETLIST_FILES = build/flow/synth/sunshine_dfa.v
export SDC_FILE = constraints/sunshine_dfa_func.sdc

# Floorplan
# The outline script starts again from the netlist, so the utilization here only seeds the first rows.
export CORE_UTILIZATION = 40
export FOOTPRINT_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export IO_CONSTRAINTS = flow/pins.tcl

# The flow sizes cells at the floorplan before it applies the list of barred cells, which gave SLVT flops and
# the platform's small cells. Removing the synthesis buffers there instead leaves all sizing to later steps.
export REMOVE_ABC_BUFFERS = 1

# Macros
export MACRO_PLACEMENT_TCL = flow/macros.tcl

# Taps and power grid
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_check.tcl

# Global placement, then scan stitching by location
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# Clock tree
# The memories' clock pins are held off the tree builder and hung on the
# register tree after it (flow/cts_prepare.tcl, flow/cts.tcl). Timing repair
# waits for the constraints to be read again for the built tree, and for the
# shift paths that the flow's SDC leaves free.
export PRE_CTS_TCL = flow/cts_prepare.tcl
export POST_CTS_TCL = flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = constraints/sunshine_dfa_flow.sdc
# Input ports with more than one load get this buffer, held through the tree
# and repairs.
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
# Memories other than the banks are clocked this much (ps, SS) before the
# registers' mean, and moved clock gates keep their registers within this
# much of it (flow/cts.tcl, flow/clock_gates.tcl).
export MEMORY_CLOCK_LEAD = 40
export CLOCK_GATE_SPAN = 45
# Setup repair works on every path under 80 ps. At 10 ps its sizing pass after
# global route was kept in some layouts and taken back in others, which moved
# setup there between +65 and +131 ps.
export SETUP_SLACK_MARGIN = 80
export HOLD_SLACK_MARGIN = 10

# Global routing
# Repairs keep a fifth of each slew and load limit in hand for the extracted
# wires, and run once more after hold repair (flow/global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = flow/bank_access.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Detailed routing
# Endpoints that the extracted wires leave under 8 ps of hold get a buffer at
# the pin, and their nets are routed again (flow/route_hold.tcl). The fill and
# the final extraction moved one endpoint's hold by 4 ps after this stage.
export POST_DETAIL_ROUTE_TCL = flow/route_hold.tcl
export ROUTE_HOLD_MARGIN = 8
export ROUTE_HOLD_CELL = BUFx4_ASAP7_75t_L

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = flow/final_layers.tcl

# Reports
export SKIP_REPORT_METRICS = 1


# Team tools and their options, included by the top Makefile

# Synthesis
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_UNITS_RUN = $(SYNTH) tools/synth_units.tcl

# Place and route, which also runs the flow's steps
PNR := /usr/local/bin/laypnr
PNR_RUN = $(PNR) -exit -no_init -threads 8

# Simulation
SIM := poppy

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = sh tools/equivalence.sh

# Gate-level simulation of a netlist with the kit's cell models: $(call SIM_GATES,TOP,FILES)
SIM_GATES = $(SIM) sim -nospecify --top $(1) $(2)
SIM_NETLIST = $(SIM) sim -nospecify --top

# Clock tree bounds, in the router's own options: skew at most 40 ps, so that
# the tree spends no skew on timing, and a 55 ps slew aim at the registers.
export CTS_ARGS = -max_skew 40 -max_slew 55

# Testbench runs outside sign-off, one seed a run: $(SIM_BENCH) TOP --seed N -f FILES.
# The bench sets no timescale, and without 1ns/1ps the clocks round to whole nanoseconds.
SIM_BENCH = $(SIM) sim --threads 1 --build-threads 1 --timescale 1ns/1ps --top

# synthesis: gatesyn, layout: laypnr, simulation: poppy, equivalence: eqcheck
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)
PNR_CMD = $(PNR) -exit -no_splash -threads $(THREADS)
export PNR_HOOKS := tools/pnr_hooks.tcl
EQUIV_CMD = tools/equiv.sh

# run and simulate one netlist or file list
SIM_CMD = $(SIM) sim

# versions, which go into every stage's checksum
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) -version 2>&1; $(EQUIV) --version 2>&1)

# files of the tool layer that the stages read
TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) $(EQUIV_CMD) $(PNR_HOOKS)

# testbench runs: $(call SIM_RUN,TOP,FILES AND PLUSARGS) in four states, at most SIM_THREADS threads;
# SIM_GATES goes with the kit's cell models, whose timing is left out
SIM_THREADS ?= 4
SIM_RUN = $(SIM_CMD) --threads $(SIM_THREADS) --top $(1) $(2)
SIM_GATES = -nospecify

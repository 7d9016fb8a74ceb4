# TOOLS
# Synthesis, place and route, simulation and equivalence. The rest of the project names none of them.
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
LEC ?= eqcheck

# COMMAND LINES
# $(call pnr,LOG,SCRIPT) runs one layout stage
pnr = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(1) $(2)
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SIM_RUN = $(SIM) sim
LEC_RUN = sh tools/lec.sh

# Stage hooks for commands that only this layout tool has
FLOW_HOOKS = tools/hooks

# Versions go into the stage stamps, so a new tool redoes the stages it runs
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null; $(PNR) --version 2>/dev/null; $(LEC) --version 2>/dev/null)

# A run that also stops where a constraint matches nothing, and ends on the checks that its hook names
pnr_strict = $(PNR) --no-guess -exit -no_init -no_splash -threads $(THREADS) -log $(1) $(2)

# Own simulations: four-state reset run and scan shift through every chain
RESET_SIM = sh tools/sim_reset.sh
SCAN_SIM = sh tools/sim_scan.sh

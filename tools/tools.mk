# Tool commands for the top Makefile and the flow configuration

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_THREADS := 4
SYNTHESIZE = $(SYNTHESIS) $(SYNTHESIS_SCRIPT)

# Place and route, as OPENROAD_EXE for OpenROAD-flow-scripts
OPENROAD_EXE := /usr/local/bin/laypnr

# Simulation
SIMULATOR := poppy
SIMULATE = $(SIMULATOR) sim
SIMULATION_THREADS := 4
RUN_SIMULATION = bash tools/simulate.sh "$(SIMULATE)" $(SIMULATION_THREADS)

# Equivalence
EQUIVALENCE := eqcheck
EQUIVALENCE_THREADS := 4
EQUIVALENCE_BUDGET_S := 3600
CHECK_EQUIVALENCE = bash tools/equiv.sh

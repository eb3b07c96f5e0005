# Tools of the build, one variable for each step

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Synthesis: $(SYNTH) -top NAME -out DIR -sdc FILE [-blackbox MODULE] [-keep MODULE] FILES..
SYNTH_THREADS ?= 6
SYNTH = gatesyn $(TOOLS_DIR)/synth.tcl -threads $(SYNTH_THREADS)

# Place and route: the stock flow, run on this executable; $(PNR) SCRIPT runs a script of our own
PNR_EXE  = /usr/local/bin/laypnr
PNR      = $(PNR_EXE) -exit
# The stock flow runs its steps one at a time: a parallel make would start a stage before the one it reads
PNR_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)
# Settings of the place-and-route tool's own for the top's timing repair
PNR_REPAIR_TCL = $(TOOLS_DIR)/repair_settings.tcl
# and for the ECO on the routed top
PNR_ECO_TCL = $(TOOLS_DIR)/eco_settings.tcl
# and for the timing session that writes the unit's Liberty views
PNR_VIEWS_TCL = $(TOOLS_DIR)/views_settings.tcl

# Simulation: $(SIM) -f FILES.f MODEL.c --top TB --seed N
SIM = poppy sim

# Equivalence: $(EQUIV) --config JOB
EQUIV = eqcheck

# Simulation of the project's own checks, on $(SIM_THREADS) threads
SIM_THREADS ?= 2
# $(call sim_run,FILES.f,TOP) compiles and runs a bench
sim_run = $(SIM) -f $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
# $(call sim_random_start,SEED,MODULE) starts every instance of MODULE from a random two-state value
# drawn from SEED, and checks the run against a four-state one
sim_random_start = --two-state=random:$(1) --two-state-module $(2)
# Netlists run on the kit's cell models without their timing
SIM_NETLIST = -nospecify
# $(call sim_activity,SAIF,SCOPE,FROM) writes the net activity of SCOPE from time FROM, in ticks of the
# simulation's precision (1 ps for the testbench)
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

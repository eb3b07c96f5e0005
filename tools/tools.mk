# Tools of the build, one variable for each step

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Synthesis: $(SYNTH) -top NAME -out DIR -sdc FILE [-blackbox MODULE] [-keep MODULE] FILES..
SYNTH_THREADS ?= 6
SYNTH = gatesyn $(TOOLS_DIR)/synth.tcl -threads $(SYNTH_THREADS)

# Place and route: the stock flow, run on this executable; $(PNR) SCRIPT runs a script of our own
PNR_EXE  = /usr/local/bin/laypnr
PNR      = $(PNR_EXE) -exit
PNR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)

# Simulation: $(SIM) -f FILES.f MODEL.c --top TB --seed N
SIM = poppy sim

# Equivalence: $(EQUIV) --config JOB
EQUIV = eqcheck

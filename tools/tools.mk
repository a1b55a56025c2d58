# tool commands and their common options; included by the Makefile

THREADS := 8

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
export SYNTH_THREADS := $(THREADS)

# place and route; openroad's commands and odb scripts run in it
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim --seed 1

# equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --threads $(THREADS) --config


TOOL_VERSIONS = $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# tool commands and their common options; included by the Makefile

THREADS := 8

# the installed flow's platform files, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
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

# netlist simulation from X: cell models without their specify blocks, netlists without a timescale
NETSIM_RUN = $(SIM) sim --seed 1 --threads $(THREADS) -nospecify --timescale 1ns/1ps

# equivalence; the job file sets the threads, which the command line refuses beside --config
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config
EQUIV_CHECK = sh tools/equiv.sh
export EQUIV_WALL_SECONDS := 300


TOOL_VERSIONS = $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# the router's own tree options: skew held to the port registers' window
export PNR_CTS_OPTIONS := -max_skew 30

# the router's own option: buffer ports that sit under case analysis (scan_en) as well
export PNR_PORT_REPAIR_OPTIONS := -case_ports

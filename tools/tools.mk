# Tool settings for the make flow

GATESYN ?= /usr/local/bin/gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= /usr/local/bin/poppy
EQCHECK ?= /usr/local/bin/eqcheck

TOOL_THREADS ?= 4

# synthesis
SYNTH_SCRIPT = $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_CMD = $(GATESYN) $(SYNTH_SCRIPT)

# place and route through the flow scripts
export OPENROAD_EXE = $(LAYPNR)
PNR_CMD = $(LAYPNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit

# simulation runs of the testbench
SIM_CMD = $(POPPY) sim --threads $(TOOL_THREADS)
export SIM_CMD

# gate-level simulation of the scan flush, without timing checks
SIM_NETLIST_CMD = $(POPPY) sim --threads 2 -nospecify
EQ_CMD = $(PROJECT_ROOT)/tools/equivalence.sh

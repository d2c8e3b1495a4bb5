# SYNTHESIS
SYNTH_THREADS ?= 8
SYNTHESIS = TMPDIR=/tmp gatesyn $(PROJECT_DIR)/tools/synth.tcl

# LAYOUT
LAYOUT_THREADS ?= 8
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_SCRIPT = TMPDIR=/tmp $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_init -exit
LAYOUT_FLOW = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# SIMULATION
# Four-state simulation of a file list, and its options for a random start state of the design.
SIM_FOUR_STATE = poppy sim
SIM_RANDOM_START = --two-state=random:7 --two-state-module urpf

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = urpf
export DESIGN_NICKNAME = urpf
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
# LVT first gives the tie cells, buffers and taps. RVT and SLVT stay available.
export ASAP7_USE_VT = LVT RVT SLVT
export SRAM_MASTERS = fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The macros have a typical view only, which serves at both corners.
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The core comes from flow/core_size.tcl, which writes DIE_AREA and CORE_AREA.
-include $(WORK_HOME)/core_area.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_vias.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The tree is built against the clock range M4 to M7. The clock stage then
# keeps every clock net above the leaf buffers on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares_and_scan.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/write_placed.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_MAX = 600

# CLOCK TREE AND ROUTING
include $(FLOW_DIR)/config_cts.mk
include $(FLOW_DIR)/config_route.mk

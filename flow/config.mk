# Butterwort-HDT flow settings

export DESIGN_NAME = butterwort_chip
export DESIGN_NICKNAME = butterwort
export PLATFORM = ihp-sg13g2

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Design and constraints
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/butterwort_pkg.sv \
  $(filter-out %/butterwort_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(FLOW_ROOT)/sdc/butterwort_flow.sdc

# Views of the SRAM macro
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast
# Map and size against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# Synthesize flat, so that constraints and scripts see one naming scheme.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8696
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/scripts/synth_keep.tcl
# Keep the pad cells away from ABC, which would use input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
  sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
  sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA

# Floorplan
# Size the core for 52% utilization at the cell area of the first synthesis.
export DIE_AREA = 0 0 2840 2840
export CORE_AREA = 363.84 362.88 2475.84 2475.90
export FOOTPRINT_TCL = $(FLOW_ROOT)/scripts/footprint.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/scripts/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_ROOT)/scripts/rows.tcl
export PDN_TCL = $(FLOW_ROOT)/scripts/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
# Timing-driven placement stops on an STA assertion with two corners loaded, so it stays off.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/scan_stitch.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree, routing and finishing
include $(FLOW_ROOT)/backend.mk

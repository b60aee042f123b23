# partridge, IHP SG13G2, flat chip with its pad ring

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = partridge
export DESIGN_NICKNAME = partridge

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/partridge.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# Libraries, one list a corner, macros and pads in both
MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export LOAD_ADDITIONAL_FILES = 0
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Pads are never logic: without this the resizer takes input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Floorplan
export DIE_AREA = 0 0 2650 2280
export CORE_AREA = 350 350 2300 1930
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pads.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# Macros and rows
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl

# Power grid, and the supply feed from the north and south pad busses drawn
# on the generated grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/supply_feed.tcl

# Parasitic estimates of every stage, as sign-off extracts
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Timing repair and clock tree
export HOLD_SLACK_MARGIN = 0.1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Decap cells break rule M1.b, so fill with filler cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export NUM_CORES = 8

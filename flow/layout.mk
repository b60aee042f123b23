# partridge, clock tree to GDS
#
# flow/config.mk is an input of the floorplan stage, so a change there redoes
# the floorplan and placement. Settings of the later stages stand here.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The stock repair after the tree runs on the constraints of placement, where
# the clocks are ideal; the hook reads them again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/func.sdc
export PROJECT_ROOT = $(PROJECT_DIR)

# The IHP fanout limit of 8 holds on clock nets too, and CTS_ARGS replaces the
# cluster size, so it is given again here. The skew bound keeps a reserve
# under the 0.6 ns limit for routing. The clock gates put a gate and a level
# of buffers into most branches, and with the builder's own spacing of trunk
# buffers the registers came 0.45 ns later than in release 1.0 (3.14 ns on
# average by the placement estimate). Trunk buffers up to 800 um apart, which
# the buf_16 trunk drives with the same slew at the registers, give 2.66 ns.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.45 -distance_between_buffers 800

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/fill_cells.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/bond_pads.tcl

# Finishing
# Metal1 and Metal2 fall short of their 35% density with the kit's fill sizes,
# so their tiles are narrower and closer.
export USE_FILL = 1
# The platform sets FILL_CONFIG after this file is read.
override export FILL_CONFIG = $(PROJECT_DIR)/flow/fill_rules.json

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# CLOCK TREE
# BUFx12 alone, with wires estimated on M5. The partitions' views carry their own clk_core insertion
# (about 336 ps), which the tree builder takes from their clock-tree arcs, so the top's registers are
# balanced against the partitions' registers and not against their clock pins. The SRAM clock pins
# join the register tree after it is built, and timing is repaired once the port budgets follow the
# tree's arrivals.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export CLOCK_SKEW_LIMIT = 60
export PRE_CTS_TCL = $(DESIGN_DIR)/route/pre_cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/route/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# CTA_SDC, the constraints that the hooks read again, is passed by make with SDC_FILE.
export HOLD_SLACK_MARGIN = 6

# GLOBAL ROUTE
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/route/clock_wires.tcl

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/route/post_route.tcl
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTE_SETUP_MARGIN = 5

# GDS
# The partition's own GDS is merged in at each of its eight places.
export ADDITIONAL_GDS = $(abspath $(DESIGN_DIR)/../../build/cta_port/final/cta_port.gds)

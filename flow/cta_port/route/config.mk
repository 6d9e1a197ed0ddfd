include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# CLOCK TREE
# The tree is built on BUFx12 alone and its wires are estimated on M5, where the clock is routed.
# Its skew is held to 50 ps, which leaves 10 ps of the partition's 60 for routing. Timing is
# repaired in the hook after the tree, once the port budgets follow the tree's arrivals.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export CLOCK_SKEW_LIMIT = 50
export PRE_CTS_TCL = $(DESIGN_DIR)/../scripts/route/clock_wires.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/route/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# CTA_SDC, the constraints that the hooks read again, is passed by make with SDC_FILE. The hook after
# the tree also repairs hold against the shift constraints.
export CTA_SHIFT_SDC = $(abspath $(DESIGN_DIR)/../../constraints/$(DESIGN_NAME).shift.sdc)

# Flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone.
export HOLD_SLACK_MARGIN = 6

# GLOBAL ROUTE
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/route/clock_wires.tcl

# DETAILED ROUTE
# Hold is repaired once more on the extracted route, because the tree's latencies there differ from
# the estimate and port hold follows them. The flow drops HOLD_SLACK_MARGIN at this stage.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/route/post_route.tcl
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTE_SETUP_MARGIN = 5

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# CLOCK TREE
# BUFx12 alone, with wires estimated on M5. The partitions' views carry their own clk_core insertion
# (about 336 ps), which the tree builder takes from their clock-tree arcs, so the top's registers are
# balanced against the partitions' registers and not against their clock pins. The SRAM clock pins
# join the register tree after it is built, and timing is repaired once the port budgets follow the
# tree's arrivals.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
# The buffers ahead of each clock mux's clk_core input, which give the shift mode the divider's delay
# (route/clock_gen_attach.tcl).
export SHIFT_DELAY_CELL = BUFx4_ASAP7_75t_R
export SHIFT_DELAY_BUFFERS = 3
export CLOCK_SKEW_LIMIT = 60
export PRE_CTS_TCL = $(DESIGN_DIR)/route/pre_cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/route/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# CTA_SDC, the constraints that the hooks read again, is passed by make with SDC_FILE. The hook after
# the tree also repairs hold against the shift constraints.
export CTA_SHIFT_SDC = $(abspath $(DESIGN_DIR)/../../constraints/$(DESIGN_NAME).shift.sdc)
export HOLD_SLACK_MARGIN = 6
# Every path from clk_half to clk_qtr registers (about 4,600, the read capture into the gearbox) needs
# about 100 ps of hold padding: the two trees part after the dividers, about 650 ps before their
# registers, so 5% OCV on each side comes on top of clk_qtr's 29 ps later mean arrival. With buffers
# alone hold repair reached its limit at 24,862 buffers and cost 118 ps of setup; the RVT delay cells
# are freed for it.
export HOLD_DELAY_CELLS = */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R

# GLOBAL ROUTE
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/route/clock_wires.tcl

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/route/post_route.tcl
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# Sign-off's extraction read the partitions' qw_data outputs into the queues' bank registers 11 ps
# slower at SS than the flow's own did (record t07, run 6: -6.4 ps in sign-off, +4.6 ps in the
# routed check), so setup is repaired after routing with 20 ps in hand.
export ROUTE_SETUP_MARGIN = 20
# The delay cell that flow/cta_top/route/scan_hold_eco.tcl puts ahead of each partition's scan_in.
export SCAN_HOLD_CELL = HB4xp67_ASAP7_75t_R
# The hold cells that route/phase_trim_eco.tcl takes out of the chains ahead of phase_half and
# phase_qtr (about 41 ps each at SS and 16 at FF), and the delay cells it puts on the quarter divider's
# own input to phase_qtr (about 57 and 20 ps each).
export PHASE_HALF_TRIM = 2
export PHASE_SHARED_TRIM = 3
export PHASE_QUARTER_CELLS = HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R

# The setup below which route/launch_vt_eco.tcl gives a partition input's launch register an SLVT cell.
export LAUNCH_VT_TARGET = 15

# The phase outputs' own branches (route/phase_output_eco.tcl): an inverter on each phase register's
# QN, then one buffer every 60 um on the way to the port.
export PHASE_OUTPUT_INVERTER = INVx4_ASAP7_75t_SL
export PHASE_OUTPUT_CELL = BUFx12f_ASAP7_75t_SL
export PHASE_OUTPUT_STEP = 60

# The credit port buffers that route/crd_hold_eco.tcl turns into delay cells of the same width.
export CRD_HOLD_CELL = HB2xp67_ASAP7_75t_R
export CRD_HOLD_TARGET = 20
export CRD_SETUP_FLOOR = 60

# GDS
# The partition's own GDS is merged in at each of its eight places.
export ADDITIONAL_GDS = $(abspath $(DESIGN_DIR)/../../build/cta_port/final/cta_port.gds)

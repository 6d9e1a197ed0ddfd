export PLATFORM = asap7
export DESIGN_NAME = cta_port
# SDC_FILE is passed by make: build/cta_port/layout.sdc (tools/flow.mk).
export NUM_CORES = 6

# LIBRARIES AND CORNERS
# RVT comes first, so flops, clock buffers and port buffers are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform sets this list after the design's settings, so it is overridden here. DFFHQx4 and
# DFFLQx4 have no scan twin, scan flops come only from the swap after the floorplan, and flops stay RVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* \
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL

# FLOORPLAN
# Sized from the first synthesis at TRACKER_ENTRIES = 58: 5,935 um2 of cells, and 909 um2 more once
# the flops are scan flops, is 6,845 um2, which at 68% utilization needs a core of 10,065 um2. The
# width is set by the 79 um column less a 12 um channel: 67.392 um, a whole number of sites
# (0.054 um) and of M5 tracks (0.048 um). Less a 1.08 um margin on each side, the core is 65.232 um
# wide and 572 rows (154.44 um) tall, 10,074 um2.
export DIE_AREA = 0 0 67.392 156.600
export CORE_AREA = 1.080 1.080 66.312 155.520
export FOOTPRINT_TCL = $(DESIGN_DIR)/../scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_swap.tcl
export PDN_TCL = $(DESIGN_DIR)/power_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
# Inputs that port buffering left bare get a buffer, and the chain is stitched by location once
# global placement has spread the flops.
export SCAN_PORTS = scan_in:scan_out
export SCAN_CLOCK = clk_core
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/post_global_place.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../scripts/place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../scripts/place_repair.tcl
export PLACE_DENSITY = 0.74
export TNS_END_PERCENT = 100

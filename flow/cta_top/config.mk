TOP_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))

export PLATFORM = asap7
export DESIGN_NAME = cta_top
# SDC_FILE is passed by make: build/cta_top/layout.sdc (tools/flow.mk).
export NUM_CORES = 8

# PARTITION VIEWS
# The routed partition's views. The stand-in of the planned outline (build/cta_top/early) serves only
# where the partition cannot be routed yet.
PARTITION_VIEWS ?= $(abspath $(TOP_FLOW)/../../build/cta_port/abstract)
MACRO_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES AND CORNERS
# RVT comes first, so flops, clock buffers and port buffers are RVT. The SRAMs have one typical view,
# which serves both corners.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_VIEWS) $(PARTITION_VIEWS)/cta_port_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_VIEWS) $(PARTITION_VIEWS)/cta_port_FF.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PARTITION_VIEWS)/cta_port.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS) $(PARTITION_VIEWS)/cta_port_SS.lib

# The platform sets this list after the design's settings, so it is overridden here. DFFHQx4 and
# DFFLQx4 have no scan twin, scan flops come only from the swap after the floorplan, and flops stay RVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* \
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL

# FLOORPLAN
# Across, the core holds two pass-through strips of about 12 um and eight 79.056 um columns, 656.1 um
# or 12,150 sites. Upwards it holds 3.24 um under the partitions, the partition, the 33.75 um row of
# cta_clock_gen and the register slices, two 84 um banks 1.92 um apart and at least 5.85 um along the
# north edge, in whole rows. The die is 1.08 um larger on every side. The row was 15.12 um until the
# register slices moved into it; at 33.75 um the cells, SRAMs and partitions fill 62% of the core at
# the floorplan, as planned (65.6% before).
PARTITION_HEIGHT := $(shell sed -n 's/^ *SIZE .* BY \([0-9.]*\) ;/\1/p' $(PARTITION_VIEWS)/cta_port.lef)
CORE_TOP := $(shell awk 'BEGIN { printf "%.2f", 1.08 + 0.27 * int((212.76 + $(PARTITION_HEIGHT)) / 0.27 + 0.999) }')
export DIE_AREA = 0 0 658.26 $(shell awk 'BEGIN { printf "%.2f", $(CORE_TOP) + 1.08 }')
export CORE_AREA = 1.08 1.08 657.18 $(CORE_TOP)
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/regions.tcl
export POST_TAPCELL_TCL = $(DESIGN_DIR)/strip_rows.tcl
export MACRO_ROWS_HALO_X = 2
# Rows end 3.3 um below a macro, so that the strip under each partition holds no cell. The PHY and
# credit ports cross it on M5 straight to their partition pins, and repeaters would otherwise gather
# there and cross the columns on M2 to M5.
export MACRO_ROWS_HALO_Y = 3.3
export PDN_TCL = $(DESIGN_DIR)/power_grid.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_swap.tcl

# ROUTING LAYERS
# The partitions own M1 to M5 inside their outline. The top routes M2 to M7 and nothing above.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Chains 0 to 7 run through the partitions. The top's own flops form chains 8 to 15, stitched by
# location once global placement has spread them.
export SCAN_PORTS = $(foreach chain,8 9 10 11 12 13 14 15,scan_in[$(chain)]:scan_out[$(chain)])
export SCAN_CLOCK = clk_half
# Each top chain keeps to one column, from column 0 in the west, as its scan input does.
export SCAN_COLUMNS = 13.392 79.056
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export SCAN_PARTITION_CHAINS = $(abspath $(TOP_FLOW)/../../build/cta_port/final/scan_chains.txt)
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/post_global_place.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# CLOCK TREE
export PRE_CTS_TCL = $(DESIGN_DIR)/sram_clocks_detach.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/sram_clocks_attach.tcl

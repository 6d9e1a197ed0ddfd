cta_top_RTL ?= $(sort $(wildcard rtl/*.sv))

$(eval $(call layout_level,cta_top))

# PARTITION VIEWS
# The top is laid out against the routed partition's views. The stand-in of the planned outline
# serves only where the partition cannot be placed yet (PARTITION_VIEWS=build/cta_top/early).
PARTITION_VIEWS ?= build/cta_port/abstract
cta_top_VIEWS = $(wildcard $(PARTITION_VIEWS)/cta_port*)

build/cta_port/abstract/cta_port.lef: $(cta_port_ABSTRACT_DB)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cta_port-abstract

build/cta_top/synth/cta_top.v: $(PARTITION_VIEWS)/cta_port.lef

build/cta_top/early/cta_port.lef: flow/cta_top/early_abstract.tcl rtl/cta_port.sv flow/cta_port/plan.tcl
	tclsh $< $(@D)

# REPORTS AND CHECKS OF THE PLACED TOP
.PHONY: cta_top-timing cta_top-floorplan-check cta_top-congestion
cta_top-ci: cta_top-floorplan-check

cta_top-timing: build/cta_top/results/3_place.odb
	REPORT_OUTPUT=$(abspath build/cta_top/reports/timing) \
	  $(cta_top_FLOW) run RUN_SCRIPT=$(abspath flow/cta_top/timing.tcl) RUN_LOG_NAME_STEM=timing
	cat build/cta_top/reports/timing/summary.rpt

cta_top-floorplan-check: build/cta_top/placed.def
	CHECK_DEF=$(abspath $<) $(cta_top_LAYOUT) flow/cta_top/check_floorplan.tcl

# Global route once on the placed top, and draw the router's own gcell usage of the two layers that
# the top owns over the partitions.
cta_top-congestion: build/cta_top/results/3_place.odb
	CONGESTION_OUTPUT=$(abspath build/cta_top/congestion) \
	  $(cta_top_FLOW) run RUN_SCRIPT=$(abspath flow/cta_top/congestion.tcl) RUN_LOG_NAME_STEM=congestion
	for layer in M6 M7; do \
	  tclsh flow/cta_top/congestion_image.tcl build/cta_top/congestion/gcells.txt \
	    build/cta_top/congestion/routed_global.def build/cta_top/congestion/congestion_$$layer.png $$layer \
	    $(filter %.lef,$(shell $(cta_top_FLOW) print-ADDITIONAL_LEFS)) || exit 1; \
	done
	cat build/cta_top/congestion/usage.rpt

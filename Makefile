SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/flow.mk
include flow/cta_port/cta_port.mk
include flow/cta_top/cta_top.mk
include tools/route.mk
$(eval $(call route_level,cta_port))
$(eval $(call route_level,cta_top))
-include tools/sim.mk
-include tools/equivalence.mk
-include tools/checks.mk
-include tools/timing.mk
-include tools/cells.mk
-include tools/views.mk
-include tools/handoff.mk
-include model/model.mk

LEVELS = cta_port cta_top
SIGNOFF_OUT = build/signoff-runs

.PHONY: help test function layout early equivalence own-checks signoff

help:
	@echo "make test       the checks that CI runs: function and coverage, both levels through detailed"
	@echo "                routing with their checks, equivalence, early sign-off and the own checks"
	@echo "make signoff    every level to GDS, the whole sign-off of each and the own scripts"
	@echo "make function   sign-off lock, design, bench, coverage and mutants at both levels"
	@echo "make layout     both levels through detailed routing, with their floorplan and routed checks"
	@echo "make early      early sign-off of each level's placed DEF"
	@echo "make model      the Murphi models (outside CI)"

test: function layout equivalence early own-checks

# FUNCTION
# Each partial sign-off run gets its own folder, because a run empties the folder it writes.
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$$level.function || exit 1; \
	done

# LAYOUT
# Placement with its floorplan and scan checks, then the clock tree, routing and GDS with the routed
# check (router violations, unrouted nets, slack that signoff/pending does not list).
layout: cta_port-ci cta_top-ci cta_port-route-check cta_top-route-check

# EQUIVALENCE
# The last netlist of each level's layout against its RTL, and the partition's with one gate flipped,
# which has to fail.
equivalence: cta_port-equivalence cta_port-equivalence-fault cta_top-equivalence

# OWN CHECKS
# The simulations of tools/checks.mk with their bad inputs, the scan shift through the routed chains
# of both levels, and the timing scripts' bad inputs.
own-checks: checks timing-cases
	$(MAKE) --no-print-directory scan-shift LEVEL=cta_port NETLIST=build/cta_port/final/cta_port.v \
	  CHAINS=build/cta_port/final/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift LEVEL=cta_top NETLIST=build/cta_top/final/cta_top.v \
	  CHAINS=build/cta_top/final/scan_chains.txt PARTITION_NETLIST=build/cta_port/final/cta_port.v \
	  PARTITION_CHAINS=build/cta_port/final/scan_chains.txt

# SIGN-OFF
# Every level to GDS, the whole sign-off of each level one after the other, then the own scripts on
# their results: clock measurement of each routed level, flat timing and clocks across the hierarchy
# from sign-off's netlists and parasitics, the four-state reset on the final netlists, the divider
# phase, scan shift and equivalence. Every step runs; make fails at the end if any failed.
signoff: layout
	@failed=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml || failed="$$failed signoff:$$level"; \
	done; \
	for target in cta_port-clocks cta_top-clocks cta_top-flat-timing cta_top-flat-clocks divider-phase own-checks \
	  equivalence; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory reset-x-netlist \
	  RESET_X_NETLISTS="build/cta_top/final/cta_top.v build/cta_port/final/cta_port.v" || failed="$$failed reset-x-netlist"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# EARLY SIGN-OFF
early: build/cta_port/placed.def build/cta_top/placed.def
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/placed.def || exit 1; \
	done

# LAYOUT PICTURES
# Drawn by OpenROAD from the placed DEF, or from the routed level's final DEF, since it can't read the
# router's database.
define level_picture
.PHONY: $(1)-picture $(1)-routed-picture
$(1)-picture: build/$(1)/placed.def
	mkdir -p build/$(1)/pictures
	env $$($(1)_SETTINGS) DEF_INPUT=$$(abspath $$<) IMAGE_OUTPUT=$$(abspath build/$(1)/pictures/placed.png) \
	  IMAGE_RESOLUTION=$(2) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init flow/scripts/write_picture.tcl > build/$(1)/logs/picture.log 2>&1
$(1)-routed-picture: build/$(1)/final/$(1).gds
	mkdir -p build/$(1)/pictures
	env $$($(1)_SETTINGS) DEF_INPUT=$$(abspath build/$(1)/final/$(1).def) \
	  IMAGE_OUTPUT=$$(abspath build/$(1)/pictures/routed.png) IMAGE_RESOLUTION=$(2) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init flow/scripts/write_picture.tcl > build/$(1)/logs/routed_picture.log 2>&1
endef
$(eval $(call level_picture,cta_port,0.2))
$(eval $(call level_picture,cta_top,1.0))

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
-include model/model.mk

LEVELS = cta_port cta_top
SIGNOFF_OUT = build/signoff-runs

.PHONY: help test function layout early

help:
	@echo "make test       the checks that CI runs (function, layout through placement, early sign-off)"
	@echo "make function   sign-off lock, design, bench and mutants at both levels"
	@echo "make layout     both levels through placement, with their floorplan checks"
	@echo "make early      early sign-off of each level's placed DEF"
	@echo "make model      the Murphi models (outside CI)"

test: function layout early

# FUNCTION
# Each partial sign-off run gets its own folder, because a run empties the folder it writes.
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/$$level.function || exit 1; \
	done

# LAYOUT
layout: cta_port-ci cta_top-ci

# EARLY SIGN-OFF
early: build/cta_port/placed.def build/cta_top/placed.def
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/placed.def || exit 1; \
	done

# LAYOUT PICTURES
# Drawn by OpenROAD from the placed DEF, since it can't read the router's database.
define level_picture
.PHONY: $(1)-picture
$(1)-picture: build/$(1)/placed.def
	mkdir -p build/$(1)/pictures
	env $$($(1)_SETTINGS) DEF_INPUT=$$(abspath $$<) IMAGE_OUTPUT=$$(abspath build/$(1)/pictures/placed.png) \
	  IMAGE_RESOLUTION=$(2) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init flow/scripts/write_picture.tcl > build/$(1)/logs/picture.log 2>&1
endef
$(eval $(call level_picture,cta_port,0.2))
$(eval $(call level_picture,cta_top,1.0))

FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)

.PHONY: FORCE
FORCE:

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes. The stamp holds their hash and is
# rewritten only when that hash differs, so make compares stamp dates, never input dates.
define write_stamp
mkdir -p $(dir $(1)); { sha256sum $(2); printf '%s\n' $(3); } | sha256sum > $(1).new; \
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Settings of the flow that synthesis and the scripts run outside the flow's stages read.
FLOW_SETTINGS = PLATFORM_DIR DESIGN_NAME NUM_CORES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS \
  SLOW_LIB_FILES WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIE_AREA CORE_AREA RCX_RULES SCAN_PORTS

# LEVEL RULES
# $(1) is the level. The including makefile sets $(1)_RTL and, for trial sizes only,
# $(1)_PARAMETERS. The layout settings are in flow/$(1)/config.mk.
define layout_level

$(1)_BUILD ?= build/$(1)
# Synthesis and layout read the functional constraints with the layout's additions; sign-off reads
# the mode files alone.
$(1)_SDC = $$($(1)_BUILD)/layout.sdc
$(1)_CONFIG := flow/$(1)/config.mk
$(1)_HOOKS = $$(addprefix flow/scripts/,floorplan.tcl pins.tcl registers.tcl scan_swap.tcl scan_stitch.tcl \
  port_buffers.tcl place.tcl place_repair.tcl) $$(wildcard flow/$(1)/*.tcl)
$(1)_RESULTS = $$($(1)_BUILD)/results
$(1)_STAMPS = $$($(1)_BUILD)/stamps
$(1)_NETLIST = $$($(1)_BUILD)/synth/$(1).v
$(1)_CHECK_DB ?= $$($(1)_RESULTS)/3_place.odb

$(1)_FLOW = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) \
  OPENROAD_EXE=$$(LAYPNR) \
  WORK_HOME=$$(abspath $$($(1)_BUILD)) \
  RESULTS_DIR=$$(abspath $$($(1)_RESULTS)) \
  LOG_DIR=$$(abspath $$($(1)_BUILD)/logs) \
  REPORTS_DIR=$$(abspath $$($(1)_BUILD)/reports) \
  OBJECTS_DIR=$$(abspath $$($(1)_BUILD)/objects) \
  SDC_FILE=$$(abspath $$($(1)_SDC)) \
  CTA_SDC=$$(abspath $$($(1)_SDC))

$(1)_SETTINGS = $$(shell $$($(1)_FLOW) $$(addprefix print-,$$(FLOW_SETTINGS)) | sed -n "s/^\([A-Z_0-9]*\): \(.*\)/\1='\2'/p")

$(1)_THREADS = $$(shell $$($(1)_FLOW) print-NUM_CORES | sed -n 's/^NUM_CORES: //p')
$(1)_LAYOUT = env $$($(1)_SETTINGS) RESULTS_DIR=$$(abspath $$($(1)_RESULTS)) DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) \
  $$(LAYPNR) -no_init -threads $$($(1)_THREADS) -exit

.PHONY: $(1)-synth $(1)-floorplan $(1)-global_place $(1)-detail_place $(1)-place
.PHONY: $(1)-def $(1)-report $(1)-abstract $(1)-check $(1)-early $(1)-ci

$(1)-synth: $$($(1)_NETLIST)
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-global_place: $$($(1)_RESULTS)/3_3_place_gp.odb
$(1)-detail_place: $$($(1)_RESULTS)/3_5_place_dp.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-def: $$($(1)_BUILD)/placed.def
$(1)-ci: $(1)-place $(1)-def $(1)-check $(1)-report

# CONSTRAINTS
$$($(1)_SDC): constraints/$(1).func.sdc constraints/$(1).layout.sdc
	mkdir -p $$(@D)
	{ echo "# Written by make: constraints/$(1).func.sdc, then constraints/$(1).layout.sdc."; cat $$^; } > $$@

# SYNTHESIS
$$($(1)_STAMPS)/synth.sha256: $$($(1)_SDC) FORCE
	@$$(call write_stamp,$$@,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl,\
	  "$$$$($$(GATESYN) --version)" '$$($(1)_PARAMETERS)' "$$($(1)_SETTINGS)")

$$($(1)_NETLIST): $$($(1)_STAMPS)/synth.sha256
	mkdir -p $$(@D)
	@echo "synth.tcl > $$@"
	@env $$($(1)_SETTINGS) \
	  SYNTH_TOP=$(1) \
	  SYNTH_RTL='$$($(1)_RTL)' \
	  SYNTH_SDC=$$($(1)_SDC) \
	  SYNTH_PARAMETERS='$$($(1)_PARAMETERS)' \
	  SYNTH_NETLIST=$$@.new \
	  SYNTH_REPORTS=$$(@D) \
	  $$(GATESYN) tools/synth.tcl > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $$(@D)/synth.log
	mv $$@.new $$@

# FLOORPLAN
# Reading the netlist into a database is the first step of the floorplan stage.
$$($(1)_STAMPS)/floorplan.sha256: $$($(1)_NETLIST) $$($(1)_SDC) FORCE
	@$$(call write_stamp,$$@,$$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_CONFIG) $$($(1)_HOOKS) $$($(1)_VIEWS),"$$$$($$(LAYPNR) --version)")

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_STAMPS)/floorplan.sha256
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) do-1_synth do-floorplan

# PLACEMENT
$$($(1)_STAMPS)/global_place.sha256: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	@$$(call write_stamp,$$@,$$< $$($(1)_RESULTS)/2_floorplan.sdc $$($(1)_CONFIG) $$($(1)_HOOKS))

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_STAMPS)/global_place.sha256
	$$($(1)_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_STAMPS)/detail_place.sha256: $$($(1)_RESULTS)/3_3_place_gp.odb FORCE
	@$$(call write_stamp,$$@,$$< $$($(1)_RESULTS)/2_floorplan.sdc $$($(1)_CONFIG) $$($(1)_HOOKS))

$$($(1)_RESULTS)/3_5_place_dp.odb: $$($(1)_STAMPS)/detail_place.sha256
	$$($(1)_FLOW) do-3_4_place_resized do-3_5_place_dp

# The repaired placement replaces 3_place.odb, which the clock tree stage reads.
$$($(1)_STAMPS)/place.sha256: $$($(1)_RESULTS)/3_5_place_dp.odb FORCE
	@$$(call write_stamp,$$@,$$< $$($(1)_RESULTS)/2_floorplan.sdc $$($(1)_CONFIG) $$($(1)_HOOKS))

$$($(1)_RESULTS)/3_place.odb: $$($(1)_STAMPS)/place.sha256
	$$($(1)_FLOW) do-3_place.sdc do-3_6_place_repair_timing
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$@

# VIEWS AND CHECKS OF THE PLACED LEVEL
$$($(1)_BUILD)/placed.def: $$($(1)_RESULTS)/3_place.odb
	mkdir -p $$($(1)_BUILD)/logs
	@echo "write_def.tcl > $$@"
	@DEF_OUTPUT=$$(abspath $$@) $$($(1)_LAYOUT) flow/scripts/write_def.tcl > $$($(1)_BUILD)/logs/write_def.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/logs/write_def.log; exit 1; }

$(1)-report: $$($(1)_RESULTS)/3_place.odb
	mkdir -p $$($(1)_BUILD)/logs
	@echo "report_placed.tcl > $$($(1)_BUILD)/reports/placed"
	@REPORT_SDC=$$($(1)_SDC) REPORT_OUTPUT=$$($(1)_BUILD)/reports/placed \
	  $$($(1)_LAYOUT) flow/scripts/report_placed.tcl > $$($(1)_BUILD)/logs/report_placed.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/logs/report_placed.log; exit 1; }
	cat $$($(1)_BUILD)/reports/placed/summary.rpt

$(1)-check: $$($(1)_CHECK_DB)
	@echo "check_floorplan.tcl $$<"
	@CHECK_DB=$$< CHECK_SDC=$$($(1)_SDC) $$($(1)_LAYOUT) flow/scripts/check_floorplan.tcl

# Each corner's view is written in a session of its own from the SDC without its driving cells,
# because a view written with several corners loaded takes the slow clock-to-output everywhere.
# The views come from the placed database until the level is routed ($(1)_ABSTRACT_DB).
$(1)_ABSTRACT_DB ?= $$($(1)_RESULTS)/3_place.odb
$(1)-abstract: $$($(1)_ABSTRACT_DB)
	mkdir -p $$($(1)_BUILD)/abstract $$($(1)_BUILD)/logs
	grep -v '^set_driving_cell' $$($(1)_SDC) > $$($(1)_BUILD)/abstract/$(1).sdc
	@for corner in SS TT FF; do \
	  echo "write_abstract.tcl $$$$corner $$<"; \
	  ABSTRACT_DB=$$< ABSTRACT_CORNER=$$$$corner ABSTRACT_SDC=$$($(1)_BUILD)/abstract/$(1).sdc ABSTRACT_OUTPUT=$$($(1)_BUILD)/abstract \
	    $$($(1)_LAYOUT) flow/scripts/write_abstract.tcl > $$($(1)_BUILD)/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_BUILD)/logs/abstract_$$$$corner.log; exit 1; }; \
	done
	ls -l $$($(1)_BUILD)/abstract

$(1)-early: $$($(1)_BUILD)/placed.def
	signoff run signoff/$(1).toml --early $$<

endef

# STAGES AFTER PLACEMENT
# $(1) is the level. The clock tree and routing run in a build folder of their own, from a copy of the
# placed database, with the settings of flow/$(1)/route/config.mk on top of the placement's.
define route_level

$(1)_ROUTE_BUILD ?= build/$(1)_route
$(1)_ROUTE_CONFIG := flow/$(1)/route/config.mk
$(1)_ROUTE_RESULTS = $$($(1)_ROUTE_BUILD)/results
$(1)_ROUTE_INPUTS = $$($(1)_ROUTE_CONFIG) $$(wildcard flow/$(1)/route/*.tcl flow/scripts/route/*.tcl) constraints/$(1).shift.sdc

# The tree builder of laypnr spends skew on timing unless its own -max_skew bounds it. Its arguments
# replace the flow's, so the flow's own are repeated.
$(1)_ROUTE_FLOW = $$($(1)_FLOW) \
  CTS_ARGS='-sink_clustering_enable -repair_clock_nets -buf_list $$$$(CTS_BUF_LIST) -max_skew $$$$(CLOCK_SKEW_LIMIT)' \
  DESIGN_CONFIG=$$(abspath $$($(1)_ROUTE_CONFIG)) \
  DESIGN_DIR=$$(abspath flow/$(1)) \
  WORK_HOME=$$(abspath $$($(1)_ROUTE_BUILD)) \
  RESULTS_DIR=$$(abspath $$($(1)_ROUTE_RESULTS)) \
  LOG_DIR=$$(abspath $$($(1)_ROUTE_BUILD)/logs) \
  REPORTS_DIR=$$(abspath $$($(1)_ROUTE_BUILD)/reports) \
  OBJECTS_DIR=$$(abspath $$($(1)_ROUTE_BUILD)/objects)

$(1)_ROUTE_SETTINGS = $$(shell $$($(1)_ROUTE_FLOW) $$(addprefix print-,$$(FLOW_SETTINGS) MIN_CLK_ROUTING_LAYER) \
  | sed -n "s/^\([A-Z_0-9]*\): \(.*\)/\1='\2'/p")

$(1)_ROUTE_LAYOUT = env $$($(1)_ROUTE_SETTINGS) RESULTS_DIR=$$(abspath $$($(1)_ROUTE_RESULTS)) \
  $$(LAYPNR) -no_init -threads $$($(1)_THREADS) -exit

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-route-report $(1)-route-check

$(1)-cts: $$($(1)_ROUTE_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_ROUTE_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_ROUTE_RESULTS)/5_route.odb
$(1)-final: $$($(1)_BUILD)/final/$(1).gds

# CLOCK TREE
$$($(1)_ROUTE_BUILD)/stamps/cts.sha256: $$($(1)_RESULTS)/3_place.odb FORCE
	@$$(call write_stamp,$$@,$$< $$($(1)_RESULTS)/3_place.sdc $$($(1)_SDC) $$($(1)_ROUTE_INPUTS))

$$($(1)_ROUTE_RESULTS)/4_cts.odb: $$($(1)_ROUTE_BUILD)/stamps/cts.sha256
	mkdir -p $$($(1)_ROUTE_RESULTS)
	cp $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc $$($(1)_ROUTE_RESULTS)/
	$$($(1)_ROUTE_FLOW) do-4_1_cts do-4_cts

# GLOBAL AND DETAILED ROUTE
$$($(1)_ROUTE_BUILD)/stamps/grt.sha256: $$($(1)_ROUTE_RESULTS)/4_cts.odb FORCE
	@$$(call write_stamp,$$@,$$< $$($(1)_ROUTE_INPUTS))

$$($(1)_ROUTE_RESULTS)/5_1_grt.odb: $$($(1)_ROUTE_BUILD)/stamps/grt.sha256
	$$($(1)_ROUTE_FLOW) do-5_1_grt

$$($(1)_ROUTE_BUILD)/stamps/route.sha256: $$($(1)_ROUTE_RESULTS)/5_1_grt.odb FORCE
	@$$(call write_stamp,$$@,$$< $$($(1)_ROUTE_INPUTS))

$$($(1)_ROUTE_RESULTS)/5_route.odb: $$($(1)_ROUTE_BUILD)/stamps/route.sha256
	$$($(1)_ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE AND GDS
# The final report writes the database, DEF and netlist, and KLayout merges the GDS. Sign-off reads
# them from the level's final folder, with the scan chains that the stitch wrote.
$$($(1)_ROUTE_BUILD)/stamps/final.sha256: $$($(1)_ROUTE_RESULTS)/5_route.odb FORCE
	@$$(call write_stamp,$$@,$$< $$($(1)_ROUTE_INPUTS) $$($(1)_FINAL_INPUTS))

$$($(1)_BUILD)/final/$(1).gds: $$($(1)_ROUTE_BUILD)/stamps/final.sha256
	$$($(1)_ROUTE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $$(@D)
	cp $$($(1)_ROUTE_RESULTS)/6_final.def $$(@D)/$(1).def
	cp $$($(1)_ROUTE_RESULTS)/6_final.v $$(@D)/$(1).v
	cp $$($(1)_RESULTS)/scan_chains.txt $$(@D)/scan_chains.txt
	cp $$($(1)_ROUTE_RESULTS)/6_final.gds $$@

$$($(1)_ROUTE_RESULTS)/6_final.odb: $$($(1)_BUILD)/final/$(1).gds ;

# ROUTED CHECK
# Fails on a router violation, an unrouted net, or a negative slack at SS or FF that no row of
# signoff/pending lists under LEVEL:slack. One session a corner.
$(1)-route-check: $$($(1)_ROUTE_RESULTS)/6_final.odb
	mkdir -p $$($(1)_ROUTE_BUILD)/reports/check $$($(1)_ROUTE_BUILD)/logs
	@listed=0; for key in $$$$(awk '!/^#/ && NF { print $$$$1 }' signoff/pending); do \
	  [[ "$(1):slack" == $$$$key ]] && listed=1; \
	done; \
	failed=0; for corner in SS FF; do \
	  CHECK_CORNER=$$$$corner CHECK_DB=$$(abspath $$<) CHECK_SDC=$$(abspath $$($(1)_SDC)) \
	    CHECK_LIBS="$$$$(echo $$($(1)_CLOCKS_LIBS) | sed "s/CORNER/$$$$corner/g")" \
	    CHECK_PHYSICAL_CELLS="$$(TIMING_PHYSICAL_CELLS)" \
	    CHECK_DRC_REPORT=$$(abspath $$($(1)_ROUTE_BUILD)/reports/5_route_drc.rpt) \
	    CHECK_OUTPUT=$$(abspath $$($(1)_ROUTE_BUILD)/reports/check/$$$$corner.txt) \
	    $$($(1)_ROUTE_LAYOUT) flow/scripts/check_routed.tcl > $$($(1)_ROUTE_BUILD)/logs/check_routed_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_ROUTE_BUILD)/logs/check_routed_$$$$corner.log; exit 1; }; \
	  report=$$($(1)_ROUTE_BUILD)/reports/check/$$$$corner.txt; \
	  for figure in drc_violations unrouted_nets slack_setup_ps slack_hold_ps; do \
	    grep -q "^$$$$figure " $$$$report || { echo "$(1) $$$$corner: $$$$figure missing"; exit 1; }; \
	  done; \
	  while read -r figure value rest; do \
	    verdict=PASS; \
	    case $$$$figure in \
	      drc_violations|unrouted_nets) [ "$$$$value" = 0 ] || verdict=FAIL ;; \
	      slack_*) if awk "BEGIN { exit !($$$$value < 0) }"; then \
	                 if [ $$$$listed = 1 ]; then verdict="MISS (listed in signoff/pending)"; else verdict=FAIL; fi; fi ;; \
	    esac; \
	    printf '%-5s %-4s %-16s %s %s\n' "$(1)" $$$$corner $$$$figure "$$$$value $$$$rest" "$$$$verdict"; \
	    [ "$$$$verdict" = FAIL ] && failed=1; \
	  done < $$$$report; \
	done; \
	[ $$$$failed = 0 ]

# CLOCK AND SLACK REPORT
# One session a corner, because a session with both loaded mixes their clock latencies.
$(1)-route-report:
	mkdir -p $$($(1)_ROUTE_BUILD)/logs $$($(1)_ROUTE_BUILD)/reports/routed
	@for corner in SS FF; do \
	  echo "report_routed.tcl $$$$corner $$(ROUTE_STAGE)"; \
	  REPORT_CORNER=$$$$corner REPORT_STAGE=$$(ROUTE_STAGE) REPORT_SDC=$$(abspath $$($(1)_SDC)) \
	    REPORT_OUTPUT=$$($(1)_ROUTE_BUILD)/reports/routed \
	    $$($(1)_ROUTE_LAYOUT) flow/scripts/report_routed.tcl > $$($(1)_ROUTE_BUILD)/logs/report_routed_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_ROUTE_BUILD)/logs/report_routed_$$$$corner.log; exit 1; }; \
	  cat $$($(1)_ROUTE_BUILD)/reports/routed/$$(ROUTE_STAGE)_$$$$corner.rpt; \
	done

endef

ROUTE_STAGE ?= 4_cts

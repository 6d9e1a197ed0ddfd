VIEWS_BUILD ?= build/timing/views
VIEWS_LIMIT ?= 10
VIEWS_INSTANCES ?= $(addprefix u_port,0 1 2 3 4 5 6 7)
VIEWS_GROUPS ?= crd {crd_*} sts {sts_*} qw {qw_*} scan_out {scan_out} phase {phase_*} cfg {cfg_*} \
  qf {qf_*} phy {phy_* clk_rx} resets {rst_n rst_rx_n} scan_in {scan_in}
VIEWS_TOP_DB ?= build/cta_top_route/results/6_final.odb
VIEWS_TOP_SPEF ?= build/cta_top_route/results/6_final.spef
VIEWS_PARTITION_SPEF ?= build/cta_port_route/results/6_final.spef
VIEWS_NETLISTS ?= $(TIMING_BUILD)/cta_top/routed.v $(TIMING_BUILD)/cta_port/routed.v

# BOUNDARY TIMING, VIEWS AGAINST FLAT
# The routed top timed through the partition's views, then flat with every copy's own parasitics, one
# session a corner; the two must agree on every boundary group. $(1) is the corner.
define views_session
.PHONY: cta_top-views-$(1)
cta_top-views-$(1): $(TIMING_BUILD)/cta_top/routed.v $(TIMING_BUILD)/cta_port/routed.v
	mkdir -p $$(VIEWS_BUILD)
	@echo "boundary_timing.tcl views $(1)"
	@env $$(cta_top_SETTINGS) BOUNDARY_CORNER=$(1) BOUNDARY_OUTPUT=$$(VIEWS_BUILD)/views_$(1).txt \
	  BOUNDARY_LIBS="$$(TIMING_MACRO_LIBS) $$(PARTITION_VIEWS)/cta_port_$(1).lib" BOUNDARY_DB=$$(VIEWS_TOP_DB) \
	  BOUNDARY_SPEF=$$(VIEWS_TOP_SPEF) BOUNDARY_SDC=constraints/cta_top.func.sdc \
	  BOUNDARY_INSTANCES="$$(VIEWS_INSTANCES)" BOUNDARY_GROUPS="$$(VIEWS_GROUPS)" \
	  $$(TIMING_LAYPNR) flow/scripts/boundary_timing.tcl > $$(VIEWS_BUILD)/views_$(1).log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $$(VIEWS_BUILD)/views_$(1).log | tail -3; exit 1; }
	@echo "boundary_timing.tcl flat $(1)"
	@env $$(cta_top_SETTINGS) BOUNDARY_CORNER=$(1) BOUNDARY_OUTPUT=$$(VIEWS_BUILD)/flat_$(1).txt \
	  BOUNDARY_LIBS="$$(TIMING_MACRO_LIBS)" BOUNDARY_DB= BOUNDARY_TOP=cta_top BOUNDARY_NETLISTS="$$(VIEWS_NETLISTS)" \
	  BOUNDARY_SPEF=$$(VIEWS_TOP_SPEF) \
	  BOUNDARY_BLOCK_SPEFS="$$(foreach instance,$$(VIEWS_INSTANCES),$$(instance) $$(VIEWS_PARTITION_SPEF))" \
	  BOUNDARY_PHYSICAL_CELLS="$$(TIMING_PHYSICAL_CELLS)" BOUNDARY_SDC=constraints/cta_top.func.sdc \
	  BOUNDARY_INSTANCES="$$(VIEWS_INSTANCES)" BOUNDARY_GROUPS="$$(VIEWS_GROUPS)" \
	  $$(TIMING_LAYPNR) flow/scripts/boundary_timing.tcl > $$(VIEWS_BUILD)/flat_$(1).log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $$(VIEWS_BUILD)/flat_$(1).log | tail -3; exit 1; }
	tclsh flow/scripts/compare_boundary.tcl $$(VIEWS_BUILD)/views_$(1).txt $$(VIEWS_BUILD)/flat_$(1).txt \
	  $$(VIEWS_LIMIT) $$(VIEWS_BUILD)/compare_$(1).rpt
endef
$(foreach corner,SS FF,$(eval $(call views_session,$(corner))))

.PHONY: cta_top-views views-cases
cta_top-views:
	@$(MAKE) --no-print-directory -k -j1 cta_top-views-SS cta_top-views-FF

# A flat file whose qw_* setup slack is 11 ps off the views' must fail the comparison.
views-cases:
	mkdir -p $(VIEWS_BUILD)/cases
	@tclsh flow/scripts/compare_boundary.tcl tests/cases/boundary/views.txt tests/cases/boundary/flat_agree.txt \
	  $(VIEWS_LIMIT) $(VIEWS_BUILD)/cases/agree.rpt > $(VIEWS_BUILD)/cases/agree.log 2>&1 \
	  && echo "  tests/cases/boundary/flat_agree.txt agrees, as it should" \
	  || { cat $(VIEWS_BUILD)/cases/agree.log; exit 1; }
	@if tclsh flow/scripts/compare_boundary.tcl tests/cases/boundary/views.txt tests/cases/boundary/flat_off.txt \
	  $(VIEWS_LIMIT) $(VIEWS_BUILD)/cases/off.rpt > $(VIEWS_BUILD)/cases/off.log 2>&1; then \
	  echo "  FAIL: tests/cases/boundary/flat_off.txt agreed"; exit 1; \
	elif grep -q 'BOUNDARY DIFFER' $(VIEWS_BUILD)/cases/off.log; then \
	  echo "  fails as expected: $$(grep -m1 'BOUNDARY DIFFER' $(VIEWS_BUILD)/cases/off.log)"; \
	else cat $(VIEWS_BUILD)/cases/off.log; exit 1; fi

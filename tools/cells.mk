CELLS_BUILD ?= build/cellcount
CELLS_STAGES = placed final

# DATABASES AND UNITS
# A stage's database is only read, never built from here. A unit pattern gathers the cells below
# every instance that it fits; other names go by their first level.
cta_port_CELLS_placed_DB ?= build/cta_port/results/3_place.odb
cta_port_CELLS_final_DB ?= build/cta_port_route/results/6_final.odb
cta_port_CELLS_UNITS ?=
cta_port_CELLS_BLOCKS ?=
cta_top_CELLS_placed_DB ?= build/cta_top/results/3_place.odb
cta_top_CELLS_final_DB ?= build/cta_top_route/results/6_final.odb
cta_top_CELLS_UNITS ?= u_gearbox* u_queue* u_pass_through u_regs.gen_slice*.u_slice u_regs u_clock_gen
cta_top_CELLS_BLOCKS ?= cta_port $(CELLS_BUILD)/cta_port/STAGE.rpt

# The top's session adds the partition's placed logic of the same stage once for each copy.
cta_top_CELLS_FIRST = cta_port

# $(1) is the level and $(2) the stage.
define cell_count_session
.PHONY: $(1)-cell-counts-$(2)
$(1)-cell-counts-$(2): $(if $($(1)_CELLS_FIRST),$($(1)_CELLS_FIRST)-cell-counts-$(2))
	mkdir -p $$(CELLS_BUILD)/$(1)
	@echo "cell_counts.tcl $(1) $(2)"
	@CELLS_DB=$$($(1)_CELLS_$(2)_DB) CELLS_STAGE=$(2) CELLS_UNITS="$$($(1)_CELLS_UNITS)" \
	  CELLS_BLOCKS="$$(subst STAGE,$(2),$$($(1)_CELLS_BLOCKS))" CELLS_OUTPUT=$$(CELLS_BUILD)/$(1)/$(2).rpt \
	  $$(TIMING_LAYPNR) flow/scripts/cell_counts.tcl > $$(CELLS_BUILD)/$(1)/$(2).log 2>&1; \
	status=$$$$?; [ $$$$status = 0 ] && cat $$(CELLS_BUILD)/$(1)/$(2).rpt; \
	[ $$$$status = 0 ] || { grep -E '^(Error|\[ERROR)' $$(CELLS_BUILD)/$(1)/$(2).log | tail -3; exit 1; }
endef

CELLS_LEVELS = cta_port cta_top
$(foreach level,$(CELLS_LEVELS),$(foreach stage,$(CELLS_STAGES),$(eval $(call cell_count_session,$(level),$(stage)))))

.PHONY: $(addsuffix -cell-counts,$(CELLS_LEVELS))
$(foreach level,$(CELLS_LEVELS),$(eval $(level)-cell-counts: $(addprefix $(level)-cell-counts-,$(CELLS_STAGES))))

# BAD INPUTS
# A small database written by tests/cases/cell_counts/write_case.tcl holds one cell of every kind and
# two copies of a block. It has to give the counts of expected.rpt, and has to fail with a cell that
# no rule names, without its database, and without the block's report.
CELLS_CASE = $(CELLS_BUILD)/cases
CELLS_CASE_RUN = CELLS_STAGE=placed CELLS_UNITS="u_unit*" $(TIMING_LAYPNR) flow/scripts/cell_counts.tcl

.PHONY: cell-counts-cases
cell-counts-cases:
	mkdir -p $(CELLS_CASE)
	@CASE_PLATFORM=$(FLOW_HOME)/platforms/asap7 CASE_OUTPUT=$(CELLS_CASE) $(TIMING_LAYPNR) \
	  tests/cases/cell_counts/write_case.tcl > $(CELLS_CASE)/write_case.log 2>&1 \
	  || { tail -5 $(CELLS_CASE)/write_case.log; exit 1; }
	@CELLS_DB=$(CELLS_CASE)/good.odb CELLS_BLOCKS="fakeram_256x64 tests/cases/cell_counts/block.rpt" \
	  CELLS_OUTPUT=$(CELLS_CASE)/good.rpt $(CELLS_CASE_RUN) > $(CELLS_CASE)/good.log 2>&1 \
	  || { echo "FAIL: the good case failed"; grep -E '^(Error|\[ERROR)' $(CELLS_CASE)/good.log; exit 1; }
	@tail -n +3 $(CELLS_CASE)/good.rpt | diff tests/cases/cell_counts/expected.rpt - \
	  || { echo "FAIL: the good case gave other counts"; exit 1; }
	@echo "pass: the good case gives the expected counts"
	@for case in "unclassed.odb||cells can't be classed: mystery_buffer7" \
	  "missing.odb||No database" \
	  "good.odb|fakeram_256x64 $(CELLS_CASE)/missing.rpt|No report"; do \
	  database=$${case%%|*}; rest=$${case#*|}; blocks=$${rest%%|*}; text=$${rest#*|}; \
	  if CELLS_DB=$(CELLS_CASE)/$$database CELLS_BLOCKS="$$blocks" CELLS_OUTPUT=$(CELLS_CASE)/bad.rpt \
	    $(CELLS_CASE_RUN) > $(CELLS_CASE)/bad.log 2>&1; then echo "FAIL: $$database passed"; exit 1; fi; \
	  grep -q "$$text" $(CELLS_CASE)/bad.log || { echo "FAIL: $$database failed without '$$text'"; \
	    tail -3 $(CELLS_CASE)/bad.log; exit 1; }; \
	  echo "pass: $$database fails with '$$text'"; \
	done

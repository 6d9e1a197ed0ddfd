HANDOFF_BUILD ?= build/handoff
HANDOFF_WORK = $(HANDOFF_BUILD)/work
HANDOFF_LEVELS ?= cta_port cta_top
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_THREADS ?= 4
HANDOFF_LAYPNR = $(LAYPNR) -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_BUDGET_SCRIPT ?= /opt/signoff/sdc.tcl
HANDOFF_SIGNOFF ?= build/signoff

# FINAL DATABASES
# The hand-off reads each level's final layout as it stands and never builds it, so a missing input
# fails with the target that makes it. A path may hold the word CORNER.
cta_port_HANDOFF_DB ?= build/cta_port_route/results/6_final.odb
cta_port_HANDOFF_SPEF ?= build/cta_port_route/results/6_final.spef
cta_port_HANDOFF_LIBS ?=
cta_port_HANDOFF_MAKER = make cta_port-final
cta_top_HANDOFF_DB ?= build/cta_top_route/results/6_final.odb
cta_top_HANDOFF_SPEF ?= build/cta_top_route/results/6_final.spef
cta_top_HANDOFF_LIBS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_256x256.lib fakeram_256x64.lib) \
  $(PARTITION_VIEWS)/cta_port_CORNER.lib
cta_top_HANDOFF_MAKER = make cta_port-abstract cta_top-final

handoff_libs = $(sort $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$($(1)_HANDOFF_LIBS))))

# $(1) is the list of files and $(2) the target that builds them.
handoff_need = for file in $(1); do [ -f "$$file" ] || { echo "hand-off: no $$file ($(2) builds it)"; exit 1; }; done

# $(1) is the level.
define handoff_level
.PHONY: $(1)-handoff-sdc $(1)-sdc-check $(1)-handoff-abstract $(1)-handoff

# LAYOUT STAMP
# The hash of the final database, its parasitics and the libraries, file by file, for every step that
# times them. The manifest is written only if they still hold at its end, since the layout is rebuilt
# in the same folders.
$$(HANDOFF_WORK)/stamps/$(1).layout.sha256: FORCE
	@$$(call handoff_need,$$($(1)_HANDOFF_DB) $$($(1)_HANDOFF_SPEF) $$(call handoff_libs,$(1)),$$($(1)_HANDOFF_MAKER))
	@mkdir -p $$(@D); { sha256sum $$($(1)_HANDOFF_DB) $$($(1)_HANDOFF_SPEF) $$(call handoff_libs,$(1)); $$(LAYPNR) --version; } \
	  > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# PARTITION OR TOP ABSTRACT
# As the level's abstract target writes it, from the final database: one corner a session, from the
# functional and layout constraints without the driving cells. The top reads the SRAM and partition
# views beside the kit's cells, so that its arcs run through them.
$$(HANDOFF_WORK)/$(1)/abstract/$(1).sdc: constraints/$(1).func.sdc constraints/$(1).layout.sdc
	mkdir -p $$(@D)
	cat $$^ | grep -v '^set_driving_cell' > $$@

$$(HANDOFF_WORK)/$(1)/abstract/$(1).lef: $$(HANDOFF_WORK)/stamps/$(1).layout.sha256 \
  $$(HANDOFF_WORK)/$(1)/abstract/$(1).sdc flow/scripts/write_abstract.tcl flow/scripts/write_level_abstract.tcl
	mkdir -p $$(HANDOFF_WORK)/logs
	@for corner in $$(HANDOFF_CORNERS); do \
	  echo "write_level_abstract.tcl $(1) $$$$corner"; \
	  env $$($(1)_SETTINGS) ABSTRACT_DB=$$($(1)_HANDOFF_DB) ABSTRACT_CORNER=$$$$corner \
	    ABSTRACT_LIBS="$$($(1)_HANDOFF_LIBS)" ABSTRACT_SDC=$$(HANDOFF_WORK)/$(1)/abstract/$(1).sdc \
	    ABSTRACT_OUTPUT=$$(HANDOFF_WORK)/$(1)/abstract \
	    $$(HANDOFF_LAYPNR) flow/scripts/write_level_abstract.tcl > $$(HANDOFF_WORK)/logs/$(1)_abstract_$$$$corner.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $$(HANDOFF_WORK)/logs/$(1)_abstract_$$$$corner.log | tail -3; exit 1; }; \
	  rm -f $$(HANDOFF_WORK)/$(1)/abstract/$(1)_$$$$corner.spef; \
	done

$(1)-handoff-abstract: $$(HANDOFF_WORK)/$(1)/abstract/$(1).lef

$(1)-handoff-sdc: $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),\
  $$(HANDOFF_BUILD)/$(1)/$(1).$$(mode).$$(corner).sdc))

$(1)-sdc-check:
	@$$(MAKE) --no-print-directory -k -j1 $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CHECK_CORNERS),\
	  $$(HANDOFF_WORK)/sdc_check/$(1).$$(mode).$$(corner).txt))

# HAND-OFF FOLDER
# Sign-off's own netlist, parasitics and database where its run judged this very layout, else the
# flow's. MANIFEST.txt names every view's source and sign-off run.
$(1)-handoff: $(1)-handoff-sdc $(1)-sdc-check $(1)-handoff-abstract
	@$$(call handoff_need,signoff/$(1).toml build/$(1)/final/$(1).v $$($(1)_HANDOFF_DB) $$($(1)_HANDOFF_SPEF),$$($(1)_HANDOFF_MAKER))
	python3 flow/scripts/handoff.py --level $(1) --output $$(HANDOFF_BUILD)/$(1) --signoff $$(HANDOFF_SIGNOFF) \
	  --netlist build/$(1)/final/$(1).v --spef $$($(1)_HANDOFF_SPEF) --database $$($(1)_HANDOFF_DB) \
	  --abstract $$(HANDOFF_WORK)/$(1)/abstract --corners $$(HANDOFF_CORNERS) \
	  --sdc $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),constraints/$(1).$$(mode).sdc=$$(HANDOFF_BUILD)/$(1)/$(1).$$(mode).$$(corner).sdc)) \
	  --checks $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CHECK_CORNERS),$$(HANDOFF_WORK)/sdc_check/$(1).$$(mode).$$(corner).txt)) \
	  --libraries $$(call handoff_libs,$(1)) --stamp $$(HANDOFF_WORK)/stamps/$(1).layout.sha256

endef

# STANDALONE CONSTRAINTS
# Each mode's committed constraints, traced on the final database at one corner and written with every
# mean-arrival reference resolved to a register. $(1) is the level, $(2) the mode and $(3) the corner.
define standalone_sdc_stamp
$$(HANDOFF_WORK)/stamps/$(1).$(2).sdc.sha256: FORCE
	@$$(call write_stamp,$$@,constraints/$(1).$(2).sdc $$(HANDOFF_BUDGET_SCRIPT) flow/scripts/write_standalone_sdc.tcl)
endef

define standalone_sdc
$$(HANDOFF_BUILD)/$(1)/$(1).$(2).$(3).sdc: $$(HANDOFF_WORK)/stamps/$(1).layout.sha256 $$(HANDOFF_WORK)/stamps/$(1).$(2).sdc.sha256
	mkdir -p $$(@D) $$(HANDOFF_WORK)/logs
	@echo "write_standalone_sdc.tcl $(1) $(2) $(3)"
	@env $$($(1)_SETTINGS) STANDALONE_SDC=constraints/$(1).$(2).sdc STANDALONE_CORNER=$(3) \
	  STANDALONE_LIBS="$$($(1)_HANDOFF_LIBS)" STANDALONE_DB=$$($(1)_HANDOFF_DB) STANDALONE_SPEF=$$($(1)_HANDOFF_SPEF) \
	  STANDALONE_OUTPUT=$$@ $$(HANDOFF_LAYPNR) flow/scripts/write_standalone_sdc.tcl \
	  > $$(HANDOFF_WORK)/logs/$(1).$(2).$(3).sdc.log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $$(HANDOFF_WORK)/logs/$(1).$(2).$(3).sdc.log | tail -3; exit 1; }
	@tail -1 $$(HANDOFF_WORK)/logs/$(1).$(2).$(3).sdc.log
endef

# READ-BACK CHECK
# The final database timed once with the committed constraints and once with the standalone ones.
# The worst setup and hold slack of every path group must agree within 0.1 ps, and the endpoints
# of each group in number. $(1) is the level, $(2) the mode, $(3) the corner, $(4) the name of the
# session and $(5) its constraints.
define sdc_slack_session
$$(HANDOFF_WORK)/sdc_check/$(1).$(2).$(3).$(4).txt: $(5) $$(HANDOFF_WORK)/stamps/$(1).layout.sha256 \
  $$(HANDOFF_WORK)/stamps/$(1).$(2).sdc.sha256 flow/scripts/sdc_slack.tcl
	mkdir -p $$(@D) $$(HANDOFF_WORK)/logs
	@echo "sdc_slack.tcl $(1) $(2) $(3) $(4)"
	@env $$($(1)_SETTINGS) SLACK_CORNER=$(3) SLACK_LIBS="$$($(1)_HANDOFF_LIBS)" SLACK_DB=$$($(1)_HANDOFF_DB) \
	  SLACK_SPEF=$$($(1)_HANDOFF_SPEF) SLACK_SDC=$(5) SLACK_OUTPUT=$$@.new \
	  $$(HANDOFF_LAYPNR) flow/scripts/sdc_slack.tcl > $$(HANDOFF_WORK)/logs/$(1).$(2).$(3).$(4).log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $$(HANDOFF_WORK)/logs/$(1).$(2).$(3).$(4).log | tail -3; exit 1; }
	mv $$@.new $$@
endef

define sdc_compare
$$(HANDOFF_WORK)/sdc_check/$(1).$(2).$(3).txt: $$(HANDOFF_WORK)/sdc_check/$(1).$(2).$(3).committed.txt \
  $$(HANDOFF_WORK)/sdc_check/$(1).$(2).$(3).standalone.txt flow/scripts/compare_sdc_slack.tcl
	@tclsh flow/scripts/compare_sdc_slack.tcl $(1).$(2).$(3) $$(word 1,$$^) $$(word 2,$$^) > $$@.new; \
	  status=$$$$?; cat $$@.new; [ $$$$status = 0 ] && mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call standalone_sdc_stamp,$(level),$(mode))) \
    $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call standalone_sdc,$(level),$(mode),$(corner)))) \
    $(foreach corner,$(HANDOFF_CHECK_CORNERS),\
      $(eval $(call sdc_slack_session,$(level),$(mode),$(corner),committed,constraints/$(level).$(mode).sdc)) \
      $(eval $(call sdc_slack_session,$(level),$(mode),$(corner),standalone,$(HANDOFF_BUILD)/$(level)/$(level).$(mode).$(corner).sdc)) \
      $(eval $(call sdc_compare,$(level),$(mode),$(corner))))))

.PHONY: handoff handoff-sdc handoff-sdc-check handoff-sdc-case
.NOTPARALLEL: handoff handoff-sdc handoff-sdc-check $(addsuffix -handoff,$(HANDOFF_LEVELS))

handoff-sdc: $(addsuffix -handoff-sdc,$(HANDOFF_LEVELS))

handoff-sdc-check:
	@$(MAKE) --no-print-directory -k -j1 $(addsuffix -sdc-check,$(HANDOFF_LEVELS))

handoff: $(addsuffix -handoff,$(HANDOFF_LEVELS))

# BAD INPUT
# The partition's standalone constraints at SS without the bound on the paths from clk_rx to
# clk_core must fail the read-back check on that difference.
HANDOFF_CASE = $(HANDOFF_WORK)/cases/cta_port.func.SS
$(eval $(call sdc_slack_session,cta_port,func,SS,no_bound,$(HANDOFF_CASE).sdc))

$(HANDOFF_CASE).sdc: $(HANDOFF_BUILD)/cta_port/cta_port.func.SS.sdc tests/cases/standalone_sdc/drop_exception.tcl
	mkdir -p $(@D)
	tclsh tests/cases/standalone_sdc/drop_exception.tcl $< $@ \
	  'set_max_delay -ignore_clock_latency 320 -from [get_clocks {clk_rx}] -to [get_clocks {clk_core}]'

handoff-sdc-case: $(HANDOFF_WORK)/sdc_check/cta_port.func.SS.committed.txt $(HANDOFF_WORK)/sdc_check/cta_port.func.SS.no_bound.txt
	@if tclsh flow/scripts/compare_sdc_slack.tcl cta_port.func.SS.no_bound $^ > $(HANDOFF_CASE).out; then \
	  cat $(HANDOFF_CASE).out; echo "FAIL: the read-back check passed a standalone file without an exception"; exit 1; fi
	@grep -q "DIFFERS" $(HANDOFF_CASE).out && grep -q "^FAIL cta_port.func.SS.no_bound" $(HANDOFF_CASE).out \
	  || { tail -5 $(HANDOFF_CASE).out; echo "FAIL: the read-back check failed for another reason"; exit 1; }
	@grep "DIFFERS" $(HANDOFF_CASE).out
	@echo "pass: the read-back check fails without the bound from clk_rx to clk_core"

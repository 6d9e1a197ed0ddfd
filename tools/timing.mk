TIMING_BUILD ?= build/timing
TIMING_SIGNOFF ?= build/signoff
TIMING_THREADS ?= 4
TIMING_CORNERS ?= SS FF
TIMING_PHYSICAL_CELLS ?= TAPCELL_* FILLER* DECAP*
TIMING_MACRO_LIBS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_256x256.lib fakeram_256x64.lib)

# A path may hold the word CORNER, which each session replaces with its own corner.
TIMING_LAYPNR = $(LAYPNR) -no_init -threads $(TIMING_THREADS) -exit

# CLOCKS OF ONE LEVEL
# Measured on the level's routed database, one session a corner.
cta_port_CLOCKS_DB ?= build/cta_port_route/results/6_final.odb
cta_port_CLOCKS_SPEF ?= build/cta_port_route/results/6_final.spef
cta_port_CLOCKS_LIBS ?=
cta_port_CLOCKS_TARGETS ?= flow/timing/cta_port.targets
cta_top_CLOCKS_DB ?= build/cta_top_route/results/6_final.odb
cta_top_CLOCKS_SPEF ?= build/cta_top_route/results/6_final.spef
cta_top_CLOCKS_LIBS ?= $(TIMING_MACRO_LIBS) $(PARTITION_VIEWS)/cta_port_CORNER.lib
cta_top_CLOCKS_TARGETS ?= flow/timing/cta_top.targets

# $(1) is the level and $(2) the corner.
define clock_session
.PHONY: $(1)-clocks-$(2)
$(1)-clocks-$(2):
	mkdir -p $$(TIMING_BUILD)/$(1)
	@echo "measure_clocks.tcl $(1) $(2)"
	@env $$($(1)_SETTINGS) MEASURE_CORNER=$(2) MEASURE_DB=$$($(1)_CLOCKS_DB) MEASURE_NETLISTS= \
	  MEASURE_SPEF="$$(subst CORNER,$(2),$$($(1)_CLOCKS_SPEF))" MEASURE_LIBS="$$(subst CORNER,$(2),$$($(1)_CLOCKS_LIBS))" \
	  MEASURE_SDC=$$($(1)_SDC) MEASURE_TARGETS=$$($(1)_CLOCKS_TARGETS) \
	  MEASURE_OUTPUT=$$(TIMING_BUILD)/$(1)/clocks_$(2).rpt \
	  $$(TIMING_LAYPNR) flow/scripts/measure_clocks.tcl > $$(TIMING_BUILD)/$(1)/clocks_$(2).log 2>&1; \
	status=$$$$?; cat $$(TIMING_BUILD)/$(1)/clocks_$(2).rpt 2>/dev/null; \
	[ $$$$status = 0 ] || { grep -E '^(Error|\[ERROR)' $$(TIMING_BUILD)/$(1)/clocks_$(2).log | tail -3; exit 1; }
endef

# The routed database as a netlist, for flat timing before sign-off has written its own.
define routed_netlist
.PHONY: $(1)-routed-netlist
$(1)-routed-netlist: $$(TIMING_BUILD)/$(1)/routed.v
$$(TIMING_BUILD)/$(1)/routed.v: $$($(1)_CLOCKS_DB)
	mkdir -p $$(@D)
	NETLIST_DB=$$< NETLIST_OUTPUT=$$@ $$(TIMING_LAYPNR) flow/scripts/write_netlist.tcl > $$(@D)/routed_netlist.log 2>&1 \
	  || { tail -5 $$(@D)/routed_netlist.log; exit 1; }
endef

# FLAT DESIGNS
# The top with its eight partition copies, from sign-off's output folders.
cta_top_FLAT_LEVEL = cta_top
cta_top_FLAT_TOP ?= cta_top
cta_top_FLAT_NETLISTS ?= $(TIMING_SIGNOFF)/cta_top/layout/final.v $(TIMING_SIGNOFF)/cta_port/layout/final.v
cta_top_FLAT_SPEF ?= $(TIMING_SIGNOFF)/cta_top/parasitics/CORNER.spef
cta_top_FLAT_PARTITIONS ?= $(addprefix u_port,0 1 2 3 4 5 6 7)
cta_top_FLAT_PARTITION_SPEF ?= $(TIMING_SIGNOFF)/cta_port/parasitics/CORNER.spef
cta_top_FLAT_LIBS ?= $(TIMING_MACRO_LIBS)
cta_top_FLAT_MODES ?= func shift
cta_top_FLAT_func_SDC ?= constraints/cta_top.func.sdc
cta_top_FLAT_func_CLASS_CLOCKS ?= clk_core clk_half clk_qtr
cta_top_FLAT_func_PHY ?= phy_p0_* clk_rx0 phy_p3_* clk_rx3 phy_p7_* clk_rx7
cta_top_FLAT_shift_SDC ?= constraints/cta_top.shift.sdc
cta_top_FLAT_shift_CLASS_CLOCKS ?= clk_core
cta_top_FLAT_shift_PHY ?=
cta_top_FLAT_ALLOWED ?= flow/timing/cta_top.allowed
cta_top_FLAT_TARGETS ?= flow/timing/hierarchy.targets

# The partition alone.
cta_port_FLAT_LEVEL = cta_port
cta_port_FLAT_TOP ?= cta_port
cta_port_FLAT_NETLISTS ?= $(TIMING_SIGNOFF)/cta_port/layout/final.v
cta_port_FLAT_SPEF ?= $(TIMING_SIGNOFF)/cta_port/parasitics/CORNER.spef
cta_port_FLAT_PARTITIONS ?=
cta_port_FLAT_LIBS ?=
cta_port_FLAT_MODES ?= func shift
cta_port_FLAT_func_SDC ?= constraints/cta_port.func.sdc
cta_port_FLAT_func_CLASS_CLOCKS ?= clk_core
cta_port_FLAT_func_PHY ?= phy_* clk_rx
cta_port_FLAT_shift_SDC ?= constraints/cta_port.shift.sdc
cta_port_FLAT_shift_CLASS_CLOCKS ?= clk_core
cta_port_FLAT_shift_PHY ?=
cta_port_FLAT_ALLOWED ?= flow/timing/cta_port.allowed

# A small top with two copies of one block, written by a script, so that parasitics read below an
# instance are seen to count.
TIMING_CASE = $(TIMING_BUILD)/two_level/case
two_level_FLAT_LEVEL = cta_port
two_level_FLAT_TOP = small_top
two_level_FLAT_NETLISTS = $(TIMING_CASE)/small_block.v $(TIMING_CASE)/small_top.v
two_level_FLAT_SPEF = $(TIMING_CASE)/small_top.spef
two_level_FLAT_PARTITIONS ?= u_block0 u_block1
two_level_FLAT_PARTITION_SPEF = $(TIMING_CASE)/small_block.spef
two_level_FLAT_LIBS =
two_level_FLAT_MODES = func
two_level_FLAT_func_SDC = tests/cases/two_level/small_top.func.sdc
two_level_FLAT_func_CLASS_CLOCKS = clk_core clk_half
two_level_FLAT_func_PHY = phy_p0_* clk_rx0 phy_p1_* clk_rx1
two_level_FLAT_ALLOWED ?= tests/cases/two_level/small.allowed
two_level_FLAT_TARGETS ?= tests/cases/two_level/small.targets
two_level_FLAT_INPUTS = $(TIMING_CASE)/small_top.v

$(TIMING_CASE)/small_top.v: tests/cases/two_level/write_case.tcl
	tclsh $< $(@D)

# The netlists, the top's SPEF and each partition copy's SPEF below its instance, in the settings of
# the level whose libraries serve. $(1) is the subject and $(2) the corner.
flat_design = env $($($(1)_FLAT_LEVEL)_SETTINGS) \
  $(3)_TOP=$($(1)_FLAT_TOP) $(3)_NETLISTS="$($(1)_FLAT_NETLISTS)" \
  $(3)_SPEF="$(subst CORNER,$(2),$($(1)_FLAT_SPEF))" \
  $(3)_BLOCK_SPEFS="$(foreach instance,$($(1)_FLAT_PARTITIONS),$(instance) $(subst CORNER,$(2),$($(1)_FLAT_PARTITION_SPEF)))" \
  $(3)_LIBS="$(subst CORNER,$(2),$($(1)_FLAT_LIBS))" $(3)_PHYSICAL_CELLS="$(TIMING_PHYSICAL_CELLS)" $(3)_CORNER=$(2)

# $(1) is the subject, $(2) the mode and $(3) the corner.
define flat_timing_session
.PHONY: $(1)-flat-timing-$(2)-$(3)
$(1)-flat-timing-$(2)-$(3): $$($(1)_FLAT_INPUTS)
	mkdir -p $$(TIMING_BUILD)/$(1)
	@echo "flat_timing.tcl $(1) $(2) $(3)"
	@$$(call flat_design,$(1),$(3),FLAT) FLAT_MODE=$(2) FLAT_SDC=$$($(1)_FLAT_$(2)_SDC) \
	  FLAT_CLASS_CLOCKS="$$($(1)_FLAT_$(2)_CLASS_CLOCKS)" FLAT_PHY="$$($(1)_FLAT_$(2)_PHY)" \
	  FLAT_ALLOWED=$$($(1)_FLAT_ALLOWED) FLAT_OUTPUT=$$(TIMING_BUILD)/$(1) \
	  $$(TIMING_LAYPNR) flow/scripts/flat_timing.tcl > $$(TIMING_BUILD)/$(1)/flat_$(2)_$(3).log 2>&1; \
	status=$$$$?; cat $$(TIMING_BUILD)/$(1)/flat_$(2)_$(3).rpt 2>/dev/null; \
	[ $$$$status = 0 ] || { grep -E '^(Error|\[ERROR)' $$(TIMING_BUILD)/$(1)/flat_$(2)_$(3).log | tail -3; exit 1; }
endef

# Clock arrival across the hierarchy, in the functional mode. $(1) is the subject and $(2) the corner.
define flat_clock_session
.PHONY: $(1)-flat-clocks-$(2)
$(1)-flat-clocks-$(2): $$($(1)_FLAT_INPUTS)
	mkdir -p $$(TIMING_BUILD)/$(1)
	@echo "measure_clocks.tcl $(1) flat $(2)"
	@$$(call flat_design,$(1),$(2),MEASURE) MEASURE_DB= MEASURE_SDC=$$($(1)_FLAT_func_SDC) \
	  MEASURE_TARGETS=$$($(1)_FLAT_TARGETS) MEASURE_OUTPUT=$$(TIMING_BUILD)/$(1)/flat_clocks_$(2).rpt \
	  $$(TIMING_LAYPNR) flow/scripts/measure_clocks.tcl > $$(TIMING_BUILD)/$(1)/flat_clocks_$(2).log 2>&1; \
	status=$$$$?; cat $$(TIMING_BUILD)/$(1)/flat_clocks_$(2).rpt 2>/dev/null; \
	[ $$$$status = 0 ] || { grep -E '^(Error|\[ERROR)' $$(TIMING_BUILD)/$(1)/flat_clocks_$(2).log | tail -3; exit 1; }
endef

# SESSIONS AND THEIR GROUPS
# A group runs every session, even after one has failed, and fails if any did.
TIMING_LEVELS = cta_port cta_top
TIMING_FLAT = cta_top cta_port two_level
TIMING_FLAT_CLOCKS = cta_top two_level

$(foreach level,$(TIMING_LEVELS),$(eval $(call routed_netlist,$(level))) \
  $(foreach corner,$(TIMING_CORNERS),$(eval $(call clock_session,$(level),$(corner)))))
$(foreach subject,$(TIMING_FLAT),$(foreach mode,$($(subject)_FLAT_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call flat_timing_session,$(subject),$(mode),$(corner))))))
$(foreach subject,$(TIMING_FLAT_CLOCKS),$(foreach corner,$(TIMING_CORNERS),$(eval $(call flat_clock_session,$(subject),$(corner)))))

.PHONY: $(addsuffix -clocks,$(TIMING_LEVELS)) $(addsuffix -flat-timing,$(TIMING_FLAT)) \
  $(addsuffix -flat-clocks,$(TIMING_FLAT_CLOCKS))

$(addsuffix -clocks,$(TIMING_LEVELS)): %-clocks:
	@$(MAKE) --no-print-directory -k -j1 $(foreach corner,$(TIMING_CORNERS),$*-clocks-$(corner))

$(addsuffix -flat-timing,$(TIMING_FLAT)): %-flat-timing:
	@$(MAKE) --no-print-directory -k -j1 \
	  $(foreach mode,$($*_FLAT_MODES),$(foreach corner,$(TIMING_CORNERS),$*-flat-timing-$(mode)-$(corner)))

$(addsuffix -flat-clocks,$(TIMING_FLAT_CLOCKS)): %-flat-clocks:
	@$(MAKE) --no-print-directory -k -j1 $(foreach corner,$(TIMING_CORNERS),$*-flat-clocks-$(corner))

# BAD INPUTS
# Each has to fail with its own message: the small two-level case with no miss allowed, and the routed
# partition's clocks against limits cut below its figures (tests/cases/clocks/).
.PHONY: timing-cases
timing-cases:
	mkdir -p $(TIMING_BUILD)/cases
	@if $(MAKE) --no-print-directory two_level-flat-timing-func-SS two_level_FLAT_ALLOWED=tests/cases/two_level/none.allowed \
	  > $(TIMING_BUILD)/cases/none_allowed.out 2>&1; then echo "FAIL: the two-level case passed with no miss allowed"; exit 1; fi
	@grep -q "negative slack not allowed at 3 endpoints" $(TIMING_BUILD)/cases/none_allowed.out \
	  || { echo "FAIL: the two-level case failed for another reason"; tail -5 $(TIMING_BUILD)/cases/none_allowed.out; exit 1; }
	@echo "pass: the two-level case fails with no miss allowed"
	@if $(MAKE) --no-print-directory cta_port-clocks-SS cta_port_CLOCKS_TARGETS=tests/cases/clocks/cta_port_tight.targets \
	  TIMING_BUILD=$(TIMING_BUILD)/cases > $(TIMING_BUILD)/cases/tight_targets.out 2>&1; then \
	  echo "FAIL: the partition's clocks passed limits cut below its figures"; exit 1; fi
	@for text in "skew of clk_core in cta_port" "skew of clk_rx in cta_port" "insertion of clk_core in cta_port" \
	  "port_skew of clk_core in cta_port" "skew of clk_half was not measured"; do \
	  grep -q "$$text" $(TIMING_BUILD)/cases/tight_targets.out || { echo "FAIL: no '$$text'"; exit 1; }; \
	done
	@echo "pass: the partition's clocks fail limits cut below its figures"

# CLOCK PAIRS
# Paths between the synchronous clocks across the hierarchy, grouped by unit, one session a corner. The
# group target needs a finished report of each corner of CLOCK_PAIRS_CORNERS, copies them to the
# subject's record folder, if it has one, and fails unless each of them passed.
CLOCK_PAIRS_BUILD ?= $(TIMING_BUILD)/clock_pairs
CLOCK_PAIRS_CORNERS = SS FF
CLOCK_PAIRS_SUBJECTS = cta_top two_level
cta_top_PAIRS ?= flow/timing/cta_top.pairs
cta_top_PAIRS_SDC ?= $(cta_top_FLAT_func_SDC)
cta_top_PAIRS_RECORD ?= runs/clock_pairs
two_level_PAIRS ?= tests/cases/clock_pairs/small.pairs
two_level_PAIRS_SDC ?= $(two_level_FLAT_func_SDC)
two_level_PAIRS_RECORD ?=

# $(1) is the subject and $(2) the corner.
define clock_pairs_session
.PHONY: $(1)-clock-pairs-$(2)
$(1)-clock-pairs-$(2): $$($(1)_FLAT_INPUTS)
	mkdir -p $$(CLOCK_PAIRS_BUILD)
	@echo "clock_pairs.tcl $(1) $(2)"
	@$$(call flat_design,$(1),$(2),PAIRS) PAIRS_SDC=$$($(1)_PAIRS_SDC) PAIRS_CLOCKS="$$($(1)_FLAT_func_CLASS_CLOCKS)" \
	  PAIRS_GROUPS=$$($(1)_PAIRS) PAIRS_TARGET=$$(or $$(CLOCK_PAIRS_TARGET),$$@) \
	  PAIRS_COMMIT="$$$$(git rev-parse --short HEAD 2>/dev/null)$$$$(git status --porcelain -- $$($(1)_PAIRS_SDC) $$($(1)_PAIRS) \
	  flow/scripts/clock_pairs.tcl 2>/dev/null | grep -q . && echo ' with local changes to the constraints, groups or script')" \
	  PAIRS_OUTPUT=$$(CLOCK_PAIRS_BUILD)/$(1)_$(2).rpt \
	  $$(TIMING_LAYPNR) flow/scripts/clock_pairs.tcl > $$(CLOCK_PAIRS_BUILD)/$(1)_$(2).log 2>&1; \
	status=$$$$?; sed -n '/^Clock pairs/,/^$$$$/p;/^FAIL/,$$$$p;/^PASS/p' $$(CLOCK_PAIRS_BUILD)/$(1)_$(2).rpt 2>/dev/null; \
	[ $$$$status = 0 ] || { grep -E '^(Error|\[ERROR)' $$(CLOCK_PAIRS_BUILD)/$(1)_$(2).log | tail -3; exit 1; }
endef

$(foreach subject,$(CLOCK_PAIRS_SUBJECTS),$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call clock_pairs_session,$(subject),$(corner)))))

.PHONY: $(addsuffix -clock-pairs,$(CLOCK_PAIRS_SUBJECTS))
$(addsuffix -clock-pairs,$(CLOCK_PAIRS_SUBJECTS)): %-clock-pairs:
	rm -f $(foreach corner,$(sort $(CLOCK_PAIRS_CORNERS) $(TIMING_CORNERS)),$(CLOCK_PAIRS_BUILD)/$*_$(corner).rpt)
	-@$(MAKE) --no-print-directory -k -j1 CLOCK_PAIRS_TARGET=$@ $(foreach corner,$(TIMING_CORNERS),$*-clock-pairs-$(corner))
	@finished=1; passed=1; \
	for corner in $(CLOCK_PAIRS_CORNERS); do \
	  report=$(CLOCK_PAIRS_BUILD)/$*_$$corner.rpt; \
	  if [ ! -f $$report ]; then echo "FAIL: no clock pairs report of $* at $$corner"; finished=0; \
	  elif ! grep -qE '^(PASS$$|FAIL: )' $$report; then echo "FAIL: the clock pairs session of $* at $$corner did not finish"; finished=0; \
	  elif [ "$$(tail -1 $$report)" != PASS ]; then echo "FAIL: the clock pairs report of $* at $$corner did not pass"; passed=0; fi; \
	done; \
	[ $$finished = 1 ] || exit 1; \
	if [ -n "$($*_PAIRS_RECORD)" ]; then \
	  mkdir -p $($*_PAIRS_RECORD); \
	  for corner in $(CLOCK_PAIRS_CORNERS); do cp $(CLOCK_PAIRS_BUILD)/$*_$$corner.rpt $($*_PAIRS_RECORD)/; done; \
	  echo "reports of $(CLOCK_PAIRS_CORNERS) copied to $($*_PAIRS_RECORD)"; \
	fi; \
	[ $$passed = 1 ]

# BAD INPUTS OF THE CLOCK PAIRS
# On the small two-level case. Each bad input has to fail with its own message, and the documented
# multicycle has to pass and be named.
CLOCK_PAIRS_CASES = $(CLOCK_PAIRS_BUILD)/cases
CLOCK_PAIRS_CASE = $(MAKE) --no-print-directory TIMING_BUILD=$(CLOCK_PAIRS_CASES) \
  CLOCK_PAIRS_BUILD=$(CLOCK_PAIRS_CASES)/clock_pairs

# $(1) is the case, $(2) the make arguments and $(3) the message it has to fail with.
define clock_pairs_bad_input
	@if $(CLOCK_PAIRS_CASE) $(2) > $(CLOCK_PAIRS_CASES)/$(1).out 2>&1; then \
	  echo "FAIL: the clock pairs case $(1) passed"; exit 1; fi
	@grep -qF "$(strip $(3))" $(CLOCK_PAIRS_CASES)/$(1).out \
	  || { echo "FAIL: the clock pairs case $(1) failed for another reason"; tail -5 $(CLOCK_PAIRS_CASES)/$(1).out; exit 1; }
	@echo "pass: the clock pairs case $(1) fails with '$(strip $(3))'"
endef

.PHONY: clock-pairs-cases
clock-pairs-cases:
	mkdir -p $(CLOCK_PAIRS_CASES)
	@$(CLOCK_PAIRS_CASE) two_level-clock-pairs-SS two_level_PAIRS_SDC=tests/cases/clock_pairs/documented.sdc \
	  > $(CLOCK_PAIRS_CASES)/documented.out 2>&1 \
	  || { echo "FAIL: the documented multicycle of the clock pairs cases failed"; tail -5 $(CLOCK_PAIRS_CASES)/documented.out; exit 1; }
	@grep -q "shown by half_capture_held (tests/cases/clock_pairs/small_enable.sv)" \
	  $(CLOCK_PAIRS_CASES)/clock_pairs/two_level_SS.rpt \
	  || { echo "FAIL: the documented multicycle is not named in the report"; exit 1; }
	@echo "pass: the documented multicycle passes and is named"
	$(call clock_pairs_bad_input,no_block,two_level-clock-pairs-SS two_level_PAIRS_SDC=tests/cases/clock_pairs/no_block.sdc,\
	  set_multicycle_path at tests/cases/clock_pairs/no_block.sdc:3: no comment block above it)
	$(call clock_pairs_bad_input,no_assertion,two_level-clock-pairs-SS two_level_PAIRS_SDC=tests/cases/clock_pairs/no_assertion.sdc,\
	  no assertion half_capture_stable in tests/cases/clock_pairs/small_enable.sv)
	$(call clock_pairs_bad_input,relaxed,two_level-clock-pairs-SS two_level_PAIRS_SDC=tests/cases/clock_pairs/relaxed.sdc,\
	  is timed by a path delay bound)
	$(call clock_pairs_bad_input,empty_group,two_level-clock-pairs-SS two_level_PAIRS=tests/cases/clock_pairs/empty_group.pairs,\
	  expected group clk_half rise clk_core rise u_block0 top has no paths)
	$(call clock_pairs_bad_input,unlisted,two_level-clock-pairs-SS two_level_PAIRS=tests/cases/clock_pairs/unlisted.pairs,\
	  group clk_half rise clk_core rise top top has paths and is not listed)
	$(call clock_pairs_bad_input,one_corner,two_level-clock-pairs TIMING_CORNERS=SS,\
	  no clock pairs report of two_level at FF)
	$(call clock_pairs_bad_input,no_parasitics,two_level-clock-pairs-SS two_level_FLAT_PARTITION_SPEF=tests/cases/clock_pairs/none.spef,\
	  no such file tests/cases/clock_pairs/none.spef)

timing-cases: clock-pairs-cases

POPPY ?= poppy
VERILATOR ?= verilator
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 3
POPPY_RUN = $(POPPY) sim --seed 1 --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  --cache $(CHECKS_BUILD)/poppy_cache

ASAP7_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SRAM_MODELS = tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv

.PHONY: checks divider-phase divider-phase-verilator divider-phase-cases divider-phase-netlist \
  divider-phase-netlist-cases reset-x reset-x-cases reset-x-netlist reset-release reset-release-cases \
  async-flops async-flops-cases scan-shift scan-shift-sample scan-shift-cases

checks: divider-phase divider-phase-verilator divider-phase-cases divider-phase-netlist divider-phase-netlist-cases \
  reset-x reset-x-cases reset-release reset-release-cases async-flops async-flops-cases scan-shift-sample \
  scan-shift-cases

# VERDICTS
# A run passes only with exit code 0 and its pass line. A case passes only when its run fails with
# the expected message.
define expect_pass
if [ $$code -eq 0 ] && grep -q '$(2)' $(1); then \
  echo "  $$(grep -m1 '$(2)' $(1))"; \
else \
  echo "  FAIL, exit $$code: $(1)"; grep -E 'FAIL|ERROR|Error|error' $(1) | head -8; failed=$$((failed + 1)); \
fi
endef

define expect_failure
if [ $$code -eq 0 ]; then \
  echo "  FAIL: $(1) passed, but its case must fail"; failed=$$((failed + 1)); \
elif ! grep -q -- "$(2)" $(1); then \
  echo "  FAIL: $(1) failed without '$(2)'"; tail -5 $(1); failed=$$((failed + 1)); \
else \
  echo "  fails as expected: $$(grep -m1 -- "$(2)" $(1) | cut -c1-200)"; \
fi
endef

# NETLISTS
# $(call regular_netlists,FOLDER,NETLISTS,CHECK): each netlist copied into FOLDER with every threshold
# voltage on the kit's regular cells, whose models are the only ones the platform has
define regular_netlists
for file in $(2) $(ASAP7_CELL_MODELS); do \
  [ -f $$file ] || { echo "$(3) FAIL: no $$file"; exit 1; }; \
done; \
[ -n "$(ASAP7_CELL_MODELS)" ] || { echo "$(3) FAIL: no cell models under FLOW_HOME"; exit 1; }; \
for file in $(2); do \
  sed -E 's/(_ASAP7_75t_)S?L([[:space:]])/\1R\2/g' $$file > $(1)/$$(basename $$file); \
done
endef

# DIVIDER PHASE
# The generated clocks of both modes' constraints, against the RTL of the clock generator
DIVIDER_BUILD = $(CHECKS_BUILD)/divider_phase
DIVIDER_SDC = constraints/cta_top.func.sdc constraints/cta_top.shift.sdc
DIVIDER_FILES = tests/divider_phase/divider_phase_tb.sv rtl/cta_clock_gen.sv rtl/cta_clock_mux.sv \
  rtl/cta_reset_sync.sv tb/models/AO22x2_ASAP7_75t_R.sv tb/models/INVx2_ASAP7_75t_R.sv
DIVIDER_CASES = 'qtr_edges_late|clk_qtr is 1 after clk_core edge 0' 'duty_cycle|option -duty_cycle is not handled'

divider-phase:
	@rm -rf $(DIVIDER_BUILD)/modes && mkdir -p $(DIVIDER_BUILD)/modes
	tclsh tests/divider_phase/sdc_clocks.tcl $(DIVIDER_BUILD)/modes $(DIVIDER_SDC)
	@failed=0; for sdc in $(DIVIDER_SDC); do \
	  mode=$$(basename $$sdc .sdc); log=$(DIVIDER_BUILD)/modes/$$mode/poppy.log; \
	  $(POPPY_RUN) -I$(DIVIDER_BUILD)/modes/$$mode $(DIVIDER_FILES) --top divider_phase_tb > $$log 2>&1; code=$$?; \
	  $(call expect_pass,$$log,^DIVIDER PHASE PASS); \
	done; [ $$failed -eq 0 ]

divider-phase-verilator:
	@rm -rf $(DIVIDER_BUILD)/verilator && mkdir -p $(DIVIDER_BUILD)/verilator
	tclsh tests/divider_phase/sdc_clocks.tcl $(DIVIDER_BUILD)/verilator $(DIVIDER_SDC)
	@failed=0; for sdc in $(DIVIDER_SDC); do \
	  mode=$$(basename $$sdc .sdc); folder=$(DIVIDER_BUILD)/verilator/$$mode; \
	  $(VERILATOR) --binary --timing -j $(CHECKS_THREADS) -Wno-fatal -Wno-lint -Wno-style -I$$folder \
	    --Mdir $$folder/obj --top-module divider_phase_tb -o divider_phase_tb $(DIVIDER_FILES) \
	    > $$folder/build.log 2>&1 && $$folder/obj/divider_phase_tb > $$folder/run.log 2>&1; code=$$?; \
	  [ -f $$folder/run.log ] || cp $$folder/build.log $$folder/run.log; \
	  $(call expect_pass,$$folder/run.log,^DIVIDER PHASE PASS); \
	done; [ $$failed -eq 0 ]

divider-phase-cases:
	@rm -rf $(DIVIDER_BUILD)/cases && mkdir -p $(DIVIDER_BUILD)/cases
	@failed=0; for pair in $(DIVIDER_CASES); do \
	  case=$${pair%%|*}; message=$${pair#*|}; log=$(DIVIDER_BUILD)/cases/$$case.log; \
	  { tclsh tests/divider_phase/sdc_clocks.tcl $(DIVIDER_BUILD)/cases tests/cases/divider_phase/$$case.sdc && \
	    $(POPPY_RUN) -I$(DIVIDER_BUILD)/cases/$$case $(DIVIDER_FILES) --top divider_phase_tb; } > $$log 2>&1; code=$$?; \
	  echo "tests/cases/divider_phase/$$case.sdc"; \
	  $(call expect_failure,$$log,$$message); \
	done; \
	case=quarter_from_one; log=$(DIVIDER_BUILD)/cases/$$case.log; \
	{ tclsh tests/divider_phase/sdc_clocks.tcl $(DIVIDER_BUILD)/cases/$$case constraints/cta_top.func.sdc && \
	  $(POPPY_RUN) -I$(DIVIDER_BUILD)/cases/$$case/cta_top.func tests/cases/divider_phase/$$case.sv \
	    $(filter-out rtl/cta_clock_gen.sv,$(DIVIDER_FILES)) --top divider_phase_tb; } > $$log 2>&1; code=$$?; \
	echo "tests/cases/divider_phase/$$case.sv"; \
	$(call expect_failure,$$log,clk_qtr first rises 2 core cycles after the anchor (edge R+3)); \
	[ $$failed -eq 0 ]

# The top's netlist, every threshold voltage on the kit's regular cell models. The partitions run as
# RTL, since only the clock generator is judged.
DIVIDER_NETLIST ?= build/cta_top/final/cta_top.v
DIVIDER_NETLIST_FILES = tests/divider_phase/divider_phase_tb.sv $(filter-out rtl/cta_top.sv,$(sort $(wildcard rtl/*.sv))) \
  $(ASAP7_CELL_MODELS) $(SRAM_MODELS)

divider-phase-netlist:
	@rm -rf $(DIVIDER_BUILD)/netlist && mkdir -p $(DIVIDER_BUILD)/netlist
	@$(call regular_netlists,$(DIVIDER_BUILD)/netlist,$(DIVIDER_NETLIST),DIVIDER PHASE)
	tclsh tests/divider_phase/sdc_clocks.tcl -netlist $(DIVIDER_BUILD)/netlist/$(notdir $(DIVIDER_NETLIST)) -instance u_top \
	  $(DIVIDER_BUILD)/netlist $(DIVIDER_SDC)
	@failed=0; for sdc in $(DIVIDER_SDC); do \
	  mode=$$(basename $$sdc .sdc); log=$(DIVIDER_BUILD)/netlist/$$mode/poppy.log; \
	  $(POPPY_RUN) -nospecify -DNETLIST -I$(DIVIDER_BUILD)/netlist/$$mode $(DIVIDER_BUILD)/netlist/$(notdir $(DIVIDER_NETLIST)) \
	    $(DIVIDER_NETLIST_FILES) --top divider_phase_tb > $$log 2>&1; code=$$?; \
	  $(call expect_pass,$$log,^DIVIDER PHASE PASS); \
	done; [ $$failed -eq 0 ]

# The half clock mux fed from the divider register's QN, as if the divide-by-2 started from 1
divider-phase-netlist-cases:
	@rm -rf $(DIVIDER_BUILD)/netlist_cases && mkdir -p $(DIVIDER_BUILD)/netlist_cases
	@$(call regular_netlists,$(DIVIDER_BUILD)/netlist_cases,$(DIVIDER_NETLIST),DIVIDER PHASE)
	@failed=0; folder=$(DIVIDER_BUILD)/netlist_cases; log=$$folder/half_divider_inverted.log; \
	{ tclsh tests/cases/divider_phase/invert_half_divider.tcl $$folder/$(notdir $(DIVIDER_NETLIST)) $$folder/inverted.v && \
	  tclsh tests/divider_phase/sdc_clocks.tcl -netlist $$folder/inverted.v -instance u_top $$folder constraints/cta_top.func.sdc && \
	  $(POPPY_RUN) -nospecify -DNETLIST -I$$folder/cta_top.func $$folder/inverted.v $(DIVIDER_NETLIST_FILES) \
	    --top divider_phase_tb; } > $$log 2>&1; code=$$?; \
	echo "$(DIVIDER_NETLIST) with u_clock_gen.u_half_clock_mux on the divider's QN"; \
	$(call expect_failure,$$log,clk_half first rises 1 core cycles after the anchor (edge R+2)); \
	[ $$failed -eq 0 ]

# FOUR-STATE RESET
# The top from unknown state, reset as the interface specifies, with idle inputs. No aligner locks on the
# idle PHY, so no port advertises; a credit counter that does not wait for the lock after rst_n fails.
RESET_X_BUILD = $(CHECKS_BUILD)/reset_x
RESET_X_FILES = tests/reset_x/reset_x_tb.sv $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.sv))
RESET_X_CASES = 'arvalid_unknown|s_axi_arready is unknown' 'no_block_reset|valid is unknown before rst_n is released'
RESET_X_NETLISTS ?= build/cta_top/synth/cta_top.v build/cta_port/synth/cta_port.v

reset-x:
	@mkdir -p $(RESET_X_BUILD)
	@failed=0; log=$(RESET_X_BUILD)/rtl.log; \
	$(POPPY_RUN) $(RESET_X_FILES) --top reset_x_tb > $$log 2>&1; code=$$?; \
	$(call expect_pass,$$log,^RESET X PASS); \
	[ $$failed -eq 0 ]

reset-x-cases:
	@mkdir -p $(RESET_X_BUILD)
	@failed=0; for pair in $(RESET_X_CASES); do \
	  case=$${pair%%|*}; message=$${pair#*|}; log=$(RESET_X_BUILD)/$$case.log; \
	  $(POPPY_RUN) $(RESET_X_FILES) --top reset_x_tb -f tests/cases/reset_x/$$case.f > $$log 2>&1; code=$$?; \
	  echo "tests/cases/reset_x/$$case.f"; \
	  $(call expect_failure,$$log,$$message); \
	done; \
	log=$(RESET_X_BUILD)/early_advertisement.log; variant=$(RESET_X_BUILD)/early_advertisement.sv; \
	sed -f tests/cases/reset_x/early_advertisement.sed rtl/cta_credit_counter.sv > $$variant; \
	if cmp -s $$variant rtl/cta_credit_counter.sv; then echo "early_advertisement.sed changed nothing"; exit 1; fi; \
	files=$$(printf '%s\n' $(RESET_X_FILES) | grep -v '^rtl/cta_credit_counter.sv$$'); \
	$(POPPY_RUN) $$files $$variant --top reset_x_tb > $$log 2>&1; code=$$?; \
	echo "rtl/cta_credit_counter.sv edited by tests/cases/reset_x/early_advertisement.sed"; \
	$(call expect_failure,$$log,port 0 initial credit advertisement 19 core cycles after rst_n released); \
	[ $$failed -eq 0 ]

# The same bench on netlists, every threshold voltage on the kit's regular cell models
reset-x-netlist:
	@rm -rf $(RESET_X_BUILD)/netlist && mkdir -p $(RESET_X_BUILD)/netlist
	@$(call regular_netlists,$(RESET_X_BUILD)/netlist,$(RESET_X_NETLISTS),RESET X)
	@failed=0; log=$(RESET_X_BUILD)/netlist/poppy.log; \
	$(POPPY_RUN) -nospecify tests/reset_x/reset_x_tb.sv $(addprefix $(RESET_X_BUILD)/netlist/,$(notdir $(RESET_X_NETLISTS))) \
	  $(ASAP7_CELL_MODELS) $(SRAM_MODELS) --top reset_x_tb > $$log 2>&1; code=$$?; \
	$(call expect_pass,$$log,^RESET X PASS); \
	[ $$failed -eq 0 ]

# FIRST CYCLE AFTER A RESET
# The bench's reset runs on the RTL, with checks bound inside each partition: a beat offered in the
# first clk_rx cycle after the write-side release is written, and the initial advertisement leaves in
# the first core cycle after the port reset ends, or after the aligner's lock until the port has
# advertised once since rst_n. The link partners send null flits while they wait for crd_init, so
# every run must offer such a beat (+first_beat).
RELEASE_BUILD = $(CHECKS_BUILD)/reset_release
RELEASE_FILES = model/cta_ref_pkg.sv tb/cta_partner_pkg.sv $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.sv)) \
  tb/cta_tb.sv tests/reset_x/release_checks.sv
RELEASE_RUNS = 'port_reset|+first_beat' 'hunt|+first_beat' 'block_reset|+first_beat'
RELEASE_CASES = 'late_write_side|cta_rx_fifo|was not written' \
  'late_advertisement|cta_credit_counter|no initial advertisement in the first core cycle'

reset-release:
	@rm -rf $(RELEASE_BUILD)/runs && mkdir -p $(RELEASE_BUILD)/runs
	@failed=0; for pair in $(RELEASE_RUNS); do \
	  run=$${pair%%|*}; options=$${pair#*|}; log=$(RELEASE_BUILD)/runs/$$run.log; \
	  $(POPPY_RUN) $(RELEASE_FILES) --top cta_tb +test=$$run $$options > $$log 2>&1; code=$$?; \
	  grep -q '^BENCH PASS' $$log || code=1; \
	  echo "+test=$$run $$options"; \
	  $(call expect_pass,$$log,^RELEASE CHECKS PASS); \
	done; [ $$failed -eq 0 ]

# A receive FIFO that opens one clk_rx cycle late, and a credit counter that advertises one core cycle
# late, each in the port_reset run. The workload run over links of 64 cycles offers no beat in a first
# cycle, since its only write-side releases come before the first beat arrives, so it fails when one
# is asked for.
reset-release-cases:
	@rm -rf $(RELEASE_BUILD)/cases && mkdir -p $(RELEASE_BUILD)/cases
	@failed=0; for triple in $(RELEASE_CASES); do \
	  case=$${triple%%|*}; rest=$${triple#*|}; module=$${rest%%|*}; message=$${rest#*|}; \
	  log=$(RELEASE_BUILD)/cases/$$case.log; \
	  files=$$(printf '%s\n' $(RELEASE_FILES) | grep -v "^rtl/$$module.sv$$"); \
	  variant=tests/cases/reset_release/$$case.sv; \
	  if [ -f tests/cases/reset_release/$$case.sed ]; then \
	    variant=$(RELEASE_BUILD)/cases/$$case.sv; \
	    sed -f tests/cases/reset_release/$$case.sed rtl/$$module.sv > $$variant; \
	    if cmp -s $$variant rtl/$$module.sv; then echo "$$case.sed changed nothing"; exit 1; fi; \
	  fi; \
	  $(POPPY_RUN) $$files $$variant --top cta_tb +test=port_reset +first_beat > $$log 2>&1; code=$$?; \
	  echo "$$variant in place of rtl/$$module.sv"; \
	  $(call expect_failure,$$log,$$message); \
	done; \
	log=$(RELEASE_BUILD)/cases/late_first_beat.log; \
	$(POPPY_RUN) $(RELEASE_FILES) --top cta_tb +test=workload +link_latency=64 +first_beat > $$log 2>&1; code=$$?; \
	echo "+test=workload +link_latency=64 +first_beat, whose first beats arrive after every write-side release"; \
	$(call expect_failure,$$log,RELEASE CHECKS FAIL: 0 of 0 beats); \
	[ $$failed -eq 0 ]

# ASYNCHRONOUS CLEARS
# The flops of the final netlists that take an asynchronous clear or set, listed by unit and held to
# the list that the design review's fixes require
ASYNC_TOP_NETLIST ?= build/cta_top/final/cta_top.v
ASYNC_PORT_NETLIST ?= build/cta_port/final/cta_port.v
ASYNC_FLOPS_RUN = python3 tests/reset_x/async_flops.py --models $(ASAP7_CELL_MODELS) --macro 'fakeram*' \
  --required tests/reset_x/async_flops.txt --netlists

async-flops:
	@mkdir -p $(RESET_X_BUILD)
	@failed=0; log=$(RESET_X_BUILD)/async_flops.log; \
	$(ASYNC_FLOPS_RUN) $(ASYNC_TOP_NETLIST) $(ASYNC_PORT_NETLIST) > $$log 2>&1; code=$$?; \
	grep -E '^(cta_|  [^ ])' $$log; \
	$(call expect_pass,$$log,^ASYNC FLOPS PASS); \
	[ $$failed -eq 0 ]

# A valid flop of the top without its clear (review R3), and an aligner flop of the partition
# cleared from the reset synchronizer (review R6)
async-flops-cases:
	@rm -rf $(RESET_X_BUILD)/async_cases && mkdir -p $(RESET_X_BUILD)/async_cases
	@failed=0; folder=$(RESET_X_BUILD)/async_cases; \
	log=$$folder/valid_without_clear.log; \
	{ python3 tests/cases/async_flops/edit_clears.py $(ASYNC_TOP_NETLIST) $$folder/cta_top.v --drop u_gearbox3.fab_valid && \
	  $(ASYNC_FLOPS_RUN) $$folder/cta_top.v $(ASYNC_PORT_NETLIST); } > $$log 2>&1; code=$$?; \
	echo "$(ASYNC_TOP_NETLIST) with u_gearbox3.fab_valid cleared synchronously"; \
	$(call expect_failure,$$log,u_gearbox3.fab_valid has no asynchronous clear or set); \
	log=$$folder/aligner_cleared.log; \
	{ python3 tests/cases/async_flops/edit_clears.py $(ASYNC_PORT_NETLIST) $$folder/cta_port.v \
	    --add 'u_flit_aligner.chunk[0]:u_core_reset_sync.rst_sync_n' && \
	  $(ASYNC_FLOPS_RUN) $(ASYNC_TOP_NETLIST) $$folder/cta_port.v; } > $$log 2>&1; code=$$?; \
	echo "$(ASYNC_PORT_NETLIST) with u_flit_aligner.chunk[0] cleared from u_core_reset_sync"; \
	$(call expect_failure,$$log,u_flit_aligner.chunk\[0\] has an asynchronous clear); \
	[ $$failed -eq 0 ]

# SCAN SHIFT
# The chains of a netlist walked and held to its chain file, then shifted in the simulator.
# $(call scan_shift_run,FOLDER,ARGUMENTS,SHIFT_SDC)
define scan_shift_run
rm -rf $(1) && mkdir -p $(1); \
if [ -z "$(ASAP7_CELL_MODELS)" ]; then echo "SCAN SHIFT FAIL: no cell models under FLOW_HOME" > $(1)/chains.log; fi; \
[ -n "$(ASAP7_CELL_MODELS)" ] && tclsh tests/scan_shift/scan_chains.tcl $(2) -models $(ASAP7_CELL_MODELS) $(SRAM_MODELS) \
  -sdc $(3) -out $(1) >> $(1)/chains.log 2>&1; walk=$$?; \
if [ -f $(1)/files.f ]; then \
  $(POPPY_RUN) -nospecify -f $(1)/files.f -I$(1) tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb > $(1)/poppy.log 2>&1; shift=$$?; \
else \
  echo "SCAN SHIFT FAIL: no bench files written" > $(1)/poppy.log; shift=1; \
fi
endef

SCAN_BUILD = $(CHECKS_BUILD)/scan_shift
SCAN_SAMPLES = tests/cases/scan_shift
PARTITION ?= cta_port

scan-shift:
	@[ -n "$(LEVEL)" ] && [ -n "$(NETLIST)" ] && [ -n "$(CHAINS)" ] || \
	  { echo "SCAN SHIFT FAIL: give LEVEL, NETLIST and CHAINS, and PARTITION_NETLIST and PARTITION_CHAINS for the top"; exit 1; }
	@failed=0; folder=$(SCAN_BUILD)/$(LEVEL); \
	$(call scan_shift_run,$$folder,-top $(LEVEL) -netlist $(NETLIST) -chains $(LEVEL) $(CHAINS) \
	  $(if $(PARTITION_NETLIST),-netlist $(PARTITION_NETLIST) -chains $(PARTITION) $(PARTITION_CHAINS)),constraints/$(LEVEL).shift.sdc); \
	cat $$folder/chains.log; \
	code=$$walk; $(call expect_pass,$$folder/chains.log,^SCAN CHAIN PASS); \
	code=$$shift; $(call expect_pass,$$folder/poppy.log,^SCAN SHIFT PASS); \
	[ $$failed -eq 0 ]

# The hand-written sample netlists: a partition alone and a top with two of them
scan-shift-sample:
	@failed=0; folder=$(SCAN_BUILD)/sample_port; \
	$(call scan_shift_run,$$folder,-top sample_port -netlist $(SCAN_SAMPLES)/sample_port.v \
	  -chains sample_port $(SCAN_SAMPLES)/sample_port.chains,constraints/cta_port.shift.sdc); \
	code=$$walk; $(call expect_pass,$$folder/chains.log,^SCAN CHAIN PASS); \
	code=$$shift; $(call expect_pass,$$folder/poppy.log,^SCAN SHIFT PASS); \
	folder=$(SCAN_BUILD)/sample_top; \
	$(call scan_shift_run,$$folder,-top sample_top -netlist $(SCAN_SAMPLES)/sample_top.v \
	  -netlist $(SCAN_SAMPLES)/sample_port.v -chains sample_top $(SCAN_SAMPLES)/sample_top.chains \
	  -chains sample_port $(SCAN_SAMPLES)/sample_port.chains,constraints/cta_top.shift.sdc); \
	code=$$walk; $(call expect_pass,$$folder/chains.log,^SCAN CHAIN PASS); \
	code=$$shift; $(call expect_pass,$$folder/poppy.log,^SCAN SHIFT PASS); \
	[ $$failed -eq 0 ]

# u_b_reg takes its scan input from the flop two places before it, which leaves u_a_reg and the
# inverter after it off the chain.
scan-shift-cases:
	@failed=0; folder=$(SCAN_BUILD)/rewired; \
	mkdir -p $(SCAN_BUILD); \
	tclsh $(SCAN_SAMPLES)/rewire_si.tcl $(SCAN_SAMPLES)/sample_port.v $(SCAN_BUILD)/sample_port_rewired.v u_b_reg low_q || exit 1; \
	$(call scan_shift_run,$$folder,-top sample_port -netlist $(SCAN_BUILD)/sample_port_rewired.v \
	  -chains sample_port $(SCAN_SAMPLES)/sample_port.chains,constraints/cta_port.shift.sdc); \
	echo "$(SCAN_SAMPLES)/sample_port.v with u_b_reg/SI on low_q"; \
	code=$$walk; $(call expect_failure,$$folder/chains.log,u_a_reg); \
	code=$$shift; $(call expect_failure,$$folder/poppy.log,best fit latency 2); \
	folder=$(SCAN_BUILD)/gate_on_test_mode; \
	sed 's/scan_out_gate (.A(c_q), .B(scan_en)/scan_out_gate (.A(c_q), .B(test_mode)/' $(SCAN_SAMPLES)/sample_port.v \
	  > $(SCAN_BUILD)/sample_port_gate_on_test_mode.v; \
	$(call scan_shift_run,$$folder,-top sample_port -netlist $(SCAN_BUILD)/sample_port_gate_on_test_mode.v \
	  -chains sample_port $(SCAN_SAMPLES)/sample_port.chains,constraints/cta_port.shift.sdc); \
	echo "$(SCAN_SAMPLES)/sample_port.v with the scan_out gate on test_mode"; \
	code=$$walk; $(call expect_failure,$$folder/chains.log,chain reaches scan_out_gate); \
	[ $$failed -eq 0 ]

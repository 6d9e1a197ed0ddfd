VERILATOR ?= verilator
POPPY ?= poppy
SIM_BUILD ?= build/sim

SIM_TOP := cta_tb
SIM_PERIOD_NS := 0.64
# Sign-off takes twelve runs at most, so a run may hold several tests, each from its own power-up.
SIM_RUNS := workload back_to_back snoop_collide crc_retry,retry_reset_sweep port_reset \
  block_reset,block_reset_epoch backpressure registers pass_through ppm_fast ppm_slow hunt
SIM_FILES := model/cta_ref_pkg.sv tb/cta_partner_pkg.sv $(sort $(wildcard rtl/*.sv)) \
  $(sort $(wildcard tb/models/*.sv)) tb/cta_tb.sv

.PHONY: sim sim-verilator sim-poppy

sim: sim-verilator sim-poppy

# Verdict of one run: its last BENCH line, and the simulator's exit code
define sim_verdict
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
if [ $$code -ne 0 ] && [ "$$verdict" = "BENCH PASS" ]; then verdict="BENCH PASS, exit $$code"; fi; \
printf '%-30s %7.2f s  %s\n' $$run $$(awk "BEGIN {print $$end - $$start}") "$${verdict:-no verdict}"; \
[ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1))
endef

# VERILATOR
$(SIM_BUILD)/verilator/$(SIM_TOP): $(SIM_FILES)
	mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR) --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(SIM_BUILD)/verilator --top-module $(SIM_TOP) -o $(SIM_TOP) $(SIM_FILES) \
	  > $(SIM_BUILD)/verilator/build.log 2>&1 || { tail -30 $(SIM_BUILD)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_BUILD)/verilator/$(SIM_TOP)
	@failed=0; for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $< +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/verilator/$$run.log 2>&1; code=$$?; \
	  end=$$(date +%s.%N); \
	  $(call sim_verdict,$(SIM_BUILD)/verilator/$$run.log); \
	done; \
	grep -h '^FIGURE' $(SIM_BUILD)/verilator/workload.log; \
	[ $$failed -eq 0 ]

sim-verilator-%: $(SIM_BUILD)/verilator/$(SIM_TOP)
	$< +test=$* +period_ns=$(SIM_PERIOD_NS)

# POPPY
# Four-state runs. Poppy compiles and runs in one call and keeps its work in the cache folder.
$(SIM_BUILD)/poppy/files.f: $(SIM_FILES)
	mkdir -p $(SIM_BUILD)/poppy
	printf '%s\n' $(abspath $(SIM_FILES)) > $@

sim-poppy: $(SIM_BUILD)/poppy/files.f
	@failed=0; for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $< --top $(SIM_TOP) --seed 1 --cache $(SIM_BUILD)/poppy/cache \
	    +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/poppy/$$run.log 2>&1; code=$$?; \
	  end=$$(date +%s.%N); \
	  $(call sim_verdict,$(SIM_BUILD)/poppy/$$run.log); \
	done; \
	[ $$failed -eq 0 ]

sim-poppy-%: $(SIM_BUILD)/poppy/files.f
	$(POPPY) sim -f $< --top $(SIM_TOP) --seed 1 --cache $(SIM_BUILD)/poppy/cache +test=$* +period_ns=$(SIM_PERIOD_NS)

EQCHECK ?= eqcheck
EQCHECK_BUILD ?= build/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 540

# eqcheck refuses a path through a symbolic link, and build/ may be one, so each level works in the
# real folder. It also refuses inputs in its working folder, so they go to in/ below it.
EQCHECK_DIR := $(shell realpath -m $(EQCHECK_BUILD))

eqcheck_space := $(subst ,, )
eqcheck_list = [$(subst $(eqcheck_space),$(comma) ,$(strip $(1)))]
comma := ,

# JOB FILE
# $(1) is the level, $(2) the netlist under in/, $(3) the stem of the report and log.
define eqcheck_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['$(2)', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: $(call eqcheck_list,$($(1)_EQ_LIBS))"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: $(call eqcheck_list,$($(1)_EQ_CLOCKS))"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQCHECK_THREADS)"; \
  echo "budget_wall_s: $(EQCHECK_WALL)"; \
  echo "report_json: '$(3).json'"; \
  echo "log_file: '$(3).log'"; }
endef

# LEVEL RULES
# $(1) is the level. Before the call the level sets $(1)_EQ_NETLIST (its last layout netlist),
# $(1)_EQ_CLOCKS, $(1)_EQ_BOXES (modules that stay black boxes), $(1)_EQ_REMOVED (outputs that the
# scan chains drive and the RTL ties off) and $(1)_EQ_FAULT_PORT (the output behind which the fault
# case flips a gate, in the input cone of that output's register).
define eqcheck_level

$(1)_EQ = $$(EQCHECK_DIR)/$(1)
# The kit's cells and macros at the slow corner. The partition's own view lies in the project and is
# left out, because the partition is a box.
$(1)_EQ_LIBS = $$(realpath $$(filter-out $$(CURDIR)/%,$$(shell $$($(1)_FLOW) print-WC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
  | sed -n 's/^[A-Z_]*: //p')))

.PHONY: $(1)-equivalence $(1)-equivalence-fault

# REFERENCE
$$($(1)_EQ)/in/ref.v: $$($(1)_RTL) tools/equivalence.mk
	mkdir -p $$(@D)
	$$(GATESYN) ref --top $(1) $$(addprefix --lib ,$$($(1)_EQ_LIBS)) $$(addprefix --blackbox ,$$($(1)_EQ_BOXES)) \
	  $$(addprefix --remove-port ,$$($(1)_EQ_REMOVED)) --threads $$(EQCHECK_THREADS) \
	  --findings $$@.findings -o $$@ $$($(1)_RTL) > $$($(1)_EQ)/ref.log 2>&1 \
	  || { tail -20 $$($(1)_EQ)/ref.log; exit 1; }

# STAGES
# A synthesis of its own, from the level's script and inputs, keeps the inner stages as hints. It
# reads the partition views where they lie but does not depend on them, because their rules would
# lay out the partition again.
$$($(1)_EQ)/in/stages/ladder.txt: $$($(1)_RTL) $$($(1)_SDC) $$($(1)_CONFIG) tools/synth.tcl tools/synth_stages.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D) $$($(1)_EQ)/synth
	env $$($(1)_SETTINGS) NUM_CORES=$$(EQCHECK_THREADS) \
	  SYNTH_TOP=$(1) \
	  SYNTH_RTL='$$($(1)_RTL)' \
	  SYNTH_SDC=$$($(1)_SDC) \
	  SYNTH_PARAMETERS='$$($(1)_PARAMETERS)' \
	  SYNTH_NETLIST=$$($(1)_EQ)/synth/$(1).v \
	  SYNTH_REPORTS=$$($(1)_EQ)/synth \
	  SYNTH_STAGES=$$(@D) \
	  $$(GATESYN) tools/synth_stages.tcl > $$($(1)_EQ)/synth/synth.log 2>&1 \
	  || { tail -20 $$($(1)_EQ)/synth/synth.log; exit 1; }
	@cmp -s <(tail -n +2 $$($(1)_EQ)/synth/$(1).v) <(tail -n +2 $$($(1)_NETLIST)) \
	  && echo "the stages lead to $$($(1)_NETLIST)" \
	  || echo "note: the stages lead to a netlist unlike $$($(1)_NETLIST)"

# NETLISTS
# The netlist is read, never made: a prerequisite on it would let make run the layout that writes it.
$$($(1)_EQ)/in/net.v: tools/eqcheck_netlist.py FORCE
	@test -f $$($(1)_EQ_NETLIST) || { echo "$$($(1)_EQ_NETLIST) is missing"; exit 1; }
	mkdir -p $$(@D)
	python3 tools/eqcheck_netlist.py $$($(1)_EQ_NETLIST) $$@ $$(addprefix --remove-port ,$$($(1)_EQ_REMOVED)) \
	  --drop-cells 'TAPCELL\w*|FILLER\w*|DECAP\w*'

$$($(1)_EQ)/in/net_fault.v: $$($(1)_EQ)/in/net.v tests/cases/flip_gate.py
	python3 tests/cases/flip_gate.py $$< $$@ --port $$($(1)_EQ_FAULT_PORT)

# CHECKS
# Only exit 0 passes. A time-out or an undecided proof ends as 2, and fails like a difference.
$(1)-equivalence: $$($(1)_EQ)/in/ref.v $$($(1)_EQ)/in/net.v $$($(1)_EQ)/in/stages/ladder.txt
	$$(call eqcheck_job,$(1),in/net.v,report) > $$($(1)_EQ)/job.yaml
	cd $$($(1)_EQ) && $$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h 'Verdict\|Found difference\|diagnosis' run.log; \
	  python3 $$(abspath tools/eqcheck_summary.py) report.json; \
	  exit $$$$status

# The same job on a netlist with one gate flipped has to end as not equivalent (exit 1).
$(1)-equivalence-fault: $$($(1)_EQ)/in/ref.v $$($(1)_EQ)/in/net_fault.v $$($(1)_EQ)/in/stages/ladder.txt
	$$(call eqcheck_job,$(1),in/net_fault.v,fault) > $$($(1)_EQ)/job_fault.yaml
	cd $$($(1)_EQ) && $$(EQCHECK) --config job_fault.yaml > run_fault.log 2>&1; status=$$$$?; \
	  grep -h 'Verdict\|Found difference\|suspect' run_fault.log; \
	  python3 $$(abspath tools/eqcheck_summary.py) fault.json; \
	  if [ $$$$status -eq 1 ]; then echo "the netlist with the flipped gate is not equivalent, as expected"; else echo "exit $$$$status, not 1"; exit 1; fi

endef

# LEVELS
# No output is taken off: each chain reaches scan_out through a gate with scan_en, which the job holds
# at 0, so scan_out is 0 in the netlist as in the RTL.
cta_port_EQ_NETLIST ?= build/cta_port/final/cta_port.v
cta_port_EQ_CLOCKS = clk_core clk_rx
cta_port_EQ_BOXES =
cta_port_EQ_REMOVED =
# crd_init: its register's input holds an AND gate with the block reset, so the flip shows a few
# cycles after reset. crd_valid's register has none; the nearest lies behind cfg_enable's register,
# whose effect waits for the aligner's lock, beyond what the job decides.
cta_port_EQ_FAULT_PORT = crd_init
$(eval $(call eqcheck_level,cta_port))

# The partitions stay boxes, and so do the SRAMs, which have no function in their Liberty.
cta_top_EQ_NETLIST ?= build/cta_top/final/cta_top.v
cta_top_EQ_CLOCKS = clk_core $(foreach port,0 1 2 3 4 5 6 7,clk_rx$(port))
cta_top_EQ_BOXES = cta_port
cta_top_EQ_REMOVED =
cta_top_EQ_FAULT_PORT = s_axi_bvalid
$(eval $(call eqcheck_level,cta_top))

# EXTRACTED TIMING
set ::clock_tree_built 1
read_sdc $::env(CTA_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_first.spef
read_spef $::env(RESULTS_DIR)/5_2_route_first.spef
report_worst_slack -max
report_worst_slack -min

# CELLS AND PINS BEFORE REPAIR
source [file join [file dirname [info script]] eco_procs.tcl]
set before [eco_snapshot]

# REPAIR
# Hold first, then setup on the paths that the hold buffers lengthened (the PHY inputs, whose hold is
# held against the whole clk_rx tree), then hold once more. Only a few nets need new wires.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set delay_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : ""}]
if {$delay_cells ne ""} {
  unset_dont_use [get_lib_cells $delay_cells]
}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
if {$delay_cells ne ""} {
  set_dont_use [get_lib_cells $delay_cells]
}
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -verbose
if {$delay_cells ne ""} {
  unset_dont_use [get_lib_cells $delay_cells]
}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
detailed_placement

# WIRES OF CHANGED NETS
set changed [eco_changed_nets $before]
utl::info FLW 921 "[dict size $changed] nets are routed again after the repair."
eco_route_again $changed

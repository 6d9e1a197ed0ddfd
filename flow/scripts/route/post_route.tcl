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
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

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
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
    if {![$net isSpecial]} {
      dict set changed $name $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 921 "[dict size $changed] nets are routed again after the repair."
global_route -end_incremental

# ROUTE AGAIN
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
report_worst_slack -max
report_worst_slack -min

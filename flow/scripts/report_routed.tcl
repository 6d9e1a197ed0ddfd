# SESSION AT ONE CORNER
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set output $::env(REPORT_OUTPUT)
file mkdir $output

# PARASITICS
# The global route takes seconds, so it is run again here for the estimate.
if {$stage eq "4_cts"} {
  set parasitics "estimated from placement"
  estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
  set parasitics "estimated from global route"
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route
  estimate_parasitics -global_routing
} else {
  set parasitics "extracted"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $output/$stage.spef
  read_spef $output/$stage.spef
}

set summary [open $output/${stage}_$corner.rpt w]
puts $summary "$stage at $corner, parasitics $parasitics\n"

# CLOCK ARRIVAL AT THE REGISTERS
# Each register counts midway between its early and late arrival, as the port budgets take it.
# Clock gates are no registers, so their earlier taps are not counted as skew.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  dict lappend arrivals [get_name [lindex $clocks 0]] $time
}
puts $summary [format "%-10s %8s %10s %10s %10s %10s" clock sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
dict for {clock times} $arrivals {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $summary [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" $clock [llength $times] $low $mean $high [expr {$high - $low}]]
}

# SLACK BY PATH GROUP
# Recovery checks of the reset ports fall in the group asynchronous.
puts $summary [format "\n%-14s %6s %10s %10s %8s %10s" group ends "setup WNS" "setup TNS" failing "hold WNS"]
foreach group {clk_core clk_rx asynchronous} {
  set setup [lmap path [find_timing_paths -path_group $group -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    get_property $path slack
  }]
  set failing [lsearch -all -inline -regexp $setup {^-}]
  set hold [lmap path [find_timing_paths -path_delay min -path_group $group -group_path_count 1 -endpoint_path_count 1 -slack_max 1e6] {
    get_property $path slack
  }]
  set hold [expr {[llength $hold] ? [format %.1f [tcl::mathfunc::min {*}$hold]] : "-"}]
  puts $summary [format "%-14s %6d %10.1f %10.1f %8d %10s" $group [llength $setup] [tcl::mathfunc::min {*}$setup] \
    [tcl::mathop::+ 0.0 {*}$failing] [llength $failing] $hold]
}
puts $summary ""

# AREA AND CELLS
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master isFiller]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "cells %d, area %.1f um2, core %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
  $cells $cell_area $core_area [expr {100 * ($cell_area + $tap_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
close $summary

# FULL REPORTS
report_clock_skew -digits 1 > $output/${stage}_${corner}_skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $output/${stage}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $output/${stage}_${corner}_hold.rpt

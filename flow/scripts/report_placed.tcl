# SESSION AT THE SLOW CORNER
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set output $::env(REPORT_OUTPUT)
file mkdir $output
set summary [open $output/summary.rpt w]

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc pin_unit {pin} {
  if {[get_property $pin is_port]} {
    return "port [get_full_name $pin]"
  }
  return [unit_of [get_full_name [get_property $pin instance]]]
}

# SLACK BY CLOCK
# Each end counts for the clock that captures it, crossings and port paths included.
set worst {}
set total {}
set failing {}
foreach path [find_timing_paths -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
  # Paths that only a set_max_delay bounds (the scan ports in the layout's constraints) end on no
  # clock, and count under their path group.
  set end_clock [get_property $path endpoint_clock]
  set clock [expr {$end_clock eq "" ? [$path path_group_name] : [get_name $end_clock]}]
  set slack [get_property $path slack]
  if {![dict exists $worst $clock]} {
    dict set worst $clock $slack
    dict set total $clock 0.0
    dict set failing $clock 0
  }
  dict set worst $clock [expr {min([dict get $worst $clock], $slack)}]
  if {$slack < 0} {
    dict set total $clock [expr {[dict get $total $clock] + $slack}]
    dict incr failing $clock
  }
}
puts $summary [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
dict for {clock value} $worst {
  puts $summary [format "%-10s %10.1f %12.1f %10d" $clock $value [dict get $total $clock] [dict get $failing $clock]]
}
set hold [sta::worst_slack_cmd min]
puts $summary [format "worst hold slack %.1f ps (ideal clocks)" [sta::time_sta_ui $hold]]

# WORST PATHS BY UNIT
puts $summary "\nUnits of the 200 worst setup ends of each path group (start -> end: ends, worst slack):"
set tally {}
foreach path [find_timing_paths -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set key "[pin_unit [get_property $path startpoint]] -> [pin_unit [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $tally $key]} {
    lassign [dict get $tally $key] count worst
    dict set tally $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set tally $key [list 1 $slack]
  }
}
foreach entry [lsort -real -index {1 1} [lmap {key value} $tally { list $key $value }]] {
  lassign $entry key value
  puts $summary [format "  %-60s %4d %8.1f" $key {*}$value]
}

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
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "\ncells %d, area %.1f um2, taps %.1f um2, core %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
  $cells $cell_area $tap_area $core_area [expr {100 * ($cell_area + $tap_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
close $summary

# FULL REPORTS
report_checks -path_group clk_core -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $output/clk_core.rpt
report_checks -path_group clk_rx -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $output/clk_rx.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $output/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/limits.rpt
check_setup -verbose > $output/check_setup.rpt

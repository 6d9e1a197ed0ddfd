source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set output $::env(REPORT_OUTPUT)
file mkdir $output
set summary [open $output/summary.rpt w]

# The unit is the top-level instance that a cell belongs to. Repair buffers and ports stand alone.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+[0-9]*)[./]} $name -> unit]} {
    return $unit
  }
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  return top
}

# SLACK BY CLOCK AT SS
# The eight PHY clocks are one row.
set rows {
  clk_core {clk_core}
  clk_half {clk_half}
  clk_qtr {clk_qtr}
  clk_rx {clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_rx4 clk_rx5 clk_rx6 clk_rx7}
  asynchronous {asynchronous}
  {path delay} {{path delay}}
}
puts $summary [format "%-14s %10s %12s %10s" group "WNS (ps)" "TNS (ps)" failing]
foreach {row groups} $rows {
  set worst {}
  set total 0.0
  set failing 0
  foreach group $groups {
    foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1 -corner slow] {
      lappend worst [get_property $path slack]
    }
    foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0 -corner slow] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
  }
  if {![llength $worst]} continue
  puts $summary [format "%-14s %10.1f %12.1f %10d" $row [tcl::mathfunc::min {*}$worst] $total $failing]
}

# UTILIZATION
# Cells, taps and macros over the core, as the sign-off placement check counts it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $summary [format "\ncore %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# FAILING ENDPOINTS BY UNIT
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
                -corner slow] {
  set pair "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  dict incr pairs $pair
}
puts $summary "\nfailing endpoints by start and end unit"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  puts $summary [format "  %-40s %6d" $pair $count]
}

# WORST PATHS
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow] {
  lappend ends [list [get_property $path slack] $path]
}
puts $summary "\nworst endpoints"
foreach end [lrange [lsort -real -index 0 $ends] 0 19] {
  set path [lindex $end 1]
  set start [get_property $path startpoint]
  set finish [get_property $path endpoint]
  puts $summary [format "  %8.1f  %-8s %-26s %s -> %s" [lindex $end 0] \
    [get_property [get_property $path endpoint_clock] full_name] "[unit_of $start] -> [unit_of $finish]" \
    [get_full_name $start] [get_full_name $finish]]
}
close $summary

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -corner slow > $output/paths.rpt

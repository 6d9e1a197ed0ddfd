source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set output $::env(CONGESTION_OUTPUT)
file mkdir $output

# GLOBAL ROUTE
# The divided clocks have no tree yet, so their nets of several thousand sinks are left out.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $output/congestion.rpt -skip_large_fanout_nets 1000 -allow_congestion -verbose
write_def $output/routed_global.def

# USAGE BY BAND
# Usage against capacity of each horizontal layer in the bands of the floorplan, and the fullest
# gcell column of M6 over the partition band, where the pass-through bus meets the fabric words.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set core [$block getCoreArea]

set partition_top 0
set sram_bottom [$core yMax]
set sram_top 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "cta_port"} {
    set partition_top [expr {max($partition_top, [$box yMax])}]
  } elseif {[string match fakeram* $master]} {
    set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
    set sram_top [expr {max($sram_top, [$box yMax])}]
  }
}
set bands [list partitions [$core yMin] $partition_top clock_row $partition_top $sram_bottom \
  srams $sram_bottom $sram_top north $sram_top [$core yMax]]

# Capacity and usage of each layer, a list for each row of gcells.
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  for {set y 0} {$y < [llength $rows]} {incr y} {
    set capacity {}
    set usage {}
    for {set x 0} {$x < [llength $columns]} {incr x} {
      lappend capacity [expr {int([$grid getCapacity $layer $x $y])}]
      lappend usage [expr {int([$grid getUsage $layer $x $y])}]
    }
    dict set capacities $name $y $capacity
    dict set usages $name $y $usage
  }
}

set step [expr {[lindex $rows 1] - [lindex $rows 0]}]
set report [open $output/usage.rpt w]
puts $report [format "%-6s %-11s %10s %10s %7s" layer band usage capacity share]
foreach name {M2 M4 M6} {
  foreach {band bottom top} $bands {
    set usage 0
    set capacity 0
    for {set y 0} {$y < [llength $rows]} {incr y} {
      set centre [expr {[lindex $rows $y] + $step / 2}]
      if {$centre < $bottom || $centre >= $top} continue
      incr usage [tcl::mathop::+ {*}[dict get $usages $name $y]]
      incr capacity [tcl::mathop::+ {*}[dict get $capacities $name $y]]
    }
    puts $report [format "%-6s %-11s %10d %10d %6.1f%%" $name $band $usage $capacity \
      [expr {$capacity ? 100.0 * $usage / $capacity : 0.0}]]
  }
}

set fullest 0.0
set fullest_x 0
for {set x 0} {$x < [llength $columns]} {incr x} {
  set usage 0
  set capacity 0
  for {set y 0} {$y < [llength $rows] && [lindex $rows $y] + $step / 2 < $partition_top} {incr y} {
    incr usage [lindex [dict get $usages M6 $y] $x]
    incr capacity [lindex [dict get $capacities M6 $y] $x]
  }
  if {$capacity && 100.0 * $usage / $capacity > $fullest} {
    set fullest [expr {100.0 * $usage / $capacity}]
    set fullest_x [lindex $columns $x]
  }
}
puts $report [format "\nfullest M6 gcell column over the partition band: %.1f%% at x = %.1f um" \
  $fullest [expr {double($fullest_x) / $dbu}]]
close $report

# GRID FOR THE PICTURE
# Each layer's capacity and usage, a row of gcells to a line, for the session that draws the map.
set dump [open $output/gcells.txt w]
dict for {name lines} $capacities {
  dict for {y capacity} $lines {
    puts $dump "$name $y $capacity"
    puts $dump "$name $y [dict get $usages $name $y]"
  }
}
close $dump

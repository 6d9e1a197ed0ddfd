source [file join [file dirname [info script]] timing_procs.tcl]

set corner $::env(MEASURE_CORNER)
set output $::env(MEASURE_OUTPUT)
file mkdir [file dirname $output]
set report [open $output w]
set failures {}

proc say {text} {
  puts $text
  puts $::report $text
}

# DESIGN AND PARASITICS
# A level's own database, or the flat netlists of a top and its partitions.
read_corner_libraries $corner $::env(MEASURE_LIBS)
if {$::env(MEASURE_DB) ne ""} {
  set source "database $::env(MEASURE_DB)"
  read_db $::env(MEASURE_DB)
  if {$::env(MEASURE_SPEF) ne ""} {
    set parasitics "read from $::env(MEASURE_SPEF)"
    read_spef $::env(MEASURE_SPEF)
    set failures [parasitic_gaps]
  } else {
    set parasitics "estimated from placement"
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  set partitions {}
} elseif {$::env(MEASURE_NETLISTS) ne ""} {
  set source "netlists $::env(MEASURE_NETLISTS)"
  set partitions $::env(MEASURE_BLOCK_SPEFS)
  set parasitics "read from $::env(MEASURE_SPEF) and, below their instances, [join [dict values $partitions]]"
  set failures [read_flat_design $::env(MEASURE_TOP) $::env(MEASURE_NETLISTS) $::env(MEASURE_SPEF) $partitions \
    $::env(MEASURE_PHYSICAL_CELLS)]
} else {
  error "give MEASURE_DB or MEASURE_NETLISTS"
}

set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

set design [current_design]
say "$design at $corner, $source"
say "parasitics $parasitics, constraints $::env(MEASURE_SDC)\n"

# CLOCK ARRIVAL BY DOMAIN
# At the top of a flat design each partition copy is also a scope of its own. Lines of the targets
# file that start with 'apart' name registers clocked apart on purpose, which are left out.
set apart {}
set targets [open $::env(MEASURE_TARGETS)]
foreach line [split [read $targets] \n] {
  if {[lindex $line 0] eq "apart"} {
    lappend apart [lindex $line 1]
  }
}
close $targets
set found [register_arrivals $apart]
set arrivals [dict get $found arrivals]
set scopes {}
dict for {clock pins} $arrivals {
  dict set scopes $clock $design [dict values $pins]
  foreach instance [dict keys $partitions] {
    set times [dict values [dict filter $pins key $instance/*]]
    if {[llength $times]} {
      dict set scopes $clock $instance $times
    }
  }
}

say "Register clock arrival (ps), each the mean of its early and late arrival"
say [format "%-10s %-10s %9s %8s %8s %8s %8s" clock scope registers min mean max skew]
set measured {}
dict for {clock by_scope} $scopes {
  dict for {scope times} $by_scope {
    lassign [time_spread $times] count low mean high
    set skew [expr {$high - $low}]
    say [format "%-10s %-10s %9d %8.1f %8.1f %8.1f %8.1f" $clock $scope $count $low $mean $high $skew]
    if {$scope eq $design} {
      dict set measured skew $clock [list $skew $scope]
      dict set measured insertion $clock [list $high $scope]
    } elseif {![dict exists $measured partition_skew $clock]
      || $skew > [lindex [dict get $measured partition_skew $clock] 0]} {
      dict set measured partition_skew $clock [list $skew $scope]
    }
  }
}

# PORT REGISTERS
# Registers on a path from a data input or to an output of this level, each against the mean arrival
# of all registers of its clock. The registers listed apart are left out of both the port registers and
# the mean, and so are macros. On a level's own database a partition's clock pin is no register; in
# the flat measurement the partitions' registers count like the top's.
set port_cells {}
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0} {
    dict set port_cells [string range $name 0 [expr {[string last / $name] - 1}]] 1
  }
}
say "\nPort registers (ps): their arrival against the mean arrival of their clock's registers"
say [format "%-10s %9s %8s %8s  %s" clock registers mean worst register]
dict for {clock pins} $arrivals {
  lassign [time_spread [dict values $pins]] count low mean high
  set worst -1.0
  set worst_pin ""
  set ports 0
  dict for {name time} $pins {
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![dict exists $port_cells $cell]} continue
    incr ports
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_pin $name
    }
  }
  if {$ports} {
    say [format "%-10s %9d %8.1f %8.1f  %s" $clock $ports $mean $worst $worst_pin]
    dict set measured port_skew $clock [list $worst $design]
  }
}

set left [dict get $found left]
say "left out: [join [lmap {reason count} $left { string cat "$count $reason" }] {, }]"
foreach reason {"several clocks" "unclear edge"} {
  if {[dict get $left $reason]} {
    lappend failures "[dict get $left $reason] registers with $reason, whose arrival is not one figure"
  }
}

# The earliest and latest register of each domain, for the report alone.
puts $report ""
dict for {clock pins} $arrivals {
  set ranked [lsort -real -stride 2 -index 1 $pins]
  puts $report [format "%-10s earliest %-60s %8.1f" $clock {*}[lrange $ranked 0 1]]
  puts $report [format "%-10s latest   %-60s %8.1f" $clock {*}[lrange $ranked end-1 end]]
}

# CELLS AND AREA
# Fill and decap cells are left out. Taps count in the area and not among the cells, since they have
# no threshold flavor. Cell utilization is standard-cell area over the core less the macros, and core
# utilization counts the macros too, as the floorplan's sizing does.
if {$::env(MEASURE_DB) ne ""} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  dict set measured slvt_share - [list [expr {100.0 * $slvt / $cells}] $design]
  dict set measured cell_utilization - [list [expr {100 * $cell_area / ($core_area - $macro_area)}] $design]
  dict set measured core_utilization - [list [expr {100 * ($cell_area + $macro_area) / $core_area}] $design]
  say [format "\ncells %d (SLVT %d, %.1f%%), cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
    $cells $slvt [expr {100.0 * $slvt / $cells}] $cell_area $macro_area $core_area]
  say [format "utilization %.1f%% of the core less the macros, %.1f%% with the macros" \
    [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# TARGETS
# Each line of the file is a figure, a clock (a pattern, or - for the level) and an upper limit.
say "\nTargets of $::env(MEASURE_TARGETS)"
say [format "%-17s %-10s %-10s %9s %7s  %s" figure clock scope measured limit result]
set targets [open $::env(MEASURE_TARGETS)]
set judged 0
foreach line [split [read $targets] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "apart"} continue
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]
    || [lindex $line 0] ni {skew insertion partition_skew port_skew slvt_share cell_utilization core_utilization}} {
    lappend failures "unreadable target line: $line"
    continue
  }
  lassign $line figure pattern limit
  set matched 0
  if {[dict exists $measured $figure]} {
    dict for {clock value} [dict get $measured $figure] {
      if {![string match $pattern $clock]} continue
      incr matched
      incr judged
      lassign $value figure_value scope
      set result [expr {$figure_value <= $limit ? "pass" : "MISS"}]
      say [format "%-17s %-10s %-10s %9.1f %7s  %s" $figure $clock $scope $figure_value $limit $result]
      if {$result eq "MISS"} {
        set subject [expr {$clock eq "-" ? $scope : "$clock in $scope"}]
        lappend failures "$figure of $subject is [format %.1f $figure_value] against $limit"
      }
    }
  }
  if {!$matched} {
    say [format "%-17s %-10s %-10s %9s %7s  %s" $figure $pattern - - $limit "NOT MEASURED"]
    lappend failures "$figure of $pattern was not measured"
  }
}
close $targets
if {!$judged} {
  lappend failures "no target was judged"
}

if {[llength $failures]} {
  say "\nFAIL: [llength $failures] problems"
  foreach failure $failures {
    say "  $failure"
  }
  close $report
  exit 1
}
say "\nPASS"
close $report

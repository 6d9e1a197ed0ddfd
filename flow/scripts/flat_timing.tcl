source [file join [file dirname [info script]] timing_procs.tcl]

set started [clock seconds]
proc elapsed {step} {
  puts "$step done at [expr {[clock seconds] - $::started}] s"
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
file mkdir $::env(FLAT_OUTPUT)
set report [open $::env(FLAT_OUTPUT)/flat_${mode}_$corner.rpt w]
set paths_file $::env(FLAT_OUTPUT)/flat_${mode}_${corner}_paths.rpt
close [open $paths_file w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc slack_text {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

proc paths_heading {text} {
  set out [open $::paths_file a]
  puts $out "\n==== $text\n"
  close $out
}

# Worst slack of the paths that the arguments of find_timing_paths select, or "" if there are none.
proc worst_slack {args} {
  set slacks [lmap path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -slack_max 1e30] {
    get_property $path slack
  }]
  expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}
}

# Endpoints with negative slack among the selected paths, as {group endpoint slack} triples.
proc failing_ends {args} {
  set ends {}
  foreach path [find_timing_paths {*}$args -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      lappend ends [list [$path path_group_name] [get_full_name [get_property $path endpoint]] $slack]
    }
  }
  return $ends
}

# DESIGN, PARASITICS AND CONSTRAINTS
read_corner_libraries $corner $::env(FLAT_LIBS)
set failures [read_flat_design $::env(FLAT_TOP) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_BLOCK_SPEFS) \
  $::env(FLAT_PHYSICAL_CELLS)]
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

say "$::env(FLAT_TOP) flat, mode $mode, corner $corner"
say "netlists $::env(FLAT_NETLISTS)"
say "parasitics $::env(FLAT_SPEF)"
dict for {instance file} $::env(FLAT_BLOCK_SPEFS) {
  say "  $instance $file"
}
say "constraints $::env(FLAT_SDC)\n"

elapsed "design"

# PATH GROUPS
set failing {setup {} hold {}}
foreach {check delay} {setup max hold min} {
  dict set failing $check [failing_ends -path_delay $delay]
}
say "Path groups (ps)"
say [format "%-14s %10s %10s %8s %10s %10s %8s" group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  set row {}
  foreach {check delay} {setup max hold min} {
    set slacks {}
    foreach end [dict get $failing $check] {
      if {[lindex $end 0] eq $group} {
        lappend slacks [lindex $end 2]
      }
    }
    lappend row [slack_text [worst_slack -path_delay $delay -path_group [list $group]]] \
      [format %.1f [tcl::mathop::+ 0.0 {*}$slacks]] [llength $slacks]
  }
  say [format "%-14s %10s %10s %8d %10s %10s %8d" $group {*}$row]
}

elapsed "path groups"

# CLOCK PAIRS
# Every launch and capture clock with a path between them, and each pair of the synchronous clocks
# whether or not it has one. Their worst paths go to the paths report.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach name $::env(FLAT_CLASS_CLOCKS) {
  if {$name ni $clocks} {
    lappend failures "no clock $name in mode $mode"
  }
}
say "\nClock pairs (ps), launch to capture"
say [format "%-10s %-10s %10s %8s %10s %8s" launch capture "setup WNS" failing "hold WNS" failing]
foreach launch $clocks {
  foreach capture $clocks {
    set class [expr {$launch in $::env(FLAT_CLASS_CLOCKS) && $capture in $::env(FLAT_CLASS_CLOCKS)}]
    set row {}
    foreach delay {max min} {
      set selection [list -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay]
      set worst [worst_slack {*}$selection]
      set count [expr {$worst ne "" && $worst < 0 ? [llength [failing_ends {*}$selection]] : 0}]
      lappend row [slack_text $worst] $count
      if {$class && $worst ne ""} {
        paths_heading "$launch to $capture, [dict get {max setup min hold} $delay]"
        report_checks {*}$selection -group_path_count 3 -format full_clock -digits 1 >> $paths_file
      }
    }
    if {$class || [lindex $row 0] ne "-" || [lindex $row 2] ne "-"} {
      say [format "%-10s %-10s %10s %8d %10s %8d" $launch $capture {*}$row]
    }
  }
}

elapsed "clock pairs"

# PHY INPUTS
# Each pattern of PHY inputs with the clock of its capture registers, and that clock's latency at them.
set arrivals [dict get [register_arrivals] arrivals]
say "\nPHY inputs (ps)"
say [format "%-10s %-8s %9s %8s %8s %8s %10s %10s %8s" inputs clock registers min mean max "setup WNS" "hold WNS" failing]
foreach {pattern clock} $::env(FLAT_PHY) {
  set ports [get_ports -quiet $pattern -filter "direction == input"]
  if {![llength $ports] || $clock ni $clocks || ![dict exists $arrivals $clock]} {
    lappend failures "PHY inputs $pattern into $clock: no such inputs, clock or registers"
    continue
  }
  set selection [list -from $ports -to [get_clocks $clock]]
  set setup [worst_slack {*}$selection -path_delay max]
  set hold [worst_slack {*}$selection -path_delay min]
  if {$setup eq "" || $hold eq ""} {
    lappend failures "PHY inputs $pattern: no path into $clock"
  }
  set count [llength [failing_ends {*}$selection -path_delay min]]
  say [format "%-10s %-8s %9d %8.1f %8.1f %8.1f %10s %10s %8d" $pattern $clock \
    {*}[time_spread [dict values [dict get $arrivals $clock]]] [slack_text $setup] [slack_text $hold] $count]
  paths_heading "$pattern into $clock, hold"
  report_checks {*}$selection -path_delay min -format full_clock -digits 1 >> $paths_file
}

elapsed "PHY inputs"

# ALLOWED MISSES
# Each line: MODE/CORNER pattern, setup or hold, path group (a space written as _), endpoint pattern
# and the reason. Patterns take * and ? alone.
set allowed {}
set file [open $::env(FLAT_ALLOWED)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(\S+)\s+(setup|hold)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line -> scope check group endpoint reason]} {
    lappend failures "unreadable allowed miss: $line"
    continue
  }
  if {[string match $scope $mode/$corner]} {
    lappend allowed [list $check $group [string map {\[ \\\[ \] \\\] \\ \\\\} $endpoint] $line]
  }
}
close $file

set unlisted {}
set used {}
set detail [open $paths_file a]
puts $detail "\n==== Endpoints with negative slack\n"
foreach check {setup hold} {
  foreach end [dict get $failing $check] {
    lassign $end group endpoint slack
    set reason ""
    foreach entry $allowed {
      lassign $entry allowed_check allowed_group pattern line
      if {$allowed_check eq $check && [string match $allowed_group [string map {" " _} $group]]
        && [string match $pattern $endpoint]} {
        set reason $line
        dict set used $line 1
        break
      }
    }
    puts $detail [format "%-5s %-14s %8.1f %s%s" $check $group $slack $endpoint [expr {$reason eq "" ? "" : "  (allowed)"}]]
    if {$reason eq ""} {
      lappend unlisted [format "%-5s %-14s %8.1f %s" $check $group $slack $endpoint]
    }
  }
}
close $detail
set total [expr {[llength [dict get $failing setup]] + [llength [dict get $failing hold]]}]
say "\nEndpoints with negative slack: $total, allowed by $::env(FLAT_ALLOWED): [expr {$total - [llength $unlisted]}]"
foreach entry $allowed {
  if {![dict exists $used [lindex $entry 3]]} {
    say "  allowed line matched nothing here: [lindex $entry 3]"
  }
}
if {[llength $unlisted]} {
  lappend failures "negative slack not allowed at [llength $unlisted] endpoints"
  say "Not allowed (the first 20; all are in [file tail $paths_file]):"
  foreach line [lrange $unlisted 0 19] {
    say "  $line"
  }
}

say "\nsession [expr {[clock seconds] - $started}] s"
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

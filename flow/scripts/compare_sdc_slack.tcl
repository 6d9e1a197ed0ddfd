lassign $argv label committed_file standalone_file
set tolerance 0.1

proc read_figures {file} {
  if {![file readable $file]} {
    error "no figures file $file"
  }
  set handle [open $file]
  set figures {}
  set problems {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "problem"} {
      lappend problems [lrange $line 1 end]
    } elseif {[llength $line] == 4 && [lindex $line 0] in {setup hold} && [lindex $line 2] in {slack endpoints}
      && [string is double -strict [lindex $line 3]]} {
      dict set figures [lrange $line 0 2] [lindex $line 3]
    } else {
      error "$file: unreadable line: $line"
    }
  }
  close $handle
  if {![dict size $figures]} {
    error "$file holds no figures"
  }
  return [list $figures $problems]
}

lassign [read_figures $committed_file] committed committed_problems
lassign [read_figures $standalone_file] standalone standalone_problems
set failures {}
foreach problem $committed_problems {
  lappend failures "committed session: $problem"
}
foreach problem $standalone_problems {
  lappend failures "standalone session: $problem"
}

# FIGURE BY FIGURE
puts [format "%-28s %-5s %-16s %-9s %12s %12s  %s" $label check group figure committed standalone result]
foreach key [lsort [concat [dict keys $committed] [dict keys $standalone]]] {
  if {[info exists seen($key)]} continue
  set seen($key) 1
  lassign $key check group figure
  set left [expr {[dict exists $committed $key] ? [dict get $committed $key] : "-"}]
  set right [expr {[dict exists $standalone $key] ? [dict get $standalone $key] : "-"}]
  if {$left eq "-" || $right eq "-"} {
    set result MISSING
  } elseif {$figure eq "slack"} {
    set result [expr {abs($left - $right) <= $tolerance ? "match" : "DIFFERS"}]
  } else {
    set result [expr {$left == $right ? "match" : "DIFFERS"}]
  }
  puts [format "%-28s %-5s %-16s %-9s %12s %12s  %s" $label $check $group $figure $left $right $result]
  if {$result ne "match"} {
    lappend failures "$check $figure of $group: $left with the committed constraints, $right with the standalone ones"
  }
}

if {[llength $failures]} {
  puts "FAIL $label: [llength $failures] differences"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "PASS $label: every path group within $tolerance ps, endpoints equal"

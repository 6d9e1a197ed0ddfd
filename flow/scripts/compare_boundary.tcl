# Compares the boundary timing of the top read through the partition's views with the flat netlist's,
# group by group: usage tclsh compare_boundary.tcl VIEW_FILE FLAT_FILE LIMIT_PS OUTPUT
lassign $argv view_file flat_file limit output

proc read_lines {file} {
  if {![file readable $file]} {
    error "no boundary timing file $file"
  }
  set found {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 7} {
      error "$file: unparsed line '$line'"
    }
    lassign $line instance group check kind slack arrival launch
    dict set found [list $group $check] $instance [list $kind $slack $arrival $launch]
  }
  close $handle
  if {![dict size $found]} {
    error "$file holds no paths"
  }
  return $found
}

set view [read_lines $view_file]
set flat [read_lines $flat_file]
if {[lsort [dict keys $view]] ne [lsort [dict keys $flat]]} {
  error "the two files name different groups"
}

# One row for each group and check: the worst value of each side and the largest difference of one
# partition copy. Paths to a top port compare by arrival, the others by slack; where the path starts
# at a top port, by its slack less its arrival at that port for hold (plus it for setup), since the
# input's delay counts from a mean clock arrival that differs between the two.
set out [open $output w]
set failed 0
set mismatched {}
puts $out [format "%-10s %-6s %-9s %10s %10s %10s  %s" group check compared view flat "max diff" verdict]
foreach key [lsort [dict keys $view]] {
  lassign $key group check
  set largest 0.0
  set worst_view ""
  set worst_flat ""
  set compared ""
  dict for {instance entry} [dict get $view $key] {
    if {![dict exists $flat $key $instance]} {
      error "$group $check: no flat path for $instance"
    }
    lassign $entry view_kind view_slack view_arrival view_launch
    lassign [dict get $flat $key $instance] flat_kind flat_slack flat_arrival flat_launch
    if {$view_kind eq "none" && $flat_kind eq "none"} {
      continue
    }
    if {$view_kind ne $flat_kind} {
      dict set mismatched $key "$instance: worst path ends at a $view_kind in the views, at a $flat_kind flat"
      continue
    }
    if {($view_launch eq "-") != ($flat_launch eq "-")} {
      dict set mismatched $key "$instance: worst path starts at a top port on one side only"
      continue
    }
    set index [expr {$view_kind eq "port" ? 2 : 1}]
    set compared [expr {$view_kind eq "port" ? "arrival" : "slack"}]
    set a [lindex $entry $index]
    set b [lindex [dict get $flat $key $instance] $index]
    if {$index == 1 && $view_launch ne "-"} {
      set sign [expr {$check eq "hold" ? -1 : 1}]
      set a [expr {$a + $sign * $view_launch}]
      set b [expr {$b + $sign * $flat_launch}]
      set compared "slack-in"
    }
    set largest [expr {max($largest, abs($a - $b))}]
    set lower_is_worse [expr {$index == 1 || $check eq "hold"}]
    if {$worst_view eq "" || ($lower_is_worse ? $a < $worst_view : $a > $worst_view)} { set worst_view $a }
    if {$worst_flat eq "" || ($lower_is_worse ? $b < $worst_flat : $b > $worst_flat)} { set worst_flat $b }
  }
  if {[dict exists $mismatched $key]} {
    incr failed
    puts $out [format "%-10s %-6s %-9s %10s %10s %10s  %s" $group $check - - - - \
      "DIFFER ([dict get $mismatched $key])"]
    continue
  }
  if {$compared eq ""} {
    puts $out [format "%-10s %-6s %-9s %10s %10s %10s  %s" $group $check - - - - "no path"]
    continue
  }
  set verdict [expr {$largest <= $limit ? "agree" : "DIFFER"}]
  if {$verdict ne "agree"} {
    incr failed
  }
  puts $out [format "%-10s %-6s %-9s %10.1f %10.1f %10.1f  %s" $group $check $compared $worst_view $worst_flat $largest $verdict]
}
close $out
set handle [open $output]
puts [read $handle]
close $handle
if {$failed} {
  puts "BOUNDARY DIFFER: $failed groups differ by more than $limit ps"
  exit 1
}
puts "BOUNDARY AGREE within $limit ps"

source [file join [file dirname [info script]] timing_procs.tcl]

# SESSION AT ONE CORNER
set corner $::env(SLACK_CORNER)
set kit [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($kit) [string map [list CORNER $corner] $::env(SLACK_LIBS)]] {
  if {![file readable $lib]} {
    error "no Liberty file $lib"
  }
  read_liberty $lib
}
read_db $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)
set problems [parasitic_gaps]
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# SLACK AND ENDPOINTS BY PATH GROUP
# Each endpoint counts once in each group that times it, with its worst path there. A space in a
# group's name is written as an underscore.
set figures {}
foreach {delay check} {max setup min hold} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000000 -endpoint_path_count 1 \
    -slack_max 1e30] {
    set group [string map {" " _} [$path path_group_name]]
    set slack [get_property $path slack]
    dict incr figures "$check $group endpoints"
    set key "$check $group slack"
    if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
      dict set figures $key $slack
    }
  }
}
if {![dict size $figures]} {
  lappend problems "no path was timed"
}

set output [open $::env(SLACK_OUTPUT) w]
puts $output "# $::env(SLACK_DB) at $corner with $::env(SLACK_SDC), slack in ps"
foreach key [lsort [dict keys $figures]] {
  lassign $key check group figure
  set value [dict get $figures $key]
  puts $output [format "%-5s %-16s %-9s %s" $check $group $figure \
    [expr {$figure eq "slack" ? [format %.3f $value] : $value}]]
}
foreach problem $problems {
  puts $output "problem $problem"
}
close $output

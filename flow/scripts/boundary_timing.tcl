source [file join [file dirname [info script]] timing_procs.tcl]

set corner $::env(BOUNDARY_CORNER)
set output $::env(BOUNDARY_OUTPUT)
file mkdir [file dirname $output]

# DESIGN
# The top's database with the partition's timing views, or the flat netlists with every copy's SPEF.
read_corner_libraries $corner $::env(BOUNDARY_LIBS)
if {$::env(BOUNDARY_DB) ne ""} {
  read_db $::env(BOUNDARY_DB)
  read_spef $::env(BOUNDARY_SPEF)
  set problems [parasitic_gaps]
} else {
  set problems [read_flat_design $::env(BOUNDARY_TOP) $::env(BOUNDARY_NETLISTS) $::env(BOUNDARY_SPEF) \
    $::env(BOUNDARY_BLOCK_SPEFS) $::env(BOUNDARY_PHYSICAL_CELLS)]
}
if {[llength $problems]} {
  error "design: [join $problems {; }]"
}
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]

# BOUNDARY GROUPS
# The worst path through each group of a partition copy's pins, for setup and for hold. Paths that end
# at a top port are compared by their arrival, since the port's budget counts from the mean register
# clock arrival, which differs between the views and the flat netlist. Others are compared by slack.
# A path that starts at a top port also gets its arrival there: the input's delay counts from that
# mean too, which flat timing takes over the partitions' registers as well, so the comparison takes
# that arrival out of the slack.
set lines {}
foreach instance $::env(BOUNDARY_INSTANCES) {
  foreach {group patterns} $::env(BOUNDARY_GROUPS) {
    set pins {}
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet $instance/$pattern]]
    }
    if {![llength $pins]} {
      error "no pins $patterns on $instance"
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        lappend lines [list $instance $group $check none - - -]
        continue
      }
      set path [lindex $paths 0]
      set endpoint [get_property $path endpoint]
      set kind [expr {[get_property $endpoint is_port] ? "port" : "register"}]
      set slack [format %.1f [get_property $path slack]]
      set arrival [format %.1f [get_property $path arrival]]
      set launch -
      if {[get_property [get_property $path startpoint] is_port]} {
        set launch [format %.1f [get_property [lindex [get_property $path points] 0] arrival]]
      }
      lappend lines [list $instance $group $check $kind $slack $arrival $launch]
    }
  }
}

set out [open $output w]
foreach line $lines {
  puts $out $line
}
close $out
puts "wrote [llength $lines] lines to $output"

# LIBRARIES OF ONE CORNER
# The kit's cells of the corner, then the extra views given (macros, a partition's timing views).
proc read_corner_libraries {corner extra} {
  if {![dict exists {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]} {
    error "corner '$corner' is neither SS nor FF"
  }
  foreach lib [concat $::env([dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]) $extra] {
    if {![file readable $lib]} {
      error "no Liberty file $lib"
    }
    read_liberty $lib
  }
}

# FLAT DESIGN
# Links the top from the netlists, reads the top's SPEF and each partition copy's SPEF below its
# instance. Returns the problems found, each as one line of text.
proc read_flat_design {top netlists top_spef instance_spefs physical_cells} {
  set problems {}
  foreach file [concat $netlists $top_spef [dict values $instance_spefs]] {
    if {![file readable $file]} {
      error "no such file $file"
    }
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {![link_design $top]} {
    error "link_design $top failed"
  }

  # Cells without Liberty become empty boxes. Only the physical cells (fill, decap, taps) may.
  set boxes {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
    set master [get_property $cell ref_name]
    set physical 0
    foreach pattern $physical_cells {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {!$physical} {
      dict incr boxes $master
    }
  }
  dict for {master count} $boxes {
    lappend problems "$count instances of $master have no timing view"
  }

  read_spef $top_spef
  dict for {instance file} $instance_spefs {
    if {![llength [get_cells -quiet $instance]]} {
      error "no instance $instance for $file"
    }
    read_spef -path $instance $file
  }
  return [concat $problems [parasitic_gaps]]
}

# PARASITIC ANNOTATION
# Every driver of a net with a load must have parasitics. Routed SPEFs leave out nets with the driver
# alone (unused outputs of adders and flops), so those are not counted.
proc parasitic_gaps {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set section ""
  set counts {}
  set missing {}
  set partial {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count part]} {
      set section [expr {$part eq "" ? "missing" : "partial"}]
      dict set counts $section $count
    } elseif {$section eq ""} {
      return [list "report_parasitic_annotation gave an unexpected line: $line"]
    } elseif {$section eq "partial"} {
      lappend partial $line
    } else {
      set pins [get_pins -quiet $line]
      if {![llength $pins]} {
        set pins [get_ports -quiet $line]
      }
      if {![llength $pins]} {
        return [list "report_parasitic_annotation names $line, which is no pin or port"]
      }
      set net [get_nets -quiet -of_objects $pins]
      set members [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]]
        + [llength [get_ports -quiet -of_objects $net]] : 0}]
      if {$members > 1} {
        lappend missing $line
      }
    }
  }
  if {![dict exists $counts missing] || ![dict exists $counts partial]} {
    return [list "report_parasitic_annotation gave no counts"]
  }
  set problems {}
  if {[llength $missing]} {
    lappend problems "[llength $missing] drivers with loads have no parasitics: [join [lrange $missing 0 4] {, }]"
  }
  if {[llength $partial]} {
    lappend problems "[llength $partial] drivers have parasitics in part: [join [lrange $partial 0 4] {, }]"
  }
  return $problems
}

# CLOCK ARRIVAL AT THE REGISTERS
# Returns {arrivals {CLOCK {PIN LATENCY ...}} left {REASON COUNT}}. A register's latency is the mean of
# its early and late arrival from its active clock edge, so that the 5% derates cancel. Macros and
# dividers are no sinks of the trees, and clock gates are no registers. Registers whose instance
# matches a pattern of APART are clocked apart on purpose and are left out too.
# Some falling-edge registers are rising-edge flops behind an inverter, so the arrival is read from
# report_arrival by clock edge, whichever transition the pin then makes.
proc register_arrivals {{apart {}}} {
  set edges {}
  foreach clock [all_clocks] {
    foreach {edge option} {^ -rise_clock v -fall_clock} {
      foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
        dict lappend edges [list [get_full_name $pin] [get_name $clock]] $edge
      }
    }
  }
  set arrivals {}
  set left {macro 0 divider 0 "clocked apart" 0 "no clock" 0 "several clocks" 0 "unclear edge" 0}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set listed 0
    foreach pattern $apart {
      if {[string match $pattern [get_full_name $cell]]} {
        set listed 1
      }
    }
    if {$listed} {
      dict incr left "clocked apart"
      continue
    }
    if {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_memory]} {
      dict incr left macro
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      dict incr left divider
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      dict incr left "no clock"
      continue
    }
    if {[llength $clocks] > 1} {
      dict incr left "several clocks"
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set name [get_full_name $pin]
    set edge [dict get $edges [list $name $clock]]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set times {}
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> line_clock line_edge \
        rise_early rise_late fall_early fall_late] && $line_clock eq $clock && $line_edge eq $edge} {
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
          if {[string is double -strict $early] && [string is double -strict $late]} {
            lappend times [expr {($early + $late) / 2.0}]
          }
        }
      }
    }
    if {[llength $edge] != 1 || [llength $times] != 1} {
      dict incr left "unclear edge"
      continue
    }
    set edge_time [sta::time_sta_ui [lindex [[lindex $clocks 0] waveform] [expr {$edge eq "v"}]]]
    dict set arrivals $clock $name [expr {[lindex $times 0] - $edge_time}]
  }
  return [list arrivals $arrivals left $left]
}

# Count, least, mean and largest of a list of times.
proc time_spread {times} {
  list [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]
}

set committed [file normalize $::env(STANDALONE_SDC)]
set corner $::env(STANDALONE_CORNER)
set output $::env(STANDALONE_OUTPUT)

# SESSION AT ONE CORNER
# The port budgets count from the register nearest the mean clock arrival, which differs from corner
# to corner, so each corner gets a file of its own. With one register for every corner the read-back
# check failed on the partition.
set kit [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($kit) [string map [list CORNER $corner] $::env(STANDALONE_LIBS)]] {
  if {![file readable $lib]} {
    error "no Liberty file $lib"
  }
  read_liberty $lib
}
read_db $::env(STANDALONE_DB)
read_spef $::env(STANDALONE_SPEF)
set ::clock_tree_built 1

# COMMAND CLASSES
# Constraint commands are written out with their objects named. Tcl, queries and the procedures that
# resolve the mean arrival are left behind. Any other command stops the writer.
set constraint_commands {
  set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense
  set_case_analysis unset_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_timing_derate set_driving_cell set_drive set_load set_input_transition
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_ideal_network
  set_data_check set_min_pulse_width set_max_time_borrow set_clock_gating_check group_path
}
set passed_commands {
  set unset for foreach if incr expr list concat lindex lrange llength lappend lsort lmap string format
  dict join split regexp regsub puts info
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs get_property
  all_inputs all_outputs all_clocks all_registers get_name get_full_name current_design
  at_mean_arrival mean_clock_arrival
}
set budget_script /opt/signoff/sdc.tcl

# TRACE OF THE COMMITTED FILE
# Every command written in the file itself is kept with its line and its words after substitution,
# once for each time it runs (loops included). Commands run inside the budget script or inside another
# command are not in the file, so their frame names another file or another command.
set steps {}
set refusals {}
proc record_step {command operation} {
  global committed constraint_commands passed_commands budget_script steps refusals
  if {[info level] != 2} return
  set frame [info frame -2]
  if {[dict get $frame type] ne "source" || [dict get $frame file] ne $committed} return
  set name [lindex $command 0]
  if {![regexp {^\s*(\S+)} [dict get $frame cmd] -> written] || $written ne $name} return
  set line [dict get $frame line]
  if {$name eq "source"} {
    if {[file normalize [lindex $command 1]] ne $budget_script} {
      lappend refusals "line $line sources [lindex $command 1], whose commands would not be written"
    }
  } elseif {$name in $constraint_commands} {
    lappend steps [list $line $command]
  } elseif {$name ni $passed_commands} {
    lappend refusals "line $line calls $name, which the writer does not know"
  }
}
proc read_committed {file} {
  source $file
}
trace add execution read_committed enterstep record_step
read_committed $committed
trace remove execution read_committed enterstep record_step
if {[llength $refusals]} {
  error "$committed: [join $refusals {; }]"
}
if {![llength $steps]} {
  error "$committed: no constraint command was traced"
}

# OBJECT NAMES
# A port bus whose bits are all named is written as BUS[*]. Each query written is read back and has
# to give exactly the objects that the committed file gave.
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_widths $bus
  }
}

proc wrap_names {names} {
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length $line] + [string length $name] > 80} {
      lappend lines $line
      set line ""
    }
    append line [expr {$line eq "" ? "" : " "}] $name
  }
  lappend lines $line
  return [join $lines "\n    "]
}

proc object_name {object} {
  if {[string match *_p_Clock $object]} {
    return [get_name $object]
  }
  return [get_full_name $object]
}

proc object_query {objects} {
  global bus_widths
  set by_type {}
  foreach object $objects {
    regexp {_p_([A-Za-z]+)$} $object -> type
    dict lappend by_type $type [object_name $object]
  }
  set queries {}
  dict for {type names} $by_type {
    set names [lsort -unique -dictionary $names]
    set expected $names
    if {$type eq "Port"} {
      set bits {}
      foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
          dict incr bits $bus
        }
      }
      set compact {}
      foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $bits $bus] == [dict get $bus_widths $bus]} {
          set name "$bus\[*\]"
        }
        dict set compact $name 1
      }
      set names [dict keys $compact]
    }
    if {![dict exists {Port 1 Pin 1 Instance 1 Net 1 Clock 1 LibertyCell 1} $type]} {
      error "objects of type $type cannot be written"
    }
    set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
      LibertyCell get_lib_cells} $type]
    set again [lsort -unique -dictionary [lmap object [$query $names] { object_name $object }]]
    if {$again ne $expected} {
      error "$query {$names} does not give back the objects of the committed constraints"
    }
    lappend queries "\[$query {[wrap_names $names]}\]"
  }
  if {[llength $queries] == 1} {
    return [lindex $queries 0]
  }
  return "\[concat [join $queries { }]\]"
}

proc standalone_command {command} {
  set words [list [lindex $command 0]]
  foreach word [lrange $command 1 end] {
    if {[string is list $word] && [llength $word]
      && [lsearch -not -regexp $word {^_[0-9a-f]+_p_[A-Za-z]+$}] < 0} {
      lappend words [object_query $word]
    } else {
      lappend words [list $word]
    }
  }
  return [join $words " "]
}

# COMMENTS OF THE COMMITTED FILE
# The comment block right above a command, past the Tcl lines that set up its variables or open its
# loop, goes with the command's first appearance.
set handle [open $committed]
set source_lines [split [read $handle] \n]
close $handle
set command_lines [lsort -unique -integer [lmap step $steps { lindex $step 0 }]]

proc comment_above {line} {
  global source_lines command_lines
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $source_lines $index]]
    if {$text eq "" || [expr {$index + 1}] in $command_lines} break
    if {[string index $text 0] eq "#"} {
      set block [linsert $block 0 $text]
    } elseif {[llength $block]} {
      break
    }
  }
  return $block
}

# STANDALONE FILE
file mkdir [file dirname $output]
set out [open $output.new w]
puts $out "# Written by make from $::env(STANDALONE_SDC) on $::env(STANDALONE_DB)."
puts $out "# Every budget that the committed file counts from the mean clock arrival counts here from the"
puts $out "# register nearest that mean at $corner (-reference_pin), so this file serves the $corner corner alone."
puts $out "# As in the committed file the clocks are ideal, so a session on the routed database adds"
puts $out "# set_propagated_clock \[all_clocks\]."
set written {}
foreach step $steps {
  lassign $step line command
  if {$line ni $written} {
    lappend written $line
    set block [comment_above $line]
    if {[llength $block]} {
      puts $out "\n[join $block \n]"
    }
  }
  puts $out [standalone_command $command]
}
close $out
file rename -force $output.new $output
puts "[llength $steps] commands from [llength $written] lines of $::env(STANDALONE_SDC) written to $output"

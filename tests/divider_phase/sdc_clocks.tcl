#!/usr/bin/env tclsh

proc fail {message} {
  puts stderr "DIVIDER PHASE FAIL: $message"
  exit 1
}

set netlist ""
set instance ""
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv flag value]
  switch -- $flag {
    -netlist {set netlist $value}
    -instance {set instance $value}
    default {fail "unknown option $flag"}
  }
}
if {[llength $argv] < 2 || ($netlist eq "") != ($instance eq "")} {
  fail "usage: sdc_clocks.tcl \[-netlist TOP.v -instance NAME\] OUTPUT_DIR MODE.sdc \[OTHER_MODE.sdc ...\]"
}
set output [lindex $argv 0]
set sdc_files [lrange $argv 1 end]
set master_name clk_core
set master_port clk_core
set anchor_register u_clock_gen.u_core_reset_sync.rst_sync_n

# COMMANDS
# Only the clock definitions and case values are read. A command of interest that is nested in a
# loop, a condition or a procedure can't be evaluated here, so it fails the check.
proc sdc_commands {file} {
  if {[catch {open $file} channel]} {
    fail "can't read $file"
  }
  set lines [split [read $channel] "\n"]
  close $channel
  set commands {}
  set text ""
  set first_line 0
  set number 0
  foreach line $lines {
    incr number
    if {$text eq ""} {
      if {[regexp {^\s*(#.*)?$} $line]} continue
      set first_line $number
    }
    append text $line "\n"
    if {[info complete $text] && ![regexp {\\\n$} $text]} {
      lappend commands $first_line [string trim $text]
      set text ""
    }
  }
  if {$text ne ""} {
    fail "$file:$first_line: command does not end"
  }
  return $commands
}

proc object_list {kind patterns} {
  set objects {}
  foreach pattern $patterns {
    if {[string match -* $pattern]} {
      fail "$kind query with option $pattern is not handled"
    }
    lappend objects [list $kind $pattern]
  }
  return $objects
}

proc option {options name {default ""}} {
  if {[dict exists $options $name]} {
    return [dict get $options $name]
  }
  return $default
}

proc parse_options {command words known flags} {
  set options {}
  set targets {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $flags} {
        dict set options $word 1
      } elseif {$word in $known} {
        incr index
        if {$index >= [llength $words]} {
          fail "$command: $word has no value"
        }
        dict set options $word [lindex $words $index]
      } else {
        fail "$command: option $word is not handled"
      }
    } else {
      lappend targets {*}$word
    }
  }
  return [list $options $targets]
}

# EVALUATION
set evaluator [interp create -safe]
foreach query {ports pins clocks} {
  interp alias $evaluator get_$query {} object_list $query
}

proc record {kind args} {
  global records
  lappend records [list $kind $args]
}
foreach command {create_clock create_generated_clock set_case_analysis} {
  interp alias $evaluator $command {} record $command
}

# MODES
set targets {}
set pin_names {}
set modes {}
foreach file $sdc_files {
  set records {}
  foreach {line text} [sdc_commands $file] {
    set name [lindex [regexp -inline {^\S+} $text] 0]
    if {$name in {create_clock create_generated_clock set_case_analysis}} {
      if {[catch {interp eval $evaluator $text} message]} {
        fail "$file:$line: $message"
      }
    } elseif {[regexp {create_generated_clock|set_case_analysis} $text]
              || [regexp "create_clock\[^\n\]*$master_name" $text]} {
      fail "$file:$line: clock definition inside '$name' is not handled"
    }
  }

  set master_period ""
  set generated {}
  set case_values {}
  foreach entry $records {
    lassign $entry kind words
    switch $kind {
      create_clock {
        lassign [parse_options $kind $words {-name -period -waveform} {}] options objects
        if {[option $options -name ""] ne $master_name} continue
        if {$objects ne [list [list ports $master_port]]} {
          fail "$file: $master_name is not created on port $master_port"
        }
        set master_period [dict get $options -period]
        set waveform [option $options -waveform [list 0 [expr {$master_period / 2.0}]]]
        if {[llength $waveform] != 2 || [lindex $waveform 0] != 0
            || [lindex $waveform 1] != $master_period / 2.0} {
          fail "$file: $master_name has waveform {$waveform}, not a 50% duty cycle from 0"
        }
      }
      create_generated_clock {
        lassign [parse_options $kind $words {-name -source -master_clock -divide_by -edges} {-invert}] \
          options objects
        set name [option $options -name ""]
        if {$name eq ""} {
          fail "$file: generated clock without -name"
        }
        if {[option $options -source ""] ne [list [list ports $master_port]]} {
          fail "$file: $name has source [option $options -source {}], not port $master_port"
        }
        if {[option $options -master_clock $master_name] ne $master_name} {
          fail "$file: $name has master [dict get $options -master_clock]"
        }
        if {[dict exists $options -divide_by] == [dict exists $options -edges]} {
          fail "$file: $name needs exactly one of -divide_by and -edges"
        }
        if {[dict exists $options -divide_by]} {
          set divisor [dict get $options -divide_by]
          if {![string is integer -strict $divisor] || $divisor < 1} {
            fail "$file: $name has -divide_by $divisor"
          }
          set edges [list 1 [expr {$divisor + 1}] [expr {2 * $divisor + 1}]]
        } else {
          set edges [dict get $options -edges]
          if {[llength $edges] != 3 || ![string is integer -strict [join $edges ""]]
              || !([lindex $edges 0] >= 1 && [lindex $edges 0] < [lindex $edges 1]
                   && [lindex $edges 1] < [lindex $edges 2])} {
            fail "$file: $name has -edges {$edges}"
          }
        }
        if {[llength $objects] != 1 || [lindex $objects 0 0] ne "pins"} {
          fail "$file: $name must be defined on one pin, not {$objects}"
        }
        set pin [lindex $objects 0 1]
        if {![regexp {^[A-Za-z_][\w.]*/\w+$} $pin]} {
          fail "$file: $name is on pin $pin, which has no simple hierarchical name"
        }
        dict set generated $pin [list $name $edges [dict exists $options -invert]]
        if {$pin ni $targets} {
          lappend targets $pin
          dict set pin_names $pin $name
        }
      }
      set_case_analysis {
        lassign $words value objects
        foreach object $objects {
          if {[lindex $object 0] eq "ports"} {
            dict set case_values [lindex $object 1] $value
          }
        }
      }
    }
  }
  if {$master_period eq ""} {
    fail "$file: no create_clock for $master_name"
  }
  if {![dict exists $case_values test_mode]} {
    fail "$file: no case value for test_mode"
  }
  lappend modes $file $master_period [dict get $case_values test_mode] $generated
}
if {![llength $targets]} {
  fail "no generated clock in [join $sdc_files {, }]"
}

# PATHS
# The bench reaches each clock pin, and the output of the core reset synchronizer, whose first 1 is
# edge R. In the top's netlist the clock generator is flattened into escaped names, and a register's
# instance name may go on after a dollar sign.
proc netlist_instances {text name} {
  set found {}
  set start 0
  while {[set position [string first "\\$name" $text $start]] >= 0} {
    set start [expr {$position + 1}]
    set line_start [expr {[string last "\n" $text $position] + 1}]
    if {![regexp {^\s*([A-Za-z_]\w*)\s+$} [string range $text $line_start [expr {$position - 1}]] -> cell]} {
      continue
    }
    set statement [string range $text $position [string first ";" $text $position]]
    if {![regexp {^\\(\S+)\s+\((.*)\);$} $statement -> written connections]} {
      continue
    }
    if {$written eq $name || [string first "$name\$" $written] == 0} {
      lappend found [list $cell $written $connections]
    }
  }
  return $found
}

proc connected {connections pin} {
  regexp "\\.$pin\\s*\\(\\s*\[^)\\s\]" $connections
}

set pin_paths {}
if {$netlist eq ""} {
  foreach pin $targets {
    dict set pin_paths $pin [string map {/ .} $pin]
  }
  set anchor_expression "$anchor_register === 1'b1"
} else {
  if {[catch {open $netlist} channel]} {
    fail "can't read $netlist"
  }
  set text [read $channel]
  close $channel
  foreach pin $targets {
    lassign [split $pin /] name pin_name
    set matches {}
    foreach match [netlist_instances $text $name] {
      if {[lindex $match 1] eq $name} {
        lappend matches $match
      }
    }
    if {[llength $matches] != 1} {
      fail "$netlist: [llength $matches] instances named $name, where the SDC defines [dict get $pin_names $pin]"
    }
    lassign [lindex $matches 0] cell written connections
    if {![connected $connections $pin_name]} {
      fail "$netlist: $name ($cell) has no connection on $pin_name"
    }
    dict set pin_paths $pin "$instance.\\$name .$pin_name"
  }
  set anchors {}
  foreach match [netlist_instances $text $anchor_register] {
    lassign $match cell written connections
    if {[connected $connections Q]} {
      lappend anchors "$instance.\\$written .Q === 1'b1"
    } elseif {[connected $connections QN]} {
      lappend anchors "$instance.\\$written .QN === 1'b0"
    }
  }
  if {[llength $anchors] != 1} {
    fail "$netlist: [llength $anchors] registers named $anchor_register with a Q or QN output"
  }
  set anchor_expression [lindex $anchors 0]
  unset text
}

# INCLUDE FILES
# One folder for each mode, named after its SDC. A pin without a generated clock in a mode
# carries the master clock through its mux, as static timing propagates it.
foreach {file master_period test_mode generated} $modes {
  set names {}
  set edge_lists {}
  set inverted {}
  set divided {}
  set assigns {}
  foreach pin $targets {
    if {[dict exists $generated $pin]} {
      lassign [dict get $generated $pin] name edges invert
      lappend divided 1
    } else {
      set name "$master_name on the pin of [dict get $pin_names $pin]"
      set edges {1 2 3}
      set invert 0
      lappend divided 0
    }
    lappend names "\"$name\""
    lappend edge_lists "'{[join $edges {, }]}"
    lappend inverted $invert
    lappend assigns "assign clock_pin\[[expr {[llength $assigns]}]\] = [dict get $pin_paths $pin];"
  }
  set mode [file rootname [file tail $file]]
  file mkdir [file join $output $mode]
  set channel [open [file join $output $mode divider_clocks.svh] w]
  puts $channel "// Generated from $file[expr {$netlist eq "" ? "" : " and $netlist"}]"
  puts $channel "localparam string MODE_NAME = \"$mode\";"
  puts $channel "localparam real MASTER_PERIOD = $master_period;"
  puts $channel "localparam logic TEST_MODE = 1'b$test_mode;"
  puts $channel "localparam int CLOCKS = [llength $targets];"
  puts $channel "localparam string CLOCK_NAME \[CLOCKS\] = '{[join $names {, }]};"
  puts $channel "localparam int CLOCK_EDGES \[CLOCKS\]\[3\] = '{[join $edge_lists {, }]};"
  puts $channel "localparam bit CLOCK_INVERTED \[CLOCKS\] = '{[join $inverted {, }]};"
  puts $channel "localparam bit CLOCK_DIVIDED \[CLOCKS\] = '{[join $divided {, }]};"
  puts $channel "wire \[CLOCKS-1:0\] clock_pin;"
  puts $channel [join $assigns "\n"]
  puts $channel "wire core_reset_released = $anchor_expression;"
  close $channel
  puts "$mode: $master_name [format %g $master_period] ps, test_mode $test_mode"
  foreach pin $targets name $names edges $edge_lists invert $inverted {
    puts "  $pin: [string trim $name \"] edges [string trim $edges '{}][expr {$invert ? ", inverted" : ""}]"
  }
  puts "  edge R from $anchor_expression"
}

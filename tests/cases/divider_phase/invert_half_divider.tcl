#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
  puts stderr "usage: invert_half_divider.tcl INPUT.v OUTPUT.v"
  exit 1
}
lassign $argv input output
set divider u_clock_gen.half_divider
set mux u_clock_gen.u_half_clock_mux.u_clock_gate_or

set channel [open $input]
set statements [split [read $channel] ";"]
close $channel

# The half clock mux takes the divider register's QN output in place of its true value. For a
# divide-by-2 that is the divider started from 1, so clk_half rises one core cycle late.
set inverted ""
foreach statement $statements {
  if {[regexp {^\s*\S+\s+\\(\S+)\s*\((.*)\)$} $statement -> name connections]
      && ($name eq $divider || [string first "$divider\$" $name] == 0)} {
    if {$inverted ne "" || ![regexp {\.QN\s*\(\s*([^()\s]+)\s*\)} $connections -> inverted]} {
      puts stderr "invert_half_divider.tcl: no single $divider register with a QN output"
      exit 1
    }
  }
}
if {$inverted eq ""} {
  puts stderr "invert_half_divider.tcl: no $divider register"
  exit 1
}

set found 0
set index 0
foreach statement $statements {
  if {[regexp {^\s*\S+\s+\\(\S+)\s*\(} $statement -> name] && $name eq $mux} {
    if {![regsub {\.A1\s*\([^()]*\)} $statement ".A1($inverted)" statement]} {
      puts stderr "invert_half_divider.tcl: $mux has no A1 pin"
      exit 1
    }
    lset statements $index $statement
    incr found
  }
  incr index
}
if {$found != 1} {
  puts stderr "invert_half_divider.tcl: $found instances named $mux"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "$mux/A1 on $inverted, the QN of $divider"

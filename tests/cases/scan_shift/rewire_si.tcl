#!/usr/bin/env tclsh

if {[llength $argv] != 4} {
  puts stderr "usage: rewire_si.tcl INPUT.v OUTPUT.v INSTANCE NET"
  exit 1
}
lassign $argv input output instance net

set channel [open $input]
set statements [split [read $channel] ";"]
close $channel

regsub -all {[][{}()*+?.\\^$|]} $instance {\\&} pattern
set found 0
set index 0
foreach statement $statements {
  if {[regexp "^\\s*\\S+\\s+\\\\?$pattern\\s*\\(" $statement]} {
    if {![regsub {\.SI\s*\([^()]*\)} $statement ".SI($net)" statement]} {
      puts stderr "rewire_si.tcl: $instance has no SI pin"
      exit 1
    }
    lset statements $index $statement
    incr found
  }
  incr index
}
if {$found != 1} {
  puts stderr "rewire_si.tcl: $found instances named $instance"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel [join $statements ";"]
close $channel

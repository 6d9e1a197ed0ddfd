lassign $argv source target command
set handle [open $source]
set lines [split [read -nonewline $handle] \n]
close $handle

set kept [lsearch -all -inline -exact -not $lines $command]
if {[llength $kept] == [llength $lines]} {
  puts stderr "$source holds no line '$command'"
  exit 1
}
set handle [open $target w]
puts $handle [join $kept \n]
close $handle

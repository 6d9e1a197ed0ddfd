source [file dirname [info script]]/columns.tcl

# PARTITION PORTS
# A port that only meets a partition pin runs straight up to it over 4 um. It keeps the buffer that
# port buffering gave it, placed in the rows under its partition (strip_rows.tcl) at its port, in pin
# order, and fixed; its two nets are kept from repair, so that no repeater joins them. Outputs keep
# theirs too: without them, sign-off's electrical check found 11 credit outputs that meet the
# partition's logic with no buffer between (whole run t06).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set kept {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set far_net NULL
  foreach iterm [$buffer getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne $net} {
      set far_net [$iterm getNet]
    }
  }
  if {$far_net eq "NULL" || [llength [$far_net getBTerms]]} continue
  set partitions {}
  foreach iterm [$far_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer} continue
    lappend partitions [expr {[[$inst getMaster] getName] eq "cta_port" ? [$inst getName] : ""}]
  }
  if {[llength $partitions] != 1 || [lindex $partitions 0] eq ""} continue
  lassign [$bterm getFirstPinLocation] found x
  lappend kept [list [lindex $partitions 0] $x $buffer $net $far_net [$bterm getName]]
}

# Each buffer takes the free place nearest its port's x in the strip rows under its partition, the row
# nearest the die edge when two are equally near. Taps are the only other cells in these rows.
set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set width [$master getWidth]
set strip_rows {}
foreach row [$block getRows] {
  if {[string match STRIP_* [$row getName]]} {
    lappend strip_rows [list [[$row getBBox] yMin] $row]
  }
}
set strip_rows [lmap pair [lsort -integer -index 0 $strip_rows] { lindex $pair 1 }]
set strip_top [[[lindex $strip_rows end] getBBox] yMax]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] > $strip_top || [[$inst getMaster] isBlock]} continue
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {intervals x width} {
  foreach interval $intervals {
    lassign $interval low high
    if {$x < $high && $x + $width > $low} {
      return 0
    }
  }
  return 1
}

foreach entry [lsort -integer -index 1 $kept] {
  lassign $entry partition port_x buffer net far_net port
  set best {}
  set rank 0
  foreach row $strip_rows {
    if {![string match "STRIP_${partition}_*" [$row getName]]} continue
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set y [$box yMin]
    set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set wanted [expr {[$box xMin] + round(double($port_x - $width / 2 - [$box xMin]) / $step) * $step}]
    for {set offset 0} {$offset < [$box dx]} {incr offset $step} {
      set found ""
      foreach x [list [expr {$wanted + $offset}] [expr {$wanted - $offset}]] {
        if {$x >= [$box xMin] && $x + $width <= [$box xMax] && [free_at $intervals $x $width]} {
          set found $x
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found ne ""} {
      set cost [expr {abs($found - $wanted) + $rank}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $found $y [$row getOrient]]
      }
    }
    incr rank
  }
  if {![llength $best]} {
    error "no place under $partition for [$buffer getName]"
  }
  lassign $best cost x y orient
  $buffer swapMaster $master
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  set_dont_touch [get_cells [$buffer getName]]
  # In shift the partitions' scan inputs count from the mean arrival that the divided registers set,
  # and missed hold at the partitions by up to 37 ps at FF (whole run t06), so the net from the buffer
  # to the partition is left to hold repair.
  if {[string match scan_in* $port]} {
    set_dont_touch [get_nets [$net getName]]
  } else {
    set_dont_touch [get_nets [list [$net getName] [$far_net getName]]]
  }
}
utl::info FLW 952 "[llength $kept] buffers of partition ports placed under their partitions."

source [file join [file dirname [info script]] .. scripts port_buffers.tcl]

# SCAN CHAINS
source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# PARTITION CHAINS
# Chains 0 to 7 pass through one partition each, wired in the RTL. They are listed with the parity of
# the partition's own chain, whose flops each invert.
set partition_flops 0
set listing [open $::env(SCAN_PARTITION_CHAINS)]
foreach line [split [read $listing] \n] {
  if {[llength $line] == 5 && [lindex $line 0] eq "CHAIN"} {
    incr partition_flops
  }
}
close $listing
set file [open $::env(RESULTS_DIR)/scan_chains.txt a]
for {set chain 0} {$chain < 8} {incr chain} {
  puts $file "CHAIN $chain scan_in scan_in\[$chain\]"
  puts $file "CHAIN $chain u_port$chain cta_port [expr {$partition_flops % 2}]"
  puts $file "CHAIN $chain scan_out scan_out\[$chain\]"
}
close $file

# CLOCK GENERATOR
source [file join [file dirname [info script]] clock_gen_place.tcl]

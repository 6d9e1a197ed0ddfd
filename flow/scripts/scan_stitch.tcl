source [file join [file dirname [info script]] registers.tcl]

# CHAIN MEMBERS
# Every scan flop joins a chain. Flops that the swap left plain (synchronizers, asynchronously cleared
# flops) are never reached here.
set block [ord::get_db_block]
set clocks [register_clocks]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    set clock [expr {[dict exists $clocks [$inst getName]] ? [dict get $clocks [$inst getName]] : "unclocked"}]
    set box [$inst getBBox]
    lappend flops [list $inst $edge $clock [$box xCenter] [$box yCenter]]
  }
}
set chain_ports [lmap pair $::env(SCAN_PORTS) { split $pair : }]
if {[llength $flops] < [llength $chain_ports]} {
  utl::error FLW 931 "[llength $flops] scan flops for [llength $chain_ports] chains."
}

# ORDER BY LOCATION
# A serpentine through bands across the area of the flops, with bands about two flop pitches tall.
# A level with columns (SCAN_COLUMNS: origin and pitch in um) orders column by column instead, so that
# chain n stays in the n-th part of the die, each column upwards or, for the flops that end the chains,
# downwards. A chain then starts and ends at the bottom of its column, nearest its scan ports.
proc serpentine {flops {direction up}} {
  if {[llength $flops] < 2} {
    return $flops
  }
  if {[info exists ::env(SCAN_COLUMNS)]} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $::env(SCAN_COLUMNS) origin pitch
    set keyed [lmap flop $flops {
      set column [expr {int(floor(([lindex $flop 3] - $origin * $dbu) / ($pitch * $dbu)))}]
      list [expr {$direction eq "up" ? [lindex $flop 4] : -[lindex $flop 4]}] $column $flop
    }]
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }]
  }
  set xs [lmap flop $flops { lindex $flop 3 }]
  set ys [lmap flop $flops { lindex $flop 4 }]
  set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set band [expr {max(1080, int(2.0 * sqrt(double($x_span) * $y_span / [llength $flops])))}]
  set keyed [lmap flop $flops {
    set row [expr {int(([lindex $flop 4] - $y_min) / $band)}]
    set x [lindex $flop 3]
    list [expr {$row % 2 ? -$x : $x}] $row $flop
  }]
  lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }
}

# SPLIT AND ORDER
# Each chain takes one stretch of a serpentine over each of three groups: falling-edge flops, which
# lead so that no shift needs a lockup latch, rising flops of other clocks, and rising flops of the
# scan ports' own clock (SCAN_CLOCK). The last group is split around the others, so that in functional
# mode no scan port is timed against another clock. Flops of one clock stay together, so that only a
# few links cross between clock trees.
proc stretch {flops chain count} {
  set first [expr {$chain * [llength $flops] / $count}]
  set last [expr {($chain + 1) * [llength $flops] / $count - 1}]
  lrange $flops $first $last
}

set falling {}
set rising {}
set port_clock {}
foreach flop $flops {
  if {[lindex $flop 1] eq "L"} {
    lappend falling $flop
  } elseif {[lindex $flop 2] eq $::env(SCAN_CLOCK)} {
    lappend port_clock $flop
  } else {
    lappend rising $flop
  }
}
set count [llength $chain_ports]
if {[llength $port_clock] < 2 * $count} {
  utl::error FLW 935 "[llength $port_clock] rising $::env(SCAN_CLOCK) flops for [llength $chain_ports] chains."
}
set falling [serpentine $falling]
set rising [serpentine $rising]
set port_clock [serpentine $port_clock down]
set chains {}
for {set chain 0} {$chain < $count} {incr chain} {
  set ends [stretch $port_clock $chain $count]
  set half [expr {[llength $ends] / 2}]
  set members [stretch $falling $chain $count]
  lappend members {*}[lrange $ends 0 [expr {$half - 1}]]
  set others [stretch $rising $chain $count]
  set by_clock {}
  foreach flop $others {
    dict lappend by_clock [lindex $flop 2] $flop
  }
  foreach clock [lsort [dict keys $by_clock]] {
    lappend members {*}[dict get $by_clock $clock]
  }
  lappend members {*}[lrange $ends $half end]
  lappend chains $members
}

# STITCH
# Each scan input takes the previous flop's QN, so every flop inverts the shifted pattern. The last
# flop reaches scan_out through an AND gate with scan_en, so that scan_out stays 0 outside shift, as
# the RTL ties it. scan_out, or its port buffer, is taken off the tie cell that the RTL gave it.
set listing {}
set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  utl::error FLW 936 "Scan port scan_en is missing or unconnected."
}
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
foreach ports $chain_ports members $chains {
  lassign $ports scan_in scan_out
  set chain [regexp -inline {\d+} $scan_in]
  set chain [expr {$chain eq "" ? 0 : $chain}]
  set in_term [$block findBTerm $scan_in]
  set out_term [$block findBTerm $scan_out]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    utl::error FLW 932 "Scan port $scan_in or $scan_out is missing."
  }
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $scan_in]
    $in_term connect $previous
  }
  lappend listing "CHAIN $chain scan_in $scan_in"
  foreach flop $members {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
    lappend listing "CHAIN $chain [$inst getName] [[$inst getMaster] getName] 1"
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set last_box [[lindex $members end 0] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [$enable_term getNet]
  set previous [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $previous
  set tie_net [$out_term getNet]
  set out_driver {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver [$iterm getInst]
    }
  }
  if {$out_driver ne "" && [string match BUF* [[$out_driver getMaster] getName]]} {
    set tie_net [[$out_driver findITerm A] getNet]
    [$out_driver findITerm A] disconnect
    [$out_driver findITerm A] connect $previous
  } elseif {$out_driver eq "" || [string match TIE* [[$out_driver getMaster] getName]]} {
    # Synthesis shares the tie net, named after the port, with constant inputs elsewhere. It keeps
    # those loads under a name of its own, so that the netlist does not drive the port twice.
    # The port gets a buffer of its own, as every switching port has.
    $out_term disconnect
    $tie_net rename "[regsub -all {[^A-Za-z0-9_]} $scan_out _]_tie"
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm Y] connect $port_net
    $out_term connect $port_net
  } else {
    utl::error FLW 933 "$scan_out is driven by [$out_driver getName], neither a buffer nor a tie cell."
  }
  lappend listing "CHAIN $chain scan_out $scan_out"
  utl::info FLW 934 "Chain $chain: $scan_in, [llength $members] flops, $scan_out."

  # A tie cell left without loads is removed.
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $listing \n]
close $file

# ECO: THE QUARTER DIVIDER'S HOLD DELAY ON ITS OWN BRANCH
# phase_qtr samples both dividers through one AND gate. The quarter divider runs on the early tap
# (clk_qtr_tap), so at FF its path to phase_qtr needs hold delay against phase_qtr's clock, which comes
# at the end of the top's balancing chain; the half divider runs on the first clk_core buffer and
# launches about 80 ps later at SS. Hold repair puts the delay after the AND gate, where both paths
# cross it, and there it cost the half divider's path its setup at SS: -22.2 ps at phase_qtr/D in the
# routed check of record t09, with the quarter divider's path at +90.6 ps setup (SS) and +7.4 ps hold
# (FF), and the half divider's at +72.9 ps hold (FF). One delay cell of that chain (PHASE_HOLD_CELL)
# moves onto the AND gate's input from the quarter divider: the quarter divider's paths keep their
# delay, to phase_qtr and to its own next state (+197.9 ps setup at SS before the move), and the half
# divider's path loses it. Sign-off's slack check reads this hold 19.8 ps shorter than the routed check
# (record t09: -8.5 ps against +11.3 ps at FF with the move alone; the capture clock comes through the
# twelve buffers of the balancing chain), so one more cell (PHASE_EXTRA_CELL, about 20 ps at FF and
# 57 ps at SS) goes on the same branch, where the quarter divider's setup had +94.7 ps at SS.
source [file join [file dirname [info script]] .. .. scripts route eco_procs.tcl]
source [file join [file dirname [info script]] netlist_procs.tcl]
set phase_cell $::env(PHASE_HOLD_CELL)
set block [ord::get_db_block]

# The chain ahead of phase_qtr/D, from the register back to the first cell that is no buffer or delay
# cell: the hold repair's cells, and the buffers that repair or resizing put among them.
set phase_reg [$block findInst {u_clock_gen.phase_qtr$_DFF_P_}]
if {$phase_reg eq "NULL"} {
  utl::error FLW 981 "The phase_qtr register is not in the design."
}
set chain {}
set net [[$phase_reg findITerm D] getNet]
while {1} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    utl::error FLW 982 "No driver on [$net getName] ahead of phase_qtr."
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    break
  }
  lappend chain $inst
  set net [[lindex [input_iterms $inst] 0] getNet]
}
set gate $inst

# The gate's input from the quarter divider.
set quarter_pin NULL
foreach iterm [input_iterms $gate] {
  set source [driver_iterm [$iterm getNet]]
  if {$source ne "NULL" && [string match {u_clock_gen.quarter_divider*} [[$source getInst] getName]]} {
    set quarter_pin $iterm
  }
}
if {$quarter_pin eq "NULL"} {
  utl::error FLW 983 "[$gate getName] ahead of phase_qtr has no input from the quarter divider."
}

# The delay cell that moves: the one nearest the gate.
set moved NULL
foreach inst [lreverse $chain] {
  if {[[$inst getMaster] getName] eq $phase_cell} {
    set moved $inst
    break
  }
}
if {$moved eq "NULL"} {
  utl::info FLW 984 "No $phase_cell in the hold chain ahead of phase_qtr ([llength $chain] cells); nothing moves."
} else {
  set before [eco_snapshot]
  global_route -start_incremental
  set moved_name [$moved getName]
  remove_buffers [list $moved_name]
  if {[$block findInst $moved_name] ne "NULL"} {
    utl::error FLW 985 "$moved_name was not removed."
  }
  # The clock generator's nets are dont_touch; the quarter divider's output is released for the insertion
  # alone, and the nets at both ends of the inserted cells are held again.
  set quarter_net [$quarter_pin getNet]
  set held [$quarter_net isDoNotTouch]
  $quarter_net setDoNotTouch 0
  unset_dont_use [get_lib_cells */$phase_cell]
  insert_buffer -load_pins [get_pins "[$gate getName]/[[$quarter_pin getMTerm] getName]"] -buffer_cell $phase_cell \
    -buffer_name phase_hold_0 -net_name phase_hold_net_0
  set_dont_use [get_lib_cells */$phase_cell]
  unset_dont_use [get_lib_cells */$::env(PHASE_EXTRA_CELL)]
  insert_buffer -load_pins [get_pins "[$gate getName]/[[$quarter_pin getMTerm] getName]"] \
    -buffer_cell $::env(PHASE_EXTRA_CELL) -buffer_name phase_hold_1 -net_name phase_hold_net_1
  set_dont_use [get_lib_cells */$::env(PHASE_EXTRA_CELL)]
  if {$held} {
    $quarter_net setDoNotTouch 1
    [$quarter_pin getNet] setDoNotTouch 1
  }
  detailed_placement
  check_placement -verbose
  set changed [eco_changed_nets $before]
  utl::info FLW 986 "$moved_name ($phase_cell) moved from the chain after [$gate getName] to its pin [[$quarter_pin getMTerm] getName], with a $::env(PHASE_EXTRA_CELL) after it; [dict size $changed] nets are routed again: [lrange [dict keys $changed] 0 9]"
  eco_route_again $changed
}

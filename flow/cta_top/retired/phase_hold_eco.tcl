# NOT IN THE BUILD. On the layout of t12 (2177bdc) this ECO found no cell to move (FLW-0984), so it
# was taken out of route/post_route.tcl. It runs as flow/cta_top/route/phase_hold_eco.tcl at commit
# a9e6d02, with PHASE_HOLD_CELL = HB4xp67_ASAP7_75t_R (the delay cell that moves onto the quarter
# divider's own branch) and PHASE_EXTRA_CELL = HB2xp67_ASAP7_75t_R (the cell added after it) set in
# route/config.mk there. Its paths count from the route folder.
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

# The chain ahead of phase_qtr/D: the hold repair's cells, and the buffers that repair or resizing put
# among them.
lassign [chain_ahead $block {u_clock_gen.phase_qtr$_DFF_P_}] chain gate
set quarter_pin [quarter_input $gate]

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
  insert_delay_cells $quarter_pin [list $phase_cell $::env(PHASE_EXTRA_CELL)] phase_hold
  detailed_placement
  check_placement -verbose
  set changed [eco_changed_nets $before]
  utl::info FLW 986 "$moved_name ($phase_cell) moved from the chain after [$gate getName] to its pin [[$quarter_pin getMTerm] getName], with a $::env(PHASE_EXTRA_CELL) after it; [dict size $changed] nets are routed again: [lrange [dict keys $changed] 0 9]"
  eco_route_again $changed
}

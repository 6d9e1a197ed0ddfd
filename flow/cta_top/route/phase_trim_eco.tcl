# ECO: SHORTER HOLD CHAINS AHEAD OF THE PHASE REGISTERS
# The phase registers sit at the end of the top's balancing chain, about 1.1 ns after the dividers at
# SS, so hold repair puts a chain of 20 to 30 buffers between each divider's AND gate and its phase
# register. Their delay grows more from FF to SS than the clock chain's does, and in record p13's
# layout the routed check read setup -39.2 ps at phase_half/D and -57.8 ps at phase_qtr/D (the half
# divider's path), with hold +129.6 and +54.1 ps at FF (phase_qtr's from the quarter divider). Hold
# cells nearest the gate come out of each chain: PHASE_HALF_TRIM ahead of phase_half, PHASE_SHARED_TRIM
# ahead of phase_qtr, where the quarter divider's path shares the chain, so PHASE_QUARTER_CELLS go on the
# AND gate's input from the quarter divider to keep that path's hold. Its setup had +116.1 ps at SS.
source [file join [file dirname [info script]] .. .. scripts route eco_procs.tcl]
source [file join [file dirname [info script]] netlist_procs.tcl]
set block [ord::get_db_block]

# COUNT hold cells out of the chain ahead of REGISTER, those nearest the gate first; returns the gate.
proc trim_chain {block register count} {
  lassign [chain_ahead $block $register] chain gate
  set holds {}
  foreach inst $chain {
    if {[string match hold* [$inst getName]]} {
      set holds [linsert $holds 0 $inst]
    }
  }
  if {[llength $holds] < $count + 4} {
    utl::error FLW 973 "Only [llength $holds] hold cells ahead of $register; $count would not leave four."
  }
  set names [lmap inst [lrange $holds 0 [expr {$count - 1}]] { $inst getName }]
  remove_buffers $names
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 974 "$name was not removed."
    }
  }
  utl::info FLW 975 "$count of the [llength $holds] hold cells ahead of $register taken out: $names"
  return $gate
}

set before [eco_snapshot]
global_route -start_incremental

# PHASE_HALF
trim_chain $block {u_clock_gen.phase_half$_DFF_P_} $::env(PHASE_HALF_TRIM)

# PHASE_QTR
set gate [trim_chain $block {u_clock_gen.phase_qtr$_DFF_P_} $::env(PHASE_SHARED_TRIM)]
insert_delay_cells [quarter_input $gate] $::env(PHASE_QUARTER_CELLS) phase_trim

detailed_placement
check_placement -verbose
set changed [eco_changed_nets $before]
utl::info FLW 977 "$::env(PHASE_QUARTER_CELLS) ahead of [$gate getName]; [dict size $changed] nets are routed again"
eco_route_again $changed
foreach register {phase_half phase_qtr} {
  report_checks -to [get_pins "u_clock_gen.${register}\$_DFF_P_/D"] -format end
  report_checks -path_delay min -to [get_pins "u_clock_gen.${register}\$_DFF_P_/D"] -format end
}

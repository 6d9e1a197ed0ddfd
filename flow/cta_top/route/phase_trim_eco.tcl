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

# The hold cells between a phase register's D and the first cell that is no buffer or delay cell,
# nearest that gate first, and the gate.
proc phase_chain {block register} {
  set reg [$block findInst $register]
  if {$reg eq "NULL"} {
    utl::error FLW 971 "$register is not in the design."
  }
  set holds {}
  set net [[$reg findITerm D] getNet]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      utl::error FLW 972 "No driver on [$net getName] ahead of $register."
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      set holds [linsert $holds 0 $inst]
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return [list $holds $inst]
}

proc trim_chain {block register count} {
  lassign [phase_chain $block $register] holds gate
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
set quarter_pin NULL
foreach iterm [input_iterms $gate] {
  set source [driver_iterm [$iterm getNet]]
  if {$source ne "NULL" && [string match {u_clock_gen.quarter_divider*} [[$source getInst] getName]]} {
    set quarter_pin $iterm
  }
}
if {$quarter_pin eq "NULL"} {
  utl::error FLW 976 "[$gate getName] ahead of phase_qtr has no input from the quarter divider."
}

# The clock generator's nets are dont_touch; the quarter divider's net is released for the insertion
# alone.
set quarter_net [$quarter_pin getNet]
set held [$quarter_net isDoNotTouch]
$quarter_net setDoNotTouch 0
set index 0
foreach cell $::env(PHASE_QUARTER_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
  insert_buffer -load_pins [get_pins "[$gate getName]/[[$quarter_pin getMTerm] getName]"] -buffer_cell $cell \
    -buffer_name phase_trim_$index -net_name phase_trim_net_$index
  set_dont_use [get_lib_cells */$cell]
  incr index
}
if {$held} {
  $quarter_net setDoNotTouch 1
  [$quarter_pin getNet] setDoNotTouch 1
}

detailed_placement
check_placement -verbose
set changed [eco_changed_nets $before]
utl::info FLW 977 "$::env(PHASE_QUARTER_CELLS) on [$gate getName]/[[$quarter_pin getMTerm] getName]; [dict size $changed] nets are routed again"
eco_route_again $changed
foreach register {phase_half phase_qtr} {
  report_checks -to [get_pins "u_clock_gen.${register}\$_DFF_P_/D"] -format end
  report_checks -path_delay min -to [get_pins "u_clock_gen.${register}\$_DFF_P_/D"] -format end
}

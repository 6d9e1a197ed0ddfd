# CLOCK GENERATOR TAPS
# The pins that clock_gen_detach.tcl took off clk_core join the tree again. The clk_half side joins
# where the tree first branches: from the port, through the buffers that each drive one load, to the
# first net with several loads, which the tree builder puts beside the clock generator. The clk_qtr
# side joins the clock port's own net, before the trunk's buffers, through a buffer of its own.
source [file join [file dirname [info script]] netlist_procs.tcl]
set block [ord::get_db_block]
set root_net [[$block findBTerm clk_core] getNet]
set net $root_net
proc clock_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}
while {[llength [clock_net_loads $net]] == 1} {
  set load [lindex [clock_net_loads $net] 0]
  set inst [$load getInst]
  if {![[$inst getMaster] isCore] || ![string match BUF* [[$inst getMaster] getName]]} break
  set next ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set next [$iterm getNet]
    }
  }
  if {$next eq ""} break
  set net $next
}

# A clock buffer of MASTER named NAME, placed at AT, from IN_NET to a new clock net NET_NAME, which it
# returns.
proc clock_buffer {block master name at in_net net_name} {
  set out_net [odb::dbNet_create $block $net_name]
  $out_net setSigType CLOCK
  place_cell $block $master $name $in_net $out_net {*}[$at getLocation]
  return $out_net
}

# QUARTER TAP
# On the clock port's own net, about 140 um from the port, the quarter divider's clock pin saw a
# 149 ps slew at TT. A tree buffer beside the divider drives it and its mux from that net instead.
set divider [$block findInst {u_clock_gen.quarter_divider$_DFF_P_}]
set tap_net [clock_buffer $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] clk_qtr_tap_buffer \
  $divider $root_net clk_qtr_tap]
global_connect

# SHIFT BRANCH OF THE CLOCK MUXES
# In functional mode each divided clock reaches its mux through the divider's clock-to-output and the
# inverter after it; in shift the mux passes clk_core from the same tap with neither, so the clk_half
# and clk_qtr trees ran 56 to 67 ps (FF) and 120 to 143 ps (SS) ahead of their functional arrival,
# and flat timing of the shift mode found the fab_*, pt_out and s_axi_* outputs 26 ps short of hold
# at FF against the registers' mean arrival (record t08). Each mux's clk_core input therefore takes
# the tap through a chain of SHIFT_DELAY_BUFFERS buffers beside the mux, about 20 ps each at FF and
# 38 ps at SS with this load, so that the shift mode clocks the divided trees about as the functional
# mode does. The nets between the buffers are named apart from the buffers: with a net and a cell of
# one name, sign-off's parasitics check took five of these nets for nets without parasitics (record
# t09).
proc shift_delay_chain {block tap_net mux_name count} {
  set master [[ord::get_db] findMaster $::env(SHIFT_DELAY_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 941 "No cell $::env(SHIFT_DELAY_CELL) for the shift delay chain."
  }
  set mux [$block findInst $mux_name]
  regexp {u_(half|qtr)_clock_mux} $mux_name found divided
  set net $tap_net
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer $block $master clk_${divided}_shift_delay_$index $mux $net \
      clk_${divided}_shift_delay_net_$index]
  }
  return $net
}

foreach pin $::clock_gen_pins {
  lassign $pin inst_name mterm_name tap
  set inst [$block findInst $inst_name]
  set tap_net_of_pin [expr {$tap eq "root" ? $tap_net : $net}]
  if {[string match *_clock_mux.* $inst_name]} {
    set tap_net_of_pin [shift_delay_chain $block $tap_net_of_pin $inst_name $::env(SHIFT_DELAY_BUFFERS)]
  }
  [$inst findITerm $mterm_name] connect $tap_net_of_pin
  utl::info FLW 946 "$inst_name/$mterm_name joined to [$tap_net_of_pin getName]."
}
global_connect

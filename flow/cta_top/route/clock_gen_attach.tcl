# CLOCK GENERATOR TAPS
# The pins that clock_gen_detach.tcl took off clk_core join the tree again. The clk_half side joins
# where the tree first branches: from the port, through the buffers that each drive one load, to the
# first net with several loads, which the tree builder puts beside the clock generator. The clk_qtr
# side joins the clock port's own net, before the trunk's buffers.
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
foreach pin $::clock_gen_pins {
  lassign $pin inst_name mterm_name tap
  set inst [$block findInst $inst_name]
  [$inst findITerm $mterm_name] connect [expr {$tap eq "root" ? $root_net : $net}]
  utl::info FLW 946 "$inst_name/$mterm_name joined to [expr {$tap eq "root" ? [$root_net getName] : [$net getName]}]."
}

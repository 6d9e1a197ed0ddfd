# CLOCK GENERATOR TAPS
# The divided clocks leave clk_core through the divider registers and then cross their own trees, so
# the dividers have to be clocked early: balanced with the registers of the partitions, which carry
# their own insertion, they made clk_half arrive about 530 ps after clk_core. The dividers, the core
# reset synchronizer that releases them and the test inputs of both clock muxes are taken off the
# clk_core net here, so that the tree builder does not balance them, and are joined after the tree
# (clock_gen_attach.tcl): the clk_half side to the tree's first branch beside the clock generator,
# and the clk_qtr side to the clock port's own net. The clk_qtr tree, which reaches the pass-through
# registers at both die edges, came out about 114 ps later than the clk_half tree, and every path
# from clk_half to clk_qtr registers paid that in hold delay; the earlier tap gives most of it back.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk_core] getNet]
set patterns {
  u_clock_gen.half_divider* branch
  u_clock_gen.u_core_reset_sync.* branch
  u_clock_gen.u_half_clock_mux.u_clock_gate_or branch
  u_clock_gen.quarter_divider* root
  u_clock_gen.u_qtr_clock_mux.u_clock_gate_or root
}
set ::clock_gen_pins {}
foreach iterm [$root_net getITerms] {
  set name [[$iterm getInst] getName]
  foreach {pattern tap} $patterns {
    if {[string match $pattern $name]} {
      lappend ::clock_gen_pins [list $name [[$iterm getMTerm] getName] $tap]
      $iterm disconnect
      break
    }
  }
}
# Two dividers, two synchronizer stages and two mux inputs.
if {[llength $::clock_gen_pins] != 6} {
  utl::error FLW 944 "Expected 6 clock generator pins on [$root_net getName], found [llength $::clock_gen_pins]: $::clock_gen_pins"
}
utl::info FLW 945 "[llength $::clock_gen_pins] clock generator pins taken off [$root_net getName]."

# The gates between each divider and its mux carry the divided clock, which the tree builder does not
# size: timing repair left an INVxp33 there. They take the clock tree's drive.
foreach mux {u_clock_gen.u_half_clock_mux.u_clock_gate_or u_clock_gen.u_qtr_clock_mux.u_clock_gate_or} {
  foreach iterm [[$block findInst $mux] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      set kind [regexp -inline {^(INV|BUF)} [[$gate getMaster] getName]]
      if {$kind eq ""} continue
      set master [[ord::get_db] findMaster [dict get {INV INVx4_ASAP7_75t_R BUF BUFx4_ASAP7_75t_R} [lindex $kind 1]]]
      utl::info FLW 947 "[$gate getName]: [[$gate getMaster] getName] becomes [$master getName]."
      $gate swapMaster $master
    }
  }
}

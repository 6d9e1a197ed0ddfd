# SRAM CLOCK PINS
# Each SRAM joins the leaf net of the nearest rising-edge register of its own queue manager, which
# runs on clk_half alone, so that it is clocked with the registers around it.
set block [ord::get_db_block]
dict for {name clock_net} $::sram_clocks {
  set sram [$block findInst $name]
  lassign [[$sram findITerm clk] getAvgXY] found x y
  regexp {^([^.]+)\.} $name -> queue
  set best ""
  set distance 0
  foreach inst [$block getInsts] {
    if {![string match $queue.* [$inst getName]] || ![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set here [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $here < $distance} {
      set best $pin
      set distance $here
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "No rising-edge register of $queue to clock $name."
  }
  [$sram findITerm clk] connect [$best getNet]
}
utl::info FLW 943 "[dict size $::sram_clocks] SRAM clock pins joined to the register tree."

# SRAM CLOCK PINS
# The tree builder would put the 24 SRAMs on a macro tree of their own, which clocks them well before
# the channel registers that launch and capture their data, and hold repair then pays for it. Their
# clock pins are taken off the clock net here and joined to the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  dict set ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 941 "[dict size $::sram_clocks] SRAM clock pins taken off their clock nets."

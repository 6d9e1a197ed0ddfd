# INPUT PORT BUFFERS
# Port buffering leaves some inputs bare (those under case analysis or with a budget from the SDC), so
# every data input that still meets logic gets a buffer of its own here. Clock inputs and inputs that
# reach only macros are left as they are.
set block [ord::get_db_block]
set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set logic 0
  set clocked 0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isClocked]} {
      set clocked 1
    }
    if {![$master isBlock]} {
      incr logic
    }
  }
  if {$clocked || !$logic} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer -net_name port_net
  lappend buffered [$bterm getName]
}
utl::info FLW 961 "[llength $buffered] input ports buffered: [lrange $buffered 0 5]"

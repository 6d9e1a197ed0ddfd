# DIVIDED CLOCK SOURCES
# Each divider flop, the inverter after it and its test mux carry a divided clock before the clock
# tree starts at the mux. The placer spread them over the clock generator's row, and placement repair
# then strung up to seven slew buffers between divider and mux (400 ps on clk_qtr). Here, after
# global placement, each divider gets a flop of three times the drive, the three cells move together
# to the middle of the row, and their nets are marked so that repair leaves them unbuffered.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set row_y {}
foreach inst [$block getInsts] {
  if {[string match u_clock_gen.* [$inst getName]]} {
    lappend row_y [lindex [$inst getLocation] 1]
  }
}
set middle_y [expr {[tcl::mathop::+ {*}$row_y] / [llength $row_y]}]

set offset -2000
foreach {divider mux} {
  u_clock_gen.half_divider$_DFF_P_ u_clock_gen.u_half_clock_mux.u_clock_gate_or
  u_clock_gen.quarter_divider$_DFF_P_ u_clock_gen.u_qtr_clock_mux.u_clock_gate_or
} {
  set flop [$block findInst $divider]
  set gate [$block findInst $mux]
  if {$flop eq "NULL" || $gate eq "NULL"} {
    utl::error FLW 948 "No divider $divider or mux $mux."
  }
  set stronger [$db findMaster [regsub {x1_} [[$flop getMaster] getName] {x3_}]]
  if {$stronger ne "NULL"} {
    $flop swapMaster $stronger
  }
  # The cells between the flop's output and the mux input: at most one inverter or buffer.
  set chain [list $flop]
  set output [expr {[$flop findITerm QN] ne "NULL" ? [$flop findITerm QN] : [$flop findITerm Q]}]
  set marked [list [$output getNet]]
  foreach load [[$output getNet] getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach next [[$iterm getNet] getITerms] {
            if {[$next getInst] eq $gate} {
              lappend chain $inst
              lappend marked [$iterm getNet]
            }
          }
        }
      }
    }
  }
  lappend chain $gate
  foreach inst $chain {
    $inst setLocation [expr {$middle_x + $offset}] $middle_y
  }
  foreach net $marked {
    $net setDoNotTouch 1
  }
  utl::info FLW 949 "[join [lmap inst $chain { $inst getName }] { to }] placed together, [llength $marked] nets kept."
  set offset 2000
}

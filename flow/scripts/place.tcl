source [file join [file dirname $::env(DESIGN_CONFIG)] plan.tcl]

# CLOCK MUXES BESIDE THEIR PINS
# Each test mux is fixed two rows inside its clock pin, so that the clock reaches its registers
# through this level's own short tree and the inputs timed from that pin keep their hold margin.
set block [ord::get_db_block]
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]
foreach port $muxed_clock_ports {
  set bterm [$block findBTerm $port]
  set readers [lsort -unique [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]]
  if {[llength $readers] != 1} {
    utl::error FLW 911 "$port reaches [llength $readers] cells, not its mux alone."
  }
  set mux [lindex $readers 0]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set row [lindex $rows [expr {[$pin yMin] < [[$block getCoreArea] yMin] ? 2 : [llength $rows] - 3}] 1]
  set row_x [lindex [$row getOrigin] 0]
  set row_y [lindex [$row getOrigin] 1]
  set site_width [[$row getSite] getWidth]
  set width [[$mux getMaster] getWidth]

  # Step east from the pin until the mux clears the taps already in the row.
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [lindex [$inst getLocation] 1] == $row_y} {
      lappend taken [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set x [expr {$row_x + ([$pin xMin] - $row_x) / $site_width * $site_width}]
  set clear 0
  while {!$clear} {
    set clear 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [expr {$x + $site_width}]
        set clear 0
      }
    }
  }
  $mux setOrient [$row getOrient]
  $mux setLocation $x $row_y
  $mux setPlacementStatus FIRM
  utl::info FLW 912 "[$mux getName] ([[$mux getMaster] getName]) placed beside $port."
}

# PORT BITS
proc port_bits {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && [string map {\\ {}} $base] eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 901 "Port $name is not in the design."
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# EVEN SPREAD ON TRACKS
# The level's plan gives the ports of each edge in order (west to east, south to north) and one layer
# for each edge. Pins are spread evenly along the edge, 1 um clear of the corners, on that layer's
# tracks.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set pin_depth 0.480
set corner_margin 1.0
set placed {}
foreach {edge ports} $pin_edges {
  set layer [dict get $pin_layers $edge]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($units)}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set across [expr {$edge in {south north}}]
  lassign [expr {$across ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  set origin [expr {$origin / double($units)}]
  set step [expr {$step / double($units)}]
  set length [expr {($across ? [$die dx] : [$die dy]) / double($units)}]
  set names {}
  foreach port $ports {
    lappend names {*}[port_bits $block $port]
  }
  set tracks [expr {int(($length - 2 * $corner_margin) / $step)}]
  set stride [expr {$tracks / [llength $names]}]
  set first [expr {int($corner_margin / $step) + ($tracks - $stride * ([llength $names] - 1)) / 2}]
  set depth_position [dict get [list \
    south [expr {$pin_depth / 2}] \
    north [expr {[$die dy] / double($units) - $pin_depth / 2}] \
    west [expr {$pin_depth / 2}] \
    east [expr {[$die dx] / double($units) - $pin_depth / 2}]] $edge]
  set index 0
  foreach name $names {
    set along [expr {$origin + ($first + $index * $stride) * $step}]
    if {$across} {
      place_pin -pin_name $name -layer $layer -location [list $along $depth_position] -pin_size [list $width $pin_depth]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $depth_position $along] -pin_size [list $pin_depth $width]
    }
    lappend placed $name
    incr index
  }
  utl::info FLW 902 "[llength $names] pins on the $edge edge, every $stride tracks of $layer."
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $placed} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  utl::error FLW 903 "Ports with no edge: $unplaced"
}

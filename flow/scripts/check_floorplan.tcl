source [file join [file dirname $::env(DESIGN_CONFIG)] plan.tcl]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc result {name pass text} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
  if {!$pass} {
    incr failures
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
lassign $outline_width narrowest widest
result outline [expr {$width >= $narrowest && $width <= $widest}] \
  [format "die %.3f x %.3f um, %s to %s um wide" $width [microns [$die dy]] $narrowest $widest]
set settings_die [lmap value $::env(DIE_AREA) { expr {round($value * $units)} }]
result outline_settings [expr {$settings_die eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}] \
  "DIE_AREA $::env(DIE_AREA)"

# UTILIZATION
# Cells and taps over the core. Placement and its repairs add a few points to the plan's figure.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
set low [expr {$target_utilization - 5}]
set high [expr {$target_utilization + 7}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (%.0f to %.0f)" $utilization $low $high]

# ROUTING LAYERS
# Nothing of this level lies above its top layer, which the level above owns.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
result routing_settings [expr {$::env(MAX_ROUTING_LAYER) eq $top_routing_layer}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $top_routing_layer planned"
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]/[$layer getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$net getName]
      }
    }
  }
}
result layers [expr {![llength $above]}] "no wire above $top_routing_layer [lrange [lsort -unique $above] 0 4]"

# PINS
# Every port on the edge and layer of the plan, and the supply pins on the top routing layer.
set wanted {}
foreach {edge ports} $pin_edges {
  foreach port $ports {
    dict set wanted $port [list $edge [dict get $pin_layers $edge]]
  }
}
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
        continue
      }
      set edge [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north"
        : [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
      set port [string map {\\ {}} [regsub {\\?\[\d+\\?\]$} $name {}]]
      if {![dict exists $wanted $port] || [list $edge $layer] ne [dict get $wanted $port]} {
        lappend misplaced "$name ($edge, $layer)"
      }
    }
  }
}
result pin_sides [expr {![llength $misplaced]}] "[llength [$block getBTerms]] ports [lrange $misplaced 0 4]"
result supply_pins [expr {[lsort -unique $supply_layers] eq $top_routing_layer}] \
  "supply pins on [lsort -unique $supply_layers]"

# SCAN FLOPS
# Every plain flop is a scan flop with scan_en on its SE pin, but for the exempt ones.
source [file join [file dirname [info script]] registers.tcl]
set exempt [scan_exemptions $block [register_clocks]]
set scan 0
set unhooked {}
set unexplained {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    incr scan
    if {[lrange [driver_of [[$inst findITerm SE] getNet]] 0 1] ne {port scan_en}} {
      lappend unhooked [$inst getName]
    }
  } elseif {[regexp {^DFF[HL]QN} $cell] && ![dict exists $exempt [$inst getName]]} {
    lappend unexplained [$inst getName]
  }
}
result scan_flops [expr {$scan > 0 && ![llength $unexplained]}] \
  "$scan scan, [dict size $exempt] exempt [lrange $unexplained 0 4]"
result scan_enable [expr {![llength $unhooked]}] "SE from scan_en [lrange $unhooked 0 4]"

# SCAN CHAINS
# Each chain is walked back from its scan_out, through its gate with scan_en and the scan inputs, to
# its scan_in. Every scan flop lies on exactly one chain, and falling-edge flops come before
# rising-edge ones.
set on_chain {}
set broken {}
set lengths {}
foreach pair $::env(SCAN_PORTS) {
  lassign [split $pair :] scan_in scan_out
  set source [driver_of [[$block findBTerm $scan_out] getNet]]
  set gate [lindex $source 1]
  set data_pin ""
  if {[lindex $source 0] eq "cell" && [string match AND2* [[$gate getMaster] getName]]} {
    # Timing repair may swap the gate's two inputs.
    foreach {enable_pin other_pin} {B A A B} {
      if {[lrange [driver_of [[$gate findITerm $enable_pin] getNet]] 0 1] eq {port scan_en}} {
        set data_pin $other_pin
        break
      }
    }
  }
  if {$data_pin eq ""} {
    lappend broken "$scan_out has no AND gate with scan_en"
    lappend lengths 0
    continue
  }
  set source [driver_of [[$gate findITerm $data_pin] getNet]]
  set members {}
  while {[lindex $source 0] eq "cell"} {
    set inst [lindex $source 1]
    if {[$inst findITerm SI] eq "NULL" || [dict exists $on_chain [$inst getName]]} {
      lappend broken "$scan_out at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] 1
    set members [linsert $members 0 $inst]
    set source [driver_of [[$inst findITerm SI] getNet]]
  }
  if {[lrange $source 0 1] ne [list port $scan_in]} {
    set from [lindex $source 1]
    lappend broken "$scan_out from [lindex $source 0] [expr {[lindex $source 0] eq "cell" ? [$from getName] : $from}]"
  }
  set rising 0
  foreach inst $members {
    set edge [string index [[$inst getMaster] getName] 3]
    if {$edge eq "H"} {
      set rising 1
    } elseif {$rising} {
      lappend broken "$scan_out: [$inst getName] falls after a rising flop"
      break
    }
  }
  lappend lengths [llength $members]
}
result scan_chains [expr {![llength $broken] && [dict size $on_chain] == $scan}] \
  "[llength $lengths] chains of $lengths flops, [dict size $on_chain] of $scan scan flops [lrange $broken 0 3]"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}

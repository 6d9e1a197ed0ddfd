foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name pass text} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
  if {!$pass} {
    incr failures
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_text {box} {
  format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# OUTLINE
# About twice as wide as tall, and the die and core that the settings give.
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
result outline [expr {$aspect >= 1.7 && $aspect <= 2.3}] [format "die %.2f x %.2f um, %.2f to 1" $width $height $aspect]
set die_setting [lmap value $::env(DIE_AREA) { expr {round($value * $units)} }]
set core_setting [lmap value $::env(CORE_AREA) { expr {round($value * $units)} }]
result outline_setting [expr {$die_setting eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  && $core_setting eq [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}] \
  "DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"

# UTILIZATION
# Cells, taps and macros over the core. 62% was planned, and 58 to 66% is accepted at placement.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
result utilization [expr {$utilization >= 58.0 && $utilization <= 66.0}] [format "%.1f%%" $utilization]

# MACROS
# 8 partitions in R0, 8 header SRAMs in MY with their pins facing east, and 16 data banks in R0 with
# theirs facing west. Each lies inside the core, on the manufacturing grid, and overlaps no other.
set orientation {cta_port R0 fakeram_256x64 MY fakeram7_256x256 R0}
set expected {cta_port 8 fakeram_256x64 8 fakeram7_256x256 16}
set grid [$tech getManufacturingGrid]
set m4_pitch [[$tech findLayer M4] getPitch]
set counts {}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict incr counts $master
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getOrient] ne [dict get $orientation $master]} {
    lappend problems "$name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }

  # An SRAM's pins lie on its M4 edge, so it must sit on the M4 tracks.
  if {[string match fakeram* $master] && $y % $m4_pitch} {
    lappend problems "$name is off the M4 tracks"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
result macro_count [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}] $counts
result macros [expr {![llength $problems]}] \
  "[llength $macros] macros, problems: [expr {[llength $problems] ? [lrange $problems 0 4] : "none"}][expr {[llength $problems] > 5 ? " ..." : ""}]"

# COLUMNS AND CHANNELS
# Each column holds its partition in the south and, above it, the header, the logic channel and the
# two stacked banks. Partitions stand in port order, one column pitch of about 79 um apart, with
# channels of at most 12 um between them.
set partition_boxes {}
for {set port 0} {$port < 8} {incr port} {
  lappend partition_boxes [[$block findInst u_port$port] getBBox]
}
for {set port 0} {$port < 8} {incr port} {
  set box [lindex $partition_boxes $port]
  set column_x [$box xMin]
  set column_end [expr {$port < 7 ? [[lindex $partition_boxes [expr {$port + 1}]] xMin] : [$box xMax]}]
  if {$port < 7} {
    set pitch [microns [expr {$column_end - $column_x}]]
    set channel [microns [expr {$column_end - [$box xMax]}]]
    result column_$port [expr {abs($pitch - 79.0) <= 1.0}] [format "pitch %.3f um" $pitch]
    result channel_$port [expr {$channel > 0 && $channel <= 12.0}] [format "%.3f um to u_port[expr {$port + 1}]" $channel]
  }

  # The SRAMs whose instance name holds this port's number first
  set header {}
  set banks {}
  foreach inst $macros {
    if {![regexp {^\D*(\d+)} [$inst getName] -> number] || $number != $port} continue
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set header [$inst getBBox]
    } elseif {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      lappend banks [$inst getBBox]
    }
  }
  if {$header eq "" || [llength $banks] != 2} {
    result sram_$port 0 "port $port has no header or not two banks"
    continue
  }
  set column_west [expr {[$box xMin] - round(7.0 * $units)}]
  set column_east [expr {[$box xMax] + round(7.0 * $units)}]
  set bank_x [tcl::mathfunc::min [[lindex $banks 0] xMin] [[lindex $banks 1] xMin]]
  set logic_channel [microns [expr {$bank_x - [$header xMax]}]]
  set in_column [expr {[$header xMin] >= $column_west && $bank_x + [[lindex $banks 0] dx] <= $column_east}]
  set above [expr {[$header yMin] > [$box yMax] && [[lindex $banks 0] yMin] > [$box yMax] && [[lindex $banks 1] yMin] > [$box yMax]}]
  result sram_$port [expr {$in_column && $above && $logic_channel >= 27.0 && $logic_channel <= 31.0}] \
    [format "header, %.2f um logic channel, banks above u_port%d" $logic_channel $port]
}

# KEEP-OUTS
# No standard cell within 1 um of a macro, where the halos cut the rows.
set crowded 0
set halo [expr {round(1.0 * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set near [$macro getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] - $halo < [$box xMax]
        && [$box yMin] < [$near yMax] + $halo && [$near yMin] - $halo < [$box yMax]} {
      incr crowded
      break
    }
  }
}
result keep_out [expr {$crowded == 0}] "$crowded cells within 1 um of a macro"

# PINS
# Each group of ports on its edge. PHY, credit and PHY clock pins lie under their partition, fabric
# pins above their column, and clk_core within 20 um of the middle of the south edge.
proc pin_box {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  [lindex [$bterm getBPins] 0] getBBox
}

proc side_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set sides {
  north {fab_p*}
  south {phy_p* crd_p* clk_rx* rst_rx* clk_core rst_n test_mode scan_en scan_in* scan_out*}
  west  {pt_in* s_axi_* phase_*}
  east  {pt_out*}
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [pin_box $name]
  set side [side_of $box]
  set want ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $edge
      }
    }
  }
  incr checked
  if {$side ne $want} {
    lappend misplaced "$name $side"
    continue
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^(?:phy_p|crd_p|clk_rx|rst_rx)(\d)} $name -> port]} {
    set partition [lindex $partition_boxes $port]
    if {$centre < [$partition xMin] || $centre > [$partition xMax]} {
      lappend misplaced "$name not under u_port$port"
    }
  }
  if {[regexp {^fab_p(\d)} $name -> port]} {
    set partition [lindex $partition_boxes $port]
    if {$centre < [$partition xMin] - round(7.0 * $units) || $centre > [$partition xMax] + round(7.0 * $units)} {
      lappend misplaced "$name not above column $port"
    }
  }
  if {$name eq "clk_core" && abs($centre - ([$die xMin] + [$die xMax]) / 2) > round(20.0 * $units)} {
    lappend misplaced "clk_core off the middle"
  }
}
result pins [expr {![llength $misplaced]}] \
  "$checked ports, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : "none"}][expr {[llength $misplaced] > 5 ? " ..." : ""}]"

# ROUTING LAYERS
# Signals route on M2 to M7 and the grid ends on M7, so nothing of the top lies above M7.
result layer_setting [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
set high [lsort -unique $high]
result layers [expr {![llength $high]}] "pins and supply wires above M7: [llength $high]"

# PASS-THROUGH STRIPS
# Stage one within 12 um of the west core edge and stage two within 12 um of the east core edge.
set strays 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[string match u_pass_through.west_stage* $name] && [$box xMax] > [$core xMin] + round(12.0 * $units)} {
    incr strays
  }
  if {[string match u_pass_through.east_stage* $name] && [$box xMin] < [$core xMax] - round(12.0 * $units)} {
    incr strays
  }
}
result pass_through [expr {$strays == 0}] "$strays stage registers outside their strip"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures > 0}]

# ECO: A BRANCH OF ITS OWN FOR EACH PHASE OUTPUT
# The phase registers sit in cta_clock_gen at the middle of the die and drive the eight partitions'
# phase pins along the top of the partition band, the gearboxes, and the phase_* ports on the west edge.
# Repair built one buffer tree for all of these loads, so each port hung at the far end of a chain that
# ran past the partitions' pins: seven buffers and 257 ps at SS from the register's output to the
# phase_qtr port, and flat timing missed that output's setup by 30.5 ps (record t09). Here each port
# leaves its old net and gets an inverter of its own on the register's inverted output, then a chain of
# PHASE_OUTPUT_CELL buffers placed along the way to its pin, west along the register's row and then
# north along the west edge, one every PHASE_OUTPUT_STEP um. Buffers left without a load on the old
# branch are taken out.
source [file join [file dirname [info script]] .. .. scripts route eco_procs.tcl]
source [file join [file dirname [info script]] netlist_procs.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(PHASE_OUTPUT_CELL)]
set inverter_master [$db findMaster $::env(PHASE_OUTPUT_INVERTER)]
if {$buffer_master eq "NULL" || $inverter_master eq "NULL"} {
  utl::error FLW 987 "No cell $::env(PHASE_OUTPUT_CELL) or $::env(PHASE_OUTPUT_INVERTER) for the phase outputs."
}
set step [expr {round($::env(PHASE_OUTPUT_STEP) * $units)}]

# The number of inverters on the old branch from the register's QN net to the port's net: the new
# branch keeps the old one's polarity, an inverter from QN, so this must be odd.
proc inversions {qn_net net} {
  set count 0
  while {$net ne $qn_net} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      utl::error FLW 988 "[$net getName] on the way to the phase port has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr count
    } elseif {![regexp {^(BUF|HB)} $master]} {
      utl::error FLW 989 "[$inst getName] ($master) on the way to the phase port is no buffer or inverter."
    }
    set inputs [input_iterms $inst]
    if {![llength $inputs]} {
      utl::error FLW 990 "[$inst getName] on the way to the phase port has no input net."
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $count
}

# A buffer or inverter whose output net has no load any more goes, with that net; then its driver, if
# that is a buffer or inverter left without a load in turn. Returns the names of the nets whose loads
# changed; some of them may have gone later in the same walk.
proc remove_unloaded {block net} {
  set touched {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set inputs [input_iterms $inst]
    set in_net [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    utl::info FLW 991 "[$inst getName] ([[$inst getMaster] getName]) drove only the old branch to the port; taken out."
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$in_net ne "NULL"} {
      lappend touched [$in_net getName]
    }
    set net $in_net
  }
  return $touched
}

# FREE SITES ALONG THE WAY
# Detailed placement moves a cell to the nearest free site, whichever way that lies. Where the slice
# rows were full at a buffer's point it moved one buffer 30 um north, off the way and back: the
# branch was 555 um long where the way is 480 (record t10). Each buffer therefore takes a free site
# near its point that keeps the branch monotone, never east of or below the cell before it, and
# detailed placement finds it legal.

# The cells in the box, as a dict from each row's lower edge to the {xMin xMax} spans that they take
# in that row.
proc row_spans {block rows box} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set row_ys [lsort -integer -unique [lmap row $rows { [$row getBBox] yMin }]]
  set spans {}
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] <= $box_x0 || [$bbox xMin] >= $box_x1 || [$bbox yMax] <= $box_y0 || [$bbox yMin] >= $box_y1} {
      continue
    }
    # The rows whose lower edge lies in the cell's height, and the row that it starts inside.
    set first [lsearch -integer -bisect $row_ys [$bbox yMin]]
    for {set index [expr {max($first, 0)}]} {$index < [llength $row_ys]} {incr index} {
      set row_y [lindex $row_ys $index]
      if {$row_y >= [$bbox yMax]} {
        break
      }
      dict lappend spans $row_y [list [$bbox xMin] [$bbox xMax]]
    }
  }
  return $spans
}

# The placement regions, as {xMin yMin xMax yMax group} for each box. Detailed placement keeps cells
# that are no member of a region out of it, which had pushed the buffers out of the slice rows.
proc region_boxes {block} {
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  return $boxes
}

# The group of the region box that holds the span X0..X1 x Y0..Y1 whole, "" where it lies in none,
# or NULL where it straddles an edge of one.
proc region_of {regions x0 y0 x1 y1} {
  foreach box $regions {
    lassign $box rx0 ry0 rx1 ry1 group
    if {$x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} {
      continue
    }
    if {$x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1} {
      return $group
    }
    return NULL
  }
  return ""
}

# The free site nearest X Y for a cell WIDTH wide, inside the box {x0 y0 x1 y1} that the way allows,
# as {x y orientation group}, where group is that of the region that holds the site or "", or {} if
# there is none. A step along the way costs a third of a step across it.
proc free_site {rows spans regions width x y box} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set best {}
  set best_cost {}
  foreach row $rows {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {$row_y < $box_y0 || $row_y > $box_y1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set taken [expr {[dict exists $spans $row_y] ? [dict get $spans $row_y] : {}}]
    set first [expr {max([$row_box xMin], $box_x0)}]
    set first [expr {[$row_box xMin] + (($first - [$row_box xMin] + $site - 1) / $site) * $site}]
    set last [expr {min([$row_box xMax], $box_x1) - $width}]
    for {set cx $first} {$cx <= $last} {incr cx $site} {
      set cost [expr {abs($cx - $x) / 3.0 + abs($row_y - $y)}]
      if {$best_cost ne "" && $cost >= $best_cost} {
        continue
      }
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $cx + $width && [lindex $span 1] > $cx} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set group [region_of $regions $cx $row_y [expr {$cx + $width}] [$row_box yMax]]
      if {$group ne "NULL"} {
        set best [list $cx $row_y [$row getOrient] $group]
        set best_cost $cost
      }
    }
  }
  return $best
}

set before [eco_snapshot]
global_route -start_incremental
set rerouted {}
set planned {}
set branches {}
foreach port [lsort [lmap port [get_ports phase_*] { get_full_name $port }]] {
  set bterm [$block findBTerm $port]
  set reg [$block findInst "u_clock_gen.${port}\$_DFF_P_"]
  if {$bterm eq "NULL" || $reg eq "NULL"} {
    utl::error FLW 992 "No port $port or no register u_clock_gen.${port}\$_DFF_P_."
  }
  set qn_net [[$reg findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    utl::error FLW 993 "u_clock_gen.${port}\$_DFF_P_ has no net on QN."
  }
  # Path: from the register west along its row to the west edge's buffer column, then along the edge.
  set box [$reg getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set pin_y [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin]
  set core [$block getCoreArea]
  set edge_x [expr {[$core xMin] + round(1.0 * $units)}]
  # One buffer every step west along the row, then on along the edge to the pin's height, the step
  # carried on round the corner.
  set points {}
  for {set x [expr {$x0 - $step}]} {$x > $edge_x} {set x [expr {$x - $step}]} {
    lappend points [list $x $y0]
  }
  set sign [expr {$pin_y > $y0 ? 1 : -1}]
  for {set along [expr {$step - ($x0 - $edge_x) % $step}]} {$along < abs($pin_y - $y0)} {incr along $step} {
    lappend points [list $edge_x [expr {$y0 + $sign * $along}]]
  }

  # The old branch.
  set old_net [$bterm getNet]
  set count [inversions $qn_net $old_net]
  if {$count % 2 != 1} {
    utl::error FLW 994 "$port: $count inverters from the register's QN to the port; the new branch has one."
  }
  lappend rerouted [$old_net getName]
  $bterm disconnect
  lappend rerouted {*}[remove_unloaded $block $old_net]

  # The port's net keeps the port's name, as the netlist names it; an old net that kept other loads
  # takes another.
  set survivor [$block findNet $port]
  if {$survivor ne "NULL"} {
    $survivor rename ${port}_shared_branch
    lappend rerouted ${port}_shared_branch
  }

  # The new branch: the inverter beside the register, then the buffers, the last driving the port.
  # Each cell takes a free site within a window round its point, east of and above none before it.
  set cells [list [list $inverter_master ${port}_output_inverter $x0 $y0]]
  set index 0
  foreach point $points {
    incr index
    lappend cells [list $buffer_master ${port}_output_buffer_$index {*}$point]
  }
  set window [expr {round(20.0 * $units)}]
  set rows [$block getRows]
  set regions [region_boxes $block]
  set spans [row_spans $block $rows [list [expr {$edge_x - $window}] [expr {min($y0, $pin_y) - $window}] \
    [expr {$x0 + $window}] [expr {max($y0, $pin_y) + $window}]]]
  set last_x [expr {$x0 + [$inverter_master getWidth]}]
  set last_y $y0
  set net $qn_net
  set position 0
  dict set branches $port [list [$reg getLocation]]
  foreach cell $cells {
    lassign $cell master name x y
    set width [$master getWidth]
    if {$sign > 0} {
      set box [list [expr {$x - $window}] $last_y [expr {min($x + $window, $last_x + $width)}] \
        [expr {min($y + $window, $pin_y)}]]
    } else {
      set box [list [expr {$x - $window}] [expr {max($y - $window, $pin_y)}] \
        [expr {min($x + $window, $last_x + $width)}] $last_y]
    }
    set site [free_site $rows $spans $regions $width $x $y $box]
    if {![llength $site]} {
      utl::warn FLW 997 "$name: no free site within 20 um of its point on the way; detailed placement puts it."
      set site [list $x $y R0 ""]
    }
    lassign $site x y orient group
    # The last cell drives the port's net, which keeps the port's name.
    set out_net [odb::dbNet_create $block [expr {$name eq [lindex $cells end 1] ? $port : "${port}_output_net_$position"}]]
    incr position
    set inst [place_cell $block $master $name $net $out_net $x $y $orient]
    # A cell on a site inside a region joins the region's group, so that detailed placement keeps it there.
    if {$group ne ""} {
      $group addInst $inst
    }
    set row_spans_y [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
    dict set spans $y [lappend row_spans_y [list $x [expr {$x + $width}]]]
    dict set planned $name [list $x $y]
    dict lappend branches $port $name
    set net $out_net
    set last_x $x
    set last_y $y
  }
  $bterm connect $net
  utl::info FLW 995 "$port: an inverter and [expr {[llength $cells] - 1}] buffers of its own from [$reg getName] to its pin."
}
global_connect
detailed_placement
check_placement -verbose

# Each new cell where it was put, and the length of each branch from cell to cell and on to the pin.
dict for {name place} $planned {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($units)}]
  if {$moved > 0} {
    utl::warn FLW 998 "$name moved [format %.2f $moved] um in detailed placement."
  }
}
dict for {port branch} $branches {
  set places [list [lindex $branch 0]]
  foreach name [lrange $branch 1 end] {
    lappend places [[$block findInst $name] getLocation]
  }
  set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  lappend places [list [$pin_box xMin] [$pin_box yMin]]
  set length 0
  foreach from [lrange $places 0 end-1] to [lrange $places 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  utl::info FLW 999 "$port: [format %.1f [expr {$length / double($units)}]] um from cell to cell, register to pin."
}

set changed [eco_changed_nets $before]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
utl::info FLW 996 "[dict size $changed] nets are routed again after the phase output ECO."
eco_route_again $changed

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

set before [eco_snapshot]
global_route -start_incremental
set rerouted {}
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
  set names {}
  for {set index 0} {$index < [llength $points]} {incr index} {
    lappend names ${port}_output_net_$index
  }
  lappend names $port
  set net [odb::dbNet_create $block [lindex $names 0]]
  place_cell $block $inverter_master ${port}_output_inverter $qn_net $net $x0 $y0
  set index 0
  foreach point $points {
    incr index
    set next [odb::dbNet_create $block [lindex $names $index]]
    place_cell $block $buffer_master ${port}_output_buffer_$index $net $next {*}$point
    set net $next
  }
  $bterm connect $net
  utl::info FLW 995 "$port: an inverter and $index buffers of its own from [$reg getName] to its pin."
}
global_connect
detailed_placement
check_placement -verbose

set changed [eco_changed_nets $before]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
utl::info FLW 996 "[dict size $changed] nets are routed again after the phase output ECO."
eco_route_again $changed

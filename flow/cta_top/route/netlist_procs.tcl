# NETLIST EDITS ON THE TOP'S DATABASE
# What the clock generator's attach script and the ECO stages after routing share: a net's driver, a
# cell's connected inputs, and a new cell placed at a point and joined between two nets.

# The output pin that drives NET, or NULL.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The input pins of INST that are on a net.
proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# A cell of MASTER named NAME, placed at X Y (database units) in ORIENT, its input on IN_NET and its
# output on OUT_NET; returns the cell.
proc place_cell {block master name in_net out_net x y {orient R0}} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $in_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }
  return $inst
}

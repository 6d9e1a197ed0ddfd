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

# The cells between REGISTER's D and the first cell that is no buffer or delay cell, nearest the
# register first, and that cell (the gate).
proc chain_ahead {block register} {
  set reg [$block findInst $register]
  if {$reg eq "NULL"} {
    utl::error FLW 981 "$register is not in the design."
  }
  set chain {}
  set net [[$reg findITerm D] getNet]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      utl::error FLW 982 "No driver on [$net getName] ahead of $register."
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return [list $chain $inst]
}

# GATE's input from the quarter divider.
proc quarter_input {gate} {
  foreach iterm [input_iterms $gate] {
    set source [driver_iterm [$iterm getNet]]
    if {$source ne "NULL" && [string match {u_clock_gen.quarter_divider*} [[$source getInst] getName]]} {
      return $iterm
    }
  }
  utl::error FLW 983 "[$gate getName] has no input from the quarter divider."
}

# CELLS inserted one after another ahead of PIN, named PREFIX_0, PREFIX_1 and so on. The clock
# generator's nets are dont_touch; the pin's net is released for the insertion alone, and the nets at
# both ends of the inserted cells are held again.
proc insert_delay_cells {pin cells prefix} {
  set net [$pin getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set load [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  set index 0
  foreach cell $cells {
    unset_dont_use [get_lib_cells */$cell]
    insert_buffer -load_pins $load -buffer_cell $cell -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    set_dont_use [get_lib_cells */$cell]
    incr index
  }
  if {$held} {
    $net setDoNotTouch 1
    [$pin getNet] setDoNotTouch 1
  }
}

# REGISTER QUERIES
# Shared by the scan swap and the floorplan check, so that both leave out the same flops.

# The clock of each edge-triggered register, by database name.
proc register_clocks {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      dict set clocks [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }
  return $clocks
}

# What drives a net through buffers and inverters: {port NAME 0}, {cell INST INVERTED},
# {constant INST 0} for a tie cell, or {none {} 0}. INVERTED counts the inverters and a QN output.
proc driver_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] 0]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {[string match TIE* $cell]} {
      return [list constant $driver 0]
    }
    if {![regexp {^(BUF|INV|HB|CKINVDC)[x0-9]} $cell]} {
      set output_inverted [expr {[$driver findITerm QN] ne "NULL"}]
      return [list cell $driver [expr {($inverted + $output_inverted) % 2}]]
    }
    set inverted [expr {$inverted + [string match INV* $cell]}]
    set net [[$driver findITerm A] getNet]
  }
  return {none {} 0}
}

proc asynchronously_cleared {inst} {
  set pin [$inst findITerm RESETN]
  expr {$pin ne "NULL" && [lindex [driver_of [$pin getNet]] 0] ne "constant"}
}

# Whether a flop's output reaches a register's clock pin through at most two gates other than clock
# gates: a clock divider, whose output feeds a clock mux and then the divided tree.
proc drives_clock_pin {inst} {
  set frontier [list $inst]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach driver $frontier {
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          set load_inst [$load getInst]
          if {[[$load getMTerm] getName] in {CLK clk} && $load_inst ne $inst} {
            return 1
          }
          if {![string match ICG* [[$load_inst getMaster] getName]]} {
            lappend next $load_inst
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  return 0
}

# Flops that must stay out of the scan chains, with the reason: asynchronously cleared flops, reset
# synchronizers (from the flop whose data is tied high, through every flop that only delays it),
# first stages of a synchronizer (data straight from a register of another clock), and clock
# dividers, which are clocked from an early tap of the tree and bypassed in test mode.
proc scan_exemptions {block clocks} {
  set exempt {}
  set flops [lmap inst [$block getInsts] {
    if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set inst
  }]
  foreach inst $flops {
    lassign [driver_of [[$inst findITerm D] getNet]] kind source
    if {[asynchronously_cleared $inst] && $kind eq "constant"} {
      dict set exempt [$inst getName] "reset synchronizer"
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst $flops {
      set name [$inst getName]
      if {[dict exists $exempt $name]} continue
      lassign [driver_of [[$inst findITerm D] getNet]] kind source inverted
      if {$kind eq "cell" && !$inverted && [dict exists $exempt [$source getName]]
          && [dict get $exempt [$source getName]] eq "reset synchronizer"} {
        dict set exempt $name "reset synchronizer"
        set grown 1
      }
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $exempt $name]} continue
    lassign [driver_of [[$inst findITerm D] getNet]] kind source
    if {$kind eq "cell" && [dict exists $clocks $name] && [dict exists $clocks [$source getName]]
        && [dict get $clocks $name] ne [dict get $clocks [$source getName]]} {
      dict set exempt $name "first synchronizer stage"
    } elseif {[asynchronously_cleared $inst]} {
      dict set exempt $name "asynchronous clear"
    } elseif {[drives_clock_pin $inst]} {
      dict set exempt $name "clock divider"
    }
  }
  return $exempt
}

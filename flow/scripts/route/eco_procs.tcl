# ECO ON A ROUTED DATABASE
# What an edit after detailed routing needs around it: a snapshot of the cells and of each net's pins
# before the edit, the nets that the edit changed, and those nets routed again with the rest kept.

# Each cell's master, place and orientation, and each net's pins.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return [list $cells $pins]
}

# The signal nets of every cell that is new, resized or moved since the snapshot, and every net whose
# pins changed.
proc eco_changed_nets {snapshot} {
  lassign $snapshot cells pins
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
      if {![$net isSpecial]} {
        dict set changed $name $net
      }
    }
  }
  return $changed
}

# The changed nets lose their wires and are routed again (global_route -start_incremental came before
# the edit); the parasitics are extracted afresh and the worst slacks reported.
proc eco_route_again {changed} {
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route.spef
  read_spef $::env(RESULTS_DIR)/5_2_route.spef
  report_worst_slack -max
  report_worst_slack -min
}

# DRC REPAIR
# Violations that detailed routing leaves are mended by routing their nets again: each net named in
# the report loses its wires and the router runs once more, up to three rounds. Supply nets are never
# touched. The report of the last round stays where the flow expects it.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
  }
  close $handle
  if {![dict size $nets]} break
  utl::info FLW 925 "DRC repair round $round: [dict size $nets] nets routed again: [lrange [dict keys $nets] 0 9]"
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
if {$round > 1} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route.spef
  read_spef $::env(RESULTS_DIR)/5_2_route.spef
  report_worst_slack -max
  report_worst_slack -min
}

# SESSION AT ONE CORNER
set corner $::env(CHECK_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(CHECK_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# Every cell but the physical ones must have a timing view, or paths through it go untimed.
set unviewed {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[llength [get_lib_cells -quiet */$master]]} continue
  set physical 0
  foreach pattern $::env(CHECK_PHYSICAL_CELLS) {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    dict incr unviewed $master
  }
}
if {[dict size $unviewed]} {
  error "cells without a timing view: $unviewed"
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CHECK_OUTPUT).spef
read_spef $::env(CHECK_OUTPUT).spef

set block [ord::get_db_block]
set output [open $::env(CHECK_OUTPUT) w]

# ROUTER VIOLATIONS
# The router's last report lists one violation for each "violation type" line.
set violations 0
set report [open $::env(CHECK_DRC_REPORT)]
foreach line [split [read $report] \n] {
  if {[string match "*violation type*" $line]} {
    incr violations
  }
}
close $report
puts $output "drc_violations $violations"

# UNROUTED NETS
# A signal net with two or more pins and no wire. Nets inside one cell's pins only, such as a tie
# cell's, have no wire either.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $output "unrouted_nets [llength $unrouted] [lrange $unrouted 0 4]"

# SLACK
foreach kind {max min} {
  set slack [expr {[sta::worst_slack_cmd $kind] * 1e12}]
  set endpoints [sta::endpoint_violation_count $kind]
  puts $output [format "slack_%s_ps %.1f %d" [dict get {max setup min hold} $kind] $slack $endpoints]
}
close $output

# ECO: FASTER LAUNCH REGISTERS INTO THE PARTITIONS
# The partition's clock tree of record p13 is about 45 ps shorter at SS than before, so its inputs keep
# that much less of the cycle, and two qf_desc paths from the gearboxes missed setup by up to 16.7 ps
# in the routed check, where the repair after routing was taken back for the whole design. Each
# register that launches a path into a partition pin with less than LAUNCH_VT_TARGET ps of setup takes
# the SLVT cell of the same size. The flavours share one layout, so no wire changes.
set block [ord::get_db_block]
set swapped {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $::env(LAUNCH_VT_TARGET)] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![string match u_port*/* $endpoint]} continue
  set start [get_full_name [get_property $path startpoint]]
  if {[string first / $start] < 0} continue
  set name [string range $start 0 [expr {[string last / $start] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(R|L)$} $master -> base flavour]} continue
  set faster [[ord::get_db] findMaster ${base}_SL]
  if {$faster eq "NULL"} {
    utl::error FLW 961 "No ${base}_SL for $name."
  }
  $inst swapMaster $faster
  lappend swapped "$name ($master, [format %.1f [get_property $path slack]] ps to $endpoint)"
}
utl::info FLW 962 "[llength $swapped] launch registers take SLVT cells: $swapped"
report_worst_slack -max
report_worst_slack -min

# ECO: CREDIT PORT BUFFERS SIZED FOR HOLD
# Each credit output leaves its partition's register through the partition's output buffer and then the
# top's port buffer, on short nets that hold no repair cell. Timed flat with sign-off's extraction of both
# levels, the copies whose clock pins the top's tree reaches first read these outputs 8 to 13 ps shorter
# of hold at FF than the top's own timing through the partition's view (record t09: -0.4 ps in func and
# -4.6 ps in shift at crd_p1_*, where the routed check read +8.0 ps). Each crd_* port buffer whose hold
# slack here is under CRD_HOLD_TARGET ps, and whose setup slack is over CRD_SETUP_FLOOR ps, becomes
# CRD_HOLD_CELL, a delay cell of the same width in the same place: about 10 ps more at FF and 25 ps more
# at SS than the buffer.
source [file join [file dirname [info script]] .. .. scripts route eco_procs.tcl]
source [file join [file dirname [info script]] netlist_procs.tcl]
set block [ord::get_db_block]
set hold_master [[ord::get_db] findMaster $::env(CRD_HOLD_CELL)]
if {$hold_master eq "NULL"} {
  utl::error FLW 950 "No cell $::env(CRD_HOLD_CELL) for the credit port buffers."
}
set before [eco_snapshot]
global_route -start_incremental
set swapped {}
foreach port [get_ports crd_p*] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL"} {
    utl::error FLW 953 "No net on the port [get_full_name $port]."
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    utl::error FLW 954 "[get_full_name $port] has no driver."
  }
  set buffer [$driver getInst]
  set master [[$buffer getMaster] getName]
  if {![string match BUF* $master]} {
    utl::error FLW 955 "[get_full_name $port] is driven by [$buffer getName] ($master), no buffer."
  }
  if {[$hold_master getWidth] != [[$buffer getMaster] getWidth]} {
    utl::error FLW 956 "$::env(CRD_HOLD_CELL) and $master differ in width."
  }
  set hold [get_property $port slack_min]
  set setup [get_property $port slack_max]
  if {$hold < $::env(CRD_HOLD_TARGET) && $setup > $::env(CRD_SETUP_FLOOR)} {
    # The port buffers are dont_touch, so that repair leaves them; the swap lifts that for itself.
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $buffer swapMaster $hold_master
    $buffer setDoNotTouch $held
    lappend swapped "[get_full_name $port] ([format %.1f $hold] ps)"
  }
}
utl::info FLW 957 "[llength $swapped] credit port buffers became $::env(CRD_HOLD_CELL): [join [lrange $swapped 0 9] {, }]"
set changed [eco_changed_nets $before]
eco_route_again $changed

# ECO: HOLD AT THE PARTITIONS' SCAN INPUTS IN SHIFT
# In shift, each partition's scan_in is timed from the top's scan_in port, through its port buffer, to
# the partition's first chain flop, whose clock comes through the partition's test mux. At FF that hold
# came out short after routing: 6.7 ps at scan_in[7] in a timer session on the layout of b1ca481, and
# 11.2 ps (scan_in[7]) and 1.7 ps (scan_in[6]) in sign-off's slack check on a layout of 135c3a0 to which
# a hold repair after the tree had been added, with 50 ps more in hand at these inputs in the shift mode
# (record t07, run 6); that repair left them and was dropped. Each net from a scan_in port buffer to its partition gets one delay cell here, on the routed
# database: about 35 ps at FF. In shift, scan_in has 2,000 ps of setup budget in a 5,000 ps cycle; in
# the functional mode these ports have no setup check (constraints/cta_top.func.sdc).
set eco_cell $::env(SCAN_HOLD_CELL)
source [file join [file dirname [info script]] .. .. scripts route eco_procs.tcl]
set before [eco_snapshot]

global_route -start_incremental
unset_dont_use [get_lib_cells */$eco_cell]
set inserted 0
foreach index {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_port$index/scan_in]
  if {[llength $pin] != 1} {
    utl::error FLW 971 "u_port$index/scan_in not found"
  }
  insert_buffer -load_pins $pin -buffer_cell $eco_cell -buffer_name scan_hold_$index -net_name scan_hold_net_$index
  incr inserted
}
set_dont_use [get_lib_cells */$eco_cell]
detailed_placement
check_placement -verbose

# WIRES OF THE NETS THAT THE ECO CHANGED
set changed [eco_changed_nets $before]
utl::info FLW 972 "$inserted scan hold cells inserted; [dict size $changed] nets are routed again: [lrange [dict keys $changed] 0 9]"
eco_route_again $changed


# LAYOUT ADDITIONS
# Synthesis and layout read these lines after the functional constraints (tools/flow.mk joins the two
# files); sign-off reads the functional file alone, where it holds scan_en at 0.
#
# scan_en is free in the layout, so that it gets a buffer tree and its scan enables get hold repair.
# Its input delay above counts from the clk_core registers, and the crossing bound from clk_core to the
# PHY clocks would then hold its paths into each partition's clk_rx registers to one core cycle after
# the clk_core edge, across the die and the partition's own scan_en tree. In shift those registers run
# on clk_core through the test mux, so here scan_en is timed at them against their port's clk_rx, with
# the same budget, and not against the other clocks.
set scan_en_port [get_ports scan_en]
set rx_clock_names {}
for {set port 0} {$port < 8} {incr port} {
  lappend rx_clock_names clk_rx$port
  set_input_delay {*}[at_mean_arrival clk_rx$port] -max 256 -add_delay $scan_en_port
  set_input_delay {*}[at_mean_arrival clk_rx$port] -min 0 -add_delay $scan_en_port
}
# scan_en paths into clk_rx registers count from that clk_rx edge alone.
set_false_path -from [get_clocks {clk_core clk_half clk_qtr}] -through $scan_en_port -to [get_clocks clk_rx*]
for {set port 0} {$port < 8} {incr port} {
  set others [concat clk_core clk_half clk_qtr [lsearch -all -inline -not -exact $rx_clock_names clk_rx$port]]
  # scan_en paths into other clocks' registers do not count from this clk_rx edge.
  set_false_path -from [get_clocks clk_rx$port] -through $scan_en_port -to [get_clocks $others]
}

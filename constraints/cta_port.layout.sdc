
# LAYOUT ADDITIONS
# Synthesis and layout read these lines after the functional constraints (tools/flow.mk joins the two
# files); sign-off reads the functional file alone, where it holds scan_en at 0.
#
# scan_en is free in the layout, so that it gets a buffer tree and its scan enables get hold repair.
# Its input delay above counts from the clk_core registers, and the PHY crossing bound would then hold
# its paths into the clk_rx registers to 320 ps after the clk_core edge, which no buffer tree across
# the partition meets. In shift those registers run on clk_core through the test mux, so here scan_en
# is timed at them against their own clock, with the same budget, and not against clk_core.
set_input_delay {*}$rx_outside -max 256 -add_delay [get_ports scan_en]
set_input_delay {*}$rx_outside -min 0 -add_delay [get_ports scan_en]
# scan_en paths into clk_rx registers count from the clk_rx edge alone.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_rx]
# scan_en paths into clk_core registers count from the clk_core edge alone.
set_false_path -from [get_clocks clk_rx] -through [get_ports scan_en] -to [get_clocks clk_core]

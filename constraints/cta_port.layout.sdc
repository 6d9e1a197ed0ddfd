
# LAYOUT ADDITIONS
# Synthesis and layout read these lines after the functional constraints (tools/flow.mk joins the two
# files); sign-off reads the functional file alone, where it holds scan_en at 0, and the shift file.
#
# scan_en, which the functional constraints hold at 0, is freed in the layout, so that it and scan_in
# get buffer trees and hold repair at the scan enables and scan inputs. Held to the functional clocks
# they fail for no reason: scan_en into the clk_rx registers under the PHY crossing bound, and chains
# that start on falling-edge registers half a cycle after the scan_in edge. Here they are bounded by
# the shift budget (5,000 ps less 2,000 ps), and their hold checks stay as the functional constraints
# give them. The shift mode holds scan_en at 1, so this bound is where its change between shift and
# capture is timed: the tester changes scan_en with clk_core stopped, 3 ns before the next edge.
unset_case_analysis [get_ports scan_en]
set_max_delay 3000 -from [get_ports {scan_en scan_in*}]
# scan_out keeps its functional budget from the chain's last flop: the top times the partition by its
# views, which keep that arc whatever scan_en is, so the functional budget binds there. Its path from
# scan_en has the shift bound above.

# The clk_rx registers run on clk_core in shift, through the test mux, while the functional bound
# between the two clocks has no hold check. scan_en is therefore also timed against clk_rx, so that
# their scan enables get hold repair; the bound above covers its setup from either clock.
set_input_delay {*}$rx_outside -max 256 -add_delay [get_ports scan_en]
set_input_delay {*}$rx_outside -min 0 -add_delay [get_ports scan_en]

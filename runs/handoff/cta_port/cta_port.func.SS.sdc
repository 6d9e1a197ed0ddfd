# Written by make from constraints/cta_port.func.sdc on build/cta_port_route/results/6_final.odb.
# Every budget that the committed file counts from the mean clock arrival counts here from the
# register nearest that mean at SS (-reference_pin), so this file serves the SS corner alone.
# As in the committed file the clocks are ideal, so a session on the routed database adds
# set_propagated_clock [all_clocks].
set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name clk_core -period 640 [get_ports {clk_core}]
set_clock_uncertainty -setup 20 [get_clocks {clk_core}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core}]

# PHY CLOCK
# 1.5625 GHz plus 100 ppm, the fastest a PHY may run.
create_clock -name clk_rx -period 639.936 [get_ports {clk_rx}]
set_clock_uncertainty -setup 20 [get_clocks {clk_rx}]
set_clock_uncertainty -hold 8 [get_clocks {clk_rx}]

# MODE
# Functional mode: the clk_rx test mux passes clk_rx to the FIFO write side.
set_case_analysis 0 [get_ports {test_mode}]

# scan_en is 0 outside shift; the shift mode times the chains at the shift clock. The layout frees it
# again (cta_port.layout.sdc), so that the scan enables and scan inputs get buffers and hold repair.
set_case_analysis 0 [get_ports {scan_en}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {cfg_enable cfg_flit_256 clk_core clk_rx phase_half phase_qtr phy_data[*]
    phy_valid qf_desc[*] qf_valid rst_n rst_rx_n scan_en scan_in test_mode}]
set_load 5 [get_ports {crd_ack_seq[*] crd_data[*] crd_epoch[*] crd_init crd_io[*] crd_req[*] crd_retry
    crd_retry_seq[*] crd_rsp[*] crd_valid qw_data[*] qw_desc[*] qw_half qw_valid
    scan_out sts_crc_error sts_discard sts_retry}]
set_load 5 [get_ports {cfg_enable cfg_flit_256 clk_core clk_rx phase_half phase_qtr phy_data[*]
    phy_valid qf_desc[*] qf_valid rst_n rst_rx_n scan_en scan_in test_mode}]

# PHY RECEIVE
# The top's budget (256 ps max, 40 ps min from the clk_rxN pin edge) plus the top's path to this edge:
# about 10 um of wire and an input buffer, up to 30 ps late and 5 ps early, against a clock that may
# arrive up to 15 ps after the top's pin. The maximum is rounded up to 290 ps.
set_input_delay -clock clk_rx -max 290 [get_ports {phy_data[*] phy_valid}]
set_input_delay -clock clk_rx -min 30 [get_ports {phy_data[*] phy_valid}]

# CREDIT UPDATES
# The top's 256 ps output budget, plus 30 ps for its wire and output buffer and 10 ps for the offset
# between this partition's mean clock arrival and the top's.
set_output_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -max 300 [get_ports {crd_ack_seq[*] crd_data[*] crd_epoch[*] crd_init crd_io[*] crd_req[*] crd_retry
    crd_retry_seq[*] crd_rsp[*] crd_valid}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -min 0 [get_ports {crd_ack_seq[*] crd_data[*] crd_epoch[*] crd_init crd_io[*] crd_req[*] crd_retry
    crd_retry_seq[*] crd_rsp[*] crd_valid}]

# DIVIDER PHASE
# The top's phase registers are clocked at the end of its balancing chain, and their nets run to all
# eight partitions. After the top's clock tree they reached the farthest partition's pin about 370 ps
# after this partition's mean register clock at SS, net of the clock pessimism that the top removes,
# and the nearest one at least 37 ps after it at FF (237 ps after its clk_core pin, whose registers
# are clocked at most 200 ps after the pin; record p13). The budgets keep 30 ps of that for the top's
# routing and 7 ps for hold. The 256 ps budget used before let the enable of the 64 descriptor
# registers grow until the top missed it by 43 ps.
set_input_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -max 400 [get_ports {phase_half phase_qtr}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -min 30 [get_ports {phase_half phase_qtr}]

# CONFIGURATION AND FREES
# From clk_half and clk_qtr registers in the column above. The divided clocks reach their registers
# about 115 ps after clk_core (765 against 650 ps of insertion), so with about 120 ps of clock-to-output
# and 60 ps of column wire these arrive 300 ps into the core cycle.
set_input_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -max 300 [get_ports {cfg_enable cfg_flit_256 qf_desc[*] qf_valid}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -min 0 [get_ports {cfg_enable cfg_flit_256 qf_desc[*] qf_valid}]

# QUEUE WRITES AND STATUS
# Captured by clk_half registers in the column above, which keep 40% of the core cycle for their wire
# and setup.
set_output_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -max 256 [get_ports {qw_data[*] qw_desc[*] qw_half qw_valid sts_crc_error sts_discard sts_retry}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -min 0 [get_ports {qw_data[*] qw_desc[*] qw_half qw_valid sts_crc_error sts_discard sts_retry}]

# TEST
set_input_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -max 256 [get_ports {scan_en scan_in}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -min 0 [get_ports {scan_en scan_in}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -max 256 [get_ports {scan_out}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out}]

# RESETS
# rst_n is released on clk_core by the clock generator above, and rst_rx_n comes from a top pin
# about 10 um below, with the PHY budget's 256 ps and 30 ps of wire and buffer.
set_input_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -max 256 [get_ports {rst_n}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_order_tracker.g_entry[7].address[36]$_DFF_P_/CLK}] -min 0 [get_ports {rst_n}]
set_input_delay -clock clk_rx -reference_pin [get_pins {u_rx_fifo.g_entry[6].data[119]$_DFF_P_/CLK}] -max 290 [get_ports {rst_rx_n}]
set_input_delay -clock clk_rx -reference_pin [get_pins {u_rx_fifo.g_entry[6].data[119]$_DFF_P_/CLK}] -min 0 [get_ports {rst_rx_n}]

# Both resets assert asynchronously and are released through a synchronizer in each domain, so their
# release is not held to a hold check. The bound keeps both clock latencies, because the input delay
# counts from the mean register clock arrival; it then holds budget and wire to one core cycle.
set_max_delay 640 -from [get_ports {rst_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_n rst_rx_n}]

# PHY CROSSINGS
# The FIFO pointers cross as Gray code through two-flop synchronizers, and the entries are read only
# after their pointer has crossed. The delay is bounded to half a cycle so that no two pointer bits
# land a whole cycle apart, and hold is not checked across the asynchronous boundary.
set_max_delay -ignore_clock_latency 320 -from [get_clocks {clk_rx}] -to [get_clocks {clk_core}]
set_max_delay -ignore_clock_latency 320 -from [get_clocks {clk_core}] -to [get_clocks {clk_rx}]
set_false_path -hold -from [get_clocks {clk_rx}] -to [get_clocks {clk_core}]
set_false_path -hold -from [get_clocks {clk_core}] -to [get_clocks {clk_rx}]

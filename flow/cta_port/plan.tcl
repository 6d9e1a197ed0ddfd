# PINS
# Ports along each edge from west to east, in the order of the top's pins, bit 0 first.
set pin_edges {
  south {
    rst_rx_n phy_valid phy_data clk_rx
    crd_valid crd_init crd_req crd_rsp crd_data crd_io crd_retry crd_retry_seq crd_ack_seq crd_epoch
    test_mode scan_en scan_in scan_out
  }
  north {
    rst_n phase_half phase_qtr cfg_enable cfg_flit_256
    sts_crc_error sts_discard sts_retry
    qw_valid qw_half qw_data qw_desc
    clk_core qf_valid qf_desc
  }
}
set pin_layers {south M5 north M5}

# CLOCK MUXES
# Each test mux that a clock port feeds is placed beside that port's pin.
set muxed_clock_ports {clk_rx}

# TARGETS
# A partition fills its 79 um column less a channel of at most 12 um.
set outline_width {67.0 79.0}
set target_utilization 68.0
set top_routing_layer M5

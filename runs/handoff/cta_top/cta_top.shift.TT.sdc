# Written by make from constraints/cta_top.shift.sdc on build/cta_top_route/results/6_final.odb.
# Every budget that the committed file counts from the mean clock arrival counts here from the
# register nearest that mean at TT (-reference_pin), so this file serves the TT corner alone.
# As in the committed file the clocks are ideal, so a session on the routed database adds
# set_propagated_clock [all_clocks].
set_units -time ps -capacitance fF

# SHIFT CLOCK
# Every flop shifts on clk_core, through the test muxes of the divided clocks and of each partition's
# PHY clock.
create_clock -name clk_core -period 5000 [get_ports {clk_core}]
set_clock_uncertainty -setup 20 [get_clocks {clk_core}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core}]

# MODE
# In scan shift every test mux passes clk_core.
set_case_analysis 1 [get_ports {test_mode}]

# scan_en is static through shift. The tester changes it only with clk_core stopped and gives it 3 ns
# before the next clock edge, the bound to which the layout holds it (cta_top.layout.sdc).
set_case_analysis 1 [get_ports {scan_en}]

# SCAN FLOPS
# With scan_en at 1 every scan flop takes SI and never D, so the checks at D are disabled. Timed, they
# would have hold delay spent on functional paths that shift does not use.
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFHx1_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFHx2_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFHx3_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFHx4_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFLx1_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFLx2_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFLx3_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFLx4_ASAP7_75t_L
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFHx1_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFHx2_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFHx3_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFHx4_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFLx1_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFLx2_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFLx3_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFLx4_ASAP7_75t_R
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFHx1_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFHx2_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFHx3_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFHx4_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFLx1_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFLx2_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFLx3_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFLx4_ASAP7_75t_SL}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFHx1_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFHx2_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFHx3_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFHx4_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFLx1_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFLx2_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFLx3_ASAP7_75t_L
    asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFLx4_ASAP7_75t_L
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFHx1_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFHx2_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFHx3_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFHx4_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFLx1_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFLx2_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFLx3_ASAP7_75t_R
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFLx4_ASAP7_75t_R
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFHx1_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFHx2_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFHx3_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFHx4_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFLx1_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFLx2_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFLx3_ASAP7_75t_SL
    asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFLx4_ASAP7_75t_SL}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFHx1_ASAP7_75t_R}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFHx2_ASAP7_75t_R}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFHx3_ASAP7_75t_R}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFHx4_ASAP7_75t_R}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFLx1_ASAP7_75t_R}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFLx2_ASAP7_75t_R}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFLx3_ASAP7_75t_R}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_RVT_TT_nldm_220123/SDFLx4_ASAP7_75t_R}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFHx1_ASAP7_75t_L}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFHx2_ASAP7_75t_L}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFHx3_ASAP7_75t_L}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFHx4_ASAP7_75t_L}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFLx1_ASAP7_75t_L}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFLx2_ASAP7_75t_L}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFLx3_ASAP7_75t_L}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_LVT_TT_nldm_220123/SDFLx4_ASAP7_75t_L}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFHx1_ASAP7_75t_SL}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFHx2_ASAP7_75t_SL}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFHx3_ASAP7_75t_SL}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFHx4_ASAP7_75t_SL}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFLx1_ASAP7_75t_SL}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFLx2_ASAP7_75t_SL}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFLx3_ASAP7_75t_SL}]
set_disable_timing -from CLK -to D [get_lib_cells {asap7sc7p5t_SEQ_SLVT_TT_nldm_220123/SDFLx4_ASAP7_75t_SL}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays get twice the usual margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram7_256x256/fakeram7_256x256 fakeram_256x64/fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram7_256x256/fakeram7_256x256 fakeram_256x64/fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_rx4 clk_rx5 clk_rx6 clk_rx7
    fab_p0_ready fab_p1_ready fab_p2_ready fab_p3_ready fab_p4_ready fab_p5_ready
    fab_p6_ready fab_p7_ready phy_p0_data[*] phy_p0_valid phy_p1_data[*] phy_p1_valid
    phy_p2_data[*] phy_p2_valid phy_p3_data[*] phy_p3_valid phy_p4_data[*]
    phy_p4_valid phy_p5_data[*] phy_p5_valid phy_p6_data[*] phy_p6_valid
    phy_p7_data[*] phy_p7_valid pt_in[*] rst_n rst_rx0_n rst_rx1_n rst_rx2_n
    rst_rx3_n rst_rx4_n rst_rx5_n rst_rx6_n rst_rx7_n s_axi_araddr[*] s_axi_arvalid
    s_axi_awaddr[*] s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_wvalid scan_en scan_in[*] test_mode}]
set_load 5 [get_ports {crd_p0_ack_seq[*] crd_p0_data[*] crd_p0_epoch[*] crd_p0_init crd_p0_io[*]
    crd_p0_req[*] crd_p0_retry crd_p0_retry_seq[*] crd_p0_rsp[*] crd_p0_valid
    crd_p1_ack_seq[*] crd_p1_data[*] crd_p1_epoch[*] crd_p1_init crd_p1_io[*]
    crd_p1_req[*] crd_p1_retry crd_p1_retry_seq[*] crd_p1_rsp[*] crd_p1_valid
    crd_p2_ack_seq[*] crd_p2_data[*] crd_p2_epoch[*] crd_p2_init crd_p2_io[*]
    crd_p2_req[*] crd_p2_retry crd_p2_retry_seq[*] crd_p2_rsp[*] crd_p2_valid
    crd_p3_ack_seq[*] crd_p3_data[*] crd_p3_epoch[*] crd_p3_init crd_p3_io[*]
    crd_p3_req[*] crd_p3_retry crd_p3_retry_seq[*] crd_p3_rsp[*] crd_p3_valid
    crd_p4_ack_seq[*] crd_p4_data[*] crd_p4_epoch[*] crd_p4_init crd_p4_io[*]
    crd_p4_req[*] crd_p4_retry crd_p4_retry_seq[*] crd_p4_rsp[*] crd_p4_valid
    crd_p5_ack_seq[*] crd_p5_data[*] crd_p5_epoch[*] crd_p5_init crd_p5_io[*]
    crd_p5_req[*] crd_p5_retry crd_p5_retry_seq[*] crd_p5_rsp[*] crd_p5_valid
    crd_p6_ack_seq[*] crd_p6_data[*] crd_p6_epoch[*] crd_p6_init crd_p6_io[*]
    crd_p6_req[*] crd_p6_retry crd_p6_retry_seq[*] crd_p6_rsp[*] crd_p6_valid
    crd_p7_ack_seq[*] crd_p7_data[*] crd_p7_epoch[*] crd_p7_init crd_p7_io[*]
    crd_p7_req[*] crd_p7_retry crd_p7_retry_seq[*] crd_p7_rsp[*] crd_p7_valid
    fab_p0_data[*] fab_p0_desc[*] fab_p0_valid fab_p1_data[*] fab_p1_desc[*]
    fab_p1_valid fab_p2_data[*] fab_p2_desc[*] fab_p2_valid fab_p3_data[*]
    fab_p3_desc[*] fab_p3_valid fab_p4_data[*] fab_p4_desc[*] fab_p4_valid
    fab_p5_data[*] fab_p5_desc[*] fab_p5_valid fab_p6_data[*] fab_p6_desc[*]
    fab_p6_valid fab_p7_data[*] fab_p7_desc[*] fab_p7_valid phase_half phase_qtr
    pt_out[*] s_axi_arready s_axi_awready s_axi_bresp[*] s_axi_bvalid s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid s_axi_wready scan_out[*]}]

# PORTS
# 40% of the shift cycle in and out. The PHY clocks reach nothing in this mode, but as inputs they
# still get a budget. Each input gets one budget: once the clock tree is built, an input delay counts
# from a reference pin, and the timer can then neither replace nor unset it, so the resets and the
# top's chain heads, whose budgets follow, are left out of this set.
set_input_delay -clock clk_core -reference_pin [get_pins {u_queue0.low_capture[216]$_DFF_P_/CLK}] -max 2000 [get_ports {clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_rx4 clk_rx5 clk_rx6 clk_rx7 fab_p0_ready
    fab_p1_ready fab_p2_ready fab_p3_ready fab_p4_ready fab_p5_ready fab_p6_ready
    fab_p7_ready phy_p0_data[*] phy_p0_valid phy_p1_data[*] phy_p1_valid
    phy_p2_data[*] phy_p2_valid phy_p3_data[*] phy_p3_valid phy_p4_data[*]
    phy_p4_valid phy_p5_data[*] phy_p5_valid phy_p6_data[*] phy_p6_valid
    phy_p7_data[*] phy_p7_valid pt_in[*] s_axi_araddr[*] s_axi_arvalid
    s_axi_awaddr[*] s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_wvalid scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] test_mode}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_queue0.low_capture[216]$_DFF_P_/CLK}] -min 0 [get_ports {clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_rx4 clk_rx5 clk_rx6 clk_rx7 fab_p0_ready
    fab_p1_ready fab_p2_ready fab_p3_ready fab_p4_ready fab_p5_ready fab_p6_ready
    fab_p7_ready phy_p0_data[*] phy_p0_valid phy_p1_data[*] phy_p1_valid
    phy_p2_data[*] phy_p2_valid phy_p3_data[*] phy_p3_valid phy_p4_data[*]
    phy_p4_valid phy_p5_data[*] phy_p5_valid phy_p6_data[*] phy_p6_valid
    phy_p7_data[*] phy_p7_valid pt_in[*] s_axi_araddr[*] s_axi_arvalid
    s_axi_awaddr[*] s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_wvalid scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] test_mode}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_queue0.low_capture[216]$_DFF_P_/CLK}] -max 2000 [get_ports {crd_p0_ack_seq[*] crd_p0_data[*] crd_p0_epoch[*] crd_p0_init crd_p0_io[*]
    crd_p0_req[*] crd_p0_retry crd_p0_retry_seq[*] crd_p0_rsp[*] crd_p0_valid
    crd_p1_ack_seq[*] crd_p1_data[*] crd_p1_epoch[*] crd_p1_init crd_p1_io[*]
    crd_p1_req[*] crd_p1_retry crd_p1_retry_seq[*] crd_p1_rsp[*] crd_p1_valid
    crd_p2_ack_seq[*] crd_p2_data[*] crd_p2_epoch[*] crd_p2_init crd_p2_io[*]
    crd_p2_req[*] crd_p2_retry crd_p2_retry_seq[*] crd_p2_rsp[*] crd_p2_valid
    crd_p3_ack_seq[*] crd_p3_data[*] crd_p3_epoch[*] crd_p3_init crd_p3_io[*]
    crd_p3_req[*] crd_p3_retry crd_p3_retry_seq[*] crd_p3_rsp[*] crd_p3_valid
    crd_p4_ack_seq[*] crd_p4_data[*] crd_p4_epoch[*] crd_p4_init crd_p4_io[*]
    crd_p4_req[*] crd_p4_retry crd_p4_retry_seq[*] crd_p4_rsp[*] crd_p4_valid
    crd_p5_ack_seq[*] crd_p5_data[*] crd_p5_epoch[*] crd_p5_init crd_p5_io[*]
    crd_p5_req[*] crd_p5_retry crd_p5_retry_seq[*] crd_p5_rsp[*] crd_p5_valid
    crd_p6_ack_seq[*] crd_p6_data[*] crd_p6_epoch[*] crd_p6_init crd_p6_io[*]
    crd_p6_req[*] crd_p6_retry crd_p6_retry_seq[*] crd_p6_rsp[*] crd_p6_valid
    crd_p7_ack_seq[*] crd_p7_data[*] crd_p7_epoch[*] crd_p7_init crd_p7_io[*]
    crd_p7_req[*] crd_p7_retry crd_p7_retry_seq[*] crd_p7_rsp[*] crd_p7_valid
    fab_p0_data[*] fab_p0_desc[*] fab_p0_valid fab_p1_data[*] fab_p1_desc[*]
    fab_p1_valid fab_p2_data[*] fab_p2_desc[*] fab_p2_valid fab_p3_data[*]
    fab_p3_desc[*] fab_p3_valid fab_p4_data[*] fab_p4_desc[*] fab_p4_valid
    fab_p5_data[*] fab_p5_desc[*] fab_p5_valid fab_p6_data[*] fab_p6_desc[*]
    fab_p6_valid fab_p7_data[*] fab_p7_desc[*] fab_p7_valid phase_half phase_qtr
    pt_out[*] s_axi_arready s_axi_awready s_axi_bresp[*] s_axi_bvalid s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid s_axi_wready scan_out[*]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_queue0.low_capture[216]$_DFF_P_/CLK}] -min 0 [get_ports {crd_p0_ack_seq[*] crd_p0_data[*] crd_p0_epoch[*] crd_p0_init crd_p0_io[*]
    crd_p0_req[*] crd_p0_retry crd_p0_retry_seq[*] crd_p0_rsp[*] crd_p0_valid
    crd_p1_ack_seq[*] crd_p1_data[*] crd_p1_epoch[*] crd_p1_init crd_p1_io[*]
    crd_p1_req[*] crd_p1_retry crd_p1_retry_seq[*] crd_p1_rsp[*] crd_p1_valid
    crd_p2_ack_seq[*] crd_p2_data[*] crd_p2_epoch[*] crd_p2_init crd_p2_io[*]
    crd_p2_req[*] crd_p2_retry crd_p2_retry_seq[*] crd_p2_rsp[*] crd_p2_valid
    crd_p3_ack_seq[*] crd_p3_data[*] crd_p3_epoch[*] crd_p3_init crd_p3_io[*]
    crd_p3_req[*] crd_p3_retry crd_p3_retry_seq[*] crd_p3_rsp[*] crd_p3_valid
    crd_p4_ack_seq[*] crd_p4_data[*] crd_p4_epoch[*] crd_p4_init crd_p4_io[*]
    crd_p4_req[*] crd_p4_retry crd_p4_retry_seq[*] crd_p4_rsp[*] crd_p4_valid
    crd_p5_ack_seq[*] crd_p5_data[*] crd_p5_epoch[*] crd_p5_init crd_p5_io[*]
    crd_p5_req[*] crd_p5_retry crd_p5_retry_seq[*] crd_p5_rsp[*] crd_p5_valid
    crd_p6_ack_seq[*] crd_p6_data[*] crd_p6_epoch[*] crd_p6_init crd_p6_io[*]
    crd_p6_req[*] crd_p6_retry crd_p6_retry_seq[*] crd_p6_rsp[*] crd_p6_valid
    crd_p7_ack_seq[*] crd_p7_data[*] crd_p7_epoch[*] crd_p7_init crd_p7_io[*]
    crd_p7_req[*] crd_p7_retry crd_p7_retry_seq[*] crd_p7_rsp[*] crd_p7_valid
    fab_p0_data[*] fab_p0_desc[*] fab_p0_valid fab_p1_data[*] fab_p1_desc[*]
    fab_p1_valid fab_p2_data[*] fab_p2_desc[*] fab_p2_valid fab_p3_data[*]
    fab_p3_desc[*] fab_p3_valid fab_p4_data[*] fab_p4_desc[*] fab_p4_valid
    fab_p5_data[*] fab_p5_desc[*] fab_p5_valid fab_p6_data[*] fab_p6_desc[*]
    fab_p6_valid fab_p7_data[*] fab_p7_desc[*] fab_p7_valid phase_half phase_qtr
    pt_out[*] s_axi_arready s_axi_awready s_axi_bresp[*] s_axi_bvalid s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid s_axi_wready scan_out[*]}]

# The top's own chains start on falling-edge registers, the register slices' and SRAM input registers
# at the bottom of each column, so their scan inputs count from the falling edge.
set_input_delay -clock clk_core -reference_pin [get_pins {u_queue0.low_capture[216]$_DFF_P_/CLK}] -clock_fall -max 2000 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_queue0.low_capture[216]$_DFF_P_/CLK}] -clock_fall -min 0 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15]}]

# RESETS
# The resets keep the functional budget, within the one core cycle that bounds them below. rst_n
# reaches only the core reset synchronizer, which runs on an early tap of clk_core, so its budget
# counts from the clk_core pin edge, as in the functional mode. Each rst_rx*_n reaches only its
# partition's rst_rx_n pin, which the partition's timing view times against its clk_rx pin; no clock
# reaches that pin in shift, so the end has no clock latency, and a budget counted from the mean
# register arrival would charge the whole tree's latency to the port's wire (-266 ps at
# u_port0/rst_rx_n in the layout's timing of the shift mode, as the top's clock tree stood after
# t08). Its budget therefore counts from the clk_core pin edge too.
set_input_delay -clock clk_core -max 256 [get_ports {rst_n}]
set_input_delay -clock clk_core -min 0 [get_ports {rst_n}]
set_input_delay -clock clk_core -max 256 [get_ports {rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_rx4_n rst_rx5_n rst_rx6_n rst_rx7_n}]
set_input_delay -clock clk_core -min 0 [get_ports {rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_rx4_n rst_rx5_n rst_rx6_n rst_rx7_n}]

# The resets assert asynchronously and are released through a synchronizer in every domain they reach,
# so their release is not held to a hold check. The bound holds budget, port buffer and wire to one
# core cycle from the clk_core pin edge.
set_max_delay 640 -from [get_ports {rst_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_rx4_n rst_rx5_n rst_rx6_n
    rst_rx7_n}]

# Asynchronous assertion, synchronized release: no hold check on the reset ports.
set_false_path -hold -from [get_ports {rst_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_rx4_n rst_rx5_n rst_rx6_n
    rst_rx7_n}]

# The core reset synchronizer, on an early tap of clk_core, releases the divided clocks' reset
# synchronizers and clears the port reset delay. The synchronizers are built for a release at any time,
# and the port reset delay has all its inputs at 0 when the release comes (assertion
# port_delay_released_at_zero in rtl/cta_clock_gen.sv), so it stays at 0 whichever edge takes it.
# Their removal checks are left out; recovery stays timed.
set_false_path -hold -from [get_cells {u_clock_gen.u_core_reset_sync.rst_sync_n$_DFF_PN0_}] -to [get_cells {u_clock_gen.port_reset_delay[0]$_DFF_PN0_
    u_clock_gen.port_reset_delay[1]$_DFF_PN0_
    u_clock_gen.port_reset_delay[2]$_DFF_PN0_
    u_clock_gen.port_reset_delay[3]$_DFF_PN0_
    u_clock_gen.port_reset_delay[3]$_DFF_PN0__60757
    u_clock_gen.u_half_reset_sync.first_stage$_DFF_PN0_
    u_clock_gen.u_half_reset_sync.first_stage$_DFF_PN0__60754
    u_clock_gen.u_half_reset_sync.first_stage$_DFF_PN0__60755
    u_clock_gen.u_half_reset_sync.rst_sync_n$_DFF_PN0_
    u_clock_gen.u_qtr_reset_sync.first_stage$_DFF_PN0_
    u_clock_gen.u_qtr_reset_sync.first_stage$_DFF_PN0__60756
    u_clock_gen.u_qtr_reset_sync.rst_sync_n$_DFF_PN0_}]

# Written by make from constraints/cta_top.func.sdc on build/cta_top_route/results/6_final.odb.
# Every budget that the committed file counts from the mean clock arrival counts here from the
# register nearest that mean at TT (-reference_pin), so this file serves the TT corner alone.
# As in the committed file the clocks are ideal, so a session on the routed database adds
# set_propagated_clock [all_clocks].
set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name clk_core -period 640 [get_ports {clk_core}]
set_clock_uncertainty -setup 20 [get_clocks {clk_core}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core}]

# DIVIDED CLOCKS
# Each is defined on the output of its test mux, the first gate after the divider register. Both divide
# the core clock from its rising edge, so clk_half and clk_qtr rise together on a clk_core rising edge.
create_generated_clock -name clk_half -source [get_ports {clk_core}] -divide_by 2 [get_pins {u_clock_gen.u_half_clock_mux.u_clock_gate_or/Y}]
set_clock_uncertainty -setup 40 [get_clocks {clk_half}]
set_clock_uncertainty -hold 8 [get_clocks {clk_half}]
create_generated_clock -name clk_qtr -source [get_ports {clk_core}] -divide_by 4 [get_pins {u_clock_gen.u_qtr_clock_mux.u_clock_gate_or/Y}]
set_clock_uncertainty -setup 75 [get_clocks {clk_qtr}]
set_clock_uncertainty -hold 8 [get_clocks {clk_qtr}]

# PHY CLOCKS
# 1.5625 GHz plus 100 ppm, the fastest a PHY may run.
create_clock -name clk_rx0 -period 639.936 [get_ports {clk_rx0}]
set_clock_uncertainty -setup 20 [get_clocks {clk_rx0}]
set_clock_uncertainty -hold 8 [get_clocks {clk_rx0}]
create_clock -name clk_rx1 -period 639.936 [get_ports {clk_rx1}]
set_clock_uncertainty -setup 20 [get_clocks {clk_rx1}]
set_clock_uncertainty -hold 8 [get_clocks {clk_rx1}]
create_clock -name clk_rx2 -period 639.936 [get_ports {clk_rx2}]
set_clock_uncertainty -setup 20 [get_clocks {clk_rx2}]
set_clock_uncertainty -hold 8 [get_clocks {clk_rx2}]
create_clock -name clk_rx3 -period 639.936 [get_ports {clk_rx3}]
set_clock_uncertainty -setup 20 [get_clocks {clk_rx3}]
set_clock_uncertainty -hold 8 [get_clocks {clk_rx3}]
create_clock -name clk_rx4 -period 639.936 [get_ports {clk_rx4}]
set_clock_uncertainty -setup 20 [get_clocks {clk_rx4}]
set_clock_uncertainty -hold 8 [get_clocks {clk_rx4}]
create_clock -name clk_rx5 -period 639.936 [get_ports {clk_rx5}]
set_clock_uncertainty -setup 20 [get_clocks {clk_rx5}]
set_clock_uncertainty -hold 8 [get_clocks {clk_rx5}]
create_clock -name clk_rx6 -period 639.936 [get_ports {clk_rx6}]
set_clock_uncertainty -setup 20 [get_clocks {clk_rx6}]
set_clock_uncertainty -hold 8 [get_clocks {clk_rx6}]
create_clock -name clk_rx7 -period 639.936 [get_ports {clk_rx7}]
set_clock_uncertainty -setup 20 [get_clocks {clk_rx7}]
set_clock_uncertainty -hold 8 [get_clocks {clk_rx7}]

# MODE
# In functional mode every clock mux passes its functional clock.
set_case_analysis 0 [get_ports {test_mode}]

# scan_en is 0 outside shift; shift is timed in its own mode. The layout frees it again
# (cta_top.layout.sdc), so that the scan enables and scan inputs get buffers and hold repair.
set_case_analysis 0 [get_ports {scan_en}]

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

# PHY RECEIVE
# The PHY launches data and clock together, so these budgets count from the clk_rxN pin edge.
set_input_delay -clock clk_rx0 -max 256 [get_ports {phy_p0_data[*] phy_p0_valid}]
set_input_delay -clock clk_rx0 -min 40 [get_ports {phy_p0_data[*] phy_p0_valid}]
set_input_delay -clock clk_rx1 -max 256 [get_ports {phy_p1_data[*] phy_p1_valid}]
set_input_delay -clock clk_rx1 -min 40 [get_ports {phy_p1_data[*] phy_p1_valid}]
set_input_delay -clock clk_rx2 -max 256 [get_ports {phy_p2_data[*] phy_p2_valid}]
set_input_delay -clock clk_rx2 -min 40 [get_ports {phy_p2_data[*] phy_p2_valid}]
set_input_delay -clock clk_rx3 -max 256 [get_ports {phy_p3_data[*] phy_p3_valid}]
set_input_delay -clock clk_rx3 -min 40 [get_ports {phy_p3_data[*] phy_p3_valid}]
set_input_delay -clock clk_rx4 -max 256 [get_ports {phy_p4_data[*] phy_p4_valid}]
set_input_delay -clock clk_rx4 -min 40 [get_ports {phy_p4_data[*] phy_p4_valid}]
set_input_delay -clock clk_rx5 -max 256 [get_ports {phy_p5_data[*] phy_p5_valid}]
set_input_delay -clock clk_rx5 -min 40 [get_ports {phy_p5_data[*] phy_p5_valid}]
set_input_delay -clock clk_rx6 -max 256 [get_ports {phy_p6_data[*] phy_p6_valid}]
set_input_delay -clock clk_rx6 -min 40 [get_ports {phy_p6_data[*] phy_p6_valid}]
set_input_delay -clock clk_rx7 -max 256 [get_ports {phy_p7_data[*] phy_p7_valid}]
set_input_delay -clock clk_rx7 -min 40 [get_ports {phy_p7_data[*] phy_p7_valid}]

# CREDIT UPDATES
set_output_delay -clock clk_core -reference_pin [get_pins {u_clock_gen.phase_half$_DFF_P_/CLK}] -max 256 [get_ports {crd_p0_ack_seq[*] crd_p0_data[*] crd_p0_epoch[*] crd_p0_init crd_p0_io[*]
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
    crd_p7_req[*] crd_p7_retry crd_p7_retry_seq[*] crd_p7_rsp[*] crd_p7_valid}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_clock_gen.phase_half$_DFF_P_/CLK}] -min 0 [get_ports {crd_p0_ack_seq[*] crd_p0_data[*] crd_p0_epoch[*] crd_p0_init crd_p0_io[*]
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
    crd_p7_req[*] crd_p7_retry crd_p7_retry_seq[*] crd_p7_rsp[*] crd_p7_valid}]

# FABRIC
set_input_delay -clock clk_qtr -reference_pin [get_pins {u_gearbox6.fab_data[397]$_DFFE_PP_/CLK}] -max 1150 [get_ports {fab_p0_ready fab_p1_ready fab_p2_ready fab_p3_ready fab_p4_ready fab_p5_ready
    fab_p6_ready fab_p7_ready}]
set_input_delay -clock clk_qtr -reference_pin [get_pins {u_gearbox6.fab_data[397]$_DFFE_PP_/CLK}] -min 0 [get_ports {fab_p0_ready fab_p1_ready fab_p2_ready fab_p3_ready fab_p4_ready fab_p5_ready
    fab_p6_ready fab_p7_ready}]
set_output_delay -clock clk_qtr -reference_pin [get_pins {u_gearbox6.fab_data[397]$_DFFE_PP_/CLK}] -max 1150 [get_ports {fab_p0_data[*] fab_p0_desc[*] fab_p0_valid fab_p1_data[*] fab_p1_desc[*]
    fab_p1_valid fab_p2_data[*] fab_p2_desc[*] fab_p2_valid fab_p3_data[*]
    fab_p3_desc[*] fab_p3_valid fab_p4_data[*] fab_p4_desc[*] fab_p4_valid
    fab_p5_data[*] fab_p5_desc[*] fab_p5_valid fab_p6_data[*] fab_p6_desc[*]
    fab_p6_valid fab_p7_data[*] fab_p7_desc[*] fab_p7_valid}]
set_output_delay -clock clk_qtr -reference_pin [get_pins {u_gearbox6.fab_data[397]$_DFFE_PP_/CLK}] -min 0 [get_ports {fab_p0_data[*] fab_p0_desc[*] fab_p0_valid fab_p1_data[*] fab_p1_desc[*]
    fab_p1_valid fab_p2_data[*] fab_p2_desc[*] fab_p2_valid fab_p3_data[*]
    fab_p3_desc[*] fab_p3_valid fab_p4_data[*] fab_p4_desc[*] fab_p4_valid
    fab_p5_data[*] fab_p5_desc[*] fab_p5_valid fab_p6_data[*] fab_p6_desc[*]
    fab_p6_valid fab_p7_data[*] fab_p7_desc[*] fab_p7_valid}]

# PASS-THROUGH BUS
set_input_delay -clock clk_qtr -reference_pin [get_pins {u_gearbox6.fab_data[397]$_DFFE_PP_/CLK}] -max 1400 [get_ports {pt_in[*]}]
set_input_delay -clock clk_qtr -reference_pin [get_pins {u_gearbox6.fab_data[397]$_DFFE_PP_/CLK}] -min 0 [get_ports {pt_in[*]}]
set_output_delay -clock clk_qtr -reference_pin [get_pins {u_gearbox6.fab_data[397]$_DFFE_PP_/CLK}] -max 1280 [get_ports {pt_out[*]}]
set_output_delay -clock clk_qtr -reference_pin [get_pins {u_gearbox6.fab_data[397]$_DFFE_PP_/CLK}] -min 0 [get_ports {pt_out[*]}]

# REGISTERS
set_input_delay -clock clk_half -reference_pin [get_pins {u_queue6.desc_capture[6]$_DFF_P_/CLK}] -max 640 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] s_axi_awvalid s_axi_bready
    s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid}]
set_input_delay -clock clk_half -reference_pin [get_pins {u_queue6.desc_capture[6]$_DFF_P_/CLK}] -min 0 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] s_axi_awvalid s_axi_bready
    s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid}]
set_output_delay -clock clk_half -reference_pin [get_pins {u_queue6.desc_capture[6]$_DFF_P_/CLK}] -max 640 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] s_axi_bvalid s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid s_axi_wready}]
set_output_delay -clock clk_half -reference_pin [get_pins {u_queue6.desc_capture[6]$_DFF_P_/CLK}] -min 0 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] s_axi_bvalid s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid s_axi_wready}]

# READ CAPTURE TO GEARBOX
# The queue managers' read capture (candidate_*) loads only on the clk_half edges that fall between
# clk_qtr edges, on the enable high_read_done of the quarter phase, so the gearboxes never sample it on
# the edge it changes on. Its hold check is therefore moved to the next clk_half edge. The assertion
# read_capture_between_quarter_edges in rtl/cta_top.sv checks this enable in every bench run.
# Enable: rtl/cta_queue_manager.sv high_read_done
# Assertion: rtl/cta_top.sv read_capture_between_quarter_edges
set_multicycle_path -hold -start 1 -from [get_cells {u_queue0.candidate_desc[0]$_DFFE_PP_ u_queue0.candidate_desc[1]$_DFFE_PP_
    u_queue0.candidate_desc[2]$_DFFE_PP_ u_queue0.candidate_desc[3]$_DFFE_PP_
    u_queue0.candidate_desc[4]$_DFFE_PP_ u_queue0.candidate_desc[5]$_DFFE_PP_
    u_queue0.candidate_desc[6]$_DFFE_PP_ u_queue0.candidate_desc[7]$_DFFE_PP_
    u_queue0.candidate_desc[8]$_DFFE_PP_ u_queue0.candidate_desc[9]$_DFFE_PP_
    u_queue0.candidate_desc[10]$_DFFE_PP_ u_queue0.candidate_desc[11]$_DFFE_PP_
    u_queue0.candidate_desc[12]$_DFFE_PP_ u_queue0.candidate_desc[13]$_DFFE_PP_
    u_queue0.candidate_desc[14]$_DFFE_PP_ u_queue0.candidate_desc[15]$_DFFE_PP_
    u_queue0.candidate_desc[16]$_DFFE_PP_ u_queue0.candidate_desc[17]$_DFFE_PP_
    u_queue0.candidate_desc[18]$_DFFE_PP_ u_queue0.candidate_desc[19]$_DFFE_PP_
    u_queue0.candidate_desc[20]$_DFFE_PP_ u_queue0.candidate_desc[21]$_DFFE_PP_
    u_queue0.candidate_desc[22]$_DFFE_PP_ u_queue0.candidate_desc[23]$_DFFE_PP_
    u_queue0.candidate_desc[24]$_DFFE_PP_ u_queue0.candidate_desc[25]$_DFFE_PP_
    u_queue0.candidate_desc[26]$_DFFE_PP_ u_queue0.candidate_desc[27]$_DFFE_PP_
    u_queue0.candidate_desc[28]$_DFFE_PP_ u_queue0.candidate_desc[29]$_DFFE_PP_
    u_queue0.candidate_desc[30]$_DFFE_PP_ u_queue0.candidate_desc[31]$_DFFE_PP_
    u_queue0.candidate_desc[32]$_DFFE_PP_ u_queue0.candidate_desc[33]$_DFFE_PP_
    u_queue0.candidate_desc[34]$_DFFE_PP_ u_queue0.candidate_desc[35]$_DFFE_PP_
    u_queue0.candidate_desc[36]$_DFFE_PP_ u_queue0.candidate_desc[37]$_DFFE_PP_
    u_queue0.candidate_desc[38]$_DFFE_PP_ u_queue0.candidate_desc[39]$_DFFE_PP_
    u_queue0.candidate_desc[40]$_DFFE_PP_ u_queue0.candidate_desc[41]$_DFFE_PP_
    u_queue0.candidate_desc[42]$_DFFE_PP_ u_queue0.candidate_desc[43]$_DFFE_PP_
    u_queue0.candidate_desc[44]$_DFFE_PP_ u_queue0.candidate_desc[45]$_DFFE_PP_
    u_queue0.candidate_desc[46]$_DFFE_PP_ u_queue0.candidate_desc[47]$_DFFE_PP_
    u_queue0.candidate_desc[48]$_DFFE_PP_ u_queue0.candidate_desc[49]$_DFFE_PP_
    u_queue0.candidate_desc[50]$_DFFE_PP_ u_queue0.candidate_desc[51]$_DFFE_PP_
    u_queue0.candidate_desc[52]$_DFFE_PP_ u_queue0.candidate_desc[53]$_DFFE_PP_
    u_queue0.candidate_desc[54]$_DFFE_PP_ u_queue0.candidate_desc[55]$_DFFE_PP_
    u_queue0.candidate_desc[56]$_DFFE_PP_ u_queue0.candidate_desc[57]$_DFFE_PP_
    u_queue0.candidate_desc[58]$_DFFE_PP_ u_queue0.candidate_desc[59]$_DFFE_PP_
    u_queue0.candidate_desc[60]$_DFFE_PP_ u_queue0.candidate_desc[61]$_DFFE_PP_
    u_queue0.candidate_desc[62]$_DFFE_PP_ u_queue0.candidate_desc[63]$_DFFE_PP_
    u_queue0.candidate_high[0]$_DFFE_PP_ u_queue0.candidate_high[1]$_DFFE_PP_
    u_queue0.candidate_high[2]$_DFFE_PP_ u_queue0.candidate_high[3]$_DFFE_PP_
    u_queue0.candidate_high[4]$_DFFE_PP_ u_queue0.candidate_high[5]$_DFFE_PP_
    u_queue0.candidate_high[6]$_DFFE_PP_ u_queue0.candidate_high[7]$_DFFE_PP_
    u_queue0.candidate_high[8]$_DFFE_PP_ u_queue0.candidate_high[9]$_DFFE_PP_
    u_queue0.candidate_high[10]$_DFFE_PP_ u_queue0.candidate_high[11]$_DFFE_PP_
    u_queue0.candidate_high[12]$_DFFE_PP_ u_queue0.candidate_high[13]$_DFFE_PP_
    u_queue0.candidate_high[14]$_DFFE_PP_ u_queue0.candidate_high[15]$_DFFE_PP_
    u_queue0.candidate_high[16]$_DFFE_PP_ u_queue0.candidate_high[17]$_DFFE_PP_
    u_queue0.candidate_high[18]$_DFFE_PP_ u_queue0.candidate_high[19]$_DFFE_PP_
    u_queue0.candidate_high[20]$_DFFE_PP_ u_queue0.candidate_high[21]$_DFFE_PP_
    u_queue0.candidate_high[22]$_DFFE_PP_ u_queue0.candidate_high[23]$_DFFE_PP_
    u_queue0.candidate_high[24]$_DFFE_PP_ u_queue0.candidate_high[25]$_DFFE_PP_
    u_queue0.candidate_high[26]$_DFFE_PP_ u_queue0.candidate_high[27]$_DFFE_PP_
    u_queue0.candidate_high[28]$_DFFE_PP_ u_queue0.candidate_high[29]$_DFFE_PP_
    u_queue0.candidate_high[30]$_DFFE_PP_ u_queue0.candidate_high[31]$_DFFE_PP_
    u_queue0.candidate_high[32]$_DFFE_PP_ u_queue0.candidate_high[33]$_DFFE_PP_
    u_queue0.candidate_high[34]$_DFFE_PP_ u_queue0.candidate_high[35]$_DFFE_PP_
    u_queue0.candidate_high[36]$_DFFE_PP_ u_queue0.candidate_high[37]$_DFFE_PP_
    u_queue0.candidate_high[38]$_DFFE_PP_ u_queue0.candidate_high[39]$_DFFE_PP_
    u_queue0.candidate_high[40]$_DFFE_PP_ u_queue0.candidate_high[41]$_DFFE_PP_
    u_queue0.candidate_high[42]$_DFFE_PP_ u_queue0.candidate_high[43]$_DFFE_PP_
    u_queue0.candidate_high[44]$_DFFE_PP_ u_queue0.candidate_high[45]$_DFFE_PP_
    u_queue0.candidate_high[46]$_DFFE_PP_ u_queue0.candidate_high[47]$_DFFE_PP_
    u_queue0.candidate_high[48]$_DFFE_PP_ u_queue0.candidate_high[49]$_DFFE_PP_
    u_queue0.candidate_high[50]$_DFFE_PP_ u_queue0.candidate_high[51]$_DFFE_PP_
    u_queue0.candidate_high[52]$_DFFE_PP_ u_queue0.candidate_high[53]$_DFFE_PP_
    u_queue0.candidate_high[54]$_DFFE_PP_ u_queue0.candidate_high[55]$_DFFE_PP_
    u_queue0.candidate_high[56]$_DFFE_PP_ u_queue0.candidate_high[57]$_DFFE_PP_
    u_queue0.candidate_high[58]$_DFFE_PP_ u_queue0.candidate_high[59]$_DFFE_PP_
    u_queue0.candidate_high[60]$_DFFE_PP_ u_queue0.candidate_high[61]$_DFFE_PP_
    u_queue0.candidate_high[62]$_DFFE_PP_ u_queue0.candidate_high[63]$_DFFE_PP_
    u_queue0.candidate_high[64]$_DFFE_PP_ u_queue0.candidate_high[65]$_DFFE_PP_
    u_queue0.candidate_high[66]$_DFFE_PP_ u_queue0.candidate_high[67]$_DFFE_PP_
    u_queue0.candidate_high[68]$_DFFE_PP_ u_queue0.candidate_high[69]$_DFFE_PP_
    u_queue0.candidate_high[70]$_DFFE_PP_ u_queue0.candidate_high[71]$_DFFE_PP_
    u_queue0.candidate_high[72]$_DFFE_PP_ u_queue0.candidate_high[73]$_DFFE_PP_
    u_queue0.candidate_high[74]$_DFFE_PP_ u_queue0.candidate_high[75]$_DFFE_PP_
    u_queue0.candidate_high[76]$_DFFE_PP_ u_queue0.candidate_high[77]$_DFFE_PP_
    u_queue0.candidate_high[78]$_DFFE_PP_ u_queue0.candidate_high[79]$_DFFE_PP_
    u_queue0.candidate_high[80]$_DFFE_PP_ u_queue0.candidate_high[81]$_DFFE_PP_
    u_queue0.candidate_high[82]$_DFFE_PP_ u_queue0.candidate_high[83]$_DFFE_PP_
    u_queue0.candidate_high[84]$_DFFE_PP_ u_queue0.candidate_high[85]$_DFFE_PP_
    u_queue0.candidate_high[86]$_DFFE_PP_ u_queue0.candidate_high[87]$_DFFE_PP_
    u_queue0.candidate_high[88]$_DFFE_PP_ u_queue0.candidate_high[89]$_DFFE_PP_
    u_queue0.candidate_high[90]$_DFFE_PP_ u_queue0.candidate_high[91]$_DFFE_PP_
    u_queue0.candidate_high[92]$_DFFE_PP_ u_queue0.candidate_high[93]$_DFFE_PP_
    u_queue0.candidate_high[94]$_DFFE_PP_ u_queue0.candidate_high[95]$_DFFE_PP_
    u_queue0.candidate_high[96]$_DFFE_PP_ u_queue0.candidate_high[97]$_DFFE_PP_
    u_queue0.candidate_high[98]$_DFFE_PP_ u_queue0.candidate_high[99]$_DFFE_PP_
    u_queue0.candidate_high[100]$_DFFE_PP_ u_queue0.candidate_high[101]$_DFFE_PP_
    u_queue0.candidate_high[102]$_DFFE_PP_ u_queue0.candidate_high[103]$_DFFE_PP_
    u_queue0.candidate_high[104]$_DFFE_PP_ u_queue0.candidate_high[105]$_DFFE_PP_
    u_queue0.candidate_high[106]$_DFFE_PP_ u_queue0.candidate_high[107]$_DFFE_PP_
    u_queue0.candidate_high[108]$_DFFE_PP_ u_queue0.candidate_high[109]$_DFFE_PP_
    u_queue0.candidate_high[110]$_DFFE_PP_ u_queue0.candidate_high[111]$_DFFE_PP_
    u_queue0.candidate_high[112]$_DFFE_PP_ u_queue0.candidate_high[113]$_DFFE_PP_
    u_queue0.candidate_high[114]$_DFFE_PP_ u_queue0.candidate_high[115]$_DFFE_PP_
    u_queue0.candidate_high[116]$_DFFE_PP_ u_queue0.candidate_high[117]$_DFFE_PP_
    u_queue0.candidate_high[118]$_DFFE_PP_ u_queue0.candidate_high[119]$_DFFE_PP_
    u_queue0.candidate_high[120]$_DFFE_PP_ u_queue0.candidate_high[121]$_DFFE_PP_
    u_queue0.candidate_high[122]$_DFFE_PP_ u_queue0.candidate_high[123]$_DFFE_PP_
    u_queue0.candidate_high[124]$_DFFE_PP_ u_queue0.candidate_high[125]$_DFFE_PP_
    u_queue0.candidate_high[126]$_DFFE_PP_ u_queue0.candidate_high[127]$_DFFE_PP_
    u_queue0.candidate_high[128]$_DFFE_PP_ u_queue0.candidate_high[129]$_DFFE_PP_
    u_queue0.candidate_high[130]$_DFFE_PP_ u_queue0.candidate_high[131]$_DFFE_PP_
    u_queue0.candidate_high[132]$_DFFE_PP_ u_queue0.candidate_high[133]$_DFFE_PP_
    u_queue0.candidate_high[134]$_DFFE_PP_ u_queue0.candidate_high[135]$_DFFE_PP_
    u_queue0.candidate_high[136]$_DFFE_PP_ u_queue0.candidate_high[137]$_DFFE_PP_
    u_queue0.candidate_high[138]$_DFFE_PP_ u_queue0.candidate_high[139]$_DFFE_PP_
    u_queue0.candidate_high[140]$_DFFE_PP_ u_queue0.candidate_high[141]$_DFFE_PP_
    u_queue0.candidate_high[142]$_DFFE_PP_ u_queue0.candidate_high[143]$_DFFE_PP_
    u_queue0.candidate_high[144]$_DFFE_PP_ u_queue0.candidate_high[145]$_DFFE_PP_
    u_queue0.candidate_high[146]$_DFFE_PP_ u_queue0.candidate_high[147]$_DFFE_PP_
    u_queue0.candidate_high[148]$_DFFE_PP_ u_queue0.candidate_high[149]$_DFFE_PP_
    u_queue0.candidate_high[150]$_DFFE_PP_ u_queue0.candidate_high[151]$_DFFE_PP_
    u_queue0.candidate_high[152]$_DFFE_PP_ u_queue0.candidate_high[153]$_DFFE_PP_
    u_queue0.candidate_high[154]$_DFFE_PP_ u_queue0.candidate_high[155]$_DFFE_PP_
    u_queue0.candidate_high[156]$_DFFE_PP_ u_queue0.candidate_high[157]$_DFFE_PP_
    u_queue0.candidate_high[158]$_DFFE_PP_ u_queue0.candidate_high[159]$_DFFE_PP_
    u_queue0.candidate_high[160]$_DFFE_PP_ u_queue0.candidate_high[161]$_DFFE_PP_
    u_queue0.candidate_high[162]$_DFFE_PP_ u_queue0.candidate_high[163]$_DFFE_PP_
    u_queue0.candidate_high[164]$_DFFE_PP_ u_queue0.candidate_high[165]$_DFFE_PP_
    u_queue0.candidate_high[166]$_DFFE_PP_ u_queue0.candidate_high[167]$_DFFE_PP_
    u_queue0.candidate_high[168]$_DFFE_PP_ u_queue0.candidate_high[169]$_DFFE_PP_
    u_queue0.candidate_high[170]$_DFFE_PP_ u_queue0.candidate_high[171]$_DFFE_PP_
    u_queue0.candidate_high[172]$_DFFE_PP_ u_queue0.candidate_high[173]$_DFFE_PP_
    u_queue0.candidate_high[174]$_DFFE_PP_ u_queue0.candidate_high[175]$_DFFE_PP_
    u_queue0.candidate_high[176]$_DFFE_PP_ u_queue0.candidate_high[177]$_DFFE_PP_
    u_queue0.candidate_high[178]$_DFFE_PP_ u_queue0.candidate_high[179]$_DFFE_PP_
    u_queue0.candidate_high[180]$_DFFE_PP_ u_queue0.candidate_high[181]$_DFFE_PP_
    u_queue0.candidate_high[182]$_DFFE_PP_ u_queue0.candidate_high[183]$_DFFE_PP_
    u_queue0.candidate_high[184]$_DFFE_PP_ u_queue0.candidate_high[185]$_DFFE_PP_
    u_queue0.candidate_high[186]$_DFFE_PP_ u_queue0.candidate_high[187]$_DFFE_PP_
    u_queue0.candidate_high[188]$_DFFE_PP_ u_queue0.candidate_high[189]$_DFFE_PP_
    u_queue0.candidate_high[190]$_DFFE_PP_ u_queue0.candidate_high[191]$_DFFE_PP_
    u_queue0.candidate_high[192]$_DFFE_PP_ u_queue0.candidate_high[193]$_DFFE_PP_
    u_queue0.candidate_high[194]$_DFFE_PP_ u_queue0.candidate_high[195]$_DFFE_PP_
    u_queue0.candidate_high[196]$_DFFE_PP_ u_queue0.candidate_high[197]$_DFFE_PP_
    u_queue0.candidate_high[198]$_DFFE_PP_ u_queue0.candidate_high[199]$_DFFE_PP_
    u_queue0.candidate_high[200]$_DFFE_PP_ u_queue0.candidate_high[201]$_DFFE_PP_
    u_queue0.candidate_high[202]$_DFFE_PP_ u_queue0.candidate_high[203]$_DFFE_PP_
    u_queue0.candidate_high[204]$_DFFE_PP_ u_queue0.candidate_high[205]$_DFFE_PP_
    u_queue0.candidate_high[206]$_DFFE_PP_ u_queue0.candidate_high[207]$_DFFE_PP_
    u_queue0.candidate_high[208]$_DFFE_PP_ u_queue0.candidate_high[209]$_DFFE_PP_
    u_queue0.candidate_high[210]$_DFFE_PP_ u_queue0.candidate_high[211]$_DFFE_PP_
    u_queue0.candidate_high[212]$_DFFE_PP_ u_queue0.candidate_high[213]$_DFFE_PP_
    u_queue0.candidate_high[214]$_DFFE_PP_ u_queue0.candidate_high[215]$_DFFE_PP_
    u_queue0.candidate_high[216]$_DFFE_PP_ u_queue0.candidate_high[217]$_DFFE_PP_
    u_queue0.candidate_high[218]$_DFFE_PP_ u_queue0.candidate_high[219]$_DFFE_PP_
    u_queue0.candidate_high[220]$_DFFE_PP_ u_queue0.candidate_high[221]$_DFFE_PP_
    u_queue0.candidate_high[222]$_DFFE_PP_ u_queue0.candidate_high[223]$_DFFE_PP_
    u_queue0.candidate_high[224]$_DFFE_PP_ u_queue0.candidate_high[225]$_DFFE_PP_
    u_queue0.candidate_high[226]$_DFFE_PP_ u_queue0.candidate_high[227]$_DFFE_PP_
    u_queue0.candidate_high[228]$_DFFE_PP_ u_queue0.candidate_high[229]$_DFFE_PP_
    u_queue0.candidate_high[230]$_DFFE_PP_ u_queue0.candidate_high[231]$_DFFE_PP_
    u_queue0.candidate_high[232]$_DFFE_PP_ u_queue0.candidate_high[233]$_DFFE_PP_
    u_queue0.candidate_high[234]$_DFFE_PP_ u_queue0.candidate_high[235]$_DFFE_PP_
    u_queue0.candidate_high[236]$_DFFE_PP_ u_queue0.candidate_high[237]$_DFFE_PP_
    u_queue0.candidate_high[238]$_DFFE_PP_ u_queue0.candidate_high[239]$_DFFE_PP_
    u_queue0.candidate_high[240]$_DFFE_PP_ u_queue0.candidate_high[241]$_DFFE_PP_
    u_queue0.candidate_high[242]$_DFFE_PP_ u_queue0.candidate_high[243]$_DFFE_PP_
    u_queue0.candidate_high[244]$_DFFE_PP_ u_queue0.candidate_high[245]$_DFFE_PP_
    u_queue0.candidate_high[246]$_DFFE_PP_ u_queue0.candidate_high[247]$_DFFE_PP_
    u_queue0.candidate_high[248]$_DFFE_PP_ u_queue0.candidate_high[249]$_DFFE_PP_
    u_queue0.candidate_high[250]$_DFFE_PP_ u_queue0.candidate_high[251]$_DFFE_PP_
    u_queue0.candidate_high[252]$_DFFE_PP_ u_queue0.candidate_high[253]$_DFFE_PP_
    u_queue0.candidate_high[254]$_DFFE_PP_ u_queue0.candidate_high[255]$_DFFE_PP_
    u_queue0.candidate_low[0]$_DFFE_PP_ u_queue0.candidate_low[1]$_DFFE_PP_
    u_queue0.candidate_low[2]$_DFFE_PP_ u_queue0.candidate_low[3]$_DFFE_PP_
    u_queue0.candidate_low[4]$_DFFE_PP_ u_queue0.candidate_low[5]$_DFFE_PP_
    u_queue0.candidate_low[6]$_DFFE_PP_ u_queue0.candidate_low[7]$_DFFE_PP_
    u_queue0.candidate_low[8]$_DFFE_PP_ u_queue0.candidate_low[9]$_DFFE_PP_
    u_queue0.candidate_low[10]$_DFFE_PP_ u_queue0.candidate_low[11]$_DFFE_PP_
    u_queue0.candidate_low[12]$_DFFE_PP_ u_queue0.candidate_low[13]$_DFFE_PP_
    u_queue0.candidate_low[14]$_DFFE_PP_ u_queue0.candidate_low[15]$_DFFE_PP_
    u_queue0.candidate_low[16]$_DFFE_PP_ u_queue0.candidate_low[17]$_DFFE_PP_
    u_queue0.candidate_low[18]$_DFFE_PP_ u_queue0.candidate_low[19]$_DFFE_PP_
    u_queue0.candidate_low[20]$_DFFE_PP_ u_queue0.candidate_low[21]$_DFFE_PP_
    u_queue0.candidate_low[22]$_DFFE_PP_ u_queue0.candidate_low[23]$_DFFE_PP_
    u_queue0.candidate_low[24]$_DFFE_PP_ u_queue0.candidate_low[25]$_DFFE_PP_
    u_queue0.candidate_low[26]$_DFFE_PP_ u_queue0.candidate_low[27]$_DFFE_PP_
    u_queue0.candidate_low[28]$_DFFE_PP_ u_queue0.candidate_low[29]$_DFFE_PP_
    u_queue0.candidate_low[30]$_DFFE_PP_ u_queue0.candidate_low[31]$_DFFE_PP_
    u_queue0.candidate_low[32]$_DFFE_PP_ u_queue0.candidate_low[33]$_DFFE_PP_
    u_queue0.candidate_low[34]$_DFFE_PP_ u_queue0.candidate_low[35]$_DFFE_PP_
    u_queue0.candidate_low[36]$_DFFE_PP_ u_queue0.candidate_low[37]$_DFFE_PP_
    u_queue0.candidate_low[38]$_DFFE_PP_ u_queue0.candidate_low[39]$_DFFE_PP_
    u_queue0.candidate_low[40]$_DFFE_PP_ u_queue0.candidate_low[41]$_DFFE_PP_
    u_queue0.candidate_low[42]$_DFFE_PP_ u_queue0.candidate_low[43]$_DFFE_PP_
    u_queue0.candidate_low[44]$_DFFE_PP_ u_queue0.candidate_low[45]$_DFFE_PP_
    u_queue0.candidate_low[46]$_DFFE_PP_ u_queue0.candidate_low[47]$_DFFE_PP_
    u_queue0.candidate_low[48]$_DFFE_PP_ u_queue0.candidate_low[49]$_DFFE_PP_
    u_queue0.candidate_low[50]$_DFFE_PP_ u_queue0.candidate_low[51]$_DFFE_PP_
    u_queue0.candidate_low[52]$_DFFE_PP_ u_queue0.candidate_low[53]$_DFFE_PP_
    u_queue0.candidate_low[54]$_DFFE_PP_ u_queue0.candidate_low[55]$_DFFE_PP_
    u_queue0.candidate_low[56]$_DFFE_PP_ u_queue0.candidate_low[57]$_DFFE_PP_
    u_queue0.candidate_low[58]$_DFFE_PP_ u_queue0.candidate_low[59]$_DFFE_PP_
    u_queue0.candidate_low[60]$_DFFE_PP_ u_queue0.candidate_low[61]$_DFFE_PP_
    u_queue0.candidate_low[62]$_DFFE_PP_ u_queue0.candidate_low[63]$_DFFE_PP_
    u_queue0.candidate_low[64]$_DFFE_PP_ u_queue0.candidate_low[65]$_DFFE_PP_
    u_queue0.candidate_low[66]$_DFFE_PP_ u_queue0.candidate_low[67]$_DFFE_PP_
    u_queue0.candidate_low[68]$_DFFE_PP_ u_queue0.candidate_low[69]$_DFFE_PP_
    u_queue0.candidate_low[70]$_DFFE_PP_ u_queue0.candidate_low[71]$_DFFE_PP_
    u_queue0.candidate_low[72]$_DFFE_PP_ u_queue0.candidate_low[73]$_DFFE_PP_
    u_queue0.candidate_low[74]$_DFFE_PP_ u_queue0.candidate_low[75]$_DFFE_PP_
    u_queue0.candidate_low[76]$_DFFE_PP_ u_queue0.candidate_low[77]$_DFFE_PP_
    u_queue0.candidate_low[78]$_DFFE_PP_ u_queue0.candidate_low[79]$_DFFE_PP_
    u_queue0.candidate_low[80]$_DFFE_PP_ u_queue0.candidate_low[81]$_DFFE_PP_
    u_queue0.candidate_low[82]$_DFFE_PP_ u_queue0.candidate_low[83]$_DFFE_PP_
    u_queue0.candidate_low[84]$_DFFE_PP_ u_queue0.candidate_low[85]$_DFFE_PP_
    u_queue0.candidate_low[86]$_DFFE_PP_ u_queue0.candidate_low[87]$_DFFE_PP_
    u_queue0.candidate_low[88]$_DFFE_PP_ u_queue0.candidate_low[89]$_DFFE_PP_
    u_queue0.candidate_low[90]$_DFFE_PP_ u_queue0.candidate_low[91]$_DFFE_PP_
    u_queue0.candidate_low[92]$_DFFE_PP_ u_queue0.candidate_low[93]$_DFFE_PP_
    u_queue0.candidate_low[94]$_DFFE_PP_ u_queue0.candidate_low[95]$_DFFE_PP_
    u_queue0.candidate_low[96]$_DFFE_PP_ u_queue0.candidate_low[97]$_DFFE_PP_
    u_queue0.candidate_low[98]$_DFFE_PP_ u_queue0.candidate_low[99]$_DFFE_PP_
    u_queue0.candidate_low[100]$_DFFE_PP_ u_queue0.candidate_low[101]$_DFFE_PP_
    u_queue0.candidate_low[102]$_DFFE_PP_ u_queue0.candidate_low[103]$_DFFE_PP_
    u_queue0.candidate_low[104]$_DFFE_PP_ u_queue0.candidate_low[105]$_DFFE_PP_
    u_queue0.candidate_low[106]$_DFFE_PP_ u_queue0.candidate_low[107]$_DFFE_PP_
    u_queue0.candidate_low[108]$_DFFE_PP_ u_queue0.candidate_low[109]$_DFFE_PP_
    u_queue0.candidate_low[110]$_DFFE_PP_ u_queue0.candidate_low[111]$_DFFE_PP_
    u_queue0.candidate_low[112]$_DFFE_PP_ u_queue0.candidate_low[113]$_DFFE_PP_
    u_queue0.candidate_low[114]$_DFFE_PP_ u_queue0.candidate_low[115]$_DFFE_PP_
    u_queue0.candidate_low[116]$_DFFE_PP_ u_queue0.candidate_low[117]$_DFFE_PP_
    u_queue0.candidate_low[118]$_DFFE_PP_ u_queue0.candidate_low[119]$_DFFE_PP_
    u_queue0.candidate_low[120]$_DFFE_PP_ u_queue0.candidate_low[121]$_DFFE_PP_
    u_queue0.candidate_low[122]$_DFFE_PP_ u_queue0.candidate_low[123]$_DFFE_PP_
    u_queue0.candidate_low[124]$_DFFE_PP_ u_queue0.candidate_low[125]$_DFFE_PP_
    u_queue0.candidate_low[126]$_DFFE_PP_ u_queue0.candidate_low[127]$_DFFE_PP_
    u_queue0.candidate_low[128]$_DFFE_PP_ u_queue0.candidate_low[129]$_DFFE_PP_
    u_queue0.candidate_low[130]$_DFFE_PP_ u_queue0.candidate_low[131]$_DFFE_PP_
    u_queue0.candidate_low[132]$_DFFE_PP_ u_queue0.candidate_low[133]$_DFFE_PP_
    u_queue0.candidate_low[134]$_DFFE_PP_ u_queue0.candidate_low[135]$_DFFE_PP_
    u_queue0.candidate_low[136]$_DFFE_PP_ u_queue0.candidate_low[137]$_DFFE_PP_
    u_queue0.candidate_low[138]$_DFFE_PP_ u_queue0.candidate_low[139]$_DFFE_PP_
    u_queue0.candidate_low[140]$_DFFE_PP_ u_queue0.candidate_low[141]$_DFFE_PP_
    u_queue0.candidate_low[142]$_DFFE_PP_ u_queue0.candidate_low[143]$_DFFE_PP_
    u_queue0.candidate_low[144]$_DFFE_PP_ u_queue0.candidate_low[145]$_DFFE_PP_
    u_queue0.candidate_low[146]$_DFFE_PP_ u_queue0.candidate_low[147]$_DFFE_PP_
    u_queue0.candidate_low[148]$_DFFE_PP_ u_queue0.candidate_low[149]$_DFFE_PP_
    u_queue0.candidate_low[150]$_DFFE_PP_ u_queue0.candidate_low[151]$_DFFE_PP_
    u_queue0.candidate_low[152]$_DFFE_PP_ u_queue0.candidate_low[153]$_DFFE_PP_
    u_queue0.candidate_low[154]$_DFFE_PP_ u_queue0.candidate_low[155]$_DFFE_PP_
    u_queue0.candidate_low[156]$_DFFE_PP_ u_queue0.candidate_low[157]$_DFFE_PP_
    u_queue0.candidate_low[158]$_DFFE_PP_ u_queue0.candidate_low[159]$_DFFE_PP_
    u_queue0.candidate_low[160]$_DFFE_PP_ u_queue0.candidate_low[161]$_DFFE_PP_
    u_queue0.candidate_low[162]$_DFFE_PP_ u_queue0.candidate_low[163]$_DFFE_PP_
    u_queue0.candidate_low[164]$_DFFE_PP_ u_queue0.candidate_low[165]$_DFFE_PP_
    u_queue0.candidate_low[166]$_DFFE_PP_ u_queue0.candidate_low[167]$_DFFE_PP_
    u_queue0.candidate_low[168]$_DFFE_PP_ u_queue0.candidate_low[169]$_DFFE_PP_
    u_queue0.candidate_low[170]$_DFFE_PP_ u_queue0.candidate_low[171]$_DFFE_PP_
    u_queue0.candidate_low[172]$_DFFE_PP_ u_queue0.candidate_low[173]$_DFFE_PP_
    u_queue0.candidate_low[174]$_DFFE_PP_ u_queue0.candidate_low[175]$_DFFE_PP_
    u_queue0.candidate_low[176]$_DFFE_PP_ u_queue0.candidate_low[177]$_DFFE_PP_
    u_queue0.candidate_low[178]$_DFFE_PP_ u_queue0.candidate_low[179]$_DFFE_PP_
    u_queue0.candidate_low[180]$_DFFE_PP_ u_queue0.candidate_low[181]$_DFFE_PP_
    u_queue0.candidate_low[182]$_DFFE_PP_ u_queue0.candidate_low[183]$_DFFE_PP_
    u_queue0.candidate_low[184]$_DFFE_PP_ u_queue0.candidate_low[185]$_DFFE_PP_
    u_queue0.candidate_low[186]$_DFFE_PP_ u_queue0.candidate_low[187]$_DFFE_PP_
    u_queue0.candidate_low[188]$_DFFE_PP_ u_queue0.candidate_low[189]$_DFFE_PP_
    u_queue0.candidate_low[190]$_DFFE_PP_ u_queue0.candidate_low[191]$_DFFE_PP_
    u_queue0.candidate_low[192]$_DFFE_PP_ u_queue0.candidate_low[193]$_DFFE_PP_
    u_queue0.candidate_low[194]$_DFFE_PP_ u_queue0.candidate_low[195]$_DFFE_PP_
    u_queue0.candidate_low[196]$_DFFE_PP_ u_queue0.candidate_low[197]$_DFFE_PP_
    u_queue0.candidate_low[198]$_DFFE_PP_ u_queue0.candidate_low[199]$_DFFE_PP_
    u_queue0.candidate_low[200]$_DFFE_PP_ u_queue0.candidate_low[201]$_DFFE_PP_
    u_queue0.candidate_low[202]$_DFFE_PP_ u_queue0.candidate_low[203]$_DFFE_PP_
    u_queue0.candidate_low[204]$_DFFE_PP_ u_queue0.candidate_low[205]$_DFFE_PP_
    u_queue0.candidate_low[206]$_DFFE_PP_ u_queue0.candidate_low[207]$_DFFE_PP_
    u_queue0.candidate_low[208]$_DFFE_PP_ u_queue0.candidate_low[209]$_DFFE_PP_
    u_queue0.candidate_low[210]$_DFFE_PP_ u_queue0.candidate_low[211]$_DFFE_PP_
    u_queue0.candidate_low[212]$_DFFE_PP_ u_queue0.candidate_low[213]$_DFFE_PP_
    u_queue0.candidate_low[214]$_DFFE_PP_ u_queue0.candidate_low[215]$_DFFE_PP_
    u_queue0.candidate_low[216]$_DFFE_PP_ u_queue0.candidate_low[217]$_DFFE_PP_
    u_queue0.candidate_low[218]$_DFFE_PP_ u_queue0.candidate_low[219]$_DFFE_PP_
    u_queue0.candidate_low[220]$_DFFE_PP_ u_queue0.candidate_low[221]$_DFFE_PP_
    u_queue0.candidate_low[222]$_DFFE_PP_ u_queue0.candidate_low[223]$_DFFE_PP_
    u_queue0.candidate_low[224]$_DFFE_PP_ u_queue0.candidate_low[225]$_DFFE_PP_
    u_queue0.candidate_low[226]$_DFFE_PP_ u_queue0.candidate_low[227]$_DFFE_PP_
    u_queue0.candidate_low[228]$_DFFE_PP_ u_queue0.candidate_low[229]$_DFFE_PP_
    u_queue0.candidate_low[230]$_DFFE_PP_ u_queue0.candidate_low[231]$_DFFE_PP_
    u_queue0.candidate_low[232]$_DFFE_PP_ u_queue0.candidate_low[233]$_DFFE_PP_
    u_queue0.candidate_low[234]$_DFFE_PP_ u_queue0.candidate_low[235]$_DFFE_PP_
    u_queue0.candidate_low[236]$_DFFE_PP_ u_queue0.candidate_low[237]$_DFFE_PP_
    u_queue0.candidate_low[238]$_DFFE_PP_ u_queue0.candidate_low[239]$_DFFE_PP_
    u_queue0.candidate_low[240]$_DFFE_PP_ u_queue0.candidate_low[241]$_DFFE_PP_
    u_queue0.candidate_low[242]$_DFFE_PP_ u_queue0.candidate_low[243]$_DFFE_PP_
    u_queue0.candidate_low[244]$_DFFE_PP_ u_queue0.candidate_low[245]$_DFFE_PP_
    u_queue0.candidate_low[246]$_DFFE_PP_ u_queue0.candidate_low[247]$_DFFE_PP_
    u_queue0.candidate_low[248]$_DFFE_PP_ u_queue0.candidate_low[249]$_DFFE_PP_
    u_queue0.candidate_low[250]$_DFFE_PP_ u_queue0.candidate_low[251]$_DFFE_PP_
    u_queue0.candidate_low[252]$_DFFE_PP_ u_queue0.candidate_low[253]$_DFFE_PP_
    u_queue0.candidate_low[254]$_DFFE_PP_ u_queue0.candidate_low[255]$_DFFE_PP_
    u_queue0.candidate_tag[0]$_DFFE_PP_ u_queue0.candidate_tag[1]$_DFFE_PP_
    u_queue0.candidate_tag[2]$_DFFE_PP_ u_queue0.candidate_tag[3]$_DFFE_PP_
    u_queue0.candidate_tag[4]$_DFFE_PP_ u_queue0.candidate_tag[5]$_DFFE_PP_
    u_queue0.candidate_tag[6]$_DFFE_PP_ u_queue0.candidate_tag[7]$_DFFE_PP_
    u_queue0.candidate_tag[8]$_DFFE_PP_ u_queue0.candidate_valid$_DFFE_PP_
    u_queue1.candidate_desc[0]$_DFFE_PP_ u_queue1.candidate_desc[1]$_DFFE_PP_
    u_queue1.candidate_desc[2]$_DFFE_PP_ u_queue1.candidate_desc[3]$_DFFE_PP_
    u_queue1.candidate_desc[4]$_DFFE_PP_ u_queue1.candidate_desc[5]$_DFFE_PP_
    u_queue1.candidate_desc[6]$_DFFE_PP_ u_queue1.candidate_desc[7]$_DFFE_PP_
    u_queue1.candidate_desc[8]$_DFFE_PP_ u_queue1.candidate_desc[9]$_DFFE_PP_
    u_queue1.candidate_desc[10]$_DFFE_PP_ u_queue1.candidate_desc[11]$_DFFE_PP_
    u_queue1.candidate_desc[12]$_DFFE_PP_ u_queue1.candidate_desc[13]$_DFFE_PP_
    u_queue1.candidate_desc[14]$_DFFE_PP_ u_queue1.candidate_desc[15]$_DFFE_PP_
    u_queue1.candidate_desc[16]$_DFFE_PP_ u_queue1.candidate_desc[17]$_DFFE_PP_
    u_queue1.candidate_desc[18]$_DFFE_PP_ u_queue1.candidate_desc[19]$_DFFE_PP_
    u_queue1.candidate_desc[20]$_DFFE_PP_ u_queue1.candidate_desc[21]$_DFFE_PP_
    u_queue1.candidate_desc[22]$_DFFE_PP_ u_queue1.candidate_desc[23]$_DFFE_PP_
    u_queue1.candidate_desc[24]$_DFFE_PP_ u_queue1.candidate_desc[25]$_DFFE_PP_
    u_queue1.candidate_desc[26]$_DFFE_PP_ u_queue1.candidate_desc[27]$_DFFE_PP_
    u_queue1.candidate_desc[28]$_DFFE_PP_ u_queue1.candidate_desc[29]$_DFFE_PP_
    u_queue1.candidate_desc[30]$_DFFE_PP_ u_queue1.candidate_desc[31]$_DFFE_PP_
    u_queue1.candidate_desc[32]$_DFFE_PP_ u_queue1.candidate_desc[33]$_DFFE_PP_
    u_queue1.candidate_desc[34]$_DFFE_PP_ u_queue1.candidate_desc[35]$_DFFE_PP_
    u_queue1.candidate_desc[36]$_DFFE_PP_ u_queue1.candidate_desc[37]$_DFFE_PP_
    u_queue1.candidate_desc[38]$_DFFE_PP_ u_queue1.candidate_desc[39]$_DFFE_PP_
    u_queue1.candidate_desc[40]$_DFFE_PP_ u_queue1.candidate_desc[41]$_DFFE_PP_
    u_queue1.candidate_desc[42]$_DFFE_PP_ u_queue1.candidate_desc[43]$_DFFE_PP_
    u_queue1.candidate_desc[44]$_DFFE_PP_ u_queue1.candidate_desc[45]$_DFFE_PP_
    u_queue1.candidate_desc[46]$_DFFE_PP_ u_queue1.candidate_desc[47]$_DFFE_PP_
    u_queue1.candidate_desc[48]$_DFFE_PP_ u_queue1.candidate_desc[49]$_DFFE_PP_
    u_queue1.candidate_desc[50]$_DFFE_PP_ u_queue1.candidate_desc[51]$_DFFE_PP_
    u_queue1.candidate_desc[52]$_DFFE_PP_ u_queue1.candidate_desc[53]$_DFFE_PP_
    u_queue1.candidate_desc[54]$_DFFE_PP_ u_queue1.candidate_desc[55]$_DFFE_PP_
    u_queue1.candidate_desc[56]$_DFFE_PP_ u_queue1.candidate_desc[57]$_DFFE_PP_
    u_queue1.candidate_desc[58]$_DFFE_PP_ u_queue1.candidate_desc[59]$_DFFE_PP_
    u_queue1.candidate_desc[60]$_DFFE_PP_ u_queue1.candidate_desc[61]$_DFFE_PP_
    u_queue1.candidate_desc[62]$_DFFE_PP_ u_queue1.candidate_desc[63]$_DFFE_PP_
    u_queue1.candidate_high[0]$_DFFE_PP_ u_queue1.candidate_high[1]$_DFFE_PP_
    u_queue1.candidate_high[2]$_DFFE_PP_ u_queue1.candidate_high[3]$_DFFE_PP_
    u_queue1.candidate_high[4]$_DFFE_PP_ u_queue1.candidate_high[5]$_DFFE_PP_
    u_queue1.candidate_high[6]$_DFFE_PP_ u_queue1.candidate_high[7]$_DFFE_PP_
    u_queue1.candidate_high[8]$_DFFE_PP_ u_queue1.candidate_high[9]$_DFFE_PP_
    u_queue1.candidate_high[10]$_DFFE_PP_ u_queue1.candidate_high[11]$_DFFE_PP_
    u_queue1.candidate_high[12]$_DFFE_PP_ u_queue1.candidate_high[13]$_DFFE_PP_
    u_queue1.candidate_high[14]$_DFFE_PP_ u_queue1.candidate_high[15]$_DFFE_PP_
    u_queue1.candidate_high[16]$_DFFE_PP_ u_queue1.candidate_high[17]$_DFFE_PP_
    u_queue1.candidate_high[18]$_DFFE_PP_ u_queue1.candidate_high[19]$_DFFE_PP_
    u_queue1.candidate_high[20]$_DFFE_PP_ u_queue1.candidate_high[21]$_DFFE_PP_
    u_queue1.candidate_high[22]$_DFFE_PP_ u_queue1.candidate_high[23]$_DFFE_PP_
    u_queue1.candidate_high[24]$_DFFE_PP_ u_queue1.candidate_high[25]$_DFFE_PP_
    u_queue1.candidate_high[26]$_DFFE_PP_ u_queue1.candidate_high[27]$_DFFE_PP_
    u_queue1.candidate_high[28]$_DFFE_PP_ u_queue1.candidate_high[29]$_DFFE_PP_
    u_queue1.candidate_high[30]$_DFFE_PP_ u_queue1.candidate_high[31]$_DFFE_PP_
    u_queue1.candidate_high[32]$_DFFE_PP_ u_queue1.candidate_high[33]$_DFFE_PP_
    u_queue1.candidate_high[34]$_DFFE_PP_ u_queue1.candidate_high[35]$_DFFE_PP_
    u_queue1.candidate_high[36]$_DFFE_PP_ u_queue1.candidate_high[37]$_DFFE_PP_
    u_queue1.candidate_high[38]$_DFFE_PP_ u_queue1.candidate_high[39]$_DFFE_PP_
    u_queue1.candidate_high[40]$_DFFE_PP_ u_queue1.candidate_high[41]$_DFFE_PP_
    u_queue1.candidate_high[42]$_DFFE_PP_ u_queue1.candidate_high[43]$_DFFE_PP_
    u_queue1.candidate_high[44]$_DFFE_PP_ u_queue1.candidate_high[45]$_DFFE_PP_
    u_queue1.candidate_high[46]$_DFFE_PP_ u_queue1.candidate_high[47]$_DFFE_PP_
    u_queue1.candidate_high[48]$_DFFE_PP_ u_queue1.candidate_high[49]$_DFFE_PP_
    u_queue1.candidate_high[50]$_DFFE_PP_ u_queue1.candidate_high[51]$_DFFE_PP_
    u_queue1.candidate_high[52]$_DFFE_PP_ u_queue1.candidate_high[53]$_DFFE_PP_
    u_queue1.candidate_high[54]$_DFFE_PP_ u_queue1.candidate_high[55]$_DFFE_PP_
    u_queue1.candidate_high[56]$_DFFE_PP_ u_queue1.candidate_high[57]$_DFFE_PP_
    u_queue1.candidate_high[58]$_DFFE_PP_ u_queue1.candidate_high[59]$_DFFE_PP_
    u_queue1.candidate_high[60]$_DFFE_PP_ u_queue1.candidate_high[61]$_DFFE_PP_
    u_queue1.candidate_high[62]$_DFFE_PP_ u_queue1.candidate_high[63]$_DFFE_PP_
    u_queue1.candidate_high[64]$_DFFE_PP_ u_queue1.candidate_high[65]$_DFFE_PP_
    u_queue1.candidate_high[66]$_DFFE_PP_ u_queue1.candidate_high[67]$_DFFE_PP_
    u_queue1.candidate_high[68]$_DFFE_PP_ u_queue1.candidate_high[69]$_DFFE_PP_
    u_queue1.candidate_high[70]$_DFFE_PP_ u_queue1.candidate_high[71]$_DFFE_PP_
    u_queue1.candidate_high[72]$_DFFE_PP_ u_queue1.candidate_high[73]$_DFFE_PP_
    u_queue1.candidate_high[74]$_DFFE_PP_ u_queue1.candidate_high[75]$_DFFE_PP_
    u_queue1.candidate_high[76]$_DFFE_PP_ u_queue1.candidate_high[77]$_DFFE_PP_
    u_queue1.candidate_high[78]$_DFFE_PP_ u_queue1.candidate_high[79]$_DFFE_PP_
    u_queue1.candidate_high[80]$_DFFE_PP_ u_queue1.candidate_high[81]$_DFFE_PP_
    u_queue1.candidate_high[82]$_DFFE_PP_ u_queue1.candidate_high[83]$_DFFE_PP_
    u_queue1.candidate_high[84]$_DFFE_PP_ u_queue1.candidate_high[85]$_DFFE_PP_
    u_queue1.candidate_high[86]$_DFFE_PP_ u_queue1.candidate_high[87]$_DFFE_PP_
    u_queue1.candidate_high[88]$_DFFE_PP_ u_queue1.candidate_high[89]$_DFFE_PP_
    u_queue1.candidate_high[90]$_DFFE_PP_ u_queue1.candidate_high[91]$_DFFE_PP_
    u_queue1.candidate_high[92]$_DFFE_PP_ u_queue1.candidate_high[93]$_DFFE_PP_
    u_queue1.candidate_high[94]$_DFFE_PP_ u_queue1.candidate_high[95]$_DFFE_PP_
    u_queue1.candidate_high[96]$_DFFE_PP_ u_queue1.candidate_high[97]$_DFFE_PP_
    u_queue1.candidate_high[98]$_DFFE_PP_ u_queue1.candidate_high[99]$_DFFE_PP_
    u_queue1.candidate_high[100]$_DFFE_PP_ u_queue1.candidate_high[101]$_DFFE_PP_
    u_queue1.candidate_high[102]$_DFFE_PP_ u_queue1.candidate_high[103]$_DFFE_PP_
    u_queue1.candidate_high[104]$_DFFE_PP_ u_queue1.candidate_high[105]$_DFFE_PP_
    u_queue1.candidate_high[106]$_DFFE_PP_ u_queue1.candidate_high[107]$_DFFE_PP_
    u_queue1.candidate_high[108]$_DFFE_PP_ u_queue1.candidate_high[109]$_DFFE_PP_
    u_queue1.candidate_high[110]$_DFFE_PP_ u_queue1.candidate_high[111]$_DFFE_PP_
    u_queue1.candidate_high[112]$_DFFE_PP_ u_queue1.candidate_high[113]$_DFFE_PP_
    u_queue1.candidate_high[114]$_DFFE_PP_ u_queue1.candidate_high[115]$_DFFE_PP_
    u_queue1.candidate_high[116]$_DFFE_PP_ u_queue1.candidate_high[117]$_DFFE_PP_
    u_queue1.candidate_high[118]$_DFFE_PP_ u_queue1.candidate_high[119]$_DFFE_PP_
    u_queue1.candidate_high[120]$_DFFE_PP_ u_queue1.candidate_high[121]$_DFFE_PP_
    u_queue1.candidate_high[122]$_DFFE_PP_ u_queue1.candidate_high[123]$_DFFE_PP_
    u_queue1.candidate_high[124]$_DFFE_PP_ u_queue1.candidate_high[125]$_DFFE_PP_
    u_queue1.candidate_high[126]$_DFFE_PP_ u_queue1.candidate_high[127]$_DFFE_PP_
    u_queue1.candidate_high[128]$_DFFE_PP_ u_queue1.candidate_high[129]$_DFFE_PP_
    u_queue1.candidate_high[130]$_DFFE_PP_ u_queue1.candidate_high[131]$_DFFE_PP_
    u_queue1.candidate_high[132]$_DFFE_PP_ u_queue1.candidate_high[133]$_DFFE_PP_
    u_queue1.candidate_high[134]$_DFFE_PP_ u_queue1.candidate_high[135]$_DFFE_PP_
    u_queue1.candidate_high[136]$_DFFE_PP_ u_queue1.candidate_high[137]$_DFFE_PP_
    u_queue1.candidate_high[138]$_DFFE_PP_ u_queue1.candidate_high[139]$_DFFE_PP_
    u_queue1.candidate_high[140]$_DFFE_PP_ u_queue1.candidate_high[141]$_DFFE_PP_
    u_queue1.candidate_high[142]$_DFFE_PP_ u_queue1.candidate_high[143]$_DFFE_PP_
    u_queue1.candidate_high[144]$_DFFE_PP_ u_queue1.candidate_high[145]$_DFFE_PP_
    u_queue1.candidate_high[146]$_DFFE_PP_ u_queue1.candidate_high[147]$_DFFE_PP_
    u_queue1.candidate_high[148]$_DFFE_PP_ u_queue1.candidate_high[149]$_DFFE_PP_
    u_queue1.candidate_high[150]$_DFFE_PP_ u_queue1.candidate_high[151]$_DFFE_PP_
    u_queue1.candidate_high[152]$_DFFE_PP_ u_queue1.candidate_high[153]$_DFFE_PP_
    u_queue1.candidate_high[154]$_DFFE_PP_ u_queue1.candidate_high[155]$_DFFE_PP_
    u_queue1.candidate_high[156]$_DFFE_PP_ u_queue1.candidate_high[157]$_DFFE_PP_
    u_queue1.candidate_high[158]$_DFFE_PP_ u_queue1.candidate_high[159]$_DFFE_PP_
    u_queue1.candidate_high[160]$_DFFE_PP_ u_queue1.candidate_high[161]$_DFFE_PP_
    u_queue1.candidate_high[162]$_DFFE_PP_ u_queue1.candidate_high[163]$_DFFE_PP_
    u_queue1.candidate_high[164]$_DFFE_PP_ u_queue1.candidate_high[165]$_DFFE_PP_
    u_queue1.candidate_high[166]$_DFFE_PP_ u_queue1.candidate_high[167]$_DFFE_PP_
    u_queue1.candidate_high[168]$_DFFE_PP_ u_queue1.candidate_high[169]$_DFFE_PP_
    u_queue1.candidate_high[170]$_DFFE_PP_ u_queue1.candidate_high[171]$_DFFE_PP_
    u_queue1.candidate_high[172]$_DFFE_PP_ u_queue1.candidate_high[173]$_DFFE_PP_
    u_queue1.candidate_high[174]$_DFFE_PP_ u_queue1.candidate_high[175]$_DFFE_PP_
    u_queue1.candidate_high[176]$_DFFE_PP_ u_queue1.candidate_high[177]$_DFFE_PP_
    u_queue1.candidate_high[178]$_DFFE_PP_ u_queue1.candidate_high[179]$_DFFE_PP_
    u_queue1.candidate_high[180]$_DFFE_PP_ u_queue1.candidate_high[181]$_DFFE_PP_
    u_queue1.candidate_high[182]$_DFFE_PP_ u_queue1.candidate_high[183]$_DFFE_PP_
    u_queue1.candidate_high[184]$_DFFE_PP_ u_queue1.candidate_high[185]$_DFFE_PP_
    u_queue1.candidate_high[186]$_DFFE_PP_ u_queue1.candidate_high[187]$_DFFE_PP_
    u_queue1.candidate_high[188]$_DFFE_PP_ u_queue1.candidate_high[189]$_DFFE_PP_
    u_queue1.candidate_high[190]$_DFFE_PP_ u_queue1.candidate_high[191]$_DFFE_PP_
    u_queue1.candidate_high[192]$_DFFE_PP_ u_queue1.candidate_high[193]$_DFFE_PP_
    u_queue1.candidate_high[194]$_DFFE_PP_ u_queue1.candidate_high[195]$_DFFE_PP_
    u_queue1.candidate_high[196]$_DFFE_PP_ u_queue1.candidate_high[197]$_DFFE_PP_
    u_queue1.candidate_high[198]$_DFFE_PP_ u_queue1.candidate_high[199]$_DFFE_PP_
    u_queue1.candidate_high[200]$_DFFE_PP_ u_queue1.candidate_high[201]$_DFFE_PP_
    u_queue1.candidate_high[202]$_DFFE_PP_ u_queue1.candidate_high[203]$_DFFE_PP_
    u_queue1.candidate_high[204]$_DFFE_PP_ u_queue1.candidate_high[205]$_DFFE_PP_
    u_queue1.candidate_high[206]$_DFFE_PP_ u_queue1.candidate_high[207]$_DFFE_PP_
    u_queue1.candidate_high[208]$_DFFE_PP_ u_queue1.candidate_high[209]$_DFFE_PP_
    u_queue1.candidate_high[210]$_DFFE_PP_ u_queue1.candidate_high[211]$_DFFE_PP_
    u_queue1.candidate_high[212]$_DFFE_PP_ u_queue1.candidate_high[213]$_DFFE_PP_
    u_queue1.candidate_high[214]$_DFFE_PP_ u_queue1.candidate_high[215]$_DFFE_PP_
    u_queue1.candidate_high[216]$_DFFE_PP_ u_queue1.candidate_high[217]$_DFFE_PP_
    u_queue1.candidate_high[218]$_DFFE_PP_ u_queue1.candidate_high[219]$_DFFE_PP_
    u_queue1.candidate_high[220]$_DFFE_PP_ u_queue1.candidate_high[221]$_DFFE_PP_
    u_queue1.candidate_high[222]$_DFFE_PP_ u_queue1.candidate_high[223]$_DFFE_PP_
    u_queue1.candidate_high[224]$_DFFE_PP_ u_queue1.candidate_high[225]$_DFFE_PP_
    u_queue1.candidate_high[226]$_DFFE_PP_ u_queue1.candidate_high[227]$_DFFE_PP_
    u_queue1.candidate_high[228]$_DFFE_PP_ u_queue1.candidate_high[229]$_DFFE_PP_
    u_queue1.candidate_high[230]$_DFFE_PP_ u_queue1.candidate_high[231]$_DFFE_PP_
    u_queue1.candidate_high[232]$_DFFE_PP_ u_queue1.candidate_high[233]$_DFFE_PP_
    u_queue1.candidate_high[234]$_DFFE_PP_ u_queue1.candidate_high[235]$_DFFE_PP_
    u_queue1.candidate_high[236]$_DFFE_PP_ u_queue1.candidate_high[237]$_DFFE_PP_
    u_queue1.candidate_high[238]$_DFFE_PP_ u_queue1.candidate_high[239]$_DFFE_PP_
    u_queue1.candidate_high[240]$_DFFE_PP_ u_queue1.candidate_high[241]$_DFFE_PP_
    u_queue1.candidate_high[242]$_DFFE_PP_ u_queue1.candidate_high[243]$_DFFE_PP_
    u_queue1.candidate_high[244]$_DFFE_PP_ u_queue1.candidate_high[245]$_DFFE_PP_
    u_queue1.candidate_high[246]$_DFFE_PP_ u_queue1.candidate_high[247]$_DFFE_PP_
    u_queue1.candidate_high[248]$_DFFE_PP_ u_queue1.candidate_high[249]$_DFFE_PP_
    u_queue1.candidate_high[250]$_DFFE_PP_ u_queue1.candidate_high[251]$_DFFE_PP_
    u_queue1.candidate_high[252]$_DFFE_PP_ u_queue1.candidate_high[253]$_DFFE_PP_
    u_queue1.candidate_high[254]$_DFFE_PP_ u_queue1.candidate_high[255]$_DFFE_PP_
    u_queue1.candidate_low[0]$_DFFE_PP_ u_queue1.candidate_low[1]$_DFFE_PP_
    u_queue1.candidate_low[2]$_DFFE_PP_ u_queue1.candidate_low[3]$_DFFE_PP_
    u_queue1.candidate_low[4]$_DFFE_PP_ u_queue1.candidate_low[5]$_DFFE_PP_
    u_queue1.candidate_low[6]$_DFFE_PP_ u_queue1.candidate_low[7]$_DFFE_PP_
    u_queue1.candidate_low[8]$_DFFE_PP_ u_queue1.candidate_low[9]$_DFFE_PP_
    u_queue1.candidate_low[10]$_DFFE_PP_ u_queue1.candidate_low[11]$_DFFE_PP_
    u_queue1.candidate_low[12]$_DFFE_PP_ u_queue1.candidate_low[13]$_DFFE_PP_
    u_queue1.candidate_low[14]$_DFFE_PP_ u_queue1.candidate_low[15]$_DFFE_PP_
    u_queue1.candidate_low[16]$_DFFE_PP_ u_queue1.candidate_low[17]$_DFFE_PP_
    u_queue1.candidate_low[18]$_DFFE_PP_ u_queue1.candidate_low[19]$_DFFE_PP_
    u_queue1.candidate_low[20]$_DFFE_PP_ u_queue1.candidate_low[21]$_DFFE_PP_
    u_queue1.candidate_low[22]$_DFFE_PP_ u_queue1.candidate_low[23]$_DFFE_PP_
    u_queue1.candidate_low[24]$_DFFE_PP_ u_queue1.candidate_low[25]$_DFFE_PP_
    u_queue1.candidate_low[26]$_DFFE_PP_ u_queue1.candidate_low[27]$_DFFE_PP_
    u_queue1.candidate_low[28]$_DFFE_PP_ u_queue1.candidate_low[29]$_DFFE_PP_
    u_queue1.candidate_low[30]$_DFFE_PP_ u_queue1.candidate_low[31]$_DFFE_PP_
    u_queue1.candidate_low[32]$_DFFE_PP_ u_queue1.candidate_low[33]$_DFFE_PP_
    u_queue1.candidate_low[34]$_DFFE_PP_ u_queue1.candidate_low[35]$_DFFE_PP_
    u_queue1.candidate_low[36]$_DFFE_PP_ u_queue1.candidate_low[37]$_DFFE_PP_
    u_queue1.candidate_low[38]$_DFFE_PP_ u_queue1.candidate_low[39]$_DFFE_PP_
    u_queue1.candidate_low[40]$_DFFE_PP_ u_queue1.candidate_low[41]$_DFFE_PP_
    u_queue1.candidate_low[42]$_DFFE_PP_ u_queue1.candidate_low[43]$_DFFE_PP_
    u_queue1.candidate_low[44]$_DFFE_PP_ u_queue1.candidate_low[45]$_DFFE_PP_
    u_queue1.candidate_low[46]$_DFFE_PP_ u_queue1.candidate_low[47]$_DFFE_PP_
    u_queue1.candidate_low[48]$_DFFE_PP_ u_queue1.candidate_low[49]$_DFFE_PP_
    u_queue1.candidate_low[50]$_DFFE_PP_ u_queue1.candidate_low[51]$_DFFE_PP_
    u_queue1.candidate_low[52]$_DFFE_PP_ u_queue1.candidate_low[53]$_DFFE_PP_
    u_queue1.candidate_low[54]$_DFFE_PP_ u_queue1.candidate_low[55]$_DFFE_PP_
    u_queue1.candidate_low[56]$_DFFE_PP_ u_queue1.candidate_low[57]$_DFFE_PP_
    u_queue1.candidate_low[58]$_DFFE_PP_ u_queue1.candidate_low[59]$_DFFE_PP_
    u_queue1.candidate_low[60]$_DFFE_PP_ u_queue1.candidate_low[61]$_DFFE_PP_
    u_queue1.candidate_low[62]$_DFFE_PP_ u_queue1.candidate_low[63]$_DFFE_PP_
    u_queue1.candidate_low[64]$_DFFE_PP_ u_queue1.candidate_low[65]$_DFFE_PP_
    u_queue1.candidate_low[66]$_DFFE_PP_ u_queue1.candidate_low[67]$_DFFE_PP_
    u_queue1.candidate_low[68]$_DFFE_PP_ u_queue1.candidate_low[69]$_DFFE_PP_
    u_queue1.candidate_low[70]$_DFFE_PP_ u_queue1.candidate_low[71]$_DFFE_PP_
    u_queue1.candidate_low[72]$_DFFE_PP_ u_queue1.candidate_low[73]$_DFFE_PP_
    u_queue1.candidate_low[74]$_DFFE_PP_ u_queue1.candidate_low[75]$_DFFE_PP_
    u_queue1.candidate_low[76]$_DFFE_PP_ u_queue1.candidate_low[77]$_DFFE_PP_
    u_queue1.candidate_low[78]$_DFFE_PP_ u_queue1.candidate_low[79]$_DFFE_PP_
    u_queue1.candidate_low[80]$_DFFE_PP_ u_queue1.candidate_low[81]$_DFFE_PP_
    u_queue1.candidate_low[82]$_DFFE_PP_ u_queue1.candidate_low[83]$_DFFE_PP_
    u_queue1.candidate_low[84]$_DFFE_PP_ u_queue1.candidate_low[85]$_DFFE_PP_
    u_queue1.candidate_low[86]$_DFFE_PP_ u_queue1.candidate_low[87]$_DFFE_PP_
    u_queue1.candidate_low[88]$_DFFE_PP_ u_queue1.candidate_low[89]$_DFFE_PP_
    u_queue1.candidate_low[90]$_DFFE_PP_ u_queue1.candidate_low[91]$_DFFE_PP_
    u_queue1.candidate_low[92]$_DFFE_PP_ u_queue1.candidate_low[93]$_DFFE_PP_
    u_queue1.candidate_low[94]$_DFFE_PP_ u_queue1.candidate_low[95]$_DFFE_PP_
    u_queue1.candidate_low[96]$_DFFE_PP_ u_queue1.candidate_low[97]$_DFFE_PP_
    u_queue1.candidate_low[98]$_DFFE_PP_ u_queue1.candidate_low[99]$_DFFE_PP_
    u_queue1.candidate_low[100]$_DFFE_PP_ u_queue1.candidate_low[101]$_DFFE_PP_
    u_queue1.candidate_low[102]$_DFFE_PP_ u_queue1.candidate_low[103]$_DFFE_PP_
    u_queue1.candidate_low[104]$_DFFE_PP_ u_queue1.candidate_low[105]$_DFFE_PP_
    u_queue1.candidate_low[106]$_DFFE_PP_ u_queue1.candidate_low[107]$_DFFE_PP_
    u_queue1.candidate_low[108]$_DFFE_PP_ u_queue1.candidate_low[109]$_DFFE_PP_
    u_queue1.candidate_low[110]$_DFFE_PP_ u_queue1.candidate_low[111]$_DFFE_PP_
    u_queue1.candidate_low[112]$_DFFE_PP_ u_queue1.candidate_low[113]$_DFFE_PP_
    u_queue1.candidate_low[114]$_DFFE_PP_ u_queue1.candidate_low[115]$_DFFE_PP_
    u_queue1.candidate_low[116]$_DFFE_PP_ u_queue1.candidate_low[117]$_DFFE_PP_
    u_queue1.candidate_low[118]$_DFFE_PP_ u_queue1.candidate_low[119]$_DFFE_PP_
    u_queue1.candidate_low[120]$_DFFE_PP_ u_queue1.candidate_low[121]$_DFFE_PP_
    u_queue1.candidate_low[122]$_DFFE_PP_ u_queue1.candidate_low[123]$_DFFE_PP_
    u_queue1.candidate_low[124]$_DFFE_PP_ u_queue1.candidate_low[125]$_DFFE_PP_
    u_queue1.candidate_low[126]$_DFFE_PP_ u_queue1.candidate_low[127]$_DFFE_PP_
    u_queue1.candidate_low[128]$_DFFE_PP_ u_queue1.candidate_low[129]$_DFFE_PP_
    u_queue1.candidate_low[130]$_DFFE_PP_ u_queue1.candidate_low[131]$_DFFE_PP_
    u_queue1.candidate_low[132]$_DFFE_PP_ u_queue1.candidate_low[133]$_DFFE_PP_
    u_queue1.candidate_low[134]$_DFFE_PP_ u_queue1.candidate_low[135]$_DFFE_PP_
    u_queue1.candidate_low[136]$_DFFE_PP_ u_queue1.candidate_low[137]$_DFFE_PP_
    u_queue1.candidate_low[138]$_DFFE_PP_ u_queue1.candidate_low[139]$_DFFE_PP_
    u_queue1.candidate_low[140]$_DFFE_PP_ u_queue1.candidate_low[141]$_DFFE_PP_
    u_queue1.candidate_low[142]$_DFFE_PP_ u_queue1.candidate_low[143]$_DFFE_PP_
    u_queue1.candidate_low[144]$_DFFE_PP_ u_queue1.candidate_low[145]$_DFFE_PP_
    u_queue1.candidate_low[146]$_DFFE_PP_ u_queue1.candidate_low[147]$_DFFE_PP_
    u_queue1.candidate_low[148]$_DFFE_PP_ u_queue1.candidate_low[149]$_DFFE_PP_
    u_queue1.candidate_low[150]$_DFFE_PP_ u_queue1.candidate_low[151]$_DFFE_PP_
    u_queue1.candidate_low[152]$_DFFE_PP_ u_queue1.candidate_low[153]$_DFFE_PP_
    u_queue1.candidate_low[154]$_DFFE_PP_ u_queue1.candidate_low[155]$_DFFE_PP_
    u_queue1.candidate_low[156]$_DFFE_PP_ u_queue1.candidate_low[157]$_DFFE_PP_
    u_queue1.candidate_low[158]$_DFFE_PP_ u_queue1.candidate_low[159]$_DFFE_PP_
    u_queue1.candidate_low[160]$_DFFE_PP_ u_queue1.candidate_low[161]$_DFFE_PP_
    u_queue1.candidate_low[162]$_DFFE_PP_ u_queue1.candidate_low[163]$_DFFE_PP_
    u_queue1.candidate_low[164]$_DFFE_PP_ u_queue1.candidate_low[165]$_DFFE_PP_
    u_queue1.candidate_low[166]$_DFFE_PP_ u_queue1.candidate_low[167]$_DFFE_PP_
    u_queue1.candidate_low[168]$_DFFE_PP_ u_queue1.candidate_low[169]$_DFFE_PP_
    u_queue1.candidate_low[170]$_DFFE_PP_ u_queue1.candidate_low[171]$_DFFE_PP_
    u_queue1.candidate_low[172]$_DFFE_PP_ u_queue1.candidate_low[173]$_DFFE_PP_
    u_queue1.candidate_low[174]$_DFFE_PP_ u_queue1.candidate_low[175]$_DFFE_PP_
    u_queue1.candidate_low[176]$_DFFE_PP_ u_queue1.candidate_low[177]$_DFFE_PP_
    u_queue1.candidate_low[178]$_DFFE_PP_ u_queue1.candidate_low[179]$_DFFE_PP_
    u_queue1.candidate_low[180]$_DFFE_PP_ u_queue1.candidate_low[181]$_DFFE_PP_
    u_queue1.candidate_low[182]$_DFFE_PP_ u_queue1.candidate_low[183]$_DFFE_PP_
    u_queue1.candidate_low[184]$_DFFE_PP_ u_queue1.candidate_low[185]$_DFFE_PP_
    u_queue1.candidate_low[186]$_DFFE_PP_ u_queue1.candidate_low[187]$_DFFE_PP_
    u_queue1.candidate_low[188]$_DFFE_PP_ u_queue1.candidate_low[189]$_DFFE_PP_
    u_queue1.candidate_low[190]$_DFFE_PP_ u_queue1.candidate_low[191]$_DFFE_PP_
    u_queue1.candidate_low[192]$_DFFE_PP_ u_queue1.candidate_low[193]$_DFFE_PP_
    u_queue1.candidate_low[194]$_DFFE_PP_ u_queue1.candidate_low[195]$_DFFE_PP_
    u_queue1.candidate_low[196]$_DFFE_PP_ u_queue1.candidate_low[197]$_DFFE_PP_
    u_queue1.candidate_low[198]$_DFFE_PP_ u_queue1.candidate_low[199]$_DFFE_PP_
    u_queue1.candidate_low[200]$_DFFE_PP_ u_queue1.candidate_low[201]$_DFFE_PP_
    u_queue1.candidate_low[202]$_DFFE_PP_ u_queue1.candidate_low[203]$_DFFE_PP_
    u_queue1.candidate_low[204]$_DFFE_PP_ u_queue1.candidate_low[205]$_DFFE_PP_
    u_queue1.candidate_low[206]$_DFFE_PP_ u_queue1.candidate_low[207]$_DFFE_PP_
    u_queue1.candidate_low[208]$_DFFE_PP_ u_queue1.candidate_low[209]$_DFFE_PP_
    u_queue1.candidate_low[210]$_DFFE_PP_ u_queue1.candidate_low[211]$_DFFE_PP_
    u_queue1.candidate_low[212]$_DFFE_PP_ u_queue1.candidate_low[213]$_DFFE_PP_
    u_queue1.candidate_low[214]$_DFFE_PP_ u_queue1.candidate_low[215]$_DFFE_PP_
    u_queue1.candidate_low[216]$_DFFE_PP_ u_queue1.candidate_low[217]$_DFFE_PP_
    u_queue1.candidate_low[218]$_DFFE_PP_ u_queue1.candidate_low[219]$_DFFE_PP_
    u_queue1.candidate_low[220]$_DFFE_PP_ u_queue1.candidate_low[221]$_DFFE_PP_
    u_queue1.candidate_low[222]$_DFFE_PP_ u_queue1.candidate_low[223]$_DFFE_PP_
    u_queue1.candidate_low[224]$_DFFE_PP_ u_queue1.candidate_low[225]$_DFFE_PP_
    u_queue1.candidate_low[226]$_DFFE_PP_ u_queue1.candidate_low[227]$_DFFE_PP_
    u_queue1.candidate_low[228]$_DFFE_PP_ u_queue1.candidate_low[229]$_DFFE_PP_
    u_queue1.candidate_low[230]$_DFFE_PP_ u_queue1.candidate_low[231]$_DFFE_PP_
    u_queue1.candidate_low[232]$_DFFE_PP_ u_queue1.candidate_low[233]$_DFFE_PP_
    u_queue1.candidate_low[234]$_DFFE_PP_ u_queue1.candidate_low[235]$_DFFE_PP_
    u_queue1.candidate_low[236]$_DFFE_PP_ u_queue1.candidate_low[237]$_DFFE_PP_
    u_queue1.candidate_low[238]$_DFFE_PP_ u_queue1.candidate_low[239]$_DFFE_PP_
    u_queue1.candidate_low[240]$_DFFE_PP_ u_queue1.candidate_low[241]$_DFFE_PP_
    u_queue1.candidate_low[242]$_DFFE_PP_ u_queue1.candidate_low[243]$_DFFE_PP_
    u_queue1.candidate_low[244]$_DFFE_PP_ u_queue1.candidate_low[245]$_DFFE_PP_
    u_queue1.candidate_low[246]$_DFFE_PP_ u_queue1.candidate_low[247]$_DFFE_PP_
    u_queue1.candidate_low[248]$_DFFE_PP_ u_queue1.candidate_low[249]$_DFFE_PP_
    u_queue1.candidate_low[250]$_DFFE_PP_ u_queue1.candidate_low[251]$_DFFE_PP_
    u_queue1.candidate_low[252]$_DFFE_PP_ u_queue1.candidate_low[253]$_DFFE_PP_
    u_queue1.candidate_low[254]$_DFFE_PP_ u_queue1.candidate_low[255]$_DFFE_PP_
    u_queue1.candidate_tag[0]$_DFFE_PP_ u_queue1.candidate_tag[1]$_DFFE_PP_
    u_queue1.candidate_tag[2]$_DFFE_PP_ u_queue1.candidate_tag[3]$_DFFE_PP_
    u_queue1.candidate_tag[4]$_DFFE_PP_ u_queue1.candidate_tag[5]$_DFFE_PP_
    u_queue1.candidate_tag[6]$_DFFE_PP_ u_queue1.candidate_tag[7]$_DFFE_PP_
    u_queue1.candidate_tag[8]$_DFFE_PP_ u_queue1.candidate_valid$_DFFE_PP_
    u_queue2.candidate_desc[0]$_DFFE_PP_ u_queue2.candidate_desc[1]$_DFFE_PP_
    u_queue2.candidate_desc[2]$_DFFE_PP_ u_queue2.candidate_desc[3]$_DFFE_PP_
    u_queue2.candidate_desc[4]$_DFFE_PP_ u_queue2.candidate_desc[5]$_DFFE_PP_
    u_queue2.candidate_desc[6]$_DFFE_PP_ u_queue2.candidate_desc[7]$_DFFE_PP_
    u_queue2.candidate_desc[8]$_DFFE_PP_ u_queue2.candidate_desc[9]$_DFFE_PP_
    u_queue2.candidate_desc[10]$_DFFE_PP_ u_queue2.candidate_desc[11]$_DFFE_PP_
    u_queue2.candidate_desc[12]$_DFFE_PP_ u_queue2.candidate_desc[13]$_DFFE_PP_
    u_queue2.candidate_desc[14]$_DFFE_PP_ u_queue2.candidate_desc[15]$_DFFE_PP_
    u_queue2.candidate_desc[16]$_DFFE_PP_ u_queue2.candidate_desc[17]$_DFFE_PP_
    u_queue2.candidate_desc[18]$_DFFE_PP_ u_queue2.candidate_desc[19]$_DFFE_PP_
    u_queue2.candidate_desc[20]$_DFFE_PP_ u_queue2.candidate_desc[21]$_DFFE_PP_
    u_queue2.candidate_desc[22]$_DFFE_PP_ u_queue2.candidate_desc[23]$_DFFE_PP_
    u_queue2.candidate_desc[24]$_DFFE_PP_ u_queue2.candidate_desc[25]$_DFFE_PP_
    u_queue2.candidate_desc[26]$_DFFE_PP_ u_queue2.candidate_desc[27]$_DFFE_PP_
    u_queue2.candidate_desc[28]$_DFFE_PP_ u_queue2.candidate_desc[29]$_DFFE_PP_
    u_queue2.candidate_desc[30]$_DFFE_PP_ u_queue2.candidate_desc[31]$_DFFE_PP_
    u_queue2.candidate_desc[32]$_DFFE_PP_ u_queue2.candidate_desc[33]$_DFFE_PP_
    u_queue2.candidate_desc[34]$_DFFE_PP_ u_queue2.candidate_desc[35]$_DFFE_PP_
    u_queue2.candidate_desc[36]$_DFFE_PP_ u_queue2.candidate_desc[37]$_DFFE_PP_
    u_queue2.candidate_desc[38]$_DFFE_PP_ u_queue2.candidate_desc[39]$_DFFE_PP_
    u_queue2.candidate_desc[40]$_DFFE_PP_ u_queue2.candidate_desc[41]$_DFFE_PP_
    u_queue2.candidate_desc[42]$_DFFE_PP_ u_queue2.candidate_desc[43]$_DFFE_PP_
    u_queue2.candidate_desc[44]$_DFFE_PP_ u_queue2.candidate_desc[45]$_DFFE_PP_
    u_queue2.candidate_desc[46]$_DFFE_PP_ u_queue2.candidate_desc[47]$_DFFE_PP_
    u_queue2.candidate_desc[48]$_DFFE_PP_ u_queue2.candidate_desc[49]$_DFFE_PP_
    u_queue2.candidate_desc[50]$_DFFE_PP_ u_queue2.candidate_desc[51]$_DFFE_PP_
    u_queue2.candidate_desc[52]$_DFFE_PP_ u_queue2.candidate_desc[53]$_DFFE_PP_
    u_queue2.candidate_desc[54]$_DFFE_PP_ u_queue2.candidate_desc[55]$_DFFE_PP_
    u_queue2.candidate_desc[56]$_DFFE_PP_ u_queue2.candidate_desc[57]$_DFFE_PP_
    u_queue2.candidate_desc[58]$_DFFE_PP_ u_queue2.candidate_desc[59]$_DFFE_PP_
    u_queue2.candidate_desc[60]$_DFFE_PP_ u_queue2.candidate_desc[61]$_DFFE_PP_
    u_queue2.candidate_desc[62]$_DFFE_PP_ u_queue2.candidate_desc[63]$_DFFE_PP_
    u_queue2.candidate_high[0]$_DFFE_PP_ u_queue2.candidate_high[1]$_DFFE_PP_
    u_queue2.candidate_high[2]$_DFFE_PP_ u_queue2.candidate_high[3]$_DFFE_PP_
    u_queue2.candidate_high[4]$_DFFE_PP_ u_queue2.candidate_high[5]$_DFFE_PP_
    u_queue2.candidate_high[6]$_DFFE_PP_ u_queue2.candidate_high[7]$_DFFE_PP_
    u_queue2.candidate_high[8]$_DFFE_PP_ u_queue2.candidate_high[9]$_DFFE_PP_
    u_queue2.candidate_high[10]$_DFFE_PP_ u_queue2.candidate_high[11]$_DFFE_PP_
    u_queue2.candidate_high[12]$_DFFE_PP_ u_queue2.candidate_high[13]$_DFFE_PP_
    u_queue2.candidate_high[14]$_DFFE_PP_ u_queue2.candidate_high[15]$_DFFE_PP_
    u_queue2.candidate_high[16]$_DFFE_PP_ u_queue2.candidate_high[17]$_DFFE_PP_
    u_queue2.candidate_high[18]$_DFFE_PP_ u_queue2.candidate_high[19]$_DFFE_PP_
    u_queue2.candidate_high[20]$_DFFE_PP_ u_queue2.candidate_high[21]$_DFFE_PP_
    u_queue2.candidate_high[22]$_DFFE_PP_ u_queue2.candidate_high[23]$_DFFE_PP_
    u_queue2.candidate_high[24]$_DFFE_PP_ u_queue2.candidate_high[25]$_DFFE_PP_
    u_queue2.candidate_high[26]$_DFFE_PP_ u_queue2.candidate_high[27]$_DFFE_PP_
    u_queue2.candidate_high[28]$_DFFE_PP_ u_queue2.candidate_high[29]$_DFFE_PP_
    u_queue2.candidate_high[30]$_DFFE_PP_ u_queue2.candidate_high[31]$_DFFE_PP_
    u_queue2.candidate_high[32]$_DFFE_PP_ u_queue2.candidate_high[33]$_DFFE_PP_
    u_queue2.candidate_high[34]$_DFFE_PP_ u_queue2.candidate_high[35]$_DFFE_PP_
    u_queue2.candidate_high[36]$_DFFE_PP_ u_queue2.candidate_high[37]$_DFFE_PP_
    u_queue2.candidate_high[38]$_DFFE_PP_ u_queue2.candidate_high[39]$_DFFE_PP_
    u_queue2.candidate_high[40]$_DFFE_PP_ u_queue2.candidate_high[41]$_DFFE_PP_
    u_queue2.candidate_high[42]$_DFFE_PP_ u_queue2.candidate_high[43]$_DFFE_PP_
    u_queue2.candidate_high[44]$_DFFE_PP_ u_queue2.candidate_high[45]$_DFFE_PP_
    u_queue2.candidate_high[46]$_DFFE_PP_ u_queue2.candidate_high[47]$_DFFE_PP_
    u_queue2.candidate_high[48]$_DFFE_PP_ u_queue2.candidate_high[49]$_DFFE_PP_
    u_queue2.candidate_high[50]$_DFFE_PP_ u_queue2.candidate_high[51]$_DFFE_PP_
    u_queue2.candidate_high[52]$_DFFE_PP_ u_queue2.candidate_high[53]$_DFFE_PP_
    u_queue2.candidate_high[54]$_DFFE_PP_ u_queue2.candidate_high[55]$_DFFE_PP_
    u_queue2.candidate_high[56]$_DFFE_PP_ u_queue2.candidate_high[57]$_DFFE_PP_
    u_queue2.candidate_high[58]$_DFFE_PP_ u_queue2.candidate_high[59]$_DFFE_PP_
    u_queue2.candidate_high[60]$_DFFE_PP_ u_queue2.candidate_high[61]$_DFFE_PP_
    u_queue2.candidate_high[62]$_DFFE_PP_ u_queue2.candidate_high[63]$_DFFE_PP_
    u_queue2.candidate_high[64]$_DFFE_PP_ u_queue2.candidate_high[65]$_DFFE_PP_
    u_queue2.candidate_high[66]$_DFFE_PP_ u_queue2.candidate_high[67]$_DFFE_PP_
    u_queue2.candidate_high[68]$_DFFE_PP_ u_queue2.candidate_high[69]$_DFFE_PP_
    u_queue2.candidate_high[70]$_DFFE_PP_ u_queue2.candidate_high[71]$_DFFE_PP_
    u_queue2.candidate_high[72]$_DFFE_PP_ u_queue2.candidate_high[73]$_DFFE_PP_
    u_queue2.candidate_high[74]$_DFFE_PP_ u_queue2.candidate_high[75]$_DFFE_PP_
    u_queue2.candidate_high[76]$_DFFE_PP_ u_queue2.candidate_high[77]$_DFFE_PP_
    u_queue2.candidate_high[78]$_DFFE_PP_ u_queue2.candidate_high[79]$_DFFE_PP_
    u_queue2.candidate_high[80]$_DFFE_PP_ u_queue2.candidate_high[81]$_DFFE_PP_
    u_queue2.candidate_high[82]$_DFFE_PP_ u_queue2.candidate_high[83]$_DFFE_PP_
    u_queue2.candidate_high[84]$_DFFE_PP_ u_queue2.candidate_high[85]$_DFFE_PP_
    u_queue2.candidate_high[86]$_DFFE_PP_ u_queue2.candidate_high[87]$_DFFE_PP_
    u_queue2.candidate_high[88]$_DFFE_PP_ u_queue2.candidate_high[89]$_DFFE_PP_
    u_queue2.candidate_high[90]$_DFFE_PP_ u_queue2.candidate_high[91]$_DFFE_PP_
    u_queue2.candidate_high[92]$_DFFE_PP_ u_queue2.candidate_high[93]$_DFFE_PP_
    u_queue2.candidate_high[94]$_DFFE_PP_ u_queue2.candidate_high[95]$_DFFE_PP_
    u_queue2.candidate_high[96]$_DFFE_PP_ u_queue2.candidate_high[97]$_DFFE_PP_
    u_queue2.candidate_high[98]$_DFFE_PP_ u_queue2.candidate_high[99]$_DFFE_PP_
    u_queue2.candidate_high[100]$_DFFE_PP_ u_queue2.candidate_high[101]$_DFFE_PP_
    u_queue2.candidate_high[102]$_DFFE_PP_ u_queue2.candidate_high[103]$_DFFE_PP_
    u_queue2.candidate_high[104]$_DFFE_PP_ u_queue2.candidate_high[105]$_DFFE_PP_
    u_queue2.candidate_high[106]$_DFFE_PP_ u_queue2.candidate_high[107]$_DFFE_PP_
    u_queue2.candidate_high[108]$_DFFE_PP_ u_queue2.candidate_high[109]$_DFFE_PP_
    u_queue2.candidate_high[110]$_DFFE_PP_ u_queue2.candidate_high[111]$_DFFE_PP_
    u_queue2.candidate_high[112]$_DFFE_PP_ u_queue2.candidate_high[113]$_DFFE_PP_
    u_queue2.candidate_high[114]$_DFFE_PP_ u_queue2.candidate_high[115]$_DFFE_PP_
    u_queue2.candidate_high[116]$_DFFE_PP_ u_queue2.candidate_high[117]$_DFFE_PP_
    u_queue2.candidate_high[118]$_DFFE_PP_ u_queue2.candidate_high[119]$_DFFE_PP_
    u_queue2.candidate_high[120]$_DFFE_PP_ u_queue2.candidate_high[121]$_DFFE_PP_
    u_queue2.candidate_high[122]$_DFFE_PP_ u_queue2.candidate_high[123]$_DFFE_PP_
    u_queue2.candidate_high[124]$_DFFE_PP_ u_queue2.candidate_high[125]$_DFFE_PP_
    u_queue2.candidate_high[126]$_DFFE_PP_ u_queue2.candidate_high[127]$_DFFE_PP_
    u_queue2.candidate_high[128]$_DFFE_PP_ u_queue2.candidate_high[129]$_DFFE_PP_
    u_queue2.candidate_high[130]$_DFFE_PP_ u_queue2.candidate_high[131]$_DFFE_PP_
    u_queue2.candidate_high[132]$_DFFE_PP_ u_queue2.candidate_high[133]$_DFFE_PP_
    u_queue2.candidate_high[134]$_DFFE_PP_ u_queue2.candidate_high[135]$_DFFE_PP_
    u_queue2.candidate_high[136]$_DFFE_PP_ u_queue2.candidate_high[137]$_DFFE_PP_
    u_queue2.candidate_high[138]$_DFFE_PP_ u_queue2.candidate_high[139]$_DFFE_PP_
    u_queue2.candidate_high[140]$_DFFE_PP_ u_queue2.candidate_high[141]$_DFFE_PP_
    u_queue2.candidate_high[142]$_DFFE_PP_ u_queue2.candidate_high[143]$_DFFE_PP_
    u_queue2.candidate_high[144]$_DFFE_PP_ u_queue2.candidate_high[145]$_DFFE_PP_
    u_queue2.candidate_high[146]$_DFFE_PP_ u_queue2.candidate_high[147]$_DFFE_PP_
    u_queue2.candidate_high[148]$_DFFE_PP_ u_queue2.candidate_high[149]$_DFFE_PP_
    u_queue2.candidate_high[150]$_DFFE_PP_ u_queue2.candidate_high[151]$_DFFE_PP_
    u_queue2.candidate_high[152]$_DFFE_PP_ u_queue2.candidate_high[153]$_DFFE_PP_
    u_queue2.candidate_high[154]$_DFFE_PP_ u_queue2.candidate_high[155]$_DFFE_PP_
    u_queue2.candidate_high[156]$_DFFE_PP_ u_queue2.candidate_high[157]$_DFFE_PP_
    u_queue2.candidate_high[158]$_DFFE_PP_ u_queue2.candidate_high[159]$_DFFE_PP_
    u_queue2.candidate_high[160]$_DFFE_PP_ u_queue2.candidate_high[161]$_DFFE_PP_
    u_queue2.candidate_high[162]$_DFFE_PP_ u_queue2.candidate_high[163]$_DFFE_PP_
    u_queue2.candidate_high[164]$_DFFE_PP_ u_queue2.candidate_high[165]$_DFFE_PP_
    u_queue2.candidate_high[166]$_DFFE_PP_ u_queue2.candidate_high[167]$_DFFE_PP_
    u_queue2.candidate_high[168]$_DFFE_PP_ u_queue2.candidate_high[169]$_DFFE_PP_
    u_queue2.candidate_high[170]$_DFFE_PP_ u_queue2.candidate_high[171]$_DFFE_PP_
    u_queue2.candidate_high[172]$_DFFE_PP_ u_queue2.candidate_high[173]$_DFFE_PP_
    u_queue2.candidate_high[174]$_DFFE_PP_ u_queue2.candidate_high[175]$_DFFE_PP_
    u_queue2.candidate_high[176]$_DFFE_PP_ u_queue2.candidate_high[177]$_DFFE_PP_
    u_queue2.candidate_high[178]$_DFFE_PP_ u_queue2.candidate_high[179]$_DFFE_PP_
    u_queue2.candidate_high[180]$_DFFE_PP_ u_queue2.candidate_high[181]$_DFFE_PP_
    u_queue2.candidate_high[182]$_DFFE_PP_ u_queue2.candidate_high[183]$_DFFE_PP_
    u_queue2.candidate_high[184]$_DFFE_PP_ u_queue2.candidate_high[185]$_DFFE_PP_
    u_queue2.candidate_high[186]$_DFFE_PP_ u_queue2.candidate_high[187]$_DFFE_PP_
    u_queue2.candidate_high[188]$_DFFE_PP_ u_queue2.candidate_high[189]$_DFFE_PP_
    u_queue2.candidate_high[190]$_DFFE_PP_ u_queue2.candidate_high[191]$_DFFE_PP_
    u_queue2.candidate_high[192]$_DFFE_PP_ u_queue2.candidate_high[193]$_DFFE_PP_
    u_queue2.candidate_high[194]$_DFFE_PP_ u_queue2.candidate_high[195]$_DFFE_PP_
    u_queue2.candidate_high[196]$_DFFE_PP_ u_queue2.candidate_high[197]$_DFFE_PP_
    u_queue2.candidate_high[198]$_DFFE_PP_ u_queue2.candidate_high[199]$_DFFE_PP_
    u_queue2.candidate_high[200]$_DFFE_PP_ u_queue2.candidate_high[201]$_DFFE_PP_
    u_queue2.candidate_high[202]$_DFFE_PP_ u_queue2.candidate_high[203]$_DFFE_PP_
    u_queue2.candidate_high[204]$_DFFE_PP_ u_queue2.candidate_high[205]$_DFFE_PP_
    u_queue2.candidate_high[206]$_DFFE_PP_ u_queue2.candidate_high[207]$_DFFE_PP_
    u_queue2.candidate_high[208]$_DFFE_PP_ u_queue2.candidate_high[209]$_DFFE_PP_
    u_queue2.candidate_high[210]$_DFFE_PP_ u_queue2.candidate_high[211]$_DFFE_PP_
    u_queue2.candidate_high[212]$_DFFE_PP_ u_queue2.candidate_high[213]$_DFFE_PP_
    u_queue2.candidate_high[214]$_DFFE_PP_ u_queue2.candidate_high[215]$_DFFE_PP_
    u_queue2.candidate_high[216]$_DFFE_PP_ u_queue2.candidate_high[217]$_DFFE_PP_
    u_queue2.candidate_high[218]$_DFFE_PP_ u_queue2.candidate_high[219]$_DFFE_PP_
    u_queue2.candidate_high[220]$_DFFE_PP_ u_queue2.candidate_high[221]$_DFFE_PP_
    u_queue2.candidate_high[222]$_DFFE_PP_ u_queue2.candidate_high[223]$_DFFE_PP_
    u_queue2.candidate_high[224]$_DFFE_PP_ u_queue2.candidate_high[225]$_DFFE_PP_
    u_queue2.candidate_high[226]$_DFFE_PP_ u_queue2.candidate_high[227]$_DFFE_PP_
    u_queue2.candidate_high[228]$_DFFE_PP_ u_queue2.candidate_high[229]$_DFFE_PP_
    u_queue2.candidate_high[230]$_DFFE_PP_ u_queue2.candidate_high[231]$_DFFE_PP_
    u_queue2.candidate_high[232]$_DFFE_PP_ u_queue2.candidate_high[233]$_DFFE_PP_
    u_queue2.candidate_high[234]$_DFFE_PP_ u_queue2.candidate_high[235]$_DFFE_PP_
    u_queue2.candidate_high[236]$_DFFE_PP_ u_queue2.candidate_high[237]$_DFFE_PP_
    u_queue2.candidate_high[238]$_DFFE_PP_ u_queue2.candidate_high[239]$_DFFE_PP_
    u_queue2.candidate_high[240]$_DFFE_PP_ u_queue2.candidate_high[241]$_DFFE_PP_
    u_queue2.candidate_high[242]$_DFFE_PP_ u_queue2.candidate_high[243]$_DFFE_PP_
    u_queue2.candidate_high[244]$_DFFE_PP_ u_queue2.candidate_high[245]$_DFFE_PP_
    u_queue2.candidate_high[246]$_DFFE_PP_ u_queue2.candidate_high[247]$_DFFE_PP_
    u_queue2.candidate_high[248]$_DFFE_PP_ u_queue2.candidate_high[249]$_DFFE_PP_
    u_queue2.candidate_high[250]$_DFFE_PP_ u_queue2.candidate_high[251]$_DFFE_PP_
    u_queue2.candidate_high[252]$_DFFE_PP_ u_queue2.candidate_high[253]$_DFFE_PP_
    u_queue2.candidate_high[254]$_DFFE_PP_ u_queue2.candidate_high[255]$_DFFE_PP_
    u_queue2.candidate_low[0]$_DFFE_PP_ u_queue2.candidate_low[1]$_DFFE_PP_
    u_queue2.candidate_low[2]$_DFFE_PP_ u_queue2.candidate_low[3]$_DFFE_PP_
    u_queue2.candidate_low[4]$_DFFE_PP_ u_queue2.candidate_low[5]$_DFFE_PP_
    u_queue2.candidate_low[6]$_DFFE_PP_ u_queue2.candidate_low[7]$_DFFE_PP_
    u_queue2.candidate_low[8]$_DFFE_PP_ u_queue2.candidate_low[9]$_DFFE_PP_
    u_queue2.candidate_low[10]$_DFFE_PP_ u_queue2.candidate_low[11]$_DFFE_PP_
    u_queue2.candidate_low[12]$_DFFE_PP_ u_queue2.candidate_low[13]$_DFFE_PP_
    u_queue2.candidate_low[14]$_DFFE_PP_ u_queue2.candidate_low[15]$_DFFE_PP_
    u_queue2.candidate_low[16]$_DFFE_PP_ u_queue2.candidate_low[17]$_DFFE_PP_
    u_queue2.candidate_low[18]$_DFFE_PP_ u_queue2.candidate_low[19]$_DFFE_PP_
    u_queue2.candidate_low[20]$_DFFE_PP_ u_queue2.candidate_low[21]$_DFFE_PP_
    u_queue2.candidate_low[22]$_DFFE_PP_ u_queue2.candidate_low[23]$_DFFE_PP_
    u_queue2.candidate_low[24]$_DFFE_PP_ u_queue2.candidate_low[25]$_DFFE_PP_
    u_queue2.candidate_low[26]$_DFFE_PP_ u_queue2.candidate_low[27]$_DFFE_PP_
    u_queue2.candidate_low[28]$_DFFE_PP_ u_queue2.candidate_low[29]$_DFFE_PP_
    u_queue2.candidate_low[30]$_DFFE_PP_ u_queue2.candidate_low[31]$_DFFE_PP_
    u_queue2.candidate_low[32]$_DFFE_PP_ u_queue2.candidate_low[33]$_DFFE_PP_
    u_queue2.candidate_low[34]$_DFFE_PP_ u_queue2.candidate_low[35]$_DFFE_PP_
    u_queue2.candidate_low[36]$_DFFE_PP_ u_queue2.candidate_low[37]$_DFFE_PP_
    u_queue2.candidate_low[38]$_DFFE_PP_ u_queue2.candidate_low[39]$_DFFE_PP_
    u_queue2.candidate_low[40]$_DFFE_PP_ u_queue2.candidate_low[41]$_DFFE_PP_
    u_queue2.candidate_low[42]$_DFFE_PP_ u_queue2.candidate_low[43]$_DFFE_PP_
    u_queue2.candidate_low[44]$_DFFE_PP_ u_queue2.candidate_low[45]$_DFFE_PP_
    u_queue2.candidate_low[46]$_DFFE_PP_ u_queue2.candidate_low[47]$_DFFE_PP_
    u_queue2.candidate_low[48]$_DFFE_PP_ u_queue2.candidate_low[49]$_DFFE_PP_
    u_queue2.candidate_low[50]$_DFFE_PP_ u_queue2.candidate_low[51]$_DFFE_PP_
    u_queue2.candidate_low[52]$_DFFE_PP_ u_queue2.candidate_low[53]$_DFFE_PP_
    u_queue2.candidate_low[54]$_DFFE_PP_ u_queue2.candidate_low[55]$_DFFE_PP_
    u_queue2.candidate_low[56]$_DFFE_PP_ u_queue2.candidate_low[57]$_DFFE_PP_
    u_queue2.candidate_low[58]$_DFFE_PP_ u_queue2.candidate_low[59]$_DFFE_PP_
    u_queue2.candidate_low[60]$_DFFE_PP_ u_queue2.candidate_low[61]$_DFFE_PP_
    u_queue2.candidate_low[62]$_DFFE_PP_ u_queue2.candidate_low[63]$_DFFE_PP_
    u_queue2.candidate_low[64]$_DFFE_PP_ u_queue2.candidate_low[65]$_DFFE_PP_
    u_queue2.candidate_low[66]$_DFFE_PP_ u_queue2.candidate_low[67]$_DFFE_PP_
    u_queue2.candidate_low[68]$_DFFE_PP_ u_queue2.candidate_low[69]$_DFFE_PP_
    u_queue2.candidate_low[70]$_DFFE_PP_ u_queue2.candidate_low[71]$_DFFE_PP_
    u_queue2.candidate_low[72]$_DFFE_PP_ u_queue2.candidate_low[73]$_DFFE_PP_
    u_queue2.candidate_low[74]$_DFFE_PP_ u_queue2.candidate_low[75]$_DFFE_PP_
    u_queue2.candidate_low[76]$_DFFE_PP_ u_queue2.candidate_low[77]$_DFFE_PP_
    u_queue2.candidate_low[78]$_DFFE_PP_ u_queue2.candidate_low[79]$_DFFE_PP_
    u_queue2.candidate_low[80]$_DFFE_PP_ u_queue2.candidate_low[81]$_DFFE_PP_
    u_queue2.candidate_low[82]$_DFFE_PP_ u_queue2.candidate_low[83]$_DFFE_PP_
    u_queue2.candidate_low[84]$_DFFE_PP_ u_queue2.candidate_low[85]$_DFFE_PP_
    u_queue2.candidate_low[86]$_DFFE_PP_ u_queue2.candidate_low[87]$_DFFE_PP_
    u_queue2.candidate_low[88]$_DFFE_PP_ u_queue2.candidate_low[89]$_DFFE_PP_
    u_queue2.candidate_low[90]$_DFFE_PP_ u_queue2.candidate_low[91]$_DFFE_PP_
    u_queue2.candidate_low[92]$_DFFE_PP_ u_queue2.candidate_low[93]$_DFFE_PP_
    u_queue2.candidate_low[94]$_DFFE_PP_ u_queue2.candidate_low[95]$_DFFE_PP_
    u_queue2.candidate_low[96]$_DFFE_PP_ u_queue2.candidate_low[97]$_DFFE_PP_
    u_queue2.candidate_low[98]$_DFFE_PP_ u_queue2.candidate_low[99]$_DFFE_PP_
    u_queue2.candidate_low[100]$_DFFE_PP_ u_queue2.candidate_low[101]$_DFFE_PP_
    u_queue2.candidate_low[102]$_DFFE_PP_ u_queue2.candidate_low[103]$_DFFE_PP_
    u_queue2.candidate_low[104]$_DFFE_PP_ u_queue2.candidate_low[105]$_DFFE_PP_
    u_queue2.candidate_low[106]$_DFFE_PP_ u_queue2.candidate_low[107]$_DFFE_PP_
    u_queue2.candidate_low[108]$_DFFE_PP_ u_queue2.candidate_low[109]$_DFFE_PP_
    u_queue2.candidate_low[110]$_DFFE_PP_ u_queue2.candidate_low[111]$_DFFE_PP_
    u_queue2.candidate_low[112]$_DFFE_PP_ u_queue2.candidate_low[113]$_DFFE_PP_
    u_queue2.candidate_low[114]$_DFFE_PP_ u_queue2.candidate_low[115]$_DFFE_PP_
    u_queue2.candidate_low[116]$_DFFE_PP_ u_queue2.candidate_low[117]$_DFFE_PP_
    u_queue2.candidate_low[118]$_DFFE_PP_ u_queue2.candidate_low[119]$_DFFE_PP_
    u_queue2.candidate_low[120]$_DFFE_PP_ u_queue2.candidate_low[121]$_DFFE_PP_
    u_queue2.candidate_low[122]$_DFFE_PP_ u_queue2.candidate_low[123]$_DFFE_PP_
    u_queue2.candidate_low[124]$_DFFE_PP_ u_queue2.candidate_low[125]$_DFFE_PP_
    u_queue2.candidate_low[126]$_DFFE_PP_ u_queue2.candidate_low[127]$_DFFE_PP_
    u_queue2.candidate_low[128]$_DFFE_PP_ u_queue2.candidate_low[129]$_DFFE_PP_
    u_queue2.candidate_low[130]$_DFFE_PP_ u_queue2.candidate_low[131]$_DFFE_PP_
    u_queue2.candidate_low[132]$_DFFE_PP_ u_queue2.candidate_low[133]$_DFFE_PP_
    u_queue2.candidate_low[134]$_DFFE_PP_ u_queue2.candidate_low[135]$_DFFE_PP_
    u_queue2.candidate_low[136]$_DFFE_PP_ u_queue2.candidate_low[137]$_DFFE_PP_
    u_queue2.candidate_low[138]$_DFFE_PP_ u_queue2.candidate_low[139]$_DFFE_PP_
    u_queue2.candidate_low[140]$_DFFE_PP_ u_queue2.candidate_low[141]$_DFFE_PP_
    u_queue2.candidate_low[142]$_DFFE_PP_ u_queue2.candidate_low[143]$_DFFE_PP_
    u_queue2.candidate_low[144]$_DFFE_PP_ u_queue2.candidate_low[145]$_DFFE_PP_
    u_queue2.candidate_low[146]$_DFFE_PP_ u_queue2.candidate_low[147]$_DFFE_PP_
    u_queue2.candidate_low[148]$_DFFE_PP_ u_queue2.candidate_low[149]$_DFFE_PP_
    u_queue2.candidate_low[150]$_DFFE_PP_ u_queue2.candidate_low[151]$_DFFE_PP_
    u_queue2.candidate_low[152]$_DFFE_PP_ u_queue2.candidate_low[153]$_DFFE_PP_
    u_queue2.candidate_low[154]$_DFFE_PP_ u_queue2.candidate_low[155]$_DFFE_PP_
    u_queue2.candidate_low[156]$_DFFE_PP_ u_queue2.candidate_low[157]$_DFFE_PP_
    u_queue2.candidate_low[158]$_DFFE_PP_ u_queue2.candidate_low[159]$_DFFE_PP_
    u_queue2.candidate_low[160]$_DFFE_PP_ u_queue2.candidate_low[161]$_DFFE_PP_
    u_queue2.candidate_low[162]$_DFFE_PP_ u_queue2.candidate_low[163]$_DFFE_PP_
    u_queue2.candidate_low[164]$_DFFE_PP_ u_queue2.candidate_low[165]$_DFFE_PP_
    u_queue2.candidate_low[166]$_DFFE_PP_ u_queue2.candidate_low[167]$_DFFE_PP_
    u_queue2.candidate_low[168]$_DFFE_PP_ u_queue2.candidate_low[169]$_DFFE_PP_
    u_queue2.candidate_low[170]$_DFFE_PP_ u_queue2.candidate_low[171]$_DFFE_PP_
    u_queue2.candidate_low[172]$_DFFE_PP_ u_queue2.candidate_low[173]$_DFFE_PP_
    u_queue2.candidate_low[174]$_DFFE_PP_ u_queue2.candidate_low[175]$_DFFE_PP_
    u_queue2.candidate_low[176]$_DFFE_PP_ u_queue2.candidate_low[177]$_DFFE_PP_
    u_queue2.candidate_low[178]$_DFFE_PP_ u_queue2.candidate_low[179]$_DFFE_PP_
    u_queue2.candidate_low[180]$_DFFE_PP_ u_queue2.candidate_low[181]$_DFFE_PP_
    u_queue2.candidate_low[182]$_DFFE_PP_ u_queue2.candidate_low[183]$_DFFE_PP_
    u_queue2.candidate_low[184]$_DFFE_PP_ u_queue2.candidate_low[185]$_DFFE_PP_
    u_queue2.candidate_low[186]$_DFFE_PP_ u_queue2.candidate_low[187]$_DFFE_PP_
    u_queue2.candidate_low[188]$_DFFE_PP_ u_queue2.candidate_low[189]$_DFFE_PP_
    u_queue2.candidate_low[190]$_DFFE_PP_ u_queue2.candidate_low[191]$_DFFE_PP_
    u_queue2.candidate_low[192]$_DFFE_PP_ u_queue2.candidate_low[193]$_DFFE_PP_
    u_queue2.candidate_low[194]$_DFFE_PP_ u_queue2.candidate_low[195]$_DFFE_PP_
    u_queue2.candidate_low[196]$_DFFE_PP_ u_queue2.candidate_low[197]$_DFFE_PP_
    u_queue2.candidate_low[198]$_DFFE_PP_ u_queue2.candidate_low[199]$_DFFE_PP_
    u_queue2.candidate_low[200]$_DFFE_PP_ u_queue2.candidate_low[201]$_DFFE_PP_
    u_queue2.candidate_low[202]$_DFFE_PP_ u_queue2.candidate_low[203]$_DFFE_PP_
    u_queue2.candidate_low[204]$_DFFE_PP_ u_queue2.candidate_low[205]$_DFFE_PP_
    u_queue2.candidate_low[206]$_DFFE_PP_ u_queue2.candidate_low[207]$_DFFE_PP_
    u_queue2.candidate_low[208]$_DFFE_PP_ u_queue2.candidate_low[209]$_DFFE_PP_
    u_queue2.candidate_low[210]$_DFFE_PP_ u_queue2.candidate_low[211]$_DFFE_PP_
    u_queue2.candidate_low[212]$_DFFE_PP_ u_queue2.candidate_low[213]$_DFFE_PP_
    u_queue2.candidate_low[214]$_DFFE_PP_ u_queue2.candidate_low[215]$_DFFE_PP_
    u_queue2.candidate_low[216]$_DFFE_PP_ u_queue2.candidate_low[217]$_DFFE_PP_
    u_queue2.candidate_low[218]$_DFFE_PP_ u_queue2.candidate_low[219]$_DFFE_PP_
    u_queue2.candidate_low[220]$_DFFE_PP_ u_queue2.candidate_low[221]$_DFFE_PP_
    u_queue2.candidate_low[222]$_DFFE_PP_ u_queue2.candidate_low[223]$_DFFE_PP_
    u_queue2.candidate_low[224]$_DFFE_PP_ u_queue2.candidate_low[225]$_DFFE_PP_
    u_queue2.candidate_low[226]$_DFFE_PP_ u_queue2.candidate_low[227]$_DFFE_PP_
    u_queue2.candidate_low[228]$_DFFE_PP_ u_queue2.candidate_low[229]$_DFFE_PP_
    u_queue2.candidate_low[230]$_DFFE_PP_ u_queue2.candidate_low[231]$_DFFE_PP_
    u_queue2.candidate_low[232]$_DFFE_PP_ u_queue2.candidate_low[233]$_DFFE_PP_
    u_queue2.candidate_low[234]$_DFFE_PP_ u_queue2.candidate_low[235]$_DFFE_PP_
    u_queue2.candidate_low[236]$_DFFE_PP_ u_queue2.candidate_low[237]$_DFFE_PP_
    u_queue2.candidate_low[238]$_DFFE_PP_ u_queue2.candidate_low[239]$_DFFE_PP_
    u_queue2.candidate_low[240]$_DFFE_PP_ u_queue2.candidate_low[241]$_DFFE_PP_
    u_queue2.candidate_low[242]$_DFFE_PP_ u_queue2.candidate_low[243]$_DFFE_PP_
    u_queue2.candidate_low[244]$_DFFE_PP_ u_queue2.candidate_low[245]$_DFFE_PP_
    u_queue2.candidate_low[246]$_DFFE_PP_ u_queue2.candidate_low[247]$_DFFE_PP_
    u_queue2.candidate_low[248]$_DFFE_PP_ u_queue2.candidate_low[249]$_DFFE_PP_
    u_queue2.candidate_low[250]$_DFFE_PP_ u_queue2.candidate_low[251]$_DFFE_PP_
    u_queue2.candidate_low[252]$_DFFE_PP_ u_queue2.candidate_low[253]$_DFFE_PP_
    u_queue2.candidate_low[254]$_DFFE_PP_ u_queue2.candidate_low[255]$_DFFE_PP_
    u_queue2.candidate_tag[0]$_DFFE_PP_ u_queue2.candidate_tag[1]$_DFFE_PP_
    u_queue2.candidate_tag[2]$_DFFE_PP_ u_queue2.candidate_tag[3]$_DFFE_PP_
    u_queue2.candidate_tag[4]$_DFFE_PP_ u_queue2.candidate_tag[5]$_DFFE_PP_
    u_queue2.candidate_tag[6]$_DFFE_PP_ u_queue2.candidate_tag[7]$_DFFE_PP_
    u_queue2.candidate_tag[8]$_DFFE_PP_ u_queue2.candidate_valid$_DFFE_PP_
    u_queue3.candidate_desc[0]$_DFFE_PP_ u_queue3.candidate_desc[1]$_DFFE_PP_
    u_queue3.candidate_desc[2]$_DFFE_PP_ u_queue3.candidate_desc[3]$_DFFE_PP_
    u_queue3.candidate_desc[4]$_DFFE_PP_ u_queue3.candidate_desc[5]$_DFFE_PP_
    u_queue3.candidate_desc[6]$_DFFE_PP_ u_queue3.candidate_desc[7]$_DFFE_PP_
    u_queue3.candidate_desc[8]$_DFFE_PP_ u_queue3.candidate_desc[9]$_DFFE_PP_
    u_queue3.candidate_desc[10]$_DFFE_PP_ u_queue3.candidate_desc[11]$_DFFE_PP_
    u_queue3.candidate_desc[12]$_DFFE_PP_ u_queue3.candidate_desc[13]$_DFFE_PP_
    u_queue3.candidate_desc[14]$_DFFE_PP_ u_queue3.candidate_desc[15]$_DFFE_PP_
    u_queue3.candidate_desc[16]$_DFFE_PP_ u_queue3.candidate_desc[17]$_DFFE_PP_
    u_queue3.candidate_desc[18]$_DFFE_PP_ u_queue3.candidate_desc[19]$_DFFE_PP_
    u_queue3.candidate_desc[20]$_DFFE_PP_ u_queue3.candidate_desc[21]$_DFFE_PP_
    u_queue3.candidate_desc[22]$_DFFE_PP_ u_queue3.candidate_desc[23]$_DFFE_PP_
    u_queue3.candidate_desc[24]$_DFFE_PP_ u_queue3.candidate_desc[25]$_DFFE_PP_
    u_queue3.candidate_desc[26]$_DFFE_PP_ u_queue3.candidate_desc[27]$_DFFE_PP_
    u_queue3.candidate_desc[28]$_DFFE_PP_ u_queue3.candidate_desc[29]$_DFFE_PP_
    u_queue3.candidate_desc[30]$_DFFE_PP_ u_queue3.candidate_desc[31]$_DFFE_PP_
    u_queue3.candidate_desc[32]$_DFFE_PP_ u_queue3.candidate_desc[33]$_DFFE_PP_
    u_queue3.candidate_desc[34]$_DFFE_PP_ u_queue3.candidate_desc[35]$_DFFE_PP_
    u_queue3.candidate_desc[36]$_DFFE_PP_ u_queue3.candidate_desc[37]$_DFFE_PP_
    u_queue3.candidate_desc[38]$_DFFE_PP_ u_queue3.candidate_desc[39]$_DFFE_PP_
    u_queue3.candidate_desc[40]$_DFFE_PP_ u_queue3.candidate_desc[41]$_DFFE_PP_
    u_queue3.candidate_desc[42]$_DFFE_PP_ u_queue3.candidate_desc[43]$_DFFE_PP_
    u_queue3.candidate_desc[44]$_DFFE_PP_ u_queue3.candidate_desc[45]$_DFFE_PP_
    u_queue3.candidate_desc[46]$_DFFE_PP_ u_queue3.candidate_desc[47]$_DFFE_PP_
    u_queue3.candidate_desc[48]$_DFFE_PP_ u_queue3.candidate_desc[49]$_DFFE_PP_
    u_queue3.candidate_desc[50]$_DFFE_PP_ u_queue3.candidate_desc[51]$_DFFE_PP_
    u_queue3.candidate_desc[52]$_DFFE_PP_ u_queue3.candidate_desc[53]$_DFFE_PP_
    u_queue3.candidate_desc[54]$_DFFE_PP_ u_queue3.candidate_desc[55]$_DFFE_PP_
    u_queue3.candidate_desc[56]$_DFFE_PP_ u_queue3.candidate_desc[57]$_DFFE_PP_
    u_queue3.candidate_desc[58]$_DFFE_PP_ u_queue3.candidate_desc[59]$_DFFE_PP_
    u_queue3.candidate_desc[60]$_DFFE_PP_ u_queue3.candidate_desc[61]$_DFFE_PP_
    u_queue3.candidate_desc[62]$_DFFE_PP_ u_queue3.candidate_desc[63]$_DFFE_PP_
    u_queue3.candidate_high[0]$_DFFE_PP_ u_queue3.candidate_high[1]$_DFFE_PP_
    u_queue3.candidate_high[2]$_DFFE_PP_ u_queue3.candidate_high[3]$_DFFE_PP_
    u_queue3.candidate_high[4]$_DFFE_PP_ u_queue3.candidate_high[5]$_DFFE_PP_
    u_queue3.candidate_high[6]$_DFFE_PP_ u_queue3.candidate_high[7]$_DFFE_PP_
    u_queue3.candidate_high[8]$_DFFE_PP_ u_queue3.candidate_high[9]$_DFFE_PP_
    u_queue3.candidate_high[10]$_DFFE_PP_ u_queue3.candidate_high[11]$_DFFE_PP_
    u_queue3.candidate_high[12]$_DFFE_PP_ u_queue3.candidate_high[13]$_DFFE_PP_
    u_queue3.candidate_high[14]$_DFFE_PP_ u_queue3.candidate_high[15]$_DFFE_PP_
    u_queue3.candidate_high[16]$_DFFE_PP_ u_queue3.candidate_high[17]$_DFFE_PP_
    u_queue3.candidate_high[18]$_DFFE_PP_ u_queue3.candidate_high[19]$_DFFE_PP_
    u_queue3.candidate_high[20]$_DFFE_PP_ u_queue3.candidate_high[21]$_DFFE_PP_
    u_queue3.candidate_high[22]$_DFFE_PP_ u_queue3.candidate_high[23]$_DFFE_PP_
    u_queue3.candidate_high[24]$_DFFE_PP_ u_queue3.candidate_high[25]$_DFFE_PP_
    u_queue3.candidate_high[26]$_DFFE_PP_ u_queue3.candidate_high[27]$_DFFE_PP_
    u_queue3.candidate_high[28]$_DFFE_PP_ u_queue3.candidate_high[29]$_DFFE_PP_
    u_queue3.candidate_high[30]$_DFFE_PP_ u_queue3.candidate_high[31]$_DFFE_PP_
    u_queue3.candidate_high[32]$_DFFE_PP_ u_queue3.candidate_high[33]$_DFFE_PP_
    u_queue3.candidate_high[34]$_DFFE_PP_ u_queue3.candidate_high[35]$_DFFE_PP_
    u_queue3.candidate_high[36]$_DFFE_PP_ u_queue3.candidate_high[37]$_DFFE_PP_
    u_queue3.candidate_high[38]$_DFFE_PP_ u_queue3.candidate_high[39]$_DFFE_PP_
    u_queue3.candidate_high[40]$_DFFE_PP_ u_queue3.candidate_high[41]$_DFFE_PP_
    u_queue3.candidate_high[42]$_DFFE_PP_ u_queue3.candidate_high[43]$_DFFE_PP_
    u_queue3.candidate_high[44]$_DFFE_PP_ u_queue3.candidate_high[45]$_DFFE_PP_
    u_queue3.candidate_high[46]$_DFFE_PP_ u_queue3.candidate_high[47]$_DFFE_PP_
    u_queue3.candidate_high[48]$_DFFE_PP_ u_queue3.candidate_high[49]$_DFFE_PP_
    u_queue3.candidate_high[50]$_DFFE_PP_ u_queue3.candidate_high[51]$_DFFE_PP_
    u_queue3.candidate_high[52]$_DFFE_PP_ u_queue3.candidate_high[53]$_DFFE_PP_
    u_queue3.candidate_high[54]$_DFFE_PP_ u_queue3.candidate_high[55]$_DFFE_PP_
    u_queue3.candidate_high[56]$_DFFE_PP_ u_queue3.candidate_high[57]$_DFFE_PP_
    u_queue3.candidate_high[58]$_DFFE_PP_ u_queue3.candidate_high[59]$_DFFE_PP_
    u_queue3.candidate_high[60]$_DFFE_PP_ u_queue3.candidate_high[61]$_DFFE_PP_
    u_queue3.candidate_high[62]$_DFFE_PP_ u_queue3.candidate_high[63]$_DFFE_PP_
    u_queue3.candidate_high[64]$_DFFE_PP_ u_queue3.candidate_high[65]$_DFFE_PP_
    u_queue3.candidate_high[66]$_DFFE_PP_ u_queue3.candidate_high[67]$_DFFE_PP_
    u_queue3.candidate_high[68]$_DFFE_PP_ u_queue3.candidate_high[69]$_DFFE_PP_
    u_queue3.candidate_high[70]$_DFFE_PP_ u_queue3.candidate_high[71]$_DFFE_PP_
    u_queue3.candidate_high[72]$_DFFE_PP_ u_queue3.candidate_high[73]$_DFFE_PP_
    u_queue3.candidate_high[74]$_DFFE_PP_ u_queue3.candidate_high[75]$_DFFE_PP_
    u_queue3.candidate_high[76]$_DFFE_PP_ u_queue3.candidate_high[77]$_DFFE_PP_
    u_queue3.candidate_high[78]$_DFFE_PP_ u_queue3.candidate_high[79]$_DFFE_PP_
    u_queue3.candidate_high[80]$_DFFE_PP_ u_queue3.candidate_high[81]$_DFFE_PP_
    u_queue3.candidate_high[82]$_DFFE_PP_ u_queue3.candidate_high[83]$_DFFE_PP_
    u_queue3.candidate_high[84]$_DFFE_PP_ u_queue3.candidate_high[85]$_DFFE_PP_
    u_queue3.candidate_high[86]$_DFFE_PP_ u_queue3.candidate_high[87]$_DFFE_PP_
    u_queue3.candidate_high[88]$_DFFE_PP_ u_queue3.candidate_high[89]$_DFFE_PP_
    u_queue3.candidate_high[90]$_DFFE_PP_ u_queue3.candidate_high[91]$_DFFE_PP_
    u_queue3.candidate_high[92]$_DFFE_PP_ u_queue3.candidate_high[93]$_DFFE_PP_
    u_queue3.candidate_high[94]$_DFFE_PP_ u_queue3.candidate_high[95]$_DFFE_PP_
    u_queue3.candidate_high[96]$_DFFE_PP_ u_queue3.candidate_high[97]$_DFFE_PP_
    u_queue3.candidate_high[98]$_DFFE_PP_ u_queue3.candidate_high[99]$_DFFE_PP_
    u_queue3.candidate_high[100]$_DFFE_PP_ u_queue3.candidate_high[101]$_DFFE_PP_
    u_queue3.candidate_high[102]$_DFFE_PP_ u_queue3.candidate_high[103]$_DFFE_PP_
    u_queue3.candidate_high[104]$_DFFE_PP_ u_queue3.candidate_high[105]$_DFFE_PP_
    u_queue3.candidate_high[106]$_DFFE_PP_ u_queue3.candidate_high[107]$_DFFE_PP_
    u_queue3.candidate_high[108]$_DFFE_PP_ u_queue3.candidate_high[109]$_DFFE_PP_
    u_queue3.candidate_high[110]$_DFFE_PP_ u_queue3.candidate_high[111]$_DFFE_PP_
    u_queue3.candidate_high[112]$_DFFE_PP_ u_queue3.candidate_high[113]$_DFFE_PP_
    u_queue3.candidate_high[114]$_DFFE_PP_ u_queue3.candidate_high[115]$_DFFE_PP_
    u_queue3.candidate_high[116]$_DFFE_PP_ u_queue3.candidate_high[117]$_DFFE_PP_
    u_queue3.candidate_high[118]$_DFFE_PP_ u_queue3.candidate_high[119]$_DFFE_PP_
    u_queue3.candidate_high[120]$_DFFE_PP_ u_queue3.candidate_high[121]$_DFFE_PP_
    u_queue3.candidate_high[122]$_DFFE_PP_ u_queue3.candidate_high[123]$_DFFE_PP_
    u_queue3.candidate_high[124]$_DFFE_PP_ u_queue3.candidate_high[125]$_DFFE_PP_
    u_queue3.candidate_high[126]$_DFFE_PP_ u_queue3.candidate_high[127]$_DFFE_PP_
    u_queue3.candidate_high[128]$_DFFE_PP_ u_queue3.candidate_high[129]$_DFFE_PP_
    u_queue3.candidate_high[130]$_DFFE_PP_ u_queue3.candidate_high[131]$_DFFE_PP_
    u_queue3.candidate_high[132]$_DFFE_PP_ u_queue3.candidate_high[133]$_DFFE_PP_
    u_queue3.candidate_high[134]$_DFFE_PP_ u_queue3.candidate_high[135]$_DFFE_PP_
    u_queue3.candidate_high[136]$_DFFE_PP_ u_queue3.candidate_high[137]$_DFFE_PP_
    u_queue3.candidate_high[138]$_DFFE_PP_ u_queue3.candidate_high[139]$_DFFE_PP_
    u_queue3.candidate_high[140]$_DFFE_PP_ u_queue3.candidate_high[141]$_DFFE_PP_
    u_queue3.candidate_high[142]$_DFFE_PP_ u_queue3.candidate_high[143]$_DFFE_PP_
    u_queue3.candidate_high[144]$_DFFE_PP_ u_queue3.candidate_high[145]$_DFFE_PP_
    u_queue3.candidate_high[146]$_DFFE_PP_ u_queue3.candidate_high[147]$_DFFE_PP_
    u_queue3.candidate_high[148]$_DFFE_PP_ u_queue3.candidate_high[149]$_DFFE_PP_
    u_queue3.candidate_high[150]$_DFFE_PP_ u_queue3.candidate_high[151]$_DFFE_PP_
    u_queue3.candidate_high[152]$_DFFE_PP_ u_queue3.candidate_high[153]$_DFFE_PP_
    u_queue3.candidate_high[154]$_DFFE_PP_ u_queue3.candidate_high[155]$_DFFE_PP_
    u_queue3.candidate_high[156]$_DFFE_PP_ u_queue3.candidate_high[157]$_DFFE_PP_
    u_queue3.candidate_high[158]$_DFFE_PP_ u_queue3.candidate_high[159]$_DFFE_PP_
    u_queue3.candidate_high[160]$_DFFE_PP_ u_queue3.candidate_high[161]$_DFFE_PP_
    u_queue3.candidate_high[162]$_DFFE_PP_ u_queue3.candidate_high[163]$_DFFE_PP_
    u_queue3.candidate_high[164]$_DFFE_PP_ u_queue3.candidate_high[165]$_DFFE_PP_
    u_queue3.candidate_high[166]$_DFFE_PP_ u_queue3.candidate_high[167]$_DFFE_PP_
    u_queue3.candidate_high[168]$_DFFE_PP_ u_queue3.candidate_high[169]$_DFFE_PP_
    u_queue3.candidate_high[170]$_DFFE_PP_ u_queue3.candidate_high[171]$_DFFE_PP_
    u_queue3.candidate_high[172]$_DFFE_PP_ u_queue3.candidate_high[173]$_DFFE_PP_
    u_queue3.candidate_high[174]$_DFFE_PP_ u_queue3.candidate_high[175]$_DFFE_PP_
    u_queue3.candidate_high[176]$_DFFE_PP_ u_queue3.candidate_high[177]$_DFFE_PP_
    u_queue3.candidate_high[178]$_DFFE_PP_ u_queue3.candidate_high[179]$_DFFE_PP_
    u_queue3.candidate_high[180]$_DFFE_PP_ u_queue3.candidate_high[181]$_DFFE_PP_
    u_queue3.candidate_high[182]$_DFFE_PP_ u_queue3.candidate_high[183]$_DFFE_PP_
    u_queue3.candidate_high[184]$_DFFE_PP_ u_queue3.candidate_high[185]$_DFFE_PP_
    u_queue3.candidate_high[186]$_DFFE_PP_ u_queue3.candidate_high[187]$_DFFE_PP_
    u_queue3.candidate_high[188]$_DFFE_PP_ u_queue3.candidate_high[189]$_DFFE_PP_
    u_queue3.candidate_high[190]$_DFFE_PP_ u_queue3.candidate_high[191]$_DFFE_PP_
    u_queue3.candidate_high[192]$_DFFE_PP_ u_queue3.candidate_high[193]$_DFFE_PP_
    u_queue3.candidate_high[194]$_DFFE_PP_ u_queue3.candidate_high[195]$_DFFE_PP_
    u_queue3.candidate_high[196]$_DFFE_PP_ u_queue3.candidate_high[197]$_DFFE_PP_
    u_queue3.candidate_high[198]$_DFFE_PP_ u_queue3.candidate_high[199]$_DFFE_PP_
    u_queue3.candidate_high[200]$_DFFE_PP_ u_queue3.candidate_high[201]$_DFFE_PP_
    u_queue3.candidate_high[202]$_DFFE_PP_ u_queue3.candidate_high[203]$_DFFE_PP_
    u_queue3.candidate_high[204]$_DFFE_PP_ u_queue3.candidate_high[205]$_DFFE_PP_
    u_queue3.candidate_high[206]$_DFFE_PP_ u_queue3.candidate_high[207]$_DFFE_PP_
    u_queue3.candidate_high[208]$_DFFE_PP_ u_queue3.candidate_high[209]$_DFFE_PP_
    u_queue3.candidate_high[210]$_DFFE_PP_ u_queue3.candidate_high[211]$_DFFE_PP_
    u_queue3.candidate_high[212]$_DFFE_PP_ u_queue3.candidate_high[213]$_DFFE_PP_
    u_queue3.candidate_high[214]$_DFFE_PP_ u_queue3.candidate_high[215]$_DFFE_PP_
    u_queue3.candidate_high[216]$_DFFE_PP_ u_queue3.candidate_high[217]$_DFFE_PP_
    u_queue3.candidate_high[218]$_DFFE_PP_ u_queue3.candidate_high[219]$_DFFE_PP_
    u_queue3.candidate_high[220]$_DFFE_PP_ u_queue3.candidate_high[221]$_DFFE_PP_
    u_queue3.candidate_high[222]$_DFFE_PP_ u_queue3.candidate_high[223]$_DFFE_PP_
    u_queue3.candidate_high[224]$_DFFE_PP_ u_queue3.candidate_high[225]$_DFFE_PP_
    u_queue3.candidate_high[226]$_DFFE_PP_ u_queue3.candidate_high[227]$_DFFE_PP_
    u_queue3.candidate_high[228]$_DFFE_PP_ u_queue3.candidate_high[229]$_DFFE_PP_
    u_queue3.candidate_high[230]$_DFFE_PP_ u_queue3.candidate_high[231]$_DFFE_PP_
    u_queue3.candidate_high[232]$_DFFE_PP_ u_queue3.candidate_high[233]$_DFFE_PP_
    u_queue3.candidate_high[234]$_DFFE_PP_ u_queue3.candidate_high[235]$_DFFE_PP_
    u_queue3.candidate_high[236]$_DFFE_PP_ u_queue3.candidate_high[237]$_DFFE_PP_
    u_queue3.candidate_high[238]$_DFFE_PP_ u_queue3.candidate_high[239]$_DFFE_PP_
    u_queue3.candidate_high[240]$_DFFE_PP_ u_queue3.candidate_high[241]$_DFFE_PP_
    u_queue3.candidate_high[242]$_DFFE_PP_ u_queue3.candidate_high[243]$_DFFE_PP_
    u_queue3.candidate_high[244]$_DFFE_PP_ u_queue3.candidate_high[245]$_DFFE_PP_
    u_queue3.candidate_high[246]$_DFFE_PP_ u_queue3.candidate_high[247]$_DFFE_PP_
    u_queue3.candidate_high[248]$_DFFE_PP_ u_queue3.candidate_high[249]$_DFFE_PP_
    u_queue3.candidate_high[250]$_DFFE_PP_ u_queue3.candidate_high[251]$_DFFE_PP_
    u_queue3.candidate_high[252]$_DFFE_PP_ u_queue3.candidate_high[253]$_DFFE_PP_
    u_queue3.candidate_high[254]$_DFFE_PP_ u_queue3.candidate_high[255]$_DFFE_PP_
    u_queue3.candidate_low[0]$_DFFE_PP_ u_queue3.candidate_low[1]$_DFFE_PP_
    u_queue3.candidate_low[2]$_DFFE_PP_ u_queue3.candidate_low[3]$_DFFE_PP_
    u_queue3.candidate_low[4]$_DFFE_PP_ u_queue3.candidate_low[5]$_DFFE_PP_
    u_queue3.candidate_low[6]$_DFFE_PP_ u_queue3.candidate_low[7]$_DFFE_PP_
    u_queue3.candidate_low[8]$_DFFE_PP_ u_queue3.candidate_low[9]$_DFFE_PP_
    u_queue3.candidate_low[10]$_DFFE_PP_ u_queue3.candidate_low[11]$_DFFE_PP_
    u_queue3.candidate_low[12]$_DFFE_PP_ u_queue3.candidate_low[13]$_DFFE_PP_
    u_queue3.candidate_low[14]$_DFFE_PP_ u_queue3.candidate_low[15]$_DFFE_PP_
    u_queue3.candidate_low[16]$_DFFE_PP_ u_queue3.candidate_low[17]$_DFFE_PP_
    u_queue3.candidate_low[18]$_DFFE_PP_ u_queue3.candidate_low[19]$_DFFE_PP_
    u_queue3.candidate_low[20]$_DFFE_PP_ u_queue3.candidate_low[21]$_DFFE_PP_
    u_queue3.candidate_low[22]$_DFFE_PP_ u_queue3.candidate_low[23]$_DFFE_PP_
    u_queue3.candidate_low[24]$_DFFE_PP_ u_queue3.candidate_low[25]$_DFFE_PP_
    u_queue3.candidate_low[26]$_DFFE_PP_ u_queue3.candidate_low[27]$_DFFE_PP_
    u_queue3.candidate_low[28]$_DFFE_PP_ u_queue3.candidate_low[29]$_DFFE_PP_
    u_queue3.candidate_low[30]$_DFFE_PP_ u_queue3.candidate_low[31]$_DFFE_PP_
    u_queue3.candidate_low[32]$_DFFE_PP_ u_queue3.candidate_low[33]$_DFFE_PP_
    u_queue3.candidate_low[34]$_DFFE_PP_ u_queue3.candidate_low[35]$_DFFE_PP_
    u_queue3.candidate_low[36]$_DFFE_PP_ u_queue3.candidate_low[37]$_DFFE_PP_
    u_queue3.candidate_low[38]$_DFFE_PP_ u_queue3.candidate_low[39]$_DFFE_PP_
    u_queue3.candidate_low[40]$_DFFE_PP_ u_queue3.candidate_low[41]$_DFFE_PP_
    u_queue3.candidate_low[42]$_DFFE_PP_ u_queue3.candidate_low[43]$_DFFE_PP_
    u_queue3.candidate_low[44]$_DFFE_PP_ u_queue3.candidate_low[45]$_DFFE_PP_
    u_queue3.candidate_low[46]$_DFFE_PP_ u_queue3.candidate_low[47]$_DFFE_PP_
    u_queue3.candidate_low[48]$_DFFE_PP_ u_queue3.candidate_low[49]$_DFFE_PP_
    u_queue3.candidate_low[50]$_DFFE_PP_ u_queue3.candidate_low[51]$_DFFE_PP_
    u_queue3.candidate_low[52]$_DFFE_PP_ u_queue3.candidate_low[53]$_DFFE_PP_
    u_queue3.candidate_low[54]$_DFFE_PP_ u_queue3.candidate_low[55]$_DFFE_PP_
    u_queue3.candidate_low[56]$_DFFE_PP_ u_queue3.candidate_low[57]$_DFFE_PP_
    u_queue3.candidate_low[58]$_DFFE_PP_ u_queue3.candidate_low[59]$_DFFE_PP_
    u_queue3.candidate_low[60]$_DFFE_PP_ u_queue3.candidate_low[61]$_DFFE_PP_
    u_queue3.candidate_low[62]$_DFFE_PP_ u_queue3.candidate_low[63]$_DFFE_PP_
    u_queue3.candidate_low[64]$_DFFE_PP_ u_queue3.candidate_low[65]$_DFFE_PP_
    u_queue3.candidate_low[66]$_DFFE_PP_ u_queue3.candidate_low[67]$_DFFE_PP_
    u_queue3.candidate_low[68]$_DFFE_PP_ u_queue3.candidate_low[69]$_DFFE_PP_
    u_queue3.candidate_low[70]$_DFFE_PP_ u_queue3.candidate_low[71]$_DFFE_PP_
    u_queue3.candidate_low[72]$_DFFE_PP_ u_queue3.candidate_low[73]$_DFFE_PP_
    u_queue3.candidate_low[74]$_DFFE_PP_ u_queue3.candidate_low[75]$_DFFE_PP_
    u_queue3.candidate_low[76]$_DFFE_PP_ u_queue3.candidate_low[77]$_DFFE_PP_
    u_queue3.candidate_low[78]$_DFFE_PP_ u_queue3.candidate_low[79]$_DFFE_PP_
    u_queue3.candidate_low[80]$_DFFE_PP_ u_queue3.candidate_low[81]$_DFFE_PP_
    u_queue3.candidate_low[82]$_DFFE_PP_ u_queue3.candidate_low[83]$_DFFE_PP_
    u_queue3.candidate_low[84]$_DFFE_PP_ u_queue3.candidate_low[85]$_DFFE_PP_
    u_queue3.candidate_low[86]$_DFFE_PP_ u_queue3.candidate_low[87]$_DFFE_PP_
    u_queue3.candidate_low[88]$_DFFE_PP_ u_queue3.candidate_low[89]$_DFFE_PP_
    u_queue3.candidate_low[90]$_DFFE_PP_ u_queue3.candidate_low[91]$_DFFE_PP_
    u_queue3.candidate_low[92]$_DFFE_PP_ u_queue3.candidate_low[93]$_DFFE_PP_
    u_queue3.candidate_low[94]$_DFFE_PP_ u_queue3.candidate_low[95]$_DFFE_PP_
    u_queue3.candidate_low[96]$_DFFE_PP_ u_queue3.candidate_low[97]$_DFFE_PP_
    u_queue3.candidate_low[98]$_DFFE_PP_ u_queue3.candidate_low[99]$_DFFE_PP_
    u_queue3.candidate_low[100]$_DFFE_PP_ u_queue3.candidate_low[101]$_DFFE_PP_
    u_queue3.candidate_low[102]$_DFFE_PP_ u_queue3.candidate_low[103]$_DFFE_PP_
    u_queue3.candidate_low[104]$_DFFE_PP_ u_queue3.candidate_low[105]$_DFFE_PP_
    u_queue3.candidate_low[106]$_DFFE_PP_ u_queue3.candidate_low[107]$_DFFE_PP_
    u_queue3.candidate_low[108]$_DFFE_PP_ u_queue3.candidate_low[109]$_DFFE_PP_
    u_queue3.candidate_low[110]$_DFFE_PP_ u_queue3.candidate_low[111]$_DFFE_PP_
    u_queue3.candidate_low[112]$_DFFE_PP_ u_queue3.candidate_low[113]$_DFFE_PP_
    u_queue3.candidate_low[114]$_DFFE_PP_ u_queue3.candidate_low[115]$_DFFE_PP_
    u_queue3.candidate_low[116]$_DFFE_PP_ u_queue3.candidate_low[117]$_DFFE_PP_
    u_queue3.candidate_low[118]$_DFFE_PP_ u_queue3.candidate_low[119]$_DFFE_PP_
    u_queue3.candidate_low[120]$_DFFE_PP_ u_queue3.candidate_low[121]$_DFFE_PP_
    u_queue3.candidate_low[122]$_DFFE_PP_ u_queue3.candidate_low[123]$_DFFE_PP_
    u_queue3.candidate_low[124]$_DFFE_PP_ u_queue3.candidate_low[125]$_DFFE_PP_
    u_queue3.candidate_low[126]$_DFFE_PP_ u_queue3.candidate_low[127]$_DFFE_PP_
    u_queue3.candidate_low[128]$_DFFE_PP_ u_queue3.candidate_low[129]$_DFFE_PP_
    u_queue3.candidate_low[130]$_DFFE_PP_ u_queue3.candidate_low[131]$_DFFE_PP_
    u_queue3.candidate_low[132]$_DFFE_PP_ u_queue3.candidate_low[133]$_DFFE_PP_
    u_queue3.candidate_low[134]$_DFFE_PP_ u_queue3.candidate_low[135]$_DFFE_PP_
    u_queue3.candidate_low[136]$_DFFE_PP_ u_queue3.candidate_low[137]$_DFFE_PP_
    u_queue3.candidate_low[138]$_DFFE_PP_ u_queue3.candidate_low[139]$_DFFE_PP_
    u_queue3.candidate_low[140]$_DFFE_PP_ u_queue3.candidate_low[141]$_DFFE_PP_
    u_queue3.candidate_low[142]$_DFFE_PP_ u_queue3.candidate_low[143]$_DFFE_PP_
    u_queue3.candidate_low[144]$_DFFE_PP_ u_queue3.candidate_low[145]$_DFFE_PP_
    u_queue3.candidate_low[146]$_DFFE_PP_ u_queue3.candidate_low[147]$_DFFE_PP_
    u_queue3.candidate_low[148]$_DFFE_PP_ u_queue3.candidate_low[149]$_DFFE_PP_
    u_queue3.candidate_low[150]$_DFFE_PP_ u_queue3.candidate_low[151]$_DFFE_PP_
    u_queue3.candidate_low[152]$_DFFE_PP_ u_queue3.candidate_low[153]$_DFFE_PP_
    u_queue3.candidate_low[154]$_DFFE_PP_ u_queue3.candidate_low[155]$_DFFE_PP_
    u_queue3.candidate_low[156]$_DFFE_PP_ u_queue3.candidate_low[157]$_DFFE_PP_
    u_queue3.candidate_low[158]$_DFFE_PP_ u_queue3.candidate_low[159]$_DFFE_PP_
    u_queue3.candidate_low[160]$_DFFE_PP_ u_queue3.candidate_low[161]$_DFFE_PP_
    u_queue3.candidate_low[162]$_DFFE_PP_ u_queue3.candidate_low[163]$_DFFE_PP_
    u_queue3.candidate_low[164]$_DFFE_PP_ u_queue3.candidate_low[165]$_DFFE_PP_
    u_queue3.candidate_low[166]$_DFFE_PP_ u_queue3.candidate_low[167]$_DFFE_PP_
    u_queue3.candidate_low[168]$_DFFE_PP_ u_queue3.candidate_low[169]$_DFFE_PP_
    u_queue3.candidate_low[170]$_DFFE_PP_ u_queue3.candidate_low[171]$_DFFE_PP_
    u_queue3.candidate_low[172]$_DFFE_PP_ u_queue3.candidate_low[173]$_DFFE_PP_
    u_queue3.candidate_low[174]$_DFFE_PP_ u_queue3.candidate_low[175]$_DFFE_PP_
    u_queue3.candidate_low[176]$_DFFE_PP_ u_queue3.candidate_low[177]$_DFFE_PP_
    u_queue3.candidate_low[178]$_DFFE_PP_ u_queue3.candidate_low[179]$_DFFE_PP_
    u_queue3.candidate_low[180]$_DFFE_PP_ u_queue3.candidate_low[181]$_DFFE_PP_
    u_queue3.candidate_low[182]$_DFFE_PP_ u_queue3.candidate_low[183]$_DFFE_PP_
    u_queue3.candidate_low[184]$_DFFE_PP_ u_queue3.candidate_low[185]$_DFFE_PP_
    u_queue3.candidate_low[186]$_DFFE_PP_ u_queue3.candidate_low[187]$_DFFE_PP_
    u_queue3.candidate_low[188]$_DFFE_PP_ u_queue3.candidate_low[189]$_DFFE_PP_
    u_queue3.candidate_low[190]$_DFFE_PP_ u_queue3.candidate_low[191]$_DFFE_PP_
    u_queue3.candidate_low[192]$_DFFE_PP_ u_queue3.candidate_low[193]$_DFFE_PP_
    u_queue3.candidate_low[194]$_DFFE_PP_ u_queue3.candidate_low[195]$_DFFE_PP_
    u_queue3.candidate_low[196]$_DFFE_PP_ u_queue3.candidate_low[197]$_DFFE_PP_
    u_queue3.candidate_low[198]$_DFFE_PP_ u_queue3.candidate_low[199]$_DFFE_PP_
    u_queue3.candidate_low[200]$_DFFE_PP_ u_queue3.candidate_low[201]$_DFFE_PP_
    u_queue3.candidate_low[202]$_DFFE_PP_ u_queue3.candidate_low[203]$_DFFE_PP_
    u_queue3.candidate_low[204]$_DFFE_PP_ u_queue3.candidate_low[205]$_DFFE_PP_
    u_queue3.candidate_low[206]$_DFFE_PP_ u_queue3.candidate_low[207]$_DFFE_PP_
    u_queue3.candidate_low[208]$_DFFE_PP_ u_queue3.candidate_low[209]$_DFFE_PP_
    u_queue3.candidate_low[210]$_DFFE_PP_ u_queue3.candidate_low[211]$_DFFE_PP_
    u_queue3.candidate_low[212]$_DFFE_PP_ u_queue3.candidate_low[213]$_DFFE_PP_
    u_queue3.candidate_low[214]$_DFFE_PP_ u_queue3.candidate_low[215]$_DFFE_PP_
    u_queue3.candidate_low[216]$_DFFE_PP_ u_queue3.candidate_low[217]$_DFFE_PP_
    u_queue3.candidate_low[218]$_DFFE_PP_ u_queue3.candidate_low[219]$_DFFE_PP_
    u_queue3.candidate_low[220]$_DFFE_PP_ u_queue3.candidate_low[221]$_DFFE_PP_
    u_queue3.candidate_low[222]$_DFFE_PP_ u_queue3.candidate_low[223]$_DFFE_PP_
    u_queue3.candidate_low[224]$_DFFE_PP_ u_queue3.candidate_low[225]$_DFFE_PP_
    u_queue3.candidate_low[226]$_DFFE_PP_ u_queue3.candidate_low[227]$_DFFE_PP_
    u_queue3.candidate_low[228]$_DFFE_PP_ u_queue3.candidate_low[229]$_DFFE_PP_
    u_queue3.candidate_low[230]$_DFFE_PP_ u_queue3.candidate_low[231]$_DFFE_PP_
    u_queue3.candidate_low[232]$_DFFE_PP_ u_queue3.candidate_low[233]$_DFFE_PP_
    u_queue3.candidate_low[234]$_DFFE_PP_ u_queue3.candidate_low[235]$_DFFE_PP_
    u_queue3.candidate_low[236]$_DFFE_PP_ u_queue3.candidate_low[237]$_DFFE_PP_
    u_queue3.candidate_low[238]$_DFFE_PP_ u_queue3.candidate_low[239]$_DFFE_PP_
    u_queue3.candidate_low[240]$_DFFE_PP_ u_queue3.candidate_low[241]$_DFFE_PP_
    u_queue3.candidate_low[242]$_DFFE_PP_ u_queue3.candidate_low[243]$_DFFE_PP_
    u_queue3.candidate_low[244]$_DFFE_PP_ u_queue3.candidate_low[245]$_DFFE_PP_
    u_queue3.candidate_low[246]$_DFFE_PP_ u_queue3.candidate_low[247]$_DFFE_PP_
    u_queue3.candidate_low[248]$_DFFE_PP_ u_queue3.candidate_low[249]$_DFFE_PP_
    u_queue3.candidate_low[250]$_DFFE_PP_ u_queue3.candidate_low[251]$_DFFE_PP_
    u_queue3.candidate_low[252]$_DFFE_PP_ u_queue3.candidate_low[253]$_DFFE_PP_
    u_queue3.candidate_low[254]$_DFFE_PP_ u_queue3.candidate_low[255]$_DFFE_PP_
    u_queue3.candidate_tag[0]$_DFFE_PP_ u_queue3.candidate_tag[1]$_DFFE_PP_
    u_queue3.candidate_tag[2]$_DFFE_PP_ u_queue3.candidate_tag[3]$_DFFE_PP_
    u_queue3.candidate_tag[4]$_DFFE_PP_ u_queue3.candidate_tag[5]$_DFFE_PP_
    u_queue3.candidate_tag[6]$_DFFE_PP_ u_queue3.candidate_tag[7]$_DFFE_PP_
    u_queue3.candidate_tag[8]$_DFFE_PP_ u_queue3.candidate_valid$_DFFE_PP_
    u_queue4.candidate_desc[0]$_DFFE_PP_ u_queue4.candidate_desc[1]$_DFFE_PP_
    u_queue4.candidate_desc[2]$_DFFE_PP_ u_queue4.candidate_desc[3]$_DFFE_PP_
    u_queue4.candidate_desc[4]$_DFFE_PP_ u_queue4.candidate_desc[5]$_DFFE_PP_
    u_queue4.candidate_desc[6]$_DFFE_PP_ u_queue4.candidate_desc[7]$_DFFE_PP_
    u_queue4.candidate_desc[8]$_DFFE_PP_ u_queue4.candidate_desc[9]$_DFFE_PP_
    u_queue4.candidate_desc[10]$_DFFE_PP_ u_queue4.candidate_desc[11]$_DFFE_PP_
    u_queue4.candidate_desc[12]$_DFFE_PP_ u_queue4.candidate_desc[13]$_DFFE_PP_
    u_queue4.candidate_desc[14]$_DFFE_PP_ u_queue4.candidate_desc[15]$_DFFE_PP_
    u_queue4.candidate_desc[16]$_DFFE_PP_ u_queue4.candidate_desc[17]$_DFFE_PP_
    u_queue4.candidate_desc[18]$_DFFE_PP_ u_queue4.candidate_desc[19]$_DFFE_PP_
    u_queue4.candidate_desc[20]$_DFFE_PP_ u_queue4.candidate_desc[21]$_DFFE_PP_
    u_queue4.candidate_desc[22]$_DFFE_PP_ u_queue4.candidate_desc[23]$_DFFE_PP_
    u_queue4.candidate_desc[24]$_DFFE_PP_ u_queue4.candidate_desc[25]$_DFFE_PP_
    u_queue4.candidate_desc[26]$_DFFE_PP_ u_queue4.candidate_desc[27]$_DFFE_PP_
    u_queue4.candidate_desc[28]$_DFFE_PP_ u_queue4.candidate_desc[29]$_DFFE_PP_
    u_queue4.candidate_desc[30]$_DFFE_PP_ u_queue4.candidate_desc[31]$_DFFE_PP_
    u_queue4.candidate_desc[32]$_DFFE_PP_ u_queue4.candidate_desc[33]$_DFFE_PP_
    u_queue4.candidate_desc[34]$_DFFE_PP_ u_queue4.candidate_desc[35]$_DFFE_PP_
    u_queue4.candidate_desc[36]$_DFFE_PP_ u_queue4.candidate_desc[37]$_DFFE_PP_
    u_queue4.candidate_desc[38]$_DFFE_PP_ u_queue4.candidate_desc[39]$_DFFE_PP_
    u_queue4.candidate_desc[40]$_DFFE_PP_ u_queue4.candidate_desc[41]$_DFFE_PP_
    u_queue4.candidate_desc[42]$_DFFE_PP_ u_queue4.candidate_desc[43]$_DFFE_PP_
    u_queue4.candidate_desc[44]$_DFFE_PP_ u_queue4.candidate_desc[45]$_DFFE_PP_
    u_queue4.candidate_desc[46]$_DFFE_PP_ u_queue4.candidate_desc[47]$_DFFE_PP_
    u_queue4.candidate_desc[48]$_DFFE_PP_ u_queue4.candidate_desc[49]$_DFFE_PP_
    u_queue4.candidate_desc[50]$_DFFE_PP_ u_queue4.candidate_desc[51]$_DFFE_PP_
    u_queue4.candidate_desc[52]$_DFFE_PP_ u_queue4.candidate_desc[53]$_DFFE_PP_
    u_queue4.candidate_desc[54]$_DFFE_PP_ u_queue4.candidate_desc[55]$_DFFE_PP_
    u_queue4.candidate_desc[56]$_DFFE_PP_ u_queue4.candidate_desc[57]$_DFFE_PP_
    u_queue4.candidate_desc[58]$_DFFE_PP_ u_queue4.candidate_desc[59]$_DFFE_PP_
    u_queue4.candidate_desc[60]$_DFFE_PP_ u_queue4.candidate_desc[61]$_DFFE_PP_
    u_queue4.candidate_desc[62]$_DFFE_PP_ u_queue4.candidate_desc[63]$_DFFE_PP_
    u_queue4.candidate_high[0]$_DFFE_PP_ u_queue4.candidate_high[1]$_DFFE_PP_
    u_queue4.candidate_high[2]$_DFFE_PP_ u_queue4.candidate_high[3]$_DFFE_PP_
    u_queue4.candidate_high[4]$_DFFE_PP_ u_queue4.candidate_high[5]$_DFFE_PP_
    u_queue4.candidate_high[6]$_DFFE_PP_ u_queue4.candidate_high[7]$_DFFE_PP_
    u_queue4.candidate_high[8]$_DFFE_PP_ u_queue4.candidate_high[9]$_DFFE_PP_
    u_queue4.candidate_high[10]$_DFFE_PP_ u_queue4.candidate_high[11]$_DFFE_PP_
    u_queue4.candidate_high[12]$_DFFE_PP_ u_queue4.candidate_high[13]$_DFFE_PP_
    u_queue4.candidate_high[14]$_DFFE_PP_ u_queue4.candidate_high[15]$_DFFE_PP_
    u_queue4.candidate_high[16]$_DFFE_PP_ u_queue4.candidate_high[17]$_DFFE_PP_
    u_queue4.candidate_high[18]$_DFFE_PP_ u_queue4.candidate_high[19]$_DFFE_PP_
    u_queue4.candidate_high[20]$_DFFE_PP_ u_queue4.candidate_high[21]$_DFFE_PP_
    u_queue4.candidate_high[22]$_DFFE_PP_ u_queue4.candidate_high[23]$_DFFE_PP_
    u_queue4.candidate_high[24]$_DFFE_PP_ u_queue4.candidate_high[25]$_DFFE_PP_
    u_queue4.candidate_high[26]$_DFFE_PP_ u_queue4.candidate_high[27]$_DFFE_PP_
    u_queue4.candidate_high[28]$_DFFE_PP_ u_queue4.candidate_high[29]$_DFFE_PP_
    u_queue4.candidate_high[30]$_DFFE_PP_ u_queue4.candidate_high[31]$_DFFE_PP_
    u_queue4.candidate_high[32]$_DFFE_PP_ u_queue4.candidate_high[33]$_DFFE_PP_
    u_queue4.candidate_high[34]$_DFFE_PP_ u_queue4.candidate_high[35]$_DFFE_PP_
    u_queue4.candidate_high[36]$_DFFE_PP_ u_queue4.candidate_high[37]$_DFFE_PP_
    u_queue4.candidate_high[38]$_DFFE_PP_ u_queue4.candidate_high[39]$_DFFE_PP_
    u_queue4.candidate_high[40]$_DFFE_PP_ u_queue4.candidate_high[41]$_DFFE_PP_
    u_queue4.candidate_high[42]$_DFFE_PP_ u_queue4.candidate_high[43]$_DFFE_PP_
    u_queue4.candidate_high[44]$_DFFE_PP_ u_queue4.candidate_high[45]$_DFFE_PP_
    u_queue4.candidate_high[46]$_DFFE_PP_ u_queue4.candidate_high[47]$_DFFE_PP_
    u_queue4.candidate_high[48]$_DFFE_PP_ u_queue4.candidate_high[49]$_DFFE_PP_
    u_queue4.candidate_high[50]$_DFFE_PP_ u_queue4.candidate_high[51]$_DFFE_PP_
    u_queue4.candidate_high[52]$_DFFE_PP_ u_queue4.candidate_high[53]$_DFFE_PP_
    u_queue4.candidate_high[54]$_DFFE_PP_ u_queue4.candidate_high[55]$_DFFE_PP_
    u_queue4.candidate_high[56]$_DFFE_PP_ u_queue4.candidate_high[57]$_DFFE_PP_
    u_queue4.candidate_high[58]$_DFFE_PP_ u_queue4.candidate_high[59]$_DFFE_PP_
    u_queue4.candidate_high[60]$_DFFE_PP_ u_queue4.candidate_high[61]$_DFFE_PP_
    u_queue4.candidate_high[62]$_DFFE_PP_ u_queue4.candidate_high[63]$_DFFE_PP_
    u_queue4.candidate_high[64]$_DFFE_PP_ u_queue4.candidate_high[65]$_DFFE_PP_
    u_queue4.candidate_high[66]$_DFFE_PP_ u_queue4.candidate_high[67]$_DFFE_PP_
    u_queue4.candidate_high[68]$_DFFE_PP_ u_queue4.candidate_high[69]$_DFFE_PP_
    u_queue4.candidate_high[70]$_DFFE_PP_ u_queue4.candidate_high[71]$_DFFE_PP_
    u_queue4.candidate_high[72]$_DFFE_PP_ u_queue4.candidate_high[73]$_DFFE_PP_
    u_queue4.candidate_high[74]$_DFFE_PP_ u_queue4.candidate_high[75]$_DFFE_PP_
    u_queue4.candidate_high[76]$_DFFE_PP_ u_queue4.candidate_high[77]$_DFFE_PP_
    u_queue4.candidate_high[78]$_DFFE_PP_ u_queue4.candidate_high[79]$_DFFE_PP_
    u_queue4.candidate_high[80]$_DFFE_PP_ u_queue4.candidate_high[81]$_DFFE_PP_
    u_queue4.candidate_high[82]$_DFFE_PP_ u_queue4.candidate_high[83]$_DFFE_PP_
    u_queue4.candidate_high[84]$_DFFE_PP_ u_queue4.candidate_high[85]$_DFFE_PP_
    u_queue4.candidate_high[86]$_DFFE_PP_ u_queue4.candidate_high[87]$_DFFE_PP_
    u_queue4.candidate_high[88]$_DFFE_PP_ u_queue4.candidate_high[89]$_DFFE_PP_
    u_queue4.candidate_high[90]$_DFFE_PP_ u_queue4.candidate_high[91]$_DFFE_PP_
    u_queue4.candidate_high[92]$_DFFE_PP_ u_queue4.candidate_high[93]$_DFFE_PP_
    u_queue4.candidate_high[94]$_DFFE_PP_ u_queue4.candidate_high[95]$_DFFE_PP_
    u_queue4.candidate_high[96]$_DFFE_PP_ u_queue4.candidate_high[97]$_DFFE_PP_
    u_queue4.candidate_high[98]$_DFFE_PP_ u_queue4.candidate_high[99]$_DFFE_PP_
    u_queue4.candidate_high[100]$_DFFE_PP_ u_queue4.candidate_high[101]$_DFFE_PP_
    u_queue4.candidate_high[102]$_DFFE_PP_ u_queue4.candidate_high[103]$_DFFE_PP_
    u_queue4.candidate_high[104]$_DFFE_PP_ u_queue4.candidate_high[105]$_DFFE_PP_
    u_queue4.candidate_high[106]$_DFFE_PP_ u_queue4.candidate_high[107]$_DFFE_PP_
    u_queue4.candidate_high[108]$_DFFE_PP_ u_queue4.candidate_high[109]$_DFFE_PP_
    u_queue4.candidate_high[110]$_DFFE_PP_ u_queue4.candidate_high[111]$_DFFE_PP_
    u_queue4.candidate_high[112]$_DFFE_PP_ u_queue4.candidate_high[113]$_DFFE_PP_
    u_queue4.candidate_high[114]$_DFFE_PP_ u_queue4.candidate_high[115]$_DFFE_PP_
    u_queue4.candidate_high[116]$_DFFE_PP_ u_queue4.candidate_high[117]$_DFFE_PP_
    u_queue4.candidate_high[118]$_DFFE_PP_ u_queue4.candidate_high[119]$_DFFE_PP_
    u_queue4.candidate_high[120]$_DFFE_PP_ u_queue4.candidate_high[121]$_DFFE_PP_
    u_queue4.candidate_high[122]$_DFFE_PP_ u_queue4.candidate_high[123]$_DFFE_PP_
    u_queue4.candidate_high[124]$_DFFE_PP_ u_queue4.candidate_high[125]$_DFFE_PP_
    u_queue4.candidate_high[126]$_DFFE_PP_ u_queue4.candidate_high[127]$_DFFE_PP_
    u_queue4.candidate_high[128]$_DFFE_PP_ u_queue4.candidate_high[129]$_DFFE_PP_
    u_queue4.candidate_high[130]$_DFFE_PP_ u_queue4.candidate_high[131]$_DFFE_PP_
    u_queue4.candidate_high[132]$_DFFE_PP_ u_queue4.candidate_high[133]$_DFFE_PP_
    u_queue4.candidate_high[134]$_DFFE_PP_ u_queue4.candidate_high[135]$_DFFE_PP_
    u_queue4.candidate_high[136]$_DFFE_PP_ u_queue4.candidate_high[137]$_DFFE_PP_
    u_queue4.candidate_high[138]$_DFFE_PP_ u_queue4.candidate_high[139]$_DFFE_PP_
    u_queue4.candidate_high[140]$_DFFE_PP_ u_queue4.candidate_high[141]$_DFFE_PP_
    u_queue4.candidate_high[142]$_DFFE_PP_ u_queue4.candidate_high[143]$_DFFE_PP_
    u_queue4.candidate_high[144]$_DFFE_PP_ u_queue4.candidate_high[145]$_DFFE_PP_
    u_queue4.candidate_high[146]$_DFFE_PP_ u_queue4.candidate_high[147]$_DFFE_PP_
    u_queue4.candidate_high[148]$_DFFE_PP_ u_queue4.candidate_high[149]$_DFFE_PP_
    u_queue4.candidate_high[150]$_DFFE_PP_ u_queue4.candidate_high[151]$_DFFE_PP_
    u_queue4.candidate_high[152]$_DFFE_PP_ u_queue4.candidate_high[153]$_DFFE_PP_
    u_queue4.candidate_high[154]$_DFFE_PP_ u_queue4.candidate_high[155]$_DFFE_PP_
    u_queue4.candidate_high[156]$_DFFE_PP_ u_queue4.candidate_high[157]$_DFFE_PP_
    u_queue4.candidate_high[158]$_DFFE_PP_ u_queue4.candidate_high[159]$_DFFE_PP_
    u_queue4.candidate_high[160]$_DFFE_PP_ u_queue4.candidate_high[161]$_DFFE_PP_
    u_queue4.candidate_high[162]$_DFFE_PP_ u_queue4.candidate_high[163]$_DFFE_PP_
    u_queue4.candidate_high[164]$_DFFE_PP_ u_queue4.candidate_high[165]$_DFFE_PP_
    u_queue4.candidate_high[166]$_DFFE_PP_ u_queue4.candidate_high[167]$_DFFE_PP_
    u_queue4.candidate_high[168]$_DFFE_PP_ u_queue4.candidate_high[169]$_DFFE_PP_
    u_queue4.candidate_high[170]$_DFFE_PP_ u_queue4.candidate_high[171]$_DFFE_PP_
    u_queue4.candidate_high[172]$_DFFE_PP_ u_queue4.candidate_high[173]$_DFFE_PP_
    u_queue4.candidate_high[174]$_DFFE_PP_ u_queue4.candidate_high[175]$_DFFE_PP_
    u_queue4.candidate_high[176]$_DFFE_PP_ u_queue4.candidate_high[177]$_DFFE_PP_
    u_queue4.candidate_high[178]$_DFFE_PP_ u_queue4.candidate_high[179]$_DFFE_PP_
    u_queue4.candidate_high[180]$_DFFE_PP_ u_queue4.candidate_high[181]$_DFFE_PP_
    u_queue4.candidate_high[182]$_DFFE_PP_ u_queue4.candidate_high[183]$_DFFE_PP_
    u_queue4.candidate_high[184]$_DFFE_PP_ u_queue4.candidate_high[185]$_DFFE_PP_
    u_queue4.candidate_high[186]$_DFFE_PP_ u_queue4.candidate_high[187]$_DFFE_PP_
    u_queue4.candidate_high[188]$_DFFE_PP_ u_queue4.candidate_high[189]$_DFFE_PP_
    u_queue4.candidate_high[190]$_DFFE_PP_ u_queue4.candidate_high[191]$_DFFE_PP_
    u_queue4.candidate_high[192]$_DFFE_PP_ u_queue4.candidate_high[193]$_DFFE_PP_
    u_queue4.candidate_high[194]$_DFFE_PP_ u_queue4.candidate_high[195]$_DFFE_PP_
    u_queue4.candidate_high[196]$_DFFE_PP_ u_queue4.candidate_high[197]$_DFFE_PP_
    u_queue4.candidate_high[198]$_DFFE_PP_ u_queue4.candidate_high[199]$_DFFE_PP_
    u_queue4.candidate_high[200]$_DFFE_PP_ u_queue4.candidate_high[201]$_DFFE_PP_
    u_queue4.candidate_high[202]$_DFFE_PP_ u_queue4.candidate_high[203]$_DFFE_PP_
    u_queue4.candidate_high[204]$_DFFE_PP_ u_queue4.candidate_high[205]$_DFFE_PP_
    u_queue4.candidate_high[206]$_DFFE_PP_ u_queue4.candidate_high[207]$_DFFE_PP_
    u_queue4.candidate_high[208]$_DFFE_PP_ u_queue4.candidate_high[209]$_DFFE_PP_
    u_queue4.candidate_high[210]$_DFFE_PP_ u_queue4.candidate_high[211]$_DFFE_PP_
    u_queue4.candidate_high[212]$_DFFE_PP_ u_queue4.candidate_high[213]$_DFFE_PP_
    u_queue4.candidate_high[214]$_DFFE_PP_ u_queue4.candidate_high[215]$_DFFE_PP_
    u_queue4.candidate_high[216]$_DFFE_PP_ u_queue4.candidate_high[217]$_DFFE_PP_
    u_queue4.candidate_high[218]$_DFFE_PP_ u_queue4.candidate_high[219]$_DFFE_PP_
    u_queue4.candidate_high[220]$_DFFE_PP_ u_queue4.candidate_high[221]$_DFFE_PP_
    u_queue4.candidate_high[222]$_DFFE_PP_ u_queue4.candidate_high[223]$_DFFE_PP_
    u_queue4.candidate_high[224]$_DFFE_PP_ u_queue4.candidate_high[225]$_DFFE_PP_
    u_queue4.candidate_high[226]$_DFFE_PP_ u_queue4.candidate_high[227]$_DFFE_PP_
    u_queue4.candidate_high[228]$_DFFE_PP_ u_queue4.candidate_high[229]$_DFFE_PP_
    u_queue4.candidate_high[230]$_DFFE_PP_ u_queue4.candidate_high[231]$_DFFE_PP_
    u_queue4.candidate_high[232]$_DFFE_PP_ u_queue4.candidate_high[233]$_DFFE_PP_
    u_queue4.candidate_high[234]$_DFFE_PP_ u_queue4.candidate_high[235]$_DFFE_PP_
    u_queue4.candidate_high[236]$_DFFE_PP_ u_queue4.candidate_high[237]$_DFFE_PP_
    u_queue4.candidate_high[238]$_DFFE_PP_ u_queue4.candidate_high[239]$_DFFE_PP_
    u_queue4.candidate_high[240]$_DFFE_PP_ u_queue4.candidate_high[241]$_DFFE_PP_
    u_queue4.candidate_high[242]$_DFFE_PP_ u_queue4.candidate_high[243]$_DFFE_PP_
    u_queue4.candidate_high[244]$_DFFE_PP_ u_queue4.candidate_high[245]$_DFFE_PP_
    u_queue4.candidate_high[246]$_DFFE_PP_ u_queue4.candidate_high[247]$_DFFE_PP_
    u_queue4.candidate_high[248]$_DFFE_PP_ u_queue4.candidate_high[249]$_DFFE_PP_
    u_queue4.candidate_high[250]$_DFFE_PP_ u_queue4.candidate_high[251]$_DFFE_PP_
    u_queue4.candidate_high[252]$_DFFE_PP_ u_queue4.candidate_high[253]$_DFFE_PP_
    u_queue4.candidate_high[254]$_DFFE_PP_ u_queue4.candidate_high[255]$_DFFE_PP_
    u_queue4.candidate_low[0]$_DFFE_PP_ u_queue4.candidate_low[1]$_DFFE_PP_
    u_queue4.candidate_low[2]$_DFFE_PP_ u_queue4.candidate_low[3]$_DFFE_PP_
    u_queue4.candidate_low[4]$_DFFE_PP_ u_queue4.candidate_low[5]$_DFFE_PP_
    u_queue4.candidate_low[6]$_DFFE_PP_ u_queue4.candidate_low[7]$_DFFE_PP_
    u_queue4.candidate_low[8]$_DFFE_PP_ u_queue4.candidate_low[9]$_DFFE_PP_
    u_queue4.candidate_low[10]$_DFFE_PP_ u_queue4.candidate_low[11]$_DFFE_PP_
    u_queue4.candidate_low[12]$_DFFE_PP_ u_queue4.candidate_low[13]$_DFFE_PP_
    u_queue4.candidate_low[14]$_DFFE_PP_ u_queue4.candidate_low[15]$_DFFE_PP_
    u_queue4.candidate_low[16]$_DFFE_PP_ u_queue4.candidate_low[17]$_DFFE_PP_
    u_queue4.candidate_low[18]$_DFFE_PP_ u_queue4.candidate_low[19]$_DFFE_PP_
    u_queue4.candidate_low[20]$_DFFE_PP_ u_queue4.candidate_low[21]$_DFFE_PP_
    u_queue4.candidate_low[22]$_DFFE_PP_ u_queue4.candidate_low[23]$_DFFE_PP_
    u_queue4.candidate_low[24]$_DFFE_PP_ u_queue4.candidate_low[25]$_DFFE_PP_
    u_queue4.candidate_low[26]$_DFFE_PP_ u_queue4.candidate_low[27]$_DFFE_PP_
    u_queue4.candidate_low[28]$_DFFE_PP_ u_queue4.candidate_low[29]$_DFFE_PP_
    u_queue4.candidate_low[30]$_DFFE_PP_ u_queue4.candidate_low[31]$_DFFE_PP_
    u_queue4.candidate_low[32]$_DFFE_PP_ u_queue4.candidate_low[33]$_DFFE_PP_
    u_queue4.candidate_low[34]$_DFFE_PP_ u_queue4.candidate_low[35]$_DFFE_PP_
    u_queue4.candidate_low[36]$_DFFE_PP_ u_queue4.candidate_low[37]$_DFFE_PP_
    u_queue4.candidate_low[38]$_DFFE_PP_ u_queue4.candidate_low[39]$_DFFE_PP_
    u_queue4.candidate_low[40]$_DFFE_PP_ u_queue4.candidate_low[41]$_DFFE_PP_
    u_queue4.candidate_low[42]$_DFFE_PP_ u_queue4.candidate_low[43]$_DFFE_PP_
    u_queue4.candidate_low[44]$_DFFE_PP_ u_queue4.candidate_low[45]$_DFFE_PP_
    u_queue4.candidate_low[46]$_DFFE_PP_ u_queue4.candidate_low[47]$_DFFE_PP_
    u_queue4.candidate_low[48]$_DFFE_PP_ u_queue4.candidate_low[49]$_DFFE_PP_
    u_queue4.candidate_low[50]$_DFFE_PP_ u_queue4.candidate_low[51]$_DFFE_PP_
    u_queue4.candidate_low[52]$_DFFE_PP_ u_queue4.candidate_low[53]$_DFFE_PP_
    u_queue4.candidate_low[54]$_DFFE_PP_ u_queue4.candidate_low[55]$_DFFE_PP_
    u_queue4.candidate_low[56]$_DFFE_PP_ u_queue4.candidate_low[57]$_DFFE_PP_
    u_queue4.candidate_low[58]$_DFFE_PP_ u_queue4.candidate_low[59]$_DFFE_PP_
    u_queue4.candidate_low[60]$_DFFE_PP_ u_queue4.candidate_low[61]$_DFFE_PP_
    u_queue4.candidate_low[62]$_DFFE_PP_ u_queue4.candidate_low[63]$_DFFE_PP_
    u_queue4.candidate_low[64]$_DFFE_PP_ u_queue4.candidate_low[65]$_DFFE_PP_
    u_queue4.candidate_low[66]$_DFFE_PP_ u_queue4.candidate_low[67]$_DFFE_PP_
    u_queue4.candidate_low[68]$_DFFE_PP_ u_queue4.candidate_low[69]$_DFFE_PP_
    u_queue4.candidate_low[70]$_DFFE_PP_ u_queue4.candidate_low[71]$_DFFE_PP_
    u_queue4.candidate_low[72]$_DFFE_PP_ u_queue4.candidate_low[73]$_DFFE_PP_
    u_queue4.candidate_low[74]$_DFFE_PP_ u_queue4.candidate_low[75]$_DFFE_PP_
    u_queue4.candidate_low[76]$_DFFE_PP_ u_queue4.candidate_low[77]$_DFFE_PP_
    u_queue4.candidate_low[78]$_DFFE_PP_ u_queue4.candidate_low[79]$_DFFE_PP_
    u_queue4.candidate_low[80]$_DFFE_PP_ u_queue4.candidate_low[81]$_DFFE_PP_
    u_queue4.candidate_low[82]$_DFFE_PP_ u_queue4.candidate_low[83]$_DFFE_PP_
    u_queue4.candidate_low[84]$_DFFE_PP_ u_queue4.candidate_low[85]$_DFFE_PP_
    u_queue4.candidate_low[86]$_DFFE_PP_ u_queue4.candidate_low[87]$_DFFE_PP_
    u_queue4.candidate_low[88]$_DFFE_PP_ u_queue4.candidate_low[89]$_DFFE_PP_
    u_queue4.candidate_low[90]$_DFFE_PP_ u_queue4.candidate_low[91]$_DFFE_PP_
    u_queue4.candidate_low[92]$_DFFE_PP_ u_queue4.candidate_low[93]$_DFFE_PP_
    u_queue4.candidate_low[94]$_DFFE_PP_ u_queue4.candidate_low[95]$_DFFE_PP_
    u_queue4.candidate_low[96]$_DFFE_PP_ u_queue4.candidate_low[97]$_DFFE_PP_
    u_queue4.candidate_low[98]$_DFFE_PP_ u_queue4.candidate_low[99]$_DFFE_PP_
    u_queue4.candidate_low[100]$_DFFE_PP_ u_queue4.candidate_low[101]$_DFFE_PP_
    u_queue4.candidate_low[102]$_DFFE_PP_ u_queue4.candidate_low[103]$_DFFE_PP_
    u_queue4.candidate_low[104]$_DFFE_PP_ u_queue4.candidate_low[105]$_DFFE_PP_
    u_queue4.candidate_low[106]$_DFFE_PP_ u_queue4.candidate_low[107]$_DFFE_PP_
    u_queue4.candidate_low[108]$_DFFE_PP_ u_queue4.candidate_low[109]$_DFFE_PP_
    u_queue4.candidate_low[110]$_DFFE_PP_ u_queue4.candidate_low[111]$_DFFE_PP_
    u_queue4.candidate_low[112]$_DFFE_PP_ u_queue4.candidate_low[113]$_DFFE_PP_
    u_queue4.candidate_low[114]$_DFFE_PP_ u_queue4.candidate_low[115]$_DFFE_PP_
    u_queue4.candidate_low[116]$_DFFE_PP_ u_queue4.candidate_low[117]$_DFFE_PP_
    u_queue4.candidate_low[118]$_DFFE_PP_ u_queue4.candidate_low[119]$_DFFE_PP_
    u_queue4.candidate_low[120]$_DFFE_PP_ u_queue4.candidate_low[121]$_DFFE_PP_
    u_queue4.candidate_low[122]$_DFFE_PP_ u_queue4.candidate_low[123]$_DFFE_PP_
    u_queue4.candidate_low[124]$_DFFE_PP_ u_queue4.candidate_low[125]$_DFFE_PP_
    u_queue4.candidate_low[126]$_DFFE_PP_ u_queue4.candidate_low[127]$_DFFE_PP_
    u_queue4.candidate_low[128]$_DFFE_PP_ u_queue4.candidate_low[129]$_DFFE_PP_
    u_queue4.candidate_low[130]$_DFFE_PP_ u_queue4.candidate_low[131]$_DFFE_PP_
    u_queue4.candidate_low[132]$_DFFE_PP_ u_queue4.candidate_low[133]$_DFFE_PP_
    u_queue4.candidate_low[134]$_DFFE_PP_ u_queue4.candidate_low[135]$_DFFE_PP_
    u_queue4.candidate_low[136]$_DFFE_PP_ u_queue4.candidate_low[137]$_DFFE_PP_
    u_queue4.candidate_low[138]$_DFFE_PP_ u_queue4.candidate_low[139]$_DFFE_PP_
    u_queue4.candidate_low[140]$_DFFE_PP_ u_queue4.candidate_low[141]$_DFFE_PP_
    u_queue4.candidate_low[142]$_DFFE_PP_ u_queue4.candidate_low[143]$_DFFE_PP_
    u_queue4.candidate_low[144]$_DFFE_PP_ u_queue4.candidate_low[145]$_DFFE_PP_
    u_queue4.candidate_low[146]$_DFFE_PP_ u_queue4.candidate_low[147]$_DFFE_PP_
    u_queue4.candidate_low[148]$_DFFE_PP_ u_queue4.candidate_low[149]$_DFFE_PP_
    u_queue4.candidate_low[150]$_DFFE_PP_ u_queue4.candidate_low[151]$_DFFE_PP_
    u_queue4.candidate_low[152]$_DFFE_PP_ u_queue4.candidate_low[153]$_DFFE_PP_
    u_queue4.candidate_low[154]$_DFFE_PP_ u_queue4.candidate_low[155]$_DFFE_PP_
    u_queue4.candidate_low[156]$_DFFE_PP_ u_queue4.candidate_low[157]$_DFFE_PP_
    u_queue4.candidate_low[158]$_DFFE_PP_ u_queue4.candidate_low[159]$_DFFE_PP_
    u_queue4.candidate_low[160]$_DFFE_PP_ u_queue4.candidate_low[161]$_DFFE_PP_
    u_queue4.candidate_low[162]$_DFFE_PP_ u_queue4.candidate_low[163]$_DFFE_PP_
    u_queue4.candidate_low[164]$_DFFE_PP_ u_queue4.candidate_low[165]$_DFFE_PP_
    u_queue4.candidate_low[166]$_DFFE_PP_ u_queue4.candidate_low[167]$_DFFE_PP_
    u_queue4.candidate_low[168]$_DFFE_PP_ u_queue4.candidate_low[169]$_DFFE_PP_
    u_queue4.candidate_low[170]$_DFFE_PP_ u_queue4.candidate_low[171]$_DFFE_PP_
    u_queue4.candidate_low[172]$_DFFE_PP_ u_queue4.candidate_low[173]$_DFFE_PP_
    u_queue4.candidate_low[174]$_DFFE_PP_ u_queue4.candidate_low[175]$_DFFE_PP_
    u_queue4.candidate_low[176]$_DFFE_PP_ u_queue4.candidate_low[177]$_DFFE_PP_
    u_queue4.candidate_low[178]$_DFFE_PP_ u_queue4.candidate_low[179]$_DFFE_PP_
    u_queue4.candidate_low[180]$_DFFE_PP_ u_queue4.candidate_low[181]$_DFFE_PP_
    u_queue4.candidate_low[182]$_DFFE_PP_ u_queue4.candidate_low[183]$_DFFE_PP_
    u_queue4.candidate_low[184]$_DFFE_PP_ u_queue4.candidate_low[185]$_DFFE_PP_
    u_queue4.candidate_low[186]$_DFFE_PP_ u_queue4.candidate_low[187]$_DFFE_PP_
    u_queue4.candidate_low[188]$_DFFE_PP_ u_queue4.candidate_low[189]$_DFFE_PP_
    u_queue4.candidate_low[190]$_DFFE_PP_ u_queue4.candidate_low[191]$_DFFE_PP_
    u_queue4.candidate_low[192]$_DFFE_PP_ u_queue4.candidate_low[193]$_DFFE_PP_
    u_queue4.candidate_low[194]$_DFFE_PP_ u_queue4.candidate_low[195]$_DFFE_PP_
    u_queue4.candidate_low[196]$_DFFE_PP_ u_queue4.candidate_low[197]$_DFFE_PP_
    u_queue4.candidate_low[198]$_DFFE_PP_ u_queue4.candidate_low[199]$_DFFE_PP_
    u_queue4.candidate_low[200]$_DFFE_PP_ u_queue4.candidate_low[201]$_DFFE_PP_
    u_queue4.candidate_low[202]$_DFFE_PP_ u_queue4.candidate_low[203]$_DFFE_PP_
    u_queue4.candidate_low[204]$_DFFE_PP_ u_queue4.candidate_low[205]$_DFFE_PP_
    u_queue4.candidate_low[206]$_DFFE_PP_ u_queue4.candidate_low[207]$_DFFE_PP_
    u_queue4.candidate_low[208]$_DFFE_PP_ u_queue4.candidate_low[209]$_DFFE_PP_
    u_queue4.candidate_low[210]$_DFFE_PP_ u_queue4.candidate_low[211]$_DFFE_PP_
    u_queue4.candidate_low[212]$_DFFE_PP_ u_queue4.candidate_low[213]$_DFFE_PP_
    u_queue4.candidate_low[214]$_DFFE_PP_ u_queue4.candidate_low[215]$_DFFE_PP_
    u_queue4.candidate_low[216]$_DFFE_PP_ u_queue4.candidate_low[217]$_DFFE_PP_
    u_queue4.candidate_low[218]$_DFFE_PP_ u_queue4.candidate_low[219]$_DFFE_PP_
    u_queue4.candidate_low[220]$_DFFE_PP_ u_queue4.candidate_low[221]$_DFFE_PP_
    u_queue4.candidate_low[222]$_DFFE_PP_ u_queue4.candidate_low[223]$_DFFE_PP_
    u_queue4.candidate_low[224]$_DFFE_PP_ u_queue4.candidate_low[225]$_DFFE_PP_
    u_queue4.candidate_low[226]$_DFFE_PP_ u_queue4.candidate_low[227]$_DFFE_PP_
    u_queue4.candidate_low[228]$_DFFE_PP_ u_queue4.candidate_low[229]$_DFFE_PP_
    u_queue4.candidate_low[230]$_DFFE_PP_ u_queue4.candidate_low[231]$_DFFE_PP_
    u_queue4.candidate_low[232]$_DFFE_PP_ u_queue4.candidate_low[233]$_DFFE_PP_
    u_queue4.candidate_low[234]$_DFFE_PP_ u_queue4.candidate_low[235]$_DFFE_PP_
    u_queue4.candidate_low[236]$_DFFE_PP_ u_queue4.candidate_low[237]$_DFFE_PP_
    u_queue4.candidate_low[238]$_DFFE_PP_ u_queue4.candidate_low[239]$_DFFE_PP_
    u_queue4.candidate_low[240]$_DFFE_PP_ u_queue4.candidate_low[241]$_DFFE_PP_
    u_queue4.candidate_low[242]$_DFFE_PP_ u_queue4.candidate_low[243]$_DFFE_PP_
    u_queue4.candidate_low[244]$_DFFE_PP_ u_queue4.candidate_low[245]$_DFFE_PP_
    u_queue4.candidate_low[246]$_DFFE_PP_ u_queue4.candidate_low[247]$_DFFE_PP_
    u_queue4.candidate_low[248]$_DFFE_PP_ u_queue4.candidate_low[249]$_DFFE_PP_
    u_queue4.candidate_low[250]$_DFFE_PP_ u_queue4.candidate_low[251]$_DFFE_PP_
    u_queue4.candidate_low[252]$_DFFE_PP_ u_queue4.candidate_low[253]$_DFFE_PP_
    u_queue4.candidate_low[254]$_DFFE_PP_ u_queue4.candidate_low[255]$_DFFE_PP_
    u_queue4.candidate_tag[0]$_DFFE_PP_ u_queue4.candidate_tag[1]$_DFFE_PP_
    u_queue4.candidate_tag[2]$_DFFE_PP_ u_queue4.candidate_tag[3]$_DFFE_PP_
    u_queue4.candidate_tag[4]$_DFFE_PP_ u_queue4.candidate_tag[5]$_DFFE_PP_
    u_queue4.candidate_tag[6]$_DFFE_PP_ u_queue4.candidate_tag[7]$_DFFE_PP_
    u_queue4.candidate_tag[8]$_DFFE_PP_ u_queue4.candidate_valid$_DFFE_PP_
    u_queue5.candidate_desc[0]$_DFFE_PP_ u_queue5.candidate_desc[1]$_DFFE_PP_
    u_queue5.candidate_desc[2]$_DFFE_PP_ u_queue5.candidate_desc[3]$_DFFE_PP_
    u_queue5.candidate_desc[4]$_DFFE_PP_ u_queue5.candidate_desc[5]$_DFFE_PP_
    u_queue5.candidate_desc[6]$_DFFE_PP_ u_queue5.candidate_desc[7]$_DFFE_PP_
    u_queue5.candidate_desc[8]$_DFFE_PP_ u_queue5.candidate_desc[9]$_DFFE_PP_
    u_queue5.candidate_desc[10]$_DFFE_PP_ u_queue5.candidate_desc[11]$_DFFE_PP_
    u_queue5.candidate_desc[12]$_DFFE_PP_ u_queue5.candidate_desc[13]$_DFFE_PP_
    u_queue5.candidate_desc[14]$_DFFE_PP_ u_queue5.candidate_desc[15]$_DFFE_PP_
    u_queue5.candidate_desc[16]$_DFFE_PP_ u_queue5.candidate_desc[17]$_DFFE_PP_
    u_queue5.candidate_desc[18]$_DFFE_PP_ u_queue5.candidate_desc[19]$_DFFE_PP_
    u_queue5.candidate_desc[20]$_DFFE_PP_ u_queue5.candidate_desc[21]$_DFFE_PP_
    u_queue5.candidate_desc[22]$_DFFE_PP_ u_queue5.candidate_desc[23]$_DFFE_PP_
    u_queue5.candidate_desc[24]$_DFFE_PP_ u_queue5.candidate_desc[25]$_DFFE_PP_
    u_queue5.candidate_desc[26]$_DFFE_PP_ u_queue5.candidate_desc[27]$_DFFE_PP_
    u_queue5.candidate_desc[28]$_DFFE_PP_ u_queue5.candidate_desc[29]$_DFFE_PP_
    u_queue5.candidate_desc[30]$_DFFE_PP_ u_queue5.candidate_desc[31]$_DFFE_PP_
    u_queue5.candidate_desc[32]$_DFFE_PP_ u_queue5.candidate_desc[33]$_DFFE_PP_
    u_queue5.candidate_desc[34]$_DFFE_PP_ u_queue5.candidate_desc[35]$_DFFE_PP_
    u_queue5.candidate_desc[36]$_DFFE_PP_ u_queue5.candidate_desc[37]$_DFFE_PP_
    u_queue5.candidate_desc[38]$_DFFE_PP_ u_queue5.candidate_desc[39]$_DFFE_PP_
    u_queue5.candidate_desc[40]$_DFFE_PP_ u_queue5.candidate_desc[41]$_DFFE_PP_
    u_queue5.candidate_desc[42]$_DFFE_PP_ u_queue5.candidate_desc[43]$_DFFE_PP_
    u_queue5.candidate_desc[44]$_DFFE_PP_ u_queue5.candidate_desc[45]$_DFFE_PP_
    u_queue5.candidate_desc[46]$_DFFE_PP_ u_queue5.candidate_desc[47]$_DFFE_PP_
    u_queue5.candidate_desc[48]$_DFFE_PP_ u_queue5.candidate_desc[49]$_DFFE_PP_
    u_queue5.candidate_desc[50]$_DFFE_PP_ u_queue5.candidate_desc[51]$_DFFE_PP_
    u_queue5.candidate_desc[52]$_DFFE_PP_ u_queue5.candidate_desc[53]$_DFFE_PP_
    u_queue5.candidate_desc[54]$_DFFE_PP_ u_queue5.candidate_desc[55]$_DFFE_PP_
    u_queue5.candidate_desc[56]$_DFFE_PP_ u_queue5.candidate_desc[57]$_DFFE_PP_
    u_queue5.candidate_desc[58]$_DFFE_PP_ u_queue5.candidate_desc[59]$_DFFE_PP_
    u_queue5.candidate_desc[60]$_DFFE_PP_ u_queue5.candidate_desc[61]$_DFFE_PP_
    u_queue5.candidate_desc[62]$_DFFE_PP_ u_queue5.candidate_desc[63]$_DFFE_PP_
    u_queue5.candidate_high[0]$_DFFE_PP_ u_queue5.candidate_high[1]$_DFFE_PP_
    u_queue5.candidate_high[2]$_DFFE_PP_ u_queue5.candidate_high[3]$_DFFE_PP_
    u_queue5.candidate_high[4]$_DFFE_PP_ u_queue5.candidate_high[5]$_DFFE_PP_
    u_queue5.candidate_high[6]$_DFFE_PP_ u_queue5.candidate_high[7]$_DFFE_PP_
    u_queue5.candidate_high[8]$_DFFE_PP_ u_queue5.candidate_high[9]$_DFFE_PP_
    u_queue5.candidate_high[10]$_DFFE_PP_ u_queue5.candidate_high[11]$_DFFE_PP_
    u_queue5.candidate_high[12]$_DFFE_PP_ u_queue5.candidate_high[13]$_DFFE_PP_
    u_queue5.candidate_high[14]$_DFFE_PP_ u_queue5.candidate_high[15]$_DFFE_PP_
    u_queue5.candidate_high[16]$_DFFE_PP_ u_queue5.candidate_high[17]$_DFFE_PP_
    u_queue5.candidate_high[18]$_DFFE_PP_ u_queue5.candidate_high[19]$_DFFE_PP_
    u_queue5.candidate_high[20]$_DFFE_PP_ u_queue5.candidate_high[21]$_DFFE_PP_
    u_queue5.candidate_high[22]$_DFFE_PP_ u_queue5.candidate_high[23]$_DFFE_PP_
    u_queue5.candidate_high[24]$_DFFE_PP_ u_queue5.candidate_high[25]$_DFFE_PP_
    u_queue5.candidate_high[26]$_DFFE_PP_ u_queue5.candidate_high[27]$_DFFE_PP_
    u_queue5.candidate_high[28]$_DFFE_PP_ u_queue5.candidate_high[29]$_DFFE_PP_
    u_queue5.candidate_high[30]$_DFFE_PP_ u_queue5.candidate_high[31]$_DFFE_PP_
    u_queue5.candidate_high[32]$_DFFE_PP_ u_queue5.candidate_high[33]$_DFFE_PP_
    u_queue5.candidate_high[34]$_DFFE_PP_ u_queue5.candidate_high[35]$_DFFE_PP_
    u_queue5.candidate_high[36]$_DFFE_PP_ u_queue5.candidate_high[37]$_DFFE_PP_
    u_queue5.candidate_high[38]$_DFFE_PP_ u_queue5.candidate_high[39]$_DFFE_PP_
    u_queue5.candidate_high[40]$_DFFE_PP_ u_queue5.candidate_high[41]$_DFFE_PP_
    u_queue5.candidate_high[42]$_DFFE_PP_ u_queue5.candidate_high[43]$_DFFE_PP_
    u_queue5.candidate_high[44]$_DFFE_PP_ u_queue5.candidate_high[45]$_DFFE_PP_
    u_queue5.candidate_high[46]$_DFFE_PP_ u_queue5.candidate_high[47]$_DFFE_PP_
    u_queue5.candidate_high[48]$_DFFE_PP_ u_queue5.candidate_high[49]$_DFFE_PP_
    u_queue5.candidate_high[50]$_DFFE_PP_ u_queue5.candidate_high[51]$_DFFE_PP_
    u_queue5.candidate_high[52]$_DFFE_PP_ u_queue5.candidate_high[53]$_DFFE_PP_
    u_queue5.candidate_high[54]$_DFFE_PP_ u_queue5.candidate_high[55]$_DFFE_PP_
    u_queue5.candidate_high[56]$_DFFE_PP_ u_queue5.candidate_high[57]$_DFFE_PP_
    u_queue5.candidate_high[58]$_DFFE_PP_ u_queue5.candidate_high[59]$_DFFE_PP_
    u_queue5.candidate_high[60]$_DFFE_PP_ u_queue5.candidate_high[61]$_DFFE_PP_
    u_queue5.candidate_high[62]$_DFFE_PP_ u_queue5.candidate_high[63]$_DFFE_PP_
    u_queue5.candidate_high[64]$_DFFE_PP_ u_queue5.candidate_high[65]$_DFFE_PP_
    u_queue5.candidate_high[66]$_DFFE_PP_ u_queue5.candidate_high[67]$_DFFE_PP_
    u_queue5.candidate_high[68]$_DFFE_PP_ u_queue5.candidate_high[69]$_DFFE_PP_
    u_queue5.candidate_high[70]$_DFFE_PP_ u_queue5.candidate_high[71]$_DFFE_PP_
    u_queue5.candidate_high[72]$_DFFE_PP_ u_queue5.candidate_high[73]$_DFFE_PP_
    u_queue5.candidate_high[74]$_DFFE_PP_ u_queue5.candidate_high[75]$_DFFE_PP_
    u_queue5.candidate_high[76]$_DFFE_PP_ u_queue5.candidate_high[77]$_DFFE_PP_
    u_queue5.candidate_high[78]$_DFFE_PP_ u_queue5.candidate_high[79]$_DFFE_PP_
    u_queue5.candidate_high[80]$_DFFE_PP_ u_queue5.candidate_high[81]$_DFFE_PP_
    u_queue5.candidate_high[82]$_DFFE_PP_ u_queue5.candidate_high[83]$_DFFE_PP_
    u_queue5.candidate_high[84]$_DFFE_PP_ u_queue5.candidate_high[85]$_DFFE_PP_
    u_queue5.candidate_high[86]$_DFFE_PP_ u_queue5.candidate_high[87]$_DFFE_PP_
    u_queue5.candidate_high[88]$_DFFE_PP_ u_queue5.candidate_high[89]$_DFFE_PP_
    u_queue5.candidate_high[90]$_DFFE_PP_ u_queue5.candidate_high[91]$_DFFE_PP_
    u_queue5.candidate_high[92]$_DFFE_PP_ u_queue5.candidate_high[93]$_DFFE_PP_
    u_queue5.candidate_high[94]$_DFFE_PP_ u_queue5.candidate_high[95]$_DFFE_PP_
    u_queue5.candidate_high[96]$_DFFE_PP_ u_queue5.candidate_high[97]$_DFFE_PP_
    u_queue5.candidate_high[98]$_DFFE_PP_ u_queue5.candidate_high[99]$_DFFE_PP_
    u_queue5.candidate_high[100]$_DFFE_PP_ u_queue5.candidate_high[101]$_DFFE_PP_
    u_queue5.candidate_high[102]$_DFFE_PP_ u_queue5.candidate_high[103]$_DFFE_PP_
    u_queue5.candidate_high[104]$_DFFE_PP_ u_queue5.candidate_high[105]$_DFFE_PP_
    u_queue5.candidate_high[106]$_DFFE_PP_ u_queue5.candidate_high[107]$_DFFE_PP_
    u_queue5.candidate_high[108]$_DFFE_PP_ u_queue5.candidate_high[109]$_DFFE_PP_
    u_queue5.candidate_high[110]$_DFFE_PP_ u_queue5.candidate_high[111]$_DFFE_PP_
    u_queue5.candidate_high[112]$_DFFE_PP_ u_queue5.candidate_high[113]$_DFFE_PP_
    u_queue5.candidate_high[114]$_DFFE_PP_ u_queue5.candidate_high[115]$_DFFE_PP_
    u_queue5.candidate_high[116]$_DFFE_PP_ u_queue5.candidate_high[117]$_DFFE_PP_
    u_queue5.candidate_high[118]$_DFFE_PP_ u_queue5.candidate_high[119]$_DFFE_PP_
    u_queue5.candidate_high[120]$_DFFE_PP_ u_queue5.candidate_high[121]$_DFFE_PP_
    u_queue5.candidate_high[122]$_DFFE_PP_ u_queue5.candidate_high[123]$_DFFE_PP_
    u_queue5.candidate_high[124]$_DFFE_PP_ u_queue5.candidate_high[125]$_DFFE_PP_
    u_queue5.candidate_high[126]$_DFFE_PP_ u_queue5.candidate_high[127]$_DFFE_PP_
    u_queue5.candidate_high[128]$_DFFE_PP_ u_queue5.candidate_high[129]$_DFFE_PP_
    u_queue5.candidate_high[130]$_DFFE_PP_ u_queue5.candidate_high[131]$_DFFE_PP_
    u_queue5.candidate_high[132]$_DFFE_PP_ u_queue5.candidate_high[133]$_DFFE_PP_
    u_queue5.candidate_high[134]$_DFFE_PP_ u_queue5.candidate_high[135]$_DFFE_PP_
    u_queue5.candidate_high[136]$_DFFE_PP_ u_queue5.candidate_high[137]$_DFFE_PP_
    u_queue5.candidate_high[138]$_DFFE_PP_ u_queue5.candidate_high[139]$_DFFE_PP_
    u_queue5.candidate_high[140]$_DFFE_PP_ u_queue5.candidate_high[141]$_DFFE_PP_
    u_queue5.candidate_high[142]$_DFFE_PP_ u_queue5.candidate_high[143]$_DFFE_PP_
    u_queue5.candidate_high[144]$_DFFE_PP_ u_queue5.candidate_high[145]$_DFFE_PP_
    u_queue5.candidate_high[146]$_DFFE_PP_ u_queue5.candidate_high[147]$_DFFE_PP_
    u_queue5.candidate_high[148]$_DFFE_PP_ u_queue5.candidate_high[149]$_DFFE_PP_
    u_queue5.candidate_high[150]$_DFFE_PP_ u_queue5.candidate_high[151]$_DFFE_PP_
    u_queue5.candidate_high[152]$_DFFE_PP_ u_queue5.candidate_high[153]$_DFFE_PP_
    u_queue5.candidate_high[154]$_DFFE_PP_ u_queue5.candidate_high[155]$_DFFE_PP_
    u_queue5.candidate_high[156]$_DFFE_PP_ u_queue5.candidate_high[157]$_DFFE_PP_
    u_queue5.candidate_high[158]$_DFFE_PP_ u_queue5.candidate_high[159]$_DFFE_PP_
    u_queue5.candidate_high[160]$_DFFE_PP_ u_queue5.candidate_high[161]$_DFFE_PP_
    u_queue5.candidate_high[162]$_DFFE_PP_ u_queue5.candidate_high[163]$_DFFE_PP_
    u_queue5.candidate_high[164]$_DFFE_PP_ u_queue5.candidate_high[165]$_DFFE_PP_
    u_queue5.candidate_high[166]$_DFFE_PP_ u_queue5.candidate_high[167]$_DFFE_PP_
    u_queue5.candidate_high[168]$_DFFE_PP_ u_queue5.candidate_high[169]$_DFFE_PP_
    u_queue5.candidate_high[170]$_DFFE_PP_ u_queue5.candidate_high[171]$_DFFE_PP_
    u_queue5.candidate_high[172]$_DFFE_PP_ u_queue5.candidate_high[173]$_DFFE_PP_
    u_queue5.candidate_high[174]$_DFFE_PP_ u_queue5.candidate_high[175]$_DFFE_PP_
    u_queue5.candidate_high[176]$_DFFE_PP_ u_queue5.candidate_high[177]$_DFFE_PP_
    u_queue5.candidate_high[178]$_DFFE_PP_ u_queue5.candidate_high[179]$_DFFE_PP_
    u_queue5.candidate_high[180]$_DFFE_PP_ u_queue5.candidate_high[181]$_DFFE_PP_
    u_queue5.candidate_high[182]$_DFFE_PP_ u_queue5.candidate_high[183]$_DFFE_PP_
    u_queue5.candidate_high[184]$_DFFE_PP_ u_queue5.candidate_high[185]$_DFFE_PP_
    u_queue5.candidate_high[186]$_DFFE_PP_ u_queue5.candidate_high[187]$_DFFE_PP_
    u_queue5.candidate_high[188]$_DFFE_PP_ u_queue5.candidate_high[189]$_DFFE_PP_
    u_queue5.candidate_high[190]$_DFFE_PP_ u_queue5.candidate_high[191]$_DFFE_PP_
    u_queue5.candidate_high[192]$_DFFE_PP_ u_queue5.candidate_high[193]$_DFFE_PP_
    u_queue5.candidate_high[194]$_DFFE_PP_ u_queue5.candidate_high[195]$_DFFE_PP_
    u_queue5.candidate_high[196]$_DFFE_PP_ u_queue5.candidate_high[197]$_DFFE_PP_
    u_queue5.candidate_high[198]$_DFFE_PP_ u_queue5.candidate_high[199]$_DFFE_PP_
    u_queue5.candidate_high[200]$_DFFE_PP_ u_queue5.candidate_high[201]$_DFFE_PP_
    u_queue5.candidate_high[202]$_DFFE_PP_ u_queue5.candidate_high[203]$_DFFE_PP_
    u_queue5.candidate_high[204]$_DFFE_PP_ u_queue5.candidate_high[205]$_DFFE_PP_
    u_queue5.candidate_high[206]$_DFFE_PP_ u_queue5.candidate_high[207]$_DFFE_PP_
    u_queue5.candidate_high[208]$_DFFE_PP_ u_queue5.candidate_high[209]$_DFFE_PP_
    u_queue5.candidate_high[210]$_DFFE_PP_ u_queue5.candidate_high[211]$_DFFE_PP_
    u_queue5.candidate_high[212]$_DFFE_PP_ u_queue5.candidate_high[213]$_DFFE_PP_
    u_queue5.candidate_high[214]$_DFFE_PP_ u_queue5.candidate_high[215]$_DFFE_PP_
    u_queue5.candidate_high[216]$_DFFE_PP_ u_queue5.candidate_high[217]$_DFFE_PP_
    u_queue5.candidate_high[218]$_DFFE_PP_ u_queue5.candidate_high[219]$_DFFE_PP_
    u_queue5.candidate_high[220]$_DFFE_PP_ u_queue5.candidate_high[221]$_DFFE_PP_
    u_queue5.candidate_high[222]$_DFFE_PP_ u_queue5.candidate_high[223]$_DFFE_PP_
    u_queue5.candidate_high[224]$_DFFE_PP_ u_queue5.candidate_high[225]$_DFFE_PP_
    u_queue5.candidate_high[226]$_DFFE_PP_ u_queue5.candidate_high[227]$_DFFE_PP_
    u_queue5.candidate_high[228]$_DFFE_PP_ u_queue5.candidate_high[229]$_DFFE_PP_
    u_queue5.candidate_high[230]$_DFFE_PP_ u_queue5.candidate_high[231]$_DFFE_PP_
    u_queue5.candidate_high[232]$_DFFE_PP_ u_queue5.candidate_high[233]$_DFFE_PP_
    u_queue5.candidate_high[234]$_DFFE_PP_ u_queue5.candidate_high[235]$_DFFE_PP_
    u_queue5.candidate_high[236]$_DFFE_PP_ u_queue5.candidate_high[237]$_DFFE_PP_
    u_queue5.candidate_high[238]$_DFFE_PP_ u_queue5.candidate_high[239]$_DFFE_PP_
    u_queue5.candidate_high[240]$_DFFE_PP_ u_queue5.candidate_high[241]$_DFFE_PP_
    u_queue5.candidate_high[242]$_DFFE_PP_ u_queue5.candidate_high[243]$_DFFE_PP_
    u_queue5.candidate_high[244]$_DFFE_PP_ u_queue5.candidate_high[245]$_DFFE_PP_
    u_queue5.candidate_high[246]$_DFFE_PP_ u_queue5.candidate_high[247]$_DFFE_PP_
    u_queue5.candidate_high[248]$_DFFE_PP_ u_queue5.candidate_high[249]$_DFFE_PP_
    u_queue5.candidate_high[250]$_DFFE_PP_ u_queue5.candidate_high[251]$_DFFE_PP_
    u_queue5.candidate_high[252]$_DFFE_PP_ u_queue5.candidate_high[253]$_DFFE_PP_
    u_queue5.candidate_high[254]$_DFFE_PP_ u_queue5.candidate_high[255]$_DFFE_PP_
    u_queue5.candidate_low[0]$_DFFE_PP_ u_queue5.candidate_low[1]$_DFFE_PP_
    u_queue5.candidate_low[2]$_DFFE_PP_ u_queue5.candidate_low[3]$_DFFE_PP_
    u_queue5.candidate_low[4]$_DFFE_PP_ u_queue5.candidate_low[5]$_DFFE_PP_
    u_queue5.candidate_low[6]$_DFFE_PP_ u_queue5.candidate_low[7]$_DFFE_PP_
    u_queue5.candidate_low[8]$_DFFE_PP_ u_queue5.candidate_low[9]$_DFFE_PP_
    u_queue5.candidate_low[10]$_DFFE_PP_ u_queue5.candidate_low[11]$_DFFE_PP_
    u_queue5.candidate_low[12]$_DFFE_PP_ u_queue5.candidate_low[13]$_DFFE_PP_
    u_queue5.candidate_low[14]$_DFFE_PP_ u_queue5.candidate_low[15]$_DFFE_PP_
    u_queue5.candidate_low[16]$_DFFE_PP_ u_queue5.candidate_low[17]$_DFFE_PP_
    u_queue5.candidate_low[18]$_DFFE_PP_ u_queue5.candidate_low[19]$_DFFE_PP_
    u_queue5.candidate_low[20]$_DFFE_PP_ u_queue5.candidate_low[21]$_DFFE_PP_
    u_queue5.candidate_low[22]$_DFFE_PP_ u_queue5.candidate_low[23]$_DFFE_PP_
    u_queue5.candidate_low[24]$_DFFE_PP_ u_queue5.candidate_low[25]$_DFFE_PP_
    u_queue5.candidate_low[26]$_DFFE_PP_ u_queue5.candidate_low[27]$_DFFE_PP_
    u_queue5.candidate_low[28]$_DFFE_PP_ u_queue5.candidate_low[29]$_DFFE_PP_
    u_queue5.candidate_low[30]$_DFFE_PP_ u_queue5.candidate_low[31]$_DFFE_PP_
    u_queue5.candidate_low[32]$_DFFE_PP_ u_queue5.candidate_low[33]$_DFFE_PP_
    u_queue5.candidate_low[34]$_DFFE_PP_ u_queue5.candidate_low[35]$_DFFE_PP_
    u_queue5.candidate_low[36]$_DFFE_PP_ u_queue5.candidate_low[37]$_DFFE_PP_
    u_queue5.candidate_low[38]$_DFFE_PP_ u_queue5.candidate_low[39]$_DFFE_PP_
    u_queue5.candidate_low[40]$_DFFE_PP_ u_queue5.candidate_low[41]$_DFFE_PP_
    u_queue5.candidate_low[42]$_DFFE_PP_ u_queue5.candidate_low[43]$_DFFE_PP_
    u_queue5.candidate_low[44]$_DFFE_PP_ u_queue5.candidate_low[45]$_DFFE_PP_
    u_queue5.candidate_low[46]$_DFFE_PP_ u_queue5.candidate_low[47]$_DFFE_PP_
    u_queue5.candidate_low[48]$_DFFE_PP_ u_queue5.candidate_low[49]$_DFFE_PP_
    u_queue5.candidate_low[50]$_DFFE_PP_ u_queue5.candidate_low[51]$_DFFE_PP_
    u_queue5.candidate_low[52]$_DFFE_PP_ u_queue5.candidate_low[53]$_DFFE_PP_
    u_queue5.candidate_low[54]$_DFFE_PP_ u_queue5.candidate_low[55]$_DFFE_PP_
    u_queue5.candidate_low[56]$_DFFE_PP_ u_queue5.candidate_low[57]$_DFFE_PP_
    u_queue5.candidate_low[58]$_DFFE_PP_ u_queue5.candidate_low[59]$_DFFE_PP_
    u_queue5.candidate_low[60]$_DFFE_PP_ u_queue5.candidate_low[61]$_DFFE_PP_
    u_queue5.candidate_low[62]$_DFFE_PP_ u_queue5.candidate_low[63]$_DFFE_PP_
    u_queue5.candidate_low[64]$_DFFE_PP_ u_queue5.candidate_low[65]$_DFFE_PP_
    u_queue5.candidate_low[66]$_DFFE_PP_ u_queue5.candidate_low[67]$_DFFE_PP_
    u_queue5.candidate_low[68]$_DFFE_PP_ u_queue5.candidate_low[69]$_DFFE_PP_
    u_queue5.candidate_low[70]$_DFFE_PP_ u_queue5.candidate_low[71]$_DFFE_PP_
    u_queue5.candidate_low[72]$_DFFE_PP_ u_queue5.candidate_low[73]$_DFFE_PP_
    u_queue5.candidate_low[74]$_DFFE_PP_ u_queue5.candidate_low[75]$_DFFE_PP_
    u_queue5.candidate_low[76]$_DFFE_PP_ u_queue5.candidate_low[77]$_DFFE_PP_
    u_queue5.candidate_low[78]$_DFFE_PP_ u_queue5.candidate_low[79]$_DFFE_PP_
    u_queue5.candidate_low[80]$_DFFE_PP_ u_queue5.candidate_low[81]$_DFFE_PP_
    u_queue5.candidate_low[82]$_DFFE_PP_ u_queue5.candidate_low[83]$_DFFE_PP_
    u_queue5.candidate_low[84]$_DFFE_PP_ u_queue5.candidate_low[85]$_DFFE_PP_
    u_queue5.candidate_low[86]$_DFFE_PP_ u_queue5.candidate_low[87]$_DFFE_PP_
    u_queue5.candidate_low[88]$_DFFE_PP_ u_queue5.candidate_low[89]$_DFFE_PP_
    u_queue5.candidate_low[90]$_DFFE_PP_ u_queue5.candidate_low[91]$_DFFE_PP_
    u_queue5.candidate_low[92]$_DFFE_PP_ u_queue5.candidate_low[93]$_DFFE_PP_
    u_queue5.candidate_low[94]$_DFFE_PP_ u_queue5.candidate_low[95]$_DFFE_PP_
    u_queue5.candidate_low[96]$_DFFE_PP_ u_queue5.candidate_low[97]$_DFFE_PP_
    u_queue5.candidate_low[98]$_DFFE_PP_ u_queue5.candidate_low[99]$_DFFE_PP_
    u_queue5.candidate_low[100]$_DFFE_PP_ u_queue5.candidate_low[101]$_DFFE_PP_
    u_queue5.candidate_low[102]$_DFFE_PP_ u_queue5.candidate_low[103]$_DFFE_PP_
    u_queue5.candidate_low[104]$_DFFE_PP_ u_queue5.candidate_low[105]$_DFFE_PP_
    u_queue5.candidate_low[106]$_DFFE_PP_ u_queue5.candidate_low[107]$_DFFE_PP_
    u_queue5.candidate_low[108]$_DFFE_PP_ u_queue5.candidate_low[109]$_DFFE_PP_
    u_queue5.candidate_low[110]$_DFFE_PP_ u_queue5.candidate_low[111]$_DFFE_PP_
    u_queue5.candidate_low[112]$_DFFE_PP_ u_queue5.candidate_low[113]$_DFFE_PP_
    u_queue5.candidate_low[114]$_DFFE_PP_ u_queue5.candidate_low[115]$_DFFE_PP_
    u_queue5.candidate_low[116]$_DFFE_PP_ u_queue5.candidate_low[117]$_DFFE_PP_
    u_queue5.candidate_low[118]$_DFFE_PP_ u_queue5.candidate_low[119]$_DFFE_PP_
    u_queue5.candidate_low[120]$_DFFE_PP_ u_queue5.candidate_low[121]$_DFFE_PP_
    u_queue5.candidate_low[122]$_DFFE_PP_ u_queue5.candidate_low[123]$_DFFE_PP_
    u_queue5.candidate_low[124]$_DFFE_PP_ u_queue5.candidate_low[125]$_DFFE_PP_
    u_queue5.candidate_low[126]$_DFFE_PP_ u_queue5.candidate_low[127]$_DFFE_PP_
    u_queue5.candidate_low[128]$_DFFE_PP_ u_queue5.candidate_low[129]$_DFFE_PP_
    u_queue5.candidate_low[130]$_DFFE_PP_ u_queue5.candidate_low[131]$_DFFE_PP_
    u_queue5.candidate_low[132]$_DFFE_PP_ u_queue5.candidate_low[133]$_DFFE_PP_
    u_queue5.candidate_low[134]$_DFFE_PP_ u_queue5.candidate_low[135]$_DFFE_PP_
    u_queue5.candidate_low[136]$_DFFE_PP_ u_queue5.candidate_low[137]$_DFFE_PP_
    u_queue5.candidate_low[138]$_DFFE_PP_ u_queue5.candidate_low[139]$_DFFE_PP_
    u_queue5.candidate_low[140]$_DFFE_PP_ u_queue5.candidate_low[141]$_DFFE_PP_
    u_queue5.candidate_low[142]$_DFFE_PP_ u_queue5.candidate_low[143]$_DFFE_PP_
    u_queue5.candidate_low[144]$_DFFE_PP_ u_queue5.candidate_low[145]$_DFFE_PP_
    u_queue5.candidate_low[146]$_DFFE_PP_ u_queue5.candidate_low[147]$_DFFE_PP_
    u_queue5.candidate_low[148]$_DFFE_PP_ u_queue5.candidate_low[149]$_DFFE_PP_
    u_queue5.candidate_low[150]$_DFFE_PP_ u_queue5.candidate_low[151]$_DFFE_PP_
    u_queue5.candidate_low[152]$_DFFE_PP_ u_queue5.candidate_low[153]$_DFFE_PP_
    u_queue5.candidate_low[154]$_DFFE_PP_ u_queue5.candidate_low[155]$_DFFE_PP_
    u_queue5.candidate_low[156]$_DFFE_PP_ u_queue5.candidate_low[157]$_DFFE_PP_
    u_queue5.candidate_low[158]$_DFFE_PP_ u_queue5.candidate_low[159]$_DFFE_PP_
    u_queue5.candidate_low[160]$_DFFE_PP_ u_queue5.candidate_low[161]$_DFFE_PP_
    u_queue5.candidate_low[162]$_DFFE_PP_ u_queue5.candidate_low[163]$_DFFE_PP_
    u_queue5.candidate_low[164]$_DFFE_PP_ u_queue5.candidate_low[165]$_DFFE_PP_
    u_queue5.candidate_low[166]$_DFFE_PP_ u_queue5.candidate_low[167]$_DFFE_PP_
    u_queue5.candidate_low[168]$_DFFE_PP_ u_queue5.candidate_low[169]$_DFFE_PP_
    u_queue5.candidate_low[170]$_DFFE_PP_ u_queue5.candidate_low[171]$_DFFE_PP_
    u_queue5.candidate_low[172]$_DFFE_PP_ u_queue5.candidate_low[173]$_DFFE_PP_
    u_queue5.candidate_low[174]$_DFFE_PP_ u_queue5.candidate_low[175]$_DFFE_PP_
    u_queue5.candidate_low[176]$_DFFE_PP_ u_queue5.candidate_low[177]$_DFFE_PP_
    u_queue5.candidate_low[178]$_DFFE_PP_ u_queue5.candidate_low[179]$_DFFE_PP_
    u_queue5.candidate_low[180]$_DFFE_PP_ u_queue5.candidate_low[181]$_DFFE_PP_
    u_queue5.candidate_low[182]$_DFFE_PP_ u_queue5.candidate_low[183]$_DFFE_PP_
    u_queue5.candidate_low[184]$_DFFE_PP_ u_queue5.candidate_low[185]$_DFFE_PP_
    u_queue5.candidate_low[186]$_DFFE_PP_ u_queue5.candidate_low[187]$_DFFE_PP_
    u_queue5.candidate_low[188]$_DFFE_PP_ u_queue5.candidate_low[189]$_DFFE_PP_
    u_queue5.candidate_low[190]$_DFFE_PP_ u_queue5.candidate_low[191]$_DFFE_PP_
    u_queue5.candidate_low[192]$_DFFE_PP_ u_queue5.candidate_low[193]$_DFFE_PP_
    u_queue5.candidate_low[194]$_DFFE_PP_ u_queue5.candidate_low[195]$_DFFE_PP_
    u_queue5.candidate_low[196]$_DFFE_PP_ u_queue5.candidate_low[197]$_DFFE_PP_
    u_queue5.candidate_low[198]$_DFFE_PP_ u_queue5.candidate_low[199]$_DFFE_PP_
    u_queue5.candidate_low[200]$_DFFE_PP_ u_queue5.candidate_low[201]$_DFFE_PP_
    u_queue5.candidate_low[202]$_DFFE_PP_ u_queue5.candidate_low[203]$_DFFE_PP_
    u_queue5.candidate_low[204]$_DFFE_PP_ u_queue5.candidate_low[205]$_DFFE_PP_
    u_queue5.candidate_low[206]$_DFFE_PP_ u_queue5.candidate_low[207]$_DFFE_PP_
    u_queue5.candidate_low[208]$_DFFE_PP_ u_queue5.candidate_low[209]$_DFFE_PP_
    u_queue5.candidate_low[210]$_DFFE_PP_ u_queue5.candidate_low[211]$_DFFE_PP_
    u_queue5.candidate_low[212]$_DFFE_PP_ u_queue5.candidate_low[213]$_DFFE_PP_
    u_queue5.candidate_low[214]$_DFFE_PP_ u_queue5.candidate_low[215]$_DFFE_PP_
    u_queue5.candidate_low[216]$_DFFE_PP_ u_queue5.candidate_low[217]$_DFFE_PP_
    u_queue5.candidate_low[218]$_DFFE_PP_ u_queue5.candidate_low[219]$_DFFE_PP_
    u_queue5.candidate_low[220]$_DFFE_PP_ u_queue5.candidate_low[221]$_DFFE_PP_
    u_queue5.candidate_low[222]$_DFFE_PP_ u_queue5.candidate_low[223]$_DFFE_PP_
    u_queue5.candidate_low[224]$_DFFE_PP_ u_queue5.candidate_low[225]$_DFFE_PP_
    u_queue5.candidate_low[226]$_DFFE_PP_ u_queue5.candidate_low[227]$_DFFE_PP_
    u_queue5.candidate_low[228]$_DFFE_PP_ u_queue5.candidate_low[229]$_DFFE_PP_
    u_queue5.candidate_low[230]$_DFFE_PP_ u_queue5.candidate_low[231]$_DFFE_PP_
    u_queue5.candidate_low[232]$_DFFE_PP_ u_queue5.candidate_low[233]$_DFFE_PP_
    u_queue5.candidate_low[234]$_DFFE_PP_ u_queue5.candidate_low[235]$_DFFE_PP_
    u_queue5.candidate_low[236]$_DFFE_PP_ u_queue5.candidate_low[237]$_DFFE_PP_
    u_queue5.candidate_low[238]$_DFFE_PP_ u_queue5.candidate_low[239]$_DFFE_PP_
    u_queue5.candidate_low[240]$_DFFE_PP_ u_queue5.candidate_low[241]$_DFFE_PP_
    u_queue5.candidate_low[242]$_DFFE_PP_ u_queue5.candidate_low[243]$_DFFE_PP_
    u_queue5.candidate_low[244]$_DFFE_PP_ u_queue5.candidate_low[245]$_DFFE_PP_
    u_queue5.candidate_low[246]$_DFFE_PP_ u_queue5.candidate_low[247]$_DFFE_PP_
    u_queue5.candidate_low[248]$_DFFE_PP_ u_queue5.candidate_low[249]$_DFFE_PP_
    u_queue5.candidate_low[250]$_DFFE_PP_ u_queue5.candidate_low[251]$_DFFE_PP_
    u_queue5.candidate_low[252]$_DFFE_PP_ u_queue5.candidate_low[253]$_DFFE_PP_
    u_queue5.candidate_low[254]$_DFFE_PP_ u_queue5.candidate_low[255]$_DFFE_PP_
    u_queue5.candidate_tag[0]$_DFFE_PP_ u_queue5.candidate_tag[1]$_DFFE_PP_
    u_queue5.candidate_tag[2]$_DFFE_PP_ u_queue5.candidate_tag[3]$_DFFE_PP_
    u_queue5.candidate_tag[4]$_DFFE_PP_ u_queue5.candidate_tag[5]$_DFFE_PP_
    u_queue5.candidate_tag[6]$_DFFE_PP_ u_queue5.candidate_tag[7]$_DFFE_PP_
    u_queue5.candidate_tag[8]$_DFFE_PP_ u_queue5.candidate_valid$_DFFE_PP_
    u_queue6.candidate_desc[0]$_DFFE_PP_ u_queue6.candidate_desc[1]$_DFFE_PP_
    u_queue6.candidate_desc[2]$_DFFE_PP_ u_queue6.candidate_desc[3]$_DFFE_PP_
    u_queue6.candidate_desc[4]$_DFFE_PP_ u_queue6.candidate_desc[5]$_DFFE_PP_
    u_queue6.candidate_desc[6]$_DFFE_PP_ u_queue6.candidate_desc[7]$_DFFE_PP_
    u_queue6.candidate_desc[8]$_DFFE_PP_ u_queue6.candidate_desc[9]$_DFFE_PP_
    u_queue6.candidate_desc[10]$_DFFE_PP_ u_queue6.candidate_desc[11]$_DFFE_PP_
    u_queue6.candidate_desc[12]$_DFFE_PP_ u_queue6.candidate_desc[13]$_DFFE_PP_
    u_queue6.candidate_desc[14]$_DFFE_PP_ u_queue6.candidate_desc[15]$_DFFE_PP_
    u_queue6.candidate_desc[16]$_DFFE_PP_ u_queue6.candidate_desc[17]$_DFFE_PP_
    u_queue6.candidate_desc[18]$_DFFE_PP_ u_queue6.candidate_desc[19]$_DFFE_PP_
    u_queue6.candidate_desc[20]$_DFFE_PP_ u_queue6.candidate_desc[21]$_DFFE_PP_
    u_queue6.candidate_desc[22]$_DFFE_PP_ u_queue6.candidate_desc[23]$_DFFE_PP_
    u_queue6.candidate_desc[24]$_DFFE_PP_ u_queue6.candidate_desc[25]$_DFFE_PP_
    u_queue6.candidate_desc[26]$_DFFE_PP_ u_queue6.candidate_desc[27]$_DFFE_PP_
    u_queue6.candidate_desc[28]$_DFFE_PP_ u_queue6.candidate_desc[29]$_DFFE_PP_
    u_queue6.candidate_desc[30]$_DFFE_PP_ u_queue6.candidate_desc[31]$_DFFE_PP_
    u_queue6.candidate_desc[32]$_DFFE_PP_ u_queue6.candidate_desc[33]$_DFFE_PP_
    u_queue6.candidate_desc[34]$_DFFE_PP_ u_queue6.candidate_desc[35]$_DFFE_PP_
    u_queue6.candidate_desc[36]$_DFFE_PP_ u_queue6.candidate_desc[37]$_DFFE_PP_
    u_queue6.candidate_desc[38]$_DFFE_PP_ u_queue6.candidate_desc[39]$_DFFE_PP_
    u_queue6.candidate_desc[40]$_DFFE_PP_ u_queue6.candidate_desc[41]$_DFFE_PP_
    u_queue6.candidate_desc[42]$_DFFE_PP_ u_queue6.candidate_desc[43]$_DFFE_PP_
    u_queue6.candidate_desc[44]$_DFFE_PP_ u_queue6.candidate_desc[45]$_DFFE_PP_
    u_queue6.candidate_desc[46]$_DFFE_PP_ u_queue6.candidate_desc[47]$_DFFE_PP_
    u_queue6.candidate_desc[48]$_DFFE_PP_ u_queue6.candidate_desc[49]$_DFFE_PP_
    u_queue6.candidate_desc[50]$_DFFE_PP_ u_queue6.candidate_desc[51]$_DFFE_PP_
    u_queue6.candidate_desc[52]$_DFFE_PP_ u_queue6.candidate_desc[53]$_DFFE_PP_
    u_queue6.candidate_desc[54]$_DFFE_PP_ u_queue6.candidate_desc[55]$_DFFE_PP_
    u_queue6.candidate_desc[56]$_DFFE_PP_ u_queue6.candidate_desc[57]$_DFFE_PP_
    u_queue6.candidate_desc[58]$_DFFE_PP_ u_queue6.candidate_desc[59]$_DFFE_PP_
    u_queue6.candidate_desc[60]$_DFFE_PP_ u_queue6.candidate_desc[61]$_DFFE_PP_
    u_queue6.candidate_desc[62]$_DFFE_PP_ u_queue6.candidate_desc[63]$_DFFE_PP_
    u_queue6.candidate_high[0]$_DFFE_PP_ u_queue6.candidate_high[1]$_DFFE_PP_
    u_queue6.candidate_high[2]$_DFFE_PP_ u_queue6.candidate_high[3]$_DFFE_PP_
    u_queue6.candidate_high[4]$_DFFE_PP_ u_queue6.candidate_high[5]$_DFFE_PP_
    u_queue6.candidate_high[6]$_DFFE_PP_ u_queue6.candidate_high[7]$_DFFE_PP_
    u_queue6.candidate_high[8]$_DFFE_PP_ u_queue6.candidate_high[9]$_DFFE_PP_
    u_queue6.candidate_high[10]$_DFFE_PP_ u_queue6.candidate_high[11]$_DFFE_PP_
    u_queue6.candidate_high[12]$_DFFE_PP_ u_queue6.candidate_high[13]$_DFFE_PP_
    u_queue6.candidate_high[14]$_DFFE_PP_ u_queue6.candidate_high[15]$_DFFE_PP_
    u_queue6.candidate_high[16]$_DFFE_PP_ u_queue6.candidate_high[17]$_DFFE_PP_
    u_queue6.candidate_high[18]$_DFFE_PP_ u_queue6.candidate_high[19]$_DFFE_PP_
    u_queue6.candidate_high[20]$_DFFE_PP_ u_queue6.candidate_high[21]$_DFFE_PP_
    u_queue6.candidate_high[22]$_DFFE_PP_ u_queue6.candidate_high[23]$_DFFE_PP_
    u_queue6.candidate_high[24]$_DFFE_PP_ u_queue6.candidate_high[25]$_DFFE_PP_
    u_queue6.candidate_high[26]$_DFFE_PP_ u_queue6.candidate_high[27]$_DFFE_PP_
    u_queue6.candidate_high[28]$_DFFE_PP_ u_queue6.candidate_high[29]$_DFFE_PP_
    u_queue6.candidate_high[30]$_DFFE_PP_ u_queue6.candidate_high[31]$_DFFE_PP_
    u_queue6.candidate_high[32]$_DFFE_PP_ u_queue6.candidate_high[33]$_DFFE_PP_
    u_queue6.candidate_high[34]$_DFFE_PP_ u_queue6.candidate_high[35]$_DFFE_PP_
    u_queue6.candidate_high[36]$_DFFE_PP_ u_queue6.candidate_high[37]$_DFFE_PP_
    u_queue6.candidate_high[38]$_DFFE_PP_ u_queue6.candidate_high[39]$_DFFE_PP_
    u_queue6.candidate_high[40]$_DFFE_PP_ u_queue6.candidate_high[41]$_DFFE_PP_
    u_queue6.candidate_high[42]$_DFFE_PP_ u_queue6.candidate_high[43]$_DFFE_PP_
    u_queue6.candidate_high[44]$_DFFE_PP_ u_queue6.candidate_high[45]$_DFFE_PP_
    u_queue6.candidate_high[46]$_DFFE_PP_ u_queue6.candidate_high[47]$_DFFE_PP_
    u_queue6.candidate_high[48]$_DFFE_PP_ u_queue6.candidate_high[49]$_DFFE_PP_
    u_queue6.candidate_high[50]$_DFFE_PP_ u_queue6.candidate_high[51]$_DFFE_PP_
    u_queue6.candidate_high[52]$_DFFE_PP_ u_queue6.candidate_high[53]$_DFFE_PP_
    u_queue6.candidate_high[54]$_DFFE_PP_ u_queue6.candidate_high[55]$_DFFE_PP_
    u_queue6.candidate_high[56]$_DFFE_PP_ u_queue6.candidate_high[57]$_DFFE_PP_
    u_queue6.candidate_high[58]$_DFFE_PP_ u_queue6.candidate_high[59]$_DFFE_PP_
    u_queue6.candidate_high[60]$_DFFE_PP_ u_queue6.candidate_high[61]$_DFFE_PP_
    u_queue6.candidate_high[62]$_DFFE_PP_ u_queue6.candidate_high[63]$_DFFE_PP_
    u_queue6.candidate_high[64]$_DFFE_PP_ u_queue6.candidate_high[65]$_DFFE_PP_
    u_queue6.candidate_high[66]$_DFFE_PP_ u_queue6.candidate_high[67]$_DFFE_PP_
    u_queue6.candidate_high[68]$_DFFE_PP_ u_queue6.candidate_high[69]$_DFFE_PP_
    u_queue6.candidate_high[70]$_DFFE_PP_ u_queue6.candidate_high[71]$_DFFE_PP_
    u_queue6.candidate_high[72]$_DFFE_PP_ u_queue6.candidate_high[73]$_DFFE_PP_
    u_queue6.candidate_high[74]$_DFFE_PP_ u_queue6.candidate_high[75]$_DFFE_PP_
    u_queue6.candidate_high[76]$_DFFE_PP_ u_queue6.candidate_high[77]$_DFFE_PP_
    u_queue6.candidate_high[78]$_DFFE_PP_ u_queue6.candidate_high[79]$_DFFE_PP_
    u_queue6.candidate_high[80]$_DFFE_PP_ u_queue6.candidate_high[81]$_DFFE_PP_
    u_queue6.candidate_high[82]$_DFFE_PP_ u_queue6.candidate_high[83]$_DFFE_PP_
    u_queue6.candidate_high[84]$_DFFE_PP_ u_queue6.candidate_high[85]$_DFFE_PP_
    u_queue6.candidate_high[86]$_DFFE_PP_ u_queue6.candidate_high[87]$_DFFE_PP_
    u_queue6.candidate_high[88]$_DFFE_PP_ u_queue6.candidate_high[89]$_DFFE_PP_
    u_queue6.candidate_high[90]$_DFFE_PP_ u_queue6.candidate_high[91]$_DFFE_PP_
    u_queue6.candidate_high[92]$_DFFE_PP_ u_queue6.candidate_high[93]$_DFFE_PP_
    u_queue6.candidate_high[94]$_DFFE_PP_ u_queue6.candidate_high[95]$_DFFE_PP_
    u_queue6.candidate_high[96]$_DFFE_PP_ u_queue6.candidate_high[97]$_DFFE_PP_
    u_queue6.candidate_high[98]$_DFFE_PP_ u_queue6.candidate_high[99]$_DFFE_PP_
    u_queue6.candidate_high[100]$_DFFE_PP_ u_queue6.candidate_high[101]$_DFFE_PP_
    u_queue6.candidate_high[102]$_DFFE_PP_ u_queue6.candidate_high[103]$_DFFE_PP_
    u_queue6.candidate_high[104]$_DFFE_PP_ u_queue6.candidate_high[105]$_DFFE_PP_
    u_queue6.candidate_high[106]$_DFFE_PP_ u_queue6.candidate_high[107]$_DFFE_PP_
    u_queue6.candidate_high[108]$_DFFE_PP_ u_queue6.candidate_high[109]$_DFFE_PP_
    u_queue6.candidate_high[110]$_DFFE_PP_ u_queue6.candidate_high[111]$_DFFE_PP_
    u_queue6.candidate_high[112]$_DFFE_PP_ u_queue6.candidate_high[113]$_DFFE_PP_
    u_queue6.candidate_high[114]$_DFFE_PP_ u_queue6.candidate_high[115]$_DFFE_PP_
    u_queue6.candidate_high[116]$_DFFE_PP_ u_queue6.candidate_high[117]$_DFFE_PP_
    u_queue6.candidate_high[118]$_DFFE_PP_ u_queue6.candidate_high[119]$_DFFE_PP_
    u_queue6.candidate_high[120]$_DFFE_PP_ u_queue6.candidate_high[121]$_DFFE_PP_
    u_queue6.candidate_high[122]$_DFFE_PP_ u_queue6.candidate_high[123]$_DFFE_PP_
    u_queue6.candidate_high[124]$_DFFE_PP_ u_queue6.candidate_high[125]$_DFFE_PP_
    u_queue6.candidate_high[126]$_DFFE_PP_ u_queue6.candidate_high[127]$_DFFE_PP_
    u_queue6.candidate_high[128]$_DFFE_PP_ u_queue6.candidate_high[129]$_DFFE_PP_
    u_queue6.candidate_high[130]$_DFFE_PP_ u_queue6.candidate_high[131]$_DFFE_PP_
    u_queue6.candidate_high[132]$_DFFE_PP_ u_queue6.candidate_high[133]$_DFFE_PP_
    u_queue6.candidate_high[134]$_DFFE_PP_ u_queue6.candidate_high[135]$_DFFE_PP_
    u_queue6.candidate_high[136]$_DFFE_PP_ u_queue6.candidate_high[137]$_DFFE_PP_
    u_queue6.candidate_high[138]$_DFFE_PP_ u_queue6.candidate_high[139]$_DFFE_PP_
    u_queue6.candidate_high[140]$_DFFE_PP_ u_queue6.candidate_high[141]$_DFFE_PP_
    u_queue6.candidate_high[142]$_DFFE_PP_ u_queue6.candidate_high[143]$_DFFE_PP_
    u_queue6.candidate_high[144]$_DFFE_PP_ u_queue6.candidate_high[145]$_DFFE_PP_
    u_queue6.candidate_high[146]$_DFFE_PP_ u_queue6.candidate_high[147]$_DFFE_PP_
    u_queue6.candidate_high[148]$_DFFE_PP_ u_queue6.candidate_high[149]$_DFFE_PP_
    u_queue6.candidate_high[150]$_DFFE_PP_ u_queue6.candidate_high[151]$_DFFE_PP_
    u_queue6.candidate_high[152]$_DFFE_PP_ u_queue6.candidate_high[153]$_DFFE_PP_
    u_queue6.candidate_high[154]$_DFFE_PP_ u_queue6.candidate_high[155]$_DFFE_PP_
    u_queue6.candidate_high[156]$_DFFE_PP_ u_queue6.candidate_high[157]$_DFFE_PP_
    u_queue6.candidate_high[158]$_DFFE_PP_ u_queue6.candidate_high[159]$_DFFE_PP_
    u_queue6.candidate_high[160]$_DFFE_PP_ u_queue6.candidate_high[161]$_DFFE_PP_
    u_queue6.candidate_high[162]$_DFFE_PP_ u_queue6.candidate_high[163]$_DFFE_PP_
    u_queue6.candidate_high[164]$_DFFE_PP_ u_queue6.candidate_high[165]$_DFFE_PP_
    u_queue6.candidate_high[166]$_DFFE_PP_ u_queue6.candidate_high[167]$_DFFE_PP_
    u_queue6.candidate_high[168]$_DFFE_PP_ u_queue6.candidate_high[169]$_DFFE_PP_
    u_queue6.candidate_high[170]$_DFFE_PP_ u_queue6.candidate_high[171]$_DFFE_PP_
    u_queue6.candidate_high[172]$_DFFE_PP_ u_queue6.candidate_high[173]$_DFFE_PP_
    u_queue6.candidate_high[174]$_DFFE_PP_ u_queue6.candidate_high[175]$_DFFE_PP_
    u_queue6.candidate_high[176]$_DFFE_PP_ u_queue6.candidate_high[177]$_DFFE_PP_
    u_queue6.candidate_high[178]$_DFFE_PP_ u_queue6.candidate_high[179]$_DFFE_PP_
    u_queue6.candidate_high[180]$_DFFE_PP_ u_queue6.candidate_high[181]$_DFFE_PP_
    u_queue6.candidate_high[182]$_DFFE_PP_ u_queue6.candidate_high[183]$_DFFE_PP_
    u_queue6.candidate_high[184]$_DFFE_PP_ u_queue6.candidate_high[185]$_DFFE_PP_
    u_queue6.candidate_high[186]$_DFFE_PP_ u_queue6.candidate_high[187]$_DFFE_PP_
    u_queue6.candidate_high[188]$_DFFE_PP_ u_queue6.candidate_high[189]$_DFFE_PP_
    u_queue6.candidate_high[190]$_DFFE_PP_ u_queue6.candidate_high[191]$_DFFE_PP_
    u_queue6.candidate_high[192]$_DFFE_PP_ u_queue6.candidate_high[193]$_DFFE_PP_
    u_queue6.candidate_high[194]$_DFFE_PP_ u_queue6.candidate_high[195]$_DFFE_PP_
    u_queue6.candidate_high[196]$_DFFE_PP_ u_queue6.candidate_high[197]$_DFFE_PP_
    u_queue6.candidate_high[198]$_DFFE_PP_ u_queue6.candidate_high[199]$_DFFE_PP_
    u_queue6.candidate_high[200]$_DFFE_PP_ u_queue6.candidate_high[201]$_DFFE_PP_
    u_queue6.candidate_high[202]$_DFFE_PP_ u_queue6.candidate_high[203]$_DFFE_PP_
    u_queue6.candidate_high[204]$_DFFE_PP_ u_queue6.candidate_high[205]$_DFFE_PP_
    u_queue6.candidate_high[206]$_DFFE_PP_ u_queue6.candidate_high[207]$_DFFE_PP_
    u_queue6.candidate_high[208]$_DFFE_PP_ u_queue6.candidate_high[209]$_DFFE_PP_
    u_queue6.candidate_high[210]$_DFFE_PP_ u_queue6.candidate_high[211]$_DFFE_PP_
    u_queue6.candidate_high[212]$_DFFE_PP_ u_queue6.candidate_high[213]$_DFFE_PP_
    u_queue6.candidate_high[214]$_DFFE_PP_ u_queue6.candidate_high[215]$_DFFE_PP_
    u_queue6.candidate_high[216]$_DFFE_PP_ u_queue6.candidate_high[217]$_DFFE_PP_
    u_queue6.candidate_high[218]$_DFFE_PP_ u_queue6.candidate_high[219]$_DFFE_PP_
    u_queue6.candidate_high[220]$_DFFE_PP_ u_queue6.candidate_high[221]$_DFFE_PP_
    u_queue6.candidate_high[222]$_DFFE_PP_ u_queue6.candidate_high[223]$_DFFE_PP_
    u_queue6.candidate_high[224]$_DFFE_PP_ u_queue6.candidate_high[225]$_DFFE_PP_
    u_queue6.candidate_high[226]$_DFFE_PP_ u_queue6.candidate_high[227]$_DFFE_PP_
    u_queue6.candidate_high[228]$_DFFE_PP_ u_queue6.candidate_high[229]$_DFFE_PP_
    u_queue6.candidate_high[230]$_DFFE_PP_ u_queue6.candidate_high[231]$_DFFE_PP_
    u_queue6.candidate_high[232]$_DFFE_PP_ u_queue6.candidate_high[233]$_DFFE_PP_
    u_queue6.candidate_high[234]$_DFFE_PP_ u_queue6.candidate_high[235]$_DFFE_PP_
    u_queue6.candidate_high[236]$_DFFE_PP_ u_queue6.candidate_high[237]$_DFFE_PP_
    u_queue6.candidate_high[238]$_DFFE_PP_ u_queue6.candidate_high[239]$_DFFE_PP_
    u_queue6.candidate_high[240]$_DFFE_PP_ u_queue6.candidate_high[241]$_DFFE_PP_
    u_queue6.candidate_high[242]$_DFFE_PP_ u_queue6.candidate_high[243]$_DFFE_PP_
    u_queue6.candidate_high[244]$_DFFE_PP_ u_queue6.candidate_high[245]$_DFFE_PP_
    u_queue6.candidate_high[246]$_DFFE_PP_ u_queue6.candidate_high[247]$_DFFE_PP_
    u_queue6.candidate_high[248]$_DFFE_PP_ u_queue6.candidate_high[249]$_DFFE_PP_
    u_queue6.candidate_high[250]$_DFFE_PP_ u_queue6.candidate_high[251]$_DFFE_PP_
    u_queue6.candidate_high[252]$_DFFE_PP_ u_queue6.candidate_high[253]$_DFFE_PP_
    u_queue6.candidate_high[254]$_DFFE_PP_ u_queue6.candidate_high[255]$_DFFE_PP_
    u_queue6.candidate_low[0]$_DFFE_PP_ u_queue6.candidate_low[1]$_DFFE_PP_
    u_queue6.candidate_low[2]$_DFFE_PP_ u_queue6.candidate_low[3]$_DFFE_PP_
    u_queue6.candidate_low[4]$_DFFE_PP_ u_queue6.candidate_low[5]$_DFFE_PP_
    u_queue6.candidate_low[6]$_DFFE_PP_ u_queue6.candidate_low[7]$_DFFE_PP_
    u_queue6.candidate_low[8]$_DFFE_PP_ u_queue6.candidate_low[9]$_DFFE_PP_
    u_queue6.candidate_low[10]$_DFFE_PP_ u_queue6.candidate_low[11]$_DFFE_PP_
    u_queue6.candidate_low[12]$_DFFE_PP_ u_queue6.candidate_low[13]$_DFFE_PP_
    u_queue6.candidate_low[14]$_DFFE_PP_ u_queue6.candidate_low[15]$_DFFE_PP_
    u_queue6.candidate_low[16]$_DFFE_PP_ u_queue6.candidate_low[17]$_DFFE_PP_
    u_queue6.candidate_low[18]$_DFFE_PP_ u_queue6.candidate_low[19]$_DFFE_PP_
    u_queue6.candidate_low[20]$_DFFE_PP_ u_queue6.candidate_low[21]$_DFFE_PP_
    u_queue6.candidate_low[22]$_DFFE_PP_ u_queue6.candidate_low[23]$_DFFE_PP_
    u_queue6.candidate_low[24]$_DFFE_PP_ u_queue6.candidate_low[25]$_DFFE_PP_
    u_queue6.candidate_low[26]$_DFFE_PP_ u_queue6.candidate_low[27]$_DFFE_PP_
    u_queue6.candidate_low[28]$_DFFE_PP_ u_queue6.candidate_low[29]$_DFFE_PP_
    u_queue6.candidate_low[30]$_DFFE_PP_ u_queue6.candidate_low[31]$_DFFE_PP_
    u_queue6.candidate_low[32]$_DFFE_PP_ u_queue6.candidate_low[33]$_DFFE_PP_
    u_queue6.candidate_low[34]$_DFFE_PP_ u_queue6.candidate_low[35]$_DFFE_PP_
    u_queue6.candidate_low[36]$_DFFE_PP_ u_queue6.candidate_low[37]$_DFFE_PP_
    u_queue6.candidate_low[38]$_DFFE_PP_ u_queue6.candidate_low[39]$_DFFE_PP_
    u_queue6.candidate_low[40]$_DFFE_PP_ u_queue6.candidate_low[41]$_DFFE_PP_
    u_queue6.candidate_low[42]$_DFFE_PP_ u_queue6.candidate_low[43]$_DFFE_PP_
    u_queue6.candidate_low[44]$_DFFE_PP_ u_queue6.candidate_low[45]$_DFFE_PP_
    u_queue6.candidate_low[46]$_DFFE_PP_ u_queue6.candidate_low[47]$_DFFE_PP_
    u_queue6.candidate_low[48]$_DFFE_PP_ u_queue6.candidate_low[49]$_DFFE_PP_
    u_queue6.candidate_low[50]$_DFFE_PP_ u_queue6.candidate_low[51]$_DFFE_PP_
    u_queue6.candidate_low[52]$_DFFE_PP_ u_queue6.candidate_low[53]$_DFFE_PP_
    u_queue6.candidate_low[54]$_DFFE_PP_ u_queue6.candidate_low[55]$_DFFE_PP_
    u_queue6.candidate_low[56]$_DFFE_PP_ u_queue6.candidate_low[57]$_DFFE_PP_
    u_queue6.candidate_low[58]$_DFFE_PP_ u_queue6.candidate_low[59]$_DFFE_PP_
    u_queue6.candidate_low[60]$_DFFE_PP_ u_queue6.candidate_low[61]$_DFFE_PP_
    u_queue6.candidate_low[62]$_DFFE_PP_ u_queue6.candidate_low[63]$_DFFE_PP_
    u_queue6.candidate_low[64]$_DFFE_PP_ u_queue6.candidate_low[65]$_DFFE_PP_
    u_queue6.candidate_low[66]$_DFFE_PP_ u_queue6.candidate_low[67]$_DFFE_PP_
    u_queue6.candidate_low[68]$_DFFE_PP_ u_queue6.candidate_low[69]$_DFFE_PP_
    u_queue6.candidate_low[70]$_DFFE_PP_ u_queue6.candidate_low[71]$_DFFE_PP_
    u_queue6.candidate_low[72]$_DFFE_PP_ u_queue6.candidate_low[73]$_DFFE_PP_
    u_queue6.candidate_low[74]$_DFFE_PP_ u_queue6.candidate_low[75]$_DFFE_PP_
    u_queue6.candidate_low[76]$_DFFE_PP_ u_queue6.candidate_low[77]$_DFFE_PP_
    u_queue6.candidate_low[78]$_DFFE_PP_ u_queue6.candidate_low[79]$_DFFE_PP_
    u_queue6.candidate_low[80]$_DFFE_PP_ u_queue6.candidate_low[81]$_DFFE_PP_
    u_queue6.candidate_low[82]$_DFFE_PP_ u_queue6.candidate_low[83]$_DFFE_PP_
    u_queue6.candidate_low[84]$_DFFE_PP_ u_queue6.candidate_low[85]$_DFFE_PP_
    u_queue6.candidate_low[86]$_DFFE_PP_ u_queue6.candidate_low[87]$_DFFE_PP_
    u_queue6.candidate_low[88]$_DFFE_PP_ u_queue6.candidate_low[89]$_DFFE_PP_
    u_queue6.candidate_low[90]$_DFFE_PP_ u_queue6.candidate_low[91]$_DFFE_PP_
    u_queue6.candidate_low[92]$_DFFE_PP_ u_queue6.candidate_low[93]$_DFFE_PP_
    u_queue6.candidate_low[94]$_DFFE_PP_ u_queue6.candidate_low[95]$_DFFE_PP_
    u_queue6.candidate_low[96]$_DFFE_PP_ u_queue6.candidate_low[97]$_DFFE_PP_
    u_queue6.candidate_low[98]$_DFFE_PP_ u_queue6.candidate_low[99]$_DFFE_PP_
    u_queue6.candidate_low[100]$_DFFE_PP_ u_queue6.candidate_low[101]$_DFFE_PP_
    u_queue6.candidate_low[102]$_DFFE_PP_ u_queue6.candidate_low[103]$_DFFE_PP_
    u_queue6.candidate_low[104]$_DFFE_PP_ u_queue6.candidate_low[105]$_DFFE_PP_
    u_queue6.candidate_low[106]$_DFFE_PP_ u_queue6.candidate_low[107]$_DFFE_PP_
    u_queue6.candidate_low[108]$_DFFE_PP_ u_queue6.candidate_low[109]$_DFFE_PP_
    u_queue6.candidate_low[110]$_DFFE_PP_ u_queue6.candidate_low[111]$_DFFE_PP_
    u_queue6.candidate_low[112]$_DFFE_PP_ u_queue6.candidate_low[113]$_DFFE_PP_
    u_queue6.candidate_low[114]$_DFFE_PP_ u_queue6.candidate_low[115]$_DFFE_PP_
    u_queue6.candidate_low[116]$_DFFE_PP_ u_queue6.candidate_low[117]$_DFFE_PP_
    u_queue6.candidate_low[118]$_DFFE_PP_ u_queue6.candidate_low[119]$_DFFE_PP_
    u_queue6.candidate_low[120]$_DFFE_PP_ u_queue6.candidate_low[121]$_DFFE_PP_
    u_queue6.candidate_low[122]$_DFFE_PP_ u_queue6.candidate_low[123]$_DFFE_PP_
    u_queue6.candidate_low[124]$_DFFE_PP_ u_queue6.candidate_low[125]$_DFFE_PP_
    u_queue6.candidate_low[126]$_DFFE_PP_ u_queue6.candidate_low[127]$_DFFE_PP_
    u_queue6.candidate_low[128]$_DFFE_PP_ u_queue6.candidate_low[129]$_DFFE_PP_
    u_queue6.candidate_low[130]$_DFFE_PP_ u_queue6.candidate_low[131]$_DFFE_PP_
    u_queue6.candidate_low[132]$_DFFE_PP_ u_queue6.candidate_low[133]$_DFFE_PP_
    u_queue6.candidate_low[134]$_DFFE_PP_ u_queue6.candidate_low[135]$_DFFE_PP_
    u_queue6.candidate_low[136]$_DFFE_PP_ u_queue6.candidate_low[137]$_DFFE_PP_
    u_queue6.candidate_low[138]$_DFFE_PP_ u_queue6.candidate_low[139]$_DFFE_PP_
    u_queue6.candidate_low[140]$_DFFE_PP_ u_queue6.candidate_low[141]$_DFFE_PP_
    u_queue6.candidate_low[142]$_DFFE_PP_ u_queue6.candidate_low[143]$_DFFE_PP_
    u_queue6.candidate_low[144]$_DFFE_PP_ u_queue6.candidate_low[145]$_DFFE_PP_
    u_queue6.candidate_low[146]$_DFFE_PP_ u_queue6.candidate_low[147]$_DFFE_PP_
    u_queue6.candidate_low[148]$_DFFE_PP_ u_queue6.candidate_low[149]$_DFFE_PP_
    u_queue6.candidate_low[150]$_DFFE_PP_ u_queue6.candidate_low[151]$_DFFE_PP_
    u_queue6.candidate_low[152]$_DFFE_PP_ u_queue6.candidate_low[153]$_DFFE_PP_
    u_queue6.candidate_low[154]$_DFFE_PP_ u_queue6.candidate_low[155]$_DFFE_PP_
    u_queue6.candidate_low[156]$_DFFE_PP_ u_queue6.candidate_low[157]$_DFFE_PP_
    u_queue6.candidate_low[158]$_DFFE_PP_ u_queue6.candidate_low[159]$_DFFE_PP_
    u_queue6.candidate_low[160]$_DFFE_PP_ u_queue6.candidate_low[161]$_DFFE_PP_
    u_queue6.candidate_low[162]$_DFFE_PP_ u_queue6.candidate_low[163]$_DFFE_PP_
    u_queue6.candidate_low[164]$_DFFE_PP_ u_queue6.candidate_low[165]$_DFFE_PP_
    u_queue6.candidate_low[166]$_DFFE_PP_ u_queue6.candidate_low[167]$_DFFE_PP_
    u_queue6.candidate_low[168]$_DFFE_PP_ u_queue6.candidate_low[169]$_DFFE_PP_
    u_queue6.candidate_low[170]$_DFFE_PP_ u_queue6.candidate_low[171]$_DFFE_PP_
    u_queue6.candidate_low[172]$_DFFE_PP_ u_queue6.candidate_low[173]$_DFFE_PP_
    u_queue6.candidate_low[174]$_DFFE_PP_ u_queue6.candidate_low[175]$_DFFE_PP_
    u_queue6.candidate_low[176]$_DFFE_PP_ u_queue6.candidate_low[177]$_DFFE_PP_
    u_queue6.candidate_low[178]$_DFFE_PP_ u_queue6.candidate_low[179]$_DFFE_PP_
    u_queue6.candidate_low[180]$_DFFE_PP_ u_queue6.candidate_low[181]$_DFFE_PP_
    u_queue6.candidate_low[182]$_DFFE_PP_ u_queue6.candidate_low[183]$_DFFE_PP_
    u_queue6.candidate_low[184]$_DFFE_PP_ u_queue6.candidate_low[185]$_DFFE_PP_
    u_queue6.candidate_low[186]$_DFFE_PP_ u_queue6.candidate_low[187]$_DFFE_PP_
    u_queue6.candidate_low[188]$_DFFE_PP_ u_queue6.candidate_low[189]$_DFFE_PP_
    u_queue6.candidate_low[190]$_DFFE_PP_ u_queue6.candidate_low[191]$_DFFE_PP_
    u_queue6.candidate_low[192]$_DFFE_PP_ u_queue6.candidate_low[193]$_DFFE_PP_
    u_queue6.candidate_low[194]$_DFFE_PP_ u_queue6.candidate_low[195]$_DFFE_PP_
    u_queue6.candidate_low[196]$_DFFE_PP_ u_queue6.candidate_low[197]$_DFFE_PP_
    u_queue6.candidate_low[198]$_DFFE_PP_ u_queue6.candidate_low[199]$_DFFE_PP_
    u_queue6.candidate_low[200]$_DFFE_PP_ u_queue6.candidate_low[201]$_DFFE_PP_
    u_queue6.candidate_low[202]$_DFFE_PP_ u_queue6.candidate_low[203]$_DFFE_PP_
    u_queue6.candidate_low[204]$_DFFE_PP_ u_queue6.candidate_low[205]$_DFFE_PP_
    u_queue6.candidate_low[206]$_DFFE_PP_ u_queue6.candidate_low[207]$_DFFE_PP_
    u_queue6.candidate_low[208]$_DFFE_PP_ u_queue6.candidate_low[209]$_DFFE_PP_
    u_queue6.candidate_low[210]$_DFFE_PP_ u_queue6.candidate_low[211]$_DFFE_PP_
    u_queue6.candidate_low[212]$_DFFE_PP_ u_queue6.candidate_low[213]$_DFFE_PP_
    u_queue6.candidate_low[214]$_DFFE_PP_ u_queue6.candidate_low[215]$_DFFE_PP_
    u_queue6.candidate_low[216]$_DFFE_PP_ u_queue6.candidate_low[217]$_DFFE_PP_
    u_queue6.candidate_low[218]$_DFFE_PP_ u_queue6.candidate_low[219]$_DFFE_PP_
    u_queue6.candidate_low[220]$_DFFE_PP_ u_queue6.candidate_low[221]$_DFFE_PP_
    u_queue6.candidate_low[222]$_DFFE_PP_ u_queue6.candidate_low[223]$_DFFE_PP_
    u_queue6.candidate_low[224]$_DFFE_PP_ u_queue6.candidate_low[225]$_DFFE_PP_
    u_queue6.candidate_low[226]$_DFFE_PP_ u_queue6.candidate_low[227]$_DFFE_PP_
    u_queue6.candidate_low[228]$_DFFE_PP_ u_queue6.candidate_low[229]$_DFFE_PP_
    u_queue6.candidate_low[230]$_DFFE_PP_ u_queue6.candidate_low[231]$_DFFE_PP_
    u_queue6.candidate_low[232]$_DFFE_PP_ u_queue6.candidate_low[233]$_DFFE_PP_
    u_queue6.candidate_low[234]$_DFFE_PP_ u_queue6.candidate_low[235]$_DFFE_PP_
    u_queue6.candidate_low[236]$_DFFE_PP_ u_queue6.candidate_low[237]$_DFFE_PP_
    u_queue6.candidate_low[238]$_DFFE_PP_ u_queue6.candidate_low[239]$_DFFE_PP_
    u_queue6.candidate_low[240]$_DFFE_PP_ u_queue6.candidate_low[241]$_DFFE_PP_
    u_queue6.candidate_low[242]$_DFFE_PP_ u_queue6.candidate_low[243]$_DFFE_PP_
    u_queue6.candidate_low[244]$_DFFE_PP_ u_queue6.candidate_low[245]$_DFFE_PP_
    u_queue6.candidate_low[246]$_DFFE_PP_ u_queue6.candidate_low[247]$_DFFE_PP_
    u_queue6.candidate_low[248]$_DFFE_PP_ u_queue6.candidate_low[249]$_DFFE_PP_
    u_queue6.candidate_low[250]$_DFFE_PP_ u_queue6.candidate_low[251]$_DFFE_PP_
    u_queue6.candidate_low[252]$_DFFE_PP_ u_queue6.candidate_low[253]$_DFFE_PP_
    u_queue6.candidate_low[254]$_DFFE_PP_ u_queue6.candidate_low[255]$_DFFE_PP_
    u_queue6.candidate_tag[0]$_DFFE_PP_ u_queue6.candidate_tag[1]$_DFFE_PP_
    u_queue6.candidate_tag[2]$_DFFE_PP_ u_queue6.candidate_tag[3]$_DFFE_PP_
    u_queue6.candidate_tag[4]$_DFFE_PP_ u_queue6.candidate_tag[5]$_DFFE_PP_
    u_queue6.candidate_tag[6]$_DFFE_PP_ u_queue6.candidate_tag[7]$_DFFE_PP_
    u_queue6.candidate_tag[8]$_DFFE_PP_ u_queue6.candidate_valid$_DFFE_PP_
    u_queue7.candidate_desc[0]$_DFFE_PP_ u_queue7.candidate_desc[1]$_DFFE_PP_
    u_queue7.candidate_desc[2]$_DFFE_PP_ u_queue7.candidate_desc[3]$_DFFE_PP_
    u_queue7.candidate_desc[4]$_DFFE_PP_ u_queue7.candidate_desc[5]$_DFFE_PP_
    u_queue7.candidate_desc[6]$_DFFE_PP_ u_queue7.candidate_desc[7]$_DFFE_PP_
    u_queue7.candidate_desc[8]$_DFFE_PP_ u_queue7.candidate_desc[9]$_DFFE_PP_
    u_queue7.candidate_desc[10]$_DFFE_PP_ u_queue7.candidate_desc[11]$_DFFE_PP_
    u_queue7.candidate_desc[12]$_DFFE_PP_ u_queue7.candidate_desc[13]$_DFFE_PP_
    u_queue7.candidate_desc[14]$_DFFE_PP_ u_queue7.candidate_desc[15]$_DFFE_PP_
    u_queue7.candidate_desc[16]$_DFFE_PP_ u_queue7.candidate_desc[17]$_DFFE_PP_
    u_queue7.candidate_desc[18]$_DFFE_PP_ u_queue7.candidate_desc[19]$_DFFE_PP_
    u_queue7.candidate_desc[20]$_DFFE_PP_ u_queue7.candidate_desc[21]$_DFFE_PP_
    u_queue7.candidate_desc[22]$_DFFE_PP_ u_queue7.candidate_desc[23]$_DFFE_PP_
    u_queue7.candidate_desc[24]$_DFFE_PP_ u_queue7.candidate_desc[25]$_DFFE_PP_
    u_queue7.candidate_desc[26]$_DFFE_PP_ u_queue7.candidate_desc[27]$_DFFE_PP_
    u_queue7.candidate_desc[28]$_DFFE_PP_ u_queue7.candidate_desc[29]$_DFFE_PP_
    u_queue7.candidate_desc[30]$_DFFE_PP_ u_queue7.candidate_desc[31]$_DFFE_PP_
    u_queue7.candidate_desc[32]$_DFFE_PP_ u_queue7.candidate_desc[33]$_DFFE_PP_
    u_queue7.candidate_desc[34]$_DFFE_PP_ u_queue7.candidate_desc[35]$_DFFE_PP_
    u_queue7.candidate_desc[36]$_DFFE_PP_ u_queue7.candidate_desc[37]$_DFFE_PP_
    u_queue7.candidate_desc[38]$_DFFE_PP_ u_queue7.candidate_desc[39]$_DFFE_PP_
    u_queue7.candidate_desc[40]$_DFFE_PP_ u_queue7.candidate_desc[41]$_DFFE_PP_
    u_queue7.candidate_desc[42]$_DFFE_PP_ u_queue7.candidate_desc[43]$_DFFE_PP_
    u_queue7.candidate_desc[44]$_DFFE_PP_ u_queue7.candidate_desc[45]$_DFFE_PP_
    u_queue7.candidate_desc[46]$_DFFE_PP_ u_queue7.candidate_desc[47]$_DFFE_PP_
    u_queue7.candidate_desc[48]$_DFFE_PP_ u_queue7.candidate_desc[49]$_DFFE_PP_
    u_queue7.candidate_desc[50]$_DFFE_PP_ u_queue7.candidate_desc[51]$_DFFE_PP_
    u_queue7.candidate_desc[52]$_DFFE_PP_ u_queue7.candidate_desc[53]$_DFFE_PP_
    u_queue7.candidate_desc[54]$_DFFE_PP_ u_queue7.candidate_desc[55]$_DFFE_PP_
    u_queue7.candidate_desc[56]$_DFFE_PP_ u_queue7.candidate_desc[57]$_DFFE_PP_
    u_queue7.candidate_desc[58]$_DFFE_PP_ u_queue7.candidate_desc[59]$_DFFE_PP_
    u_queue7.candidate_desc[60]$_DFFE_PP_ u_queue7.candidate_desc[61]$_DFFE_PP_
    u_queue7.candidate_desc[62]$_DFFE_PP_ u_queue7.candidate_desc[63]$_DFFE_PP_
    u_queue7.candidate_high[0]$_DFFE_PP_ u_queue7.candidate_high[1]$_DFFE_PP_
    u_queue7.candidate_high[2]$_DFFE_PP_ u_queue7.candidate_high[3]$_DFFE_PP_
    u_queue7.candidate_high[4]$_DFFE_PP_ u_queue7.candidate_high[5]$_DFFE_PP_
    u_queue7.candidate_high[6]$_DFFE_PP_ u_queue7.candidate_high[7]$_DFFE_PP_
    u_queue7.candidate_high[8]$_DFFE_PP_ u_queue7.candidate_high[9]$_DFFE_PP_
    u_queue7.candidate_high[10]$_DFFE_PP_ u_queue7.candidate_high[11]$_DFFE_PP_
    u_queue7.candidate_high[12]$_DFFE_PP_ u_queue7.candidate_high[13]$_DFFE_PP_
    u_queue7.candidate_high[14]$_DFFE_PP_ u_queue7.candidate_high[15]$_DFFE_PP_
    u_queue7.candidate_high[16]$_DFFE_PP_ u_queue7.candidate_high[17]$_DFFE_PP_
    u_queue7.candidate_high[18]$_DFFE_PP_ u_queue7.candidate_high[19]$_DFFE_PP_
    u_queue7.candidate_high[20]$_DFFE_PP_ u_queue7.candidate_high[21]$_DFFE_PP_
    u_queue7.candidate_high[22]$_DFFE_PP_ u_queue7.candidate_high[23]$_DFFE_PP_
    u_queue7.candidate_high[24]$_DFFE_PP_ u_queue7.candidate_high[25]$_DFFE_PP_
    u_queue7.candidate_high[26]$_DFFE_PP_ u_queue7.candidate_high[27]$_DFFE_PP_
    u_queue7.candidate_high[28]$_DFFE_PP_ u_queue7.candidate_high[29]$_DFFE_PP_
    u_queue7.candidate_high[30]$_DFFE_PP_ u_queue7.candidate_high[31]$_DFFE_PP_
    u_queue7.candidate_high[32]$_DFFE_PP_ u_queue7.candidate_high[33]$_DFFE_PP_
    u_queue7.candidate_high[34]$_DFFE_PP_ u_queue7.candidate_high[35]$_DFFE_PP_
    u_queue7.candidate_high[36]$_DFFE_PP_ u_queue7.candidate_high[37]$_DFFE_PP_
    u_queue7.candidate_high[38]$_DFFE_PP_ u_queue7.candidate_high[39]$_DFFE_PP_
    u_queue7.candidate_high[40]$_DFFE_PP_ u_queue7.candidate_high[41]$_DFFE_PP_
    u_queue7.candidate_high[42]$_DFFE_PP_ u_queue7.candidate_high[43]$_DFFE_PP_
    u_queue7.candidate_high[44]$_DFFE_PP_ u_queue7.candidate_high[45]$_DFFE_PP_
    u_queue7.candidate_high[46]$_DFFE_PP_ u_queue7.candidate_high[47]$_DFFE_PP_
    u_queue7.candidate_high[48]$_DFFE_PP_ u_queue7.candidate_high[49]$_DFFE_PP_
    u_queue7.candidate_high[50]$_DFFE_PP_ u_queue7.candidate_high[51]$_DFFE_PP_
    u_queue7.candidate_high[52]$_DFFE_PP_ u_queue7.candidate_high[53]$_DFFE_PP_
    u_queue7.candidate_high[54]$_DFFE_PP_ u_queue7.candidate_high[55]$_DFFE_PP_
    u_queue7.candidate_high[56]$_DFFE_PP_ u_queue7.candidate_high[57]$_DFFE_PP_
    u_queue7.candidate_high[58]$_DFFE_PP_ u_queue7.candidate_high[59]$_DFFE_PP_
    u_queue7.candidate_high[60]$_DFFE_PP_ u_queue7.candidate_high[61]$_DFFE_PP_
    u_queue7.candidate_high[62]$_DFFE_PP_ u_queue7.candidate_high[63]$_DFFE_PP_
    u_queue7.candidate_high[64]$_DFFE_PP_ u_queue7.candidate_high[65]$_DFFE_PP_
    u_queue7.candidate_high[66]$_DFFE_PP_ u_queue7.candidate_high[67]$_DFFE_PP_
    u_queue7.candidate_high[68]$_DFFE_PP_ u_queue7.candidate_high[69]$_DFFE_PP_
    u_queue7.candidate_high[70]$_DFFE_PP_ u_queue7.candidate_high[71]$_DFFE_PP_
    u_queue7.candidate_high[72]$_DFFE_PP_ u_queue7.candidate_high[73]$_DFFE_PP_
    u_queue7.candidate_high[74]$_DFFE_PP_ u_queue7.candidate_high[75]$_DFFE_PP_
    u_queue7.candidate_high[76]$_DFFE_PP_ u_queue7.candidate_high[77]$_DFFE_PP_
    u_queue7.candidate_high[78]$_DFFE_PP_ u_queue7.candidate_high[79]$_DFFE_PP_
    u_queue7.candidate_high[80]$_DFFE_PP_ u_queue7.candidate_high[81]$_DFFE_PP_
    u_queue7.candidate_high[82]$_DFFE_PP_ u_queue7.candidate_high[83]$_DFFE_PP_
    u_queue7.candidate_high[84]$_DFFE_PP_ u_queue7.candidate_high[85]$_DFFE_PP_
    u_queue7.candidate_high[86]$_DFFE_PP_ u_queue7.candidate_high[87]$_DFFE_PP_
    u_queue7.candidate_high[88]$_DFFE_PP_ u_queue7.candidate_high[89]$_DFFE_PP_
    u_queue7.candidate_high[90]$_DFFE_PP_ u_queue7.candidate_high[91]$_DFFE_PP_
    u_queue7.candidate_high[92]$_DFFE_PP_ u_queue7.candidate_high[93]$_DFFE_PP_
    u_queue7.candidate_high[94]$_DFFE_PP_ u_queue7.candidate_high[95]$_DFFE_PP_
    u_queue7.candidate_high[96]$_DFFE_PP_ u_queue7.candidate_high[97]$_DFFE_PP_
    u_queue7.candidate_high[98]$_DFFE_PP_ u_queue7.candidate_high[99]$_DFFE_PP_
    u_queue7.candidate_high[100]$_DFFE_PP_ u_queue7.candidate_high[101]$_DFFE_PP_
    u_queue7.candidate_high[102]$_DFFE_PP_ u_queue7.candidate_high[103]$_DFFE_PP_
    u_queue7.candidate_high[104]$_DFFE_PP_ u_queue7.candidate_high[105]$_DFFE_PP_
    u_queue7.candidate_high[106]$_DFFE_PP_ u_queue7.candidate_high[107]$_DFFE_PP_
    u_queue7.candidate_high[108]$_DFFE_PP_ u_queue7.candidate_high[109]$_DFFE_PP_
    u_queue7.candidate_high[110]$_DFFE_PP_ u_queue7.candidate_high[111]$_DFFE_PP_
    u_queue7.candidate_high[112]$_DFFE_PP_ u_queue7.candidate_high[113]$_DFFE_PP_
    u_queue7.candidate_high[114]$_DFFE_PP_ u_queue7.candidate_high[115]$_DFFE_PP_
    u_queue7.candidate_high[116]$_DFFE_PP_ u_queue7.candidate_high[117]$_DFFE_PP_
    u_queue7.candidate_high[118]$_DFFE_PP_ u_queue7.candidate_high[119]$_DFFE_PP_
    u_queue7.candidate_high[120]$_DFFE_PP_ u_queue7.candidate_high[121]$_DFFE_PP_
    u_queue7.candidate_high[122]$_DFFE_PP_ u_queue7.candidate_high[123]$_DFFE_PP_
    u_queue7.candidate_high[124]$_DFFE_PP_ u_queue7.candidate_high[125]$_DFFE_PP_
    u_queue7.candidate_high[126]$_DFFE_PP_ u_queue7.candidate_high[127]$_DFFE_PP_
    u_queue7.candidate_high[128]$_DFFE_PP_ u_queue7.candidate_high[129]$_DFFE_PP_
    u_queue7.candidate_high[130]$_DFFE_PP_ u_queue7.candidate_high[131]$_DFFE_PP_
    u_queue7.candidate_high[132]$_DFFE_PP_ u_queue7.candidate_high[133]$_DFFE_PP_
    u_queue7.candidate_high[134]$_DFFE_PP_ u_queue7.candidate_high[135]$_DFFE_PP_
    u_queue7.candidate_high[136]$_DFFE_PP_ u_queue7.candidate_high[137]$_DFFE_PP_
    u_queue7.candidate_high[138]$_DFFE_PP_ u_queue7.candidate_high[139]$_DFFE_PP_
    u_queue7.candidate_high[140]$_DFFE_PP_ u_queue7.candidate_high[141]$_DFFE_PP_
    u_queue7.candidate_high[142]$_DFFE_PP_ u_queue7.candidate_high[143]$_DFFE_PP_
    u_queue7.candidate_high[144]$_DFFE_PP_ u_queue7.candidate_high[145]$_DFFE_PP_
    u_queue7.candidate_high[146]$_DFFE_PP_ u_queue7.candidate_high[147]$_DFFE_PP_
    u_queue7.candidate_high[148]$_DFFE_PP_ u_queue7.candidate_high[149]$_DFFE_PP_
    u_queue7.candidate_high[150]$_DFFE_PP_ u_queue7.candidate_high[151]$_DFFE_PP_
    u_queue7.candidate_high[152]$_DFFE_PP_ u_queue7.candidate_high[153]$_DFFE_PP_
    u_queue7.candidate_high[154]$_DFFE_PP_ u_queue7.candidate_high[155]$_DFFE_PP_
    u_queue7.candidate_high[156]$_DFFE_PP_ u_queue7.candidate_high[157]$_DFFE_PP_
    u_queue7.candidate_high[158]$_DFFE_PP_ u_queue7.candidate_high[159]$_DFFE_PP_
    u_queue7.candidate_high[160]$_DFFE_PP_ u_queue7.candidate_high[161]$_DFFE_PP_
    u_queue7.candidate_high[162]$_DFFE_PP_ u_queue7.candidate_high[163]$_DFFE_PP_
    u_queue7.candidate_high[164]$_DFFE_PP_ u_queue7.candidate_high[165]$_DFFE_PP_
    u_queue7.candidate_high[166]$_DFFE_PP_ u_queue7.candidate_high[167]$_DFFE_PP_
    u_queue7.candidate_high[168]$_DFFE_PP_ u_queue7.candidate_high[169]$_DFFE_PP_
    u_queue7.candidate_high[170]$_DFFE_PP_ u_queue7.candidate_high[171]$_DFFE_PP_
    u_queue7.candidate_high[172]$_DFFE_PP_ u_queue7.candidate_high[173]$_DFFE_PP_
    u_queue7.candidate_high[174]$_DFFE_PP_ u_queue7.candidate_high[175]$_DFFE_PP_
    u_queue7.candidate_high[176]$_DFFE_PP_ u_queue7.candidate_high[177]$_DFFE_PP_
    u_queue7.candidate_high[178]$_DFFE_PP_ u_queue7.candidate_high[179]$_DFFE_PP_
    u_queue7.candidate_high[180]$_DFFE_PP_ u_queue7.candidate_high[181]$_DFFE_PP_
    u_queue7.candidate_high[182]$_DFFE_PP_ u_queue7.candidate_high[183]$_DFFE_PP_
    u_queue7.candidate_high[184]$_DFFE_PP_ u_queue7.candidate_high[185]$_DFFE_PP_
    u_queue7.candidate_high[186]$_DFFE_PP_ u_queue7.candidate_high[187]$_DFFE_PP_
    u_queue7.candidate_high[188]$_DFFE_PP_ u_queue7.candidate_high[189]$_DFFE_PP_
    u_queue7.candidate_high[190]$_DFFE_PP_ u_queue7.candidate_high[191]$_DFFE_PP_
    u_queue7.candidate_high[192]$_DFFE_PP_ u_queue7.candidate_high[193]$_DFFE_PP_
    u_queue7.candidate_high[194]$_DFFE_PP_ u_queue7.candidate_high[195]$_DFFE_PP_
    u_queue7.candidate_high[196]$_DFFE_PP_ u_queue7.candidate_high[197]$_DFFE_PP_
    u_queue7.candidate_high[198]$_DFFE_PP_ u_queue7.candidate_high[199]$_DFFE_PP_
    u_queue7.candidate_high[200]$_DFFE_PP_ u_queue7.candidate_high[201]$_DFFE_PP_
    u_queue7.candidate_high[202]$_DFFE_PP_ u_queue7.candidate_high[203]$_DFFE_PP_
    u_queue7.candidate_high[204]$_DFFE_PP_ u_queue7.candidate_high[205]$_DFFE_PP_
    u_queue7.candidate_high[206]$_DFFE_PP_ u_queue7.candidate_high[207]$_DFFE_PP_
    u_queue7.candidate_high[208]$_DFFE_PP_ u_queue7.candidate_high[209]$_DFFE_PP_
    u_queue7.candidate_high[210]$_DFFE_PP_ u_queue7.candidate_high[211]$_DFFE_PP_
    u_queue7.candidate_high[212]$_DFFE_PP_ u_queue7.candidate_high[213]$_DFFE_PP_
    u_queue7.candidate_high[214]$_DFFE_PP_ u_queue7.candidate_high[215]$_DFFE_PP_
    u_queue7.candidate_high[216]$_DFFE_PP_ u_queue7.candidate_high[217]$_DFFE_PP_
    u_queue7.candidate_high[218]$_DFFE_PP_ u_queue7.candidate_high[219]$_DFFE_PP_
    u_queue7.candidate_high[220]$_DFFE_PP_ u_queue7.candidate_high[221]$_DFFE_PP_
    u_queue7.candidate_high[222]$_DFFE_PP_ u_queue7.candidate_high[223]$_DFFE_PP_
    u_queue7.candidate_high[224]$_DFFE_PP_ u_queue7.candidate_high[225]$_DFFE_PP_
    u_queue7.candidate_high[226]$_DFFE_PP_ u_queue7.candidate_high[227]$_DFFE_PP_
    u_queue7.candidate_high[228]$_DFFE_PP_ u_queue7.candidate_high[229]$_DFFE_PP_
    u_queue7.candidate_high[230]$_DFFE_PP_ u_queue7.candidate_high[231]$_DFFE_PP_
    u_queue7.candidate_high[232]$_DFFE_PP_ u_queue7.candidate_high[233]$_DFFE_PP_
    u_queue7.candidate_high[234]$_DFFE_PP_ u_queue7.candidate_high[235]$_DFFE_PP_
    u_queue7.candidate_high[236]$_DFFE_PP_ u_queue7.candidate_high[237]$_DFFE_PP_
    u_queue7.candidate_high[238]$_DFFE_PP_ u_queue7.candidate_high[239]$_DFFE_PP_
    u_queue7.candidate_high[240]$_DFFE_PP_ u_queue7.candidate_high[241]$_DFFE_PP_
    u_queue7.candidate_high[242]$_DFFE_PP_ u_queue7.candidate_high[243]$_DFFE_PP_
    u_queue7.candidate_high[244]$_DFFE_PP_ u_queue7.candidate_high[245]$_DFFE_PP_
    u_queue7.candidate_high[246]$_DFFE_PP_ u_queue7.candidate_high[247]$_DFFE_PP_
    u_queue7.candidate_high[248]$_DFFE_PP_ u_queue7.candidate_high[249]$_DFFE_PP_
    u_queue7.candidate_high[250]$_DFFE_PP_ u_queue7.candidate_high[251]$_DFFE_PP_
    u_queue7.candidate_high[252]$_DFFE_PP_ u_queue7.candidate_high[253]$_DFFE_PP_
    u_queue7.candidate_high[254]$_DFFE_PP_ u_queue7.candidate_high[255]$_DFFE_PP_
    u_queue7.candidate_low[0]$_DFFE_PP_ u_queue7.candidate_low[1]$_DFFE_PP_
    u_queue7.candidate_low[2]$_DFFE_PP_ u_queue7.candidate_low[3]$_DFFE_PP_
    u_queue7.candidate_low[4]$_DFFE_PP_ u_queue7.candidate_low[5]$_DFFE_PP_
    u_queue7.candidate_low[6]$_DFFE_PP_ u_queue7.candidate_low[7]$_DFFE_PP_
    u_queue7.candidate_low[8]$_DFFE_PP_ u_queue7.candidate_low[9]$_DFFE_PP_
    u_queue7.candidate_low[10]$_DFFE_PP_ u_queue7.candidate_low[11]$_DFFE_PP_
    u_queue7.candidate_low[12]$_DFFE_PP_ u_queue7.candidate_low[13]$_DFFE_PP_
    u_queue7.candidate_low[14]$_DFFE_PP_ u_queue7.candidate_low[15]$_DFFE_PP_
    u_queue7.candidate_low[16]$_DFFE_PP_ u_queue7.candidate_low[17]$_DFFE_PP_
    u_queue7.candidate_low[18]$_DFFE_PP_ u_queue7.candidate_low[19]$_DFFE_PP_
    u_queue7.candidate_low[20]$_DFFE_PP_ u_queue7.candidate_low[21]$_DFFE_PP_
    u_queue7.candidate_low[22]$_DFFE_PP_ u_queue7.candidate_low[23]$_DFFE_PP_
    u_queue7.candidate_low[24]$_DFFE_PP_ u_queue7.candidate_low[25]$_DFFE_PP_
    u_queue7.candidate_low[26]$_DFFE_PP_ u_queue7.candidate_low[27]$_DFFE_PP_
    u_queue7.candidate_low[28]$_DFFE_PP_ u_queue7.candidate_low[29]$_DFFE_PP_
    u_queue7.candidate_low[30]$_DFFE_PP_ u_queue7.candidate_low[31]$_DFFE_PP_
    u_queue7.candidate_low[32]$_DFFE_PP_ u_queue7.candidate_low[33]$_DFFE_PP_
    u_queue7.candidate_low[34]$_DFFE_PP_ u_queue7.candidate_low[35]$_DFFE_PP_
    u_queue7.candidate_low[36]$_DFFE_PP_ u_queue7.candidate_low[37]$_DFFE_PP_
    u_queue7.candidate_low[38]$_DFFE_PP_ u_queue7.candidate_low[39]$_DFFE_PP_
    u_queue7.candidate_low[40]$_DFFE_PP_ u_queue7.candidate_low[41]$_DFFE_PP_
    u_queue7.candidate_low[42]$_DFFE_PP_ u_queue7.candidate_low[43]$_DFFE_PP_
    u_queue7.candidate_low[44]$_DFFE_PP_ u_queue7.candidate_low[45]$_DFFE_PP_
    u_queue7.candidate_low[46]$_DFFE_PP_ u_queue7.candidate_low[47]$_DFFE_PP_
    u_queue7.candidate_low[48]$_DFFE_PP_ u_queue7.candidate_low[49]$_DFFE_PP_
    u_queue7.candidate_low[50]$_DFFE_PP_ u_queue7.candidate_low[51]$_DFFE_PP_
    u_queue7.candidate_low[52]$_DFFE_PP_ u_queue7.candidate_low[53]$_DFFE_PP_
    u_queue7.candidate_low[54]$_DFFE_PP_ u_queue7.candidate_low[55]$_DFFE_PP_
    u_queue7.candidate_low[56]$_DFFE_PP_ u_queue7.candidate_low[57]$_DFFE_PP_
    u_queue7.candidate_low[58]$_DFFE_PP_ u_queue7.candidate_low[59]$_DFFE_PP_
    u_queue7.candidate_low[60]$_DFFE_PP_ u_queue7.candidate_low[61]$_DFFE_PP_
    u_queue7.candidate_low[62]$_DFFE_PP_ u_queue7.candidate_low[63]$_DFFE_PP_
    u_queue7.candidate_low[64]$_DFFE_PP_ u_queue7.candidate_low[65]$_DFFE_PP_
    u_queue7.candidate_low[66]$_DFFE_PP_ u_queue7.candidate_low[67]$_DFFE_PP_
    u_queue7.candidate_low[68]$_DFFE_PP_ u_queue7.candidate_low[69]$_DFFE_PP_
    u_queue7.candidate_low[70]$_DFFE_PP_ u_queue7.candidate_low[71]$_DFFE_PP_
    u_queue7.candidate_low[72]$_DFFE_PP_ u_queue7.candidate_low[73]$_DFFE_PP_
    u_queue7.candidate_low[74]$_DFFE_PP_ u_queue7.candidate_low[75]$_DFFE_PP_
    u_queue7.candidate_low[76]$_DFFE_PP_ u_queue7.candidate_low[77]$_DFFE_PP_
    u_queue7.candidate_low[78]$_DFFE_PP_ u_queue7.candidate_low[79]$_DFFE_PP_
    u_queue7.candidate_low[80]$_DFFE_PP_ u_queue7.candidate_low[81]$_DFFE_PP_
    u_queue7.candidate_low[82]$_DFFE_PP_ u_queue7.candidate_low[83]$_DFFE_PP_
    u_queue7.candidate_low[84]$_DFFE_PP_ u_queue7.candidate_low[85]$_DFFE_PP_
    u_queue7.candidate_low[86]$_DFFE_PP_ u_queue7.candidate_low[87]$_DFFE_PP_
    u_queue7.candidate_low[88]$_DFFE_PP_ u_queue7.candidate_low[89]$_DFFE_PP_
    u_queue7.candidate_low[90]$_DFFE_PP_ u_queue7.candidate_low[91]$_DFFE_PP_
    u_queue7.candidate_low[92]$_DFFE_PP_ u_queue7.candidate_low[93]$_DFFE_PP_
    u_queue7.candidate_low[94]$_DFFE_PP_ u_queue7.candidate_low[95]$_DFFE_PP_
    u_queue7.candidate_low[96]$_DFFE_PP_ u_queue7.candidate_low[97]$_DFFE_PP_
    u_queue7.candidate_low[98]$_DFFE_PP_ u_queue7.candidate_low[99]$_DFFE_PP_
    u_queue7.candidate_low[100]$_DFFE_PP_ u_queue7.candidate_low[101]$_DFFE_PP_
    u_queue7.candidate_low[102]$_DFFE_PP_ u_queue7.candidate_low[103]$_DFFE_PP_
    u_queue7.candidate_low[104]$_DFFE_PP_ u_queue7.candidate_low[105]$_DFFE_PP_
    u_queue7.candidate_low[106]$_DFFE_PP_ u_queue7.candidate_low[107]$_DFFE_PP_
    u_queue7.candidate_low[108]$_DFFE_PP_ u_queue7.candidate_low[109]$_DFFE_PP_
    u_queue7.candidate_low[110]$_DFFE_PP_ u_queue7.candidate_low[111]$_DFFE_PP_
    u_queue7.candidate_low[112]$_DFFE_PP_ u_queue7.candidate_low[113]$_DFFE_PP_
    u_queue7.candidate_low[114]$_DFFE_PP_ u_queue7.candidate_low[115]$_DFFE_PP_
    u_queue7.candidate_low[116]$_DFFE_PP_ u_queue7.candidate_low[117]$_DFFE_PP_
    u_queue7.candidate_low[118]$_DFFE_PP_ u_queue7.candidate_low[119]$_DFFE_PP_
    u_queue7.candidate_low[120]$_DFFE_PP_ u_queue7.candidate_low[121]$_DFFE_PP_
    u_queue7.candidate_low[122]$_DFFE_PP_ u_queue7.candidate_low[123]$_DFFE_PP_
    u_queue7.candidate_low[124]$_DFFE_PP_ u_queue7.candidate_low[125]$_DFFE_PP_
    u_queue7.candidate_low[126]$_DFFE_PP_ u_queue7.candidate_low[127]$_DFFE_PP_
    u_queue7.candidate_low[128]$_DFFE_PP_ u_queue7.candidate_low[129]$_DFFE_PP_
    u_queue7.candidate_low[130]$_DFFE_PP_ u_queue7.candidate_low[131]$_DFFE_PP_
    u_queue7.candidate_low[132]$_DFFE_PP_ u_queue7.candidate_low[133]$_DFFE_PP_
    u_queue7.candidate_low[134]$_DFFE_PP_ u_queue7.candidate_low[135]$_DFFE_PP_
    u_queue7.candidate_low[136]$_DFFE_PP_ u_queue7.candidate_low[137]$_DFFE_PP_
    u_queue7.candidate_low[138]$_DFFE_PP_ u_queue7.candidate_low[139]$_DFFE_PP_
    u_queue7.candidate_low[140]$_DFFE_PP_ u_queue7.candidate_low[141]$_DFFE_PP_
    u_queue7.candidate_low[142]$_DFFE_PP_ u_queue7.candidate_low[143]$_DFFE_PP_
    u_queue7.candidate_low[144]$_DFFE_PP_ u_queue7.candidate_low[145]$_DFFE_PP_
    u_queue7.candidate_low[146]$_DFFE_PP_ u_queue7.candidate_low[147]$_DFFE_PP_
    u_queue7.candidate_low[148]$_DFFE_PP_ u_queue7.candidate_low[149]$_DFFE_PP_
    u_queue7.candidate_low[150]$_DFFE_PP_ u_queue7.candidate_low[151]$_DFFE_PP_
    u_queue7.candidate_low[152]$_DFFE_PP_ u_queue7.candidate_low[153]$_DFFE_PP_
    u_queue7.candidate_low[154]$_DFFE_PP_ u_queue7.candidate_low[155]$_DFFE_PP_
    u_queue7.candidate_low[156]$_DFFE_PP_ u_queue7.candidate_low[157]$_DFFE_PP_
    u_queue7.candidate_low[158]$_DFFE_PP_ u_queue7.candidate_low[159]$_DFFE_PP_
    u_queue7.candidate_low[160]$_DFFE_PP_ u_queue7.candidate_low[161]$_DFFE_PP_
    u_queue7.candidate_low[162]$_DFFE_PP_ u_queue7.candidate_low[163]$_DFFE_PP_
    u_queue7.candidate_low[164]$_DFFE_PP_ u_queue7.candidate_low[165]$_DFFE_PP_
    u_queue7.candidate_low[166]$_DFFE_PP_ u_queue7.candidate_low[167]$_DFFE_PP_
    u_queue7.candidate_low[168]$_DFFE_PP_ u_queue7.candidate_low[169]$_DFFE_PP_
    u_queue7.candidate_low[170]$_DFFE_PP_ u_queue7.candidate_low[171]$_DFFE_PP_
    u_queue7.candidate_low[172]$_DFFE_PP_ u_queue7.candidate_low[173]$_DFFE_PP_
    u_queue7.candidate_low[174]$_DFFE_PP_ u_queue7.candidate_low[175]$_DFFE_PP_
    u_queue7.candidate_low[176]$_DFFE_PP_ u_queue7.candidate_low[177]$_DFFE_PP_
    u_queue7.candidate_low[178]$_DFFE_PP_ u_queue7.candidate_low[179]$_DFFE_PP_
    u_queue7.candidate_low[180]$_DFFE_PP_ u_queue7.candidate_low[181]$_DFFE_PP_
    u_queue7.candidate_low[182]$_DFFE_PP_ u_queue7.candidate_low[183]$_DFFE_PP_
    u_queue7.candidate_low[184]$_DFFE_PP_ u_queue7.candidate_low[185]$_DFFE_PP_
    u_queue7.candidate_low[186]$_DFFE_PP_ u_queue7.candidate_low[187]$_DFFE_PP_
    u_queue7.candidate_low[188]$_DFFE_PP_ u_queue7.candidate_low[189]$_DFFE_PP_
    u_queue7.candidate_low[190]$_DFFE_PP_ u_queue7.candidate_low[191]$_DFFE_PP_
    u_queue7.candidate_low[192]$_DFFE_PP_ u_queue7.candidate_low[193]$_DFFE_PP_
    u_queue7.candidate_low[194]$_DFFE_PP_ u_queue7.candidate_low[195]$_DFFE_PP_
    u_queue7.candidate_low[196]$_DFFE_PP_ u_queue7.candidate_low[197]$_DFFE_PP_
    u_queue7.candidate_low[198]$_DFFE_PP_ u_queue7.candidate_low[199]$_DFFE_PP_
    u_queue7.candidate_low[200]$_DFFE_PP_ u_queue7.candidate_low[201]$_DFFE_PP_
    u_queue7.candidate_low[202]$_DFFE_PP_ u_queue7.candidate_low[203]$_DFFE_PP_
    u_queue7.candidate_low[204]$_DFFE_PP_ u_queue7.candidate_low[205]$_DFFE_PP_
    u_queue7.candidate_low[206]$_DFFE_PP_ u_queue7.candidate_low[207]$_DFFE_PP_
    u_queue7.candidate_low[208]$_DFFE_PP_ u_queue7.candidate_low[209]$_DFFE_PP_
    u_queue7.candidate_low[210]$_DFFE_PP_ u_queue7.candidate_low[211]$_DFFE_PP_
    u_queue7.candidate_low[212]$_DFFE_PP_ u_queue7.candidate_low[213]$_DFFE_PP_
    u_queue7.candidate_low[214]$_DFFE_PP_ u_queue7.candidate_low[215]$_DFFE_PP_
    u_queue7.candidate_low[216]$_DFFE_PP_ u_queue7.candidate_low[217]$_DFFE_PP_
    u_queue7.candidate_low[218]$_DFFE_PP_ u_queue7.candidate_low[219]$_DFFE_PP_
    u_queue7.candidate_low[220]$_DFFE_PP_ u_queue7.candidate_low[221]$_DFFE_PP_
    u_queue7.candidate_low[222]$_DFFE_PP_ u_queue7.candidate_low[223]$_DFFE_PP_
    u_queue7.candidate_low[224]$_DFFE_PP_ u_queue7.candidate_low[225]$_DFFE_PP_
    u_queue7.candidate_low[226]$_DFFE_PP_ u_queue7.candidate_low[227]$_DFFE_PP_
    u_queue7.candidate_low[228]$_DFFE_PP_ u_queue7.candidate_low[229]$_DFFE_PP_
    u_queue7.candidate_low[230]$_DFFE_PP_ u_queue7.candidate_low[231]$_DFFE_PP_
    u_queue7.candidate_low[232]$_DFFE_PP_ u_queue7.candidate_low[233]$_DFFE_PP_
    u_queue7.candidate_low[234]$_DFFE_PP_ u_queue7.candidate_low[235]$_DFFE_PP_
    u_queue7.candidate_low[236]$_DFFE_PP_ u_queue7.candidate_low[237]$_DFFE_PP_
    u_queue7.candidate_low[238]$_DFFE_PP_ u_queue7.candidate_low[239]$_DFFE_PP_
    u_queue7.candidate_low[240]$_DFFE_PP_ u_queue7.candidate_low[241]$_DFFE_PP_
    u_queue7.candidate_low[242]$_DFFE_PP_ u_queue7.candidate_low[243]$_DFFE_PP_
    u_queue7.candidate_low[244]$_DFFE_PP_ u_queue7.candidate_low[245]$_DFFE_PP_
    u_queue7.candidate_low[246]$_DFFE_PP_ u_queue7.candidate_low[247]$_DFFE_PP_
    u_queue7.candidate_low[248]$_DFFE_PP_ u_queue7.candidate_low[249]$_DFFE_PP_
    u_queue7.candidate_low[250]$_DFFE_PP_ u_queue7.candidate_low[251]$_DFFE_PP_
    u_queue7.candidate_low[252]$_DFFE_PP_ u_queue7.candidate_low[253]$_DFFE_PP_
    u_queue7.candidate_low[254]$_DFFE_PP_ u_queue7.candidate_low[255]$_DFFE_PP_
    u_queue7.candidate_tag[0]$_DFFE_PP_ u_queue7.candidate_tag[1]$_DFFE_PP_
    u_queue7.candidate_tag[2]$_DFFE_PP_ u_queue7.candidate_tag[3]$_DFFE_PP_
    u_queue7.candidate_tag[4]$_DFFE_PP_ u_queue7.candidate_tag[5]$_DFFE_PP_
    u_queue7.candidate_tag[6]$_DFFE_PP_ u_queue7.candidate_tag[7]$_DFFE_PP_
    u_queue7.candidate_tag[8]$_DFFE_PP_ u_queue7.candidate_valid$_DFFE_PP_}] -to [get_clocks {clk_qtr}]

# DIVIDER PHASE AND TEST
# Chains 0 to 7 start and end on clk_core flops of the partitions. The top's own chains 8 to 15 start
# and end on clk_half flops, because nearly all of the top's scan flops run on the divided clocks.
set_output_delay -clock clk_core -reference_pin [get_pins {u_clock_gen.phase_half$_DFF_P_/CLK}] -max 256 [get_ports {phase_half phase_qtr scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_clock_gen.phase_half$_DFF_P_/CLK}] -min 0 [get_ports {phase_half phase_qtr scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_clock_gen.phase_half$_DFF_P_/CLK}] -max 256 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] test_mode}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_clock_gen.phase_half$_DFF_P_/CLK}] -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] test_mode}]
set_output_delay -clock clk_half -reference_pin [get_pins {u_queue6.desc_capture[6]$_DFF_P_/CLK}] -max 512 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15]}]
set_output_delay -clock clk_half -reference_pin [get_pins {u_queue6.desc_capture[6]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15]}]

# The top's chains start on falling-edge clk_half registers, the SRAM input registers that lead them,
# so their scan inputs count from the falling edge.
set_input_delay -clock clk_half -reference_pin [get_pins {u_queue6.desc_capture[6]$_DFF_P_/CLK}] -clock_fall -max 512 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15]}]
set_input_delay -clock clk_half -reference_pin [get_pins {u_queue6.desc_capture[6]$_DFF_P_/CLK}] -clock_fall -min 0 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15]}]

# The scan ports carry data only in shift. Here scan_en is held at 0: every scan flop then takes its
# functional input, and each chain's last gate holds scan_out at 0. In the RTL, scan_in has no load and
# scan_out is tied to 0 (the chains are stitched in the layout), and the equivalence check of each
# level, which holds scan_en at 0, proves the netlist equal to it (make cta_port-equivalence,
# cta_top-equivalence), so no value on scan_in reaches a register or an output in this mode. Flat
# timing blocks these paths through scan_en; the partitions' views keep them whatever scan_en is, and
# timed by the functional budgets they failed at the partitions' scan_in (whole run t06). Their setup
# is therefore timed in the shift mode alone; their hold stays timed here.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# RESETS
# rst_n enters only the core reset synchronizer of cta_clock_gen, which runs with the dividers on an
# early tap of the clk_core tree (flow/cta_top/route/clock_gen_detach.tcl), so its budget counts from
# the clk_core pin edge and not from the mean arrival at the registers.
set_input_delay -clock clk_core -max 256 [get_ports {rst_n}]
set_input_delay -clock clk_core -min 0 [get_ports {rst_n}]
set_input_delay -clock clk_rx0 -max 256 [get_ports {rst_rx0_n}]
set_input_delay -clock clk_rx0 -min 0 [get_ports {rst_rx0_n}]
set_input_delay -clock clk_rx1 -max 256 [get_ports {rst_rx1_n}]
set_input_delay -clock clk_rx1 -min 0 [get_ports {rst_rx1_n}]
set_input_delay -clock clk_rx2 -max 256 [get_ports {rst_rx2_n}]
set_input_delay -clock clk_rx2 -min 0 [get_ports {rst_rx2_n}]
set_input_delay -clock clk_rx3 -max 256 [get_ports {rst_rx3_n}]
set_input_delay -clock clk_rx3 -min 0 [get_ports {rst_rx3_n}]
set_input_delay -clock clk_rx4 -max 256 [get_ports {rst_rx4_n}]
set_input_delay -clock clk_rx4 -min 0 [get_ports {rst_rx4_n}]
set_input_delay -clock clk_rx5 -max 256 [get_ports {rst_rx5_n}]
set_input_delay -clock clk_rx5 -min 0 [get_ports {rst_rx5_n}]
set_input_delay -clock clk_rx6 -max 256 [get_ports {rst_rx6_n}]
set_input_delay -clock clk_rx6 -min 0 [get_ports {rst_rx6_n}]
set_input_delay -clock clk_rx7 -max 256 [get_ports {rst_rx7_n}]
set_input_delay -clock clk_rx7 -min 0 [get_ports {rst_rx7_n}]

# The resets assert asynchronously and are released through a synchronizer in every domain they reach,
# so their release is not held to a hold check. The bound keeps both clock latencies, because the input
# delay counts from the mean register clock arrival; it then holds budget and wire to one core cycle.
set_max_delay 640 -from [get_ports {rst_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_rx4_n rst_rx5_n rst_rx6_n
    rst_rx7_n}]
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

# PHY CROSSINGS
# The port reset from cta_clock_gen is released on clk_core and enters each partition's clk_rx reset
# synchronizer, which retimes it. Its wire is bounded to a core cycle, and its release is not held to
# a hold check against the asynchronous PHY clocks.
set_max_delay -ignore_clock_latency 640 -from [get_clocks {clk_core}] -to [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_rx4 clk_rx5 clk_rx6 clk_rx7}]
set_false_path -hold -from [get_clocks {clk_core}] -to [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_rx4 clk_rx5 clk_rx6 clk_rx7}]

# Written by make from constraints/cta_port.shift.sdc on build/cta_port_route/results/6_final.odb.
# Every budget that the committed file counts from the mean clock arrival counts here from the
# register nearest that mean at TT (-reference_pin), so this file serves the TT corner alone.
# As in the committed file the clocks are ideal, so a session on the routed database adds
# set_propagated_clock [all_clocks].
set_units -time ps -capacitance fF

# SHIFT CLOCK
# Every flop shifts on clk_core, through the test mux on the FIFO write side too.
create_clock -name clk_core -period 5000 [get_ports {clk_core}]
set_clock_uncertainty -setup 20 [get_clocks {clk_core}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core}]

# MODE
# Scan shift: the clk_rx test mux passes clk_core.
set_case_analysis 1 [get_ports {test_mode}]

# scan_en is static through shift. The tester changes it only with clk_core stopped and gives it 3 ns
# before the next clock edge, the bound to which the layout holds it (cta_port.layout.sdc).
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

# PORTS
# 40% of the shift cycle in and out.
set_input_delay -clock clk_core -reference_pin [get_pins {u_flit_aligner.g_entry[15].data[57]$_DFF_P_/CLK}] -max 2000 [get_ports {cfg_enable cfg_flit_256 phase_half phase_qtr phy_data[*] phy_valid qf_desc[*]
    qf_valid scan_in}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_flit_aligner.g_entry[15].data[57]$_DFF_P_/CLK}] -min 0 [get_ports {cfg_enable cfg_flit_256 phase_half phase_qtr phy_data[*] phy_valid qf_desc[*]
    qf_valid scan_in}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_flit_aligner.g_entry[15].data[57]$_DFF_P_/CLK}] -max 2000 [get_ports {crd_ack_seq[*] crd_data[*] crd_epoch[*] crd_init crd_io[*] crd_req[*] crd_retry
    crd_retry_seq[*] crd_rsp[*] crd_valid qw_data[*] qw_desc[*] qw_half qw_valid
    scan_out sts_crc_error sts_discard sts_retry}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_flit_aligner.g_entry[15].data[57]$_DFF_P_/CLK}] -min 0 [get_ports {crd_ack_seq[*] crd_data[*] crd_epoch[*] crd_init crd_io[*] crd_req[*] crd_retry
    crd_retry_seq[*] crd_rsp[*] crd_valid qw_data[*] qw_desc[*] qw_half qw_valid
    scan_out sts_crc_error sts_discard sts_retry}]

# clk_rx reaches nothing in this mode, but as an input it still gets a budget.
set_input_delay -clock clk_core -reference_pin [get_pins {u_flit_aligner.g_entry[15].data[57]$_DFF_P_/CLK}] -max 2000 [get_ports {clk_rx}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_flit_aligner.g_entry[15].data[57]$_DFF_P_/CLK}] -min 0 [get_ports {clk_rx}]

# RESETS
# The resets keep the functional budget, within the one core cycle that bounds them below.
set_input_delay -clock clk_core -reference_pin [get_pins {u_flit_aligner.g_entry[15].data[57]$_DFF_P_/CLK}] -max 256 [get_ports {rst_n rst_rx_n}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_flit_aligner.g_entry[15].data[57]$_DFF_P_/CLK}] -min 0 [get_ports {rst_n rst_rx_n}]

# Both resets assert asynchronously and are released through a synchronizer in each domain, so their
# release is not held to a hold check. The bound keeps both clock latencies, because the input delay
# counts from the mean register clock arrival; it then holds budget and wire to one core cycle.
set_max_delay 640 -from [get_ports {rst_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_n rst_rx_n}]

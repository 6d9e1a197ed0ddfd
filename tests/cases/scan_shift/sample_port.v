module sample_port (clk_core, clk_rx, test_mode, scan_en, rst_n, data_in, scan_in, scan_out, data_out);
  input clk_core;
  input clk_rx;
  input test_mode;
  input scan_en;
  input rst_n;
  input [1:0] data_in;
  input scan_in;
  output scan_out;
  output data_out;
  wire select_func;
  wire scan_out_gated;
  wire rx_clock;
  wire gated_clock;
  wire [3:0] clock_buffer;
  wire reset_sync;
  wire scan_in_buffered;
  wire low_q;
  wire a_q;
  wire a_q_inverted;
  wire b_q;
  wire c_q;
  wire d_q;
  wire a_d;
  wire b_d;
  wire c_d;
  wire d_d;
  TAPCELL_ASAP7_75t_R tap_0 ();
  INVx2_ASAP7_75t_R \u_rx_clock_mux.u_select_inverter  (
    .Y(select_func),
    .A(test_mode)
  );
  AO22x2_ASAP7_75t_R \u_rx_clock_mux.u_clock_gate_or  (
    .A1(clk_rx),
    .A2(select_func),
    .B1(clk_core),
    .B2(test_mode),
    .Y(rx_clock)
  );
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (
    .CLK(clk_core),
    .ENA(data_in[0]),
    .SE(scan_en),
    .GCLK(gated_clock)
  );
  BUFx2_ASAP7_75t_R clock_buffer_0 (.A(clk_core), .Y(clock_buffer[0]));
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clock_buffer[0]), .Y(clock_buffer[1]));
  BUFx4_ASAP7_75t_R clock_buffer_2 (.A(clock_buffer[1]), .Y(clock_buffer[2]));
  BUFx4_ASAP7_75t_R clock_buffer_3 (.A(clock_buffer[2]), .Y(clock_buffer[3]));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.first_stage$_DFF_PN0_  (
    .CLK(clk_core),
    .D(1'b1),
    .QN(reset_sync),
    .RESETN(rst_n),
    .SETN(1'b1)
  );
  BUFx2_ASAP7_75t_L scan_in_buffer (.A(scan_in), .Y(scan_in_buffered));
  SDFLx1_ASAP7_75t_R \u_edge.low_reg  (
    .CLK(clk_core),
    .D(data_in[1]),
    .QN(low_q),
    .SE(scan_en),
    .SI(scan_in_buffered)
  );
  NAND2xp5_ASAP7_75t_R a_logic (.A(low_q), .B(data_in[0]), .Y(a_d));
  SDFHx1_ASAP7_75t_R u_a_reg (
    .CLK(rx_clock),
    .D(a_d),
    .QN(a_q),
    .SE(scan_en),
    .SI(low_q)
  );
  INVx1_ASAP7_75t_L link_inverter (.A(a_q), .Y(a_q_inverted));
  XOR2xp5_ASAP7_75t_R b_logic (.A(a_q), .B(reset_sync), .Y(b_d));
  SDFHx2_ASAP7_75t_L u_b_reg (
    .CLK(gated_clock),
    .D(b_d),
    .QN(b_q),
    .SE(scan_en),
    .SI(a_q_inverted)
  );
  NOR2xp33_ASAP7_75t_SL c_logic (.A(b_q), .B(c_q), .Y(c_d));
  SDFHx1_ASAP7_75t_SL \u_c.bits[3]  (
    .CLK(clock_buffer[3]),
    .D(c_d),
    .QN(c_q),
    .SE(scan_en),
    .SI(b_q)
  );
  AND2x2_ASAP7_75t_R scan_out_gate (.A(c_q), .B(scan_en), .Y(scan_out_gated));
  HB1xp67_ASAP7_75t_R scan_out_buffer (.A(scan_out_gated), .Y(scan_out));
  assign data_out = b_q;
endmodule

module sample_top (clk_core, clk_rx0, clk_rx1, test_mode, scan_en, rst_n, data_in, scan_in, scan_out, data_out);
  input clk_core;
  input clk_rx0;
  input clk_rx1;
  input test_mode;
  input scan_en;
  input rst_n;
  input [3:0] data_in;
  input [2:0] scan_in;
  output [2:0] scan_out;
  output [1:0] data_out;
  wire [1:0] port_out;
  wire port0_scan_in;
  wire port1_scan_out;
  wire scan_enable_buffered;
  wire top_a_q;
  wire top_b_q;
  wire top_c_q;
  wire top_b_si;
  wire top_a_d;
  BUFx4_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(scan_enable_buffered));
  INVx1_ASAP7_75t_R port0_scan_in_inverter (.A(scan_in[0]), .Y(port0_scan_in));
  sample_port u_port0 (
    .clk_core(clk_core),
    .clk_rx(clk_rx0),
    .test_mode(test_mode),
    .scan_en(scan_enable_buffered),
    .rst_n(rst_n),
    .data_in({ data_in[1], data_in[0] }),
    .scan_in(port0_scan_in),
    .scan_out(scan_out[0]),
    .data_out(port_out[0])
  );
  sample_port u_port1 (
    .clk_core(clk_core),
    .clk_rx(clk_rx1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .data_in(data_in[3:2]),
    .scan_in(scan_in[1]),
    .scan_out(port1_scan_out),
    .data_out(port_out[1])
  );
  BUFx2_ASAP7_75t_SL port1_scan_out_buffer (.A(port1_scan_out), .Y(scan_out[1]));
  AND2x2_ASAP7_75t_R top_a_logic (.A(port_out[0]), .B(port_out[1]), .Y(top_a_d));
  SDFHx1_ASAP7_75t_R \u_queue0.head_pointer_reg[0]  (
    .CLK(clk_core),
    .D(top_a_d),
    .QN(top_a_q),
    .SE(scan_enable_buffered),
    .SI(scan_in[2])
  );
  assign top_b_si = top_a_q;
  SDFLx2_ASAP7_75t_L u_top_b_reg (
    .CLK(clk_core),
    .D(top_a_q),
    .QN(top_b_q),
    .SE(scan_enable_buffered),
    .SI(top_b_si)
  );
  SDFHx4_ASAP7_75t_R u_top_c_reg (
    .CLK(clk_core),
    .D(top_b_q),
    .QN(top_c_q),
    .SE(scan_en),
    .SI(top_b_q)
  );
  assign scan_out[2] = top_c_q;
  assign data_out = { top_c_q, top_b_q };
endmodule

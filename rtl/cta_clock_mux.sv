// Clock multiplexer that selects the test clock in scan mode.
module cta_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // Kit cells, so that case analysis on select_test blocks the unused clock at a known pin
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_clock_gate_or (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule

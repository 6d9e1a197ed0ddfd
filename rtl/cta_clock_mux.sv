// Clock multiplexer that selects the test clock in scan mode.
module cta_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // select_test is static in each mode, so the mux is never switched under a running clock
  assign clk_out = select_test ? clk_test : clk_func;

endmodule

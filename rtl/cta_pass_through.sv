// Two clk_qtr register stages that carry the neighbouring adapter's bus across the block.
module cta_pass_through (
  input  logic          clk,
  input  logic [1055:0] pt_in,
  output logic [1055:0] pt_out
);

  logic [1055:0] west_stage;
  logic [1055:0] east_stage;

  // WEST EDGE STAGE
  always_ff @(posedge clk) begin
    west_stage <= pt_in;
  end

  // EAST EDGE STAGE
  always_ff @(posedge clk) begin
    east_stage <= west_stage;
  end

  assign pt_out = east_stage;

endmodule

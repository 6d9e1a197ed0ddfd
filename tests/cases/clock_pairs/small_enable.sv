// Enable and assertion that the documented multicycle of the clock pairs cases names.
module small_enable (
  input logic clk_core,
  input logic rst_n,
  input logic data
);

  logic half_enable;

  always_ff @(posedge clk_core) begin
    half_enable <= rst_n && !half_enable;
  end

  half_capture_held : assert property (@(posedge clk_core) disable iff (!rst_n) !half_enable |=> $stable(data));

endmodule

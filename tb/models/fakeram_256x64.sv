// Simulation model of the 256-word by 64-bit single-port SRAM macro.
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [256];

  // Every enabled access, write or read, drives the old word on rd_out.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in !== 1'bx && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      // An unknown enable or address may have written any word, so the whole array is lost.
      rd_out <= 'x;
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end
  end

endmodule

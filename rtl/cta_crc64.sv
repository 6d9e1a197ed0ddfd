// Pipelined CRC-64 residue over 128-bit beats of 256-byte flits.
module cta_crc64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic         out_pass
);

  localparam logic [63:0] POLY = 64'h42F0E1EBA9EA3693;

  // Serial reference, MSB of byte 0 first, used only to build the matrices below
  function automatic logic [63:0] advance(input logic [63:0] state, input logic [127:0] data);
    logic [63:0] next;
    logic        feedback;
    next = state;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = next[63] ^ data[8 * byte_index + bit_index];
        next = {next[62:0], 1'b0} ^ (feedback ? POLY : 64'd0);
      end
    end
    return next;
  endfunction

  function automatic logic [63:0][127:0] data_matrix();
    logic [63:0][127:0] matrix;
    logic [63:0]        column;
    matrix = '0;
    for (int input_bit = 0; input_bit < 128; input_bit++) begin
      column = advance(64'd0, 128'd1 << input_bit);
      for (int output_bit = 0; output_bit < 64; output_bit++) begin
        matrix[output_bit][input_bit] = column[output_bit];
      end
    end
    return matrix;
  endfunction

  function automatic logic [63:0][63:0] state_matrix();
    logic [63:0][63:0] matrix;
    logic [63:0]       column;
    matrix = '0;
    for (int input_bit = 0; input_bit < 64; input_bit++) begin
      column = advance(64'd1 << input_bit, 128'd0);
      for (int output_bit = 0; output_bit < 64; output_bit++) begin
        matrix[output_bit][input_bit] = column[output_bit];
      end
    end
    return matrix;
  endfunction

  localparam logic [63:0][127:0] DATA_MATRIX = data_matrix();
  localparam logic [63:0][63:0]  STATE_MATRIX = state_matrix();

  // DATA TERMS
  // Each half of the beat is reduced on its own so that the state loop adds only two terms.
  logic [63:0] low_terms;
  logic [63:0] high_terms;
  logic [63:0] low_terms_q;
  logic [63:0] high_terms_q;
  logic        valid_q;
  logic        last_q;

  for (genvar i = 0; i < 64; i++) begin : g_data_terms
    assign low_terms[i] = ^(in_data[63:0] & DATA_MATRIX[i][63:0]);
    assign high_terms[i] = ^(in_data[127:64] & DATA_MATRIX[i][127:64]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      last_q <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      low_terms_q <= low_terms;
      high_terms_q <= high_terms;
    end
  end

  // STATE LOOP
  logic [63:0] state;
  logic [63:0] state_next;
  logic [63:0] residue;

  for (genvar i = 0; i < 64; i++) begin : g_state_terms
    assign state_next[i] = ^(state & STATE_MATRIX[i]) ^ low_terms_q[i] ^ high_terms_q[i];
  end

  // The state clears after the last beat, so the next flit starts from zero without a first flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (valid_q) begin
      state <= last_q ? 64'd0 : state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (last_q) begin
      residue <= state_next;
    end
  end

  // RESULT
  // The CRC field is fed in polynomial order and the FEC bytes as zeros, so a good flit leaves no residue.
  assign out_pass = (residue == 64'd0);

endmodule

// Pipelined CRC-16 residue over the beats of 68-byte flits.
module cta_crc16 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [127:0] in_data,
  input  logic [31:0]  in_tail,
  output logic         out_valid,
  output logic         out_pass
);

  localparam logic [15:0] POLY = 16'hF053;

  // Serial reference, MSB of byte 0 first, used only to build the matrices below
  function automatic logic [15:0] advance(input logic [15:0] state, input logic [159:0] data, input int byte_count);
    logic [15:0] next;
    logic        feedback;
    next = state;
    for (int byte_index = 0; byte_index < byte_count; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = next[15] ^ data[8 * byte_index + bit_index];
        next = {next[14:0], 1'b0} ^ (feedback ? POLY : 16'd0);
      end
    end
    return next;
  endfunction

  function automatic logic [15:0][159:0] data_matrix(input int byte_count);
    logic [15:0][159:0] matrix;
    logic [15:0]        column;
    matrix = '0;
    for (int input_bit = 0; input_bit < 8 * byte_count; input_bit++) begin
      column = advance(16'd0, 160'd1 << input_bit, byte_count);
      for (int output_bit = 0; output_bit < 16; output_bit++) begin
        matrix[output_bit][input_bit] = column[output_bit];
      end
    end
    return matrix;
  endfunction

  function automatic logic [15:0][15:0] state_matrix(input int byte_count);
    logic [15:0][15:0] matrix;
    logic [15:0]       column;
    matrix = '0;
    for (int input_bit = 0; input_bit < 16; input_bit++) begin
      column = advance(16'd1 << input_bit, 160'd0, byte_count);
      for (int output_bit = 0; output_bit < 16; output_bit++) begin
        matrix[output_bit][input_bit] = column[output_bit];
      end
    end
    return matrix;
  endfunction

  // Beats 0 to 2 advance by 16 bytes; beat 3 carries the four tail bytes and advances by 20.
  localparam logic [15:0][159:0] BEAT_DATA_MATRIX = data_matrix(16);
  localparam logic [15:0][159:0] LAST_DATA_MATRIX = data_matrix(20);
  localparam logic [15:0][15:0]  BEAT_STATE_MATRIX = state_matrix(16);
  localparam logic [15:0][15:0]  LAST_STATE_MATRIX = state_matrix(20);

  // DATA TERMS
  logic [159:0] data;
  logic [15:0]  beat_terms;
  logic [15:0]  last_terms;
  logic [15:0]  terms_q;
  logic         valid_q;
  logic         last_q;

  assign data = {in_tail, in_data};

  for (genvar i = 0; i < 16; i++) begin : g_data_terms
    assign beat_terms[i] = ^(data[127:0] & BEAT_DATA_MATRIX[i][127:0]);
    assign last_terms[i] = ^(data & LAST_DATA_MATRIX[i]);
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
      terms_q <= in_last ? last_terms : beat_terms;
    end
  end

  // STATE LOOP
  logic [15:0] state;
  logic [15:0] state_next;
  logic [15:0] residue;

  for (genvar i = 0; i < 16; i++) begin : g_state_terms
    assign state_next[i] = (last_q ? ^(state & LAST_STATE_MATRIX[i]) : ^(state & BEAT_STATE_MATRIX[i])) ^ terms_q[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (valid_q) begin
      state <= last_q ? 16'd0 : state_next;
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
  // The CRC bytes arrive in polynomial order, so a good flit leaves no residue.
  assign out_pass = (residue == 16'd0);

endmodule

// Port output that packs slots two to a half-word for the queue manager.
module cta_port_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         half_end,
  input  logic         slot_valid,
  input  logic [127:0] slot_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  slot_desc,          // valid is slot_valid, and bits 15:11 are reserved
  // verilator lint_on UNUSEDSIGNAL
  output logic         qw_valid,
  output logic         qw_half,
  output logic [255:0] qw_data,
  output logic [31:0]  qw_desc
);

  // A flushed half 0 and the empty half 1 behind it take two half periods in which four slots can arrive, which sets the depth
  localparam int BUFFER_DEPTH = 4;
  localparam int FLUSH_CYCLES = 8;

  // SLOT BUFFER
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [BUFFER_DEPTH-1:0] filled;                     // filled[k]: more than k slots wait
  logic [BUFFER_DEPTH-1:0] entry_clk;
  logic [127:0]            buffer_data [BUFFER_DEPTH];
  logic [9:0]              buffer_fields [BUFFER_DEPTH];   // descriptor bits 10:1
  logic [1:0]              pop;

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    cta_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (slot_valid && write_pointer == entry[1:0]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [127:0] data;
    logic [9:0]   fields;

    always_ff @(posedge entry_clk[entry]) begin
      data <= slot_data;
      fields <= slot_desc[10:1];
    end

    assign buffer_data[entry] = data;
    assign buffer_fields[entry] = fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
    end else begin
      if (slot_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      read_pointer <= read_pointer + 2'(pop);
      case ({slot_valid, pop})
        {1'b1, 2'd0}: filled <= {filled[BUFFER_DEPTH-2:0], 1'b1};
        {1'b0, 2'd1}: filled <= {1'b0, filled[BUFFER_DEPTH-1:1]};
        {1'b0, 2'd2}: filled <= {2'b00, filled[BUFFER_DEPTH-1:2]};
        {1'b1, 2'd2}: filled <= {1'b0, filled[BUFFER_DEPTH-1:1]};
        default: filled <= filled;
      endcase
    end
  end

  // FLUSH TIMER
  logic [2:0] idle_cycles;
  logic       flush;       // FLUSH_CYCLES cycles have passed without a slot

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= '0;
      flush <= 1'b0;
    end else if (slot_valid) begin
      idle_cycles <= '0;
      flush <= 1'b0;
    end else if (!flush) begin
      idle_cycles <= idle_cycles + 3'd1;
      flush <= idle_cycles == 3'(FLUSH_CYCLES - 1);
    end
  end

  // HALF-WORD SELECTION
  logic next_half;       // the next half-word sent is half 1
  logic word_closed;     // half 0 left with one slot, so half 1 goes out empty
  logic pair_ready;
  logic single_ready;
  logic send;
  logic send_lower;
  logic send_upper;

  assign pair_ready = filled[1];
  assign single_ready = filled[0] && !filled[1];

  always_comb begin
    send = 1'b0;
    send_lower = 1'b0;
    send_upper = 1'b0;
    if (half_end) begin
      if (!next_half) begin
        send = pair_ready || (single_ready && flush);
        send_lower = send;
        send_upper = pair_ready;
      end else if (word_closed) begin
        send = 1'b1;
      end else begin
        send = pair_ready || flush;
        send_lower = pair_ready || (single_ready && flush);
        send_upper = pair_ready;
      end
    end
  end

  assign pop = {send_upper, send_lower && !send_upper};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_half <= 1'b0;
      word_closed <= 1'b0;
    end else if (send) begin
      next_half <= !next_half;
      word_closed <= !next_half && !send_upper;
    end
  end

  // HALF-WORD REGISTERS
  logic         qw_clk;
  logic [127:0] lower_data;
  logic [127:0] upper_data;
  logic [15:0]  lower_desc;
  logic [15:0]  upper_desc;

  assign lower_data = send_lower ? buffer_data[read_pointer] : '0;
  assign upper_data = send_upper ? buffer_data[read_pointer + 2'd1] : '0;
  assign lower_desc = send_lower ? {5'd0, buffer_fields[read_pointer], 1'b1} : '0;
  assign upper_desc = send_upper ? {5'd0, buffer_fields[read_pointer + 2'd1], 1'b1} : '0;

  // clocked only when a half-word is sent
  cta_clock_gate u_qw_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (qw_clk)
  );

  always_ff @(posedge qw_clk) begin
    if (!rst_n) begin
      qw_half <= 1'b0;
      qw_desc <= '0;
    end else begin
      qw_half <= next_half;
      qw_desc <= {upper_desc, lower_desc};
    end
  end

  always_ff @(posedge qw_clk) begin
    qw_data <= {upper_data, lower_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qw_valid <= 1'b0;
    end else if (half_end) begin
      qw_valid <= send;
    end
  end

  // ASSERTIONS
  buffer_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(slot_valid && filled[BUFFER_DEPTH-1] && pop == 2'd0))
    else $error("port output: slot buffer overflow");

endmodule

// Bad receive FIFO that opens its write side one clk_rx cycle after the write-side reset releases.
module cta_rx_fifo (
  input  logic         clk_rx,
  input  logic         wr_rst_n,
  input  logic         phy_valid,
  input  logic [127:0] phy_data,
  input  logic         clk_core,
  input  logic         rd_rst_n,
  input  logic         test_enable,
  output logic         rd_valid,
  output logic [127:0] rd_data
);

  localparam int DEPTH = 8;

  // Gray increment through binary, kept combinational so that the Gray register is the only pointer state
  function automatic logic [3:0] gray_increment(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] gray_address(input logic [3:0] gray);
    logic [2:0] address;
    address[2] = gray[3] ^ gray[2];
    address[1] = address[2] ^ gray[1];
    address[0] = address[1] ^ gray[0];
    return address;
  endfunction

  // POINTERS AND FLAGS
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_sync;
  logic             full;
  logic             write;
  logic [2:0]       write_address;
  logic [DEPTH-1:0] entry_clk;
  logic [127:0]     entry [DEPTH];
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_next;
  logic [3:0]       write_gray_sync;
  logic             empty;

  // WRITE SIDE
  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  logic write_open;

  always_ff @(posedge clk_rx or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_open <= 1'b0;
    end else begin
      write_open <= 1'b1;
    end
  end

  assign write = phy_valid & ~full & wr_rst_n & write_open;
  assign write_address = gray_address(write_gray);

  always_ff @(posedge clk_rx or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_gray <= '0;
    end else if (write) begin
      write_gray <= gray_increment(write_gray);
    end
  end

  cta_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (clk_rx),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    cta_clock_gate u_entry_gate (
      .clk         (clk_rx),
      .enable      (write && (write_address == i[2:0])),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= phy_data;
    end

    assign entry[i] = data;
  end

  // READ SIDE
  cta_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (clk_core),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_gray_next = empty ? read_gray : gray_increment(read_gray);

  always_ff @(posedge clk_core or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_gray <= '0;
      empty <= 1'b1;
    end else begin
      read_gray <= read_gray_next;
      empty <= (read_gray_next == write_gray_sync);
    end
  end

  // empty is set asynchronously by the reset, so rd_valid clears on the first edge without a reset of its own
  always_ff @(posedge clk_core) begin
    rd_valid <= ~empty;
  end

  always_ff @(posedge clk_core) begin
    if (!empty) begin
      rd_data <= entry[gray_address(read_gray)];
    end
  end

endmodule

// AXI4-Lite slave at the west edge and the register bus along the eight port columns.
module cta_axi_regs #(
  parameter int TRACKER_ENTRIES = 58
) (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,            // asynchronous clear of the ready and valid flops only
  // verilator lint_on SYNCASYNCNET
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_awaddr,     // bits 1:0 are the byte offset
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_araddr,     // bits 1:0 are the byte offset
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic [7:0]  sts_crc_error,
  input  logic [7:0]  sts_discard,
  input  logic [7:0]  sts_retry,
  input  logic [7:0]  overflow_event,
  output logic [7:0]  cfg_enable,
  output logic [7:0]  cfg_flit_256
);

  localparam logic [31:0] IDENTIFIER = 32'h4354_4101;
  localparam logic [31:0] CONFIGURATION = {8'd32, 8'd112, 8'd16, 8'(TRACKER_ENTRIES)};
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ADDRESS DECODE
  // Registers are decoded from word addresses (bits 11:2), so the byte offset within a
  // word is ignored.
  function automatic logic port_mapped(input logic [11:2] word_address);
    return word_address[11:8] >= 4'd1 && word_address[11:8] <= 4'd8 && word_address[7:2] <= 6'd4;
  endfunction

  function automatic logic global_mapped(input logic [11:2] word_address);
    return word_address[11:8] == 4'd0 && word_address[7:2] <= 6'd1;
  endfunction

  // pages 1 to 8 hold ports 0 to 7
  function automatic logic [2:0] port_number(input logic [2:0] page);
    return page - 3'd1;
  endfunction

  // WRITE CHANNEL
  logic write_ready;
  logic write_accept;

  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !write_ready;
      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bresp <= OKAY;
    end else if (write_accept) begin
      s_axi_bresp <= port_mapped(s_axi_awaddr[11:2]) || global_mapped(s_axi_awaddr[11:2]) ? OKAY : SLVERR;
    end
  end

  // READ CHANNEL
  // Port registers answer through the bus, at most 16 cycles after the handshake. ID,
  // CONFIG and unmapped addresses answer in the next cycle.
  logic read_ready;
  logic read_accept;
  logic read_busy;
  logic local_read;
  logic return_valid;
  logic [31:0] return_data;
  logic [31:0] local_data;

  assign read_accept = read_ready && s_axi_arvalid;
  assign s_axi_arready = read_ready;
  assign local_read = !port_mapped(s_axi_araddr[11:2]);
  assign local_data = !global_mapped(s_axi_araddr[11:2]) ? '0 :
                      s_axi_araddr[2] ? CONFIGURATION : IDENTIFIER;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_ready <= s_axi_arvalid && !read_busy && !read_ready;
      if ((read_accept && local_read) || return_valid) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      if (read_accept) begin
        read_busy <= 1'b1;
      end else if (s_axi_rvalid && s_axi_rready) begin
        read_busy <= 1'b0;
      end
      if (read_accept && local_read) begin
        s_axi_rdata <= local_data;
        s_axi_rresp <= global_mapped(s_axi_araddr[11:2]) ? OKAY : SLVERR;
      end else if (return_valid) begin
        s_axi_rdata <= return_data;
        s_axi_rresp <= OKAY;
      end
    end
  end

  // REGISTER BUS
  // Index 0 is driven by the slave; slice N takes index N and drives index N + 1 eastwards,
  // and its read return flows back westwards.
  // The eastward outputs of the last slice have no load.
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]       bus_write_valid;
  logic [8:0][2:0]  bus_write_port;
  logic [8:0][2:0]  bus_write_register;
  logic [8:0][31:0] bus_write_data;
  logic [8:0]       bus_read_valid;
  logic [8:0][2:0]  bus_read_port;
  logic [8:0][2:0]  bus_read_register;
  // verilator lint_on UNUSEDSIGNAL
  logic [8:0]       bus_return_valid;
  logic [8:0][31:0] bus_return_data;

  assign bus_write_valid[0] = write_accept && port_mapped(s_axi_awaddr[11:2]);
  assign bus_write_port[0] = port_number(s_axi_awaddr[10:8]);
  assign bus_write_register[0] = s_axi_awaddr[4:2];
  assign bus_write_data[0] = s_axi_wdata;
  assign bus_read_valid[0] = read_accept && port_mapped(s_axi_araddr[11:2]);
  assign bus_read_port[0] = port_number(s_axi_araddr[10:8]);
  assign bus_read_register[0] = s_axi_araddr[4:2];
  assign bus_return_valid[8] = 1'b0;
  assign bus_return_data[8] = '0;
  assign return_valid = bus_return_valid[0];
  assign return_data = bus_return_data[0];

  for (genvar column = 0; column < 8; column++) begin : gen_slice
    cta_register_slice #(
      .PORT (3'(column))
    ) u_slice (
      .clk                (clk),
      .rst_n              (rst_n),
      .write_valid_in     (bus_write_valid[column]),
      .write_port_in      (bus_write_port[column]),
      .write_register_in  (bus_write_register[column]),
      .write_data_in      (bus_write_data[column]),
      .read_valid_in      (bus_read_valid[column]),
      .read_port_in       (bus_read_port[column]),
      .read_register_in   (bus_read_register[column]),
      .write_valid_out    (bus_write_valid[column + 1]),
      .write_port_out     (bus_write_port[column + 1]),
      .write_register_out (bus_write_register[column + 1]),
      .write_data_out     (bus_write_data[column + 1]),
      .read_valid_out     (bus_read_valid[column + 1]),
      .read_port_out      (bus_read_port[column + 1]),
      .read_register_out  (bus_read_register[column + 1]),
      .return_valid_in    (bus_return_valid[column + 1]),
      .return_data_in     (bus_return_data[column + 1]),
      .return_valid_out   (bus_return_valid[column]),
      .return_data_out    (bus_return_data[column]),
      .sts_crc_error      (sts_crc_error[column]),
      .sts_discard        (sts_discard[column]),
      .sts_retry          (sts_retry[column]),
      .overflow_event     (overflow_event[column]),
      .cfg_enable         (cfg_enable[column]),
      .cfg_flit_256       (cfg_flit_256[column])
    );
  end

endmodule

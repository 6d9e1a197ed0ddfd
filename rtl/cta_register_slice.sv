// One column's stage of the register bus and its port's control and event counters.
module cta_register_slice #(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid_in,
  input  logic [2:0]  write_port_in,
  input  logic [2:0]  write_register_in,
  input  logic [31:0] write_data_in,
  input  logic        read_valid_in,
  input  logic [2:0]  read_port_in,
  input  logic [2:0]  read_register_in,
  output logic        write_valid_out,
  output logic [2:0]  write_port_out,
  output logic [2:0]  write_register_out,
  output logic [31:0] write_data_out,
  output logic        read_valid_out,
  output logic [2:0]  read_port_out,
  output logic [2:0]  read_register_out,
  input  logic        return_valid_in,
  input  logic [31:0] return_data_in,
  output logic        return_valid_out,
  output logic [31:0] return_data_out,
  input  logic        sts_crc_error,
  input  logic        sts_discard,
  input  logic        sts_retry,
  input  logic        overflow_event,
  output logic        cfg_enable,
  output logic        cfg_flit_256
);

  localparam logic [2:0] CONTROL = 3'd0;
  localparam logic [2:0] CRC_ERRORS = 3'd1;
  localparam logic [2:0] DISCARDS = 3'd2;
  localparam logic [2:0] RETRIES = 3'd3;
  localparam logic [2:0] OVERFLOWS = 3'd4;

  // BUS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_out <= 1'b0;
      read_valid_out <= 1'b0;
    end else begin
      write_valid_out <= write_valid_in;
      read_valid_out <= read_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    write_port_out <= write_port_in;
    write_register_out <= write_register_in;
    write_data_out <= write_data_in;
    read_port_out <= read_port_in;
    read_register_out <= read_register_in;
  end

  logic write_hit;
  logic read_hit;

  assign write_hit = write_valid_out && write_port_out == PORT;
  assign read_hit = read_valid_out && read_port_out == PORT;

  // EVENT SAMPLING
  // The events change on clk_half rising edges and last one half period, so the falling
  // edge sees each of them exactly once. A rising-edge stage follows, so that the counter
  // increment has a full cycle.
  logic crc_error_sample;
  logic discard_sample;
  logic retry_sample;
  logic overflow_sample;
  logic crc_error_seen;
  logic discard_seen;
  logic retry_seen;
  logic overflow_seen;

  always_ff @(negedge clk) begin
    if (!rst_n) begin
      crc_error_sample <= 1'b0;
      discard_sample <= 1'b0;
      retry_sample <= 1'b0;
      overflow_sample <= 1'b0;
    end else begin
      crc_error_sample <= sts_crc_error;
      discard_sample <= sts_discard;
      retry_sample <= sts_retry;
      overflow_sample <= overflow_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error_seen <= 1'b0;
      discard_seen <= 1'b0;
      retry_seen <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      crc_error_seen <= crc_error_sample;
      discard_seen <= discard_sample;
      retry_seen <= retry_sample;
      overflow_seen <= overflow_sample;
    end
  end

  // COUNTERS
  // A write and an event in the same cycle both count, and a counter stops at 0xFFFF.
  function automatic logic [15:0] counter_next(
    input logic [15:0] count,
    input logic        write,
    input logic [15:0] value,
    input logic        event_seen
  );
    logic [15:0] base;
    base = write ? value : count;
    if (event_seen && base != 16'hFFFF) begin
      base = base + 16'd1;
    end
    return base;
  endfunction

  logic [15:0] crc_errors;
  logic [15:0] discards;
  logic [15:0] retries;
  logic [15:0] overflows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors <= '0;
      discards <= '0;
      retries <= '0;
      overflows <= '0;
    end else begin
      crc_errors <= counter_next(crc_errors, write_hit && write_register_out == CRC_ERRORS,
                                 write_data_out[15:0], crc_error_seen);
      discards <= counter_next(discards, write_hit && write_register_out == DISCARDS,
                               write_data_out[15:0], discard_seen);
      retries <= counter_next(retries, write_hit && write_register_out == RETRIES,
                              write_data_out[15:0], retry_seen);
      overflows <= counter_next(overflows, write_hit && write_register_out == OVERFLOWS,
                                write_data_out[15:0], overflow_seen);
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_flit_256 <= 1'b0;
    end else if (write_hit && write_register_out == CONTROL) begin
      cfg_enable <= write_data_out[0];
      cfg_flit_256 <= write_data_out[1];
    end
  end

  // READ RETURN
  logic [31:0] read_data;

  always_comb begin
    case (read_register_out)
      CONTROL: read_data = {30'd0, cfg_flit_256, cfg_enable};
      CRC_ERRORS: read_data = {16'd0, crc_errors};
      DISCARDS: read_data = {16'd0, discards};
      RETRIES: read_data = {16'd0, retries};
      OVERFLOWS: read_data = {16'd0, overflows};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_out <= 1'b0;
    end else begin
      return_valid_out <= read_hit || return_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    return_data_out <= read_hit ? read_data : return_data_in;
  end

endmodule

// Slot decoder that splits accepted flits into request, response, data and CXL.io slots.
module cta_slot_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         flit_256,
  input  logic         flit_valid,
  input  logic [127:0] flit_data,
  input  logic         flit_first,
  input  logic         flit_last,
  input  logic [15:0]  flit_tail,
  output logic         slot_valid,
  output logic [127:0] slot_data,
  output logic [1:0]   slot_channel,
  output logic         slot_eom,
  output logic         slot_abort
);

  localparam logic [1:0] REQUEST = 2'd0;
  localparam logic [1:0] RESPONSE = 2'd1;
  localparam logic [1:0] DATA = 2'd2;
  localparam logic [1:0] CXL_IO = 2'd3;

  // Slot class as {valid, channel}; an empty slot is not valid
  localparam logic [2:0] EMPTY = 3'b000;
  localparam logic [2:0] Q = {1'b1, REQUEST};
  localparam logic [2:0] S = {1'b1, RESPONSE};
  localparam logic [2:0] D = {1'b1, DATA};
  localparam logic [2:0] I = {1'b1, CXL_IO};

  function automatic logic [2:0] slot_class(input logic [3:0] format, input logic [1:0] position);
    logic [11:0] row;
    case (format)
      4'd0: row = {EMPTY, EMPTY, EMPTY, EMPTY};
      4'd1: row = {Q, Q, Q, Q};
      4'd2: row = {S, S, S, S};
      4'd3: row = {D, D, D, D};
      4'd4: row = {I, I, I, I};
      4'd5: row = {EMPTY, EMPTY, Q, S};
      4'd6: row = {EMPTY, EMPTY, S, Q};
      4'd7: row = {Q, Q, S, S};
      4'd8: row = {S, S, Q, Q};
      4'd9: row = {D, D, Q, S};
      4'd10: row = {Q, S, D, D};
      4'd11: row = {D, D, D, S};
      4'd12: row = {D, D, D, Q};
      4'd13: row = {D, D, I, I};
      4'd14: row = {I, I, D, D};
      default: row = {Q, S, Q, S};
    endcase
    return row[3 * position +: 3];
  endfunction

  // EXTRACTION STATE
  logic [111:0] previous_bytes;  // bytes 2 to 15 of the last flit beat
  logic [3:0]   format;
  logic [1:0]   position;
  logic         held_valid;
  logic [127:0] held_data;
  logic [2:0]   held_class;

  // MESSAGE STATE
  logic [1:0] data_count;
  logic [1:0] io_count;
  logic       data_abort_pending;
  logic       io_abort_pending;
  logic       data_abort;
  logic       io_abort;

  // SELECTED SLOT
  logic         beat_slot;
  logic [127:0] beat_data;
  logic [2:0]   beat_class;
  logic         emit;
  logic [127:0] emit_data;
  logic [2:0]   emit_class;
  logic         emit_eom;

  // EXTRACTION
  // Slot k is bytes 2 to 15 of beat k and bytes 0 and 1 of beat k + 1. The last slot of a 68-byte
  // flit ends in the tail and is held for one cycle, which the next flit's first beat leaves free.
  assign beat_slot = flit_valid & ~flit_first & port_rst_n;
  assign beat_data = {flit_data[15:0], previous_bytes};
  assign beat_class = slot_class(format, position);

  always_ff @(posedge clk) begin
    if (flit_valid) begin
      previous_bytes <= flit_data[127:16];
    end
  end

  always_ff @(posedge clk) begin
    if (flit_valid && flit_first) begin
      format <= flit_data[5:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      position <= '0;
    end else if (flit_valid) begin
      position <= flit_first ? 2'd0 : position + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= beat_slot & flit_last & ~flit_256;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_slot && flit_last && !flit_256) begin
      held_data <= {flit_tail, flit_data[127:16]};
      held_class <= slot_class(format, 2'd3);
    end
  end

  // ABORTS
  // A port reset that cuts a data or CXL.io message leaves an abort to close it, data first.
  assign data_abort = data_abort_pending;
  assign io_abort = io_abort_pending & ~data_abort_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_abort_pending <= 1'b0;
      io_abort_pending <= 1'b0;
    end else begin
      data_abort_pending <= ~data_abort & (data_abort_pending | (~port_rst_n & (data_count != 2'd0)));
      io_abort_pending <= ~io_abort & (io_abort_pending | (~port_rst_n & (io_count != 2'd0)));
    end
  end

  // SLOT SELECT
  always_comb begin
    if (held_valid) begin
      emit_data = held_data;
      emit_class = held_class;
    end else begin
      emit_data = beat_data;
      emit_class = beat_slot ? beat_class : EMPTY;
    end
  end

  assign emit = emit_class[2] & port_rst_n & ~data_abort & ~io_abort;

  always_comb begin
    case (emit_class[1:0])
      DATA: emit_eom = (data_count == 2'd3);
      CXL_IO: emit_eom = (io_count == 2'd3);
      default: emit_eom = 1'b1;
    endcase
  end

  // MESSAGE COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count <= '0;
      io_count <= '0;
    end else begin
      if (data_abort) begin
        data_count <= '0;
      end else if (emit && emit_class[1:0] == DATA) begin
        data_count <= data_count + 2'd1;
      end
      if (io_abort) begin
        io_count <= '0;
      end else if (emit && emit_class[1:0] == CXL_IO) begin
        io_count <= io_count + 2'd1;
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= emit | data_abort | io_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (data_abort || io_abort) begin
      slot_data <= '0;
      slot_channel <= data_abort ? DATA : CXL_IO;
      slot_eom <= 1'b1;
      slot_abort <= 1'b1;
    end else if (emit) begin
      slot_data <= emit_data;
      slot_channel <= emit_class[1:0];
      slot_eom <= emit_eom;
      slot_abort <= 1'b0;
    end
  end

  no_slot_lost_to_abort : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !((data_abort || io_abort) && emit_class[2]));
  no_slot_lost_to_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(held_valid && beat_slot));

endmodule

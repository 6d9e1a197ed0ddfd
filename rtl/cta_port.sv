// Port partition from the PHY beats of one fabric port to its half-words for the queue manager.
module cta_port #(
  parameter int TRACKER_ENTRIES = 58
) (
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic         phy_valid,
  input  logic [127:0] phy_data,
  output logic         crd_valid,
  output logic         crd_init,
  output logic [7:0]   crd_req,
  output logic [7:0]   crd_rsp,
  output logic [7:0]   crd_data,
  output logic [7:0]   crd_io,
  output logic         crd_retry,
  output logic [7:0]   crd_retry_seq,
  output logic [7:0]   crd_ack_seq,
  output logic [1:0]   crd_epoch,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_in,             // chain is stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic         scan_out,
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         phase_half,
  input  logic         phase_qtr,
  input  logic         cfg_enable,
  input  logic         cfg_flit_256,
  output logic         sts_crc_error,
  output logic         sts_discard,
  output logic         sts_retry,
  output logic         qw_valid,
  output logic         qw_half,
  output logic [255:0] qw_data,
  output logic [31:0]  qw_desc,
  input  logic         qf_valid,
  input  logic [63:0]  qf_desc
);

  assign scan_out = 1'b0;

  // PHY CLOCK
  logic rx_clk;

  cta_clock_mux u_rx_clock_mux (
    .clk_func    (clk_rx),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (rx_clk)
  );

  // RESETS
  logic fifo_reset_n;
  logic write_rst_n;
  // the core-side FIFO reset also feeds the synchronous port reset flops by design
  // verilator lint_off SYNCASYNCNET
  logic read_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic port_reset_stage;
  logic port_rst_n;
  logic block_reset_sync_n;
  logic block_reset_stage;
  logic block_rst_n;
  logic cfg_enable_q;
  logic cfg_flit_256_q;

  // Both FIFO sides reset together, so that neither Gray pointer moves while the other side reads it
  assign fifo_reset_n = rst_rx_n & rst_n;

  cta_reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .rst_n      (fifo_reset_n),
    .rst_sync_n (write_rst_n)
  );

  cta_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (fifo_reset_n),
    .rst_sync_n (read_rst_n)
  );

  // The port reset is asserted and released on core edges only, so that no slot is torn by it
  always_ff @(posedge clk_core) begin
    port_reset_stage <= read_rst_n;
    port_rst_n <= port_reset_stage & cfg_enable_q;
  end

  cta_reset_sync u_block_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .rst_sync_n (block_reset_sync_n)
  );

  always_ff @(posedge clk_core) begin
    block_reset_stage <= block_reset_sync_n;
    block_rst_n <= block_reset_stage;
  end

  // CONFIGURATION CAPTURE
  always_ff @(posedge clk_core) begin
    if (!block_rst_n) begin
      cfg_enable_q <= 1'b0;
      cfg_flit_256_q <= 1'b0;
    end else begin
      cfg_enable_q <= cfg_enable;
      cfg_flit_256_q <= cfg_flit_256;
    end
  end

  // FABRIC DESCRIPTOR CAPTURE
  logic        fabric_word_valid;
  logic [63:0] fabric_word_desc;

  // qf_* is sampled only at the first core edge after the clk_qtr edge that launched it
  always_ff @(posedge clk_core) begin
    if (!block_rst_n) begin
      fabric_word_valid <= 1'b0;
    end else begin
      fabric_word_valid <= phase_qtr && qf_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (phase_qtr) begin
      fabric_word_desc <= qf_desc;
    end
  end

  // HALF PHASE
  logic half_end;    // this core cycle ends on a clk_half rising edge

  always_ff @(posedge clk_core) begin
    if (!block_rst_n) begin
      half_end <= 1'b0;
    end else begin
      half_end <= phase_half;
    end
  end

  // RECEIVE FIFO
  logic         fifo_valid;
  logic [127:0] fifo_data;

  cta_rx_fifo u_rx_fifo (
    .clk_rx      (rx_clk),
    .wr_rst_n    (write_rst_n),
    .phy_valid   (phy_valid),
    .phy_data    (phy_data),
    .clk_core    (clk_core),
    .rd_rst_n    (read_rst_n),
    .test_enable (scan_en),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data)
  );

  // FLIT ALIGNER
  logic         flit_valid;
  logic [127:0] flit_data;
  logic         flit_first;
  logic         flit_last;
  logic [15:0]  flit_tail;
  logic         retry_request;
  logic [7:0]   expected_seq;
  logic         crc_error;
  logic         discard;
  logic         lock_event;
  logic [1:0]   lock_epoch;

  cta_flit_aligner u_flit_aligner (
    .clk           (clk_core),
    .port_rst_n    (port_rst_n),
    .flit_256      (cfg_flit_256_q),
    .test_enable   (scan_en),
    .rd_valid      (fifo_valid),
    .rd_data       (fifo_data),
    .epoch         (crd_epoch),
    .flit_valid    (flit_valid),
    .flit_data     (flit_data),
    .flit_first    (flit_first),
    .flit_last     (flit_last),
    .flit_tail     (flit_tail),
    .retry_request (retry_request),
    .expected_seq  (expected_seq),
    .crc_error     (crc_error),
    .discard       (discard),
    .lock_event    (lock_event),
    .lock_epoch    (lock_epoch)
  );

  // SLOT DECODER
  logic         slot_valid;
  logic [127:0] slot_data;
  logic [1:0]   slot_channel;
  logic         slot_eom;
  logic         slot_abort;

  cta_slot_decoder u_slot_decoder (
    .clk          (clk_core),
    .rst_n        (block_rst_n),
    .port_rst_n   (port_rst_n),
    .flit_256     (cfg_flit_256_q),
    .flit_valid   (flit_valid),
    .flit_data    (flit_data),
    .flit_first   (flit_first),
    .flit_last    (flit_last),
    .flit_tail    (flit_tail),
    .slot_valid   (slot_valid),
    .slot_data    (slot_data),
    .slot_channel (slot_channel),
    .slot_eom     (slot_eom),
    .slot_abort   (slot_abort)
  );

  // ORDER TRACKER
  logic         ordered_valid;
  logic [127:0] ordered_data;
  logic [15:0]  ordered_desc;

  cta_order_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_order_tracker (
    .clk               (clk_core),
    .rst_n             (block_rst_n),
    .test_enable       (scan_en),
    .slot_valid        (slot_valid),
    .slot_data         (slot_data),
    .slot_channel      (slot_channel),
    .slot_eom          (slot_eom),
    .slot_abort        (slot_abort),
    .fabric_word_valid (fabric_word_valid),
    .fabric_word_desc  (fabric_word_desc),
    .out_valid         (ordered_valid),
    .out_data          (ordered_data),
    .out_desc          (ordered_desc)
  );

  // CREDIT COUNTER
  cta_credit_counter #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_credit_counter (
    .clk               (clk_core),
    .rst_n             (block_rst_n),
    .port_rst_n        (port_rst_n),
    .slot_valid        (slot_valid),
    .slot_channel      (slot_channel),
    .slot_abort        (slot_abort),
    .fabric_word_valid (fabric_word_valid),
    .fabric_word_desc  (fabric_word_desc),
    .retry_request     (retry_request),
    .expected_seq      (expected_seq),
    .lock_event        (lock_event),
    .lock_epoch        (lock_epoch),
    .crd_valid         (crd_valid),
    .crd_init          (crd_init),
    .crd_req           (crd_req),
    .crd_rsp           (crd_rsp),
    .crd_data          (crd_data),
    .crd_io            (crd_io),
    .crd_retry         (crd_retry),
    .crd_retry_seq     (crd_retry_seq),
    .crd_ack_seq       (crd_ack_seq),
    .crd_epoch         (crd_epoch)
  );

  // PORT OUTPUT
  cta_port_output u_port_output (
    .clk         (clk_core),
    .rst_n       (block_rst_n),
    .test_enable (scan_en),
    .half_end    (half_end),
    .slot_valid  (ordered_valid),
    .slot_data   (ordered_data),
    .slot_desc   (ordered_desc),
    .qw_valid    (qw_valid),
    .qw_half     (qw_half),
    .qw_data     (qw_data),
    .qw_desc     (qw_desc)
  );

  // STATUS EVENTS
  logic [2:0] events;
  logic [2:0] events_pending;

  // A request loaded as the port reset falls never leaves on crd_retry, so it is not counted either
  assign events = {retry_request & port_rst_n, discard, crc_error};

  // events are collected over a half period and shown for the next one, because the queue manager samples on clk_half
  always_ff @(posedge clk_core) begin
    if (!block_rst_n) begin
      events_pending <= '0;
      sts_retry <= 1'b0;
      sts_discard <= 1'b0;
      sts_crc_error <= 1'b0;
    end else if (half_end) begin
      events_pending <= '0;
      sts_retry <= events_pending[2] | events[2];
      sts_discard <= events_pending[1] | events[1];
      sts_crc_error <= events_pending[0] | events[0];
    end else begin
      events_pending <= events_pending | events;
    end
  end

  // ASSERTIONS
  merged_status_event : assert property (@(posedge clk_core) disable iff (block_rst_n !== 1'b1)
    !half_end |=> (events & events_pending) == '0)
    else $error("port: two status events of one kind in one half period");

endmodule

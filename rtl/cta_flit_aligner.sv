// Flit aligner with CRC check, flit buffer, hunt and lock, and sequence acceptance.
module cta_flit_aligner (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         flit_256,
  input  logic         test_enable,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic [1:0]   epoch,
  output logic         flit_valid,
  output logic [127:0] flit_data,
  output logic         flit_first,
  output logic         flit_last,
  output logic [15:0]  flit_tail,
  output logic         retry_request,
  output logic [7:0]   expected_seq,
  output logic         crc_error,
  output logic         discard,
  output logic         lock_event,
  output logic [1:0]   lock_epoch
);

  localparam int BUFFER_DEPTH = 20;
  localparam int RETRY_INTERVAL_BITS = 9;

  // FRAMING STATE
  logic [127:0] previous_beat;
  logic [1:0]   offset;          // word offset of the flit in previous_beat (68-byte flits)
  logic [3:0]   chunk;           // beat of the flit emitted next
  logic         skip_beat;       // next valid beat starts a flit and emits nothing
  logic         slip_pending;
  logic         phase_epoch;
  logic         emit;
  logic         last_chunk;
  logic [127:0] chunk_data;
  logic [31:0]  tail_word;
  logic [2:0]   next_offset;

  // BUFFER STATE
  logic [BUFFER_DEPTH-1:0] write_pointer;
  logic [BUFFER_DEPTH-1:0] read_pointer;
  logic [BUFFER_DEPTH-1:0] entry_clk;
  logic [127:0]            entry [BUFFER_DEPTH];
  logic [127:0]            read_data;
  logic [15:0]             tail_store [2];
  logic                    tail_write_select;
  logic                    tail_read_select;
  logic                    reading;
  logic [3:0]              read_beat;
  logic                    read_now;
  logic                    read_last;

  // CRC INPUT
  logic [127:0] crc_data;
  logic [31:0]  crc_tail;
  logic [127:0] crc_data_q;
  logic [31:0]  crc_tail_q;
  logic         crc_valid_q;
  logic         crc_last_q;
  logic         crc16_valid;
  logic         crc16_pass;
  logic         crc64_valid;
  logic         crc64_pass;
  logic         verdict_valid;
  logic         verdict_pass;

  // FLIT HEADERS
  logic [1:0]  type_assembling;
  logic [7:0]  sequence_assembling;
  logic [1:0]  header_epoch_assembling;
  logic        epoch_assembling;
  logic [1:0]  type_pending;
  logic [7:0]  sequence_pending;
  logic [1:0]  header_epoch_pending;
  logic        epoch_pending;
  logic [7:0]  sequence_difference;
  logic        sequence_equal;
  logic        sequence_ahead;
  logic        epoch_equal;

  // LINK STATE
  logic                           locked;
  logic                           pass_seen;
  logic [1:0]                     failure_count;
  logic                           replay_wait;
  logic                           decision_epoch;
  logic [RETRY_INTERVAL_BITS-1:0] retry_timer;
  logic                           accept;
  logic                           drop;
  logic                           slip;
  logic                           retry;
  logic                           count_crc_error;
  logic                           count_discard;
  logic                           accept_q;
  logic                           drop_q;

  // SHIFTER
  // A 68-byte flit starts at word offset of previous_beat, so its beat spans the two-beat window.
  assign emit = rd_valid & ~skip_beat & port_rst_n;
  assign last_chunk = flit_256 ? (chunk == 4'd15) : (chunk == 4'd3);

  always_comb begin
    if (flit_256) begin
      chunk_data = rd_data;
    end else begin
      case (offset)
        2'd0: chunk_data = previous_beat;
        2'd1: chunk_data = {rd_data[31:0], previous_beat[127:32]};
        2'd2: chunk_data = {rd_data[63:0], previous_beat[127:64]};
        default: chunk_data = {rd_data[95:0], previous_beat[127:96]};
      endcase
    end
  end

  always_comb begin
    case (offset)
      2'd0: tail_word = rd_data[31:0];
      2'd1: tail_word = rd_data[63:32];
      2'd2: tail_word = rd_data[95:64];
      default: tail_word = rd_data[127:96];
    endcase
  end

  // FRAMING
  // The next 68-byte flit starts one word later in the beat, or two after a slip, and a carry moves it into the next beat.
  assign next_offset = {1'b0, offset} + 3'd1 + {2'b00, slip_pending};

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      previous_beat <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      offset <= '0;
      chunk <= '0;
      skip_beat <= ~flit_256;
      phase_epoch <= 1'b0;
    end else if (rd_valid) begin
      if (skip_beat) begin
        skip_beat <= 1'b0;
      end else if (last_chunk) begin
        chunk <= '0;
        phase_epoch <= phase_epoch ^ slip_pending;
        if (flit_256) begin
          skip_beat <= slip_pending;
        end else begin
          offset <= next_offset[1:0];
          skip_beat <= next_offset[2];
        end
      end else begin
        chunk <= chunk + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      slip_pending <= 1'b0;
    end else if (slip) begin
      slip_pending <= 1'b1;
    end else if (emit && last_chunk) begin
      slip_pending <= 1'b0;
    end
  end

  // FLIT HEADERS
  always_ff @(posedge clk) begin
    if (emit && chunk == 4'd0) begin
      type_assembling <= chunk_data[1:0];
      sequence_assembling <= chunk_data[13:6];
      header_epoch_assembling <= chunk_data[15:14];
      epoch_assembling <= phase_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && last_chunk) begin
      type_pending <= type_assembling;
      sequence_pending <= sequence_assembling;
      header_epoch_pending <= header_epoch_assembling;
      epoch_pending <= epoch_assembling;
    end
  end

  // The expected sequence number changes at most once per flit and is settled a cycle before the
  // last beat of the next flit, so the comparison is registered ahead of the verdict.
  assign sequence_difference = sequence_pending - expected_seq;

  always_ff @(posedge clk) begin
    sequence_equal <= (sequence_difference == 8'd0);
    sequence_ahead <= ~sequence_difference[7] & (sequence_difference != 8'd0);
  end

  // The port epoch steps in the first cycle after a port reset ends, before the first verdict.
  // After rst_n it is loaded two cycles after the verdict of the flit that completes the lock,
  // which is still before the next verdict. This comparison therefore never holds the epoch of
  // the previous reset.
  always_ff @(posedge clk) begin
    epoch_equal <= (header_epoch_pending == epoch);
  end

  // FLIT BUFFER
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_pointer <= BUFFER_DEPTH'(1);
    end else if (emit) begin
      write_pointer <= {write_pointer[BUFFER_DEPTH-2:0], write_pointer[BUFFER_DEPTH-1]};
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic [127:0] data;

    cta_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (emit & write_pointer[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= chunk_data;
    end

    assign entry[i] = data;
  end

  always_ff @(posedge clk) begin
    if (emit && last_chunk && !flit_256) begin
      tail_store[tail_write_select] <= tail_word[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tail_write_select <= 1'b0;
    end else if (emit && last_chunk) begin
      tail_write_select <= ~tail_write_select;
    end
  end

  // CRC INPUT
  // The CRC field is fed most significant byte first and the FEC bytes as zeros, so a good flit
  // leaves a zero residue.
  always_comb begin
    crc_data = chunk_data;
    if (flit_256 && last_chunk) begin
      for (int i = 0; i < 8; i++) begin
        crc_data[8 * (2 + i) +: 8] = chunk_data[8 * (9 - i) +: 8];
      end
      crc_data[127:80] = '0;
    end
  end

  assign crc_tail = {tail_word[23:16], tail_word[31:24], tail_word[15:0]};

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      crc_valid_q <= 1'b0;
    end else begin
      crc_valid_q <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      crc_data_q <= crc_data;
      crc_tail_q <= crc_tail;
      crc_last_q <= last_chunk;
    end
  end

  cta_crc16 u_crc16 (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .in_valid  (crc_valid_q & ~flit_256),
    .in_last   (crc_last_q),
    .in_data   (crc_data_q),
    .in_tail   (crc_tail_q),
    .out_valid (crc16_valid),
    .out_pass  (crc16_pass)
  );

  cta_crc64 u_crc64 (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .in_valid  (crc_valid_q & flit_256),
    .in_last   (crc_last_q),
    .in_data   (crc_data_q),
    .out_valid (crc64_valid),
    .out_pass  (crc64_pass)
  );

  assign verdict_valid = flit_256 ? crc64_valid : crc16_valid;
  assign verdict_pass = flit_256 ? crc64_pass : crc16_pass;

  // VERDICT
  always_comb begin
    accept = 1'b0;
    drop = 1'b0;
    slip = 1'b0;
    retry = 1'b0;
    count_crc_error = 1'b0;
    count_discard = 1'b0;
    if (verdict_valid) begin
      drop = 1'b1;
      if (epoch_pending != decision_epoch) begin
        // framed before the last slip took effect
      end else if (!locked) begin
        slip = ~verdict_pass;
      end else if (!verdict_pass) begin
        count_crc_error = 1'b1;
        retry = ~replay_wait;
        slip = (failure_count == 2'd3);
      end else if (type_pending != 2'd0) begin
        // null and reserved flits are dropped silently
      end else if (!epoch_equal) begin
        // sent before the partner took the last crd_init
        count_discard = 1'b1;
      end else if (sequence_equal) begin
        accept = 1'b1;
        drop = 1'b0;
      end else begin
        count_discard = 1'b1;
        retry = ~replay_wait & sequence_ahead;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      locked <= 1'b0;
      pass_seen <= 1'b0;
      failure_count <= '0;
      decision_epoch <= 1'b0;
    end else if (verdict_valid && epoch_pending == decision_epoch) begin
      decision_epoch <= decision_epoch ^ slip;
      if (!locked) begin
        pass_seen <= verdict_pass;
        locked <= verdict_pass & pass_seen;
        failure_count <= '0;
      end else if (verdict_pass) begin
        failure_count <= '0;
      end else begin
        failure_count <= failure_count + 2'd1;
        locked <= ~slip;
        pass_seen <= 1'b0;
      end
    end
  end

  // LOCK REPORT
  // The epoch field of the flit that completes the lock is the partner's epoch, which the credit
  // counter needs after rst_n because the block keeps no epoch over it.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      lock_event <= 1'b0;
    end else begin
      lock_event <= verdict_valid && epoch_pending == decision_epoch && !locked && verdict_pass && pass_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      lock_epoch <= header_epoch_pending;
    end
  end

  // The port starts in replay wait, so that flits lost while hunting after a port reset are
  // requested again by the timer.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      replay_wait <= 1'b1;
      expected_seq <= '0;
    end else if (accept) begin
      replay_wait <= 1'b0;
      expected_seq <= expected_seq + 8'd1;
    end else if (retry) begin
      replay_wait <= 1'b1;
    end
  end

  // A request is repeated every 512 cycles of replay wait. The timer also runs while hunting, and
  // a request that falls due then is dropped.
  always_ff @(posedge clk) begin
    if (!port_rst_n || !replay_wait || retry) begin
      retry_timer <= '0;
    end else begin
      retry_timer <= retry_timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      retry_request <= 1'b0;
      crc_error <= 1'b0;
      discard <= 1'b0;
      accept_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      retry_request <= retry | (replay_wait & locked & ~accept & (&retry_timer));
      crc_error <= count_crc_error;
      discard <= count_discard;
      accept_q <= accept;
      drop_q <= drop;
    end
  end

  // READ SIDE
  // Verdicts are at least one flit apart, so a new one never arrives while a flit is being read.
  assign read_now = accept_q | reading;
  assign read_last = flit_256 ? (read_beat == 4'd15) : (read_beat == 4'd3);

  always_comb begin
    read_data = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      read_data = read_data | (entry[i] & {128{read_pointer[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      read_pointer <= BUFFER_DEPTH'(1);
      reading <= 1'b0;
      read_beat <= '0;
      tail_read_select <= 1'b0;
    end else begin
      if (read_now) begin
        read_pointer <= {read_pointer[BUFFER_DEPTH-2:0], read_pointer[BUFFER_DEPTH-1]};
        reading <= ~read_last;
        read_beat <= read_last ? 4'd0 : read_beat + 4'd1;
      end else if (drop_q) begin
        if (flit_256) begin
          read_pointer <= {read_pointer[BUFFER_DEPTH-17:0], read_pointer[BUFFER_DEPTH-1:BUFFER_DEPTH-16]};
        end else begin
          read_pointer <= {read_pointer[BUFFER_DEPTH-5:0], read_pointer[BUFFER_DEPTH-1:BUFFER_DEPTH-4]};
        end
      end
      if (drop_q || (read_now && read_last)) begin
        tail_read_select <= ~tail_read_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      flit_data <= read_data;
      flit_first <= accept_q;
      flit_last <= read_last;
      flit_tail <= (read_last && !flit_256) ? tail_store[tail_read_select] : 16'd0;
    end
  end

  // BUFFER OCCUPANCY
  logic [4:0] occupancy;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {4'd0, emit} - {4'd0, read_now} - (drop_q ? (flit_256 ? 5'd16 : 5'd4) : 5'd0);
    end
  end

  buffer_within_depth : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1) occupancy <= 5'(BUFFER_DEPTH));
  no_write_when_full : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1) !(emit && occupancy == 5'(BUFFER_DEPTH)));
  no_verdict_while_reading : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1) !((accept_q || drop_q) && reading));

endmodule

// Bad credit counter that advertises after rst_n without waiting for the aligner's lock.
module cta_credit_counter #(
  parameter int TRACKER_ENTRIES = 58
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        slot_valid,
  input  logic [1:0]  slot_channel,
  input  logic        slot_abort,
  input  logic        fabric_word_valid,
  input  logic [63:0] fabric_word_desc,
  input  logic        retry_request,
  input  logic [7:0]  expected_seq,
  input  logic        lock_event,
  input  logic [1:0]  lock_epoch,
  output logic        crd_valid,
  output logic        crd_init,
  output logic [7:0]  crd_req,
  output logic [7:0]  crd_rsp,
  output logic [7:0]  crd_data,
  output logic [7:0]  crd_io,
  output logic        crd_retry,
  output logic [7:0]  crd_retry_seq,
  output logic [7:0]  crd_ack_seq,
  output logic [1:0]  crd_epoch
);

  localparam logic [7:0] POOL [4] = '{8'd16, 8'(TRACKER_ENTRIES), 8'd112, 8'd32};

  function automatic logic [2:0] count_positions(input logic [3:0] positions);
    return 3'(positions[0]) + 3'(positions[1]) + 3'(positions[2]) + 3'(positions[3]);
  endfunction

  // TAKEN AND USED SLOTS
  logic [3:0] used_next;
  logic [3:0] taken_next [4];  // positions of the taken word per channel
  logic [3:0] used;
  logic [3:0] taken [4];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      used_next[channel] = slot_valid && !slot_abort && slot_channel == channel[1:0];
      for (int position = 0; position < 4; position++) begin
        taken_next[channel][position] = fabric_word_valid && fabric_word_desc[16 * position] && !fabric_word_desc[16 * position + 4] && fabric_word_desc[16 * position + 1 +: 2] == channel[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      taken <= '{default: '0};
    end else begin
      used <= used_next;
      taken <= taken_next;
    end
  end

  // RETURNED SLOTS
  logic [2:0] returned [4];
  logic [3:0] change [4];      // returned less used, two's complement
  logic       returned_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '{default: '0};
      change <= '{default: '0};
      returned_any <= 1'b0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        returned[channel] <= count_positions(taken[channel]);
        change[channel] <= 4'(count_positions(taken[channel])) - 4'(used[channel]);
      end
      returned_any <= |{taken[0], taken[1], taken[2], taken[3]};
    end
  end

  // AVAILABLE CREDITS
  // Each channel counts the pool less the slots still in the block, which is what an initial advertisement sends
  logic [7:0] available [4];
  logic [7:0] available_next [4];

  // The upper five bits move by at most one, so both neighbours are formed beside the low add and picked by its carry
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic [3:0] low_sum;
      logic [4:0] upper;
      low_sum = {1'b0, available[channel][2:0]} + {1'b0, change[channel][2:0]};
      upper = available[channel][7:3];
      if (low_sum[3] && !change[channel][3]) begin
        upper = available[channel][7:3] + 5'd1;
      end else if (!low_sum[3] && change[channel][3]) begin
        upper = available[channel][7:3] - 5'd1;
      end
      available_next[channel] = {upper, low_sum[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= POOL;
    end else begin
      available <= available_next;
    end
  end

  // UPDATES
  // After rst_n the block holds no epoch of its own, so the first advertisement waits for the
  // aligner to lock and steps from the partner's epoch read there. Starting from a fixed value
  // could repeat the epoch the partner holds and let its stale flits through.
  logic       port_active;
  logic       epoch_known;
  logic       advertise;
  logic [7:0] update [4];

  // The advertisement carries this cycle's returns inside its counts, so they are not sent again
  assign advertise = port_rst_n && !port_active;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      if (advertise) begin
        update[channel] = available_next[channel];
      end else if (port_rst_n && port_active) begin
        update[channel] = 8'(returned[channel]);
      end else begin
        update[channel] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_active <= 1'b0;
      epoch_known <= 1'b0;
      crd_valid <= 1'b0;
      crd_init <= 1'b0;
      crd_req <= '0;
      crd_rsp <= '0;
      crd_data <= '0;
      crd_io <= '0;
      crd_retry <= 1'b0;
      crd_retry_seq <= '0;
      crd_ack_seq <= '0;
      crd_epoch <= '0;
    end else begin
      port_active <= port_rst_n && (port_active || advertise);
      epoch_known <= epoch_known || advertise;
      crd_valid <= advertise || (port_rst_n && port_active && returned_any);
      crd_init <= advertise;
      crd_req <= update[0];
      crd_rsp <= update[1];
      crd_data <= update[2];
      crd_io <= update[3];
      crd_retry <= port_rst_n && retry_request;
      if (retry_request) begin
        crd_retry_seq <= expected_seq;
      end
      crd_ack_seq <= expected_seq;
      if (advertise) begin
        crd_epoch <= (epoch_known ? crd_epoch : lock_epoch) + 2'd1;
      end
    end
  end

  // ASSERTIONS
  for (genvar channel = 0; channel < 4; channel++) begin : g_check
    pool_exceeded : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      available[channel] <= POOL[channel])
      else $error("credit counter: more credits returned than used on channel %0d", channel);
  end

  return_in_time : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    returned_any && port_rst_n && (port_active || advertise) |=> crd_valid)
    else $error("credit counter: return of a taken word not sent");

endmodule

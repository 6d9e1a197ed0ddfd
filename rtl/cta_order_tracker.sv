// Order tracker that holds snoops behind earlier responses to the same cache line.
module cta_order_tracker #(
  parameter int TRACKER_ENTRIES = 58
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         slot_valid,
  input  logic [127:0] slot_data,
  input  logic [1:0]   slot_channel,
  input  logic         slot_eom,
  input  logic         slot_abort,
  input  logic         fabric_word_valid,
  input  logic [63:0]  fabric_word_desc,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_desc
);

  localparam int HOLD_DEPTH = 16;
  localparam logic [1:0] CHANNEL_REQUEST = 2'd0;
  localparam logic [1:0] CHANNEL_RESPONSE = 2'd1;

  // entries below the given one, for the lowest-first pick
  function automatic logic [TRACKER_ENTRIES-1:0] lower_entries(input int entry);
    logic [TRACKER_ENTRIES-1:0] mask;
    mask = '0;
    for (int index = 0; index < entry; index++) begin
      mask[index] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [5:0] entry_tag(input logic [TRACKER_ENTRIES-1:0] onehot);
    logic [5:0] tag;
    tag = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if (onehot[index]) begin
        tag = tag | index[5:0];
      end
    end
    return tag;
  endfunction

  // FREE VECTOR
  logic [TRACKER_ENTRIES-1:0] free;
  logic [TRACKER_ENTRIES-1:0] free_next;
  logic [3:0]                 position_frees;

  for (genvar position = 0; position < 4; position++) begin : g_position
    logic       valid;
    logic [1:0] channel;
    logic       abort;

    assign valid = fabric_word_desc[16 * position];
    assign channel = fabric_word_desc[16 * position + 1 +: 2];
    assign abort = fabric_word_desc[16 * position + 4];
    assign position_frees[position] = fabric_word_valid && valid && !abort && channel == CHANNEL_RESPONSE;
  end

  always_comb begin
    free_next = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      for (int position = 0; position < 4; position++) begin
        if (position_frees[position] && fabric_word_desc[16 * position + 5 +: 6] == entry[5:0]) begin
          free_next[entry] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '0;
    end else begin
      free <= free_next;
    end
  end

  // ALLOCATION
  // slot_* come straight from the decoder's output registers and serve as the first compare stage
  logic                       slot_allocate;
  logic                       slot_snoop;
  logic [45:0]                slot_address;
  logic [5:0]                 slot_tag;
  logic [TRACKER_ENTRIES-1:0] entry_valid;
  logic [TRACKER_ENTRIES-1:0] candidate;        // lowest entry that may be allocated next
  logic                       candidate_valid;
  logic [TRACKER_ENTRIES-1:0] allocate;
  logic [TRACKER_ENTRIES-1:0] reusable;         // invalid, and neither freed nor allocated, in the previous cycle
  logic [TRACKER_ENTRIES-1:0] reusable_after;
  logic [TRACKER_ENTRIES-1:0] pick_kept;
  logic [TRACKER_ENTRIES-1:0] pick_taken;

  assign slot_allocate = slot_valid && slot_channel == CHANNEL_RESPONSE && !slot_abort;
  assign slot_snoop = slot_valid && slot_channel == CHANNEL_REQUEST && slot_data[0];
  assign slot_address = slot_data[53:8];
  assign slot_tag = slot_allocate ? entry_tag(candidate) : 6'd0;
  assign allocate = slot_allocate ? candidate : '0;
  assign reusable_after = reusable & ~candidate;

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_candidate
    assign pick_kept[entry] = reusable[entry] && !(|(reusable & lower_entries(entry)));
    assign pick_taken[entry] = reusable_after[entry] && !(|(reusable_after & lower_entries(entry)));
  end

  // An entry freed in this cycle is still valid here and is kept out of reusable in the next, so it is never allocated within two cycles of its free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      reusable <= '1;
      candidate <= TRACKER_ENTRIES'(1);
      candidate_valid <= 1'b1;
    end else begin
      entry_valid <= (entry_valid & ~free) | allocate;
      reusable <= ~entry_valid & ~free & ~allocate;
      if (slot_allocate) begin
        candidate <= pick_taken;
        candidate_valid <= |reusable_after;
      end else begin
        candidate <= pick_kept;
        candidate_valid <= |reusable;
      end
    end
  end

  // TRACKER ENTRIES
  // An entry's address is written from stage 2, one cycle after its allocation, which halves the load on the decoder's slot register.
  // The snoop of that cycle is compared with stage 2 directly instead.
  logic [TRACKER_ENTRIES-1:0] entry_clk;
  logic [TRACKER_ENTRIES-1:0] entry_write;      // allocated in the previous cycle, written in this one
  logic [45:0]                stage2_address;
  logic                       bypass_match_next;
  logic [3:0]                 group_match_next [TRACKER_ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= '0;
    end else begin
      entry_write <= allocate;
    end
  end

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_entry
    logic [45:0] address;

    cta_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      address <= stage2_address;
    end

    // compare stage 1, in four address groups
    assign group_match_next[entry][0] = slot_snoop && entry_valid[entry] && !entry_write[entry] && !free[entry] && address[11:0] == slot_address[11:0];
    assign group_match_next[entry][1] = address[23:12] == slot_address[23:12];
    assign group_match_next[entry][2] = address[34:24] == slot_address[34:24];
    assign group_match_next[entry][3] = address[45:35] == slot_address[45:35];
  end

  assign bypass_match_next = slot_snoop && entry_write != '0 && stage2_address == slot_address;

  // STAGE 2
  logic                       stage2_valid;
  logic [127:0]               stage2_data;
  logic [1:0]                 stage2_channel;
  logic                       stage2_eom;
  logic                       stage2_abort;
  logic [5:0]                 stage2_tag;
  logic [3:0]                 stage2_group_match [TRACKER_ENTRIES];
  logic                       stage2_bypass_match;
  logic [TRACKER_ENTRIES-1:0] stage2_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_data <= slot_data;
    stage2_channel <= slot_channel;
    stage2_eom <= slot_eom;
    stage2_abort <= slot_abort;
    stage2_tag <= slot_tag;
    stage2_group_match <= group_match_next;
    stage2_bypass_match <= bypass_match_next;
  end

  assign stage2_address = stage2_data[53:8];

  // STAGE 3
  logic                       stage3_valid;
  logic [127:0]               stage3_data;
  logic [1:0]                 stage3_channel;
  logic                       stage3_eom;
  logic                       stage3_abort;
  logic [5:0]                 stage3_tag;
  logic [TRACKER_ENTRIES-1:0] stage3_mask;
  logic                       stage3_hold;

  // compare stage 2, where the bypassed response has moved on to stage 3 with its tag
  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_mask
    assign stage2_mask[entry] = (&stage2_group_match[entry] || (stage2_bypass_match && stage3_tag == entry[5:0])) && !free[entry];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_data <= stage2_data;
    stage3_channel <= stage2_channel;
    stage3_eom <= stage2_eom;
    stage3_abort <= stage2_abort;
    stage3_tag <= stage2_tag;
    stage3_mask <= stage2_mask;
    stage3_hold <= |stage2_mask;
  end

  // HOLD DECISION
  logic                       stage3_request;
  logic                       hold_empty;
  logic                       head_ready;
  logic                       enqueue;
  logic                       stage3_pass;
  logic                       release_head;
  logic [TRACKER_ENTRIES-1:0] written_mask;
  logic                       written_ready;

  // A request behind a held one is queued even with an empty mask, to keep requests in order
  assign stage3_request = stage3_valid && stage3_channel == CHANNEL_REQUEST;
  assign enqueue = stage3_request && (stage3_hold || !hold_empty);
  assign stage3_pass = stage3_valid && !enqueue;
  assign release_head = !hold_empty && head_ready && !stage3_pass;
  assign written_mask = stage3_mask & ~free;
  assign written_ready = ~|written_mask;

  // HOLD QUEUE
  logic [HOLD_DEPTH-1:0]      hold_write_slot;  // one-hot write pointer
  logic [HOLD_DEPTH-1:0]      hold_read_slot;   // one-hot read pointer
  logic [HOLD_DEPTH-1:0]      hold_next_slot;
  logic                       hold_single;      // exactly one request waits
  logic                       hold_full;
  logic                       hold_almost_full;
  logic [HOLD_DEPTH-1:0]      hold_clk;
  logic [127:0]               hold_data [HOLD_DEPTH];
  logic [HOLD_DEPTH-1:0]      hold_eom;
  logic [HOLD_DEPTH-1:0]      hold_abort;
  logic [TRACKER_ENTRIES-1:0] hold_mask [HOLD_DEPTH];
  logic [HOLD_DEPTH-1:0]      hold_ready;       // mask of the entry is empty
  logic [127:0]               head_data;
  logic                       head_eom;
  logic                       head_abort;

  assign hold_next_slot = {hold_read_slot[HOLD_DEPTH-2:0], hold_read_slot[HOLD_DEPTH-1]};
  assign hold_single = !hold_empty && hold_next_slot == hold_write_slot;
  assign hold_almost_full = {hold_write_slot[HOLD_DEPTH-2:0], hold_write_slot[HOLD_DEPTH-1]} == hold_read_slot;
  assign head_ready = |(hold_ready & hold_read_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_write_slot <= HOLD_DEPTH'(1);
      hold_read_slot <= HOLD_DEPTH'(1);
      hold_empty <= 1'b1;
      hold_full <= 1'b0;
    end else begin
      if (enqueue) begin
        hold_write_slot <= {hold_write_slot[HOLD_DEPTH-2:0], hold_write_slot[HOLD_DEPTH-1]};
      end
      if (release_head) begin
        hold_read_slot <= hold_next_slot;
      end
      hold_empty <= !enqueue && (hold_empty || (release_head && hold_single));
      if (enqueue && !release_head) begin
        hold_full <= hold_full || hold_almost_full;
      end else if (release_head && !enqueue) begin
        hold_full <= 1'b0;
      end
    end
  end

  // The slot at the write pointer is unused unless the queue is full, so it is written before the hold decision is known
  for (genvar slot = 0; slot < HOLD_DEPTH; slot++) begin : g_hold
    logic                       open;
    logic [TRACKER_ENTRIES-1:0] kept_mask;
    logic [127:0]               data;
    logic                       eom;
    logic                       abort;

    assign open = hold_write_slot[slot] && !hold_full;
    assign kept_mask = hold_mask[slot] & ~free;

    cta_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (open && stage3_request),
      .test_enable (test_enable),
      .gated_clk   (hold_clk[slot])
    );

    always_ff @(posedge hold_clk[slot]) begin
      data <= stage3_data;
      eom <= stage3_eom;
      abort <= stage3_abort;
    end

    assign hold_data[slot] = data;
    assign hold_eom[slot] = eom;
    assign hold_abort[slot] = abort;

    // frees of every cycle
    always_ff @(posedge clk) begin
      if (open) begin
        hold_mask[slot] <= written_mask;
        hold_ready[slot] <= written_ready;
      end else begin
        hold_mask[slot] <= kept_mask;
        hold_ready[slot] <= ~|kept_mask;
      end
    end
  end

  always_comb begin
    head_data = '0;
    head_eom = 1'b0;
    head_abort = 1'b0;
    for (int slot = 0; slot < HOLD_DEPTH; slot++) begin
      head_data = head_data | (hold_read_slot[slot] ? hold_data[slot] : 128'd0);
      head_eom = head_eom | (hold_read_slot[slot] && hold_eom[slot]);
      head_abort = head_abort | (hold_read_slot[slot] && hold_abort[slot]);
    end
  end

  // OUTPUT
  logic [14:0] out_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage3_pass || release_head;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_pass) begin
      out_data <= stage3_data;
      out_fields <= {5'd0, stage3_tag, stage3_abort, stage3_eom, stage3_channel};
    end else begin
      out_data <= head_data;
      out_fields <= {5'd0, 6'd0, head_abort, head_eom, CHANNEL_REQUEST};
    end
  end

  assign out_desc = {out_fields, out_valid};

  // ASSERTIONS
  hold_queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(enqueue && !release_head && hold_full))
    else $error("order tracker: hold queue overflow");

  allocation_without_entry : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    slot_allocate |-> candidate_valid)
    else $error("order tracker: response with no free entry");

  allocation_after_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (allocate & (free | $past(free) | $past(free, 2))) == '0)
    else $error("order tracker: entry allocated within two cycles of its free");

  free_of_idle_entry : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (free & ~entry_valid) == '0)
    else $error("order tracker: free of an entry that is not allocated");

endmodule

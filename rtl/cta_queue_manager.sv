// Word queue of one port in two data banks and a header SRAM, written and read on clk_half.
module cta_queue_manager (
  input  logic         clk,
  // verilator lint_off SYNCASYNCNET
  input  logic         rst_n,           // asynchronous clear of the falling-edge reset copy only
  // verilator lint_on SYNCASYNCNET
  input  logic         quarter_toggle,
  input  logic         qw_valid,
  input  logic         qw_half,
  input  logic [255:0] qw_data,
  input  logic [31:0]  qw_desc,
  input  logic [8:0]   head_pointer,
  input  logic         missed,
  output logic         candidate_valid,
  output logic [8:0]   candidate_tag,
  output logic [255:0] candidate_low,
  output logic [255:0] candidate_high,
  output logic [63:0]  candidate_desc,
  output logic         overflow_event
);

  // FALLING-EDGE RESET
  // The falling-edge registers take the reset through a falling-edge copy, so that its
  // fan-out is a full-cycle path. The copy is cleared with rst_n because clk_half stops
  // during reset and the copy would otherwise miss the assertion.
  logic launch_rst_n;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_rst_n <= 1'b0;
    end else begin
      launch_rst_n <= 1'b1;
    end
  end

  // QUARTER PHASE
  // The falling edge in the first half of a quarter cycle launches the second half's
  // accesses (bank 1 write, bank 0 and header reads), and the other falling edge
  // launches the first half's (bank 0 and header writes, bank 1 read).
  logic toggle_sample;
  logic first_fall;

  always_ff @(negedge clk) begin
    if (!launch_rst_n) begin
      toggle_sample <= 1'b0;
      first_fall <= 1'b0;
    end else begin
      toggle_sample <= quarter_toggle;
      first_fall <= quarter_toggle == toggle_sample;
    end
  end

  // HALF-WORD INTAKE
  // qw_* change only on clk_half rising edges, so the falling edge samples them in the
  // middle of their two core cycles.
  logic       take_low;
  logic       take_high;
  logic       full;
  logic       accept_low;
  logic       accept_high;
  logic       word_open;       // half 0 written, half 1 still to come
  logic [8:0] alloc_pointer;   // words closed so far; low bits address the open word
  logic [8:0] alloc_successor; // alloc_pointer + 1, a falling edge late

  assign take_low = qw_valid && !qw_half;
  assign take_high = qw_valid && qw_half;
  assign full = alloc_pointer[8] != head_pointer[8] && alloc_pointer[7:0] == head_pointer[7:0];
  assign accept_low = take_low && !full;
  assign accept_high = take_high && word_open;

  always_ff @(negedge clk) begin
    if (!launch_rst_n) begin
      word_open <= 1'b0;
      alloc_pointer <= 9'd0;
      alloc_successor <= 9'd1;
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= take_low && full;
      if (take_low) begin
        word_open <= !full;
      end else if (take_high) begin
        word_open <= 1'b0;
      end
      // Half 1 is never accepted on two falling edges in a row, so the successor, one
      // falling edge late, is always ready when qw_* select it.
      alloc_successor <= alloc_pointer + 9'd1;
      if (accept_high) begin
        alloc_pointer <= alloc_successor;
      end
    end
  end

  // PENDING WRITES
  // A half-word that arrives one half-cycle before its bank's write slot waits in that
  // bank's write data register, which the read in between does not use.
  logic        low_pending;
  logic        high_pending;
  logic        header_pending;
  logic [7:0]  pending_address;
  logic [31:0] desc_low;

  always_ff @(negedge clk) begin
    if (!launch_rst_n) begin
      low_pending <= 1'b0;
      high_pending <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      low_pending <= first_fall && accept_low;
      high_pending <= !first_fall && accept_high;
      header_pending <= first_fall && accept_high;
    end
  end

  always_ff @(negedge clk) begin
    if (!high_pending && !header_pending) begin
      pending_address <= alloc_pointer[7:0];
    end
    if (!word_open) begin
      desc_low <= qw_desc;
    end
  end

  // READ ISSUE
  // One word is read per quarter cycle. A word that the gearbox could not take is read
  // again from the head, because its queue entry is freed only when the gearbox takes it.
  // The read is chosen on the rising edge of the second half-cycle, a full clk_half cycle
  // after missed and head_pointer change, and launched on the next falling edge.
  logic [8:0] issue_pointer;
  logic [8:0] issue_following;
  logic [8:0] head_following;
  logic [8:0] issue_address;
  logic       issue_waiting;
  logic       head_waiting;
  logic       read_chosen;
  logic [8:0] read_address;
  logic [8:0] read_tag;

  assign issue_following = issue_pointer + 9'd1;
  assign head_following = head_pointer + 9'd1;
  assign issue_waiting = issue_pointer != alloc_pointer;
  assign head_waiting = head_pointer != alloc_pointer;
  assign issue_address = missed ? head_pointer : issue_pointer;

  // first_fall is low between the two falling edges, around the second rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= '0;
      read_chosen <= 1'b0;
      read_address <= '0;
    end else if (!first_fall) begin
      read_chosen <= missed ? head_waiting : issue_waiting;
      read_address <= issue_address;
      if (missed ? head_waiting : issue_waiting) begin
        issue_pointer <= missed ? head_following : issue_following;
      end else begin
        issue_pointer <= issue_address;
      end
    end
  end

  always_ff @(negedge clk) begin
    if (first_fall) begin
      read_tag <= read_address;
    end
  end

  // SRAM LAUNCH
  // Every macro input is launched on the falling edge, half a cycle before the macro
  // samples it, which leaves half a cycle of hold margin at the macro pins.
  logic         bank0_enable;
  logic         bank0_write;
  logic [7:0]   bank0_address;
  logic [255:0] bank0_write_data;
  logic         bank1_enable;
  logic         bank1_write;
  logic [7:0]   bank1_address;
  logic [255:0] bank1_write_data;
  logic         header_enable;
  logic         header_write;
  logic [7:0]   header_address;
  logic [63:0]  header_write_data;
  logic         bank0_read;
  logic         bank1_read;

  assign bank0_read = bank0_enable && !bank0_write;
  assign bank1_read = bank1_enable && !bank1_write;

  always_ff @(negedge clk) begin
    if (!launch_rst_n) begin
      bank0_enable <= 1'b0;
      bank0_write <= 1'b0;
      bank1_enable <= 1'b0;
      bank1_write <= 1'b0;
      header_enable <= 1'b0;
      header_write <= 1'b0;
    end else if (first_fall) begin
      bank0_enable <= read_chosen;
      bank0_write <= 1'b0;
      bank1_enable <= high_pending || accept_high;
      bank1_write <= high_pending || accept_high;
      header_enable <= read_chosen;
      header_write <= 1'b0;
    end else begin
      bank0_enable <= low_pending || accept_low;
      bank0_write <= low_pending || accept_low;
      bank1_enable <= bank0_read;
      bank1_write <= 1'b0;
      header_enable <= header_pending || accept_high;
      header_write <= header_pending || accept_high;
    end
  end

  always_ff @(negedge clk) begin
    if (first_fall) begin
      bank0_address <= read_address[7:0];
      bank1_address <= high_pending ? pending_address : alloc_pointer[7:0];
      header_address <= read_address[7:0];
    end else begin
      bank0_address <= alloc_pointer[7:0];
      bank1_address <= read_tag[7:0];
      header_address <= header_pending ? pending_address : alloc_pointer[7:0];
    end
  end

  // The write data registers take qw_* at every falling edge unless they hold a pending
  // half-word, so the wide enables do not wait for qw_valid.
  always_ff @(negedge clk) begin
    if (!low_pending) begin
      bank0_write_data <= qw_data;
    end
    if (!high_pending) begin
      bank1_write_data <= qw_data;
    end
    if (!header_pending) begin
      header_write_data <= {qw_desc, desc_low};
    end
  end

  // SRAMS
  logic [255:0] bank0_read_data;
  logic [255:0] bank1_read_data;
  logic [63:0]  header_read_data;

  cta_sram_256x256 u_bank0 (
    .clk          (clk),
    .chip_enable  (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (bank0_write_data),
    .read_data    (bank0_read_data)
  );

  cta_sram_256x256 u_bank1 (
    .clk          (clk),
    .chip_enable  (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (bank1_write_data),
    .read_data    (bank1_read_data)
  );

  cta_sram_256x64 u_header (
    .clk          (clk),
    .chip_enable  (header_enable),
    .write_enable (header_write),
    .address      (header_address),
    .write_data   (header_write_data),
    .read_data    (header_read_data)
  );

  // READ CAPTURE
  // The macros drive new read data after every access, writes included, so each read is
  // captured on the clk_half edge that follows it. The low half's edge is a clk_qtr edge,
  // so the low half waits in low_capture and moves to the outputs with the high half. The
  // outputs then change only on the clk_half edges between clk_qtr edges, and the gearbox
  // never samples them on the edge they change on.
  logic         low_read_done;
  logic         high_read_done;
  logic [8:0]   low_tag;
  logic [255:0] low_capture;
  logic [63:0]  desc_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_read_done <= 1'b0;
      high_read_done <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      low_read_done <= bank0_read;
      high_read_done <= bank1_read;
      if (high_read_done) begin
        candidate_valid <= 1'b1;
      end
    end
  end

  // low_capture loads on every edge: it is read on the edge after a low read only.
  always_ff @(posedge clk) begin
    low_capture <= bank0_read_data;
    desc_capture <= header_read_data;
    if (low_read_done) begin
      low_tag <= read_tag;
    end
    if (high_read_done) begin
      candidate_low <= low_capture;
      candidate_desc <= desc_capture;
      candidate_high <= bank1_read_data;
      candidate_tag <= low_tag;
    end
  end

endmodule

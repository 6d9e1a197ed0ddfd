// Fabric output register of one port, loaded from the queue manager's read capture on clk_qtr.
module cta_gearbox (
  input  logic         clk,
  // verilator lint_off SYNCASYNCNET
  input  logic         rst_n,           // asynchronous clear of fab_valid only
  // verilator lint_on SYNCASYNCNET
  input  logic         candidate_valid,
  input  logic [8:0]   candidate_tag,
  input  logic [255:0] candidate_low,
  input  logic [255:0] candidate_high,
  input  logic [63:0]  candidate_desc,
  output logic [8:0]   head_pointer,
  output logic         missed,
  output logic         quarter_toggle,
  output logic         fab_valid,
  output logic [511:0] fab_data,
  output logic [63:0]  fab_desc,
  input  logic         fab_ready,
  output logic         qf_valid,
  output logic [63:0]  qf_desc
);

  // HEAD MATCH
  // Only the word at the head of the queue may be loaded. A word read ahead of a stall,
  // or a stale capture, carries another tag and is ignored.
  logic head_word;
  logic output_free;
  logic load;

  assign head_word = candidate_valid && candidate_tag == head_pointer;
  assign output_free = !fab_valid || fab_ready;
  assign load = head_word && output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      missed <= 1'b0;
      quarter_toggle <= 1'b0;
    end else begin
      if (load) begin
        head_pointer <= head_pointer + 9'd1;
      end
      missed <= head_word && !output_free;
      quarter_toggle <= !quarter_toggle;
    end
  end

  // OUTPUT REGISTER
  // fab_ready is used directly: it arrives early enough in the cycle to enable the
  // output register itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_valid <= 1'b0;
    end else if (output_free) begin
      fab_valid <= head_word;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fab_data <= {candidate_high, candidate_low};
      fab_desc <= candidate_desc;
    end
  end

  // FREED WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qf_valid <= 1'b0;
    end else begin
      qf_valid <= fab_valid && fab_ready;
    end
  end

  always_ff @(posedge clk) begin
    qf_desc <= fab_desc;
  end

endmodule

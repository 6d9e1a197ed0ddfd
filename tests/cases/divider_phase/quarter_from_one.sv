// Bad clock generator whose quarter divider is held at 1 in reset, so clk_qtr first rises at edge R+3.
module cta_clock_gen (
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_half,
  output logic clk_qtr,
  output logic phase_half,
  output logic phase_qtr,
  output logic half_rst_n,
  output logic qtr_rst_n,
  output logic port_rst_n
);

  // The port reset and the divided-clock synchronizers take the core reset asynchronously,
  // the dividers synchronously.
  // verilator lint_off SYNCASYNCNET
  logic       core_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic       half_divider;
  logic       quarter_divider;
  logic [3:0] port_reset_delay;

  // CORE RESET
  cta_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n)
  );

  // DIVIDERS
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      half_divider <= 1'b0;
      quarter_divider <= 1'b1;
    end else begin
      half_divider <= !half_divider;
      quarter_divider <= quarter_divider ^ !half_divider;
    end
  end

  // DIVIDER PHASE
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      phase_half <= 1'b0;
      phase_qtr <= 1'b0;
    end else begin
      phase_half <= !half_divider;
      phase_qtr <= !half_divider && !quarter_divider;
    end
  end

  // TEST CLOCK MUXES
  cta_clock_mux u_half_clock_mux (
    .clk_func    (half_divider),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (clk_half)
  );

  cta_clock_mux u_qtr_clock_mux (
    .clk_func    (quarter_divider),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (clk_qtr)
  );

  // DIVIDED CLOCK RESETS
  // Both synchronizers take the core reset rather than rst_n, so neither can release
  // before the dividers run.
  cta_reset_sync u_half_reset_sync (
    .clk        (clk_half),
    .rst_n      (core_rst_n),
    .rst_sync_n (half_rst_n)
  );

  cta_reset_sync u_qtr_reset_sync (
    .clk        (clk_qtr),
    .rst_n      (core_rst_n),
    .rst_sync_n (qtr_rst_n)
  );

  // PORT RESET
  // The partitions leave reset four core cycles after the clk_qtr domain, so the queue
  // managers and registers are running before the first half-word or event.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_reset_delay <= '0;
    end else begin
      port_reset_delay <= {port_reset_delay[2:0], qtr_rst_n};
    end
  end

  assign port_rst_n = port_reset_delay[3];

endmodule

module divider_phase_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // The include sits in a folder of its own for each mode.
  `include "divider_clocks.svh"

  localparam int RESETS = 4;
  localparam int CHECKED_CYCLES = 512;      // core cycles checked after each release
  localparam int REPORTED_ERRORS = 20;
  localparam real HALF_PERIOD = MASTER_PERIOD / 2.0;

  // DESIGN
  logic clk_core = 1'b0;
  logic rst_n;                              // unknown until the first assertion
  logic test_mode = TEST_MODE;
  logic phase_half;
  logic phase_qtr;

`ifdef NETLIST
  // The clock generator inside the top's netlist. Only the clock generator's inputs are driven, and
  // scan_en is held at 0 in both modes, because the phase registers are scan flops there.
  cta_top u_top (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .phase_half (phase_half),
    .phase_qtr  (phase_qtr)
  );
`else
  cta_clock_gen u_clock_gen (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clk_half   (),
    .clk_qtr    (),
    .phase_half (phase_half),
    .phase_qtr  (phase_qtr),
    .half_rst_n (),
    .qtr_rst_n  (),
    .port_rst_n ()
  );
`endif

  // BOOKKEEPING
  int errors = 0;
  bit reset_applied = 1'b0;                 // rst_n asserted since the last anchor
  bit in_reset = 1'b0;
  int rising_edges_in_reset = 0;
  bit anchor_pending = 1'b0;                // edge R seen, the anchor is the next rising edge
  bit anchored = 1'b0;
  int edge_index = 0;                       // clk_core edges after the anchor, which is edge 0
  int anchored_cycles = 0;
  realtime last_edge_time;
  int pin_changes [CLOCKS];
  realtime pin_change_time [CLOCKS];
  realtime first_rise [CLOCKS];

  task automatic report_error(string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $error("%0.1f ps: %s", $realtime, message);
    end
  endtask

  // Index of a clock by its SDC name, or -1
  function automatic int clock_named(string name);
    for (int clock = 0; clock < CLOCKS; clock++) begin
      if (CLOCK_NAME[clock] == name && CLOCK_DIVIDED[clock]) begin
        return clock;
      end
    end
    return -1;
  endfunction

  // Level of a generated clock in the interval that opens with clk_core edge INDEX after the
  // anchor. The anchor is master edge 1 of the SDC numbering.
  function automatic logic expected_level(int clock, int index);
    int first;
    int span;
    int position;
    first = CLOCK_EDGES[clock][0];
    span = CLOCK_EDGES[clock][2] - first;
    position = ((index + 1 - first) % span + span) % span;
    return (position < CLOCK_EDGES[clock][1] - first) ^ CLOCK_INVERTED[clock];
  endfunction

  // Level of a divided clock from its reset to its first edge: low, or high where the SDC inverts it
  function automatic logic held_level(int clock);
    return CLOCK_INVERTED[clock];
  endfunction

  // Whether a divided clock is expected to rise at clk_core edge INDEX after the anchor
  function automatic bit expected_rise(int clock, int index);
    logic previous;
    previous = (index == 0) ? held_level(clock) : expected_level(clock, index - 1);
    return expected_level(clock, index) == 1'b1 && previous == 1'b0;
  endfunction

  // EDGES OF THE CLOCK PINS
  // Each change is only recorded here and judged a quarter period later, so the order of events
  // inside the clk_core time step can't matter.
  for (genvar clock = 0; clock < CLOCKS; clock++) begin : pin_edges
    always @(clock_pin[clock]) begin
      pin_changes[clock]++;
      pin_change_time[clock] = $realtime;
    end
  end

  always begin
    #(HALF_PERIOD);
    clk_core = ~clk_core;
    last_edge_time = $realtime;
  end

  // SAMPLING
  // A quarter period after every clk_core edge
  task automatic sample(bit rising);
    int half_clock;
    int qtr_clock;
    bit held;

    if (anchored) begin
      edge_index++;
    end else if (anchor_pending && rising) begin
      anchored = 1'b1;
      anchor_pending = 1'b0;
      edge_index = 0;
      foreach (first_rise[clock]) first_rise[clock] = -1.0;
    end else if (rising && reset_applied && !in_reset && core_reset_released) begin
      anchor_pending = 1'b1;
    end
    if (anchored && rising) begin
      anchored_cycles++;
    end
    if (in_reset && rising) begin
      rising_edges_in_reset++;
    end
    held = reset_applied && !anchored && (!in_reset || rising_edges_in_reset >= 2);

    for (int clock = 0; clock < CLOCKS; clock++) begin
      logic expected;
      if (!reset_applied) begin
        pin_changes[clock] = 0;
        continue;
      end
      if (pin_changes[clock] > 1) begin
        report_error($sformatf("%s changed %0d times in one half cycle", CLOCK_NAME[clock], pin_changes[clock]));
      end else if (pin_changes[clock] == 1 && pin_change_time[clock] != last_edge_time) begin
        report_error($sformatf("%s changed at %0.1f ps, not on the clk_core edge at %0.1f ps",
          CLOCK_NAME[clock], pin_change_time[clock], last_edge_time));
      end
      pin_changes[clock] = 0;

      if (!CLOCK_DIVIDED[clock]) begin
        expected = clk_core;
      end else if (anchored) begin
        expected = expected_level(clock, edge_index);
      end else if (held) begin
        expected = held_level(clock);
      end else begin
        continue;
      end
      if (clock_pin[clock] !== expected) begin
        if (anchored) begin
          report_error($sformatf("%s is %b after clk_core edge %0d from the anchor (SDC master edge %0d), expected %b",
            CLOCK_NAME[clock], clock_pin[clock], edge_index, edge_index + 1, expected));
        end else begin
          report_error($sformatf("%s is %b before the anchor, expected %b", CLOCK_NAME[clock], clock_pin[clock], expected));
        end
      end
      if (anchored && CLOCK_DIVIDED[clock] && first_rise[clock] < 0.0 && clock_pin[clock] === 1'b1 && rising) begin
        first_rise[clock] = last_edge_time;
        $display("%0.1f ps: %s first rises %0d core cycles after the anchor (edge R+%0d)", $realtime, CLOCK_NAME[clock],
          edge_index / 2, edge_index / 2 + 1);
      end
    end

    // Divider phase outputs, for the clocks that the SDC divides
    half_clock = clock_named("clk_half");
    qtr_clock = clock_named("clk_qtr");
    if (rising && reset_applied && (held || anchored)) begin
      if (half_clock >= 0 && phase_half !== (anchored && expected_rise(half_clock, edge_index))) begin
        report_error($sformatf("phase_half is %b in the core cycle that starts at edge %0d from the anchor", phase_half, edge_index));
      end
      if (qtr_clock >= 0 && phase_qtr !== (anchored && expected_rise(qtr_clock, edge_index))) begin
        report_error($sformatf("phase_qtr is %b in the core cycle that starts at edge %0d from the anchor", phase_qtr, edge_index));
      end
    end
  endtask

  initial begin
    forever begin
      @(clk_core);
      #(HALF_PERIOD / 2.0);
      sample(clk_core === 1'b1);
    end
  end

  // RESETS
  // rst_n is asserted and released between clk_core edges, at a different offset and divider phase
  // each time.
  initial begin
    $display("mode %s: clk_core %0.1f ps, test_mode %b", MODE_NAME, MASTER_PERIOD, TEST_MODE);
    for (int clock = 0; clock < CLOCKS; clock++) begin
      $display("  %s: edges %0d %0d %0d%s", CLOCK_NAME[clock], CLOCK_EDGES[clock][0], CLOCK_EDGES[clock][1],
        CLOCK_EDGES[clock][2], CLOCK_INVERTED[clock] ? ", inverted" : "");
    end

    #(HALF_PERIOD / 3.0);
    for (int reset = 0; reset < RESETS; reset++) begin
      rst_n = 1'b0;
      if (!reset_applied) begin
        foreach (pin_changes[clock]) pin_changes[clock] = 0;
      end
      reset_applied = 1'b1;
      in_reset = 1'b1;
      anchored = 1'b0;
      anchor_pending = 1'b0;
      rising_edges_in_reset = 0;
      repeat (8 + reset) @(posedge clk_core);
      #(MASTER_PERIOD * (0.15 + 0.2 * reset));
      rst_n = 1'b1;
      in_reset = 1'b0;
      anchored_cycles = 0;

      repeat (CHECKED_CYCLES + reset + 8) @(posedge clk_core);
      if (anchored_cycles < CHECKED_CYCLES) begin
        report_error($sformatf("only %0d core cycles checked after release %0d", anchored_cycles, reset));
      end
      for (int clock = 0; clock < CLOCKS; clock++) begin
        if (CLOCK_DIVIDED[clock] && first_rise[clock] < 0.0) begin
          report_error($sformatf("%s never rose after release %0d", CLOCK_NAME[clock], reset));
        end
      end
      #(MASTER_PERIOD * (0.1 + 0.23 * reset));
    end

    if (errors == 0) begin
      $display("DIVIDER PHASE PASS %s: %0d resets, %0d core cycles checked after each", MODE_NAME, RESETS, CHECKED_CYCLES);
    end else begin
      $display("DIVIDER PHASE FAIL %s: %0d errors", MODE_NAME, errors);
    end
    $finish;
  end

endmodule

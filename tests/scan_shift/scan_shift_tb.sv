module scan_shift_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // The include and the design wrapper are written for each netlist by scan_chains.tcl.
  `include "chains.svh"

  localparam int MARGIN = 64;               // pattern bits beyond the longest chain
  localparam int REPORTED_ERRORS = 20;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      result = (CHAIN_LENGTH[chain] > result) ? CHAIN_LENGTH[chain] : result;
      result = (CHAIN_LATENCY[chain] > result) ? CHAIN_LATENCY[chain] : result;
    end
    return result;
  endfunction

  localparam int PATTERN_LENGTH = longest() + MARGIN;
  localparam int CYCLES = PATTERN_LENGTH + longest() + 2;

  logic clk_core = 1'b0;
  logic [CHAINS-1:0] chain_in;
  wire [CHAINS-1:0] chain_out;

  scan_dut u_dut (
    .clk_core  (clk_core),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  // PATTERN
  bit pattern [CHAINS][PATTERN_LENGTH];
  logic captured [CHAINS][CYCLES];

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h9E37_79B9 ^ (32'h0100_0193 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
        state = next_state(state);
        pattern[chain][bit_index] = state[16];
      end
    end
  end

  // SHIFT
  // scan_in changes a quarter period after each rising edge and scan_out is sampled three quarters
  // after it, clear of the falling edge on which the SDFL flops shift.
  initial begin
    forever #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    $display("%0d chains, %0d-bit pattern, %0d shift cycles of %0.0f ps", CHAINS, PATTERN_LENGTH, CYCLES, SHIFT_PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk_core);
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = (cycle < PATTERN_LENGTH) ? pattern[chain][cycle] : 1'b0;
      end
      #(SHIFT_PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = chain_out[chain];
      end
    end
    judge();
    $finish;
  end

  // CHECK
  // Each pattern bit must leave its chain after the chain's latency, complemented where the chain
  // inverts. A chain that fails is searched for the latency and polarity that fit it best.
  function automatic int bits_right(int chain, int latency, bit inverted);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN_LENGTH && latency + bit_index < CYCLES; bit_index++) begin
      if (captured[chain][latency + bit_index] === (pattern[chain][bit_index] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic judge();
    int failed = 0;
    int errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int latency = CHAIN_LATENCY[chain];
      int wrong = 0;
      int unknown = 0;
      int first_wrong = -1;
      for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
        logic seen = captured[chain][latency + bit_index];
        if (seen !== (pattern[chain][bit_index] ^ CHAIN_INVERTED[chain])) begin
          wrong++;
          if ($isunknown(seen)) unknown++;
          if (first_wrong < 0) first_wrong = bit_index;
        end
      end
      if (wrong == 0) begin
        $display("%s: %0d flops, latency %0d, %sinverted, %0d bits through", CHAIN_NAME[chain], CHAIN_LENGTH[chain],
          latency, CHAIN_INVERTED[chain] ? "" : "not ", PATTERN_LENGTH);
      end else begin
        int best_latency = 0;
        bit best_inverted = 1'b0;
        int best = -1;
        for (int trial = 0; trial <= longest() + MARGIN / 2; trial++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            int count = bits_right(chain, trial, polarity[0]);
            if (count > best) begin
              best = count;
              best_latency = trial;
              best_inverted = polarity[0];
            end
          end
        end
        failed++;
        errors++;
        if (errors <= REPORTED_ERRORS) begin
          $error("%s: %0d of %0d bits wrong (%0d unknown), first at bit %0d; expected latency %0d %sinverted, best fit latency %0d %sinverted with %0d bits right",
            CHAIN_NAME[chain], wrong, PATTERN_LENGTH, unknown, first_wrong, latency, CHAIN_INVERTED[chain] ? "" : "not ",
            best_latency, best_inverted ? "" : "not ", best);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, longest %0d, %0d-bit pattern", CHAINS, longest(), PATTERN_LENGTH);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule

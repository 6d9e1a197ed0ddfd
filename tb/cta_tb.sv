module cta_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import cta_ref_pkg::*;
  import cta_partner_pkg::*;

  localparam int PORTS = 8;
  localparam real PPM = 1.0e-6;
  localparam int REGISTER_ID = 12'h000;
  localparam int REGISTER_CONFIG = 12'h004;
  localparam int CONTROL = 'h00;
  localparam int CRC_ERRORS = 'h04;
  localparam int DISCARDS = 'h08;
  localparam int RETRIES = 'h0C;
  localparam int OVERFLOWS = 'h10;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam int AXI_LATENCY = 24;          // clk_half cycles from handshake to response
  localparam int REGISTER_REACH = 8;        // clk_half cycles for a write to reach a partition
  localparam int QUEUE_WORDS = 256;
  localparam int SPARSE_CYCLES = 800;

  // Core cycles to crd_init: two synchronizer flops and two more before the port leaves reset,
  // the divided-clock synchronizers and four cycles more after rst_n, the register path after a write.
  localparam int PORT_RESET_TO_INIT = 8;
  localparam int BLOCK_RESET_TO_INIT = 32;
  localparam int ENABLE_TO_INIT = 2 * REGISTER_REACH + 8;

  // Until a port has advertised once after rst_n, it advertises only when its aligner locks. From the
  // worst boundary the aligner slips 16 times on 68-byte flits (four bytes each) or 15 times on
  // 256-byte flits (a beat each). A slip costs the failing flit and the one framed behind it, and two
  // passes lock, so the hunt takes 34 flits of 4.25 beats, or 32 flits of 16 beats and a skipped beat
  // per slip. crd_init follows the last beat of the locking flit by 5 cycles. Two cycles more cover a
  // rate-matching idle and the clk_rx offset.
  localparam int HUNT_TO_INIT_68 = 1 + (34 * 17 + 3) / 4 + 5 + 2;
  localparam int HUNT_TO_INIT_256 = 32 * 16 + 15 + 5 + 2;

  // CLOCKS AND RESETS
  string test_name;
  real core_period = 640.0;
  real rx_period [PORTS] = '{default: 640.0};
  real rx_phase [PORTS] = '{default: 0.0};
  bit clocks_ready = 1'b0;
  bit rx_stopped = 1'b0;                    // PHY clocks held low
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic rst_rx_n [PORTS];

  // PHY, CREDIT AND FABRIC PORTS
  logic phy_valid [PORTS];
  logic [127:0] phy_data [PORTS];
  logic crd_valid [PORTS];
  logic crd_init [PORTS];
  logic [7:0] crd_req [PORTS];
  logic [7:0] crd_rsp [PORTS];
  logic [7:0] crd_data [PORTS];
  logic [7:0] crd_io [PORTS];
  logic crd_retry [PORTS];
  logic [7:0] crd_retry_seq [PORTS];
  logic [7:0] crd_ack_seq [PORTS];
  logic [1:0] crd_epoch [PORTS];
  logic fab_valid [PORTS];
  logic [511:0] fab_data [PORTS];
  logic [63:0] fab_desc [PORTS];
  logic fab_ready [PORTS];

  // PASS-THROUGH, REGISTERS, PHASE AND TEST PORTS
  logic [1055:0] pt_in;
  logic [1055:0] pt_out;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic phase_half;
  logic phase_qtr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // RUN CONTROL
  int workload_cycles = 3000;
  int run_cycles = 2000;
  int collide_iterations = 5;
  int watchdog_cycles = 12000;

  // MODELS
  cta_ref_port models [PORTS];
  cta_partner partners [PORTS];
  int tracker_entries = 48;

  // CLOCK GENERATION
  initial begin
    wait (clocks_ready);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  for (genvar p = 0; p < PORTS; p++) begin : rx
    logic clk = 1'b0;

    initial begin
      wait (clocks_ready);
      #(rx_phase[p]);
      forever begin
        #(rx_period[p] / 2.0);
        clk = !clk && !rx_stopped;
      end
    end

    // The link partner drives each beat half a cycle ahead of the edge that takes it, which is
    // a clk_core edge in test mode.
    always @(negedge clk) if (test_mode !== 1'b1) drive_phy(p);
    always @(negedge clk_core) if (test_mode === 1'b1) drive_phy(p);
  end

  function automatic void drive_phy(int p);
    bit valid;
    bit [127:0] data;
    if (partners[p] == null) return;
    partners[p].next_beat(valid, data);
    phy_valid[p] = valid;
    phy_data[p] = data;
  endfunction

  // DESIGN
  cta_top dut (
    .clk_core          (clk_core),
    .clk_rx0           (rx[0].clk),
    .clk_rx1           (rx[1].clk),
    .clk_rx2           (rx[2].clk),
    .clk_rx3           (rx[3].clk),
    .clk_rx4           (rx[4].clk),
    .clk_rx5           (rx[5].clk),
    .clk_rx6           (rx[6].clk),
    .clk_rx7           (rx[7].clk),
    .rst_n             (rst_n),
    .rst_rx0_n         (rst_rx_n[0]),
    .rst_rx1_n         (rst_rx_n[1]),
    .rst_rx2_n         (rst_rx_n[2]),
    .rst_rx3_n         (rst_rx_n[3]),
    .rst_rx4_n         (rst_rx_n[4]),
    .rst_rx5_n         (rst_rx_n[5]),
    .rst_rx6_n         (rst_rx_n[6]),
    .rst_rx7_n         (rst_rx_n[7]),
    .phy_p0_valid      (phy_valid[0]),
    .phy_p0_data       (phy_data[0]),
    .crd_p0_valid      (crd_valid[0]),
    .crd_p0_init       (crd_init[0]),
    .crd_p0_req        (crd_req[0]),
    .crd_p0_rsp        (crd_rsp[0]),
    .crd_p0_data       (crd_data[0]),
    .crd_p0_io         (crd_io[0]),
    .crd_p0_retry      (crd_retry[0]),
    .crd_p0_retry_seq  (crd_retry_seq[0]),
    .crd_p0_ack_seq    (crd_ack_seq[0]),
    .crd_p0_epoch      (crd_epoch[0]),
    .fab_p0_valid      (fab_valid[0]),
    .fab_p0_data       (fab_data[0]),
    .fab_p0_desc       (fab_desc[0]),
    .fab_p0_ready      (fab_ready[0]),
    .phy_p1_valid      (phy_valid[1]),
    .phy_p1_data       (phy_data[1]),
    .crd_p1_valid      (crd_valid[1]),
    .crd_p1_init       (crd_init[1]),
    .crd_p1_req        (crd_req[1]),
    .crd_p1_rsp        (crd_rsp[1]),
    .crd_p1_data       (crd_data[1]),
    .crd_p1_io         (crd_io[1]),
    .crd_p1_retry      (crd_retry[1]),
    .crd_p1_retry_seq  (crd_retry_seq[1]),
    .crd_p1_ack_seq    (crd_ack_seq[1]),
    .crd_p1_epoch      (crd_epoch[1]),
    .fab_p1_valid      (fab_valid[1]),
    .fab_p1_data       (fab_data[1]),
    .fab_p1_desc       (fab_desc[1]),
    .fab_p1_ready      (fab_ready[1]),
    .phy_p2_valid      (phy_valid[2]),
    .phy_p2_data       (phy_data[2]),
    .crd_p2_valid      (crd_valid[2]),
    .crd_p2_init       (crd_init[2]),
    .crd_p2_req        (crd_req[2]),
    .crd_p2_rsp        (crd_rsp[2]),
    .crd_p2_data       (crd_data[2]),
    .crd_p2_io         (crd_io[2]),
    .crd_p2_retry      (crd_retry[2]),
    .crd_p2_retry_seq  (crd_retry_seq[2]),
    .crd_p2_ack_seq    (crd_ack_seq[2]),
    .crd_p2_epoch      (crd_epoch[2]),
    .fab_p2_valid      (fab_valid[2]),
    .fab_p2_data       (fab_data[2]),
    .fab_p2_desc       (fab_desc[2]),
    .fab_p2_ready      (fab_ready[2]),
    .phy_p3_valid      (phy_valid[3]),
    .phy_p3_data       (phy_data[3]),
    .crd_p3_valid      (crd_valid[3]),
    .crd_p3_init       (crd_init[3]),
    .crd_p3_req        (crd_req[3]),
    .crd_p3_rsp        (crd_rsp[3]),
    .crd_p3_data       (crd_data[3]),
    .crd_p3_io         (crd_io[3]),
    .crd_p3_retry      (crd_retry[3]),
    .crd_p3_retry_seq  (crd_retry_seq[3]),
    .crd_p3_ack_seq    (crd_ack_seq[3]),
    .crd_p3_epoch      (crd_epoch[3]),
    .fab_p3_valid      (fab_valid[3]),
    .fab_p3_data       (fab_data[3]),
    .fab_p3_desc       (fab_desc[3]),
    .fab_p3_ready      (fab_ready[3]),
    .phy_p4_valid      (phy_valid[4]),
    .phy_p4_data       (phy_data[4]),
    .crd_p4_valid      (crd_valid[4]),
    .crd_p4_init       (crd_init[4]),
    .crd_p4_req        (crd_req[4]),
    .crd_p4_rsp        (crd_rsp[4]),
    .crd_p4_data       (crd_data[4]),
    .crd_p4_io         (crd_io[4]),
    .crd_p4_retry      (crd_retry[4]),
    .crd_p4_retry_seq  (crd_retry_seq[4]),
    .crd_p4_ack_seq    (crd_ack_seq[4]),
    .crd_p4_epoch      (crd_epoch[4]),
    .fab_p4_valid      (fab_valid[4]),
    .fab_p4_data       (fab_data[4]),
    .fab_p4_desc       (fab_desc[4]),
    .fab_p4_ready      (fab_ready[4]),
    .phy_p5_valid      (phy_valid[5]),
    .phy_p5_data       (phy_data[5]),
    .crd_p5_valid      (crd_valid[5]),
    .crd_p5_init       (crd_init[5]),
    .crd_p5_req        (crd_req[5]),
    .crd_p5_rsp        (crd_rsp[5]),
    .crd_p5_data       (crd_data[5]),
    .crd_p5_io         (crd_io[5]),
    .crd_p5_retry      (crd_retry[5]),
    .crd_p5_retry_seq  (crd_retry_seq[5]),
    .crd_p5_ack_seq    (crd_ack_seq[5]),
    .crd_p5_epoch      (crd_epoch[5]),
    .fab_p5_valid      (fab_valid[5]),
    .fab_p5_data       (fab_data[5]),
    .fab_p5_desc       (fab_desc[5]),
    .fab_p5_ready      (fab_ready[5]),
    .phy_p6_valid      (phy_valid[6]),
    .phy_p6_data       (phy_data[6]),
    .crd_p6_valid      (crd_valid[6]),
    .crd_p6_init       (crd_init[6]),
    .crd_p6_req        (crd_req[6]),
    .crd_p6_rsp        (crd_rsp[6]),
    .crd_p6_data       (crd_data[6]),
    .crd_p6_io         (crd_io[6]),
    .crd_p6_retry      (crd_retry[6]),
    .crd_p6_retry_seq  (crd_retry_seq[6]),
    .crd_p6_ack_seq    (crd_ack_seq[6]),
    .crd_p6_epoch      (crd_epoch[6]),
    .fab_p6_valid      (fab_valid[6]),
    .fab_p6_data       (fab_data[6]),
    .fab_p6_desc       (fab_desc[6]),
    .fab_p6_ready      (fab_ready[6]),
    .phy_p7_valid      (phy_valid[7]),
    .phy_p7_data       (phy_data[7]),
    .crd_p7_valid      (crd_valid[7]),
    .crd_p7_init       (crd_init[7]),
    .crd_p7_req        (crd_req[7]),
    .crd_p7_rsp        (crd_rsp[7]),
    .crd_p7_data       (crd_data[7]),
    .crd_p7_io         (crd_io[7]),
    .crd_p7_retry      (crd_retry[7]),
    .crd_p7_retry_seq  (crd_retry_seq[7]),
    .crd_p7_ack_seq    (crd_ack_seq[7]),
    .crd_p7_epoch      (crd_epoch[7]),
    .fab_p7_valid      (fab_valid[7]),
    .fab_p7_data       (fab_data[7]),
    .fab_p7_desc       (fab_desc[7]),
    .fab_p7_ready      (fab_ready[7]),
    .pt_in             (pt_in),
    .pt_out            (pt_out),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .phase_half        (phase_half),
    .phase_qtr         (phase_qtr),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // MONITOR STATE
  longint core_edge = 0;
  bit block_in_reset = 1'b1;
  longint reset_edge = 0;
  bit phase_running = 0;
  int half_position = 0;
  int qtr_position = 0;
  bit fabric_prev_valid [PORTS] = '{default: 0};
  bit fabric_prev_ready [PORTS] = '{default: 0};
  logic [511:0] fabric_prev_data [PORTS] = '{default: 0};
  logic [63:0] fabric_prev_desc [PORTS] = '{default: 0};
  int ready_percent [PORTS] = '{default: 0};
  bit ready_hold [PORTS] = '{default: 0};
  int take_limit [PORTS] = '{default: -1};  // words the fabric may still take, -1 for any
  int words_taken [PORTS] = '{default: 0};
  int last_ack [PORTS] = '{default: 0};
  bit quiet [PORTS] = '{default: 0};
  bit expect_full_init [PORTS] = '{default: 0};
  int retry_pulses [PORTS] = '{default: 0};
  longint last_retry_edge [PORTS] = '{default: 0};
  int last_retry_sequence [PORTS] = '{default: 0};
  int episodes_matched [PORTS] = '{default: 0};
  longint init_deadline [PORTS] = '{default: 0};
  bit epoch_known [PORTS] = '{default: 0};  // the port has advertised since rst_n
  longint init_edge [PORTS] = '{default: 0};
  bit cutting [PORTS] = '{default: 0};      // rst_rxN_n just asserted, a request may still leave
  logic [1055:0] pt_history[$];
  bit axi_prev_awready = 0;
  bit axi_prev_arready = 0;
  bit axi_prev_bvalid = 0;
  bit axi_prev_bready = 0;
  bit axi_prev_rvalid = 0;
  bit axi_prev_rready = 0;
  logic [31:0] axi_prev_rdata = 0;
  bit exact_latency = 0;                    // read latencies checked cycle by cycle
  int writes_open = 0;
  int reads_open = 0;
  int axi_samples = 0;
  bit axi_prev_awvalid = 0;
  bit axi_prev_arvalid = 0;
  longint write_handshake = 0;
  longint read_handshake = 0;
  bit monitor_on = 0;
  event cycle_done;                         // raised after the monitor, once per core cycle
  int branches = 0;                         // forked test branches still running
  bit write_busy = 0;
  bit read_busy = 0;

  function automatic void fail(string text);
    report_error(-1, text);
  endfunction

  always @(posedge clk_core) core_edge++;

  always @(negedge clk_core) begin
    if (monitor_on) monitor_cycle();
    -> cycle_done;
  end

  function automatic void monitor_cycle();
    check_phase();
    check_reset_outputs();
    for (int p = 0; p < PORTS; p++) begin
      check_credit_port(p);
      if (models[p] != null) models[p].credit_tick(core_edge);
    end
    // In test mode clk_qtr is clk_core, so the pass-through bus moves every core cycle.
    if (test_mode === 1'b1 && !block_in_reset) begin
      for (int p = 0; p < PORTS; p++) if (fab_valid[p] !== 1'b0) report_error(p, "fabric word presented in test mode");
      check_pass_through();
    end else if (phase_qtr === 1'b1 && !block_in_reset) begin
      for (int p = 0; p < PORTS; p++) check_fabric_port(p);
      check_pass_through();
    end
    if (half_position == 1 && !block_in_reset) check_axi_outputs();
  endfunction

  // DIVIDER PHASE
  function automatic void check_phase();
    if (block_in_reset) begin
      if (core_edge - reset_edge > 2 && (phase_half !== 1'b0 || phase_qtr !== 1'b0))
        fail($sformatf("phase_half %b and phase_qtr %b during rst_n", phase_half, phase_qtr));
      phase_running = 1'b0;
      half_position = 99;
      qtr_position = 99;
      return;
    end
    if ($isunknown({phase_half, phase_qtr})) begin
      fail("phase outputs unknown after reset");
      return;
    end
    if (phase_qtr && !phase_half) fail("phase_qtr without phase_half");
    if (phase_half) begin
      if (!phase_running) begin
        if (!phase_qtr) fail("first clk_half edge after reset is not a clk_qtr edge");
      end else if (half_position != 1) begin
        fail($sformatf("phase_half after %0d core cycles", half_position + 1));
      end
      half_position = 0;
    end else if (phase_running) begin
      half_position++;
      if (half_position > 1) fail("phase_half missing");
    end
    if (phase_qtr) begin
      if (phase_running && qtr_position != 3) fail($sformatf("phase_qtr after %0d core cycles", qtr_position + 1));
      qtr_position = 0;
      phase_running = 1'b1;
    end else if (phase_running) begin
      qtr_position++;
      if (qtr_position > 3) fail("phase_qtr missing");
    end
  endfunction

  // Outputs held low by rst_n
  function automatic void check_reset_outputs();
    if (!block_in_reset && scan_out !== '0) fail($sformatf("scan_out %04h outside scan mode", scan_out));
    if (!block_in_reset) return;
    for (int p = 0; p < PORTS; p++) begin
      if (fab_valid[p] !== 1'b0) fail($sformatf("fab_p%0d_valid %b during rst_n", p, fab_valid[p]));
      if (core_edge - reset_edge > 4 && (crd_valid[p] !== 1'b0 || crd_retry[p] !== 1'b0))
        fail($sformatf("crd_p%0d_valid %b or retry %b during rst_n", p, crd_valid[p], crd_retry[p]));
    end
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI ready and valid outputs %b during rst_n", {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
  endfunction

  // CREDIT INTERFACE
  // The port's side is checked at its pins, and the outputs of each core cycle reach the link partner
  // after the link's latency.
  typedef struct packed {
    logic       live;
    logic       valid;
    logic       init;
    logic       full_init;
    logic [7:0] request;
    logic [7:0] response;
    logic [7:0] data;
    logic [7:0] io;
    logic [1:0] epoch;
    logic       retry;
    logic [7:0] retry_sequence;
    logic [7:0] ack;
    longint     at_edge;
  } credit_word_t;

  credit_word_t credit_wire [PORTS][$];

  function automatic void check_credit_port(int p);
    int counts [4];
    int expected_epoch;
    credit_word_t word;
    if (partners[p] == null) return;
    word = '0;
    word.at_edge = core_edge;
    if (!block_in_reset) begin
      if ($isunknown({crd_valid[p], crd_retry[p]})) begin
        fail($sformatf("crd_p%0d_valid or retry unknown", p));
        return;
      end
      if (quiet[p] && (crd_valid[p] || crd_retry[p]))
        report_error(p, $sformatf("credit update (valid %b) or retry (%b) while the port is in reset", crd_valid[p], crd_retry[p]));
      if (!crd_valid[p] && {crd_req[p], crd_rsp[p], crd_data[p], crd_io[p]} !== '0)
        report_error(p, $sformatf("credit counts %0d %0d %0d %0d without crd_valid", crd_req[p], crd_rsp[p], crd_data[p], crd_io[p]));
      if (crd_valid[p] && !crd_init[p] && {crd_req[p], crd_rsp[p], crd_data[p], crd_io[p]} == '0)
        report_error(p, "credit update that returns nothing");
      if (init_deadline[p] != 0 && core_edge > init_deadline[p] && partners[p].takes_init()) begin
        report_error(p, $sformatf("no initial advertisement by core edge %0d", init_deadline[p]));
        init_deadline[p] = 0;
      end
      if (crd_valid[p]) begin
        counts[CHANNEL_REQUEST] = crd_req[p];
        counts[CHANNEL_RESPONSE] = crd_rsp[p];
        counts[CHANNEL_DATA] = crd_data[p];
        counts[CHANNEL_IO] = crd_io[p];
        if (crd_init[p]) begin
          $display("%0.3f ns: port %0d initial credits %0d %0d %0d %0d in epoch %0d", $realtime / 1000.0, p,
                   counts[0], counts[1], counts[2], counts[3], crd_epoch[p]);
          init_deadline[p] = 0;
          // After rst_n the port steps from the epoch on the partner's flits, after a port reset from its own.
          if (epoch_known[p]) begin
            expected_epoch = (models[p].port_epoch + 1) % 4;
            if (crd_epoch[p] != 2'(expected_epoch))
              report_error(p, $sformatf("initial advertisement in epoch %0d after epoch %0d", crd_epoch[p], models[p].port_epoch));
          end else begin
            expected_epoch = (models[p].partner_epoch + 1) % 4;
            if (crd_epoch[p] != 2'(expected_epoch))
              report_error(p, $sformatf("initial advertisement in epoch %0d after rst_n, expected %0d as the link partner's flits carry epoch %0d",
                           crd_epoch[p], expected_epoch, models[p].partner_epoch));
          end
          models[p].port_epoch = int'(crd_epoch[p]);
          epoch_known[p] = 1'b1;
          init_edge[p] = core_edge;
          if (partners[p].takes_init()) models[p].credit_advertised();
        end else begin
          if (trace) $display("%0.3f ns: port %0d credits %0d %0d %0d %0d at core edge %0d", $realtime / 1000.0, p, counts[0], counts[1], counts[2], counts[3], core_edge);
          models[p].credit_returned(counts, core_edge);
        end
      end
      if (crd_epoch[p] !== 2'(models[p].port_epoch))
        report_error(p, $sformatf("crd_epoch %b, the port's epoch is %0d", crd_epoch[p], models[p].port_epoch));
      if (crd_retry[p] && crd_retry_seq[p] != crd_ack_seq[p])
        report_error(p, $sformatf("crd_retry_seq %0d differs from crd_ack_seq %0d", crd_retry_seq[p], crd_ack_seq[p]));
      word.live = 1'b1;
      word.valid = crd_valid[p];
      word.init = crd_init[p];
      word.full_init = expect_full_init[p];
      word.request = crd_req[p];
      word.response = crd_rsp[p];
      word.data = crd_data[p];
      word.io = crd_io[p];
      word.epoch = crd_epoch[p];
      word.retry = crd_retry[p];
      word.retry_sequence = crd_retry_seq[p];
      word.ack = crd_ack_seq[p];
    end
    if (partners[p].latency == 0) begin
      deliver_credits(p, word);
    end else begin
      credit_wire[p].push_back(word);
      while (credit_wire[p].size() > partners[p].latency) deliver_credits(p, credit_wire[p].pop_front());
    end
  endfunction

  function automatic void deliver_credits(int p, credit_word_t word);
    int counts [4];
    int ack;
    if (!word.live) return;
    counts = '{int'(word.request), int'(word.response), int'(word.data), int'(word.io)};
    if (word.valid && word.init) begin
      partners[p].initial_credits(counts, int'(word.epoch), word.full_init);
      last_ack[p] = 0;
    end else if (word.valid) begin
      partners[p].credits_returned(counts);
    end
    // Requests sent before rst_n still reach the partner, but the port's count starts again.
    if (word.retry && word.at_edge > reset_edge) check_retry(p, int'(word.retry_sequence), word.at_edge);
    else if (word.retry) partners[p].retry(int'(word.retry_sequence));
    ack = int'(word.ack);
    if (partners[p].state == LINK_UP) begin
      if (((ack - last_ack[p]) & 255) > 1) report_error(p, $sformatf("crd_ack_seq moved from %0d to %0d in one cycle", last_ack[p], ack));
      partners[p].acknowledge(ack);
    end
    last_ack[p] = ack;
  endfunction

  // A retry opens an episode the model expects, or repeats the last one after 512 cycles.
  // A request may still leave in the few cycles after rst_rxN_n is asserted, when the partner is already down.
  function automatic void check_retry(int p, int sequence_number, longint retry_edge);
    if (trace) $display("%0.3f ns: port %0d retry from %0d at core edge %0d", $realtime / 1000.0, p, sequence_number, retry_edge);
    if (partners[p].state != LINK_UP && !cutting[p]) report_error(p, "retry request before the initial advertisement");
    // After a lost alignment the repeat may be held back while the port hunts, so any multiple of 512 counts.
    if (retry_pulses[p] > 0 && sequence_number == last_retry_sequence[p] &&
        (retry_edge - last_retry_edge[p] == RETRY_REPEAT ||
         (models[p].alignment_lost && (retry_edge - last_retry_edge[p]) % RETRY_REPEAT == 0))) begin
      // repeat of an unanswered request
    end else if (episodes_matched[p] < models[p].episode_sequence.size()) begin
      if (sequence_number != models[p].episode_sequence[episodes_matched[p]])
        report_error(p, $sformatf("retry from %0d, expected from %0d", sequence_number, models[p].episode_sequence[episodes_matched[p]]));
      episodes_matched[p]++;
    end else if (sequence_number == 0 && partners[p].acked == 0 && (partners[p].state == LINK_UP || cutting[p])) begin
      // Every link starts in replay wait, so the timer asks for flit 0 until one is accepted. Flits the
      // model already took were dropped while the port still hunted, which the counters don't show.
      if (models[p].expected != 0) begin
        $display("note: port %0d locked after its preamble and asked for flit 0 again; its counters are not checked", p);
        models[p].counters_valid = 1'b0;
      end
    end else begin
      report_error(p, $sformatf("unexpected retry from %0d, %0d core cycles after the previous one", sequence_number,
                   retry_pulses[p] > 0 ? retry_edge - last_retry_edge[p] : -1));
    end
    retry_pulses[p]++;
    last_retry_edge[p] = retry_edge;
    last_retry_sequence[p] = sequence_number;
    partners[p].retry(sequence_number);
  endfunction

  // FABRIC
  // Called in the first core cycle of each clk_qtr cycle, whose edge took any handshake
  function automatic void check_fabric_port(int p);
    bit ready;
    if (models[p] == null) return;
    if (fabric_prev_valid[p] && fabric_prev_ready[p]) begin
      if (trace) $display("%0.3f ns: port %0d word taken at core edge %0d", $realtime / 1000.0, p, core_edge);
      models[p].take_word(fabric_prev_data[p], fabric_prev_desc[p], core_edge);
      words_taken[p]++;
    end
    if ($isunknown(fab_valid[p])) begin
      fail($sformatf("fab_p%0d_valid unknown", p));
      return;
    end
    if (fabric_prev_valid[p] && !fabric_prev_ready[p])
      if (fab_valid[p] !== 1'b1 || fab_data[p] !== fabric_prev_data[p] || fab_desc[p] !== fabric_prev_desc[p])
        report_error(p, "fabric word changed before the fabric took it");
    if (fab_valid[p] && fab_desc[p][0] !== 1'b1) report_error(p, $sformatf("word presented with descriptor %016h", fab_desc[p]));
    fabric_prev_valid[p] = fab_valid[p];
    fabric_prev_data[p] = fab_data[p];
    fabric_prev_desc[p] = fab_desc[p];
    ready = !ready_hold[p] && ($urandom_range(99, 0) < ready_percent[p]);
    if (take_limit[p] == 0) ready = 1'b0;
    else if (take_limit[p] > 0 && ready && fab_valid[p] === 1'b1) take_limit[p]--;
    fab_ready[p] = ready;
    fabric_prev_ready[p] = ready;
  endfunction

  function automatic logic [1055:0] random_bus();
    logic [1055:0] value;
    for (int i = 0; i < 33; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic void check_pass_through();
    logic [1055:0] value;
    if (pt_history.size() >= 2 && pt_out !== pt_history[pt_history.size() - 2])
      fail("pt_out is not pt_in of two clk_qtr cycles before");
    case ($urandom_range(15, 0))
      0: value = '0;
      1: value = '1;
      2: value = {33{32'hAAAA_5555}};
      default: value = random_bus();
    endcase
    pt_in = value;
    pt_history.push_back(value);
    if (pt_history.size() > 2) void'(pt_history.pop_front());
  endfunction

  // AXI4-LITE
  function automatic void check_axi_outputs();
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("AXI ready or valid output unknown");
      return;
    end
    if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
    if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) fail("s_axi_awready without both valids");
    if (s_axi_arready && !s_axi_arvalid) fail("s_axi_arready without s_axi_arvalid");
    if (axi_samples > 0 && s_axi_awready && !axi_prev_awvalid) fail("s_axi_awready in the cycle s_axi_awvalid rose");
    if (axi_samples > 0 && s_axi_arready && !axi_prev_arvalid) fail("s_axi_arready in the cycle s_axi_arvalid rose");
    if (s_axi_awready && axi_prev_awready) fail("s_axi_awready high for two cycles");
    if (s_axi_arready && axi_prev_arready) fail("s_axi_arready high for two cycles");
    if (axi_prev_bvalid && !axi_prev_bready && !s_axi_bvalid) fail("s_axi_bvalid dropped before s_axi_bready");
    if (axi_prev_rvalid && !axi_prev_rready && (!s_axi_rvalid || s_axi_rdata !== axi_prev_rdata)) fail("read data changed before s_axi_rready");
    if (s_axi_bvalid && writes_open == 0) fail("s_axi_bvalid with no write outstanding");
    if (s_axi_rvalid && reads_open == 0) fail("s_axi_rvalid with no read outstanding");
    if (s_axi_awvalid && s_axi_awready) begin
      writes_open++;
      write_handshake = core_edge;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      reads_open++;
      read_handshake = core_edge;
    end
    axi_samples++;
    axi_prev_awvalid = s_axi_awvalid && !s_axi_awready;
    axi_prev_arvalid = s_axi_arvalid && !s_axi_arready;
    if (s_axi_bvalid && s_axi_bready) writes_open--;
    if (s_axi_rvalid && s_axi_rready) reads_open--;
    axi_prev_awready = s_axi_awready;
    axi_prev_arready = s_axi_arready;
    axi_prev_bvalid = s_axi_bvalid;
    axi_prev_bready = s_axi_bready;
    axi_prev_rvalid = s_axi_rvalid;
    axi_prev_rready = s_axi_rready;
    axi_prev_rdata = s_axi_rdata;
  endfunction

  // Inputs change in the first core cycle of a clk_half cycle and are sampled in the second.
  task automatic axi_drive_tick();
    do @(cycle_done); while (half_position != 0);
  endtask

  task automatic axi_write_once(input int address, input logic [31:0] value, output logic [1:0] response, input int bready_delay);
    int waited;
    longint started;
    response = 2'bxx;
    started = reset_edge;
    axi_drive_tick();
    if (block_in_reset || started != reset_edge) return;
    s_axi_awaddr = 12'(address);
    s_axi_wdata = value;
    s_axi_wstrb = 4'($urandom);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    forever begin
      @(cycle_done);
      if (block_in_reset || started != reset_edge) return;
      if (s_axi_awready === 1'b1) break;
      axi_drive_tick();
      if (++waited > 32) begin
        fail($sformatf("write to %03h never accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    axi_drive_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    forever begin
      if (waited >= bready_delay) s_axi_bready = 1'b1;
      @(cycle_done);
      if (block_in_reset || started != reset_edge) return;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
      axi_drive_tick();
      if (++waited > AXI_LATENCY + bready_delay) begin
        fail($sformatf("no write response from %03h within %0d cycles", address, AXI_LATENCY));
        break;
      end
    end
    if (s_axi_bvalid === 1'b1 && waited >= AXI_LATENCY && bready_delay == 0)
      fail($sformatf("write response from %03h after %0d cycles", address, waited + 1));
    axi_drive_tick();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_once(input int address, output logic [31:0] value, output logic [1:0] response, input int rready_delay);
    int waited;
    longint started;
    value = 'x;
    response = 2'bxx;
    started = reset_edge;
    axi_drive_tick();
    if (block_in_reset || started != reset_edge) return;
    s_axi_araddr = 12'(address);
    s_axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(cycle_done);
      if (block_in_reset || started != reset_edge) return;
      if (s_axi_arready === 1'b1) break;
      axi_drive_tick();
      if (++waited > 32) begin
        fail($sformatf("read of %03h never accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    axi_drive_tick();
    s_axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      if (waited >= rready_delay) s_axi_rready = 1'b1;
      @(cycle_done);
      if (block_in_reset || started != reset_edge) return;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        value = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      axi_drive_tick();
      if (++waited > AXI_LATENCY + rready_delay) begin
        fail($sformatf("no read data from %03h within %0d cycles", address, AXI_LATENCY));
        break;
      end
    end
    if (s_axi_rvalid === 1'b1 && waited >= AXI_LATENCY && rready_delay == 0)
      fail($sformatf("read data from %03h after %0d cycles", address, waited + 1));
    // The handshake edge counts as the first cycle
    if (exact_latency && s_axi_rvalid === 1'b1 && rready_delay == 0 && read_latency(address) > 0 && waited + 1 != read_latency(address))
      fail($sformatf("read data from %03h after %0d cycles, expected %0d", address, waited + 1, read_latency(address)));
    axi_drive_tick();
    s_axi_rready = 1'b0;
  endtask

  // Test branches share the master, one write and one read at a time
  task automatic axi_write(input int address, input logic [31:0] value, output logic [1:0] response, input int bready_delay = 0);
    while (write_busy) @(cycle_done);
    write_busy = 1'b1;
    axi_write_once(address, value, response, bready_delay);
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input int address, output logic [31:0] value, output logic [1:0] response, input int rready_delay = 0);
    while (read_busy) @(cycle_done);
    read_busy = 1'b1;
    axi_read_once(address, value, response, rready_delay);
    read_busy = 1'b0;
  endtask

  // clk_half cycles from the read handshake to s_axi_rvalid; 0 where none is specified
  function automatic int read_latency(int address);
    if (address == REGISTER_ID || address == REGISTER_CONFIG) return 1;
    if (address >= 'h100 && address < 'h900 && address[7:0] <= OVERFLOWS && address[1:0] == 0) return 2 * (address / 'h100 - 1) + 3;
    return 0;
  endfunction

  function automatic int port_register(int p, int offset);
    return 'h100 * (p + 1) + offset;
  endfunction

  task automatic write_expect(int address, logic [31:0] value, logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_write(address, value, response);
    if (response !== expected) fail($sformatf("write to %03h answered %b, expected %b", address, response, expected));
  endtask

  task automatic read_expect(int address, logic [31:0] expected, logic [31:0] mask = '1, logic [1:0] expected_response = OKAY);
    logic [31:0] value;
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== expected_response) fail($sformatf("read of %03h answered %b, expected %b", address, response, expected_response));
    else if ((value & mask) !== (expected & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h", address, value, expected));
  endtask

  // WAITING
  task automatic wait_core(int cycles);
    repeat (cycles) @(cycle_done);
  endtask

  task automatic wait_links(int limit);
    bit all_up;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(cycle_done);
      all_up = 1'b1;
      foreach (partners[p]) if (partners[p].state != LINK_UP) all_up = 1'b0;
      if (all_up) return;
    end
    foreach (partners[p]) if (partners[p].state != LINK_UP) report_error(p, "no initial credit advertisement");
  endtask

  // Every partner past the null flits it sends after crd_init
  task automatic wait_trained(int limit);
    bit all_trained;
    for (int cycle = 0; cycle < limit; cycle++) begin
      all_trained = 1'b1;
      foreach (partners[p]) if (partners[p].state != LINK_UP || partners[p].training_left > 0) all_trained = 1'b0;
      if (all_trained) return;
      @(cycle_done);
    end
    foreach (partners[p]) if (partners[p].state != LINK_UP || partners[p].training_left > 0) report_error(p, "link partner still training");
  endtask

  task automatic wait_link(int p, int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(cycle_done);
      if (partners[p].state == LINK_UP) return;
    end
    report_error(p, "no initial credit advertisement");
  endtask

  // RESETS
  // Allowance for the hunt before the first advertisement after rst_n, and for the first beat to arrive
  function automatic int hunt_allowance(int p);
    if (epoch_known[p]) return 0;
    return (partners[p].wide ? HUNT_TO_INIT_256 : HUNT_TO_INIT_68) + partners[p].latency;
  endfunction

  // rst_n asserted at a chosen point of the current core cycle. Partners that miss it stay up.
  task automatic assert_block_reset(bit keep_streaming, bit partners_miss_it = 1'b0);
    rst_n = 1'b0;
    block_in_reset = 1'b1;
    reset_edge = core_edge;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    pt_history.delete();
    axi_prev_awready = 1'b0;
    axi_prev_arready = 1'b0;
    axi_prev_bvalid = 1'b0;
    axi_prev_rvalid = 1'b0;
    writes_open = 0;
    reads_open = 0;
    axi_samples = 0;
    axi_prev_awvalid = 1'b0;
    axi_prev_arvalid = 1'b0;
    foreach (partners[p]) begin
      fabric_prev_valid[p] = 1'b0;
      models[p].block_reset();
      models[p].credit_suspend();
      if (partners_miss_it) partners[p].miss_reset();
      else if (keep_streaming) partners[p].relink(!partners[p].wide);
      else partners[p].down();
      expect_full_init[p] = 1'b1;
      epoch_known[p] = 1'b0;
      episodes_matched[p] = 0;
      retry_pulses[p] = 0;
    end
    #1;
    check_reset_outputs();
  endtask

  task automatic release_block_reset();
    rst_n = 1'b1;
    block_in_reset = 1'b0;
    foreach (partners[p]) begin
      if (partners[p].state == LINK_DOWN && !partners[p].streaming && !partners[p].wide) partners[p].restart();
      models[p].resume();
      init_deadline[p] = core_edge + BLOCK_RESET_TO_INIT + hunt_allowance(p);
    end
  endtask

  // Flit size set through CONTROL, which needs the port disabled first
  task automatic set_flit_size(int p, bit wide, bit empty);
    expect_full_init[p] = empty;
    write_expect(port_register(p, CONTROL), 32'h0);
    models[p].port_reset();
    models[p].credit_suspend();
    if (partners[p].streaming && partners[p].state != LINK_UP) partners[p].relink(1'b0);
    else partners[p].down();
    wait_core(2 * REGISTER_REACH + 4);
    partners[p].wide = wide;
    if (partners[p].streaming) partners[p].accept_next_init();
    else partners[p].restart();
    write_expect(port_register(p, CONTROL), wide ? 32'h3 : 32'h1);
    models[p].resume();
    init_deadline[p] = core_edge + ENABLE_TO_INIT + hunt_allowance(p);
  endtask

  task automatic read_configuration();
    logic [31:0] value;
    logic [1:0] response;
    axi_read(REGISTER_CONFIG, value, response);
    if (response !== OKAY) fail($sformatf("CONFIG read answered %b", response));
    if (value[15:8] != POOL_REQUEST || value[23:16] != POOL_DATA || value[31:24] != POOL_IO)
      fail($sformatf("CONFIG %08h does not give pools of %0d, %0d and %0d", value, POOL_REQUEST, POOL_DATA, POOL_IO));
    if (value[7:0] < 8 || value[7:0] > 64) fail($sformatf("CONFIG gives %0d tracker entries", value[7:0]));
    else tracker_entries = int'(value[7:0]);
    foreach (partners[p]) begin
      models[p].set_tracker_entries(tracker_entries);
      partners[p].set_pools(POOL_REQUEST, tracker_entries, POOL_DATA, POOL_IO);
    end
  endtask

  // Power-up reset, configuration and link start on every port
  task automatic start_block(bit wide [PORTS]);
    // A netlist starts from any state, and a flop behind a reset synchronizer that powers up already
    // asserted gets no clearing edge until rst_n is pulsed below; the design's own assertions wait
    // for that, as the bench's checks do.
    $assertoff;
    foreach (partners[p]) begin
      rst_rx_n[p] = 1'b0;
      partners[p].wide = 1'b0;
      partners[p].down();
      ready_percent[p] = 100;
      fab_ready[p] = 1'b1;
      expect_full_init[p] = 1'b1;
      epoch_known[p] = 1'b0;
    end
    pt_in = random_bus();

    // A flop cleared by `negedge` keeps its power-up value when its reset synchronizer powers up
    // already asserted, so rst_n is pulsed once unobserved to give every asynchronous clear an edge.
    #1;
    rst_n = 1'b0;
    clocks_ready = 1'b1;
    wait_core(16);
    rst_n = 1'b1;
    wait_core(32);
    #(core_period / 4.0);
    rst_n = 1'b0;
    #1;
    monitor_on = 1'b1;
    $asserton;
    reset_edge = core_edge;

    wait_core(16);
    #(core_period / 4.0);
    foreach (partners[p]) rst_rx_n[p] = 1'b1;
    wait_core(2);
    #(core_period / 3.0);
    rst_n = 1'b1;
    block_in_reset = 1'b0;
    foreach (partners[p]) begin
      if (!wide[p]) partners[p].restart();
      init_deadline[p] = core_edge + BLOCK_RESET_TO_INIT + hunt_allowance(p);
    end
    read_configuration();
    for (int p = 0; p < PORTS; p++) if (wide[p]) set_flit_size(p, 1'b1, 1'b1);
    wait_links(1200);
  endtask

  task automatic use_formats(int formats[$]);
    foreach (partners[p]) partners[p].formats = formats;
  endtask

  task automatic start_traffic(int snoop_percent = 50, int line_pool = 32);
    foreach (partners[p]) begin
      partners[p].snoop_percent = snoop_percent;
      partners[p].line_pool = line_pool;
      partners[p].auto_traffic = 1'b1;
    end
  endtask

  // Stop the partners and wait until every flit is acknowledged, every word taken and every credit home.
  task automatic drain(int limit = 3000);
    bit done;
    foreach (partners[p]) begin
      partners[p].auto_traffic = 1'b0;
      ready_hold[p] = 1'b0;
      ready_percent[p] = 100;
    end
    for (int cycle = 0; cycle < limit; cycle += 8) begin
      wait_core(8);
      done = 1'b1;
      foreach (partners[p]) begin
        if (!partners[p].idle() || fab_valid[p] !== 1'b0 || models[p].credits_outstanding() > 0) done = 1'b0;
        for (int c = 0; c < 4; c++) if (partners[p].credit[c] != partners[p].pool[c]) done = 1'b0;
      end
      if (done) break;
    end
    wait_core(40);
  endtask

  // An idle link's replay-wait timer may add a request while the read is on its way.
  task automatic read_retries(int p);
    logic [31:0] value;
    logic [1:0] response;
    int seen;
    seen = retry_pulses[p];
    axi_read(port_register(p, RETRIES), value, response);
    if (response !== OKAY || value < seen || value > retry_pulses[p])
      fail($sformatf("RETRIES of port %0d reads %0d, %0d to %0d requests seen", p, value, seen, retry_pulses[p]));
  endtask

  task automatic check_counters(int p, bit check_errors = 1'b1);
    if (check_errors && models[p].counters_valid) begin
      read_expect(port_register(p, CRC_ERRORS), 32'(models[p].crc_errors));
      read_expect(port_register(p, DISCARDS), 32'(models[p].discards));
      read_expect(port_register(p, RETRIES), 32'(retry_pulses[p]));
    end
    read_expect(port_register(p, OVERFLOWS), 32'h0);
  endtask

  task automatic finish_checks(bit counters = 1'b0);
    foreach (models[p]) begin
      models[p].final_check();
      partners[p].final_check();
      if (episodes_matched[p] != models[p].episode_sequence.size())
        report_error(p, $sformatf("%0d retry requests expected, %0d seen", models[p].episode_sequence.size(), episodes_matched[p]));
    end
    if (counters) for (int p = 0; p < PORTS; p++) check_counters(p);
  endtask

  // PORT RESET
  task automatic assert_port_reset(int p);
    $display("%0.3f ns: rst_rx%0d_n asserted", $realtime / 1000.0, p);
    rst_rx_n[p] = 1'b0;
    models[p].port_reset();
    models[p].credit_suspend();
    partners[p].down();
    expect_full_init[p] = 1'b0;
    cutting[p] = 1'b1;
    branches++;
    fork
      begin
        wait_core(4);
        if (rst_rx_n[p] === 1'b0) quiet[p] = 1'b1;
        // Requests the model expects that had not left by now are cut by the reset.
        while (models[p].episode_sequence.size() > episodes_matched[p]) void'(models[p].episode_sequence.pop_back());
        cutting[p] = 1'b0;
        branches--;
      end
    join_none
  endtask

  // The link partner sends again from the first clk_rx cycle after the release.
  task automatic release_port_reset(int p);
    quiet[p] = 1'b0;
    rst_rx_n[p] = 1'b1;
    models[p].resume();
    init_deadline[p] = core_edge + PORT_RESET_TO_INIT + hunt_allowance(p);
    partners[p].restart();
  endtask

  // Leave a data message open at the port: its last flit is accepted, the rest never sent
  task automatic open_data_message(int p);
    cta_flit flit;
    int counts [4];
    int open_count;
    int predicted;
    int candidates [$];
    partners[p].auto_traffic = 1'b0;
    for (int waited = 0; waited < 2000 && (partners[p].replay_pointer < partners[p].next_new || partners[p].outgoing.size() > 0); waited++)
      wait_core(1);
    wait_core(60);
    open_count = models[p].current().message_count[CHANNEL_DATA] % MESSAGE_SLOTS;
    candidates = '{9, 11, 12, 13};
    predicted = open_count;
    do begin
      candidates.shuffle();
      foreach (candidates[i]) begin
        flit = partners[p].template_flit(candidates[i]);
        flit.channel_counts(counts);
        if ((predicted + counts[CHANNEL_DATA]) % MESSAGE_SLOTS != 0) break;
      end
      partners[p].directed.push_back(flit);
      predicted += counts[CHANNEL_DATA];
    end while (predicted % MESSAGE_SLOTS == 0);
    for (int waited = 0; waited < 2000 && (partners[p].directed.size() > 0 || partners[p].acked != partners[p].next_new); waited++)
      wait_core(1);
    if (partners[p].acked != partners[p].next_new) report_error(p, "flit that opens a data message never acknowledged");
    wait_core(24);
    if (models[p].current().message_count[CHANNEL_DATA] % MESSAGE_SLOTS == 0)
      report_error(p, $sformatf("bench failed to leave a data message open (%0d data slots before, flit format %0d)",
                   open_count, flit.format));
  endtask

  // TESTS
  task automatic test_workload();
    bit wide [PORTS];
    real rate;
    real lowest;
    foreach (wide[p]) wide[p] = (p < 4);
    start_block(wide);
    foreach (partners[p]) begin
      partners[p].rate_match_step = 100.0 * PPM;
      partners[p].rate_match_level = 0.9 - 0.1 * p;
      partners[p].measuring = 1'b1;
    end
    start_traffic();
    wait_core(workload_cycles);
    foreach (partners[p]) partners[p].measuring = 1'b0;
    drain();
    finish_checks(1'b1);
    lowest = 1.0e9;
    foreach (partners[p]) begin
      rate = partners[p].delivered_gbps(rx_period[p]);
      $display("port %0d: %0d flits measured, %0.3f Gb/s delivered intact", p, partners[p].measured.size(), rate);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE sustained_gbps %0.3f", lowest);
    $display("FIGURE cycles %0d", workload_cycles);
  endtask

  task automatic test_back_to_back();
    bit wide [PORTS];
    foreach (wide[p]) wide[p] = p[0];
    start_block(wide);
    use_formats('{1, 2, 3, 4, 7, 8, 9, 10, 11, 12, 13, 14, 15});
    start_traffic();
    wait_core(run_cycles / 3);
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      branches++;
      fork
        begin
          partners[port].auto_traffic = 1'b0;
          wait_core(40 + 8 * port);
          set_flit_size(port, !wide[port], 1'b0);
          wait_link(port, 1200);
          partners[port].auto_traffic = 1'b1;
          branches--;
        end
      join_none
    end
    while (branches > 0) wait_core(1);
    wait_core(run_cycles / 3);
    drain();
    finish_checks(1'b1);
  endtask

  // The response's word is taken at swept distances from the snoop's arrival.
  task automatic collide_port(int p, int first_offset);
    cta_flit flit;
    bit [45:0] line;
    longint release_edge;
    int offset;
    int length;
    for (int iteration = 0; iteration < collide_iterations; iteration++) begin
      offset = first_offset + 8 * iteration;
      line = {6'(p), 28'h5A5A5A5, 6'(iteration), 6'h3F};
      ready_hold[p] = 1'b1;
      flit = partners[p].template_flit(5);
      flit.slot[0][53:8] = line;
      partners[p].directed.push_back(flit);
      for (int waited = 0; waited < 1000 && (partners[p].directed.size() > 0 || partners[p].outgoing.size() > 0); waited++)
        wait_core(1);
      wait_core(60);

      // Snoop flit placed so that its last beat ends `offset` core cycles before the release edge
      length = partners[p].wide ? 16 : 5;
      release_edge = core_edge + 64;
      while (release_edge % 4 != 0) release_edge++;
      while (core_edge < release_edge - offset - length - 1) wait_core(1);
      flit = partners[p].template_flit(6);
      flit.slot[0][0] = 1'b1;
      flit.slot[0][53:8] = line;
      flit.slot[1][53:8] = line ^ 46'h1;
      partners[p].directed.push_back(flit);
      while (core_edge < release_edge) wait_core(1);
      ready_hold[p] = 1'b0;
      wait_core(120);
      if (models[p].undelivered() > 0) report_error(p, $sformatf("snoop to line %012h not delivered", line));
    end
  endtask

  task automatic wait_sent(int p);
    for (int waited = 0; waited < 1000 && (partners[p].directed.size() > 0 || partners[p].outgoing.size() > 0); waited++)
      wait_core(1);
  endtask

  // Requests for the hold queue, a snoop to `line` first. Flits carry 4 or 1 requests at 68 bytes,
  // and 4 or 3 at 256 bytes, so a wide port can't send 1, 2 or 5.
  function automatic void push_requests(int p, int count, bit [45:0] line);
    cta_flit flit;
    bit first;
    first = 1'b1;
    while (count > 0) begin
      if (partners[p].wide) flit = partners[p].template_flit(count % 4 == 0 ? 12 : 10);
      else flit = partners[p].template_flit(count >= 4 ? 1 : 12);
      for (int k = 0; k < flit.slot_total(); k++) begin
        if (flit.slot_channel(k) != CHANNEL_REQUEST) continue;
        flit.slot[k][0] = first;
        if (first) flit.slot[k][53:8] = line;
        first = 1'b0;
        count--;
      end
      partners[p].directed.push_back(flit);
    end
  endfunction

  // A snoop held behind a response whose word waits at the stalled fabric port, with `requests`
  // requests in all, and the response at another word position in each case. Slots other than
  // requests that arrive behind the snoop reach the fabric first, because the snoop can't leave
  // the hold queue before the response's word is taken.
  // With `taken` responses ahead at 68 bytes, the response to the line gets tag `taken`, since the
  // tracker gives out its lowest free entry.
  task automatic hold_snoop(int p, int requests, int case_number, int taken = 0);
    cta_flit flit;
    bit [45:0] line;
    line = {6'(p), 28'h3C3C3C3, 6'(case_number), 6'h15};
    ready_hold[p] = 1'b1;
    if (taken == 0) begin
      flit = partners[p].template_flit(2);
      flit.slot[(p + 2 + 2 * case_number) % 4][53:8] = line;
    end else begin
      for (int i = 0; i < taken / 4; i++) partners[p].directed.push_back(partners[p].template_flit(2));
      for (int i = 0; i < taken % 4 + 1; i++) begin
        flit = partners[p].template_flit(5);
        flit.slot[1][0] = 1'b0;
        partners[p].directed.push_back(flit);
      end
      void'(partners[p].directed.pop_back());
      flit.slot[0][53:8] = line;
    end
    partners[p].directed.push_back(flit);
    wait_sent(p);
    wait_core(60);
    if (fab_valid[p] !== 1'b1) report_error(p, "response word not waiting at the fabric port");
    snoop_behind(p, requests, line);
  endtask

  // A response alone at the last position of a word that waits at the fabric, the words ahead of it
  // taken, and its tag from the middle of the tracker (one more than a multiple of four)
  task automatic hold_snoop_alone(int p, int tag);
    cta_flit flit;
    bit [45:0] line;
    line = {6'(p), 28'h3C3C3C3, 6'(3), 6'h15};
    ready_hold[p] = 1'b1;
    for (int i = 0; i < tag / 4; i++) partners[p].directed.push_back(partners[p].template_flit(2));
    flit = partners[p].template_flit(8);
    flit.slot[0][0] = 1'b0;
    flit.slot[1][0] = 1'b0;
    flit.slot[3][53:8] = line;
    partners[p].directed.push_back(flit);
    wait_sent(p);
    wait_core(60);
    take_limit[p] = tag / 4;
    ready_hold[p] = 1'b0;
    for (int waited = 0; waited < 400 && take_limit[p] > 0; waited++) wait_core(1);
    wait_core(60);
    if (fab_valid[p] !== 1'b1 || fab_desc[p][48] !== 1'b1 || fab_desc[p][50:49] !== 2'(CHANNEL_RESPONSE) ||
        fab_desc[p][58:53] !== 6'(tag) || fab_data[p][3 * 128 + 8 +: 46] !== line)
      report_error(p, $sformatf("bench failed to leave the response with tag %0d at the last position of the waiting word", tag));
    snoop_behind(p, 4, line);
  endtask

  // The snoop and the slots behind it, then the fabric released
  task automatic snoop_behind(int p, int requests, bit [45:0] line);
    cta_epoch epoch;
    int first;
    int snoop;
    epoch = models[p].current();
    first = epoch.slots.size();
    push_requests(p, requests, line);
    wait_sent(p);
    wait_core(30);
    partners[p].directed.push_back(partners[p].template_flit(3));
    wait_sent(p);
    wait_core(60);
    take_limit[p] = -1;
    ready_hold[p] = 1'b0;
    for (int waited = 0; waited < 1000 && models[p].undelivered() > 0; waited++) wait_core(1);
    snoop = -1;
    for (int k = first; k < epoch.slots.size(); k++) begin
      if (snoop < 0 && epoch.slots[k].snoop) snoop = k;
      else if (snoop >= 0 && epoch.slots[k].channel != CHANNEL_REQUEST && epoch.slots[k].word >= epoch.slots[snoop].word)
        report_error(p, $sformatf("%s accepted after a held snoop left in word %0d, the snoop in word %0d",
                     channel_name(epoch.slots[k].channel), epoch.slots[k].word, epoch.slots[snoop].word));
    end
    if (snoop < 0) report_error(p, "held snoop not found");
    for (int waited = 0; waited < 200 && partners[p].credit[CHANNEL_REQUEST] != partners[p].pool[CHANNEL_REQUEST]; waited++) wait_core(1);
  endtask

  task automatic test_snoop_collide();
    bit wide [PORTS];
    foreach (wide[p]) wide[p] = (p % 4 == 3);
    start_block(wide);
    foreach (partners[p]) partners[p].auto_traffic = 1'b0;

    // Each port fills its hold queue with the head at its own slot. The first case moves the
    // pointers on from 0 and the second fills all 16 entries.
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      branches++;
      fork
        begin
          if ((port + 12) % 16 != 0) hold_snoop(port, (port + 12) % 16, 0);
          hold_snoop(port, POOL_REQUEST, 1);
          if (!partners[port].wide) begin
            hold_snoop(port, 4, 2, tracker_entries - 1 - port % 4);
            hold_snoop_alone(port, 4 * (port + 3) + 1);
          end
          branches--;
        end
      join_none
    end
    while (branches > 0) wait_core(1);

    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      branches++;
      fork
        begin
          collide_port(port, port - 12);
          branches--;
        end
      join_none
    end
    while (branches > 0) wait_core(1);

    // random collisions under traffic and backpressure
    foreach (ready_percent[p]) ready_percent[p] = 40 + 8 * p;
    use_formats('{1, 2, 5, 6, 7, 8, 15});
    start_traffic(80, 4);
    wait_core(run_cycles / 2);
    drain();
    finish_checks(1'b1);
  endtask

  // R(A) in a damaged flit, S(A) in the next
  task automatic retry_case(int p, int damage, bit lose_request);
    cta_flit response;
    cta_flit snoop;
    bit [45:0] line;
    line = {6'(p), 34'h2_4242_4242, 6'(damage + 2 * lose_request)};
    response = partners[p].template_flit(2);
    response.slot[0][53:8] = line;
    response.damage_count = damage;
    snoop = partners[p].template_flit(1);
    snoop.slot[0][0] = 1'b1;
    snoop.slot[0][53:8] = line;
    if (lose_request) partners[p].ignore_retries = 1;
    partners[p].directed.push_back(response);
    partners[p].directed.push_back(snoop);
    for (int waited = 0; waited < 2000 && partners[p].directed.size() > 0; waited++) wait_core(1);
    wait_core(lose_request || damage > 1 ? 1300 : 300);
  endtask

  // Four damaged flits in a row, with the first retry request lost so that nothing comes between them
  task automatic lose_alignment(int p);
    cta_flit flit;
    partners[p].auto_traffic = 1'b0;
    for (int waited = 0; waited < 1000 && !partners[p].idle(); waited++) wait_core(1);
    wait_core(40);
    partners[p].ignore_retries = 1;
    for (int i = 0; i < 4; i++) begin
      flit = partners[p].template_flit(3);
      flit.damage_count = 1;
      partners[p].directed.push_back(flit);
    end
    for (int waited = 0; waited < 1000 && partners[p].directed.size() > 0; waited++) wait_core(1);
    partners[p].auto_traffic = 1'b1;
    wait_core(1400);
  endtask

  task automatic test_crc_retry();
    bit wide [PORTS];
    foreach (wide[p]) wide[p] = p[0];
    start_block(wide);
    start_traffic(60, 16);
    wait_core(100);
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      branches++;
      fork
        begin
          wait_core(17 * port);
          retry_case(port, 1, 1'b0);
          case (port)
            0, 4: retry_case(port, 2, 1'b0);
            1, 5: retry_case(port, 1, 1'b1);
            2: retry_case(port, 2, 1'b1);
            3, 6: lose_alignment(port);
            default: retry_case(port, 1, 1'b0);
          endcase
          partners[port].resend_recent(3);
          partners[port].send_stale();
          wait_core(100);
          branches--;
        end
      join_none
    end
    while (branches > 0) wait_core(1);
    drain(4000);
    finish_checks(1'b1);
  endtask

  task automatic wait_protocol(int p, int flits);
    for (int waited = 0; waited < 3000 && partners[p].protocol_since_init < flits; waited++) wait_core(1);
    if (partners[p].protocol_since_init < flits) report_error(p, "link partner sends no traffic");
  endtask

  task automatic reset_port_cycle(int p, int hold, real phase, bit open_message);
    wait_protocol(p, 12);
    if (open_message) open_data_message(p);
    #(phase);
    assert_port_reset(p);
    #(hold * rx_period[p] + phase / 2.0);
    release_port_reset(p);
    wait_link(p, 1200);
    if (open_message) partners[p].send_stale();
    partners[p].auto_traffic = 1'b1;
  endtask

  task automatic test_port_reset();
    bit wide [PORTS];
    foreach (wide[p]) wide[p] = (p % 3 == 1);
    start_block(wide);
    start_traffic();
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      branches++;
      fork
        begin
          wait_core(37 * port + 11);
          reset_port_cycle(port, 2 + port, 53.0 * port + 7.0, 1'b0);
          reset_port_cycle(port, 1 + 3 * port, 91.0 * port + 13.0, 1'b1);
          wait_protocol(port, 12);
          branches--;
        end
      join_none
    end
    while (branches > 0) wait_core(1);
    drain();
    finish_checks(1'b0);
  endtask

  // rst_n while fabric words wait and an AXI write is being accepted, at each divider phase
  task automatic block_reset_at(int position);
    logic [1:0] response;
    logic [31:0] value;
    bit asserted;
    int attempt;
    foreach (ready_hold[p]) ready_hold[p] = (p < 4);
    wait_core(60);
    asserted = 1'b0;
    for (attempt = 0; attempt < 8 && !asserted; attempt++) begin
      axi_drive_tick();
      if (attempt[0]) axi_drive_tick();
      s_axi_awaddr = 12'(port_register(position, DISCARDS));
      s_axi_wdata = 32'h0;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      for (int cycle = 0; cycle < 64; cycle++) begin
        @(cycle_done);
        if (s_axi_awready === 1'b1 && qtr_position == position) begin
          #(core_period / 8.0);
          $display("%0.3f ns: rst_n asserted in core cycle %0d of clk_qtr, s_axi_awready %b, fab_valid of ports 0 to 3 %b%b%b%b",
                   $realtime / 1000.0, position, s_axi_awready, fab_valid[0], fab_valid[1], fab_valid[2], fab_valid[3]);
          if ({fab_valid[0], fab_valid[1], fab_valid[2], fab_valid[3]} != 4'b1111) fail("no fabric word waiting when rst_n was asserted");
          assert_block_reset(1'b0);
          asserted = 1'b1;
          break;
        end
        if (s_axi_awready === 1'b1 && half_position == 1) break;
      end
      if (asserted) break;
      axi_drive_tick();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b1;
      for (int waited = 0; waited < 4 * AXI_LATENCY && s_axi_bvalid !== 1'b1; waited++) @(cycle_done);
      axi_drive_tick();
      s_axi_bready = 1'b0;
    end
    if (!asserted) begin
      $display("note: no AXI write accepted in core cycle %0d of clk_qtr, rst_n asserted without it", position);
      while (qtr_position != position) @(cycle_done);
      assert_block_reset(1'b0);
    end
    if (fab_valid[0] !== 1'b0 || fab_valid[3] !== 1'b0) fail("fabric valid not cleared by rst_n");
    wait_core(6 + 5 * position);
    #(core_period * (0.1 + 0.2 * position));

    // Write on the first clk_half cycle after release
    foreach (ready_hold[p]) ready_hold[p] = 1'b0;
    release_block_reset();
    s_axi_awaddr = 12'(port_register(position, CRC_ERRORS));
    s_axi_wdata = 32'h0000_1230 + position;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    if (position[0]) begin
      s_axi_araddr = 12'(REGISTER_ID);
      s_axi_arvalid = 1'b1;
    end
    fork
      begin
        for (int cycle = 0; cycle < 200; cycle++) begin
          @(cycle_done);
          if (half_position == 1 && s_axi_awready === 1'b1) break;
        end
        axi_drive_tick();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        for (int cycle = 0; cycle < 2 * AXI_LATENCY + 2; cycle++) begin
          @(cycle_done);
          if (half_position == 1 && s_axi_bvalid === 1'b1) break;
        end
        if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY) fail("write on the first cycle after rst_n not answered OKAY");
        axi_drive_tick();
        s_axi_bready = 1'b0;
      end
      begin
        if (position[0]) begin
          for (int cycle = 0; cycle < 200; cycle++) begin
            @(cycle_done);
            if (half_position == 1 && s_axi_arready === 1'b1) break;
          end
          axi_drive_tick();
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b1;
          for (int cycle = 0; cycle < 2 * AXI_LATENCY + 2; cycle++) begin
            @(cycle_done);
            if (half_position == 1 && s_axi_rvalid === 1'b1) break;
          end
          if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'h4354_4101) fail("read on the first cycle after rst_n did not return the ID");
          axi_drive_tick();
          s_axi_rready = 1'b0;
        end
      end
    join
    read_expect(port_register(position, CRC_ERRORS), 32'h0000_1230 + position);
    write_expect(port_register(position, CRC_ERRORS), 32'h0);
    read_configuration();
    wait_links(1200);
    start_traffic();
    wait_core(300);
  endtask

  // Link partners that ignore their credits send more full words than the queues hold while the
  // fabric stalls. The credit counters' pool assertion fails on purpose, so assertions are off
  // until the next rst_n.
  task automatic overrun_queues();
    int flits;
    int taken_before [PORTS];
    int delivered [PORTS];
    logic [31:0] overflows [PORTS];
    logic [1:0] response;
    bit waiting;
    flits = QUEUE_WORDS + 12;
    drain();
    $assertoff;
    foreach (partners[p]) begin
      ready_hold[p] = 1'b1;
      taken_before[p] = words_taken[p];
      partners[p].ignore_credits = 1'b1;
      for (int i = 0; i < flits; i++) partners[p].directed.push_back(partners[p].template_flit(3));
    end

    // Counters left away from their reset values for the rst_n that follows
    for (int p = 0; p < PORTS; p++) begin
      write_expect(port_register(p, CRC_ERRORS), 32'h0000_0100 + p);
      write_expect(port_register(p, DISCARDS), 32'h0000_0200 + p);
      write_expect(port_register(p, RETRIES), 32'h0000_0300 + p);
    end
    for (int waited = 0; waited < 3000; waited++) begin
      waiting = 1'b0;
      foreach (partners[p]) if (!partners[p].idle()) waiting = 1'b1;
      if (!waiting) break;
      wait_core(1);
    end
    wait_core(60);
    for (int p = 0; p < PORTS; p++) begin
      axi_read(port_register(p, OVERFLOWS), overflows[p], response);
      $display("port %0d: OVERFLOWS %0d after %0d full words with the fabric stalled", p, overflows[p], flits);
    end

    // Release: the queue and the fabric output register drain in order
    foreach (partners[p]) begin
      partners[p].ignore_credits = 1'b0;
      ready_hold[p] = 1'b0;
    end
    for (int waited = 0; waited < 2000; waited++) begin
      waiting = 1'b0;
      foreach (partners[p]) if (fab_valid[p] !== 1'b0 || words_taken[p] - taken_before[p] < QUEUE_WORDS) waiting = 1'b1;
      if (!waiting) break;
      wait_core(1);
    end
    wait_core(40);
    foreach (partners[p]) begin
      delivered[p] = words_taken[p] - taken_before[p];
      if (delivered[p] != QUEUE_WORDS + 1)
        report_error(p, $sformatf("%0d words delivered after the overrun, expected the queue's %0d and the one held at the fabric port", delivered[p], QUEUE_WORDS));
      if (overflows[p] !== 32'(flits - delivered[p]))
        report_error(p, $sformatf("OVERFLOWS reads %0d, %0d of %0d words were not delivered", overflows[p], flits - delivered[p], flits));
      if (models[p].undelivered() != MESSAGE_SLOTS * (flits - delivered[p]))
        report_error(p, $sformatf("%0d slots never delivered, expected the %0d of the dropped words", models[p].undelivered(), MESSAGE_SLOTS * (flits - delivered[p])));
    end
  endtask

  // CONTROL and the counters of every port away from their reset values, then rst_n
  task automatic reset_registers();
    foreach (partners[p]) begin
      write_expect(port_register(p, CONTROL), 32'h2);
      models[p].port_reset();
      models[p].credit_suspend();
      partners[p].down();
    end
    wait_core(2 * REGISTER_REACH + 4);
    assert_block_reset(1'b0);
    wait_core(12);
    $asserton;
    release_block_reset();
    read_configuration();
    for (int p = 0; p < PORTS; p++) read_expect(port_register(p, CONTROL), 32'h1);
    wait_links(1200);
  endtask

  task automatic test_block_reset();
    bit wide [PORTS];
    start_block(wide);
    start_traffic();
    wait_core(300);
    for (int position = 0; position < 4; position++) block_reset_at(position);
    overrun_queues();
    reset_registers();
    start_traffic();
    wait_core(200);
    drain();
    finish_checks(1'b1);
  endtask

  task automatic test_backpressure();
    bit wide [PORTS];
    foreach (wide[p]) wide[p] = (p % 4 == 3);
    start_block(wide);
    foreach (ready_percent[p]) ready_percent[p] = 10 + 12 * p;
    start_traffic();
    wait_core(run_cycles / 3);
    foreach (ready_hold[p]) ready_hold[p] = p[0];
    wait_core(300);
    foreach (ready_hold[p]) ready_hold[p] = !p[0];
    wait_core(300);
    foreach (ready_hold[p]) ready_hold[p] = 1'b0;
    foreach (ready_percent[p]) ready_percent[p] = 95 - 11 * p;
    wait_core(run_cycles / 3);

    // Lone flits far apart, so that a missed head word is often the only word in the queue
    foreach (partners[p]) partners[p].auto_traffic = 1'b0;
    foreach (ready_percent[p]) ready_percent[p] = 50;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      branches++;
      fork
        begin
          longint stop_edge;
          stop_edge = core_edge + SPARSE_CYCLES;
          while (core_edge < stop_edge) begin
            partners[port].directed.push_back(partners[port].template_flit($urandom_range(15, 1)));
            wait_core($urandom_range(40, 8));
          end
          branches--;
        end
      join_none
    end
    while (branches > 0) wait_core(1);
    drain();
    finish_checks(1'b1);
  endtask

  task automatic test_registers();
    bit wide [PORTS];
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] write_response;
    int unmapped [$];
    start_block(wide);
    exact_latency = 1'b1;

    // identity and reset values
    read_expect(REGISTER_ID, 32'h4354_4101);
    read_expect(REGISTER_CONFIG, 32'h2070_103A);
    for (int p = 0; p < PORTS; p++) begin
      read_expect(port_register(p, CONTROL), 32'h1);
      read_expect(port_register(p, CRC_ERRORS), 32'h0);
      read_expect(port_register(p, DISCARDS), 32'h0);
      read_retries(p);
      read_expect(port_register(p, OVERFLOWS), 32'h0);
    end

    // read-only registers ignore writes
    write_expect(REGISTER_ID, 32'h1234_5678);
    read_expect(REGISTER_ID, 32'h4354_4101);
    axi_read(REGISTER_CONFIG, value, response);
    write_expect(REGISTER_CONFIG, ~value);
    read_expect(REGISTER_CONFIG, value);

    // unmapped addresses
    unmapped = '{'h008, 'h00C, 'h010, 'h0FC, 'h114, 'h118, 'h1FC, 'h314, 'h880, 'h900, 'hA00, 'hFFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, '1, SLVERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end

    // counters take the written value and stop at 0xFFFF
    for (int p = 0; p < PORTS; p++) begin
      write_expect(port_register(p, CRC_ERRORS), 32'hFFFF_0000 | (16'h1111 * p));
      read_expect(port_register(p, CRC_ERRORS), 32'h1111 * p);
      write_expect(port_register(p, DISCARDS), 32'h0000_ABCD);
      read_expect(port_register(p, DISCARDS), 32'h0000_ABCD);
      write_expect(port_register(p, RETRIES), 32'h0000_FFFE);
      write_expect(port_register(p, OVERFLOWS), 32'h0000_0007);
      read_expect(port_register(p, OVERFLOWS), 32'h0000_0007);
      write_expect(port_register(p, OVERFLOWS), 32'h0);
      write_expect(port_register(p, CRC_ERRORS), 32'h0);
      write_expect(port_register(p, DISCARDS), 32'h0);
    end

    // write address ahead of its data
    axi_drive_tick();
    s_axi_awaddr = 12'(port_register(5, DISCARDS));
    s_axi_wdata = 32'h0000_0042;
    s_axi_awvalid = 1'b1;
    repeat (12) begin
      @(cycle_done);
      if (s_axi_awready === 1'b1) fail("s_axi_awready before s_axi_wvalid");
    end
    axi_drive_tick();
    s_axi_wvalid = 1'b1;
    for (int waited = 0; waited < 64 && !(s_axi_awready === 1'b1 && half_position == 1); waited++) @(cycle_done);
    axi_drive_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    for (int waited = 0; waited < 4 * AXI_LATENCY && !(s_axi_bvalid === 1'b1 && half_position == 1); waited++) @(cycle_done);
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY) fail("write with late data not answered OKAY");
    axi_drive_tick();
    s_axi_bready = 1'b0;
    read_expect(port_register(5, DISCARDS), 32'h0000_0042);

    // a read and a write side by side, with slow ready on both responses
    fork
      axi_write(port_register(5, DISCARDS), 32'h0000_0000, write_response, 5);
      axi_read(REGISTER_ID, value, response, 7);
    join
    if (write_response !== OKAY || response !== OKAY || value !== 32'h4354_4101) fail("concurrent read and write");

    // a read that meets a write to its register in one cycle returns the old value
    fork
      axi_write(port_register(4, DISCARDS), 32'h0000_0077, write_response);
      axi_read(port_register(4, DISCARDS), value, response);
    join
    if (write_handshake == read_handshake && value !== 32'h0)
      fail($sformatf("read in the cycle of a write to its register gave %08h, expected the old value 0", value));
    if (write_handshake != read_handshake)
      $display("note: the read and the write of one register were taken %0d core cycles apart", read_handshake - write_handshake);
    read_expect(port_register(4, DISCARDS), 32'h0000_0077);
    write_expect(port_register(4, DISCARDS), 32'h0);

    // CONTROL bits, flit size changed while disabled
    write_expect(port_register(2, CONTROL), 32'hFFFF_FFFC);
    models[2].port_reset();
    partners[2].down();
    read_expect(port_register(2, CONTROL), 32'h0);
    write_expect(port_register(2, CONTROL), 32'h2);
    read_expect(port_register(2, CONTROL), 32'h2);
    partners[2].wide = 1'b1;
    partners[2].restart();
    write_expect(port_register(2, CONTROL), 32'h3);
    models[2].resume();
    init_deadline[2] = core_edge + ENABLE_TO_INIT + hunt_allowance(2);
    read_expect(port_register(2, CONTROL), 32'h3);
    wait_links(1200);

    // traffic with damaged flits; RETRIES of every port starts at 0xFFFE and saturates
    start_traffic();
    wait_core(200);
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      branches++;
      fork
        begin
          cta_flit flit;
          wait_core(13 * port);
          for (int i = 0; i < 3; i++) begin
            flit = partners[port].template_flit(3);
            flit.damage_count = 1;
            partners[port].directed.push_back(flit);
            wait_core(250);
          end
          branches--;
        end
      join_none
    end
    while (branches > 0) wait_core(1);

    // enable cleared and set again under traffic
    begin
      write_expect(port_register(6, CONTROL), 32'h0);
      models[6].port_reset();
      models[6].credit_suspend();
      partners[6].down();
      expect_full_init[6] = 1'b0;
      wait_core(2 * REGISTER_REACH + 4);
      quiet[6] = 1'b1;
      wait_core(100);
      quiet[6] = 1'b0;
      partners[6].restart();
      write_expect(port_register(6, CONTROL), 32'h1);
      models[6].resume();
      init_deadline[6] = core_edge + ENABLE_TO_INIT + hunt_allowance(6);
      wait_link(6, 1200);
      partners[6].auto_traffic = 1'b1;
    end
    wait_core(300);
    drain();
    foreach (models[p]) begin
      models[p].final_check();
      partners[p].final_check();
      read_expect(port_register(p, CRC_ERRORS), 32'(models[p].crc_errors));
      read_expect(port_register(p, DISCARDS), 32'(models[p].discards));
      read_expect(port_register(p, RETRIES), retry_pulses[p] >= 1 ? 32'hFFFF : 32'hFFFE);
      read_expect(port_register(p, OVERFLOWS), 32'h0);
    end
  endtask

  // Test mode under rst_n: every clock mux takes clk_core, including each port's clk_rx mux.
  // The PHY clocks stop and the partners send empty protocol flits on clk_core, which the
  // ports must still lock to and acknowledge. No slot reaches the queues.
  task automatic run_on_core_clock();
    int formats [$];
    bit all_idle;
    formats = partners[0].formats;
    assert_block_reset(1'b0);
    rx_stopped = 1'b1;
    wait_core(4);
    test_mode = 1'b1;
    $display("%0.3f ns: test_mode set, PHY clocks stopped", $realtime / 1000.0);
    wait_core(8);
    use_formats('{0});
    release_block_reset();
    wait_links(BLOCK_RESET_TO_INIT + HUNT_TO_INIT_68 + 8);
    wait_trained(300);
    start_traffic();
    wait_core(300);
    foreach (partners[p]) partners[p].auto_traffic = 1'b0;
    for (int waited = 0; waited < 200; waited++) begin
      all_idle = 1'b1;
      foreach (partners[p]) if (!partners[p].idle()) all_idle = 1'b0;
      if (all_idle) break;
      wait_core(1);
    end
    foreach (partners[p]) begin
      $display("port %0d: %0d flits acknowledged in test mode", p, partners[p].acked);
      if (partners[p].acked < 32) report_error(p, $sformatf("only %0d flits acknowledged on clk_core in test mode", partners[p].acked));
    end

    // Back to the functional clocks under rst_n
    assert_block_reset(1'b0);
    wait_core(4);
    test_mode = 1'b0;
    rx_stopped = 1'b0;
    wait_core(8);
    use_formats(formats);
    release_block_reset();
    read_configuration();
    wait_links(1200);
  endtask

  task automatic test_pass_through();
    bit wide [PORTS];
    start_block(wide);
    wait_core(run_cycles / 2);
    drain(200);
    finish_checks(1'b0);
    run_on_core_clock();
    start_traffic();
    wait_core(200);
    drain();
    finish_checks(1'b1);
  endtask

  task automatic test_ppm();
    bit wide [PORTS];
    foreach (wide[p]) wide[p] = (p % 4 == 0);
    start_block(wide);
    foreach (partners[p]) begin
      partners[p].rate_match_step = (rx_period[p] < core_period) ? 100.0 * PPM : 0.0;
      partners[p].rate_match_level = 1.0 - 0.05 * (p + 1);
    end
    start_traffic();
    wait_core(run_cycles * 4 / 5);
    drain();
    finish_checks(1'b1);
  endtask

  // rst_n alone, the PHY streams on and the ports find the flit boundary by hunting
  task automatic test_hunt();
    bit wide [PORTS];
    foreach (wide[p]) wide[p] = p[0];
    start_block(wide);
    start_traffic();
    wait_core(400);
    #(core_period * 0.37);
    assert_block_reset(1'b1);
    wait_core(9);
    release_block_reset();
    read_configuration();
    for (int p = 0; p < PORTS; p++) if (wide[p]) set_flit_size(p, 1'b1, 1'b1);
    wait_links(1500);
    start_traffic();
    wait_core(run_cycles / 2);
    drain();
    finish_checks(1'b1);
  endtask

  // BLOCK RESET THAT THE LINK PARTNER MISSES
  // The link takes 300 core cycles each way and rst_n lasts longer than the round trip. The partner,
  // still up in its old epoch, sends its first protocol flit after the port has advertised again but
  // before that crd_init reaches it. The port must drop it and take the partner's flit 0 of the new
  // epoch as its first.
  localparam int LINK_LATENCY = 300;
  localparam int MISSED_RESET_CYCLES = 660;

  task automatic stale_flit_after_reset(int p);
    cta_flit stale;
    cta_flit first;
    int old_epoch;
    bit reported;
    old_epoch = partners[p].epoch;
    for (int waited = 0; waited < 2000 && !epoch_known[p]; waited++) wait_core(1);
    if (!epoch_known[p]) return;

    // Sent in the old epoch while the new crd_init is on its way to the partner
    wait_core(LINK_LATENCY / 2);
    if (!partners[p].unseen_reset) report_error(p, "link partner took the new crd_init before its stale flit was sent");
    stale = partners[p].template_flit(1);
    partners[p].directed.push_back(stale);
    for (int waited = 0; waited < 2 * LINK_LATENCY && partners[p].unseen_reset; waited++) wait_core(1);
    if (stale.end_time == 0.0 || stale.sequence_number != 0 || stale.epoch != old_epoch)
      report_error(p, $sformatf("link partner did not send flit 0 of epoch %0d before it took the new crd_init", old_epoch));

    // Its own flit 0 of the new epoch, after the null flits that follow crd_init
    first = partners[p].template_flit(3);
    partners[p].directed.push_back(first);
    reported = 1'b0;
    for (int waited = 0; waited < 4 * LINK_LATENCY && !first.accepted; waited++) begin
      if (!reported && (crd_ack_seq[p] !== 8'd0 || words_taken[p] != 0)) begin
        report_error(p, $sformatf("flit 0 of epoch %0d taken after rst_n: crd_ack_seq %0d and %0d words at the fabric before flit 0 of epoch %0d arrived",
                     old_epoch, crd_ack_seq[p], words_taken[p], partners[p].epoch));
        reported = 1'b1;
      end
      wait_core(1);
    end
    if (!first.accepted) begin
      report_error(p, $sformatf("flit 0 of epoch %0d never accepted", partners[p].epoch));
      return;
    end
    for (int waited = 0; waited < 4 * LINK_LATENCY && partners[p].acked == 0; waited++) wait_core(1);
    if (models[p].current().slots.size() == 0 || models[p].current().slots[0].flit != first)
      report_error(p, "the first slot accepted after rst_n is not from the link partner's flit 0 of its new epoch");
  endtask

  task automatic test_block_reset_epoch();
    bit wide [PORTS];
    foreach (partners[p]) begin
      partners[p].latency = LINK_LATENCY;
      partners[p].idle_nulls = 1'b1;
    end
    start_block(wide);
    wait_trained(1000);
    wait_core(100);
    foreach (partners[p]) if (partners[p].next_new != 0) report_error(p, "link partner sent a protocol flit before rst_n");
    assert_block_reset(1'b0, 1'b1);
    wait_core(MISSED_RESET_CYCLES);
    release_block_reset();
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      branches++;
      fork
        begin
          stale_flit_after_reset(port);
          branches--;
        end
      join_none
    end
    while (branches > 0) wait_core(1);
    drain();
    wait_core(LINK_LATENCY);
    finish_checks(1'b1);
  endtask

  // RETRY REQUESTS CUT BY A PORT RESET
  // rst_rxN_n is asserted at swept distances from the edge that loads a retry request, for the
  // replay-wait timer and for a CRC failure. RETRIES must count exactly the requests that left on
  // crd_retry, and each sweep must hold offsets with and without a request.
  localparam int RESET_HOLD = 8;
  localparam int STATUS_SETTLE = 16;

  int sweep_outcomes [2][2];                // timer or CRC, request cut or sent

  task automatic read_retry_count(int p, output int count);
    logic [31:0] value;
    logic [1:0] response;
    axi_read(port_register(p, RETRIES), value, response);
    if (response !== OKAY) fail($sformatf("RETRIES of port %0d read answered %b", p, response));
    count = int'(value);
  endtask

  task automatic pulse_port_reset(int p);
    assert_port_reset(p);
    wait_core(RESET_HOLD);
    release_port_reset(p);
    wait_link(p, 1200);
  endtask

  // The place is formatted after the wait, because one of the simulators shares a text passed into a
  // waiting task between concurrent calls.
  task automatic compare_retries(int p, int count_before, int pulses_before, bit timer, int offset);
    int count_after;
    string place;
    wait_core(STATUS_SETTLE);
    read_retry_count(p, count_after);
    if (timer) place = $sformatf("asserted %0d core cycles from the timer request", offset);
    else place = $sformatf("asserted %0d core cycles after the last beat of a failing flit", offset);
    $display("port %0d: rst_rx%0d_n %s, RETRIES up by %0d, %0d requests on crd_retry", p, p, place,
             count_after - count_before, retry_pulses[p] - pulses_before);
    sweep_outcomes[timer][retry_pulses[p] > pulses_before]++;
    if (count_after - count_before != retry_pulses[p] - pulses_before)
      report_error(p, $sformatf("rst_rx%0d_n %s: RETRIES up by %0d, but %0d requests left on crd_retry", p, place,
                   count_after - count_before, retry_pulses[p] - pulses_before));
  endtask

  // The first timer request after crd_init shows on crd_retry 512 cycles later, at offset 0.
  task automatic cut_timer_retry(int p, int offset);
    longint due;
    int count_before;
    int pulses_before;
    pulse_port_reset(p);
    due = init_edge[p] + RETRY_REPEAT;
    read_retry_count(p, count_before);
    pulses_before = retry_pulses[p];
    if (core_edge >= due + offset) begin
      report_error(p, "RETRIES read still open when the timer request fell due");
      return;
    end
    while (core_edge < due + offset) wait_core(1);
    assert_port_reset(p);
    wait_core(RESET_HOLD);
    release_port_reset(p);
    wait_link(p, 1200);
    compare_retries(p, count_before, pulses_before, 1'b1, offset);
  endtask

  // Flit 0 takes the port out of replay wait, and flit 1 fails its CRC.
  task automatic cut_crc_retry(int p, int offset);
    cta_flit good;
    cta_flit bad;
    longint last_beat;
    int count_before;
    int pulses_before;
    pulse_port_reset(p);
    read_retry_count(p, count_before);
    pulses_before = retry_pulses[p];
    good = partners[p].template_flit(3);
    bad = partners[p].template_flit(3);
    bad.damage_count = 1;
    partners[p].directed.push_back(good);
    partners[p].directed.push_back(bad);
    for (int waited = 0; waited < 1000 && bad.end_time == 0.0; waited++) wait_core(1);
    if (bad.end_time == 0.0) begin
      report_error(p, "failing flit never sent");
      return;
    end
    last_beat = core_edge;
    while (core_edge < last_beat + offset) wait_core(1);
    assert_port_reset(p);
    wait_core(RESET_HOLD);
    release_port_reset(p);
    wait_link(p, 1200);
    compare_retries(p, count_before, pulses_before, 1'b0, offset);
  endtask

  // Each port takes a share of the offsets: -6 to 2 from the timer request, 1 to 9 after the failing flit.
  task automatic sweep_port(int p);
    for (int offset = p - 6; offset <= 2; offset += PORTS) cut_timer_retry(p, offset);
    for (int offset = p + 1; offset <= 9; offset += PORTS) cut_crc_retry(p, offset);
  endtask

  task automatic test_retry_reset_sweep();
    bit wide [PORTS];
    foreach (sweep_outcomes[kind, outcome]) sweep_outcomes[kind][outcome] = 0;
    foreach (partners[p]) partners[p].idle_nulls = 1'b1;
    start_block(wide);
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      branches++;
      fork
        begin
          wait_core(40 * port);
          sweep_port(port);
          branches--;
        end
      join_none
    end
    while (branches > 0) wait_core(1);
    foreach (sweep_outcomes[kind]) if (sweep_outcomes[kind][0] == 0 || sweep_outcomes[kind][1] == 0)
      fail($sformatf("the %s sweep cut %0d requests and let %0d leave, so it misses the edge that loads one",
           kind ? "timer" : "CRC", sweep_outcomes[kind][0], sweep_outcomes[kind][1]));
    drain();
    finish_checks(1'b0);
  endtask

  // RUN
  // A run may hold several tests, each from its own power-up, and the clocks are those of the first.
  string current_test;
  longint test_start_edge = 0;
  int link_latency = 0;                     // +link_latency: core cycles on every link each way, which the fixed waits of most tests don't allow for

  function automatic bit own_clocks(string name);
    case (name)
      "ppm_fast", "ppm_slow", "back_to_back", "port_reset", "hunt": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Ports share a few clk_rx phases, because every distinct edge time costs a full evaluation.
  function automatic void set_rx_clocks(real ppm, real first_phase, real phase_step, int groups);
    for (int p = 0; p < PORTS; p++) begin
      rx_period[p] = core_period * (1.0 - ppm * PPM);
      rx_phase[p] = first_phase + phase_step * (p % groups);
    end
  endfunction

  // New models and partners, and a bench at rest
  task automatic clear_bench();
    monitor_on = 1'b0;
    block_in_reset = 1'b1;
    test_mode = 1'b0;
    rx_stopped = 1'b0;
    exact_latency = 1'b0;
    pt_history.delete();
    axi_samples = 0;
    writes_open = 0;
    reads_open = 0;
    axi_prev_awready = 1'b0;
    axi_prev_arready = 1'b0;
    axi_prev_bvalid = 1'b0;
    axi_prev_bready = 1'b0;
    axi_prev_rvalid = 1'b0;
    axi_prev_rready = 1'b0;
    axi_prev_awvalid = 1'b0;
    axi_prev_arvalid = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      models[p] = new(p);
      partners[p] = new(p, models[p]);
      partners[p].latency = link_latency;
      rst_rx_n[p] = 1'b0;
      phy_valid[p] = 1'b0;
      phy_data[p] = '0;
      fab_ready[p] = 1'b0;
      fabric_prev_valid[p] = 1'b0;
      fabric_prev_ready[p] = 1'b0;
      ready_percent[p] = 0;
      ready_hold[p] = 1'b0;
      take_limit[p] = -1;
      words_taken[p] = 0;
      last_ack[p] = 0;
      quiet[p] = 1'b0;
      retry_pulses[p] = 0;
      last_retry_edge[p] = 0;
      last_retry_sequence[p] = 0;
      episodes_matched[p] = 0;
      init_deadline[p] = 0;
      epoch_known[p] = 1'b0;
      init_edge[p] = 0;
      cutting[p] = 1'b0;
      credit_wire[p].delete();
    end
  endtask

  initial begin
    real period_ns;
    int seed;
    string tests [$];
    int start;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns * 1000.0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", error_print_limit));
    void'($value$plusargs("link_latency=%d", link_latency));
    trace = $test$plusargs("trace");
    crc_self_check();
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("workload_cycles=%d", workload_cycles));
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    clear_bench();
    set_rx_clocks(100.0, 5.0, 0.0, 1);
    case (tests[0])
      "ppm_fast": set_rx_clocks(100.0, 5.0, 160.0, 4);
      "ppm_slow": set_rx_clocks(-100.0, 85.0, 160.0, 4);
      "back_to_back": set_rx_clocks(0.0, 47.0, 290.0, 2);
      "port_reset", "hunt": set_rx_clocks(100.0, 29.0, 350.0, 2);
      default: ;
    endcase
    foreach (tests[i]) if (i > 0 && own_clocks(tests[i])) fail($sformatf("test %s sets its own clocks, so it must come first in its run", tests[i]));

    foreach (tests[i]) begin
      current_test = tests[i];
      if (i > 0) clear_bench();
      test_start_edge = core_edge;
      $display("test %s: clk_core %0.3f ps, clk_rx %0.3f ps", current_test, core_period, rx_period[0]);
      case (current_test)
        "workload": test_workload();
        "back_to_back": test_back_to_back();
        "snoop_collide": test_snoop_collide();
        "crc_retry": test_crc_retry();
        "port_reset": test_port_reset();
        "block_reset": test_block_reset();
        "backpressure": test_backpressure();
        "registers": test_registers();
        "pass_through": test_pass_through();
        "ppm_fast", "ppm_slow": test_ppm();
        "hunt": test_hunt();
        "block_reset_epoch": test_block_reset_epoch();
        "retry_reset_sweep": test_retry_reset_sweep();
        default: fail($sformatf("unknown test %s", current_test));
      endcase

      foreach (partners[p])
        $display("port %0d: %0d protocol and %0d null flits, %0d credit stalls, %0d replays, %0d slots and %0d aborts in %0d words, %0d snoops behind a response, credits back in %0d cycles at most",
                 p, partners[p].protocol_sent, partners[p].null_sent, partners[p].credit_stalls, partners[p].replays,
                 models[p].slots_delivered, models[p].abort_count, words_taken[p], models[p].snoops_behind_response, models[p].longest_return);
      $display("test %s: %0d core cycles", current_test, core_edge - test_start_edge);
    end
    $display("%0d core cycles", core_edge);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish(0);
  end

  // Every test has its own limit.
  initial begin
    wait (clocks_ready);
    forever begin
      #(100.0 * core_period);
      if (core_edge - test_start_edge > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog after %0d core cycles of test %s", watchdog_cycles, current_test);
        $finish(0);
      end
    end
  end

endmodule

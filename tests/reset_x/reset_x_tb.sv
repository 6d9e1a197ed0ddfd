module reset_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam real CORE_PERIOD = 640.0;
  localparam real RX_PERIOD = 640.0;
  localparam int RESET_CYCLES = 32;         // core cycles with every reset asserted
  localparam int SETTLE_CYCLES = 16;        // core cycles after assertion before the outputs are judged
  localparam int RUN_CYCLES = 1000;         // core cycles checked after rst_n is released
  // The release takes 15 core cycles: two for the clk_core synchronizer, one until the divided
  // clocks start, two clk_qtr cycles for its synchronizer and four more for the partitions.
  localparam int RELEASE_CYCLES = 16;
  localparam int REPORTED_ERRORS = 40;

  // PORTS OF THE DESIGN
  // Nothing is initialized, so every input is unknown until it is driven.
  logic         clk_core;
  logic         clk_rx [PORTS];
  logic         rst_n;
  logic         rst_rx_n [PORTS];
  logic         phy_valid [PORTS];
  logic [127:0] phy_data [PORTS];
  logic         crd_valid [PORTS];
  logic         crd_init [PORTS];
  logic [7:0]   crd_req [PORTS];
  logic [7:0]   crd_rsp [PORTS];
  logic [7:0]   crd_data [PORTS];
  logic [7:0]   crd_io [PORTS];
  logic         crd_retry [PORTS];
  logic [7:0]   crd_retry_seq [PORTS];
  logic [7:0]   crd_ack_seq [PORTS];
  logic [1:0]   crd_epoch [PORTS];
  logic         fab_valid [PORTS];
  logic [511:0] fab_data [PORTS];
  logic [63:0]  fab_desc [PORTS];
  logic         fab_ready [PORTS];
  logic [1055:0] pt_in;
  logic [1055:0] pt_out;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         phase_half;
  logic         phase_qtr;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cta_top dut (
    .clk_core          (clk_core),
    .clk_rx0           (clk_rx[0]),
    .clk_rx1           (clk_rx[1]),
    .clk_rx2           (clk_rx[2]),
    .clk_rx3           (clk_rx[3]),
    .clk_rx4           (clk_rx[4]),
    .clk_rx5           (clk_rx[5]),
    .clk_rx6           (clk_rx[6]),
    .clk_rx7           (clk_rx[7]),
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

  // RUN OPTIONS
  // +x_input=NAME drives one control input unknown from the release of rst_n on, and
  // +skip_reset=NAME leaves one reset released from the start.
  string x_input = "";
  string skip_reset = "";

  initial begin
    void'($value$plusargs("x_input=%s", x_input));
    void'($value$plusargs("skip_reset=%s", skip_reset));
  end

  // CLOCKS
  // The PHY clocks run at the core rate, each at its own phase.
  initial begin
    #100;
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  for (genvar port = 0; port < PORTS; port++) begin : rx_clock
    initial begin
      #(100 + 73 * port);
      clk_rx[port] = 1'b0;
      forever #(RX_PERIOD / 2.0) clk_rx[port] = ~clk_rx[port];
    end
  end

  // IDLE INPUTS
  task automatic drive_idle();
    foreach (phy_valid[port]) begin
      phy_valid[port] = 1'b0;
      phy_data[port] = '0;
      fab_ready[port] = 1'b1;
    end
    pt_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic drive_unknown(string name);
    bit found = 1'b0;
    case (name)
      "s_axi_awvalid": s_axi_awvalid = 1'bx;
      "s_axi_wvalid":  s_axi_wvalid = 1'bx;
      "s_axi_arvalid": s_axi_arvalid = 1'bx;
      "s_axi_bready":  s_axi_bready = 1'bx;
      "s_axi_rready":  s_axi_rready = 1'bx;
      "test_mode":     test_mode = 1'bx;
      "scan_en":       scan_en = 1'bx;
      default: begin
        foreach (fab_ready[port]) begin
          if (name == $sformatf("fab_p%0d_ready", port)) begin
            fab_ready[port] = 1'bx;
            found = 1'b1;
          end
          if (name == $sformatf("phy_p%0d_valid", port)) begin
            phy_valid[port] = 1'bx;
            found = 1'b1;
          end
        end
        if (!found) $fatal(1, "+x_input=%s names no input that this bench drives", name);
      end
    endcase
    $display("%0.1f ps: %s driven unknown", $realtime, name);
  endtask

  // CHECKS
  int errors = 0;
  bit reported [string];
  bit judging = 1'b0;
  bit in_reset = 1'b1;
  int cycles_after_release = -1;
  int initial_advertisements = 0;

  task automatic report_error(string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $error("%0.1f ps: %s", $realtime, message);
    end
  endtask

  // Each output is reported at its first unknown value only.
  task automatic must_be_known(bit unknown, string name);
    if (unknown && !reported.exists(name)) begin
      reported[name] = 1'b1;
      report_error($sformatf("%s is unknown %s", name,
        in_reset ? "before rst_n is released" : $sformatf("%0d core cycles after rst_n was released", cycles_after_release)));
    end
  endtask

  task automatic must_be_low(logic value, string name);
    if (value !== 1'b0 && !reported.exists({name, " in reset"})) begin
      reported[{name, " in reset"}] = 1'b1;
      report_error($sformatf("%s is %b while rst_n is asserted", name, value));
    end
  endtask

  // The valid and ready outputs that the reset table holds low must be known from early in the
  // reset. The other control outputs must be known once the release has passed every
  // synchronizer. The registers behind some of them are reset synchronously on a divided clock,
  // which stops while rst_n is asserted.
  task automatic check_handshakes();
    foreach (crd_valid[port]) begin
      must_be_known($isunknown(crd_valid[port]), $sformatf("crd_p%0d_valid", port));
      must_be_known($isunknown(crd_retry[port]), $sformatf("crd_p%0d_retry", port));
      must_be_known($isunknown(fab_valid[port]), $sformatf("fab_p%0d_valid", port));
    end
    must_be_known($isunknown(s_axi_awready), "s_axi_awready");
    must_be_known($isunknown(s_axi_wready), "s_axi_wready");
    must_be_known($isunknown(s_axi_bvalid), "s_axi_bvalid");
    must_be_known($isunknown(s_axi_arready), "s_axi_arready");
    must_be_known($isunknown(s_axi_rvalid), "s_axi_rvalid");
  endtask

  // Data outputs are judged only while the valid that qualifies them is 1: fab_pN_data and
  // fab_pN_desc, crd_pN_retry_seq, and s_axi_rdata. pt_out is not judged, because its registers
  // have no reset, and neither is scan_out, which carries the last flop of each chain once the
  // chains are stitched.
  task automatic check_outputs();
    check_handshakes();
    foreach (crd_valid[port]) begin
      must_be_known($isunknown(crd_init[port]), $sformatf("crd_p%0d_init", port));
      must_be_known($isunknown(crd_req[port]), $sformatf("crd_p%0d_req", port));
      must_be_known($isunknown(crd_rsp[port]), $sformatf("crd_p%0d_rsp", port));
      must_be_known($isunknown(crd_data[port]), $sformatf("crd_p%0d_data", port));
      must_be_known($isunknown(crd_io[port]), $sformatf("crd_p%0d_io", port));
      must_be_known($isunknown(crd_ack_seq[port]), $sformatf("crd_p%0d_ack_seq", port));
      must_be_known($isunknown(crd_epoch[port]), $sformatf("crd_p%0d_epoch", port));
      if (crd_retry[port] === 1'b1) begin
        must_be_known($isunknown(crd_retry_seq[port]), $sformatf("crd_p%0d_retry_seq with crd_p%0d_retry", port, port));
      end
      if (fab_valid[port] === 1'b1) begin
        must_be_known($isunknown(fab_data[port]), $sformatf("fab_p%0d_data with fab_p%0d_valid", port, port));
        must_be_known($isunknown(fab_desc[port]), $sformatf("fab_p%0d_desc with fab_p%0d_valid", port, port));
      end
    end
    must_be_known($isunknown(s_axi_bresp), "s_axi_bresp");
    must_be_known($isunknown(s_axi_rresp), "s_axi_rresp");
    if (s_axi_rvalid === 1'b1) begin
      must_be_known($isunknown(s_axi_rdata), "s_axi_rdata with s_axi_rvalid");
    end
    must_be_known($isunknown(phase_half), "phase_half");
    must_be_known($isunknown(phase_qtr), "phase_qtr");
  endtask

  // What the reset table gives for the ports while rst_n is asserted
  task automatic check_reset_values();
    foreach (fab_valid[port]) begin
      must_be_low(fab_valid[port], $sformatf("fab_p%0d_valid", port));
      must_be_low(crd_valid[port], $sformatf("crd_p%0d_valid", port));
      must_be_low(crd_retry[port], $sformatf("crd_p%0d_retry", port));
    end
    must_be_low(s_axi_awready, "s_axi_awready");
    must_be_low(s_axi_wready, "s_axi_wready");
    must_be_low(s_axi_arready, "s_axi_arready");
    must_be_low(s_axi_bvalid, "s_axi_bvalid");
    must_be_low(s_axi_rvalid, "s_axi_rvalid");
  endtask

  // Late in each core cycle, when every divided edge of the cycle has passed
  initial begin
    wait (clk_core === 1'b0);
    forever begin
      @(posedge clk_core);
      #(CORE_PERIOD * 0.75);
      if (!in_reset) cycles_after_release++;
      if (cycles_after_release >= RELEASE_CYCLES) begin
        check_outputs();
      end else if (judging) begin
        check_handshakes();
        if (in_reset && skip_reset != "rst_n") check_reset_values();
      end
      // With the PHY idle no aligner locks, and after rst_n a port advertises only once it has locked.
      foreach (crd_init[port]) begin
        if (!in_reset && crd_valid[port] === 1'b1 && crd_init[port] === 1'b1) begin
          initial_advertisements++;
          report_error($sformatf("port %0d initial credit advertisement %0d core cycles after rst_n released, with the PHY idle",
            port, cycles_after_release));
        end
      end
    end
  end

  // RESET SEQUENCE
  // Every reset is asserted together while the clocks start, then the PHY resets are released,
  // and rst_n two core cycles later, each between clock edges.
  initial begin
    #50;
    drive_idle();
    rst_n = (skip_reset == "rst_n");
    foreach (rst_rx_n[port]) rst_rx_n[port] = (skip_reset == $sformatf("rst_rx%0d_n", port));
    wait (clk_core === 1'b0);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    judging = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
    foreach (rst_rx_n[port]) rst_rx_n[port] = 1'b1;
    repeat (2) @(posedge clk_core);
    #(CORE_PERIOD / 3.0);
    rst_n = 1'b1;
    in_reset = 1'b0;
    cycles_after_release = 0;
    if (x_input != "") drive_unknown(x_input);

    repeat (RUN_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD * 0.9);
    if (errors == 0) begin
      $display("RESET X PASS: valid and ready outputs known from %0d core cycles into the reset, every control output from %0d to %0d core cycles after its release, no initial advertisement with the PHY idle",
        SETTLE_CYCLES, RELEASE_CYCLES, RUN_CYCLES);
    end else begin
      $display("RESET X FAIL: %0d errors, %0d outputs unknown, %0d initial advertisements with the PHY idle",
        errors, reported.num(), initial_advertisements);
    end
    $finish;
  end

endmodule

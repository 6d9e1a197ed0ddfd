// Top of Bravoite-CTA: eight port partitions, their queue columns, the registers and the pass-through bus.
module cta_top (
  input  logic            clk_core,
  input  logic            clk_rx0,
  input  logic            clk_rx1,
  input  logic            clk_rx2,
  input  logic            clk_rx3,
  input  logic            clk_rx4,
  input  logic            clk_rx5,
  input  logic            clk_rx6,
  input  logic            clk_rx7,
  input  logic            rst_n,
  input  logic            rst_rx0_n,
  input  logic            rst_rx1_n,
  input  logic            rst_rx2_n,
  input  logic            rst_rx3_n,
  input  logic            rst_rx4_n,
  input  logic            rst_rx5_n,
  input  logic            rst_rx6_n,
  input  logic            rst_rx7_n,
  input  logic            phy_p0_valid,
  input  logic [127:0]    phy_p0_data,
  input  logic            phy_p1_valid,
  input  logic [127:0]    phy_p1_data,
  input  logic            phy_p2_valid,
  input  logic [127:0]    phy_p2_data,
  input  logic            phy_p3_valid,
  input  logic [127:0]    phy_p3_data,
  input  logic            phy_p4_valid,
  input  logic [127:0]    phy_p4_data,
  input  logic            phy_p5_valid,
  input  logic [127:0]    phy_p5_data,
  input  logic            phy_p6_valid,
  input  logic [127:0]    phy_p6_data,
  input  logic            phy_p7_valid,
  input  logic [127:0]    phy_p7_data,
  output logic            crd_p0_valid,
  output logic            crd_p0_init,
  output logic [7:0]      crd_p0_req,
  output logic [7:0]      crd_p0_rsp,
  output logic [7:0]      crd_p0_data,
  output logic [7:0]      crd_p0_io,
  output logic            crd_p0_retry,
  output logic [7:0]      crd_p0_retry_seq,
  output logic [7:0]      crd_p0_ack_seq,
  output logic [1:0]      crd_p0_epoch,
  output logic            crd_p1_valid,
  output logic            crd_p1_init,
  output logic [7:0]      crd_p1_req,
  output logic [7:0]      crd_p1_rsp,
  output logic [7:0]      crd_p1_data,
  output logic [7:0]      crd_p1_io,
  output logic            crd_p1_retry,
  output logic [7:0]      crd_p1_retry_seq,
  output logic [7:0]      crd_p1_ack_seq,
  output logic [1:0]      crd_p1_epoch,
  output logic            crd_p2_valid,
  output logic            crd_p2_init,
  output logic [7:0]      crd_p2_req,
  output logic [7:0]      crd_p2_rsp,
  output logic [7:0]      crd_p2_data,
  output logic [7:0]      crd_p2_io,
  output logic            crd_p2_retry,
  output logic [7:0]      crd_p2_retry_seq,
  output logic [7:0]      crd_p2_ack_seq,
  output logic [1:0]      crd_p2_epoch,
  output logic            crd_p3_valid,
  output logic            crd_p3_init,
  output logic [7:0]      crd_p3_req,
  output logic [7:0]      crd_p3_rsp,
  output logic [7:0]      crd_p3_data,
  output logic [7:0]      crd_p3_io,
  output logic            crd_p3_retry,
  output logic [7:0]      crd_p3_retry_seq,
  output logic [7:0]      crd_p3_ack_seq,
  output logic [1:0]      crd_p3_epoch,
  output logic            crd_p4_valid,
  output logic            crd_p4_init,
  output logic [7:0]      crd_p4_req,
  output logic [7:0]      crd_p4_rsp,
  output logic [7:0]      crd_p4_data,
  output logic [7:0]      crd_p4_io,
  output logic            crd_p4_retry,
  output logic [7:0]      crd_p4_retry_seq,
  output logic [7:0]      crd_p4_ack_seq,
  output logic [1:0]      crd_p4_epoch,
  output logic            crd_p5_valid,
  output logic            crd_p5_init,
  output logic [7:0]      crd_p5_req,
  output logic [7:0]      crd_p5_rsp,
  output logic [7:0]      crd_p5_data,
  output logic [7:0]      crd_p5_io,
  output logic            crd_p5_retry,
  output logic [7:0]      crd_p5_retry_seq,
  output logic [7:0]      crd_p5_ack_seq,
  output logic [1:0]      crd_p5_epoch,
  output logic            crd_p6_valid,
  output logic            crd_p6_init,
  output logic [7:0]      crd_p6_req,
  output logic [7:0]      crd_p6_rsp,
  output logic [7:0]      crd_p6_data,
  output logic [7:0]      crd_p6_io,
  output logic            crd_p6_retry,
  output logic [7:0]      crd_p6_retry_seq,
  output logic [7:0]      crd_p6_ack_seq,
  output logic [1:0]      crd_p6_epoch,
  output logic            crd_p7_valid,
  output logic            crd_p7_init,
  output logic [7:0]      crd_p7_req,
  output logic [7:0]      crd_p7_rsp,
  output logic [7:0]      crd_p7_data,
  output logic [7:0]      crd_p7_io,
  output logic            crd_p7_retry,
  output logic [7:0]      crd_p7_retry_seq,
  output logic [7:0]      crd_p7_ack_seq,
  output logic [1:0]      crd_p7_epoch,
  output logic            fab_p0_valid,
  output logic [511:0]    fab_p0_data,
  output logic [63:0]     fab_p0_desc,
  input  logic            fab_p0_ready,
  output logic            fab_p1_valid,
  output logic [511:0]    fab_p1_data,
  output logic [63:0]     fab_p1_desc,
  input  logic            fab_p1_ready,
  output logic            fab_p2_valid,
  output logic [511:0]    fab_p2_data,
  output logic [63:0]     fab_p2_desc,
  input  logic            fab_p2_ready,
  output logic            fab_p3_valid,
  output logic [511:0]    fab_p3_data,
  output logic [63:0]     fab_p3_desc,
  input  logic            fab_p3_ready,
  output logic            fab_p4_valid,
  output logic [511:0]    fab_p4_data,
  output logic [63:0]     fab_p4_desc,
  input  logic            fab_p4_ready,
  output logic            fab_p5_valid,
  output logic [511:0]    fab_p5_data,
  output logic [63:0]     fab_p5_desc,
  input  logic            fab_p5_ready,
  output logic            fab_p6_valid,
  output logic [511:0]    fab_p6_data,
  output logic [63:0]     fab_p6_desc,
  input  logic            fab_p6_ready,
  output logic            fab_p7_valid,
  output logic [511:0]    fab_p7_data,
  output logic [63:0]     fab_p7_desc,
  input  logic            fab_p7_ready,
  input  logic [1055:0]   pt_in,
  output logic [1055:0]   pt_out,
  input  logic [11:0]     s_axi_awaddr,
  input  logic            s_axi_awvalid,
  output logic            s_axi_awready,
  input  logic [31:0]     s_axi_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]      s_axi_wstrb,            // every write is a whole word
  // verilator lint_on UNUSEDSIGNAL
  input  logic            s_axi_wvalid,
  output logic            s_axi_wready,
  output logic [1:0]      s_axi_bresp,
  output logic            s_axi_bvalid,
  input  logic            s_axi_bready,
  input  logic [11:0]     s_axi_araddr,
  input  logic            s_axi_arvalid,
  output logic            s_axi_arready,
  output logic [31:0]     s_axi_rdata,
  output logic [1:0]      s_axi_rresp,
  output logic            s_axi_rvalid,
  input  logic            s_axi_rready,
  output logic            phase_half,
  output logic            phase_qtr,
  input  logic            test_mode,
  input  logic            scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]     scan_in,                // top chains 8 to 15 are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]     scan_out
);

  // The partition is instantiated without an override, so CONFIG reports its default.
  localparam int TRACKER_ENTRIES = 58;

  // CLOCKS AND RESETS
  logic clk_half;
  logic clk_qtr;
  // The flops behind a port's valid or ready take the divided-clock resets asynchronously,
  // all others synchronously.
  // verilator lint_off SYNCASYNCNET
  logic half_rst_n;
  logic qtr_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic port_rst_n;

  cta_clock_gen u_clock_gen (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .phase_half (phase_half),
    .phase_qtr  (phase_qtr),
    .half_rst_n (half_rst_n),
    .qtr_rst_n  (qtr_rst_n),
    .port_rst_n (port_rst_n)
  );

  // COLUMN SIGNALS
  logic [7:0]         cfg_enable;
  logic [7:0]         cfg_flit_256;
  logic [7:0]         sts_crc_error;
  logic [7:0]         sts_discard;
  logic [7:0]         sts_retry;
  logic [7:0]         overflow_event;
  logic [7:0]         qw_valid;
  logic [7:0]         qw_half;
  logic [7:0][255:0]  qw_data;
  logic [7:0][31:0]   qw_desc;
  logic [7:0]         qf_valid;
  logic [7:0][63:0]   qf_desc;
  logic [7:0]         candidate_valid;
  logic [7:0][8:0]    candidate_tag;
  logic [7:0][255:0]  candidate_low;
  logic [7:0][255:0]  candidate_high;
  logic [7:0][63:0]   candidate_desc;
  logic [7:0][8:0]    head_pointer;
  logic [7:0]         missed;
  logic [7:0]         quarter_toggle;

  // PORT 0 COLUMN
  cta_port u_port0 (
    .clk_rx        (clk_rx0),
    .rst_rx_n      (rst_rx0_n),
    .phy_valid     (phy_p0_valid),
    .phy_data      (phy_p0_data),
    .crd_valid     (crd_p0_valid),
    .crd_init      (crd_p0_init),
    .crd_req       (crd_p0_req),
    .crd_rsp       (crd_p0_rsp),
    .crd_data      (crd_p0_data),
    .crd_io        (crd_p0_io),
    .crd_retry     (crd_p0_retry),
    .crd_retry_seq (crd_p0_retry_seq),
    .crd_ack_seq   (crd_p0_ack_seq),
    .crd_epoch     (crd_p0_epoch),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0]),
    .scan_out      (scan_out[0]),
    .clk_core      (clk_core),
    .rst_n         (port_rst_n),
    .phase_half    (phase_half),
    .phase_qtr     (phase_qtr),
    .cfg_enable    (cfg_enable[0]),
    .cfg_flit_256  (cfg_flit_256[0]),
    .sts_crc_error (sts_crc_error[0]),
    .sts_discard   (sts_discard[0]),
    .sts_retry     (sts_retry[0]),
    .qw_valid      (qw_valid[0]),
    .qw_half       (qw_half[0]),
    .qw_data       (qw_data[0]),
    .qw_desc       (qw_desc[0]),
    .qf_valid      (qf_valid[0]),
    .qf_desc       (qf_desc[0])
  );

  cta_queue_manager u_queue0 (
    .clk             (clk_half),
    .rst_n           (half_rst_n),
    .quarter_toggle  (quarter_toggle[0]),
    .qw_valid        (qw_valid[0]),
    .qw_half         (qw_half[0]),
    .qw_data         (qw_data[0]),
    .qw_desc         (qw_desc[0]),
    .head_pointer    (head_pointer[0]),
    .missed          (missed[0]),
    .candidate_valid (candidate_valid[0]),
    .candidate_tag   (candidate_tag[0]),
    .candidate_low   (candidate_low[0]),
    .candidate_high  (candidate_high[0]),
    .candidate_desc  (candidate_desc[0]),
    .overflow_event  (overflow_event[0])
  );

  cta_gearbox u_gearbox0 (
    .clk             (clk_qtr),
    .rst_n           (qtr_rst_n),
    .candidate_valid (candidate_valid[0]),
    .candidate_tag   (candidate_tag[0]),
    .candidate_low   (candidate_low[0]),
    .candidate_high  (candidate_high[0]),
    .candidate_desc  (candidate_desc[0]),
    .head_pointer    (head_pointer[0]),
    .missed          (missed[0]),
    .quarter_toggle  (quarter_toggle[0]),
    .fab_valid       (fab_p0_valid),
    .fab_data        (fab_p0_data),
    .fab_desc        (fab_p0_desc),
    .fab_ready       (fab_p0_ready),
    .qf_valid        (qf_valid[0]),
    .qf_desc         (qf_desc[0])
  );

  // PORT 1 COLUMN
  cta_port u_port1 (
    .clk_rx        (clk_rx1),
    .rst_rx_n      (rst_rx1_n),
    .phy_valid     (phy_p1_valid),
    .phy_data      (phy_p1_data),
    .crd_valid     (crd_p1_valid),
    .crd_init      (crd_p1_init),
    .crd_req       (crd_p1_req),
    .crd_rsp       (crd_p1_rsp),
    .crd_data      (crd_p1_data),
    .crd_io        (crd_p1_io),
    .crd_retry     (crd_p1_retry),
    .crd_retry_seq (crd_p1_retry_seq),
    .crd_ack_seq   (crd_p1_ack_seq),
    .crd_epoch     (crd_p1_epoch),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1]),
    .scan_out      (scan_out[1]),
    .clk_core      (clk_core),
    .rst_n         (port_rst_n),
    .phase_half    (phase_half),
    .phase_qtr     (phase_qtr),
    .cfg_enable    (cfg_enable[1]),
    .cfg_flit_256  (cfg_flit_256[1]),
    .sts_crc_error (sts_crc_error[1]),
    .sts_discard   (sts_discard[1]),
    .sts_retry     (sts_retry[1]),
    .qw_valid      (qw_valid[1]),
    .qw_half       (qw_half[1]),
    .qw_data       (qw_data[1]),
    .qw_desc       (qw_desc[1]),
    .qf_valid      (qf_valid[1]),
    .qf_desc       (qf_desc[1])
  );

  cta_queue_manager u_queue1 (
    .clk             (clk_half),
    .rst_n           (half_rst_n),
    .quarter_toggle  (quarter_toggle[1]),
    .qw_valid        (qw_valid[1]),
    .qw_half         (qw_half[1]),
    .qw_data         (qw_data[1]),
    .qw_desc         (qw_desc[1]),
    .head_pointer    (head_pointer[1]),
    .missed          (missed[1]),
    .candidate_valid (candidate_valid[1]),
    .candidate_tag   (candidate_tag[1]),
    .candidate_low   (candidate_low[1]),
    .candidate_high  (candidate_high[1]),
    .candidate_desc  (candidate_desc[1]),
    .overflow_event  (overflow_event[1])
  );

  cta_gearbox u_gearbox1 (
    .clk             (clk_qtr),
    .rst_n           (qtr_rst_n),
    .candidate_valid (candidate_valid[1]),
    .candidate_tag   (candidate_tag[1]),
    .candidate_low   (candidate_low[1]),
    .candidate_high  (candidate_high[1]),
    .candidate_desc  (candidate_desc[1]),
    .head_pointer    (head_pointer[1]),
    .missed          (missed[1]),
    .quarter_toggle  (quarter_toggle[1]),
    .fab_valid       (fab_p1_valid),
    .fab_data        (fab_p1_data),
    .fab_desc        (fab_p1_desc),
    .fab_ready       (fab_p1_ready),
    .qf_valid        (qf_valid[1]),
    .qf_desc         (qf_desc[1])
  );

  // PORT 2 COLUMN
  cta_port u_port2 (
    .clk_rx        (clk_rx2),
    .rst_rx_n      (rst_rx2_n),
    .phy_valid     (phy_p2_valid),
    .phy_data      (phy_p2_data),
    .crd_valid     (crd_p2_valid),
    .crd_init      (crd_p2_init),
    .crd_req       (crd_p2_req),
    .crd_rsp       (crd_p2_rsp),
    .crd_data      (crd_p2_data),
    .crd_io        (crd_p2_io),
    .crd_retry     (crd_p2_retry),
    .crd_retry_seq (crd_p2_retry_seq),
    .crd_ack_seq   (crd_p2_ack_seq),
    .crd_epoch     (crd_p2_epoch),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2]),
    .scan_out      (scan_out[2]),
    .clk_core      (clk_core),
    .rst_n         (port_rst_n),
    .phase_half    (phase_half),
    .phase_qtr     (phase_qtr),
    .cfg_enable    (cfg_enable[2]),
    .cfg_flit_256  (cfg_flit_256[2]),
    .sts_crc_error (sts_crc_error[2]),
    .sts_discard   (sts_discard[2]),
    .sts_retry     (sts_retry[2]),
    .qw_valid      (qw_valid[2]),
    .qw_half       (qw_half[2]),
    .qw_data       (qw_data[2]),
    .qw_desc       (qw_desc[2]),
    .qf_valid      (qf_valid[2]),
    .qf_desc       (qf_desc[2])
  );

  cta_queue_manager u_queue2 (
    .clk             (clk_half),
    .rst_n           (half_rst_n),
    .quarter_toggle  (quarter_toggle[2]),
    .qw_valid        (qw_valid[2]),
    .qw_half         (qw_half[2]),
    .qw_data         (qw_data[2]),
    .qw_desc         (qw_desc[2]),
    .head_pointer    (head_pointer[2]),
    .missed          (missed[2]),
    .candidate_valid (candidate_valid[2]),
    .candidate_tag   (candidate_tag[2]),
    .candidate_low   (candidate_low[2]),
    .candidate_high  (candidate_high[2]),
    .candidate_desc  (candidate_desc[2]),
    .overflow_event  (overflow_event[2])
  );

  cta_gearbox u_gearbox2 (
    .clk             (clk_qtr),
    .rst_n           (qtr_rst_n),
    .candidate_valid (candidate_valid[2]),
    .candidate_tag   (candidate_tag[2]),
    .candidate_low   (candidate_low[2]),
    .candidate_high  (candidate_high[2]),
    .candidate_desc  (candidate_desc[2]),
    .head_pointer    (head_pointer[2]),
    .missed          (missed[2]),
    .quarter_toggle  (quarter_toggle[2]),
    .fab_valid       (fab_p2_valid),
    .fab_data        (fab_p2_data),
    .fab_desc        (fab_p2_desc),
    .fab_ready       (fab_p2_ready),
    .qf_valid        (qf_valid[2]),
    .qf_desc         (qf_desc[2])
  );

  // PORT 3 COLUMN
  cta_port u_port3 (
    .clk_rx        (clk_rx3),
    .rst_rx_n      (rst_rx3_n),
    .phy_valid     (phy_p3_valid),
    .phy_data      (phy_p3_data),
    .crd_valid     (crd_p3_valid),
    .crd_init      (crd_p3_init),
    .crd_req       (crd_p3_req),
    .crd_rsp       (crd_p3_rsp),
    .crd_data      (crd_p3_data),
    .crd_io        (crd_p3_io),
    .crd_retry     (crd_p3_retry),
    .crd_retry_seq (crd_p3_retry_seq),
    .crd_ack_seq   (crd_p3_ack_seq),
    .crd_epoch     (crd_p3_epoch),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3]),
    .scan_out      (scan_out[3]),
    .clk_core      (clk_core),
    .rst_n         (port_rst_n),
    .phase_half    (phase_half),
    .phase_qtr     (phase_qtr),
    .cfg_enable    (cfg_enable[3]),
    .cfg_flit_256  (cfg_flit_256[3]),
    .sts_crc_error (sts_crc_error[3]),
    .sts_discard   (sts_discard[3]),
    .sts_retry     (sts_retry[3]),
    .qw_valid      (qw_valid[3]),
    .qw_half       (qw_half[3]),
    .qw_data       (qw_data[3]),
    .qw_desc       (qw_desc[3]),
    .qf_valid      (qf_valid[3]),
    .qf_desc       (qf_desc[3])
  );

  cta_queue_manager u_queue3 (
    .clk             (clk_half),
    .rst_n           (half_rst_n),
    .quarter_toggle  (quarter_toggle[3]),
    .qw_valid        (qw_valid[3]),
    .qw_half         (qw_half[3]),
    .qw_data         (qw_data[3]),
    .qw_desc         (qw_desc[3]),
    .head_pointer    (head_pointer[3]),
    .missed          (missed[3]),
    .candidate_valid (candidate_valid[3]),
    .candidate_tag   (candidate_tag[3]),
    .candidate_low   (candidate_low[3]),
    .candidate_high  (candidate_high[3]),
    .candidate_desc  (candidate_desc[3]),
    .overflow_event  (overflow_event[3])
  );

  cta_gearbox u_gearbox3 (
    .clk             (clk_qtr),
    .rst_n           (qtr_rst_n),
    .candidate_valid (candidate_valid[3]),
    .candidate_tag   (candidate_tag[3]),
    .candidate_low   (candidate_low[3]),
    .candidate_high  (candidate_high[3]),
    .candidate_desc  (candidate_desc[3]),
    .head_pointer    (head_pointer[3]),
    .missed          (missed[3]),
    .quarter_toggle  (quarter_toggle[3]),
    .fab_valid       (fab_p3_valid),
    .fab_data        (fab_p3_data),
    .fab_desc        (fab_p3_desc),
    .fab_ready       (fab_p3_ready),
    .qf_valid        (qf_valid[3]),
    .qf_desc         (qf_desc[3])
  );

  // PORT 4 COLUMN
  cta_port u_port4 (
    .clk_rx        (clk_rx4),
    .rst_rx_n      (rst_rx4_n),
    .phy_valid     (phy_p4_valid),
    .phy_data      (phy_p4_data),
    .crd_valid     (crd_p4_valid),
    .crd_init      (crd_p4_init),
    .crd_req       (crd_p4_req),
    .crd_rsp       (crd_p4_rsp),
    .crd_data      (crd_p4_data),
    .crd_io        (crd_p4_io),
    .crd_retry     (crd_p4_retry),
    .crd_retry_seq (crd_p4_retry_seq),
    .crd_ack_seq   (crd_p4_ack_seq),
    .crd_epoch     (crd_p4_epoch),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4]),
    .scan_out      (scan_out[4]),
    .clk_core      (clk_core),
    .rst_n         (port_rst_n),
    .phase_half    (phase_half),
    .phase_qtr     (phase_qtr),
    .cfg_enable    (cfg_enable[4]),
    .cfg_flit_256  (cfg_flit_256[4]),
    .sts_crc_error (sts_crc_error[4]),
    .sts_discard   (sts_discard[4]),
    .sts_retry     (sts_retry[4]),
    .qw_valid      (qw_valid[4]),
    .qw_half       (qw_half[4]),
    .qw_data       (qw_data[4]),
    .qw_desc       (qw_desc[4]),
    .qf_valid      (qf_valid[4]),
    .qf_desc       (qf_desc[4])
  );

  cta_queue_manager u_queue4 (
    .clk             (clk_half),
    .rst_n           (half_rst_n),
    .quarter_toggle  (quarter_toggle[4]),
    .qw_valid        (qw_valid[4]),
    .qw_half         (qw_half[4]),
    .qw_data         (qw_data[4]),
    .qw_desc         (qw_desc[4]),
    .head_pointer    (head_pointer[4]),
    .missed          (missed[4]),
    .candidate_valid (candidate_valid[4]),
    .candidate_tag   (candidate_tag[4]),
    .candidate_low   (candidate_low[4]),
    .candidate_high  (candidate_high[4]),
    .candidate_desc  (candidate_desc[4]),
    .overflow_event  (overflow_event[4])
  );

  cta_gearbox u_gearbox4 (
    .clk             (clk_qtr),
    .rst_n           (qtr_rst_n),
    .candidate_valid (candidate_valid[4]),
    .candidate_tag   (candidate_tag[4]),
    .candidate_low   (candidate_low[4]),
    .candidate_high  (candidate_high[4]),
    .candidate_desc  (candidate_desc[4]),
    .head_pointer    (head_pointer[4]),
    .missed          (missed[4]),
    .quarter_toggle  (quarter_toggle[4]),
    .fab_valid       (fab_p4_valid),
    .fab_data        (fab_p4_data),
    .fab_desc        (fab_p4_desc),
    .fab_ready       (fab_p4_ready),
    .qf_valid        (qf_valid[4]),
    .qf_desc         (qf_desc[4])
  );

  // PORT 5 COLUMN
  cta_port u_port5 (
    .clk_rx        (clk_rx5),
    .rst_rx_n      (rst_rx5_n),
    .phy_valid     (phy_p5_valid),
    .phy_data      (phy_p5_data),
    .crd_valid     (crd_p5_valid),
    .crd_init      (crd_p5_init),
    .crd_req       (crd_p5_req),
    .crd_rsp       (crd_p5_rsp),
    .crd_data      (crd_p5_data),
    .crd_io        (crd_p5_io),
    .crd_retry     (crd_p5_retry),
    .crd_retry_seq (crd_p5_retry_seq),
    .crd_ack_seq   (crd_p5_ack_seq),
    .crd_epoch     (crd_p5_epoch),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5]),
    .scan_out      (scan_out[5]),
    .clk_core      (clk_core),
    .rst_n         (port_rst_n),
    .phase_half    (phase_half),
    .phase_qtr     (phase_qtr),
    .cfg_enable    (cfg_enable[5]),
    .cfg_flit_256  (cfg_flit_256[5]),
    .sts_crc_error (sts_crc_error[5]),
    .sts_discard   (sts_discard[5]),
    .sts_retry     (sts_retry[5]),
    .qw_valid      (qw_valid[5]),
    .qw_half       (qw_half[5]),
    .qw_data       (qw_data[5]),
    .qw_desc       (qw_desc[5]),
    .qf_valid      (qf_valid[5]),
    .qf_desc       (qf_desc[5])
  );

  cta_queue_manager u_queue5 (
    .clk             (clk_half),
    .rst_n           (half_rst_n),
    .quarter_toggle  (quarter_toggle[5]),
    .qw_valid        (qw_valid[5]),
    .qw_half         (qw_half[5]),
    .qw_data         (qw_data[5]),
    .qw_desc         (qw_desc[5]),
    .head_pointer    (head_pointer[5]),
    .missed          (missed[5]),
    .candidate_valid (candidate_valid[5]),
    .candidate_tag   (candidate_tag[5]),
    .candidate_low   (candidate_low[5]),
    .candidate_high  (candidate_high[5]),
    .candidate_desc  (candidate_desc[5]),
    .overflow_event  (overflow_event[5])
  );

  cta_gearbox u_gearbox5 (
    .clk             (clk_qtr),
    .rst_n           (qtr_rst_n),
    .candidate_valid (candidate_valid[5]),
    .candidate_tag   (candidate_tag[5]),
    .candidate_low   (candidate_low[5]),
    .candidate_high  (candidate_high[5]),
    .candidate_desc  (candidate_desc[5]),
    .head_pointer    (head_pointer[5]),
    .missed          (missed[5]),
    .quarter_toggle  (quarter_toggle[5]),
    .fab_valid       (fab_p5_valid),
    .fab_data        (fab_p5_data),
    .fab_desc        (fab_p5_desc),
    .fab_ready       (fab_p5_ready),
    .qf_valid        (qf_valid[5]),
    .qf_desc         (qf_desc[5])
  );

  // PORT 6 COLUMN
  cta_port u_port6 (
    .clk_rx        (clk_rx6),
    .rst_rx_n      (rst_rx6_n),
    .phy_valid     (phy_p6_valid),
    .phy_data      (phy_p6_data),
    .crd_valid     (crd_p6_valid),
    .crd_init      (crd_p6_init),
    .crd_req       (crd_p6_req),
    .crd_rsp       (crd_p6_rsp),
    .crd_data      (crd_p6_data),
    .crd_io        (crd_p6_io),
    .crd_retry     (crd_p6_retry),
    .crd_retry_seq (crd_p6_retry_seq),
    .crd_ack_seq   (crd_p6_ack_seq),
    .crd_epoch     (crd_p6_epoch),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6]),
    .scan_out      (scan_out[6]),
    .clk_core      (clk_core),
    .rst_n         (port_rst_n),
    .phase_half    (phase_half),
    .phase_qtr     (phase_qtr),
    .cfg_enable    (cfg_enable[6]),
    .cfg_flit_256  (cfg_flit_256[6]),
    .sts_crc_error (sts_crc_error[6]),
    .sts_discard   (sts_discard[6]),
    .sts_retry     (sts_retry[6]),
    .qw_valid      (qw_valid[6]),
    .qw_half       (qw_half[6]),
    .qw_data       (qw_data[6]),
    .qw_desc       (qw_desc[6]),
    .qf_valid      (qf_valid[6]),
    .qf_desc       (qf_desc[6])
  );

  cta_queue_manager u_queue6 (
    .clk             (clk_half),
    .rst_n           (half_rst_n),
    .quarter_toggle  (quarter_toggle[6]),
    .qw_valid        (qw_valid[6]),
    .qw_half         (qw_half[6]),
    .qw_data         (qw_data[6]),
    .qw_desc         (qw_desc[6]),
    .head_pointer    (head_pointer[6]),
    .missed          (missed[6]),
    .candidate_valid (candidate_valid[6]),
    .candidate_tag   (candidate_tag[6]),
    .candidate_low   (candidate_low[6]),
    .candidate_high  (candidate_high[6]),
    .candidate_desc  (candidate_desc[6]),
    .overflow_event  (overflow_event[6])
  );

  cta_gearbox u_gearbox6 (
    .clk             (clk_qtr),
    .rst_n           (qtr_rst_n),
    .candidate_valid (candidate_valid[6]),
    .candidate_tag   (candidate_tag[6]),
    .candidate_low   (candidate_low[6]),
    .candidate_high  (candidate_high[6]),
    .candidate_desc  (candidate_desc[6]),
    .head_pointer    (head_pointer[6]),
    .missed          (missed[6]),
    .quarter_toggle  (quarter_toggle[6]),
    .fab_valid       (fab_p6_valid),
    .fab_data        (fab_p6_data),
    .fab_desc        (fab_p6_desc),
    .fab_ready       (fab_p6_ready),
    .qf_valid        (qf_valid[6]),
    .qf_desc         (qf_desc[6])
  );

  // PORT 7 COLUMN
  cta_port u_port7 (
    .clk_rx        (clk_rx7),
    .rst_rx_n      (rst_rx7_n),
    .phy_valid     (phy_p7_valid),
    .phy_data      (phy_p7_data),
    .crd_valid     (crd_p7_valid),
    .crd_init      (crd_p7_init),
    .crd_req       (crd_p7_req),
    .crd_rsp       (crd_p7_rsp),
    .crd_data      (crd_p7_data),
    .crd_io        (crd_p7_io),
    .crd_retry     (crd_p7_retry),
    .crd_retry_seq (crd_p7_retry_seq),
    .crd_ack_seq   (crd_p7_ack_seq),
    .crd_epoch     (crd_p7_epoch),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7]),
    .scan_out      (scan_out[7]),
    .clk_core      (clk_core),
    .rst_n         (port_rst_n),
    .phase_half    (phase_half),
    .phase_qtr     (phase_qtr),
    .cfg_enable    (cfg_enable[7]),
    .cfg_flit_256  (cfg_flit_256[7]),
    .sts_crc_error (sts_crc_error[7]),
    .sts_discard   (sts_discard[7]),
    .sts_retry     (sts_retry[7]),
    .qw_valid      (qw_valid[7]),
    .qw_half       (qw_half[7]),
    .qw_data       (qw_data[7]),
    .qw_desc       (qw_desc[7]),
    .qf_valid      (qf_valid[7]),
    .qf_desc       (qf_desc[7])
  );

  cta_queue_manager u_queue7 (
    .clk             (clk_half),
    .rst_n           (half_rst_n),
    .quarter_toggle  (quarter_toggle[7]),
    .qw_valid        (qw_valid[7]),
    .qw_half         (qw_half[7]),
    .qw_data         (qw_data[7]),
    .qw_desc         (qw_desc[7]),
    .head_pointer    (head_pointer[7]),
    .missed          (missed[7]),
    .candidate_valid (candidate_valid[7]),
    .candidate_tag   (candidate_tag[7]),
    .candidate_low   (candidate_low[7]),
    .candidate_high  (candidate_high[7]),
    .candidate_desc  (candidate_desc[7]),
    .overflow_event  (overflow_event[7])
  );

  cta_gearbox u_gearbox7 (
    .clk             (clk_qtr),
    .rst_n           (qtr_rst_n),
    .candidate_valid (candidate_valid[7]),
    .candidate_tag   (candidate_tag[7]),
    .candidate_low   (candidate_low[7]),
    .candidate_high  (candidate_high[7]),
    .candidate_desc  (candidate_desc[7]),
    .head_pointer    (head_pointer[7]),
    .missed          (missed[7]),
    .quarter_toggle  (quarter_toggle[7]),
    .fab_valid       (fab_p7_valid),
    .fab_data        (fab_p7_data),
    .fab_desc        (fab_p7_desc),
    .fab_ready       (fab_p7_ready),
    .qf_valid        (qf_valid[7]),
    .qf_desc         (qf_desc[7])
  );

  assign scan_out[15:8] = '0;

  // REGISTERS
  cta_axi_regs #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_regs (
    .clk            (clk_half),
    .rst_n          (half_rst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .sts_crc_error  (sts_crc_error),
    .sts_discard    (sts_discard),
    .sts_retry      (sts_retry),
    .overflow_event (overflow_event),
    .cfg_enable     (cfg_enable),
    .cfg_flit_256   (cfg_flit_256)
  );

  // PASS-THROUGH BUS
  cta_pass_through u_pass_through (
    .clk    (clk_qtr),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // ASSERTIONS
  // The read capture changes only between clk_qtr edges, which the constraints' multicycle hold from
  // the queue managers to the gearboxes rests on. Sampled on the falling core edge, clk_qtr is 1 for
  // the first time after the core edge on which it rose.
  read_capture_between_quarter_edges : assert property (@(negedge clk_core) disable iff (qtr_rst_n !== 1'b1)
    clk_qtr && !$past(clk_qtr) |-> $stable({candidate_valid, candidate_tag, candidate_low, candidate_high, candidate_desc}))
    else $error("read capture changed on a clk_qtr edge");

endmodule

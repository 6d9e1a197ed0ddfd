package release_counts;
  int write_releases = 0;
  int beats_offered = 0;
  int beats_written = 0;
  int port_releases = 0;
  int advertisements = 0;
  int locks = 0;
  int lock_advertisements = 0;
  int errors = 0;
endpackage

// A beat offered in the first clk_rx cycle after the write-side reset synchronizer releases is written
module first_beat_check (
  input logic       clk_rx,
  input logic       wr_rst_n,
  input logic       phy_valid,
  input logic       full,
  input logic [3:0] write_gray
);

  int cycles_released = 0;
  bit expect_write = 1'b0;
  logic [3:0] gray_before;

  // Values before each edge, and write_gray after the previous one
  always @(posedge clk_rx) begin
    if (expect_write) begin
      if (write_gray !== gray_before) begin
        release_counts::beats_written++;
      end else begin
        release_counts::errors++;
        $error("%m: beat offered in the first clk_rx cycle after the write-side release was not written");
      end
    end
    expect_write = 1'b0;
    if (wr_rst_n !== 1'b1) begin
      cycles_released = 0;
    end else if (++cycles_released == 1) begin
      release_counts::write_releases++;
      if (phy_valid === 1'b1 && full === 1'b0) begin
        release_counts::beats_offered++;
        expect_write = 1'b1;
        gray_before = write_gray;
      end
    end
  end

endmodule

// The initial credit advertisement leaves in the first core cycle after the port reset ends, or,
// until the port has advertised once after rst_n, in the first core cycle after its aligner locks.
// It never leaves at another time.
module first_advertisement_check (
  input logic clk_core,
  input logic rst_n,
  input logic port_rst_n,
  input logic locked,
  input logic crd_valid,
  input logic crd_init
);

  bit previous_rst_n = 1'b0;
  bit previous_locked = 1'b0;
  bit epoch_known = 1'b0;
  bit expect_init = 1'b0;

  // Values before each edge
  always @(posedge clk_core) begin
    if (expect_init) begin
      if (crd_valid === 1'b1 && crd_init === 1'b1) begin
        if (epoch_known) release_counts::advertisements++;
        else release_counts::lock_advertisements++;
      end else begin
        release_counts::errors++;
        $error("%m: no initial advertisement in the first core cycle after the %s",
               epoch_known ? "port reset ended" : "aligner locked");
      end
    end else if (crd_valid === 1'b1 && crd_init === 1'b1) begin
      release_counts::errors++;
      $error("%m: initial advertisement neither in the first core cycle after a port reset nor after the lock that follows rst_n");
    end
    if (crd_valid === 1'b1 && crd_init === 1'b1) epoch_known = 1'b1;
    if (rst_n !== 1'b1) epoch_known = 1'b0;
    expect_init = port_rst_n === 1'b1 &&
                  (epoch_known ? !previous_rst_n : locked === 1'b1 && !previous_locked);
    if (expect_init && epoch_known) release_counts::port_releases++;
    if (expect_init && !epoch_known) release_counts::locks++;
    previous_rst_n = port_rst_n === 1'b1;
    previous_locked = locked === 1'b1;
  end

endmodule

// +first_beat asks for at least one beat offered in the first cycle after a write-side release, so
// that a run whose link partner stays quiet over every release can't pass.
module release_summary;

  final begin
    automatic string verdict = "PASS";
    if (release_counts::errors > 0 || release_counts::advertisements + release_counts::lock_advertisements == 0 ||
        ($test$plusargs("first_beat") && release_counts::beats_offered == 0)) begin
      verdict = "FAIL";
    end
    $display("RELEASE CHECKS %s: %0d of %0d beats offered in the first clk_rx cycle after %0d write-side releases written, %0d advertisements in the first core cycle after %0d port reset releases with the epoch known, %0d after %0d first locks after rst_n",
             verdict, release_counts::beats_written, release_counts::beats_offered, release_counts::write_releases,
             release_counts::advertisements, release_counts::port_releases, release_counts::lock_advertisements, release_counts::locks);
    if (verdict != "PASS") $error("release checks failed");
  end

endmodule

bind cta_rx_fifo first_beat_check u_first_beat_check (
  .clk_rx     (clk_rx),
  .wr_rst_n   (wr_rst_n),
  .phy_valid  (phy_valid),
  .full       (full),
  .write_gray (write_gray)
);

bind cta_port first_advertisement_check u_first_advertisement_check (
  .clk_core   (clk_core),
  .rst_n      (rst_n),
  .port_rst_n (port_rst_n),
  .locked     (u_flit_aligner.locked),
  .crd_valid  (crd_valid),
  .crd_init   (crd_init)
);

bind cta_top release_summary u_release_summary ();

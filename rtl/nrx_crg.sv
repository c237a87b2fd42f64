// Clocks and resets

module nrx_crg (
  input  logic clk_core,
  input  logic clk_mac,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_mac_n,
  input  logic rst_fab_n,
  input  logic scan_en,
  input  logic wake_parse,
  input  logic wake_crc,
  input  logic wake_place,
  input  logic wake_recall,
  output logic gclk_parse,
  output logic gclk_crc,
  output logic gclk_place,
  output logic gclk_recall,
  output logic rst_core_sync_n,
  output logic rst_mac_sync_n,
  output logic rst_fab_sync_n,
  output logic fifo_wr_rst_n,
  output logic fifo_rd_rst_n,
  output logic mac_reset_seen,
  output logic ahb_fab_rst_n,
  output logic ahb_core_rst_n
);

  localparam int HOLD_CYCLES = 8;

  // combine the resets
  // Either reset asserts the FIFO's read side and the clk_core half of the
  // register handshake at once. The write side's reset asserts at once too,
  // but the ingress brings it into clk_mac and acts on it a few edges later,
  // after ready has fallen. Each side releases through its own synchronizer,
  // and the ingress keeps the stream stalled until it has seen both sides
  // out of reset.
  logic fifo_rst_in_n;
  logic ahb_rst_in_n;

  assign fifo_rst_in_n = rst_mac_n & rst_core_n;
  assign ahb_rst_in_n = rst_fab_n & rst_core_n;

  // synchronize each domain's reset
  nrx_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst_out_n(rst_core_sync_n)
  );

  nrx_reset_sync u_rst_mac (
    .clk(clk_mac),
    .rst_in_n(rst_mac_n),
    .rst_out_n(rst_mac_sync_n)
  );

  nrx_reset_sync u_rst_fab (
    .clk(clk_fab),
    .rst_in_n(rst_fab_n),
    .rst_out_n(rst_fab_sync_n)
  );

  // release the FIFO sides
  nrx_reset_sync u_rst_fifo_wr (
    .clk(clk_mac),
    .rst_in_n(fifo_rst_in_n),
    .rst_out_n(fifo_wr_rst_n)
  );

  nrx_reset_sync u_rst_fifo_rd (
    .clk(clk_core),
    .rst_in_n(fifo_rst_in_n),
    .rst_out_n(fifo_rd_rst_n)
  );

  // release the register handshake halves
  // The clk_fab half keeps rst_fab_n alone, because it must go on answering
  // (with ERROR) while clk_core is in reset. It gets the pin unsynchronized,
  // since the bridge drives the bus idle from the pin and releases its own
  // flops through a synchronizer of its own. The clk_core half sees both.
  assign ahb_fab_rst_n = rst_fab_n;

  nrx_reset_sync u_rst_ahb_core (
    .clk(clk_core),
    .rst_in_n(ahb_rst_in_n),
    .rst_out_n(ahb_core_rst_n)
  );

  // detect a stream reset from clk_core
  logic mac_core_n;
  logic mac_down_meta;
  logic mac_down;
  logic mac_down_prev;

  nrx_reset_sync u_rst_mac_core (
    .clk(clk_core),
    .rst_in_n(rst_mac_n),
    .rst_out_n(mac_core_n)
  );

  // resample the asynchronous assertion, then flag its edge
  // The edge flag is preset while clk_core is in reset, so a stream reset
  // that overlaps a core reset gives no pulse.
  always_ff @(posedge clk_core) begin
    mac_down_meta <= !mac_core_n;
    mac_down <= mac_down_meta;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      mac_down_prev <= 1'b1;
      mac_reset_seen <= 1'b0;
    end else begin
      mac_down_prev <= mac_down;
      mac_reset_seen <= mac_down && !mac_down_prev;
    end
  end

  // hold the gates open around a core reset
  // Loaded while the synchronizer output is low rather than reset by it, so
  // it is 1 from the first edge of a reset, and counts down after release.
  logic [3:0] hold_count;
  logic reset_active;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      hold_count <= 4'(HOLD_CYCLES);
      reset_active <= 1'b1;
    end else begin
      if (hold_count != '0) begin
        hold_count <= hold_count - 4'd1;
      end
      reset_active <= hold_count != '0;
    end
  end

  // gate the regions
  // The parse gate also opens for the stream-reset pulse, which the parser
  // samples without a flag of its own.
  nrx_clock_gate u_cg_parse (
    .clk(clk_core),
    .enable(wake_parse | reset_active | mac_reset_seen),
    .test_enable(scan_en),
    .gated_clk(gclk_parse)
  );

  nrx_clock_gate u_cg_crc (
    .clk(clk_core),
    .enable(wake_crc | reset_active),
    .test_enable(scan_en),
    .gated_clk(gclk_crc)
  );

  nrx_clock_gate u_cg_place (
    .clk(clk_core),
    .enable(wake_place | reset_active),
    .test_enable(scan_en),
    .gated_clk(gclk_place)
  );

  nrx_clock_gate u_cg_recall (
    .clk(clk_core),
    .enable(wake_recall | reset_active),
    .test_enable(scan_en),
    .gated_clk(gclk_recall)
  );

endmodule

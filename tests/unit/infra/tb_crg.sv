// Clock and reset unit bench

module tb_crg;

  timeunit 1ps;
  timeprecision 1ps;

  int core_half = 500;
  int mac_half = 640;
  int fab_half = 1250;
  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_fab = 1'b0;

  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] wake = '0;
  logic [3:0] gclk;
  logic rst_core_sync_n;
  logic rst_mac_sync_n;
  logic rst_fab_sync_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;
  logic mac_reset_seen;
  logic ahb_fab_rst_n;
  logic ahb_core_rst_n;

  nrx_crg u_dut (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_fab_n(rst_fab_n),
    .scan_en(scan_en),
    .wake_parse(wake[0]),
    .wake_crc(wake[1]),
    .wake_place(wake[2]),
    .wake_recall(wake[3]),
    .gclk_parse(gclk[0]),
    .gclk_crc(gclk[1]),
    .gclk_place(gclk[2]),
    .gclk_recall(gclk[3]),
    .rst_core_sync_n(rst_core_sync_n),
    .rst_mac_sync_n(rst_mac_sync_n),
    .rst_fab_sync_n(rst_fab_sync_n),
    .fifo_wr_rst_n(fifo_wr_rst_n),
    .fifo_rd_rst_n(fifo_rd_rst_n),
    .mac_reset_seen(mac_reset_seen),
    .ahb_fab_rst_n(ahb_fab_rst_n),
    .ahb_core_rst_n(ahb_core_rst_n)
  );

  always #(core_half) clk_core = !clk_core;
  always #(mac_half) clk_mac = !clk_mac;
  always #(fab_half) clk_fab = !clk_fab;

  int errors = 0;
  int gated_edges [4] = '{0, 0, 0, 0};
  int expected_edges [4] = '{0, 0, 0, 0};
  int edges_in_reset = 0;
  int min_edges_in_reset = 1000;
  int edges_after_release = 0;
  int pulses = 0;
  int wake_rate = 0;
  int core_reset_edges = 0;
  bit in_core_reset = 1'b0;
  bit counting_release = 1'b0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 10) $display("crg: %0t ps: %s", $time, what);
  endfunction

  for (genvar region = 0; region < 4; region++) begin : g_count
    always @(posedge gclk[region]) gated_edges[region]++;
  end

  // predict each gated edge from the enable seen mid-cycle
  always @(negedge clk_core) begin
    for (int region = 0; region < 4; region++) begin
      if (wake[region] || u_dut.reset_active || scan_en || (region == 0 && mac_reset_seen)) begin
        expected_edges[region]++;
      end
    end
  end

  // drive the wakes as registered flags, and watch the reset-active window
  always @(posedge clk_core) begin
    for (int region = 0; region < 4; region++) begin
      wake[region] <= $urandom_range(99) < wake_rate;
    end
    if (mac_reset_seen) pulses++;
    // the flag is set at the first edge of a reset and stays set
    if (in_core_reset && !rst_core_n) begin
      if (!u_dut.reset_active && core_reset_edges > 0) fail("reset-active low in a core reset");
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(posedge gclk[1]) begin
    if (!rst_core_sync_n) edges_in_reset++;
    if (counting_release && rst_core_sync_n) edges_after_release++;
  end

  // the combined resets follow their inputs at once
  always @(rst_core_n or rst_mac_n or rst_fab_n) begin
    #1;
    if ((!rst_core_n || !rst_mac_n) && (fifo_wr_rst_n || fifo_rd_rst_n)) fail("a FIFO side missed a reset");
    if ((!rst_core_n || !rst_fab_n) && ahb_core_rst_n) fail("the core handshake half missed a reset");
    if (!rst_fab_n && ahb_fab_rst_n) fail("the bridge missed rst_fab_n");
    if (!rst_core_n && rst_core_sync_n) fail("rst_core_sync_n missed rst_core_n");
    if (!rst_mac_n && rst_mac_sync_n) fail("rst_mac_sync_n missed rst_mac_n");
    if (!rst_fab_n && rst_fab_sync_n) fail("rst_fab_sync_n missed rst_fab_n");
  end

  task automatic compare_edges(input string phase);
    #(4 * core_half);
    for (int region = 0; region < 4; region++) begin
      if (gated_edges[region] != expected_edges[region]) begin
        fail($sformatf("%s: region %0d had %0d gated edges, %0d expected", phase, region,
                       gated_edges[region], expected_edges[region]));
      end
      gated_edges[region] = 0;
      expected_edges[region] = 0;
    end
  endtask

  // a core reset of the minimum length, with every wake low
  task automatic core_reset(input int length_ps);
    wake_rate = 0;
    #(20 * core_half + 1);
    edges_in_reset = 0;
    in_core_reset = 1'b1;
    rst_core_n = 1'b0;
    #(length_ps);
    rst_core_n = 1'b1;
    @(posedge clk_core iff rst_core_sync_n);
    in_core_reset = 1'b0;
    if (edges_in_reset < min_edges_in_reset) min_edges_in_reset = edges_in_reset;
    if (edges_in_reset < 2) fail($sformatf("%0d gated edges in a core reset", edges_in_reset));
    edges_after_release = 0;
    counting_release = 1'b1;
    #(30 * core_half);
    counting_release = 1'b0;
    if (edges_after_release != 9) begin
      fail($sformatf("%0d gated edges after release, 9 expected", edges_after_release));
    end
  endtask

  task automatic expect_pulses(input int count, input string what);
    #(20 * core_half);
    if (pulses != count) fail($sformatf("%s: %0d stream reset pulses, %0d expected", what, pulses, count));
    pulses = 0;
  endtask

  initial begin
    #(60001);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    wait (rst_core_sync_n && fifo_rd_rst_n && fifo_wr_rst_n && ahb_core_rst_n && rst_fab_sync_n);
    // the flag is unknown until the first edge of the power-on reset
    #(40 * core_half);
    for (int region = 0; region < 4; region++) begin
      gated_edges[region] = 0;
      expected_edges[region] = 0;
    end
    pulses = 0;

    $display("crg: gates follow the wakes");
    for (int turn = 0; turn < 8; turn++) begin
      wake_rate = turn * 14;
      #(400000);
    end
    wake_rate = 0;
    compare_edges("wakes");

    $display("crg: scan enable opens every gate");
    scan_en = 1'b1;
    #(100000);
    scan_en = 1'b0;
    compare_edges("scan");

    $display("crg: core resets hold the gates open");
    for (int turn = 0; turn < 20; turn++) begin
      core_reset(40000 + 2 * $urandom_range(turn * 500) + (turn % 2) * 1);
    end
    expect_pulses(0, "core resets");
    compare_edges("core resets");

    $display("crg: stream reset pulse");
    for (int turn = 0; turn < 10; turn++) begin
      wake_rate = 30;
      #(2 * $urandom_range(20000) + 1);
      rst_mac_n = 1'b0;
      #(40000);
      rst_mac_n = 1'b1;
      expect_pulses(1, "rst_mac_n alone");

      #(2 * $urandom_range(20000) + 1);
      rst_mac_n = 1'b0;
      rst_core_n = 1'b0;
      #(40000);
      rst_mac_n = 1'b1;
      rst_core_n = 1'b1;
      expect_pulses(0, "both resets");

      #(2 * $urandom_range(20000) + 1);
      rst_core_n = 1'b0;
      #(2 * $urandom_range(20000) + 1);
      rst_mac_n = 1'b0;
      #(40000);
      rst_core_n = 1'b1;
      #(2 * $urandom_range(20000) + 1);
      rst_mac_n = 1'b1;
      expect_pulses(0, "rst_mac_n inside rst_core_n");

      #(2 * $urandom_range(20000) + 1);
      rst_fab_n = 1'b0;
      #(40000);
      if (fifo_wr_rst_n !== 1'b1 || fifo_rd_rst_n !== 1'b1) fail("rst_fab_n reached the FIFO");
      rst_fab_n = 1'b1;
      expect_pulses(0, "rst_fab_n");
    end
    wake_rate = 0;
    compare_edges("stream resets");

    // the combined resets release only when both inputs have
    $display("crg: combined resets release after both inputs");
    rst_mac_n = 1'b0;
    #(40001);
    rst_core_n = 1'b0;
    #(10000);
    rst_mac_n = 1'b1;
    #(20000);
    if (fifo_wr_rst_n || fifo_rd_rst_n) fail("a FIFO side left reset with rst_core_n still low");
    rst_core_n = 1'b1;
    #(20000);
    if (!fifo_wr_rst_n || !fifo_rd_rst_n) fail("a FIFO side stayed in reset");
    compare_edges("combined");

    $display("crg: at least %0d gated edges inside a 40 ns core reset", min_edges_in_reset);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1, "crg: %0d errors", errors);
    $finish;
  end

  // stop a bench that hangs
  initial begin
    #(100000000);
    $display("crg: timed out");
    $display("0 passed, 1 failed");
    $fatal(1, "crg: timed out");
  end

endmodule

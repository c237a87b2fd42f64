// Ingress FIFO bench

module tb_ing;

  import nrx_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  typedef struct {
    logic [255:0] data;
    logic [5:0] count;
    logic first;
    logic last;
    logic [7:0] qid;
    time accepted;
  } beat_t;

  // clocks: even half periods, so that odd reset times never meet an edge
  int mac_half;
  int core_half;
  int fab_half = 1250;
  logic clk_mac = 1'b0;
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;

  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic gclk_parse;
  logic gclk_crc;
  logic gclk_place;
  logic gclk_recall;
  logic rst_core_sync_n;
  logic rst_mac_sync_n;
  logic rst_fab_sync_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;
  logic mac_reset_seen;
  logic ahb_fab_rst_n;
  logic ahb_core_rst_n;

  logic core_ready = 1'b1;
  logic cfg_enable = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [8:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic ing_valid;
  logic ing_ready = 1'b0;
  logic [255:0] ing_data;
  logic [5:0] ing_count;
  logic ing_first;
  logic ing_last;
  logic [7:0] ing_qid;
  logic ing_next_valid;
  logic [7:0] ing_next_qid;
  logic [EVENTS-1:0] ev;

  nrx_crg u_crg (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_fab_n(rst_fab_n),
    .scan_en(1'b0),
    .wake_parse(1'b0),
    .wake_crc(1'b0),
    .wake_place(1'b0),
    .wake_recall(1'b0),
    .gclk_parse(gclk_parse),
    .gclk_crc(gclk_crc),
    .gclk_place(gclk_place),
    .gclk_recall(gclk_recall),
    .rst_core_sync_n(rst_core_sync_n),
    .rst_mac_sync_n(rst_mac_sync_n),
    .rst_fab_sync_n(rst_fab_sync_n),
    .fifo_wr_rst_n(fifo_wr_rst_n),
    .fifo_rd_rst_n(fifo_rd_rst_n),
    .mac_reset_seen(mac_reset_seen),
    .ahb_fab_rst_n(ahb_fab_rst_n),
    .ahb_core_rst_n(ahb_core_rst_n)
  );

  nrx_ing u_dut (
    .clk_mac(clk_mac),
    .clk_core(clk_core),
    .fifo_wr_rst_n(fifo_wr_rst_n),
    .fifo_rd_rst_n(fifo_rd_rst_n),
    .core_ready(core_ready),
    .cfg_enable(cfg_enable),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_count(ing_count),
    .ing_first(ing_first),
    .ing_last(ing_last),
    .ing_qid(ing_qid),
    .ing_next_valid(ing_next_valid),
    .ing_next_qid(ing_next_qid),
    .head_valid(),
    .head_qid(),
    .head_first(),
    .read_allow(1'b1),
    .ev(ev)
  );

  always #(mac_half) clk_mac = !clk_mac;
  always #(core_half) clk_core = !clk_core;
  always #(fab_half) clk_fab = !clk_fab;

  beat_t expected[$];
  int errors = 0;
  int delivered = 0;
  int delivered_since = 0;
  int beats_read_since = 0;
  int lookahead_hits = 0;
  int full_stalls = 0;
  int mac_pulses = 0;
  int mac_pulses_expected = 0;
  int source_rate = 90;
  int ready_rate = 90;
  bit source_on = 1'b0;
  bit check_enable_low = 1'b0;
  int segment_left = 0;
  logic [7:0] segment_qid = '0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 10) $display("ing: %0t ps: %s", $time, what);
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  // source: segments of 1 to 6 beats, with gaps
  int mac_edges_in_reset = 0;
  always @(posedge clk_mac) begin
    mac_edges_in_reset = (!rst_mac_n || !rst_core_n) ? mac_edges_in_reset + 1 : 0;
    if (s_axis_tvalid && s_axis_tready && mac_edges_in_reset == 0) begin
      beat_t beat;
      beat.data = s_axis_tdata;
      beat.count = 6'd0;
      for (int i = 0; i < 32; i++) begin
        if (s_axis_tkeep[i]) beat.count = 6'(i + 1);
      end
      beat.first = s_axis_tuser[8];
      beat.last = s_axis_tlast;
      beat.qid = s_axis_tuser[7:0];
      beat.accepted = $time;
      expected.push_back(beat);
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      if (source_on && $urandom_range(99) < source_rate) begin
        logic first;
        first = segment_left == 0;
        if (first) begin
          segment_left = ($urandom_range(3) == 0) ? $urandom_range(6, 1) : 1;
          segment_qid = 8'($urandom);
        end
        segment_left--;
        s_axis_tdata <= random_data();
        s_axis_tkeep <= segment_left == 0 ? 32'hffff_ffff >> $urandom_range(31) : 32'hffff_ffff;
        s_axis_tlast <= segment_left == 0;
        s_axis_tuser <= {first, segment_qid};
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // stream checks at the write clock
  always @(posedge clk_mac) begin
    if (s_axis_tready && mac_edges_in_reset >= 4) fail("tready high at an edge during reset");
    if (s_axis_tready && !u_dut.write_rst_n) fail("tready high while the write side is in reset");
    if (s_axis_tready && check_enable_low) fail("tready high with the stream disabled");
    if (s_axis_tvalid && !s_axis_tready && expected.size() >= 60) full_stalls++;
  end

  // sink: a registered ready, as the parser gives
  always @(posedge clk_core) begin
    bit live;
    live = rst_core_n && rst_mac_n && fifo_rd_rst_n;
    if (live && ing_valid && ing_ready) begin
      if (expected.size() == 0) begin
        fail("beat delivered that was never accepted");
      end else begin
        beat_t beat;
        beat = expected.pop_front();
        if (ing_data !== beat.data || ing_count !== beat.count || ing_first !== beat.first
            || ing_last !== beat.last || ing_qid !== beat.qid) begin
          fail($sformatf("beat %0d differs: qid %0d/%0d count %0d/%0d first %0d/%0d last %0d/%0d",
                         delivered, ing_qid, beat.qid, ing_count, beat.count, ing_first, beat.first,
                         ing_last, beat.last));
        end
        check_lookahead(beat);
        delivered++;
        delivered_since++;
      end
    end
    if (live && ev[EV_BEATS]) beats_read_since++;
    if (mac_reset_seen) mac_pulses++;
    ing_ready <= $urandom_range(99) < ready_rate;
  end

  // The lookahead must name the next segment start behind this beat, and
  // must be present once that start has had time to cross.
  function automatic void check_lookahead(beat_t beat);
    int index;
    index = -1;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].first) begin
        index = i;
        break;
      end
    end
    if (ing_next_valid) begin
      if (index < 0) fail("lookahead names a start that is not in the FIFO");
      else if (expected[index].qid !== ing_next_qid) fail("lookahead queue ID differs");
      else lookahead_hits++;
    end else if (beat.last && expected.size() > 0
                 && expected[0].accepted + 4 * mac_half + 12 * core_half < $time) begin
      fail("lookahead missing for a start already across");
    end
  endfunction

  // hold a reset for a length, asserted and released between edges
  task automatic pulse_reset(input bit mac, input bit core, input int length_ps);
    if (mac && !core && rst_core_n) mac_pulses_expected++;
    if (mac) rst_mac_n = 1'b0;
    if (core) rst_core_n = 1'b0;
    expected.delete();
    #(length_ps);
    rst_mac_n = 1'b1;
    rst_core_n = 1'b1;
    if (core) begin
      // emulate the memory clear after a core reset
      core_ready = 1'b0;
      repeat (40) @(posedge clk_core);
      #1 core_ready = 1'b1;
    end
    wait (fifo_rd_rst_n && fifo_wr_rst_n);
    delivered_since = 0;
    beats_read_since = 0;
  endtask

  task automatic drain();
    source_on = 1'b0;
    ready_rate = 100;
    repeat (200) @(posedge clk_core);
    if (expected.size() != 0) fail($sformatf("%0d beats left in the FIFO", expected.size()));
    if (beats_read_since != delivered_since) begin
      fail($sformatf("%0d beat events for %0d beats", beats_read_since, delivered_since));
    end
  endtask

  initial begin
    int seed;
    int episodes;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    mac_half = 2 * $urandom_range(500, 150);
    core_half = 2 * $urandom_range(400, 175);
    if (seed == 1) begin
      mac_half = 640;
      core_half = 500;
    end
    $display("ing: seed %0d, clk_mac %0d ps, clk_core %0d ps", seed, 2 * mac_half, 2 * core_half);

    // leave the power-on reset
    #(60001);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    wait (fifo_rd_rst_n && fifo_wr_rst_n);

    // run with random backpressure and gaps
    $display("ing: traffic with backpressure");
    source_on = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      source_rate = $urandom_range(100, 30);
      ready_rate = (phase % 3 == 0) ? $urandom_range(15, 2) : $urandom_range(100, 40);
      #(3000000);
    end
    drain();

    // stop the stream with CONTROL.ENABLE and with the memory clear
    $display("ing: enable and clear stall the stream");
    source_on = 1'b1;
    ready_rate = 80;
    for (int turn = 0; turn < 4; turn++) begin
      #(500001);
      if (turn % 2 == 0) cfg_enable = 1'b0;
      else core_ready = 1'b0;
      #(6 * mac_half + 8 * core_half + 2001);
      check_enable_low = 1'b1;
      #(400000);
      check_enable_low = 1'b0;
      cfg_enable = 1'b1;
      core_ready = 1'b1;
    end
    #(500000);
    drain();

    // reset each side at a stepped offset from an accepted beat
    $display("ing: resets of each side across a transfer");
    episodes = 0;
    for (int step = 0; step < 24; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        source_on = 1'b1;
        source_rate = $urandom_range(100, 50);
        ready_rate = $urandom_range(100, 30);
        #($urandom_range(400000, 100000));
        @(posedge clk_mac iff (s_axis_tvalid && s_axis_tready));
        #(step * 334 + 2 * $urandom_range(150) + 1);
        pulse_reset(kind != 1, kind != 0, (step % 4 == 0) ? 40000 : 2 * $urandom_range(40000, 20000));
        episodes++;
        #(300000);
        drain();
      end
    end

    // overlapping resets
    $display("ing: overlapping resets");
    source_on = 1'b1;
    #(200001);
    rst_core_n = 1'b0;
    expected.delete();
    #(20000);
    rst_mac_n = 1'b0;
    #(40000);
    rst_core_n = 1'b1;
    #(30000);
    rst_mac_n = 1'b1;
    wait (fifo_rd_rst_n && fifo_wr_rst_n);
    delivered_since = 0;
    beats_read_since = 0;
    #(500000);
    drain();

    if (mac_pulses != mac_pulses_expected) begin
      fail($sformatf("%0d stream reset pulses, %0d expected", mac_pulses, mac_pulses_expected));
    end
    $display("ing: %0d beats, %0d resets, %0d lookahead hits, %0d full stalls, %0d stream reset pulses",
             delivered, episodes + 1, lookahead_hits, full_stalls, mac_pulses);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1, "ing: %0d errors", errors);
    $finish;
  end

  // stop a bench that hangs
  initial begin
    #(400000000);
    $display("ing: timed out");
    $display("0 passed, 1 failed");
    $fatal(1, "ing: timed out");
  end

endmodule

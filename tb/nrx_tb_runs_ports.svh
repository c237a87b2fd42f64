// Stannite-NRX testbench runs on records and ports

  // add a PDU to the stream in planned segments of size bytes, keeping the unfinished one in segment
  function automatic void plan_joined(int qid, bytes_t pdu, ref bytes_t segment, input int size);
    foreach (pdu[i]) begin
      segment.push_back(pdu[i]);
      if (segment.size() == size) begin
        stream.plan(qid, segment);
        segment = {};
      end
    end
  endfunction

  //-------------------------------------------------------------------------------------------------------------------
  // records behind long holds of cpl_ready
  //-------------------------------------------------------------------------------------------------------------------

  bit slow_sink_on = 0;

  // keep cpl_ready high in 2 to 5 percent of the cycles, drawn afresh every 1,000 cycles
  task automatic slow_sink();
    while (slow_sink_on) begin
      cpl_stall_percent = rng.range(95, 98);
      wait_core(1000);
    end
    cpl_stall_percent = 0;
  endtask

  // C2HData PDUs of 500 bytes back to back at line rate, in segments of 1,536 bytes, with every B after 10 cycles.
  // The completion channel is held for 400 cycles from the first beat, or throughout by a slow sink.
  task automatic run_record_hold(bit slow);
    nrx_command c;
    bytes_t segment;
    bytes_t pdu;
    int qid;
    int pdus;
    int placed_before;
    int placed;
    int last_beats;
    int still;
    bit stalled;
    watchdog_us = 300.0;
    pdus = 768;
    void'($value$plusargs("pdus=%d", pdus));
    start_dut();
    b_delay_min = 10;
    b_delay_max = 10;
    qid = 12;
    open_queue(qid, 0, 0);
    install(c, qid, 4000000);
    wait_core(150);

    // plan the stream, the last PDU final
    for (int k = 0; k < pdus; k++) begin
      pdu = c2h_pdu(rng, c.cid, 500 * k, 500, k == pdus - 1, k == pdus - 1, 0, 0);
      plan_joined(qid, pdu, segment, 1536);
    end
    if (segment.size() > 0)
      stream.plan(qid, segment);

    // hold the completion channel from the first beat
    placed_before = model.placed_seen;
    cpl_stall_percent = 100;
    last_beats = beats_accepted;
    while (beats_accepted == last_beats)
      @(posedge clk_core);
    if (slow) begin
      slow_sink_on = 1;
      fork
        slow_sink();
      join_none
      $display("%s: %0d PDUs of 500 bytes, cpl_ready high in 2 to 5%% of the cycles", test_name, pdus);
    end
    else begin
      wait_core(400);
      cpl_stall_percent = 0;
      $display("%s: %0d PDUs of 500 bytes, cpl_ready low for 400 cycles, then high", test_name, pdus);
    end

    // run the stream dry, giving up after 20,000 cycles without a beat
    still = 0;
    last_beats = beats_accepted;
    while (!(stream.idle() && !s_axis_tvalid) && still < 20000) begin
      @(posedge clk_core);
      if (beats_accepted != last_beats) begin
        still = 0;
        last_beats = beats_accepted;
        if (beats_accepted % 4000 == 0)
          $display("[%0.3f ns] %s: %0d beats taken, %0d PLACED records seen", sim_ps / 1000.0, test_name,
                   beats_accepted, model.placed_seen - placed_before);
      end
      else
        still++;
    end
    stalled = !(stream.idle() && !s_axis_tvalid);

    // give the records 20,000 cycles after the last beat
    still = 0;
    while (still < 20000 && !(writes_open() == 0 && model.pending() == 0 && record_have == 0)) begin
      @(posedge clk_core);
      still++;
    end
    placed = model.placed_seen - placed_before;
    $display("%s: %0d beats taken, %0d writes, %0d answered, %0d writes open, %0d of %0d PLACED records seen",
             test_name, beats_accepted, aw_count, b_count, writes_open(), placed, pdus);
    if (stalled)
      fail($sformatf("%s: the stream stopped for good after %0d beats, with %0d records due", test_name,
                     beats_accepted, model.pending()));
    if (placed != pdus)
      fail($sformatf("%s: %0d of %0d PLACED records missing, %0d writes open, %0d cycles after the last beat (interface, Records: a record waits only until every write issued before it has its response)",
                     test_name, pdus - placed, pdus, writes_open(), still));

    // Drop what a failure left behind, which is reported above, so that the end of the run does not wait on it.
    slow_sink_on = 0;
    wait_core(1000);
    if (errors > 0) begin
      stream_abandon();
      model.expected = {};
    end
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // a write error next to a pair of PDUs
  //-------------------------------------------------------------------------------------------------------------------

  // Three C2HData PDUs of one command in small segments, with SLVERR on the write that carries the first data byte
  // of the third. The PDUs before it keep their PLACED records, unless that write also carries bytes of the second,
  // which then fails too. A carry is left where the last piece of the second PDU crosses a host block: the second
  // and third of every four cases end a segment with that piece, so that the carry leaves beside the third PDU's
  // first write, and the fourth puts the piece, the third header and its first data bytes in one beat, so that they
  // share a write.
  task automatic run_pair_error();
    int qid;
    int cases;
    int shared_cases;
    int wrong;
    watchdog_us = 300.0;
    cases = 64;
    start_dut();
    b_delay_min = 20;
    b_delay_max = 40;
    qid = 40;
    open_queue(qid, 0, 0);
    wait_core(150);
    shared_cases = 0;
    wrong = 0;
    for (int n = 0; n < cases; n++) begin
      nrx_command c;
      nrx_region region;
      bytes_t data;
      bytes_t pdu;
      int size[3];
      int datao[3];
      int kind;
      int tail;
      int lane;
      int cut;
      int failed;
      bit shared;
      int placed_before;
      int placed;
      int expected;

      // pick the sizes, the host lane of the third PDU's first byte and the segment cuts
      kind = n % 4;
      if (n < 24)
        size = '{8, 40, 12};
      else begin
        size[0] = rng.range(1, 40);
        size[1] = rng.range(32, 80);
        size[2] = rng.range(1, 40);
      end
      datao[0] = 0;
      datao[1] = size[0];
      datao[2] = size[0] + size[1];
      tail = (kind == 3) ? rng.range(2, 7) : rng.range(2, 32);
      lane = (kind == 0) ? rng.range(0, 31) : rng.range(1, tail - 1);
      cut = 48 + datao[2] - tail;
      install(c, qid, 1 << 16, -1, ((lane - datao[2]) & 31) + 32 * rng.range(0, 60));
      wait_core(100);
      for (int k = 0; k < 3; k++) begin
        pdu = c2h_pdu(rng, c.cid, datao[k], size[k], 0, 0, 0, 0);
        append(data, pdu);
      end
      error_byte = c.base + datao[2];
      placed_before = model.placed_seen;
      case (kind)
        0: plan_cut(qid, data, rng.range(4, 40));
        1, 2: begin
          plan_cut(qid, slice(data, 0, cut), rng.range(4, 40));
          stream.plan(qid, slice(data, cut, tail));
          if (kind == 1)
            stream.plan(qid, slice(data, cut + tail, data.size() - cut - tail));
          else
            plan_cut(qid, slice(data, cut + tail, data.size() - cut - tail), rng.range(4, 40));
        end
        default: begin
          plan_cut(qid, slice(data, 0, cut), rng.range(4, 40));
          stream.plan(qid, slice(data, cut, data.size() - cut));
        end
      endcase
      settle();
      error_byte = -1;

      // judge by the bytes that the failed write carried
      region = model.regions[c.window];
      failed = region.writer[datao[2]];
      shared = 0;
      for (int o = datao[1]; o < datao[2]; o++)
        if (region.writer[o] == failed)
          shared = 1;
      shared_cases += shared;
      expected = shared ? 1 : 2;
      placed = model.placed_seen - placed_before;
      if (placed != expected) begin
        string carried;
        if (shared)
          carried = "bytes of the second PDU too";
        else
          carried = "no byte of the second PDU";
        wrong++;
        fail($sformatf("pair_error case %0d (kind %0d): %0d PLACED records for PDUs of %0d, %0d and %0d bytes at DATAO 0, %0d and %0d, expected %0d, since the failed write (first byte in lane %0d) carried %s (interface, Placement: an error response counts for a PDU only if the write carries bytes of it)",
                       n, kind, placed, size[0], size[1], size[2], datao[1], datao[2], expected, lane, carried));
      end

      // free the recalled slot
      send_cmd(cmd_word(OP_RELEASE, qid, c.cid));
      settle();
      if (n % 16 == 15)
        $display("[%0.3f ns] pair_error: %0d cases, %0d with the failed write shared with the second PDU, %0d wrong",
                 sim_ps / 1000.0, n + 1, shared_cases, wrong);
    end
    if (shared_cases == 0 || shared_cases == cases)
      fail($sformatf("pair_error: the failed write carried bytes of the second PDU in %0d of %0d cases, so one kind went untried",
                     shared_cases, cases));
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // the AHB bridge in reset from a random start
  //-------------------------------------------------------------------------------------------------------------------

  bit fab_watch = 0;
  int fab_reset_edges = 0;
  int fab_judged = 0;
  int fab_faults = 0;

  // sample the bus just after every clk_fab edge that finds rst_fab_n asserted
  always @(posedge clk_fab)
    if (fab_watch) begin
      if (rst_fab_n)
        fab_reset_edges = 0;
      else begin
        fab_reset_edges++;
        fab_judged++;
        #0.001;
        if (ahb_hreadyout !== 1 || ahb_hresp !== 0) begin
          fab_faults++;
          if (fab_faults <= 5)
            fail($sformatf("ahb_hreadyout %b and ahb_hresp %b after clk_fab edge %0d of rst_fab_n (interface, Resets: 1 and 0 from the first clk_fab edge after assertion)",
                           ahb_hreadyout, ahb_hresp, fab_reset_edges));
        end
      end
    end

  // The flops start from the simulator's random values, so the resets stay high until 100 ps to keep them. Each
  // access then starts at the first to fourth clk_fab edge after a release of rst_fab_n, and must be served.
  task automatic run_bridge_reset();
    bit [31:0] value;
    int result;
    watchdog_us = 20.0;
    if (!$test$plusargs("verilator+rand+reset+2"))
      fail("bridge_reset needs +verilator+rand+reset+2, without which every flop starts at 0");
    rst_core_n = 1;
    rst_mac_n = 1;
    rst_fab_n = 1;
    fab_watch = 1;
    #0.05;
    $display("power-up: ahb_hreadyout %b, ahb_hresp %b, ahb_hrdata 0x%08h, s_axis_tready %b, cpl_valid %b",
             ahb_hreadyout, ahb_hresp, ahb_hrdata, s_axis_tready, cpl_valid);

    // assert all three at 100 ps
    #0.05;
    rst_core_n = 0;
    rst_mac_n = 0;
    rst_fab_n = 0;
    core_reset_hooks();
    mac_reset_hooks();
    $display("[%0.3f ns] rst_core_n, rst_mac_n and rst_fab_n asserted", $realtime);

    // release the others first, so that clk_core answers
    #50.0;
    rst_mac_n = 1;
    rst_core_n = 1;
    while (!cmd_ready)
      @(posedge clk_core);

    for (int trial = 0; trial < 8; trial++) begin
      bit write;
      int start_edge;
      bit [11:0] address;
      bit [31:0] pattern;
      string access;
      string outcome;
      write = trial % 2;
      start_edge = trial / 2 + 1;
      address = write ? 12'h00C : 12'h000;
      access = "read";
      if (write)
        access = "write";
      pattern = rng.next();

      // pulse rst_fab_n alone, but for the first trial, which ends the power-up reset
      @(posedge clk_fab);
      #0.7;
      if (trial > 0) begin
        rst_fab_n = 0;
        #45.0;
      end
      rst_fab_n = 1;
      repeat (start_edge - 1)
        @(posedge clk_fab);
      ahb(write, address, pattern, value, result);
      outcome = "OKAY";
      if (result == 1)
        outcome = "ERROR";
      else if (result == 2)
        outcome = "a cut by a reset";
      $display("[%0.3f ns] %s 0x%03h from clk_fab edge %0d after the release of rst_fab_n: %s", $realtime, access,
               address, start_edge, outcome);
      if (result != 0)
        fail($sformatf("%s 0x%03h started at clk_fab edge %0d after rst_fab_n released ended with %s (interface, Resets: an access that starts in the first edges after release is held and served)",
                       access, address, start_edge, outcome));
      else if (!write && value != 32'h4E52_5801)
        fail($sformatf("ID read from clk_fab edge %0d after rst_fab_n released gave 0x%08h", start_edge, value));
      if (write) begin
        scratch_model = (result == 0) ? pattern : scratch_model;
        scratch_other = scratch_model;
        reg_expect(12'h00C, scratch_model);
      end
    end
    $display("bridge_reset: %0d clk_fab edges judged in rst_fab_n, %0d with the bus not idle", fab_judged, fab_faults);
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // s_axis_tready around rst_core_n and rst_mac_n alone
  //-------------------------------------------------------------------------------------------------------------------

  bit tready_watch = 0;
  int tready_faults = 0;
  string tready_reset_name = "";
  int tready_reset_edges = -1;
  int tready_zero_edge = 0;
  int tready_late = 0;
  int tready_beats_after = 0;

  // mark the time step of each rising clk_mac edge
  bit mac_rising = 0;
  always @(posedge clk_mac) begin
    mac_rising = 1;
    #0.001;
    mac_rising = 0;
  end

  always @(s_axis_tready)
    if (tready_watch && !mac_rising) begin
      tready_faults++;
      if (tready_faults <= 6)
        fail($sformatf("s_axis_tready went to %b between clk_mac edges%s (AXI4-Stream: ready changes only at a rising edge of clk_mac)",
                       s_axis_tready, (tready_reset_edges >= 0) ? {", as ", tready_reset_name, " asserted"} : ""));
    end

  // count the edges of the reset under test, and the beats that they took
  always @(posedge clk_mac)
    if (tready_watch && tready_reset_edges >= 0) begin
      tready_reset_edges++;
      if (s_axis_tvalid && s_axis_tready)
        tready_beats_after++;
      #0.001;
      if (s_axis_tready === 0 && tready_zero_edge == 0)
        tready_zero_edge = tready_reset_edges;
      if (tready_reset_edges >= 3 && s_axis_tready !== 0) begin
        tready_late++;
        if (tready_late <= 6)
          fail($sformatf("s_axis_tready is %b after clk_mac edge %0d of %s (interface, Resets: 0 by the third clk_mac edge after assertion)",
                         s_axis_tready, tready_reset_edges, tready_reset_name));
      end
    end

  // Assert rst_core_n or rst_mac_n alone while the upstream, which neither reset touches, finishes the segment under
  // way after the release. The bench's own hooks abandon the stream at once, so only the model, the sinks and the
  // host are reset here, and the segments not yet started are dropped.
  task automatic assert_alone(bit core);
    reset_epoch++;
    if (core) begin
      rst_core_n = 0;
      model.reset_core();
      axi_flush();
      cpl_flush();
      cmd_flush();
      host_forget();
      enable_written = 0;
      enable_change_ps = stamp();
      scratch_model = 0;
      scratch_other = 0;
      clearing = 1;
    end
    else begin
      rst_mac_n = 0;
      model.reset_mac();
    end
    stream.plan_queue = {};
    stream.plan_length = {};
    stream.plan_gap = {};
    stream.plan_data = {};
  endtask

  // shift an assertion point off the edges of clk_core and clk_fab, for the assertion and the release
  function automatic int clear_of_edges(longint rise, int offset, longint length);
    longint half;
    half = longint'(core_half * 1000.0);
    for (int k = 0; k < 64; k++) begin
      longint at;
      bit hit;
      at = rise + offset;
      hit = 0;
      for (longint t = at; t <= at + length; t += length)
        if ((t - core_ps) % half == 0 || (t - fab_ps) % 1250 == 0 || (t - rise) % 640 == 0)
          hit = 1;
      if (!hit)
        return offset;
      offset += 2;
    end
    return offset;
  endfunction

  // Line-rate traffic of one queue, then rst_core_n or rst_mac_n alone at eight points of the 1,280 ps clk_mac
  // cycle. s_axis_tready may change only at rising clk_mac edges, and must be 0 by the third edge after the
  // assertion.
  task automatic run_tready_reset();
    int points;
    watchdog_us = 300.0;
    points = 8;
    start_dut();
    tready_watch = 1;
    for (int pass = 0; pass < 2; pass++)
      for (int point = 0; point < points; point++) begin
        nrx_command c;
        bytes_t segment;
        bytes_t pdu;
        int qid;
        int offset;
        int start;
        bit ready_at;
        longint length_ps;

        // start line-rate traffic
        qid = 30 + point;
        open_queue(qid, 0, 0);
        install(c, qid, 1 << 20);
        wait_core(150);
        segment = {};
        for (int k = 0; k < 24; k++) begin
          pdu = c2h_pdu(rng, c.cid, 1000 * k, 1000, 0, 0, 0, 0);
          plan_joined(qid, pdu, segment, 1536);
        end
        stream.plan(qid, segment);
        start = beats_accepted;
        while (beats_accepted < start + 200)
          @(posedge clk_core);

        // assert at the chosen point of the clk_mac cycle
        length_ps = 50000;
        @(posedge clk_mac);
        offset = clear_of_edges(mac_ps, 11 + point * 1280 / points, length_ps);
        #(offset / 1000.0);
        ready_at = s_axis_tready;
        tready_reset_name = pass ? "rst_mac_n" : "rst_core_n";
        tready_zero_edge = 0;
        tready_beats_after = 0;
        tready_reset_edges = 0;
        assert_alone(!pass);
        #(length_ps / 1000.0);
        rst_core_n = 1;
        rst_mac_n = 1;
        tready_reset_edges = -1;
        $display("[%0.3f ns] %s at %0d ps into the clk_mac cycle, s_axis_tready %b: 0 from clk_mac edge %0d, %0d beats taken after the assertion",
                 $realtime, tready_reset_name, offset, ready_at, tready_zero_edge, tready_beats_after);
        if (tready_zero_edge == 0)
          fail($sformatf("s_axis_tready never fell in %s", tready_reset_name));

        // let the upstream finish its segment into the closed or stopped queue
        recover(!pass);
        settle(20000, {"the traffic cut by ", tready_reset_name});
      end
    $display("tready_reset: %0d changes of s_axis_tready between clk_mac edges, %0d late edges", tready_faults,
             tready_late);

    // let the queue sweep after the last rst_mac_n end before the clock gates are judged idle
    wait_core(1000);
    finish();
  endtask

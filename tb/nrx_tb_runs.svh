// Stannite-NRX testbench runs

  task automatic check_crc();
    bytes_t text;
    for (int i = 0; i < 9; i++)
      text.push_back(8'h31 + 8'(i));
    if (crc32c(text, 0, 9) != 32'hE306_9283)
      fail("CRC32C of 123456789 is not 0xE3069283");
  endtask

  // PDUs of one command as a byte stream
  function automatic bytes_t c2h_run(nrx_command command, longint datao, int count, int each, bit final_pdu,
                                     int damage_at = -1, int damage = DAMAGE_NONE);
    bytes_t data;
    bytes_t pdu;
    for (int i = 0; i < count; i++) begin
      bit last;
      last = final_pdu && (i == count - 1);
      pdu = c2h_pdu(rng, command.cid, datao, each, last, last, queue_hd[command.qid], queue_dd[command.qid],
                    (i == damage_at) ? damage : DAMAGE_NONE);
      append(data, pdu);
      datao += each;
    end
    return data;
  endfunction

  function automatic bytes_t slice(bytes_t data, int from, int count);
    bytes_t part;
    for (int i = from; i < from + count && i < data.size(); i++)
      part.push_back(data[i]);
    return part;
  endfunction

  // cut bytes into planned segments of at most max_bytes
  task automatic plan_cut(int qid, bytes_t data, int max_bytes, int gap = 0);
    int at;
    at = 0;
    while (at < data.size()) begin
      int count;
      count = rng.range(1, max_bytes);
      if (count > data.size() - at)
        count = data.size() - at;
      stream.plan(qid, slice(data, at, count), gap);
      at += count;
    end
  endtask

  task automatic stall_injector();
    while (!traffic_stop) begin
      int length;
      wait_core(rng.range(700, 1400));
      length = rng.range(20, 80);
      case (rng.range(0, 2))
        0: aw_stall_left = length;
        1: w_stall_left = length;
        default: begin
          aw_stall_left = length;
          w_stall_left = rng.range(20, 80);
        end
      endcase
    end
  endtask

  // source idle cycles inside the window, which would be the bench's fault
  int window_gaps = 0;

  always @(posedge clk_mac)
    if (window_start_beat >= 0 && window_first_ps >= 0 && beats_accepted < window_start_beat + window_beats &&
        !s_axis_tvalid && rst_mac_n && rst_core_n)
      window_gaps++;

  //-------------------------------------------------------------------------------------------------------------------
  // sustained workload, with or without write stalls
  //-------------------------------------------------------------------------------------------------------------------

  // ready under write stalls
  // An AW or W stall is backpressure from the host, under which line rate is not required. A stall of up to 80
  // cycles may hold s_axis_tready low for up to 24 clk_mac cycles after it ends (plan, section Line rate).
  int stall_low_after_limit = 24;
  int stall_since = 1000000;
  int stall_low_run = 0;
  int stall_low_cycles = 0;
  int stall_low_after_max = 0;
  int stall_low_late = 0;

  always @(posedge clk_mac) begin
    stall_since = (aw_stall_left > 0 || w_stall_left > 0) ? 0 : stall_since + 1;
    if (window_start_beat >= 0 && window_first_ps >= 0 && beats_accepted < window_start_beat + window_beats &&
        s_axis_tvalid && !s_axis_tready && rst_mac_n && rst_core_n) begin
      stall_low_cycles++;
      if (stall_since > 0 && stall_since <= 1000)
        stall_low_after_max = (stall_since > stall_low_after_max) ? stall_since : stall_low_after_max;
      if (stall_since > stall_low_after_limit)
        stall_low_late++;
    end
  end

  // The window opens at beat 400 unless +rate_from moves it. Open it at beat 12,800 to judge a small shortfall,
  // which s_axis_tready shows only once the FIFO is full.
  task automatic run_workload(bit stalls, int beats);
    longint rate;
    int from;
    watchdog_us = 200.0;
    void'($value$plusargs("stall_low_after_limit=%d", stall_low_after_limit));
    from = 400;
    void'($value$plusargs("rate_from=%d", from));
    start_dut();
    stream.full_beats = 1;
    stream.min_beats = 1;
    stream.max_beats = 48;
    b_delay_min = 20;
    b_delay_max = 100;
    traffic_per_queue = 3;
    traffic_total_min = 2048;
    traffic_total_max = 24576;
    traffic_pdu_min = 256;
    traffic_pdu_max = 4096;
    pick_queues(24);
    fork
      traffic();
    join_none
    if (stalls)
      fork
        stall_injector();
      join_none
    measure(from, beats);
    while (beats_accepted < from + beats)
      @(posedge clk_core);
    traffic_stop = 1;
    drain = 1;
    rate = gbps();
    $display("window of %0d beats from beat %0d: %0d bits in %0d ps, %0d source gaps, %0d commands", beats, from,
             window_bits, window_last_ps - window_first_ps + 1280, window_gaps, traffic_commands);
    $display("FIGURE ingress_gbps %0d", rate);
    $display("FIGURE ingress_tready_low_percent %0.1f", tready_low_percent());
    if (stalls) begin
      $display("write stalls: s_axis_tready low in %0d clk_mac cycles of the window, at most %0d cycles after a stall ended, %0d later",
               stall_low_cycles, stall_low_after_max, stall_low_late);
      $display("FIGURE stall_tready_low_after_max %0d", stall_low_after_max);
      if (stall_low_late > 0)
        fail($sformatf("s_axis_tready low in %0d clk_mac cycles more than %0d cycles after the last write stall ended",
                       stall_low_late, stall_low_after_limit));
    end else if (rate < 200) begin
      fail($sformatf("ingress rate %0d Gb/s is below line rate", rate));
    end
    if (window_gaps > 0)
      fail($sformatf("the stream source left %0d idle cycles in the window", window_gaps));
    settle(200000, "the drain");
    $display("FIGURE cycles %0d", core_cycles);
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // short C2HData PDUs, one command and then two alternating commands on one bank
  //-------------------------------------------------------------------------------------------------------------------

  // W beats and clk_core cycles inside the rate window
  int window_w_beats = 0;
  int window_cycles = 0;

  always @(posedge clk_core)
    if (window_start_beat >= 0 && window_first_ps >= 0 && beats_accepted < window_start_beat + window_beats) begin
      window_cycles++;
      if (m_axi_wvalid && m_axi_wready)
        window_w_beats++;
    end

  // Host offsets of the two alternating commands' buffers, for 32, 40 and 48-byte PDUs. The first buffer starts
  // 5 bytes into a 32-byte block and the second 21, the slowest pairing at 32 and 40 bytes before the placement
  // unit paired a carry's flush with the next piece.
  int short_offsets[3][2] = '{'{5, 21}, '{5, 21}, '{5, 21}};

  task automatic short_phase(int qid, int size, bit alternate, int count, output longint rate,
                             output real tready_low, input int from = 100, input int span = 0);
    nrx_command first;
    nrx_command second;
    nrx_source source;
    longint datao;
    longint datao_second;
    int start;
    int bank;
    int data_size;
    int writes_needed;
    int writes_before;
    int beats_before;
    data_size = size - 24;
    bank = rng.range(0, 1);
    if (alternate) begin
      install(first, qid, longint'(count) * size + 64, free_slot(bank), short_offsets[(size - 32) / 8][0]);
      install(second, qid, longint'(count) * size + 64, free_slot(bank), short_offsets[(size - 32) / 8][1]);
    end
    else
      install(first, qid, longint'(count) * size + 64, free_slot(bank));
    source = new();
    datao = 0;
    datao_second = 0;
    writes_needed = 0;

    // each PDU's data goes out on its own, one W beat for every 32-byte block it touches
    for (int i = 0; i < count; i++) begin
      bit last;
      last = alternate ? (i >= count - 2) : (i == count - 1);
      if (alternate && i % 2 == 1) begin
        source.add(c2h_pdu(rng, second.cid, datao_second, data_size, last, last, 0, 0));
        writes_needed += (int'((second.base + datao_second) % 32) + data_size + 31) / 32;
        datao_second += data_size;
      end
      else begin
        source.add(c2h_pdu(rng, first.cid, datao, data_size, last, last, 0, 0));
        writes_needed += (int'((first.base + datao) % 32) + data_size + 31) / 32;
        datao += data_size;
      end
    end
    source.ready_ps = stamp() + longint'(core_ns(150) * 1000.0);
    writes_before = w_count;
    beats_before = beats_accepted;
    stream.add_source(qid, source);
    if (span == 0)
      span = count * size / 32 - 200;
    start = beats_accepted + from;
    window_w_beats = 0;
    window_cycles = 0;
    measure(start, span);
    rate_window(from, span);
    while (beats_accepted < start + span)
      @(posedge clk_core);
    rate_close($sformatf("short_%0s_%0d_ready", alternate ? "alternating" : "one", size), 0);
    rate = gbps();
    tready_low = tready_low_percent();
    if (window_gaps > 0)
      fail($sformatf("the stream source left %0d idle cycles in the window", window_gaps));
    window_gaps = 0;
    drain = 1;
    settle();
    drain = 0;

    // W port: beats issued for the phase, the share of window cycles with a W beat, and the rate that one W beat
    // a cycle allows for these offsets
    if (alternate) begin
      int writes;
      real per_beat;
      real busy;
      real carried;
      real bound;
      writes = w_count - writes_before;
      per_beat = real'(writes) / real'(beats_accepted - beats_before);
      busy = 100.0 * real'(window_w_beats) / real'(window_cycles);
      carried = 256.0 * real'(window_w_beats) / (real'(window_cycles) * per_beat * core_period);
      bound = 8.0 * real'(size) * real'(count) / (real'(writes_needed) * core_period);
      $display("short C2HData of %0d bytes, alternating, host offsets %0d and %0d: %0d W beats for %0d needed, %0.3f an input beat; W busy %0.1f%% of the window's %0d cycles, carrying %0.1f Gb/s",
               size, first.base % 32, second.base % 32, writes, writes_needed, per_beat, busy, window_cycles, carried);
      $display("short C2HData of %0d bytes, alternating: one W beat a cycle allows %0.1f Gb/s, measured %0d Gb/s is %0.1f%% of it, %0s 3%%",
               size, bound, rate, 100.0 * real'(rate) / bound, (real'(rate) >= 0.97 * bound) ? "within" : "not within");
      $display("FIGURE short_alternating_%0d_w_per_beat %0.3f", size, per_beat);
      $display("FIGURE short_alternating_%0d_w_busy_percent %0.1f", size, busy);
      $display("FIGURE short_alternating_%0d_w_carried_gbps %0.1f", size, carried);
      $display("FIGURE short_alternating_%0d_w_bound_gbps %0.1f", size, bound);

      // A PDU cut by a segment end, or by a gap in the stream, writes its partial block at once, which adds a
      // write now and then; a write holding bytes of two PDUs would give fewer.
      if (writes < writes_needed || writes > writes_needed * 103 / 100)
        fail($sformatf("%0d-byte PDUs of alternating commands took %0d W beats, against %0d for one write a block of each PDU",
                       size, writes, writes_needed));
    end
  endtask

  task automatic run_short();
    int qid;
    watchdog_us = 800.0;
    start_dut();
    qid = 33;
    open_queue(qid, 0, 0);
    stream.full_beats = 1;
    stream.min_beats = 48;
    stream.max_beats = 48;
    stream.stock = 4096;
    b_delay_min = 10;
    b_delay_max = short_b_delay_max;
    // print, not judge, the alternating streams where their miss is judged by make line-rate
    alternating_listed = $test$plusargs("alternating_listed");
    $display("short C2HData: B responses after %0d to %0d cycles", b_delay_min, b_delay_max);
    wait_core(150);
    for (int k = 0; k < 3; k++) begin
      int size;
      int count;
      longint one;
      longint two;
      real one_low;
      real two_low;
      size = 32 + 8 * k;
      count = ((LONG_RATE_FROM + RATE_BEATS + 400) * 32 / size + 1) / 2 * 2;
      short_phase(qid, size, 0, count, one, one_low, LONG_RATE_FROM, RATE_BEATS);
      short_phase(qid, size, 1, count, two, two_low, LONG_RATE_FROM, RATE_BEATS);
      $display("short C2HData of %0d bytes: one command %0d Gb/s, alternating commands on one bank %0d Gb/s (line rate 200)",
               size, one, two);
      $display("FIGURE short_one_%0d_gbps %0d", size, one);
      $display("FIGURE short_one_%0d_tready_low_percent %0.1f", size, one_low);
      $display("FIGURE short_alternating_%0d_gbps %0d", size, two);
      $display("FIGURE short_alternating_%0d_tready_low_percent %0.1f", size, two_low);
      if (one < 200)
        fail($sformatf("%0d-byte PDUs of one command run at %0d Gb/s with B after %0d to %0d cycles, below line rate",
                       size, one, b_delay_min, b_delay_max));
      if (two < 200 && alternating_listed)
        $display("short C2HData: %0d-byte PDUs of alternating commands at %0d Gb/s, judged by make line-rate (a listed miss)",
                 size, two);
      else if (two < 200)
        fail($sformatf("%0d-byte PDUs of alternating commands on one bank run at %0d Gb/s with B after %0d to %0d cycles, below line rate",
                       size, two, b_delay_min, b_delay_max));
    end
    digest_end_phase(34);
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // data digest recall, slot reuse, header digest and field errors
  //-------------------------------------------------------------------------------------------------------------------

  task automatic run_digests();
    nrx_command c1;
    nrx_command c1b;
    nrx_command c2;
    nrx_command c3;
    nrx_command c4;
    nrx_command c5;
    bytes_t data;
    bytes_t pdu;
    int qa;
    int qb;
    int qc;
    longint at;
    watchdog_us = 200.0;
    start_dut();
    qa = 17;
    qb = 90;
    qc = 200;
    open_queue(qa, 1, 1);
    open_queue(qb, 1, 0);
    open_queue(qc, 0, 1);
    cpl_stall_percent = 30;
    wait_core(150);

    // failing non-final PDU whose successor's header shares its last beat
    $display("digests: data digest failure with the next header in the same beat");
    install(c1, qa, 8192);
    wait_core(100);
    data = {};
    at = 0;
    pdu = c2h_pdu(rng, c1.cid, 0, 1000, 0, 0, 1, 1);
    append(data, pdu);
    pdu = c2h_pdu(rng, c1.cid, 1000, 517, 0, 0, 1, 1);
    append(data, pdu);
    pdu = c2h_pdu(rng, c1.cid, 1517, 700, 0, 0, 1, 1, DAMAGE_DDGST);
    append(data, pdu);
    if (data.size() % 32 == 0)
      fail("the digest failure case lost its shared beat");
    pdu = c2h_pdu(rng, c1.cid, 2217, 600, 0, 0, 1, 1);
    append(data, pdu);
    pdu = c2h_pdu(rng, c1.cid, 2817, 300, 0, 0, 1, 1);
    append(data, pdu);
    stream.plan(qa, data);
    settle();

    // the slot stays recalled until the final PDU, so a new install is refused
    send_cmd(cmd_word(OP_INSTALL, qa, {7'(generation[c1.slot] + 1), 9'(c1.slot)}, 0, 0, 4096, HOST_BASE));
    settle();
    stream.plan(qa, c2h_pdu(rng, c1.cid, 3117, 200, 1, 1, 1, 1));
    settle();
    install(c1b, qa, 4096, c1.slot);
    wait_core(100);
    stream.plan(qa, c2h_run(c1b, 0, 3, 999, 1));
    settle();

    // failing final PDU: RETRY and SLOT_FREE at once
    $display("digests: data digest failure on the final PDU");
    install(c2, qc, 4096);
    wait_core(100);
    stream.plan(qc, c2h_run(c2, 0, 2, 1500, 1, 1, DAMAGE_DDGST));
    settle();

    // header digest mismatch stops the queue and drops what follows
    $display("digests: header digest mismatch");
    install(c3, qb, 8192);
    wait_core(100);
    data = c2h_run(c3, 0, 3, 800, 0, 1, DAMAGE_HDGST);
    stream.plan(qb, data);
    stream.plan(qb, c2h_run(c3, 800, 2, 200, 0));
    settle();
    send_cmd(cmd_word(OP_ABORT, qb, c3.cid));
    send_cmd(cmd_word(OP_RELEASE, qb, c3.cid));
    settle();

    // every field error, each after a PDU that places
    $display("digests: header field errors");
    install(c4, qa, 1 << 20);
    at = 0;
    for (int k = 0; k < 4; k++) begin
      int damage;
      damage = (k == 0) ? DAMAGE_PDO : (k == 1) ? DAMAGE_DDGSTF : (k == 2) ? DAMAGE_PLEN : DAMAGE_HDGSTF;
      open_queue(qa, 1, 1);
      wait_core(150);
      data = c2h_pdu(rng, c4.cid, at, 300, 0, 0, 1, 1);
      pdu = c2h_pdu(rng, c4.cid, at + 300, 300, 0, 0, 1, 1, damage);
      append(data, pdu);
      pdu = c2h_pdu(rng, c4.cid, at + 600, 300, 0, 0, 1, 1);
      append(data, pdu);
      stream.plan(qa, data);
      settle();
      at += 300;
    end

    // HLEN and PLEN errors on a queue without header digests
    open_queue(qc, 0, 0);
    wait_core(150);
    stream.plan(qc, c2h_pdu(rng, 16'h0123, 0, 100, 0, 0, 0, 0, DAMAGE_HLEN));
    settle();
    open_queue(qc, 0, 0);
    wait_core(150);
    stream.plan(qc, other_pdu(rng, 8'h09, 28, 0, 0));
    settle();
    open_queue(qc, 0, 0);
    wait_core(150);
    stream.plan(qc, other_pdu(rng, 8'h09, 24, 0, 0, DAMAGE_PLEN));
    settle();

    // Headers that finish in the beat where they start, after a PDU end at byte 4: reserved flag bits set,
    // types past 0x0F, and then a C2HData whose PLEN is far off, which stops the queue
    $display("digests: reserved flags, unknown types and a wild PLEN inside a beat");
    open_queue(qc, 0, 0);
    wait_core(150);
    install(c5, qc, 1 << 16);
    wait_core(100);
    at = 0;
    for (int k = 0; k < 8; k++) begin
      data = c2h_pdu(rng, c5.cid, at, 12, 0, 0, 0, 0);
      data[1][7:4] = 4'(rng.next());
      at += 12;
      pdu = other_pdu(rng, 8'(rng.range(16, 255)), rng.range(8, 24), rng.range(0, 40), 0);
      pdu[1][7:4] = 4'(rng.next());
      append(data, pdu);
      stream.plan(qc, data);
    end
    settle();
    for (int k = 0; k < 6; k++) begin
      data = c2h_pdu(rng, c5.cid, at, 12, 0, 0, 0, 0);
      at += 12;
      pdu = c2h_pdu(rng, c5.cid, at, 20, 0, 0, 0, 0);
      put_le(pdu, 4, 4, longint'(rng.next() | 32'h0000_2000));
      append(data, pdu);
      stream.plan(qc, data);
      settle();
      open_queue(qc, 0, 0);
      wait_core(150);
    end

    // two data digests that end in one beat
    $display("digests: two data digests ending in one beat");
    open_queue(qc, 0, 1);
    wait_core(150);
    for (int k = 0; k < 3; k++) begin
      data = c2h_pdu(rng, c5.cid, at, 7, 0, 0, 0, 1);
      pdu = c2h_pdu(rng, c5.cid, at + 7, 1, 0, 0, 0, 1);
      append(data, pdu);
      at += 8;
      stream.plan(qc, data);
    end
    settle();

    // the last field-error commands are still active
    send_cmd(cmd_word(OP_ABORT, qa, c4.cid));
    send_cmd(cmd_word(OP_RELEASE, qa, c4.cid));
    send_cmd(cmd_word(OP_ABORT, qc, c5.cid));
    send_cmd(cmd_word(OP_RELEASE, qc, c5.cid));
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // queue close and reopen
  //-------------------------------------------------------------------------------------------------------------------

  task automatic run_queues();
    nrx_command cx;
    nrx_command cy;
    nrx_command cz;
    bytes_t data;
    bytes_t pdu;
    int qx;
    int qy;
    watchdog_us = 200.0;
    start_dut();
    qx = 5;
    qy = 6;
    open_queue(qx, 1, 1);
    open_queue(qy, 0, 1);
    wait_core(150);

    // stop, close, other traffic, reopen
    $display("queues: reopen after a header digest stop, with other traffic between");
    install(cx, qx, 1 << 16);
    wait_core(100);
    stream.plan(qx, c2h_run(cx, 0, 2, 500, 0, 1, DAMAGE_HDGST));
    settle();
    close_queue(qx);
    wait_core(150);
    stream.plan(qx, c2h_run(cx, 500, 1, 300, 0));
    install(cy, qy, 1 << 16);
    wait_core(100);
    stream.plan(qy, c2h_run(cy, 0, 3, 700, 0));
    settle();
    send_cmd(cmd_word(OP_ABORT, qx, cx.cid));
    send_cmd(cmd_word(OP_RELEASE, qx, cx.cid));
    open_queue(qx, 1, 1);
    install(cx, qx, 1 << 16);
    wait_core(150);
    stream.plan(qx, c2h_run(cx, 0, 3, 640, 1));
    settle();

    // stop, reopen at once
    $display("queues: reopen after a header digest stop, nothing between");
    install(cx, qx, 1 << 16);
    wait_core(100);
    stream.plan(qx, c2h_run(cx, 0, 2, 333, 0, 1, DAMAGE_HDGST));
    settle();
    send_cmd(cmd_word(OP_ABORT, qx, cx.cid));
    send_cmd(cmd_word(OP_RELEASE, qx, cx.cid));
    open_queue(qx, 1, 1);
    install(cx, qx, 1 << 16);
    wait_core(150);
    stream.plan(qx, c2h_run(cx, 0, 2, 901, 1));
    settle();

    // a header cut by a segment end, then a reopen
    $display("queues: reopen with staged header bytes");
    install(cz, qx, 1 << 16);
    wait_core(100);
    data = c2h_run(cz, 0, 1, 100, 0);
    pdu = c2h_pdu(rng, cz.cid, 100, 100, 0, 0, 1, 1);
    for (int i = 0; i < 13; i++)
      data.push_back(pdu[i]);
    stream.plan(qx, data);
    stream.plan(qy, c2h_run(cy, 2100, 1, 64, 0));
    settle();
    open_queue(qx, 1, 1);
    wait_core(150);
    stream.plan(qx, c2h_run(cz, 100, 2, 100, 1));
    settle();

    // a data PDU cut by a segment end, then a reopen
    $display("queues: reopen inside a data PDU");
    install(cz, qx, 1 << 16);
    wait_core(100);
    data = c2h_run(cz, 0, 1, 2000, 0);
    stream.plan(qx, slice(data, 0, 1000));
    stream.plan(qy, c2h_run(cy, 2164, 1, 64, 0));
    settle();
    open_queue(qx, 0, 0);
    wait_core(150);
    send_cmd(cmd_word(OP_ABORT, qx, cz.cid));
    send_cmd(cmd_word(OP_RELEASE, qx, cz.cid));
    install(cz, qx, 1 << 16);
    wait_core(100);
    stream.plan(qx, c2h_run(cz, 0, 4, 257, 1));
    settle();

    // a CLOSE during a segment leaves that segment to the old state
    $display("queues: close during a segment");
    install(cz, qy, 1 << 16);
    wait_core(100);
    data = c2h_run(cz, 0, 4, 600, 0);
    stream.plan(qy, data);
    while (!(stream.segment_open && stream.segment_queue == qy))
      @(posedge clk_core);
    wait_core(8);
    close_queue(qy);
    stream.plan(qy, c2h_run(cz, 2400, 1, 100, 1));
    settle();
    open_queue(qy, 0, 1);
    wait_core(150);
    send_cmd(cmd_word(OP_ABORT, qy, cz.cid));
    send_cmd(cmd_word(OP_RELEASE, qy, cz.cid));
    send_cmd(cmd_word(OP_CLOSE, qy, 0));
    send_cmd(cmd_word(OP_CLOSE, qx, 0));
    settle();

    // A CLOSE while an AW stall holds the pipeline full of one-beat segments. The segment of that queue that
    // starts later waits behind the held beats, and must find the queue closed.
    $display("queues: close while the write channel holds the pipeline");
    begin
      nrx_command held;
      nrx_command late;
      open_queue(9, 0, 0);
      open_queue(10, 0, 1);
      install(held, 9, 1 << 16);
      install(late, 10, 1 << 16);
      wait_core(150);
      aw_stall_left = 1000000;
      plan_cut(9, c2h_run(held, 0, 6, 500, 0), 32);
      wait_core(400);
      close_queue(10);
      stream.plan(10, c2h_run(late, 0, 2, 200, 0));
      plan_cut(9, c2h_run(held, 3000, 1, 300, 0), 32);
      wait_core(600);
      aw_stall_left = 0;
      settle();
      send_cmd(cmd_word(OP_ABORT, 9, held.cid));
      send_cmd(cmd_word(OP_RELEASE, 9, held.cid));
      send_cmd(cmd_word(OP_ABORT, 10, late.cid));
      send_cmd(cmd_word(OP_RELEASE, 10, late.cid));
      send_cmd(cmd_word(OP_CLOSE, 9, 0));
    end
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // PDUs whose length ends inside their own header
  //-------------------------------------------------------------------------------------------------------------------

  // A header whose PLEN ends before its HLEN bytes and digest are through. From byte PLEN on it holds a chain of
  // 8-byte headers, so that a parser which moved on by PLEN would find plausible PDUs in the same beat. An HLEN
  // below 8 still has the 8 bytes of the common header.
  function automatic bytes_t plen_in_header_pdu(byte unsigned kind, int hlen, int plen, bit hd);
    bytes_t pdu;
    bit [31:0] crc;
    for (int i = 0; i < ((hlen < 8) ? 8 : hlen); i++)
      pdu.push_back((i < 8) ? 8'h00 : (rng.next() & 8'hFF));
    pdu[0] = kind;
    pdu[1] = {7'h0, hd};
    pdu[2] = 8'(hlen);
    pdu[3] = (kind == 8'h07) ? 8'(hlen + (hd ? 4 : 0)) : 8'h00;
    put_le(pdu, 4, 4, plen);
    for (int at = plen; at < hlen; at += 8)
      for (int i = 0; i < 8; i++)
        if (at + i >= 8 && at + i < hlen)
          pdu[at + i] = (i == 0) ? 8'h0A : ((i == 2 || i == 4) ? 8'd8 : 8'h00);
    if (hd) begin
      crc = crc32c(pdu, 0, hlen);
      for (int i = 0; i < 4; i++)
        pdu.push_back(crc[8 * i +: 8]);
    end
    return pdu;
  endfunction

  // Each case is a segment whose second PDU starts at one byte of a beat and ends inside its own header, planned
  // right ahead of a one-PDU segment of another queue. Every offset of a beat is taken once, with offset 6 at PLEN
  // 6, and the cases of a group use eight queues so that one OPEN each serves the group. Without header digests,
  // some of type 0x0C also have an HLEN below 8, the other field error of their type.
  task automatic plen_in_header_phase(bit hd);
    nrx_command command;
    longint datao;
    int other;
    int cases;
    int placed_before;
    $display("plen_in_header: %0s header digests", hd ? "with" : "without");
    other = 70 + hd;
    open_queue(other, hd, hd);
    install(command, other, 1 << 16);
    datao = 0;
    cases = 0;
    placed_before = model.placed_seen;
    for (int group = 0; group < 4; group++) begin
      for (int j = 0; j < 8; j++)
        open_queue(60 + j, hd, 0);
      wait_core(150);
      for (int j = 0; j < 8; j++) begin
        byte unsigned kind;
        int offset;
        int hlen;
        int plen;
        int datal;
        bytes_t data;
        bytes_t pdu;
        offset = 8 * group + j;
        kind = (j % 3 == 0) ? 8'h07 : ((j % 3 == 1) ? 8'h09 : 8'h0C);
        hlen = 24;
        if (kind == 8'h0C)
          hlen = (!hd && group % 2 == 0) ? rng.range(0, 7) : rng.range(8, 24);
        plen = (offset == 6) ? 6 : rng.range(0, ((hlen < 8) ? 8 : hlen) + (hd ? 4 : 0) - 1);

        // a whole PDU of 32 + offset bytes, then the short one and a few bytes that the stop drops
        data = other_pdu(rng, 8'h09, 24, 8 + offset - (hd ? 4 : 0), hd);
        pdu = plen_in_header_pdu(kind, hlen, plen, hd);
        append(data, pdu);
        repeat (rng.range(1, 40))
          data.push_back(rng.next() & 8'hFF);
        stream.plan(60 + j, data);

        datal = rng.range(1, 80);
        stream.plan(other, c2h_run(command, datao, 1, datal, 0));
        datao += datal;
        cases++;
      end
      settle();

      // check that every case stopped its queue in the model, so the records judged a stop
      for (int j = 0; j < 8; j++)
        if (model.queues[60 + j].state != QUEUE_STOPPED)
          fail($sformatf("plen_in_header: queue %0d was not stopped by its PDU", 60 + j));
    end

    // end the command, then count the other queue's PDUs placed
    stream.plan(other, c2h_run(command, datao, 1, 16, 1));
    settle();
    $display("plen_in_header: %0d cases, each stopping its queue; %0d PDUs of queue %0d placed", cases,
             model.placed_seen - placed_before, other);
    if (model.placed_seen - placed_before != cases + 1)
      fail($sformatf("plen_in_header: %0d PDUs of queue %0d placed, %0d sent", model.placed_seen - placed_before,
                     other, cases + 1));
  endtask

  task automatic run_plen_in_header();
    watchdog_us = 100.0;
    start_dut();
    wait_core(150);
    plen_in_header_phase(0);
    plen_in_header_phase(1);
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // write backpressure, late responses and write errors
  //-------------------------------------------------------------------------------------------------------------------

  task automatic run_write_errors();
    nrx_command e1;
    nrx_command e2;
    int qid;
    watchdog_us = 300.0;
    start_dut();
    aw_stall_percent = 35;
    w_stall_percent = 35;
    b_delay_min = 1;
    b_delay_max = 150;
    cpl_stall_percent = 20;
    stream.min_beats = 1;
    stream.max_beats = 16;
    stream.gap_percent = 5;
    traffic_per_queue = 2;
    traffic_total_min = 512;
    traffic_total_max = 6000;
    traffic_pdu_min = 64;
    traffic_pdu_max = 2048;
    pick_queues(8);
    fork
      traffic();
    join_none
    while (beats_accepted < 2500)
      @(posedge clk_core);
    traffic_stop = 1;
    drain = 1;
    settle();

    // SLVERR on a non-final PDU, then the rest of the command
    $display("write errors: SLVERR on a non-final PDU");
    qid = host_queues[1];
    install(e1, qid, 1 << 16);
    wait_core(100);
    error_window = e1.window;
    error_resp = 2;
    stream.plan(qid, c2h_run(e1, 0, 1, 1200, 0));
    settle();
    error_window = -1;
    stream.plan(qid, c2h_run(e1, 1200, 2, 400, 1));
    settle();

    // DECERR on the final PDU
    $display("write errors: DECERR on the final PDU");
    install(e2, qid, 1 << 16);
    wait_core(100);
    stream.plan(qid, c2h_run(e2, 0, 1, 700, 0));
    settle();
    error_window = e2.window;
    error_resp = 3;
    stream.plan(qid, c2h_run(e2, 700, 1, 333, 1));
    settle();
    error_window = -1;

    // A write that holds the end of one PDU and the whole of the next, of one command. The first PDU's 44 data
    // bytes end 4 lanes into a beat and spill past a block boundary, and the second PDU's 4 bytes follow in the
    // same beat, so nothing can come between them. Only that block's write fails, yet neither PDU may get its
    // PLACED: first with a final PDU later, then with the second PDU final. A header-only PDU of another type
    // follows in the segment, because a PDU end in the segment's last beat leaves no carry to merge into.
    $display("write errors: SLVERR on a write merged from two PDUs");
    aw_stall_percent = 0;
    w_stall_percent = 0;
    stream.gap_percent = 0;
    open_queue(201, 0, 0);
    wait_core(150);
    for (int final_second = 0; final_second < 2; final_second++) begin
      nrx_command m;
      nrx_region region;
      bytes_t data;
      bytes_t pdu;
      install(m, 201, 1 << 16, -1, 22);
      wait_core(100);
      error_block = m.base + 42;
      error_resp = 2;
      data = c2h_pdu(rng, m.cid, 0, 44, 0, 0, 0, 0);
      pdu = c2h_pdu(rng, m.cid, 44, 4, final_second, final_second, 0, 0);
      append(data, pdu);
      pdu = other_pdu(rng, 8'h09, 24, 0, 0);
      append(data, pdu);
      stream.plan(201, data);
      settle();
      error_block = -1;
      region = model.regions[m.window];
      if (region.writer[43] < 0 || region.writer[43] != region.writer[44] || region.writer[41] == region.writer[42])
        fail("the merged write case lost its merge: the block at data offset 42 was not one write of both PDUs");
      if (!final_second) begin
        stream.plan(201, c2h_pdu(rng, m.cid, 48, 100, 1, 1, 0, 0));
        settle();
      end
    end
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // commands
  //-------------------------------------------------------------------------------------------------------------------

  bit [127:0] early_command;
  int fork_outcome;
  bit [31:0] fork_rdata;

  task automatic run_commands();
    nrx_command a;
    nrx_command b;
    nrx_command m;
    nrx_command d;
    bytes_t data;
    int qid;
    int other;
    watchdog_us = 300.0;
    qid = 44;
    other = 45;
    cpl_stall_percent = 60;

    // first command right after reset, taken after the memory clear
    $display("commands: first command after reset");
    rst_core_n = 0;
    rst_mac_n = 0;
    rst_fab_n = 0;
    #50.001;
    rst_fab_n = 1;
    rst_mac_n = 1;
    generation[10]++;
    a = new();
    a.slot = 10;
    a.qid = qid;
    a.cid = {7'(generation[10]), 9'd10};
    a.window = window_next++;
    a.base = HOST_BASE + (longint'(a.window) << WINDOW_SHIFT) + 7;
    slot_busy[10] = 1;
    early_command = cmd_word(OP_INSTALL, qid, a.cid, 0, 0, 1 << 16, a.base);
    fork
      send_cmd(early_command);
    join_none
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1;
    begin
      int cycles;
      cycles = 0;
      while (!cmd_ready) begin
        @(posedge clk_core);
        cycles++;
      end
      $display("cmd_ready rose %0d cycles after rst_core_n", cycles);
      if (cycles > 310)
        fail($sformatf("cmd_ready rose %0d cycles after rst_core_n, later than the memory clear", cycles));
    end
    reg_write(12'h004, 32'h1);
    open_queue(qid, 0, 1);
    open_queue(other, 1, 0);
    wait_core(150);
    stream.plan(qid, c2h_run(a, 0, 3, 1000, 0));
    settle();

    // long idle, then a command and its data
    $display("commands: command after a long idle");
    wait_core(5000);
    install(b, other, 1 << 16);
    wait_core(100);
    stream.plan(other, c2h_run(b, 0, 2, 1024, 1));
    settle();

    // responses hundreds of cycles after the last W
    $display("commands: late B responses");
    b_delay_min = 300;
    b_delay_max = 600;
    stream.plan(qid, c2h_run(a, 3000, 2, 777, 0));
    settle();

    // refused installs
    $display("commands: refused installs");
    send_cmd(cmd_word(OP_INSTALL, qid, a.cid, 0, 0, 4096, HOST_BASE));
    send_cmd(cmd_word(OP_INSTALL, qid, {a.cid[15:9] + 7'd1, a.cid[8:0]}, 0, 0, 4096, HOST_BASE));
    send_cmd(cmd_word(OP_INSTALL, qid, a.cid, 0, 0, MAX_LENGTH + 1, HOST_BASE));
    send_cmd(cmd_word(OP_INSTALL, qid, 16'h01F3, 0, 0, 32'hFFFF_FFFF, HOST_BASE));
    settle();
    install(d, qid, MAX_LENGTH);
    stream.plan(qid, c2h_pdu(rng, d.cid, 0, 64, 0, 0, 0, 1));
    stream.plan(qid, c2h_pdu(rng, d.cid, 64, 100, 0, 0, 0, 1));
    settle();

    // abort with writes in flight, then every refusal of abort and release
    $display("commands: abort with writes in flight");
    stream.plan(qid, c2h_run(a, 4554, 2, 901, 0));
    wait_written(a, 4554 + 2 * 901);
    if (writes_open() == 0)
      fail("no write in flight at the abort");
    send_cmd(cmd_word(OP_ABORT, qid, a.cid));
    send_cmd(cmd_word(OP_ABORT, qid, a.cid));
    send_cmd(cmd_word(OP_RELEASE, other, a.cid));
    send_cmd(cmd_word(OP_RELEASE, qid, {a.cid[15:9] + 7'd1, a.cid[8:0]}));
    send_cmd(cmd_word(OP_RELEASE, qid, a.cid));
    send_cmd(cmd_word(OP_RELEASE, qid, a.cid));
    send_cmd(cmd_word(OP_ABORT, qid, a.cid));
    send_cmd(cmd_word(OP_ABORT, other, d.cid));
    send_cmd(cmd_word(OP_ABORT, qid, {d.cid[15:9] + 7'd1, d.cid[8:0]}));
    send_cmd(cmd_word(OP_ABORT, qid, d.cid));
    send_cmd(cmd_word(OP_RELEASE, qid, d.cid));
    settle();
    b_delay_min = 2;
    b_delay_max = 40;

    // abort in the middle of a PDU, between its two segments
    $display("commands: abort inside a PDU");
    install(m, qid, 1 << 16, -1, 29);
    wait_core(100);
    data = c2h_run(m, 0, 1, 2000, 0);
    stream.plan(qid, slice(data, 0, 700));
    wait_written(m, 600);
    send_cmd(cmd_word(OP_ABORT, qid, m.cid));
    wait_core(50);
    stream.plan(qid, slice(data, 700, data.size() - 700));
    settle();
    send_cmd(cmd_word(OP_RELEASE, qid, m.cid));
    settle();

    // unknown opcodes
    $display("commands: unknown opcodes");
    send_cmd(cmd_word(0, 3, 16'h1234));
    send_cmd(cmd_word(6, 4, 16'h0042));
    send_cmd(cmd_word(7, 250, 16'hFFFF));
    send_cmd(cmd_word(15, 0, 16'h8001));

    // PDUs that find no command
    $display("commands: PDUs without a command");
    install(b, other, 1 << 16);
    wait_core(100);
    stream.plan(qid, c2h_pdu(rng, 16'h0F0F, 0, 100, 0, 0, 0, 1));
    stream.plan(qid, c2h_pdu(rng, b.cid, 0, 100, 0, 0, 0, 1));
    stream.plan(other, c2h_pdu(rng, {b.cid[15:9] + 7'd3, b.cid[8:0]}, 0, 100, 0, 0, 1, 0));
    settle();

    // offset and length violations
    $display("commands: DATAO and length violations");
    stream.plan(other, c2h_run(b, 0, 1, 500, 0));
    stream.plan(other, c2h_run(b, 600, 1, 100, 0));
    stream.plan(other, c2h_run(b, 500, 1, 100, 0));
    stream.plan(other, c2h_run(b, 600, 1, 100, 1));
    settle();
    install(m, other, 1000);
    wait_core(100);
    stream.plan(other, c2h_run(m, 0, 1, 1200, 1));
    settle();

    // buffers anywhere below 2^63
    $display("commands: buffers high in the address space");
    far_buffers = 1;
    for (int k = 0; k < 8; k++) begin
      install(m, other, 1 << 16);
      wait_core(100);
      stream.plan(other, c2h_run(m, 0, 2, 200 + 300 * k, 1));
      settle();
    end
    far_buffers = 0;

    // one C2HData PDU of 124 KB, whose DATAL reaches bit 16
    $display("commands: a PDU of 124 KB");
    install(m, other, 1 << 17);
    wait_core(100);
    stream.plan(other, c2h_run(m, 0, 1, 32'h1F005, 1));
    settle();

    // a CapsuleResp ends a recalled command
    $display("commands: CapsuleResp of a recalled command");
    install(m, other, 1 << 16);
    wait_core(100);
    stream.plan(other, c2h_run(m, 0, 1, 300, 0));
    settle();
    send_cmd(cmd_word(OP_ABORT, other, m.cid));
    settle();
    stream.plan(other, capsule_pdu(rng, m.cid, queue_hd[other]));
    settle();

    // bits that a command does not use carry junk
    $display("commands: unused command bits set");
    begin
      bit [127:0] junk;
      int spare;
      spare = 46;
      junk = {rng.next(), rng.next(), rng.next(), rng.next()};
      send_cmd(cmd_word(OP_OPEN, spare, 0, 1, 1) | {junk[127:30], 30'd0});
      queue_hd[spare] = 1;
      queue_dd[spare] = 1;
      stream.not_before[spare] = stamp() + longint'(core_ns(120) * 1000.0);
      install_unused = 4'hF;
      install(m, spare, 1 << 16);
      install(d, spare, 1 << 16);
      install_unused = 0;
      wait_core(150);
      stream.plan(spare, c2h_run(m, 0, 2, 640, 1));
      stream.plan(spare, c2h_run(d, 0, 1, 100, 0));
      settle();
      junk = {rng.next(), rng.next(), rng.next(), rng.next()};
      send_cmd(cmd_word(OP_ABORT, spare, d.cid) | {junk[127:28], 28'd0});
      send_cmd(cmd_word(OP_RELEASE, spare, d.cid) | {junk[127:32] ^ 96'h1, 4'hC, 28'd0});
      send_cmd(cmd_word(OP_CLOSE, spare, 0) | {~junk[127:28], 28'd0});
      settle();
    end

    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // segment shapes
  //-------------------------------------------------------------------------------------------------------------------

  task automatic run_segments();
    nrx_command cx;
    nrx_command cy;
    nrx_command cz;
    nrx_command c;
    bytes_t data;
    bytes_t pdu;
    bytes_t x_pdu;
    longint rate;
    longint y_at;
    int qx;
    int qy;
    int qz;
    watchdog_us = 300.0;
    start_dut();
    qx = 3;
    qy = 7;
    qz = 8;
    open_queue(qx, 1, 1);
    open_queue(qy, 0, 1);
    open_queue(qz, 0, 1);

    // one-beat segments that switch queues
    $display("segments: one-beat segments");
    stream.min_beats = 1;
    stream.max_beats = 1;
    stream.full_beats = 1;
    traffic_per_queue = 4;
    traffic_total_min = 300;
    traffic_total_max = 3000;
    traffic_pdu_min = 40;
    traffic_pdu_max = 600;
    traffic_r2t_percent = 15;
    pick_queues(8);
    fork
      traffic();
    join_none
    measure(300, 1200);
    while (beats_accepted < 1500)
      @(posedge clk_core);
    rate = gbps();
    $display("FIGURE one_beat_segments_gbps %0d", rate);
    $display("FIGURE one_beat_segments_tready_low_percent %0.1f", tready_low_percent());
    if (window_gaps > 0)
      fail($sformatf("the stream source left %0d idle cycles in the window", window_gaps));
    if (rate * 100 < 128 * 97)
      fail($sformatf("one-beat segments run at %0d Gb/s, below the stated 128", rate));

    // short segments with gaps and partial beats
    $display("segments: short segments, gaps and partial beats");
    stream.max_beats = 6;
    stream.full_beats = 0;
    stream.gap_percent = 15;
    traffic_pdu_min = 1;
    traffic_pdu_max = 300;
    while (beats_accepted < 4000)
      @(posedge clk_core);
    traffic_stop = 1;
    drain = 1;
    settle();
    stream.gap_percent = 0;

    // two and more PDU starts in one beat
    $display("segments: several PDU starts in one beat");
    queue_hd[qz] = 0;
    queue_dd[qz] = 0;
    open_queue(qz, 0, 0);
    install(cz, qz, 1 << 16, -1, 0);
    wait_core(150);
    data = c2h_pdu(rng, cz.cid, 0, 11, 0, 0, 0, 0);
    pdu = capsule_pdu(rng, 16'h7777, 0);
    append(data, pdu);
    pdu = c2h_pdu(rng, cz.cid, 11, 40, 0, 0, 0, 0);
    append(data, pdu);
    pdu = other_pdu(rng, 8'h09, 24, 0, 0);
    append(data, pdu);
    for (int i = 0; i < 12; i++) begin
      pdu = other_pdu(rng, 8'h0A + 8'(i % 3), (i % 2) ? 8 : 12, 0, 0);
      append(data, pdu);
    end
    pdu = c2h_pdu(rng, cz.cid, 51, 9, 0, 0, 0, 0);
    append(data, pdu);
    pdu = other_pdu(rng, 8'h09, 24, 37, 0);
    append(data, pdu);
    pdu = c2h_pdu(rng, cz.cid, 60, 200, 0, 1, 0, 0);
    append(data, pdu);
    stream.plan(qz, data);
    settle();

    // Three starts in one beat from every lane: two short PDUs that end in the beat, then a header cut by the beat
    // end. Only the first pair shows that the beat needs a second pass.
    $display("segments: three starts in one beat from every lane");
    install(c, qz, 1 << 16, -1, 3);
    wait_core(100);
    y_at = 0;
    for (int lane = 0; lane < 32; lane++) begin
      int filler;
      filler = (lane + 8) % 32 + 32;
      data = c2h_pdu(rng, c.cid, y_at, filler, 0, 0, 0, 0);
      y_at += filler;
      pdu = other_pdu(rng, 8'h0A, 8, 0, 0);
      append(data, pdu);
      pdu = other_pdu(rng, 8'h0B, 12, 0, 0);
      append(data, pdu);
      pdu = c2h_pdu(rng, c.cid, y_at, 50, 0, 0, 0, 0);
      append(data, pdu);
      y_at += 50;
      stream.plan(qz, data);
    end
    settle();

    // X, Y, X: a PDU continued after another queue's segment, misaligned buffers
    $display("segments: interleaved X, Y, X");
    install(cx, qx, 1 << 16, -1, 13);
    install(cy, qy, 1 << 16, -1, 29);
    wait_core(100);
    x_pdu = c2h_run(cx, 0, 1, 1500, 1);
    stream.plan(qx, slice(x_pdu, 0, 700));
    stream.plan(qy, c2h_run(cy, 0, 1, 900, 1));
    stream.plan(qx, slice(x_pdu, 700, x_pdu.size() - 700));
    settle();

    // the last data bytes in a later segment, after the earlier responses
    $display("segments: last bytes after the responses");
    install(c, qz, 1 << 16, -1, 5);
    queue_dd[qz] = 1;
    open_queue(qz, 0, 1);
    wait_core(150);
    data = c2h_run(c, 0, 1, 1000, 1);
    stream.plan(qz, slice(data, 0, data.size() - 24));
    wait_written(c, 980);
    while (writes_open() > 0)
      @(posedge clk_core);
    wait_core(50);
    stream.plan(qz, slice(data, data.size() - 24, 24));
    settle();

    // the same with a header split across segments on every queue
    $display("segments: headers split at every offset");
    install(cy, qy, 1 << 16, -1, 3);
    y_at = 0;
    for (int k = 1; k < 33; k += 3) begin
      install(cx, qx, 1 << 12, -1, k);
      wait_core(60);
      data = c2h_run(cx, 0, 1, 50 + k, 1);
      stream.plan(qx, slice(data, 0, k));
      stream.plan(qy, c2h_run(cy, y_at, 1, 7 + k, 0));
      y_at += 7 + k;
      stream.plan(qx, slice(data, k, data.size() - k));
      settle();
    end

    // every PDU length up to 72 data bytes, so that starts, ends and digests fall on every lane, with each digest
    // setting, in whole segments, in cut segments and on two queues taking turns
    $display("segments: PDU ends on every lane");
    for (int mode = 0; mode < 4; mode++) begin
      nrx_command lane_command[2];
      bytes_t stream_data[2];
      longint lane_at[2];
      for (int side = 0; side < 2; side++) begin
        int q;
        q = 20 + 2 * mode + side;
        open_queue(q, mode[0], mode[1]);
        install(lane_command[side], q, 1 << 20, -1, rng.range(0, 31));
        stream_data[side] = {};
        lane_at[side] = 0;
      end
      wait_core(150);
      for (int datal = 1; datal <= 72; datal++)
        for (int side = 0; side < 2; side++) begin
          pdu = c2h_pdu(rng, lane_command[side].cid, lane_at[side], datal + side * 9, 0, 0, mode[0], mode[1]);
          append(stream_data[side], pdu);
          lane_at[side] += datal + side * 9;
          if (datal % 9 == 4) begin
            pdu = other_pdu(rng, 8'h09, 8 + (datal % 17), datal % 13, mode[0]);
            append(stream_data[side], pdu);
          end
        end
      begin
        int at[2];
        at[0] = 0;
        at[1] = 0;
        while (at[0] < stream_data[0].size() || at[1] < stream_data[1].size())
          for (int side = 0; side < 2; side++) begin
            int count;
            count = (side == 0 && mode < 2) ? stream_data[0].size() : rng.range(1, 150);
            if (count > stream_data[side].size() - at[side])
              count = stream_data[side].size() - at[side];
            if (count > 0)
              stream.plan(20 + 2 * mode + side, slice(stream_data[side], at[side], count));
            at[side] += count;
          end
      end
      settle();
    end

    // long PDUs whose PLEN carries through the high bits
    $display("segments: long PDUs");
    open_queue(30, 0, 1);
    install(c, 30, 1 << 20, -1, 7);
    wait_core(150);
    y_at = 0;
    foreach (long_lengths[i]) begin
      plan_cut(30, c2h_run(c, y_at, 1, long_lengths[i], 0), 4000);
      y_at += long_lengths[i];
    end
    settle();
    cut_phase();
    readahead_phase();
    finish();
  endtask

  int long_lengths[] = '{36, 37, 63, 64, 65, 95, 96, 97, 127, 128, 129, 159, 160, 161, 255, 256, 257, 1023, 1024,
                         1025, 4093, 4096, 4099, 16383, 16416, 65569};

  //-------------------------------------------------------------------------------------------------------------------
  // registers
  //-------------------------------------------------------------------------------------------------------------------

  task automatic check_counters(string when, bit all = 1);
    for (int n = 0; n < 12; n++) begin
      bit [31:0] value;
      bit [31:0] want;
      reg_read(12'h040 + 12'(4 * n), value);
      want = (n == EV_RECORDS) ? 32'(model.records_seen) : model.counters[n];
      if (value != want && (all || n != EV_PDUS))
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", when, n, value, want));
    end
  endtask

  task automatic run_registers();
    bit [31:0] value;
    int result;
    nrx_command c;
    nrx_command e;
    int qid;
    watchdog_us = 200.0;
    rst_core_n = 0;
    rst_mac_n = 0;
    rst_fab_n = 0;
    #50.001;
    rst_fab_n = 1;
    rst_mac_n = 1;

    // accesses while clk_core is in reset, the first one right after rst_fab_n, then STATUS through the clear
    $display("registers: reset values");
    ahb(0, 12'h000, 0, value, result);
    if (result != 1)
      fail($sformatf("ID read at the end of rst_fab_n, with rst_core_n asserted, ended with %0d", result));
    #40;
    ahb(0, 12'h000, 0, value, result);
    if (result != 1)
      fail($sformatf("ID read while rst_core_n is asserted ended with %0d", result));
    rst_core_n = 1;
    begin
      int clear_seen;
      clear_seen = 0;
      while (!cmd_ready) begin
        ahb(0, 12'h008, 0, value, result);
        if (result == 0 && value[0])
          clear_seen++;
        if (result == 0 && !value[0]) begin
          wait_core(30);
          if (!cmd_ready)
            fail($sformatf("STATUS 0x%08h shows no memory clear while cmd_ready stays 0", value));
        end
      end
      if (clear_seen == 0)
        fail("STATUS bit 0 never showed the memory clear");
    end
    wait_core(10);
    reg_expect(12'h000, 32'h4E52_5801);
    reg_expect(12'h004, 32'h0, 32'h1);
    reg_expect(12'h008, 32'h0, 32'h3);
    reg_expect(12'h00C, 32'h0);
    reg_read(12'h010, value);
    if (value[3:0] < 1 || value[3:0] > 3)
      fail($sformatf("PARAMS gives %0d PDU slots per beat", value[3:0]));
    for (int n = 0; n < 12; n++)
      reg_expect(12'h040 + 12'(4 * n), 0);

    // read-write registers
    $display("registers: writes");
    reg_write(12'h00C, 32'hA5A5_5A5A);
    reg_expect(12'h00C, 32'hA5A5_5A5A);
    reg_write(12'h00C, 32'h5A5A_A5A5);
    reg_expect(12'h00C, 32'h5A5A_A5A5);
    reg_write(12'h00C, 32'hFFFF_FFFF);
    reg_expect(12'h00C, 32'hFFFF_FFFF);
    reg_write(12'h004, 32'h1);
    reg_expect(12'h004, 32'h1, 32'h1);
    reg_write(12'h004, 32'h0);
    reg_expect(12'h004, 32'h0, 32'h1);

    // read-only registers ignore writes
    reg_write(12'h000, 32'h0);
    reg_write(12'h008, 32'hFFFF_FFFF);
    reg_write(12'h010, 32'h0);
    reg_write(12'h040, 32'h1234);
    reg_write(12'h06C, 32'h1234);
    reg_expect(12'h000, 32'h4E52_5801);
    reg_expect(12'h040, 0);
    reg_expect(12'h06C, 0);

    // errors: unmapped, sizes, misaligned
    $display("registers: error responses");
    for (int k = 0; k < 6; k++) begin
      bit [11:0] address;
      address = (k == 0) ? 12'h014 : (k == 1) ? 12'h018 : (k == 2) ? 12'h03C : (k == 3) ? 12'h070 :
                (k == 4) ? 12'h100 : 12'hFFC;
      ahb(0, address, 0, value, result);
      if (result != 1)
        fail($sformatf("read of unmapped 0x%03h ended with %0d", address, result));
      ahb(1, address, 32'hDEAD_BEEF, value, result);
      if (result != 1)
        fail($sformatf("write of unmapped 0x%03h ended with %0d", address, result));
    end
    ahb(1, 12'h00C, 32'h0000_0011, value, result, 3'd0);
    if (result != 1)
      fail("byte write to SCRATCH was not refused");
    ahb(1, 12'h00E, 32'h0000_2222, value, result, 3'd1);
    if (result != 1)
      fail("halfword write to SCRATCH was not refused");
    ahb(0, 12'h00C, 0, value, result, 3'd1);
    if (result != 1)
      fail("halfword read of SCRATCH was not refused");
    ahb(1, 12'h00D, 32'h3333_3333, value, result);
    if (result != 1)
      fail("misaligned word write was not refused");
    ahb(0, 12'h002, 0, value, result);
    if (result != 1)
      fail("misaligned word read was not refused");
    for (int size = 3; size < 8; size++) begin
      ahb(0, 12'h000, 0, value, result, 3'(size));
      if (result != 1)
        fail($sformatf("read of ID with hsize %0d was not refused", size));
      ahb(1, 12'h00C, 32'h0BAD_0000 + 32'(size), value, result, 3'(size));
      if (result != 1)
        fail($sformatf("write of SCRATCH with hsize %0d was not refused", size));
    end
    reg_expect(12'h00C, 32'hFFFF_FFFF);

    // a burst with BUSY and SEQ cycles
    $display("registers: read burst");
    begin
      bit [31:0] words[$];
      bit [31:0] params;
      reg_read(12'h010, params);
      ahb_read_burst(12'h000, 5, words);
      if (words.size() != 5 || words[0] != 32'h4E52_5801 || words[1][0] != 0 || words[2][1:0] != 0 ||
          words[3] != 32'hFFFF_FFFF || words[4] != params)
        fail($sformatf("read burst from ID gave %p", words));
    end

    // the stream waits for ENABLE
    $display("registers: CONTROL.ENABLE");
    qid = 99;
    open_queue(qid, 1, 1);
    wait_core(150);
    install(c, qid, 1 << 16);
    wait_core(100);
    stream.plan(qid, c2h_run(c, 0, 3, 512, 0));
    wait_core(1000);
    if (beats_accepted != 0)
      fail("beats were taken while CONTROL.ENABLE is 0");
    reg_write(12'h004, 32'h1);
    settle();
    reg_expect(12'h008, 32'h0, 32'h3);

    // counters after clean traffic
    $display("registers: counters");
    stream.plan(150, c2h_run(c, 1536, 1, 512, 0));
    stream.plan(qid, c2h_run(c, 1536, 2, 512, 0));
    stream.plan(qid, other_pdu(rng, 8'h09, 24, 0, 1));
    settle();
    check_counters("after clean traffic");

    // counters after errors of every kind
    stream.plan(qid, c2h_run(c, 2560, 2, 300, 0, 1, DAMAGE_DDGST));
    send_cmd(cmd_word(9, qid, 16'h0001));
    send_cmd(cmd_word(OP_ABORT, qid, 16'h0001));
    install(e, qid, 1 << 16);
    wait_core(100);
    error_window = e.window;
    stream.plan(qid, c2h_run(e, 0, 1, 600, 0));
    settle();
    error_window = -1;
    open_queue(150, 1, 0);
    wait_core(150);
    stream.plan(150, c2h_run(e, 0, 1, 100, 0, 0, DAMAGE_HDGST));
    stream.plan(qid, c2h_pdu(rng, 16'h0C0C, 0, 77, 0, 0, 1, 1, DAMAGE_DDGST));
    stream.plan(qid, c2h_pdu(rng, c.cid, 3160, 55, 0, 0, 1, 1, DAMAGE_DDGST));
    settle();
    check_counters("after errors", 0);

    // rst_fab_n alone keeps the clk_core registers
    $display("registers: rst_fab_n keeps SCRATCH and CONTROL");
    reg_write(12'h00C, 32'h1357_9BDF);
    pulse_reset(0, 0, 1, 60.0);
    reg_expect(12'h00C, 32'h1357_9BDF);

    // a refused access in the first edges after rst_fab_n is held, then ends with ERROR
    pulse_reset(0, 0, 1, 40.0);
    ahb(1, 12'h00E, 32'h0246_8ACE, value, result);
    if (result != 1)
      fail($sformatf("misaligned write right after rst_fab_n ended with %0d", result));
    pulse_reset(0, 0, 1, 40.0);
    ahb(0, 12'h020, 0, value, result);
    if (result != 1)
      fail($sformatf("unmapped read right after rst_fab_n ended with %0d", result));
    reg_expect(12'h00C, 32'h1357_9BDF);
    reg_expect(12'h004, 32'h1, 32'h1);

    // STATUS bit 1 while the stream side is in reset
    $display("registers: STATUS in rst_mac_n and access in rst_core_n");
    fork
      pulse_reset(0, 1, 0, 200.0);
    join_none
    #30;
    reg_expect(12'h008, 32'h2, 32'h2);
    #200;
    reg_expect(12'h008, 32'h0, 32'h3);
    reg_expect(12'h00C, 32'h1357_9BDF);

    // an access while clk_core is in reset ends with ERROR
    fork
      pulse_reset(1, 0, 0, 300.0);
    join_none
    #60;
    ahb(0, 12'h00C, 0, value, result);
    if (result != 1)
      fail($sformatf("read of SCRATCH in rst_core_n ended with %0d", result));
    ahb(1, 12'h00C, 32'h2468_ACE0, value, result);
    if (result != 1)
      fail($sformatf("write of SCRATCH in rst_core_n ended with %0d", result));
    #300;
    while (!cmd_ready)
      @(posedge clk_core);
    reg_expect(12'h00C, 32'h0);
    reg_expect(12'h004, 32'h0, 32'h1);
    for (int n = 0; n < 12; n++)
      reg_expect(12'h040 + 12'(4 * n), 0);
    $display("AHB wait states of served accesses: %0d to %0d", ahb_waits_min, ahb_waits_max);
    if (core_period == 1.0 && (ahb_waits_min < 4 || ahb_waits_max > 12))
      fail($sformatf("AHB accesses took %0d to %0d wait states", ahb_waits_min, ahb_waits_max));
    if (hrdata_checked == 0)
      fail("the hold of the AHB read data was never judged");
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // resets
  //-------------------------------------------------------------------------------------------------------------------

  // After a reset: abort what stayed active, reopen the traffic queues.
  task automatic recover(bit core);
    // ENABLE goes in during the memory clear, which must still hold the stream back
    if (core) begin
      bit [31:0] ignored;
      int result;
      enable_written = 1;
      result = 1;
      while (result != 0)
        ahb(1, 12'h004, 32'h1, ignored, result);
      while (!cmd_ready)
        @(posedge clk_core);
      return;
    end
    settle(20000, "the stream reset");
    for (int s = 0; s < 512; s++)
      if (slot_busy[s]) begin
        bit [15:0] cid;
        cid = {7'(generation[s]), 9'(s)};
        send_cmd(cmd_word(OP_ABORT, slot_queue[s], cid));
        send_cmd(cmd_word(OP_RELEASE, slot_queue[s], cid));
      end
    settle(20000, "the aborts");
    host_collect();
    for (int s = 0; s < 512; s++)
      slot_busy[s] = 0;
    for (int q = 0; q < 256; q++)
      queue_commands[q] = 0;
  endtask

  // A transfer on every port in the first cycle after a reset ends: a command, a beat of a closed queue and a
  // register read. The read may end with ERROR only while clk_core is still in reset.
  task automatic probe_ports(bit core, string what);
    bit [31:0] value;
    int result;
    fork
      send_cmd(cmd_word(13, 222, 16'h0D0D));
    join_none
    stream.plan(222, other_pdu(rng, 8'h09, 24, 8, 0));
    ahb(0, 12'h00C, 0, value, result);
    if (result == 0 && value != scratch_model && value != scratch_other)
      fail($sformatf("first register read after %s: SCRATCH 0x%08h, expected 0x%08h", what, value, scratch_model));
    if (result != 0 && !core)
      fail($sformatf("first register read after %s ended with %0d", what, result));
    if (result == 0)
      scratch_model = value;
    scratch_other = scratch_model;
  endtask

  // Traffic without final PDUs runs dry, so give up once the stream has been idle a while.
  task automatic wait_beats(int target);
    int idle;
    idle = 0;
    while (beats_accepted < target && idle < 300) begin
      @(posedge clk_core);
      idle = s_axis_tvalid ? 0 : idle + 1;
    end
  endtask

  task automatic traffic_start(int queues, bit final_pdu);
    traffic_stop = 0;
    drain = 0;
    traffic_final = final_pdu;
    pick_queues(queues);
    fork
      traffic();
    join_none
  endtask

  task automatic traffic_end();
    traffic_stop = 1;
    drain = 1;
    wait_core(2);
  endtask

  task automatic traffic_check(string what);
    nrx_command c;
    int qid;
    qid = 77;
    open_queue(qid, 1, 1);
    install(c, qid, 1 << 16);
    wait_core(150);
    stream.plan(qid, c2h_run(c, 0, 3, 555, 1));
    settle(100000, what);
  endtask

  task automatic run_reset_alone();
    nrx_command c;
    bit [31:0] value;
    int result;
    watchdog_us = 400.0;
    start_dut();
    stream.max_beats = 12;
    traffic_per_queue = 2;
    traffic_total_min = 1024;
    traffic_total_max = 8192;

    reg_write(12'h00C, 32'hC3A5_F0FF);

    // rst_mac_n alone in mid-traffic; commands never final, so every slot stays active
    $display("resets: rst_mac_n alone in mid-traffic");
    traffic_start(6, 0);
    wait_beats(1200);
    traffic_stop = 1;
    pulse_reset(0, 1, 0, 60.0);
    probe_ports(0, "rst_mac_n");
    drain = 1;
    recover(0);
    traffic_check("traffic after rst_mac_n");

    // The FIFO is held full of short segments by a long AW stall when rst_mac_n asserts. Segments of the queues
    // that were open then arrive at once after the release, ahead of the sweep, and must be dropped.
    $display("resets: rst_mac_n with the FIFO full, then segments of the queues it stopped");
    begin
      nrx_command held[6];
      for (int i = 0; i < 6; i++) begin
        open_queue(250 + i, 0, 0);
        install(held[i], 250 + i, 1 << 16);
      end
      wait_core(150);
      aw_stall_left = 1000000;
      for (int i = 0; i < 6; i++)
        plan_cut(250 + i, c2h_run(held[i], 0, 4, 300, 0), 70);
      for (int i = 0; i < 6; i++)
        plan_cut(255 - i, c2h_run(held[5 - i], 1200, 4, 300, 0), 70);
      wait_core(600);
      $display("stream %0s at the reset, %0d beats taken", (s_axis_tready === 1) ? "flowing" : "held", beats_accepted);
      pulse_reset(0, 1, 0, 40.0);
      aw_stall_left = 0;
      for (int i = 0; i < 6; i++)
        stream.plan(255 - i, c2h_run(held[5 - i], 2400, 1, 100 + 40 * i, 0));
      recover(0);
      traffic_start(6, 1);
      wait_beats(beats_accepted + 800);
      traffic_end();
      settle();
    end

    // rst_fab_n alone in mid-access, with stream traffic going on
    $display("resets: rst_fab_n alone in mid-access");
    reg_write(12'h00C, 32'h5A5A_F0F1);
    traffic_start(4, 1);
    scratch_other = 32'hA5A5_0F8E;
    fork
      ahb(1, 12'h00C, 32'hA5A5_0F8E, value, result);
    join_none
    repeat (3)
      @(posedge clk_fab);
    #0.4;
    pulse_reset(0, 0, 1, 50.0);
    probe_ports(0, "rst_fab_n");
    reg_expect(12'h00C, scratch_model);
    while (beats_accepted < 3000)
      @(posedge clk_core);
    traffic_end();
    settle();

    // rst_core_n alone in mid-traffic, with writes and records under way
    $display("resets: rst_core_n alone in mid-traffic");
    b_delay_min = 50;
    b_delay_max = 300;
    traffic_start(6, 1);
    while (beats_accepted < 4500)
      @(posedge clk_core);
    traffic_stop = 1;
    fork
      send_cmd(cmd_word(8, 12, 16'h00AB));
    join_none
    pulse_reset(1, 0, 0, 50.0);
    probe_ports(1, "rst_core_n");
    b_delay_min = 2;
    b_delay_max = 40;
    recover(1);
    drain = 1;
    settle();
    traffic_check("traffic after rst_core_n");

    // a queue left inside a PDU, a long idle, then rst_core_n; both queues start fresh
    $display("resets: rst_core_n after an idle pause inside a PDU");
    open_queue(5, 1, 1);
    install(c, 5, 1 << 16);
    wait_core(150);
    stream.plan(5, slice(c2h_run(c, 0, 1, 3000, 0), 0, 1111));
    settle();
    wait_core(3000);
    pulse_reset(1, 0, 0, 40.0);
    host_forget();
    recover(1);
    open_queue(5, 1, 0);
    open_queue(6, 0, 1);
    begin
      nrx_command c5;
      nrx_command c6;
      install(c5, 5, 1 << 16, c.slot);
      install(c6, 6, 1 << 16);
      wait_core(150);
      stream.plan(6, c2h_run(c6, 0, 1, 100, 0));
      stream.plan(5, c2h_run(c5, 0, 2, 400, 1));
      stream.plan(6, c2h_run(c6, 100, 1, 100, 1));
      settle();
    end

    // OPEN and CLOSE while rst_mac_n's sweep runs, some for queues it has yet to reach; held completions
    // back the STOPPED records up into the sweep
    $display("resets: OPEN and CLOSE during the stream reset's sweep");
    for (int q = 100; q < 220; q++)
      open_queue(q, q % 2, 0);
    wait_core(150);
    cpl_stall_percent = 90;
    fork
      pulse_reset(0, 1, 0, 60.0);
    join_none
    #20;
    send_cmd(cmd_word(OP_CLOSE, 230, 0));
    send_cmd(cmd_word(OP_OPEN, 2, 0, 1, 1));
    send_cmd(cmd_word(OP_CLOSE, 150, 0));
    send_cmd(cmd_word(OP_OPEN, 160, 0, 0, 1));
    send_cmd(cmd_word(OP_OPEN, 240, 0, 1, 0));
    send_cmd(cmd_word(OP_CLOSE, 219, 0));

    // later ones meet the sweep while the records hold it
    for (int k = 0; k < 6; k++) begin
      #150;
      send_cmd(cmd_word((k % 2) ? OP_OPEN : OP_CLOSE, 206 + 2 * k, 0));
      queue_hd[206 + 2 * k] = 0;
      queue_dd[206 + 2 * k] = 0;
    end
    queue_hd[2] = 1;
    queue_dd[2] = 1;
    queue_hd[160] = 0;
    queue_dd[160] = 1;
    queue_hd[240] = 1;
    queue_dd[240] = 0;
    #100;
    settle(20000, "the sweep");
    cpl_stall_percent = 0;
    begin
      nrx_command c2;
      nrx_command c160;
      nrx_command c240;
      int swept[] = '{206, 208, 210, 212, 214, 216, 219, 230};
      install(c2, 2, 1 << 16);
      install(c160, 160, 1 << 16);
      install(c240, 240, 1 << 16);
      install(c, 150, 1 << 16);
      wait_core(150);
      stream.plan(2, c2h_run(c2, 0, 2, 300, 1));
      stream.plan(160, c2h_run(c160, 0, 2, 300, 1));
      stream.plan(240, c2h_run(c240, 0, 2, 300, 1));
      stream.plan(150, c2h_run(c, 0, 1, 300, 0));
      stream.plan(170, c2h_run(c, 0, 1, 300, 0));
      settle();
      send_cmd(cmd_word(OP_ABORT, 150, c.cid));
      send_cmd(cmd_word(OP_RELEASE, 150, c.cid));
      settle();

      // the rest: 208, 212 and 216 were opened, the others closed
      foreach (swept[i]) begin
        install(c, swept[i], 1 << 16);
        wait_core(100);
        stream.plan(swept[i], c2h_run(c, 0, 1, 200, 1));
        settle();
        if (swept[i] % 4 != 0) begin
          send_cmd(cmd_word(OP_ABORT, swept[i], c.cid));
          send_cmd(cmd_word(OP_RELEASE, swept[i], c.cid));
          settle();
        end
      end
    end

    // A CLOSE or OPEN that still waits for the end of a segment when rst_mac_n cuts it takes effect after the
    // stream reset: an open queue is stopped with its record first, then takes the command's state.
    $display("resets: CLOSE and OPEN waiting for a segment end at rst_mac_n");
    begin
      nrx_command c180;
      nrx_command c181;
      open_queue(180, 0, 0);
      install(c180, 180, 1 << 16);
      wait_core(150);
      reset_in_segment(180, c2h_run(c180, 0, 4, 1000, 0), cmd_word(OP_CLOSE, 180, 0));
      recover(0);
      install(c180, 180, 1 << 16);
      wait_core(100);
      stream.plan(180, c2h_run(c180, 0, 2, 300, 1));
      settle();
      send_cmd(cmd_word(OP_ABORT, 180, c180.cid));
      send_cmd(cmd_word(OP_RELEASE, 180, c180.cid));
      settle();

      close_queue(181);
      wait_core(150);
      reset_in_segment(181, other_pdu(rng, 8'h09, 24, 4000, 0), cmd_word(OP_OPEN, 181, 0, 1, 1));
      queue_hd[181] = 1;
      queue_dd[181] = 1;
      recover(0);
      install(c181, 181, 1 << 16);
      wait_core(100);
      stream.plan(181, c2h_run(c181, 0, 2, 300, 1));
      settle();
    end
    finish();
  endtask

  // a queue command taken inside a long segment of its queue, then rst_mac_n before the segment ends
  task automatic reset_in_segment(int qid, bytes_t data, bit [127:0] command);
    int seen;
    seen = beats_accepted;
    stream.plan(qid, data);
    while (beats_accepted < seen + 16)
      @(posedge clk_core);
    send_cmd(command);
    wait_core(4);
    if (!(stream.segment_open && stream.segment_queue == qid))
      fail($sformatf("the segment of queue %0d ended before rst_mac_n", qid));
    pulse_reset(0, 1, 0, 40.0);
  endtask

  // minimum-length resets: random start states, together, and in every cycle of a crossing
  task automatic run_reset_min();
    int landed;
    bit [31:0] value;
    int result;
    bit [31:0] scratch;
    landed = 0;
    watchdog_us = 600.0;
    start_dut();
    stream.max_beats = 8;
    traffic_per_queue = 2;
    traffic_total_min = 256;
    traffic_total_max = 4096;

    // random start states, random sets of resets at 40 ns
    for (int round = 0; round < 6; round++) begin
      int which;
      int target;
      which = rng.range(1, 7);
      reg_write(12'h00C, rng.next() | 32'h0000_0080);
      $display("resets: round %0d at %0.0f ns, core %0d mac %0d fab %0d at 40 ns", round, $realtime, which[0], which[1], which[2]);
      traffic_start(rng.range(2, 6), 0);
      target = beats_accepted + rng.range(100, 600);
      wait_beats(target);
      wait_core(rng.range(0, 40));
      #(rng.range(0, 999) / 1000.0);
      traffic_stop = 1;
      pulse_reset(which[0], which[1], which[2], 40.0);
      probe_ports(which[0], "a minimum-length reset");
      drain = 1;
      if (which[0])
        recover(1);
      recover(0);
      traffic_check("traffic after the reset");
    end

    // rst_fab_n in each cycle of a register write
    $display("resets: rst_fab_n in each cycle of an AHB write");
    scratch = 32'h0;
    reg_write(12'h00C, scratch);
    for (int k = 0; k < 15; k++) begin
      bit [31:0] next;
      next = 32'h5000_0000 + 32'(k);
      fork_outcome = -1;
      fork
        ahb(1, 12'h00C, next, fork_rdata, fork_outcome);
      join_none
      repeat (k + 1)
        @(posedge clk_fab);
      #0.3;
      pulse_reset(0, 0, 1, 40.0);
      wait_core(2);
      if (fork_outcome == 0)
        scratch = next;
      reg_read(12'h00C, value);

      // A write that reached clk_core before the cut can have landed; one cut in its first cycle cannot.
      if (fork_outcome != 0 && k > 0 && value == next) begin
        landed++;
        scratch = next;
        scratch_model = next;
      end
      if (value != scratch)
        fail($sformatf("rst_fab_n in cycle %0d of a write: SCRATCH 0x%08h, expected 0x%08h", k, value, scratch));
      reg_write(12'h00C, ~next);
      reg_expect(12'h00C, ~next);
      scratch = ~next;
    end
    $display("writes cut by rst_fab_n that still landed: %0d of 14", landed);

    // rst_core_n in each cycle of a register read
    $display("resets: rst_core_n in each cycle of an AHB read");
    for (int k = 0; k < 15; k++) begin
      fork_outcome = -1;
      fork
        ahb(0, 12'h000, 0, fork_rdata, fork_outcome);
      join_none
      repeat (k + 1)
        @(posedge clk_fab);
      #0.3;
      pulse_reset(1, 0, 0, 40.0);
      while (fork_outcome < 0)
        @(posedge clk_fab);
      recover(1);
      reg_expect(12'h000, 32'h4E52_5801);
    end

    // rst_mac_n in each clk_mac cycle after a segment's last beat, while it crosses
    $display("resets: rst_mac_n in each cycle of a crossing");
    for (int k = 0; k < 8; k++) begin
      nrx_command c;
      int qid;
      int seen;
      qid = 60 + k;
      open_queue(qid, 0, 0);
      install(c, qid, 1 << 16);
      wait_core(150);
      seen = beats_accepted;
      stream.plan(qid, c2h_run(c, 0, 1, 200, 0));
      while (beats_accepted < seen + 7)
        @(posedge clk_mac);
      repeat (k)
        @(posedge clk_mac);
      #0.2;
      pulse_reset(0, 1, 0, 40.0);
      recover(0);
    end

    // rst_core_n in each clk_mac cycle after a segment's last beat
    $display("resets: rst_core_n in each cycle of a crossing");
    for (int k = 0; k < 8; k++) begin
      nrx_command c;
      int qid;
      int seen;
      qid = 70 + k;
      open_queue(qid, 1, 1);
      install(c, qid, 1 << 16);
      wait_core(150);
      seen = beats_accepted;
      stream.plan(qid, c2h_run(c, 0, 1, 150, 1));
      while (beats_accepted < seen + 6)
        @(posedge clk_mac);
      repeat (k)
        @(posedge clk_mac);
      #0.2;
      pulse_reset(1, 0, 0, 40.0);
      recover(1);
      settle(20000, "the clk_core reset");
    end

    // Records of commands while PDUs of two queues wait in the FIFO behind an AW stall. The engine may post
    // them ahead of those PDUs' records, which the interface leaves free.
    $display("resets: command records against PDUs held in the FIFO");
    begin
      nrx_command held[2];
      nrx_command idle;
      bytes_t data[2];
      int passed;
      for (int i = 0; i < 2; i++) begin
        open_queue(90 + i, 0, 0);
        install(held[i], 90 + i, 1 << 16);
        data[i] = c2h_run(held[i], 0, 8, 100, 0);
      end
      install(idle, 92, 1 << 16);
      wait_core(150);
      aw_stall_left = 1000000;
      for (int at = 0; at < data[0].size(); at += 32)
        for (int i = 0; i < 2; i++)
          stream.plan(90 + i, slice(data[i], at, 32));
      wait_core(400);
      passed = model.records_passed;
      fork
        begin
          send_cmd(cmd_word(13, 92, 16'h0D0E));
          send_cmd(cmd_word(OP_ABORT, 92, idle.cid));
          send_cmd(cmd_word(OP_RELEASE, 92, idle.cid));
        end
      join_none

      // PDUs that start more than 64 cycles after the first command must follow its record
      wait_core(100);
      for (int i = 0; i < 2; i++)
        data[i] = c2h_run(held[i], 800, 8, 100, 1);
      for (int at = 0; at < data[0].size(); at += 32)
        for (int i = 0; i < 2; i++)
          stream.plan(90 + i, slice(data[i], at, 32));
      aw_stall_left = 0;
      settle();
      $display("records that left ahead of one expected before them: %0d", model.records_passed - passed);
    end

    // all three together
    $display("resets: all three together at 40 ns");
    traffic_start(4, 0);
    wait_beats(beats_accepted + 500);
    traffic_stop = 1;
    pulse_reset(1, 1, 1, 40.0);
    probe_ports(1, "all resets");
    drain = 1;
    recover(1);
    recover(0);
    traffic_check("traffic after all resets");
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // random soak: every channel held back at random, data digest failures inside the traffic
  //-------------------------------------------------------------------------------------------------------------------

  task automatic run_soak();
    watchdog_us = 300.0;
    start_dut();
    aw_stall_percent = rng.range(0, 30);
    w_stall_percent = rng.range(0, 30);
    b_delay_min = 1;
    b_delay_max = rng.range(10, 300);
    cpl_stall_percent = rng.range(0, 50);
    stream.min_beats = 1;
    stream.max_beats = rng.range(2, 40);
    stream.gap_percent = rng.range(0, 20);
    traffic_per_queue = rng.range(1, 4);
    traffic_total_min = 64;
    traffic_total_max = rng.range(1000, 20000);
    traffic_pdu_min = rng.range(1, 200);
    traffic_pdu_max = rng.range(300, 4096);
    traffic_r2t_percent = rng.range(0, 30);
    traffic_damage_percent = 25;
    $display("soak: AW %0d%% W %0d%% stalls, B within %0d cycles, completion %0d%% stalls, segments up to %0d beats",
             aw_stall_percent, w_stall_percent, b_delay_max, cpl_stall_percent, stream.max_beats);
    pick_queues(rng.range(4, 40));
    fork
      traffic();
    join_none
    while (beats_accepted < 8000)
      @(posedge clk_core);
    traffic_stop = 1;
    drain = 1;
    settle(200000, "the drain");
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // write cuts, the read-ahead and digest-only PDU ends, each where the plan fixes the engine's cycles
  //-------------------------------------------------------------------------------------------------------------------

  // Segments of two and three beats on four queues in turn. A segment's first beat holds the last 3 bytes of its
  // queue's previous PDU, then the next PDU's header and 5 data bytes, which stay inside one host block. These cost
  // the engine more cycles than the source gives, so the FIFO keeps a backlog and no input bubble can flush a carry.
  task automatic cut_phase();
    nrx_command c[4];
    bytes_t tail[4];
    longint at[4];
    int from_beat;
    $display("segments: write cuts with a backlog in the FIFO");
    for (int i = 0; i < 4; i++) begin
      open_queue(40 + i, 0, 0);
      install(c[i], 40 + i, 1 << 16, -1, 22 + 32 * rng.range(0, 100));
      tail[i] = {};
      at[i] = 0;
    end
    wait_core(150);
    from_beat = beats_accepted + 16;
    for (int n = 0; n < 280; n++) begin
      int i;
      int length;
      int seam;
      longint datal;
      bytes_t data;
      bytes_t pdu;
      i = n % 4;
      length = 2 + n % 2;

      // a queue's first PDU starts its first segment and ends 3 bytes into the next
      if (tail[i].size() == 0) begin
        datal = 32 * length + 3 - 24;
        seam = SEAM_WHOLE;
      end
      else begin
        datal = 32 * length - 24;
        seam = (((c[i].base + at[i]) & 31) + 5 < 32) ? SEAM_SPLIT : SEAM_FREE;
      end
      cut_expect(c[i].window, at[i], datal, seam);
      data = tail[i];
      pdu = c2h_pdu(rng, c[i].cid, at[i], int'(datal), 0, 0, 0, 0);
      append(data, pdu);
      at[i] += datal;
      stream.plan(40 + i, slice(data, 0, 32 * length));
      tail[i] = slice(data, 32 * length, data.size() - 32 * length);
    end

    // end each queue's last PDU and its command
    for (int i = 0; i < 4; i++) begin
      bytes_t pdu;
      pdu = c2h_pdu(rng, c[i].cid, at[i], 40, 1, 1, 0, 0);
      append(tail[i], pdu);
      stream.plan(40 + i, tail[i]);
    end
    settle();
    check_cuts("segments: write cuts", from_beat);
  endtask

  // Segments of two beats on four queues in turn, just after a stream reset. The reset comes once one-beat
  // segments of a closed queue have filled the FIFO up to its middle entry, so that its pointers leave from far off.
  // Header and data digests are on and every PDU runs from byte 4 of a segment's first beat to byte 4 of its
  // queue's next segment, so a first beat holds a data digest and a header (two pieces) and a second beat fills one
  // host block. That is 3 cycles a segment when each switch finds the next queue's entry read ahead, which is more
  // than the source's 2.56, so the FIFO keeps the backlog that lets the read-ahead be in time. The four commands sit
  // two on each context bank, so that every context stays cached.
  task automatic readahead_phase();
    nrx_command c[4];
    bytes_t tail[4];
    longint at[4];
    int closed;
    int first;
    longint span;
    $display("segments: read-ahead of two-beat segments after a stream reset");
    closed = 199;
    while (model.queues[closed].state != QUEUE_CLOSED)
      closed++;
    repeat (64 + (112 - beats_accepted % 64) % 64) begin
      bytes_t junk;
      for (int i = 0; i < 32; i++)
        junk.push_back(rng.next() & 8'hFF);
      stream.plan(closed, junk);
    end
    settle();
    pulse_reset(0, 1, 0, 40.0);
    settle(20000, "the stream reset");
    for (int i = 0; i < 4; i++) begin
      open_queue(120 + i, 1, 1);
      install(c[i], 120 + i, 1 << 16, free_slot(i % 2), 28 + 32 * rng.range(0, 100));
      tail[i] = {};
      at[i] = 0;
    end
    wait_core(150);
    first = beats_accepted;
    for (int n = 0; n < 64; n++) begin
      int i;
      longint datal;
      bytes_t data;
      bytes_t pdu;
      i = n % 4;
      datal = (tail[i].size() == 0) ? 36 : 32;
      data = tail[i];
      pdu = c2h_pdu(rng, c[i].cid, at[i], int'(datal), 0, 0, 1, 1);
      append(data, pdu);
      at[i] += datal;
      stream.plan(120 + i, slice(data, 0, 64));
      tail[i] = slice(data, 64, data.size() - 64);
    end
    for (int i = 0; i < 4; i++) begin
      bytes_t pdu;
      pdu = c2h_pdu(rng, c[i].cid, at[i], 40, 1, 1, 1, 1);
      append(tail[i], pdu);
      stream.plan(120 + i, tail[i]);
    end
    settle();

    // second beats of segments 4 and 24
    span = written_span(first + 9, first + 49);
    $display("two-beat segments after a stream reset: %0d cycles for 20 segments", span);
    $display("FIGURE readahead_cycles_20_segments %0d", span);
    if (span > 3 * 20 + 4)
      fail($sformatf("two-beat segments after a stream reset took %0d cycles for 20, above 3 a segment", span));
  endtask

  // C2HData PDUs with data digests, each ending its data with a beat, so that its digest and the next PDU's header
  // share the next beat. The digest-only piece takes the flush of the data's last partial block with it, and the
  // header is a second piece: 6 cycles for 5 beats, within the 0.28 cycles a beat that line rate leaves.
  task automatic digest_end_phase(int qid);
    nrx_command c;
    bytes_t data;
    bytes_t pdu;
    longint at;
    longint rate;
    real tready_low;
    int count;
    int start;
    open_queue(qid, 0, 1);
    install(c, qid, 1 << 20, -1, 1 + 2 * rng.range(0, 2000));
    wait_core(150);
    data = c2h_pdu(rng, c.cid, 0, 104, 0, 0, 0, 1);
    at = 104;
    count = (LONG_RATE_FROM + RATE_BEATS + 400) * 32 / 160;
    for (int k = 0; k < count; k++) begin
      pdu = c2h_pdu(rng, c.cid, at, 132, k == count - 1, k == count - 1, 0, 1);
      append(data, pdu);
      at += 132;
    end
    stream.plan(qid, data);
    start = beats_accepted + LONG_RATE_FROM;
    measure(start, RATE_BEATS);
    rate_window(LONG_RATE_FROM, RATE_BEATS);
    while (beats_accepted < start + RATE_BEATS)
      @(posedge clk_core);
    rate_close("digest_end_ready", 0);
    rate = gbps();
    tready_low = tready_low_percent();
    if (window_gaps > 0)
      fail($sformatf("the stream source left %0d idle cycles in the window", window_gaps));
    window_gaps = 0;
    drain = 1;
    settle();
    drain = 0;
    $display("C2HData PDUs of 160 bytes whose digest shares a beat with the next header: %0d Gb/s", rate);
    $display("FIGURE digest_end_gbps %0d", rate);
    $display("FIGURE digest_end_tready_low_percent %0.1f", tready_low);
    if (rate < 200)
      fail($sformatf("PDUs whose digest shares a beat with the next header run at %0d Gb/s, below line rate", rate));
  endtask

  task automatic run_test();
    model.command_window_ps = longint'(64.0 * core_period * 1000.0);
    model.cycle_ps = longint'(core_period * 1000.0);
    case (test_name)
      "workload": run_workload(0, 12000);
      "line_rate_write_stalls": run_workload(1, 12000);
      "line_rate_short_c2hdata": run_short();
      "line_rate_queue_switch": run_queue_switch();
      "line_rate_two_commands": run_two_commands();
      "line_rate_many_commands": run_many_commands();
      "line_rate_relayed": run_relayed();
      "line_rate_isolated_stalls": run_isolated_stalls();
      "digests": run_digests();
      "queues": run_queues();
      "write_errors": run_write_errors();
      "commands": run_commands();
      "segments": run_segments();
      "registers": run_registers();
      "reset_alone": run_reset_alone();
      "reset_min": run_reset_min();
      "soak": run_soak();
      "line_rate_capsule_resp": run_capsule_resp();
      "plen_in_header": run_plen_in_header();
      "command_order": run_command_order();
      "sweep_commands": run_sweep_commands();
      "cut_pdu": run_cut_pdu();
      "record_hold": run_record_hold(0);
      "record_slow_sink": run_record_hold(1);
      "pair_error": run_pair_error();
      "bridge_reset": run_bridge_reset();
      "tready_reset": run_tready_reset();
      default: begin
        $display("unknown run %s", test_name);
        $display("BENCH FAIL unknown run");
        $finish;
      end
    endcase
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // back-to-back 24-byte CapsuleResp PDUs, then the shortest C2HData PDUs of one command
  //-------------------------------------------------------------------------------------------------------------------

  // Every CapsuleResp posts a HEADER record of four words, and the completion channel moves one word a cycle, so
  // the stream can go no faster than 24 bytes in four cycles whatever the parser takes.
  task automatic run_capsule_resp();
    nrx_source source;
    longint rate;
    longint bound;
    int qid;
    int start;
    watchdog_us = 200.0;
    start_dut();
    qid = 41;
    open_queue(qid, 0, 0);
    stream.full_beats = 1;
    stream.min_beats = 48;
    stream.max_beats = 48;
    stream.stock = 4096;
    b_delay_min = 10;
    b_delay_max = 40;
    wait_core(150);

    // CapsuleResp PDUs of commands that were never installed, so each gives a HEADER record alone
    source = new();
    for (int i = 0; i < 2000; i++)
      source.add(capsule_pdu(rng, 16'(rng.range(0, 65535)), 0));
    source.ready_ps = stamp();
    stream.add_source(qid, source);
    start = beats_accepted + 100;
    measure(start, 1200);
    while (beats_accepted < start + 1200)
      @(posedge clk_core);
    rate = gbps();
    bound = longint'(24.0 * 8.0 / (4.0 * core_period));
    $display("CapsuleResp of 24 bytes back to back: %0d Gb/s (completion channel bound %0d)", rate, bound);
    $display("FIGURE capsule_resp_24_gbps %0d", rate);
    $display("FIGURE capsule_resp_24_tready_low_percent %0.1f", tready_low_percent());
    if (window_gaps > 0)
      fail($sformatf("the stream source left %0d idle cycles in the window", window_gaps));
    if (rate * 100 < bound * 97)
      fail($sformatf("24-byte CapsuleResp PDUs run at %0d Gb/s, below the completion channel's %0d", rate, bound));
    drain = 1;
    settle(200000, "the CapsuleResp stream");
    drain = 0;

    // C2HData of 25 and 28 bytes, whose beats often hold two starts
    for (int size = 25; size <= 28; size += 3) begin
      real tready_low;
      short_phase(qid, size, 0, 1100, rate, tready_low);
      $display("short C2HData of %0d bytes: one command %0d Gb/s", size, rate);
      $display("FIGURE short_one_%0d_gbps %0d", size, rate);
      $display("FIGURE short_one_%0d_tready_low_percent %0.1f", size, tready_low);
    end
    finish();
  endtask

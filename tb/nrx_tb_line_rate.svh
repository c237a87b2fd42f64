// Stannite-NRX line-rate runs

  //-------------------------------------------------------------------------------------------------------------------
  // rate as the share of offered clk_mac cycles that took a beat
  //-------------------------------------------------------------------------------------------------------------------

  // Every window opens 12,800 beats into its stream. A shortfall of 0.5% fills the FIFO's 61 free entries only
  // after 12,200 beats, and s_axis_tready stays high until then.
  localparam int LONG_RATE_FROM = 12800;
  localparam int RATE_BEATS = 5600;

  int rate_beats = 0;
  int rate_from = -1;
  int rate_to = -1;
  int rate_offered = 0;
  int rate_taken = 0;
  int rate_idle = 0;
  real rate_last_gbps = 0.0;

  // Sample before the edge takes effect: tvalid moves DRIVE after the edge and tready is a flop of the design.
  always @(posedge clk_mac) begin
    if (rst_mac_n && rst_core_n && rate_from >= 0 && rate_beats >= rate_from && rate_beats < rate_to) begin
      if (s_axis_tvalid) begin
        rate_offered++;
        if (s_axis_tready)
          rate_taken++;
      end
      else
        rate_idle++;
    end
    if (s_axis_tvalid && s_axis_tready)
      rate_beats++;
  end

  // open a window of count beats, from beats after those taken so far
  task automatic rate_window(int from, int count);
    rate_offered = 0;
    rate_taken = 0;
    rate_idle = 0;
    rate_from = rate_beats + from;
    rate_to = rate_from + count;
  endtask

  // wait for the window to close, then give its rate
  task automatic rate_close(string name, bit judge = 1);
    while (rate_beats < rate_to)
      @(posedge clk_core);
    rate_from = -1;
    if (rate_offered == 0) begin
      fail($sformatf("%s: the rate window offered no beat", name));
      rate_last_gbps = 0.0;
      return;
    end

    // round down, so that a lost cycle never reads as 200.0
    rate_last_gbps = $floor(2000.0 * real'(rate_taken) / real'(rate_offered)) / 10.0;
    $display("%s: %0d of %0d offered clk_mac cycles took a beat, %0d idle", name, rate_taken, rate_offered, rate_idle);
    $display("FIGURE %s_gbps %0.1f", name, rate_last_gbps);
    if (rate_idle > 0)
      fail($sformatf("%s: the stream source left %0d idle cycles in the window", name, rate_idle));
    if (judge && rate_taken < rate_offered)
      fail($sformatf("%s: %0.1f Gb/s, below line rate", name, rate_last_gbps));
  endtask

  // comma-separated numbers of a plusarg, empty when it is not given
  function automatic void plusarg_list(string name, output int values[$]);
    string text;
    int at;
    values = {};
    if (!$value$plusargs({name, "=%s"}, text))
      return;
    at = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        values.push_back(text.substr(at, i - 1).atoi());
        at = i + 1;
      end
  endfunction

  // a plusarg's number, or the run's own value
  function automatic int plusarg_int(string name, int value);
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  // keep the values of a list that a plusarg names, or all of them
  function automatic void narrow(string name, inout int values[$]);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      values = {value};
  endfunction

  //-------------------------------------------------------------------------------------------------------------------
  // two and three-beat segments that switch queues
  //-------------------------------------------------------------------------------------------------------------------

  task automatic switch_stream(int queues[$], int segment_beats, int size, int slots[$], int offsets[$]);
    string name;
    nrx_command commands[$];
    bytes_t data[8];
    int datal;
    int pdus;
    int left;
    name = $sformatf("switch_%0d_queues_%0d_beats", queues.size(), segment_beats);
    if (size != 4000)
      name = $sformatf("%s_%0d_bytes", name, size);
    $display("%s: C2HData PDUs of %0d bytes in segments of %0d bytes taking turns among %0d queues", name, size,
             32 * segment_beats, queues.size());
    datal = size - 24;
    pdus = ((LONG_RATE_FROM + RATE_BEATS + 600) * 32 + size * queues.size() - 1) / (size * queues.size());

    // install one command a queue, then build its PDUs
    foreach (queues[i]) begin
      nrx_command command;
      bytes_t bytes;
      install(command, queues[i], longint'(pdus) * datal + 64, (i < slots.size()) ? slots[i] : -1,
              (i < offsets.size()) ? offsets[i] : -1);
      commands.push_back(command);
      for (int p = 0; p < pdus; p++) begin
        bytes_t pdu;
        pdu = c2h_pdu(rng, command.cid, longint'(p) * datal, datal, p == pdus - 1, p == pdus - 1, 0, 0);
        append(bytes, pdu);
      end
      data[i] = bytes;
    end
    $display("%s: slots %s, buffer offsets %s", name, slot_text(commands, 0), slot_text(commands, 1));
    wait_core(150);

    // plan the segments in turn
    rate_window(LONG_RATE_FROM, RATE_BEATS);
    left = queues.size();
    while (left > 0) begin
      left = 0;
      foreach (queues[i]) begin
        bytes_t segment;
        while (segment.size() < 32 * segment_beats && data[i].size() > 0)
          segment.push_back(data[i].pop_front());
        if (segment.size() > 0)
          stream.plan(queues[i], segment);
        if (data[i].size() > 0)
          left++;
      end
    end
    rate_close(name);
    drain = 1;
    settle(200000, name);
    drain = 0;
  endtask

  // +queues, +segment_beats and +pdu_bytes choose one case, and +slots and +offsets place the buffers
  task automatic run_queue_switch();
    int queues[$];
    int counts[$] = '{3, 4, 7};
    int beats[$] = '{2, 3};
    int slots[$];
    int offsets[$];
    int size;
    narrow("queues", counts);
    narrow("segment_beats", beats);
    size = plusarg_int("pdu_bytes", 4000);
    plusarg_list("slots", slots);
    plusarg_list("offsets", offsets);
    watchdog_us = 400.0;
    start_dut();
    stream.full_beats = 1;
    b_delay_min = 10;
    b_delay_max = 44;
    foreach (counts[c]) begin
      while (queues.size() < counts[c]) begin
        queues.push_back(10 + 17 * queues.size());
        open_queue(queues[queues.size() - 1], 0, 0);
      end
      wait_core(150);
      foreach (beats[b])
        switch_stream(queues, beats[b], size, slots, offsets);
    end
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // short C2HData PDUs of several commands taking turns on one queue
  //-------------------------------------------------------------------------------------------------------------------

  // Bank -1 takes any free slot, offset -1 any buffer offset. Slots given replace the banks.
  task automatic turns_stream(string name, int qid, int size, int banks[$], int offsets[$], int segment_beats,
                              int delay_min, int delay_max, int from, int slots[$] = {});
    nrx_command commands[$];
    longint datao[$];
    nrx_source source;
    int datal;
    int per_command;
    datal = size - 24;
    per_command = ((from + RATE_BEATS + 600) * 32 / size + banks.size() - 1) / banks.size();
    $display("%s: %0d commands, C2HData PDUs of %0d bytes in turn, segments of %0d beats, B after %0d to %0d cycles",
             name, banks.size(), size, segment_beats, delay_min, delay_max);
    b_delay_min = delay_min;
    b_delay_max = delay_max;
    stream.full_beats = 1;
    stream.min_beats = segment_beats;
    stream.max_beats = segment_beats;
    stream.stock = 4096;

    // install the commands, then build their PDUs in command order
    foreach (banks[k]) begin
      nrx_command command;
      install(command, qid, longint'(per_command) * datal + 64, (k < slots.size()) ? slots[k] : free_slot(banks[k]),
              (k < offsets.size()) ? offsets[k] : -1);
      commands.push_back(command);
      datao.push_back(0);
    end
    $display("%s: slots %s, buffer offsets %s", name, slot_text(commands, 0), slot_text(commands, 1));
    source = new();
    for (int i = 0; i < per_command * banks.size(); i++) begin
      int k;
      bit last;
      k = i % banks.size();
      last = i >= (per_command - 1) * banks.size();
      source.add(c2h_pdu(rng, commands[k].cid, datao[k], datal, last, last, 0, 0));
      datao[k] += datal;
    end
    source.ready_ps = stamp() + longint'(core_ns(150) * 1000.0);

    rate_window(from, RATE_BEATS);
    stream.add_source(qid, source);
    rate_close(name);
    drain = 1;
    settle(200000, name);
    drain = 0;
  endtask

  // slots or buffer offsets of the commands, as plusargs take them
  function automatic string slot_text(nrx_command commands[$], bit offsets);
    string text;
    text = "";
    foreach (commands[k]) begin
      if (k > 0)
        text = {text, ","};
      text = {text, $sformatf("%0d", offsets ? int'(commands[k].base % 32) : commands[k].slot)};
    end
    return text;
  endfunction

  // one bank for every command, or the two banks in turn
  function automatic void bank_list(int count, bit both, output int banks[$], output int offsets[$]);
    int bank;
    bank = rng.range(0, 1);
    banks = {};
    offsets = {};
    for (int k = 0; k < count; k++) begin
      banks.push_back(both ? (bank + k) % 2 : bank);
      offsets.push_back(-1);
    end
  endfunction

  // Two commands on one bank, buffers 5 and 21 bytes into a block by default. +offsets and +slots place the
  // buffers, and +pdu_bytes, +segment_beats, +b_delay_min or +b_delay_max choose one case.
  task automatic run_two_commands();
    int qid;
    int bank;
    int banks[$];
    int offsets[$];
    int slots[$];
    int size;
    int segment_beats;
    int delay_min;
    int delay_max;
    string name;
    watchdog_us = 400.0;
    start_dut();
    qid = 33;
    open_queue(qid, 0, 0);
    wait_core(150);
    bank = rng.range(0, 1);
    banks = {bank, bank};
    plusarg_list("offsets", offsets);
    if (offsets.size() == 0)
      offsets = {5, 21};
    plusarg_list("slots", slots);
    name = "two_commands";
    if (offsets[0] != 5 || offsets[1] != 21)
      name = $sformatf("two_commands_offsets_%0d_%0d", offsets[0], offsets[1]);

    if ($test$plusargs("pdu_bytes") || $test$plusargs("segment_beats") || $test$plusargs("b_delay_min") ||
        $test$plusargs("b_delay_max")) begin
      size = plusarg_int("pdu_bytes", 32);
      segment_beats = plusarg_int("segment_beats", 48);
      delay_min = plusarg_int("b_delay_min", 10);
      delay_max = plusarg_int("b_delay_max", 44);
      turns_stream($sformatf("%0s_%0d_segments_%0d_b%0d_%0d", name, size, segment_beats, delay_min, delay_max), qid,
                   size, banks, offsets, segment_beats, delay_min, delay_max, LONG_RATE_FROM, slots);
    end
    else begin
      turns_stream({name, "_32"}, qid, 32, banks, offsets, 48, 10, 44, LONG_RATE_FROM, slots);
      turns_stream({name, "_40"}, qid, 40, banks, offsets, 48, 10, 44, LONG_RATE_FROM, slots);
      turns_stream({name, "_32_b44"}, qid, 32, banks, offsets, 48, 44, 44, LONG_RATE_FROM, slots);
      turns_stream({name, "_32_own_segments"}, qid, 32, banks, offsets, 1, 10, 10, LONG_RATE_FROM, slots);
    end
    finish();
  endtask

  // Three and four commands on one bank, four and eight on both. +commands, +banks (one or both) and +pdu_bytes
  // choose the cases, and +slots and +offsets place the buffers.
  task automatic run_many_commands();
    int qid;
    int counts[$] = '{3, 4, 4, 8};
    bit boths[$] = '{0, 0, 1, 1};
    int sizes[$] = '{32, 40, 48};
    int slots[$];
    int offsets_given[$];
    int count;
    string banks_text;
    narrow("pdu_bytes", sizes);
    plusarg_list("slots", slots);
    plusarg_list("offsets", offsets_given);
    if ($value$plusargs("commands=%d", count)) begin
      if ($value$plusargs("banks=%s", banks_text)) begin
        counts = {count};
        boths = {banks_text == "both"};
      end
      else
        for (int pass = counts.size() - 1; pass >= 0; pass--)
          if (counts[pass] != count) begin
            counts.delete(pass);
            boths.delete(pass);
          end
    end
    else if ($value$plusargs("banks=%s", banks_text))
      for (int pass = counts.size() - 1; pass >= 0; pass--)
        if (boths[pass] != (banks_text == "both")) begin
          counts.delete(pass);
          boths.delete(pass);
        end
    watchdog_us = 600.0;
    start_dut();
    qid = 35;
    open_queue(qid, 0, 0);
    wait_core(150);
    foreach (counts[pass])
      foreach (sizes[s]) begin
        int banks[$];
        int offsets[$];
        bank_list(counts[pass], boths[pass], banks, offsets);
        if (offsets_given.size() > 0)
          offsets = offsets_given;
        turns_stream($sformatf("commands_%0d_%0s_%0d", counts[pass], boths[pass] ? "both_banks" : "one_bank", sizes[s]),
                     qid, sizes[s], banks, offsets, 48, 10, 44, LONG_RATE_FROM, slots);
      end
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // relayed PDUs, one a segment
  //-------------------------------------------------------------------------------------------------------------------

  // Every relayed PDU posts a HEADER record of four words, one a cycle on the completion channel.
  // +pdu_bytes chooses one size
  task automatic run_relayed();
    int sizes[$] = '{32, 64, 68, 96};
    int qid;
    narrow("pdu_bytes", sizes);
    watchdog_us = 400.0;
    start_dut();
    qid = 37;
    open_queue(qid, 0, 0);
    stream.full_beats = 0;
    b_delay_min = 10;
    b_delay_max = 44;
    wait_core(150);
    foreach (sizes[i]) begin
      int size;
      int beats;
      string name;
      size = sizes[i];
      beats = (size + 31) / 32;
      name = $sformatf("relayed_%0d", size);
      $display("%s: R2T PDUs of %0d bytes, one a segment of %0d beats; four completion cycles a PDU allow %0.1f Gb/s",
               name, size, beats, (beats * 1.0 / 4.0 >= 0.78125) ? 200.0 : 200.0 * beats / (4.0 * 0.78125));
      rate_window(LONG_RATE_FROM, RATE_BEATS);
      for (int p = 0; p < (LONG_RATE_FROM + RATE_BEATS + 400) / beats; p++)
        stream.plan(qid, other_pdu(rng, 8'h09, 24, size - 24, 0));
      rate_close(name);
      drain = 1;
      settle(200000, name);
      drain = 0;
    end
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // isolated AW and W stalls at the sustained workload
  //-------------------------------------------------------------------------------------------------------------------

  bit stall_on = 0;
  int stall_low_during = 0;
  int stall_low_after = 0;
  int stall_run_after = 0;
  int stall_longest_after = 0;

  always @(posedge clk_mac)
    if (rst_core_n && rst_mac_n) begin
      if (!m_axi_awready || !m_axi_wready) begin
        if (!stall_on) begin
          stall_low_during = 0;
          stall_low_after = 0;
          stall_run_after = 0;
          stall_longest_after = 0;
        end
        stall_on = 1;
        if (!s_axis_tready)
          stall_low_during++;
      end
      else begin
        stall_on = 0;
        if (!s_axis_tready) begin
          stall_low_after++;
          stall_run_after++;
          if (stall_run_after > stall_longest_after)
            stall_longest_after = stall_run_after;
        end
        else
          stall_run_after = 0;
      end
    end

  // one stall at a time, each judged before the next one starts
  task automatic stall_series(int length, int count, output int held, output int worst_after,
                              output int worst_run);
    held = 0;
    worst_after = 0;
    worst_run = 0;
    for (int i = 0; i < count; i++) begin
      if (i % 2 == 0)
        aw_stall_left = length;
      else
        w_stall_left = length;
      wait_core(rng.range(1000, 1500));
      if (stall_low_during + stall_low_after > 0)
        held++;
      if (stall_low_after > worst_after)
        worst_after = stall_low_after;
      if (stall_longest_after > worst_run)
        worst_run = stall_longest_after;
    end
  endtask

  task automatic run_isolated_stalls();
    int short_length;
    int long_length;
    int after_limit;
    int count;
    int held;
    int worst_after;
    int worst_run;
    if (!$value$plusargs("stall_short=%d", short_length))
      short_length = 56;
    if (!$value$plusargs("stall_long=%d", long_length))
      long_length = 80;
    if (!$value$plusargs("stall_after_max=%d", after_limit))
      after_limit = 24;
    count = 96;
    watchdog_us = 600.0;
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
    while (beats_accepted < 400)
      @(posedge clk_core);

    // short stalls must leave s_axis_tready high
    $display("stalls: %0d isolated AW and W stalls of %0d cycles", count, short_length);
    stall_series(short_length, count, held, worst_after, worst_run);
    $display("stalls of %0d cycles: %0d of %0d held s_axis_tready low, at most %0d clk_mac cycles after the end",
             short_length, held, count, worst_after);
    $display("FIGURE stall_%0d_held %0d", short_length, held);
    $display("FIGURE stall_%0d_tready_low_after_max %0d", short_length, worst_after);
    if (held > 0)
      fail($sformatf("%0d stalls of %0d cycles held s_axis_tready low", held, short_length));

    // long stalls may hold it low for a bounded time after they end
    $display("stalls: %0d isolated AW and W stalls of %0d cycles", count, long_length);
    stall_series(long_length, count, held, worst_after, worst_run);
    $display("stalls of %0d cycles: %0d of %0d held s_axis_tready low, at most %0d clk_mac cycles after the end (longest unbroken %0d)",
             long_length, held, count, worst_after, worst_run);
    $display("FIGURE stall_%0d_held %0d", long_length, held);
    $display("FIGURE stall_%0d_tready_low_after_max %0d", long_length, worst_after);
    if (worst_after > after_limit)
      fail($sformatf("a stall of %0d cycles held s_axis_tready low for %0d clk_mac cycles after its end, above %0d",
                     long_length, worst_after, after_limit));
    traffic_stop = 1;
    drain = 1;
    settle(200000, "the drain");
    finish();
  endtask

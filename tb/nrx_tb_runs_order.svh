// Stannite-NRX queue command order and cut PDU runs

  //-------------------------------------------------------------------------------------------------------------------
  // port logs
  //-------------------------------------------------------------------------------------------------------------------

  // log segment starts and ends by queue
  longint mac_rise_ps = 0;
  longint segment_start_ps[256];
  longint segment_end_ps[256];
  int segments_started[256];
  int segments_ended[256];

  always @(posedge clk_mac) begin
    mac_rise_ps = mac_ps;
    if (s_axis_tvalid && s_axis_tready) begin
      if (s_axis_tuser[8]) begin
        segment_start_ps[s_axis_tuser[7:0]] = mac_ps;
        segments_started[s_axis_tuser[7:0]]++;
      end
      if (s_axis_tlast) begin
        segment_end_ps[s_axis_tuser[7:0]] = mac_ps;
        segments_ended[s_axis_tuser[7:0]]++;
      end
    end
  end

  // log records and accepted commands
  bit [63:0] seen_records[$];
  longint seen_record_ps[$];
  int record_words_left = 0;
  bit [127:0] taken_words[$];
  longint taken_ps[$];

  always @(posedge clk_core) begin
    if (rst_core_n && cpl_valid && cpl_ready) begin
      if (record_words_left > 0)
        record_words_left--;
      else begin
        seen_records.push_back(cpl_data);
        seen_record_ps.push_back(core_ps);
        record_words_left = (cpl_data[2:0] == KIND_HEADER) ? 3 : 0;
      end
    end
    if (cmd_valid && cmd_ready) begin
      taken_words.push_back(cmd_data);
      taken_ps.push_back(core_ps);
    end
  end

  function automatic int records_of(int from, int kind, int qid, int cid = -1, int reason = -1, int tag = -1);
    int count;
    bit [63:0] word;
    count = 0;
    for (int i = from; i < seen_records.size(); i++) begin
      word = seen_records[i];
      if (word[2:0] == kind && word[11:4] == qid && (cid < 0 || word[27:12] == cid) &&
          (reason < 0 || word[35:28] == reason) && (tag < 0 || word[27:24] == tag))
        count++;
    end
    return count;
  endfunction

  function automatic int stop_reason(int from, int qid);
    for (int i = from; i < seen_records.size(); i++)
      if (seen_records[i][2:0] == KIND_STOPPED && seen_records[i][11:4] == qid)
        return seen_records[i][35:28];
    return -1;
  endfunction

  function automatic longint accepted_at(bit [127:0] word);
    for (int i = taken_words.size() - 1; i >= 0; i--)
      if (taken_words[i] == word)
        return taken_ps[i];
    return -1;
  endfunction

  // count clk_core edges between two times
  function automatic int edges_between(longint from_ps, longint to_ps);
    return int'((to_ps - from_ps + model.cycle_ps - 1) / model.cycle_ps) - 1;
  endfunction

  // Bytes written into one command's window that are not that command's own bytes: past the bytes of its PDU
  // that entered the stream, or with other data.
  longint guard_base = -1;
  int guard_window = 0;
  int guard_known = 0;
  bytes_t guard_data;
  int guard_bytes = 0;
  longint guard_first = -1;
  longint guard_address[$];
  logic [255:0] guard_wdata[$];
  bit [31:0] guard_strobe[$];

  function automatic void guard_write(longint address, logic [255:0] data, bit [31:0] strobe);
    longint byte_address;
    longint offset;
    if (guard_base < 0)
      return;
    for (int i = 0; i < 32; i++)
      if (strobe[i]) begin
        byte_address = {address[63:5], 5'(i)};
        offset = byte_address - guard_base;
        if (((byte_address - HOST_BASE) >>> WINDOW_SHIFT) == guard_window &&
            (offset < 0 || offset >= guard_known || data[8 * i +: 8] !== guard_data[offset])) begin
          guard_bytes++;
          if (guard_first < 0)
            guard_first = offset;
        end
      end
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      guard_address = {};
      guard_wdata = {};
      guard_strobe = {};
    end
    else begin
      if (m_axi_awvalid && m_axi_awready)
        guard_address.push_back(m_axi_awaddr);
      if (m_axi_wvalid && m_axi_wready) begin
        guard_wdata.push_back(m_axi_wdata);
        guard_strobe.push_back(m_axi_wstrb);
      end
      while (guard_address.size() > 0 && guard_wdata.size() > 0)
        guard_write(guard_address.pop_front(), guard_wdata.pop_front(), guard_strobe.pop_front());
    end
  end

  //-------------------------------------------------------------------------------------------------------------------
  // shared steps
  //-------------------------------------------------------------------------------------------------------------------

  int phases_run = 0;
  int phases_missed = 0;
  int phase_errors = 0;

  // Print every broken rule, since the model's own mismatches can use up the 40 that fail() prints.
  function automatic void fail_always(string text);
    errors++;
    $display("[%0.3f ns] MISMATCH %s", sim_ps / 1000.0, text);
  endfunction

  task automatic phase_begin();
    phases_run++;
    phase_errors = errors;
  endtask

  task automatic phase_end();
    if (errors != phase_errors) begin
      phases_missed++;
      $display("%s: phase %0d failed", test_name, phases_run);
    end
  endtask

  // A phase that misses records would leave them due for the next one, so they are dropped once reported.
  task automatic phase_settle(string what);
    settle(6000, what);
    if (model.pending() > 0)
      model.expected = {};
  endtask

  // post a command without waiting for it
  function automatic int post_cmd(bit [127:0] word);
    cmd_queue.push_back(word);
    return cmd_posted++;
  endfunction

  task automatic wait_taken(int serial);
    while (cmd_finished <= serial)
      @(posedge clk_core);
  endtask

  task automatic wait_segment_sent();
    while (!stream.idle() || s_axis_tvalid)
      @(posedge clk_core);
  endtask

  // Relayed PDUs without data whose CID field (header bytes 8 to 9) carries a tag in bits 15:12, so that each
  // HEADER record tells which segment it came from.
  function automatic bytes_t tagged_pdus(bit [3:0] tag, int count, bit hd);
    bytes_t data;
    bytes_t pdu;
    bit [31:0] crc;
    for (int i = 0; i < count; i++) begin
      pdu = other_pdu(rng, 8'h09, 24, 0, 0);
      pdu[1] = {7'h0, hd};
      put_le(pdu, 4, 4, hd ? 28 : 24);
      put_le(pdu, 8, 2, {tag, 12'(rng.range(0, 4095))});
      if (hd) begin
        crc = crc32c(pdu, 0, 24);
        for (int k = 0; k < 4; k++)
          pdu.push_back(crc[8 * k +: 8]);
      end
      append(data, pdu);
    end
    return data;
  endfunction

  // build a segment of relayed PDUs
  function automatic bytes_t relayed_segment(int length);
    bytes_t data;
    bytes_t pdu;
    int count;
    int spare;
    int extra;
    count = rng.range(1, 3);
    if (count > length / 24)
      count = length / 24;
    spare = length - 24 * count;
    for (int i = 0; i < count; i++) begin
      extra = (i == count - 1) ? spare : rng.range(0, spare);
      spare -= extra;
      pdu = other_pdu(rng, 8'h09, 24, extra, 0);
      append(data, pdu);
    end
    return data;
  endfunction

  // Have a command accepted at the given clk_core edge after the last beat of the queue's next segment is taken,
  // counting the first edge after that beat as 0. For edge 0 the command must be pushed before that beat is
  // taken, so the beat is foreseen from the port while it waits there with s_axis_tready high.
  task automatic command_after_segment(int qid, int cycles, bit [127:0] word, output longint accept_ps,
                                       output int delay);
    int ended;
    int serial;
    longint beat_ps;
    ended = segments_ended[qid];
    forever begin
      @(posedge clk_core);
      beat_ps = -1;
      if (segments_ended[qid] > ended)
        beat_ps = segment_end_ps[qid];
      else if (s_axis_tvalid && s_axis_tready && s_axis_tlast && s_axis_tuser[7:0] == qid)
        beat_ps = mac_rise_ps + longint'(2.0 * MAC_HALF * 1000.0);
      if (beat_ps >= 0 && edges_between(beat_ps, core_ps + model.cycle_ps) >= cycles)
        break;
    end
    serial = post_cmd(word);
    wait_taken(serial);
    accept_ps = accepted_at(word);
    delay = edges_between(segment_end_ps[qid], accept_ps);
  endtask

  function automatic string command_name(bit [127:0] word);
    if (word[3:0] == OP_OPEN)
      return $sformatf("OPEN %0d (HDGST %0d, DDGST %0d)", word[11:4], word[28], word[29]);
    return $sformatf("CLOSE %0d", word[11:4]);
  endfunction

  //-------------------------------------------------------------------------------------------------------------------
  // queue commands against the stream
  //-------------------------------------------------------------------------------------------------------------------

  // A segment of the queue ends, and CLOSE, or OPEN with the other header digest setting, is accepted shortly
  // after, with or without a backlog of another queue in front. The segment must be parsed with the old state, and
  // a segment that starts 120 cycles after the acceptance with the new one.
  task automatic order_old_segment(bit reopen, bit backlog);
    int other;
    int qid;
    bit hd_old;
    bit hd_new;
    bit [127:0] word;
    int old_count;
    int new_count;
    int wanted;
    int delay;
    int from;
    int seen_old;
    int seen_new;
    int stops;
    longint old_start_ps;
    longint accept_ps;
    string what;
    other = 20;
    qid = 21;
    phase_begin();
    hd_old = rng.chance(50);
    hd_new = !hd_old;
    word = reopen ? cmd_word(OP_OPEN, qid, 0, hd_new, rng.chance(50)) : cmd_word(OP_CLOSE, qid, 0);
    open_queue(other, 0, 0);
    open_queue(qid, hd_old, rng.chance(50));
    wait_core(150);
    from = seen_records.size();

    // queue a backlog on the other queue
    if (backlog)
      for (int i = 0; i < 30; i++)
        stream.plan(other, relayed_segment(rng.range(64, 200)));

    // send the old segment and the command
    old_count = rng.range(1, 3);
    stream.plan(qid, tagged_pdus(4'hA, old_count, hd_old));
    wanted = backlog ? rng.range(16, 20) : rng.range(0, 2);
    command_after_segment(qid, wanted, word, accept_ps, delay);
    old_start_ps = segment_start_ps[qid];
    what = $sformatf("%s, accepted %0d cycles after the last beat of the queue's segment", command_name(word), delay);
    if (backlog)
      what = {what, " behind 30 segments of another queue"};
    $display("command_order: %s", what);
    if (old_start_ps >= accept_ps)
      fail_always($sformatf("command_order: the old segment of queue %0d started after the command", qid));

    // send a segment after the window
    stream.not_before[qid] = accept_ps + 120 * model.cycle_ps;
    new_count = rng.range(1, 3);
    stream.plan(qid, tagged_pdus(4'hB, new_count, reopen ? hd_new : hd_old));
    phase_settle(what);
    if (segment_start_ps[qid] < accept_ps + 64 * model.cycle_ps)
      fail_always($sformatf("command_order: the new segment of queue %0d started inside the 64-cycle window", qid));

    // judge both segments
    seen_old = records_of(from, KIND_HEADER, qid, -1, -1, 4'hA);
    seen_new = records_of(from, KIND_HEADER, qid, -1, -1, 4'hB);
    stops = records_of(from, KIND_STOPPED, qid);
    $display("command_order:   old segment %0d of %0d HEADER records, new segment %0d of %0d, %0d STOPPED", seen_old,
             old_count, seen_new, reopen ? new_count : 0, stops);
    if (seen_old != old_count)
      fail_always($sformatf("Queues: %0d of %0d HEADER records of queue %0d's segment that started before the %s; every beat of that segment must see the old state",
                     seen_old, old_count, qid, what));
    if (seen_new != (reopen ? new_count : 0))
      fail_always($sformatf("Queues: %0d HEADER records of queue %0d's segment that started 120 cycles after the %s, expected %0d under the new state",
                     seen_new, qid, command_name(word), reopen ? new_count : 0));
    if (stops != 0)
      fail_always($sformatf("Queues: queue %0d stopped (reason %0d) after the %s; its old segment was checked under the new state",
                     qid, stop_reason(from, qid), what));
    phase_end();
  endtask

  // Two queue commands, the second 0 to 8 cycles after the first, while another queue carries a backlog of 40
  // one-PDU segments of 68 bytes. Each queue that a command names gets a segment 70 cycles after the last
  // acceptance, behind the backlog, which must see the new state. The pairs are CLOSE A and OPEN A, CLOSE A and
  // CLOSE B, OPEN A and OPEN B, OPEN A and CLOSE A.
  task automatic order_new_segment(int pair, bit idle_start);
    int carrier;
    int first_qid;
    int second_qid;
    bit hd_old;
    bit hd_new;
    bit [127:0] first_word;
    bit [127:0] second_word;
    bit first_open;
    bit second_open;
    int serial;
    int into;
    int gap;
    int from;
    int started;
    int backlog_left;
    int seen_first;
    int seen_second;
    int stops;
    longint first_ps;
    longint last_ps;
    string what;
    carrier = 30;
    first_qid = 31;
    second_qid = (pair == 1 || pair == 2) ? 32 : 31;
    phase_begin();
    hd_old = rng.chance(50);
    hd_new = rng.chance(50);

    // set the states and the commands
    open_queue(carrier, 0, 0);
    case (pair)
      0: begin
        // Reopen with the other header digest setting, so that a segment parsed under the old state stops the queue.
        open_queue(first_qid, hd_old, 0);
        first_word = cmd_word(OP_CLOSE, first_qid, 0);
        second_word = cmd_word(OP_OPEN, first_qid, 0, !hd_old, rng.chance(50));
        first_open = 1;
        second_open = 1;
      end
      1: begin
        open_queue(first_qid, hd_old, 0);
        open_queue(second_qid, hd_old, 0);
        first_word = cmd_word(OP_CLOSE, first_qid, 0);
        second_word = cmd_word(OP_CLOSE, second_qid, 0);
        first_open = 0;
        second_open = 0;
      end
      2: begin
        close_queue(first_qid);
        close_queue(second_qid);
        first_word = cmd_word(OP_OPEN, first_qid, 0, hd_new, 0);
        second_word = cmd_word(OP_OPEN, second_qid, 0, hd_new, rng.chance(50));
        first_open = 1;
        second_open = 1;
      end
      default: begin
        open_queue(first_qid, hd_old, 0);
        first_word = cmd_word(OP_OPEN, first_qid, 0, !hd_old, 0);
        second_word = cmd_word(OP_CLOSE, first_qid, 0);
        first_open = 0;
        second_open = 0;
      end
    endcase
    wait_core(150);
    from = seen_records.size();
    started = segments_started[carrier];

    // send the commands
    if (idle_start) begin
      serial = post_cmd(first_word);
      wait_taken(serial);
    end
    for (int i = 0; i < 40; i++)
      stream.plan(carrier, other_pdu(rng, 8'h09, 24, 44, 0));
    into = 0;
    if (!idle_start) begin
      while (segments_started[carrier] == started)
        @(posedge clk_core);
      into = rng.range(2, 20);
      wait_core(into);
      serial = post_cmd(first_word);
      wait_taken(serial);
    end
    first_ps = accepted_at(first_word);
    wait_core(rng.range(0, 7));
    serial = post_cmd(second_word);
    wait_taken(serial);
    last_ps = accepted_at(second_word);
    gap = edges_between(first_ps, last_ps) + 1;
    backlog_left = started + 40 - segments_ended[carrier];
    what = $sformatf("%s then %s %0d cycles later", command_name(first_word), command_name(second_word), gap);
    if (idle_start)
      what = {what, ", the first while the stream was idle"};
    else
      what = {what, $sformatf(", %0d cycles into a backlog of queue %0d", into, carrier)};
    $display("command_order: %s (%0d backlog segments still to be taken)", what, backlog_left);
    if (backlog_left <= 0)
      fail_always("command_order: the backlog ended before the second command");

    // send the segments under test
    wait_core(70);
    stream.plan(first_qid, tagged_pdus(4'hC, 1, first_open ? queue_hd_after(first_qid, first_word, second_word) : hd_old));
    if (second_qid != first_qid)
      stream.plan(second_qid, tagged_pdus(4'hD, 1, second_open ? queue_hd_after(second_qid, first_word, second_word) : hd_old));
    phase_settle(what);
    if (segment_start_ps[first_qid] < last_ps + 64 * model.cycle_ps ||
        segment_start_ps[second_qid] < last_ps + 64 * model.cycle_ps)
      fail_always("command_order: a segment under test started inside the 64-cycle window");

    // judge the new state
    seen_first = records_of(from, KIND_HEADER, first_qid, -1, -1, 4'hC);
    seen_second = (second_qid != first_qid) ? records_of(from, KIND_HEADER, second_qid, -1, -1, 4'hD) : 0;
    stops = records_of(from, KIND_STOPPED, first_qid) + ((second_qid != first_qid) ? records_of(from, KIND_STOPPED, second_qid) : 0);
    $display("command_order:   queue %0d %0d HEADER records of %0d, queue %0d %0d of %0d, %0d STOPPED", first_qid,
             seen_first, first_open, second_qid, seen_second, (second_qid != first_qid) ? second_open : 0, stops);
    if (seen_first != first_open)
      fail_always($sformatf("Queues: queue %0d's segment that started 70 cycles after %s gave %0d HEADER records, expected %0d under the new state",
                     first_qid, what, seen_first, first_open));
    if (second_qid != first_qid && seen_second != second_open)
      fail_always($sformatf("Queues: queue %0d's segment that started 70 cycles after %s gave %0d HEADER records, expected %0d under the new state",
                     second_qid, what, seen_second, second_open));
    if (stops != 0)
      fail_always($sformatf("Queues: a queue stopped after %s; its new segment was checked under an old state", what));
    phase_end();
  endtask

  // find the header digest setting after two commands
  function automatic bit queue_hd_after(int qid, bit [127:0] first_word, bit [127:0] second_word);
    if (second_word[11:4] == qid && second_word[3:0] == OP_OPEN)
      return second_word[28];
    return first_word[28];
  endfunction

  // A single OPEN held up by write stalls: the carrier queue sends one C2HData segment of 1,536 bytes in one to three
  // PDUs, AWREADY and WREADY fall 2 to 30 cycles into it, the OPEN is accepted 10 cycles later, the opened queue's
  // segment is pushed 70 cycles after that and the slave is released 20 to 200 cycles later.
  task automatic order_stalled_open();
    int carrier;
    int pdus;
    int qid;
    int started;
    int into;
    int release_after;
    int from;
    int seen;
    int stops;
    bit hd;
    bit [127:0] word;
    longint accept_ps;
    longint release_ps;
    longint record_ps;
    nrx_command command;
    string what;
    carrier = 30;
    qid = 31;
    record_ps = -1;
    phase_begin();
    hd = rng.chance(50);
    word = cmd_word(OP_OPEN, qid, 0, hd, rng.chance(50));
    open_queue(carrier, 0, 0);
    close_queue(qid);
    install(command, carrier, 4096);
    wait_core(150);
    from = seen_records.size();

    // start the carrier's segment and the stall
    started = segments_started[carrier];
    pdus = rng.range(1, 3);
    stream.plan(carrier, c2h_run(command, 0, pdus, 1536 / pdus - 24, 1));
    while (segments_started[carrier] == started)
      @(posedge clk_core);
    into = rng.range(2, 30);
    wait_core(into);
    aw_stall_left = 1000000;
    w_stall_left = 1000000;

    // open, send and release
    wait_core(10);
    send_cmd(word);
    accept_ps = accepted_at(word);
    wait_core(70);
    stream.plan(qid, tagged_pdus(4'hC, 1, hd));
    release_after = rng.range(20, 200);
    wait_core(release_after);
    aw_stall_left = 0;
    w_stall_left = 0;
    release_ps = core_ps;
    what = $sformatf("%s accepted 10 cycles into a write stall that began %0d cycles into a 1,536-byte segment of %0d PDUs on queue %0d, released %0d cycles after the opened queue's segment was pushed",
                     command_name(word), into, pdus, carrier, release_after);
    $display("command_order: %s", what);
    phase_settle(what);
    if (segment_start_ps[qid] < accept_ps + 64 * model.cycle_ps)
      fail_always("command_order: the opened queue's segment started inside the 64-cycle window");

    // report times from the OPEN
    for (int i = from; i < seen_records.size(); i++)
      if (seen_records[i][2:0] == KIND_HEADER && seen_records[i][11:4] == qid)
        record_ps = seen_record_ps[i];
    $display("command_order:   from the OPEN: carrier's last beat %0d cycles, release %0d, opened queue's segment %0d, its record %0d",
             (segment_end_ps[carrier] - accept_ps) / model.cycle_ps, (release_ps - accept_ps) / model.cycle_ps,
             (segment_start_ps[qid] - accept_ps) / model.cycle_ps,
             (record_ps < 0) ? -1 : (record_ps - accept_ps) / model.cycle_ps);

    // judge the new state
    seen = records_of(from, KIND_HEADER, qid, -1, -1, 4'hC);
    stops = records_of(from, KIND_STOPPED, qid);
    $display("command_order:   queue %0d %0d HEADER records of 1, %0d STOPPED", qid, seen, stops);
    if (seen != 1 || stops != 0)
      fail_always($sformatf("Queues: queue %0d's segment that started 70 cycles after the %s gave %0d HEADER records and %0d STOPPED, expected 1 and 0 under the new state",
                     qid, what, seen, stops));
    phase_end();
  endtask

  task automatic run_command_order();
    watchdog_us = 600.0;
    start_dut();

    // run commands just after a segment
    for (int round = 0; round < 3; round++) begin
      order_old_segment(0, 1);
      order_old_segment(1, 1);
      order_old_segment(0, 0);
      order_old_segment(1, 0);
    end

    // run commands during a backlog or stall
    for (int round = 0; round < 2; round++)
      for (int pair = 0; pair < 4; pair++)
        order_new_segment(pair, 0);
    for (int pair = 0; pair < 4; pair++)
      order_new_segment(pair, 1);
    for (int round = 0; round < 6; round++)
      order_stalled_open();
    $display("command_order: %0d of %0d phases broke the Queues rule or its checks", phases_missed, phases_run);
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // C2HData PDU cut by a segment end
  //-------------------------------------------------------------------------------------------------------------------

  localparam int ENDING_RESET = 0;
  localparam int ENDING_CLOSE = 1;
  localparam int ENDING_NONE = 2;

  function automatic string ending_name(int ending);
    case (ending)
      ENDING_RESET: return "rst_mac_n";
      ENDING_CLOSE: return "CLOSE";
      default: return "nothing";
    endcase
  endfunction

  // Send the first 60 to 200 bytes of a new command's PDU as a segment of their own, end the queue's stream as
  // asked and open the queue again.
  task automatic cut_pdu_start(int qid, int ending, bit final_pdu, output nrx_command command, output bytes_t pdu,
                               output int cut);
    open_queue(qid, 0, 0);
    wait_core(150);
    install(command, qid, 500);
    wait_core(100);
    pdu = c2h_pdu(rng, command.cid, 0, 300, final_pdu, final_pdu, 0, 0);
    cut = rng.range(60, 200);
    stream.plan(qid, slice(pdu, 0, cut));

    // guard the command's buffer
    guard_base = command.base;
    guard_window = command.window;
    guard_known = cut - 24;
    guard_data = slice(pdu, 24, 300);
    guard_bytes = 0;
    guard_first = -1;

    // end the stream once the bytes are placed
    wait_segment_sent();
    wait_core(rng.range(40, 80));
    case (ending)
      ENDING_RESET: begin
        pulse_reset(0, 1, 0, 40.0);
        wait_core(4);
      end
      ENDING_CLOSE:
        send_cmd(cmd_word(OP_CLOSE, qid, 0));
      default: begin
      end
    endcase
    send_cmd(cmd_word(OP_OPEN, qid, 0));
    wait_core(70);
  endtask

  // A PDU of another CID for the cut PDU's slot, after the queue is reopened: DROPPED with reason 1, no write.
  task automatic cut_pdu_reopen(int ending, bit low_datao);
    int qid;
    int cut;
    int from;
    int dropped;
    int placed;
    longint datao;
    bit [15:0] other_cid;
    nrx_command command;
    bytes_t pdu;
    string what;
    qid = 50;
    phase_begin();
    cut_pdu_start(qid, ending, 0, command, pdu, cut);
    from = seen_records.size();
    other_cid = {command.cid[15:9] + 7'(rng.range(1, 127)), command.cid[8:0]};
    datao = low_datao ? rng.range(1, 40) : rng.range(400, 3000);
    what = $sformatf("PDU of cid 0x%04h (DATAO %0d, 60 bytes) on slot %0d, which holds cid 0x%04h whose PDU was cut after %0d bytes, then %s and OPEN",
                     other_cid, datao, command.slot, command.cid, cut, ending_name(ending));
    $display("cut_pdu: %s", what);
    stream.plan(qid, c2h_pdu(rng, other_cid, datao, 60, 0, 0, 0, 0));
    phase_settle(what);

    // judge the records and writes
    dropped = records_of(from, KIND_DROPPED, qid, other_cid, 1);
    placed = records_of(from, KIND_PLACED, qid, command.cid);
    $display("cut_pdu:   %0d DROPPED with reason 1, %0d PLACED of cid 0x%04h, %0d foreign bytes in its buffer", dropped,
             placed, command.cid, guard_bytes);
    if (dropped != 1)
      fail_always($sformatf("Placement: %0d DROPPED records with reason 1 for the %s, expected 1 since the full CID differs",
                     dropped, what));
    if (guard_bytes != 0)
      fail_always($sformatf("Placement: %0d bytes written into the buffer of cid 0x%04h (first at offset %0d) by the %s; a PDU whose CID differs from its slot's must not be written",
                     guard_bytes, command.cid, guard_first, what));
    if (placed != 0)
      fail_always($sformatf("Placement: PLACED for cid 0x%04h, whose only PDU was cut and forgotten, after the %s", command.cid,
                     what));

    // end the cut command
    send_cmd(cmd_word(OP_ABORT, qid, command.cid));
    send_cmd(cmd_word(OP_RELEASE, qid, command.cid));
    phase_settle("the abort of the cut command");
    guard_base = -1;
    phase_end();
  endtask

  // A final PDU cut by the stream reset, its command aborted after the queue is reopened: RETRY reason 4, and no
  // SLOT_FREE for it until its RELEASE, whatever PDU of the slot ends on the queue before.
  task automatic cut_pdu_abort();
    int qid;
    int cut;
    int from;
    int retries;
    int frees;
    int dropped;
    bit [15:0] other_cid;
    nrx_command command;
    bytes_t pdu;
    string what;
    qid = 50;
    phase_begin();
    cut_pdu_start(qid, ENDING_RESET, 1, command, pdu, cut);
    from = seen_records.size();
    other_cid = {command.cid[15:9] + 7'(rng.range(1, 127)), command.cid[8:0]};
    what = $sformatf("ABORT of cid 0x%04h, whose final PDU was cut after %0d bytes by rst_mac_n, after the queue was reopened",
                     command.cid, cut);
    $display("cut_pdu: %s", what);

    // abort, then end a PDU on the slot
    send_cmd(cmd_word(OP_ABORT, qid, command.cid));
    wait_core(100);
    stream.plan(qid, c2h_pdu(rng, other_cid, rng.range(0, 40), 60, 1, 1, 0, 0));
    phase_settle(what);
    retries = records_of(from, KIND_RETRY, qid, command.cid, 4);
    frees = records_of(from, KIND_SLOT_FREE, qid, command.cid);
    dropped = records_of(from, KIND_DROPPED, qid, other_cid, 1);
    $display("cut_pdu:   %0d RETRY with reason 4, %0d SLOT_FREE before the RELEASE, %0d DROPPED for cid 0x%04h", retries,
             frees, dropped, other_cid);
    if (retries != 1)
      fail_always($sformatf("Commands: %0d RETRY records with reason 4 for the %s, expected 1", retries, what));
    if (frees != 0)
      fail_always($sformatf("Placement: SLOT_FREE for cid 0x%04h without a RELEASE, after the %s and the end of a PDU of cid 0x%04h on its slot",
                     command.cid, what, other_cid));
    if (dropped != 1)
      fail_always($sformatf("Placement: %0d DROPPED records with reason 1 for cid 0x%04h on the slot of the aborted cid 0x%04h, expected 1",
                     dropped, other_cid, command.cid));

    // release the slot
    from = seen_records.size();
    send_cmd(cmd_word(OP_RELEASE, qid, command.cid));
    phase_settle("the release of the aborted command");
    frees = records_of(from, KIND_SLOT_FREE, qid, command.cid);
    if (frees != 1)
      fail_always($sformatf("Commands: %0d SLOT_FREE records for the RELEASE of the aborted cid 0x%04h, expected 1", frees,
                     command.cid));
    guard_base = -1;
    phase_end();
  endtask

  task automatic run_cut_pdu();
    watchdog_us = 600.0;
    start_dut();
    for (int round = 0; round < 2; round++)
      for (int ending = ENDING_RESET; ending <= ENDING_NONE; ending++)
        cut_pdu_reopen(ending, round == 1);
    for (int round = 0; round < 3; round++)
      cut_pdu_abort();
    $display("cut_pdu: %0d of %0d phases broke the Placement rules", phases_missed, phases_run);
    finish();
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // queue commands during the sweep after rst_mac_n
  //-------------------------------------------------------------------------------------------------------------------

  // A relayed R2T PDU without digests whose CID field carries a tag in bits 15:12, padded with dropped data to PLEN.
  function automatic bytes_t tagged_r2t(bit [3:0] tag, int plen);
    bytes_t pdu;
    pdu = other_pdu(rng, 8'h09, 24, plen - 24, 0);
    put_le(pdu, 8, 2, {tag, 12'(rng.range(0, 4095))});
    return pdu;
  endfunction

  function automatic longint record_time(int from, int kind, int qid);
    for (int i = from; i < seen_records.size(); i++)
      if (seen_records[i][2:0] == kind && seen_records[i][11:4] == qid)
        return seen_record_ps[i];
    return -1;
  endfunction

  function automatic int beats_of(int bytes);
    return (bytes + 31) / 32;
  endfunction

  // Pick a marker queue high in the sweep and a queue under test apart from it, leave the marker open and the
  // queue under test closed, and assert rst_mac_n. The marker's STOPPED record shows the sweep still running.
  task automatic sweep_start(output int marker, output int qid, output int from, output bit [31:0] dropped,
                             output longint reset_ps);
    marker = rng.range(200, 255);
    qid = rng.range(1, 190);
    close_queue(qid);
    open_queue(marker, 0, 0);
    queue_hd[qid] = 0;
    queue_dd[qid] = 0;
    wait_core(200);
    reg_read(12'h04C, dropped);
    from = seen_records.size();
    fork
      pulse_reset(0, 1, 0, 40.0);
    join_none
    reset_ps = core_ps;
    wait_core(1);
  endtask

  // Judge the queue's HEADER records by tag, its STOPPED records, BEATS_DROPPED against the model and the expected
  // rise, and that the command met the sweep.
  task automatic sweep_judge(string what, int from, int qid, int marker, longint command_ps, longint reset_ps,
                             bit [31:0] dropped, int dropped_beats, bit [3:0] old_tag, int old_want,
                             bit [3:0] new_tag, int new_want);
    int seen_old;
    int seen_new;
    int stops;
    longint marker_ps;
    bit [31:0] value;
    seen_old = records_of(from, KIND_HEADER, qid, -1, -1, old_tag);
    seen_new = records_of(from, KIND_HEADER, qid, -1, -1, new_tag);
    stops = records_of(from, KIND_STOPPED, qid);
    marker_ps = record_time(from, KIND_STOPPED, marker);
    reg_read(12'h04C, value);
    $display("sweep_commands:   old segment %0d of %0d HEADER records, new segment %0d of %0d, %0d STOPPED, BEATS_DROPPED +%0d of %0d",
             seen_old, old_want, seen_new, new_want, stops, value - dropped, dropped_beats);
    $display("sweep_commands:   STOPPED record of marker queue %0d %0d cycles after rst_mac_n", marker,
             (marker_ps < 0) ? -1 : (marker_ps - reset_ps) / model.cycle_ps);

    // the command must have met the sweep
    if (marker_ps < 0)
      fail_always($sformatf("sweep_commands: no STOPPED record of marker queue %0d after rst_mac_n", marker));
    else if (marker_ps <= command_ps)
      fail_always($sformatf("sweep_commands: the sweep had passed queue %0d before the command of %s", marker, what));

    // the old segment under the old state, the new one under the new state
    if (seen_old != old_want)
      fail_always($sformatf("Queues: %0d HEADER records of queue %0d's segment taken before the %s, expected %0d under the old state",
                            seen_old, qid, what, old_want));
    if (seen_new != new_want)
      fail_always($sformatf("Queues: %0d HEADER records of queue %0d's segment that started 64 cycles or more after the %s, expected %0d under the new state",
                            seen_new, qid, what, new_want));
    if (stops != 0)
      fail_always($sformatf("Queues: queue %0d stopped (reason %0d) after the %s", qid, stop_reason(from, qid), what));
    if (value != model.counters[EV_BEATS_DROPPED])
      fail_always($sformatf("Queues: BEATS_DROPPED reads %0d after the %s, the model counts %0d", value, what,
                            model.counters[EV_BEATS_DROPPED]));
    if (value - dropped != dropped_beats)
      fail_always($sformatf("Queues: BEATS_DROPPED rose by %0d after the %s, expected %0d", value - dropped, what,
                            dropped_beats));
  endtask

  // Case a: one two-beat segment of a closed queue is taken after the stream reset, then OPEN of that queue is
  // accepted a few cycles after its last beat, while the sweep runs. The segment must be dropped and a segment
  // starting 64 cycles or more after the OPEN parsed.
  task automatic sweep_open_after_segment();
    int marker;
    int qid;
    int from;
    int plen;
    int wanted;
    int delay;
    int spacing;
    bit [31:0] dropped;
    bit [127:0] word;
    longint reset_ps;
    longint old_start_ps;
    longint accept_ps;
    string what;
    phase_begin();
    sweep_start(marker, qid, from, dropped, reset_ps);
    word = cmd_word(OP_OPEN, qid, 0, 0, 0);

    // send the old segment once the FIFO has left reset
    wait_core(8);
    plen = rng.range(33, 64);
    stream.plan(qid, tagged_r2t(4'hA, plen), rng.range(0, 40));
    wanted = rng.range(2, 16);
    command_after_segment(qid, wanted, word, accept_ps, delay);
    old_start_ps = segment_start_ps[qid];
    what = $sformatf("%s accepted %0d cycles after rst_mac_n and %0d cycles after the last beat of a %0d-byte R2T",
                     command_name(word), (accept_ps - reset_ps) / model.cycle_ps, delay, plen);
    $display("sweep_commands: %s", what);
    if (old_start_ps >= accept_ps)
      fail_always($sformatf("sweep_commands: the old segment of queue %0d started after the OPEN", qid));

    // send a segment after the window
    spacing = rng.range(64, 120);
    stream.not_before[qid] = accept_ps + spacing * model.cycle_ps;
    stream.plan(qid, tagged_r2t(4'hB, rng.range(24, 64)));
    phase_settle(what);
    if (segment_start_ps[qid] < accept_ps + 64 * model.cycle_ps)
      fail_always($sformatf("sweep_commands: the new segment of queue %0d started inside the 64-cycle window", qid));
    sweep_judge(what, from, qid, marker, accept_ps, reset_ps, dropped, 2, 4'hA, 0, 4'hB, 1);
    phase_end();
  endtask

  // Case b: OPEN of a closed queue is accepted just after the assertion, one segment of two R2T PDUs is taken 70
  // to 200 cycles later, and CLOSE is accepted a few cycles after its last beat, all inside the sweep. Both PDUs
  // must give their HEADER records, and a segment starting 64 cycles or more after the CLOSE is dropped.
  task automatic sweep_close_after_segment();
    int marker;
    int qid;
    int from;
    int first_plen;
    int second_plen;
    int wanted;
    int delay;
    int after_open;
    int serial;
    int new_plen;
    bit [31:0] dropped;
    bit [127:0] open_word;
    bit [127:0] close_word;
    bytes_t data;
    bytes_t second;
    longint reset_ps;
    longint open_ps;
    longint old_start_ps;
    longint accept_ps;
    string what;
    phase_begin();
    sweep_start(marker, qid, from, dropped, reset_ps);
    open_word = cmd_word(OP_OPEN, qid, 0, 0, 0);
    close_word = cmd_word(OP_CLOSE, qid, 0);

    // open during the reset
    wait_core(rng.range(0, 3));
    serial = post_cmd(open_word);
    wait_taken(serial);
    open_ps = accepted_at(open_word);

    // send the segment, then close behind it
    after_open = rng.range(70, 200);
    wait_core(after_open);
    first_plen = rng.range(33, 48);
    second_plen = rng.range(33, 48);
    data = tagged_r2t(4'hC, first_plen);
    second = tagged_r2t(4'hC, second_plen);
    append(data, second);
    stream.plan(qid, data);
    wanted = rng.range(2, 20);
    command_after_segment(qid, wanted, close_word, accept_ps, delay);
    old_start_ps = segment_start_ps[qid];
    what = $sformatf("%s accepted %0d cycles after rst_mac_n and %0d cycles after the last beat of a segment of two R2T PDUs (PLEN %0d and %0d) that started %0d cycles after the OPEN",
                     command_name(close_word), (accept_ps - reset_ps) / model.cycle_ps, delay, first_plen, second_plen,
                     (old_start_ps - open_ps) / model.cycle_ps);
    $display("sweep_commands: %s", what);
    if (old_start_ps <= open_ps + 64 * model.cycle_ps || old_start_ps >= accept_ps)
      fail_always($sformatf("sweep_commands: the old segment of queue %0d did not start between the OPEN's window and the CLOSE",
                            qid));

    // send a segment after the window
    stream.not_before[qid] = accept_ps + rng.range(64, 120) * model.cycle_ps;
    new_plen = rng.range(24, 64);
    stream.plan(qid, tagged_r2t(4'hD, new_plen));
    phase_settle(what);
    if (segment_start_ps[qid] < accept_ps + 64 * model.cycle_ps)
      fail_always($sformatf("sweep_commands: the new segment of queue %0d started inside the 64-cycle window", qid));
    sweep_judge(what, from, qid, marker, accept_ps, reset_ps, dropped, beats_of(new_plen), 4'hC, 2, 4'hD, 0);
    phase_end();
  endtask

  // Case c: OPEN just after the assertion, one segment of an R2T 70 to 120 cycles later, then CLOSE a few cycles
  // after its last beat and OPEN with header digests on 0 to 8 cycles behind the CLOSE, all inside the sweep. The
  // segment must be parsed without header digests, and a segment starting 64 cycles or more after the second
  // OPEN with them.
  task automatic sweep_reopen_after_segment();
    int marker;
    int qid;
    int from;
    int plen;
    int wanted;
    int delay;
    int serial;
    int behind;
    bit [31:0] dropped;
    bit [127:0] open_word;
    bit [127:0] close_word;
    bit [127:0] reopen_word;
    longint reset_ps;
    longint open_ps;
    longint old_start_ps;
    longint close_ps;
    longint accept_ps;
    string what;
    phase_begin();
    sweep_start(marker, qid, from, dropped, reset_ps);
    open_word = cmd_word(OP_OPEN, qid, 0, 0, 0);
    close_word = cmd_word(OP_CLOSE, qid, 0);
    reopen_word = cmd_word(OP_OPEN, qid, 0, 1, 0);

    // open during the reset
    wait_core(rng.range(0, 3));
    serial = post_cmd(open_word);
    wait_taken(serial);
    open_ps = accepted_at(open_word);

    // send the segment, then close and open again behind it
    wait_core(rng.range(70, 120));
    plen = rng.range(33, 64);
    stream.plan(qid, tagged_r2t(4'hC, plen));
    wanted = rng.range(2, 10);
    command_after_segment(qid, wanted, close_word, close_ps, delay);
    old_start_ps = segment_start_ps[qid];
    behind = rng.range(0, 8);
    wait_core(behind);
    serial = post_cmd(reopen_word);
    wait_taken(serial);
    accept_ps = accepted_at(reopen_word);
    queue_hd[qid] = 1;
    what = $sformatf("%s accepted %0d cycles after rst_mac_n and %0d cycles after CLOSE %0d, which came %0d cycles after the last beat of a %0d-byte R2T",
                     command_name(reopen_word), (accept_ps - reset_ps) / model.cycle_ps,
                     edges_between(close_ps, accept_ps) + 1, qid, delay, plen);
    $display("sweep_commands: %s", what);
    if (old_start_ps <= open_ps + 64 * model.cycle_ps || old_start_ps >= close_ps)
      fail_always($sformatf("sweep_commands: the old segment of queue %0d did not start between the OPEN's window and the CLOSE",
                            qid));

    // send a segment after the window
    stream.not_before[qid] = accept_ps + rng.range(64, 120) * model.cycle_ps;
    stream.plan(qid, tagged_pdus(4'hD, 1, 1));
    phase_settle(what);
    if (segment_start_ps[qid] < accept_ps + 64 * model.cycle_ps)
      fail_always($sformatf("sweep_commands: the new segment of queue %0d started inside the 64-cycle window", qid));
    sweep_judge(what, from, qid, marker, accept_ps, reset_ps, dropped, 0, 4'hC, 1, 4'hD, 1);
    phase_end();
  endtask

  task automatic run_sweep_commands();
    watchdog_us = 300.0;
    start_dut();
    for (int round = 0; round < 8; round++) begin
      sweep_open_after_segment();
      sweep_close_after_segment();
      sweep_reopen_after_segment();
    end
    $display("sweep_commands: %0d of %0d phases broke the Queues or Resets rule or its checks", phases_missed,
             phases_run);
    finish();
  endtask

// Stannite-NRX latency testbench

// FIFO read of one beat: the read of the ingress payload macros
`define NRX_FIFO_READ dut.u_ing.read_now

`timescale 1ns/1ps

module nrx_latency_tb;
  import nrx_ref_pkg::*;

  localparam real DRIVE = 0.1;

  // reads this soon after a stall count as read while staged beats drain
  localparam int AFTER_STALL = 128;

  real core_period;
  int bound;
  string phase;
  int short_size;
  int seed;
  bit [63:0] seed_value;
  nrx_rng rng;
  nrx_rng events;
  nrx_model model;
  nrx_stream stream;

  logic clk_core = 0;
  logic clk_mac = 0;
  logic clk_fab = 0;
  logic rst_core_n = 0;
  logic rst_mac_n = 0;
  logic rst_fab_n = 0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 0;
  logic [8:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic m_axi_awvalid;
  logic m_axi_awready = 1;
  logic [63:0] m_axi_awaddr;
  logic m_axi_wvalid;
  logic m_axi_wready = 1;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_bvalid = 0;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp = '0;
  logic cmd_valid = 0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic cpl_valid;
  logic cpl_ready = 1;
  logic [63:0] cpl_data;
  logic [287:0] txrd_in = '0;
  logic [287:0] txrd_out;
  logic scan_en = 0;
  logic [nrx_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [nrx_pkg::SCAN_CHAINS-1:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  nrx dut (.*);

  // clocks, which also keep the model's time in picoseconds
  longint core_ps = 213;
  longint mac_ps = 377;

  initial begin
    #0.213;
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
      core_ps += longint'(core_period * 500.0);
      sim_ps = core_ps;
    end
  end

  initial begin
    #0.377;
    forever begin
      #0.64 clk_mac = ~clk_mac;
      mac_ps += 640;
      sim_ps = mac_ps;
    end
  end

  initial begin
    #0.731;
    forever #1.25 clk_fab = ~clk_fab;
  end

  longint cycle = 0;

  // cycle count
  // The count takes a nonblocking update, so that the read probe and the write
  // slave see the same number at an edge. A blocking increment raced them and
  // made every latency one cycle short.
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // FIFO reads, one for each beat in stream order
  longint read_cycle[$];

  always @(posedge clk_core) begin
    if (rst_core_n && `NRX_FIFO_READ) begin
      read_cycle.push_back(cycle);
      if (phase == "commands")
        aim_command(read_cycle.size() - 1);
    end
    if (aim_push == cycle) begin
      send(pick_command(), aim_read, aim_beat);
      aim_push = -1;
    end
  end

  function automatic bit streaming();
    return read_cycle.size() > 0 && !stream.idle();
  endfunction

  // stream
  bit hold = 0;
  bit beat_first[$];

  always @(posedge clk_mac) begin
    if (s_axis_tvalid && s_axis_tready) begin
      model.beat(s_axis_tuser[7:0], s_axis_tuser[8], s_axis_tlast, s_axis_tdata, s_axis_tkeep);
      beat_first.push_back(s_axis_tuser[8]);
      hold = 0;
    end
    else if (s_axis_tvalid)
      hold = 1;
    #(DRIVE);
    if (!hold) begin
      int qid;
      bit first;
      bit last;
      logic [255:0] data;
      bit [31:0] keep;
      s_axis_tvalid = stream.next(sim_ps, 1, qid, first, last, data, keep);
      s_axis_tdata = data;
      s_axis_tkeep = keep;
      s_axis_tlast = last;
      s_axis_tuser = {first, 8'(qid)};
    end
  end

  // commands, each with the FIFO read and beat it is aimed at (-1 for none)
  bit [127:0] commands[$];
  longint command_aim[$];
  int command_beat[$];
  int commands_taken = 0;

  always @(posedge clk_core) begin
    if (cmd_valid && cmd_ready) begin
      model.command(cmd_data);
      if (command_aim[0] >= 0)
        note_command(cmd_data[3:0], cycle - command_aim[0], command_beat[0]);
      void'(commands.pop_front());
      void'(command_aim.pop_front());
      void'(command_beat.pop_front());
      commands_taken++;
    end
    #(DRIVE);
    cmd_valid = commands.size() > 0;
    if (commands.size() > 0)
      cmd_data = commands[0];
  end

  function automatic void send(bit [127:0] word, longint aim = -1, int beat = -1);
    commands.push_back(word);
    command_aim.push_back(aim);
    command_beat.push_back(beat);
  endfunction

  // mid-stream commands (+phase=commands)
  // A chosen FIFO read gets a command accepted 1 to 3 cycles after it: a
  // segment's first beat in 40% of its reads, any other beat in 5%. Slots
  // from 64 up are never used by the stream, and are installed, aborted,
  // released and installed again.
  int free_slots[$];
  int idle_slots[$];
  int recalled_slots[$];
  int slot_queue[int];
  bit [15:0] slot_cid[int];
  int install_serial = 0;
  longint aim_read = -1;
  longint aim_push = -1;
  int aim_beat = 0;
  bit aimed_near_beat[int];
  longint command_cycle[$];
  int sent_install = 0;
  int sent_refused = 0;
  int sent_abort = 0;
  int sent_release = 0;
  int sent_queue = 0;
  int aimed_taken = 0;
  int aimed_near = 0;
  int install_near = 0;
  int install_near_first = 0;

  function automatic void aim_command(int beat);
    if (aim_push >= 0 || commands.size() > 0 || !streaming())
      return;
    if (!events.chance(beat_first[beat] ? 40 : 5))
      return;
    aim_read = cycle;
    aim_beat = beat;
    aim_push = cycle + events.range(0, 2);
  endfunction

  function automatic bit [127:0] pick_command();
    int choice;
    int at;
    int slot;
    while (model.freed_slots.size() > 0) begin
      slot = model.freed_slots.pop_front();
      if (slot >= 64)
        free_slots.push_back(slot);
    end
    choice = events.range(0, 99);

    // RELEASE of an aborted command
    if (choice >= 70 && choice < 85 && recalled_slots.size() > 0) begin
      at = events.range(0, recalled_slots.size() - 1);
      slot = recalled_slots[at];
      recalled_slots.delete(at);
      sent_release++;
      return command_word(OP_RELEASE, slot_queue[slot], slot_cid[slot], 0, 0, 0, 0);
    end

    // ABORT of a command that gets no PDU
    if (choice >= 55 && choice < 70 && idle_slots.size() > 0) begin
      at = events.range(0, idle_slots.size() - 1);
      slot = idle_slots[at];
      idle_slots.delete(at);
      recalled_slots.push_back(slot);
      sent_abort++;
      return command_word(OP_ABORT, slot_queue[slot], slot_cid[slot], 0, 0, 0, 0);
    end

    // INSTALL on an active slot, refused
    if (choice >= 45 && choice < 55 && idle_slots.size() > 0) begin
      slot = idle_slots[events.range(0, idle_slots.size() - 1)];
      sent_refused++;
      return command_word(OP_INSTALL, events.range(0, 255), {7'(events.range(0, 127)), 9'(slot)}, 0, 0, 4096,
                          HOST_BASE + (longint'(600 + install_serial) << WINDOW_SHIFT));
    end

    // INSTALL of a free slot, in a window of its own
    if (choice < 85 && free_slots.size() > 0) begin
      at = events.range(0, free_slots.size() - 1);
      slot = free_slots[at];
      free_slots.delete(at);
      idle_slots.push_back(slot);
      slot_queue[slot] = events.range(0, 255);
      slot_cid[slot] = {7'(events.range(0, 127)), 9'(slot)};
      install_serial++;
      sent_install++;
      return command_word(OP_INSTALL, slot_queue[slot], slot_cid[slot], 0, 0, events.range(1, 1 << 20),
                          HOST_BASE + (longint'(600 + install_serial) << WINDOW_SHIFT) + events.range(0, 31));
    end

    // OPEN or CLOSE of a queue that carries no stream
    sent_queue++;
    return command_word(events.chance(50) ? OP_OPEN : OP_CLOSE, events.range(32, 255), 0, events.chance(50),
                        events.chance(50), 0, 0);
  endfunction

  function automatic void note_command(int op, longint offset, int beat);
    command_cycle.push_back(cycle);
    aimed_taken++;
    if (offset < 1 || offset > 3)
      return;
    aimed_near++;
    aimed_near_beat[beat] = 1;
    if (op == OP_INSTALL) begin
      install_near++;
      if (beat_first[beat])
        install_near_first++;
    end
  endfunction

  // W and AW stalls (+phase=stalls): one every 100 to 400 cycles while the
  // stream runs, 1 to 80 cycles long, on W, AW or both
  longint stall_start[$];
  longint stall_end[$];
  longint next_stall = -1;
  int stall_left = 0;
  int stall_kind = 0;
  int stalls[3] = '{0, 0, 0};

  function automatic void note_stall();
    if (stall_end.size() > 0 && stall_end[$] == cycle - 1)
      stall_end[$] = cycle;
    else begin
      stall_start.push_back(cycle);
      stall_end.push_back(cycle);
    end
  endfunction

  // A beat whose bound ends in a stall, or which is read while one holds,
  // meets backpressure and is not judged.
  function automatic bit stalled(longint read);
    foreach (stall_start[n])
      if (stall_start[n] <= read + bound && stall_end[n] >= read)
        return 1;
    return 0;
  endfunction

  // cycles from the end of the last stall before a read, or -1
  function automatic longint since_stall(longint read);
    for (int n = stall_end.size() - 1; n >= 0; n--)
      if (stall_end[n] < read)
        return read - stall_end[n];
    return -1;
  endfunction

  task automatic drive_ready();
    if (phase == "stalls" && streaming()) begin
      if (next_stall < 0)
        next_stall = cycle + events.range(100, 400);
      if (stall_left == 0 && cycle >= next_stall) begin
        stall_left = events.range(1, 80);
        stall_kind = events.range(0, 2);
        stalls[stall_kind]++;
      end
    end
    m_axi_wready = !(stall_left > 0 && stall_kind != 1);
    m_axi_awready = !(stall_left > 0 && stall_kind != 0);
    if (stall_left > 0) begin
      stall_left--;
      if (stall_left == 0)
        next_stall = cycle + events.range(100, 400);
    end
  endtask

  // write errors (+phase=commands): the write of the last data byte of three
  // stream commands without data digests gets SLVERR, so recall requests
  // enter placement mid-stream. An earlier write, or a PDU whose digest comes
  // after its last write, would race a PDU end that the engine may take
  // before or after the recall, and the model follows only one order.
  bit error_window[int];
  bit error_given[int];
  longint recall_cycle[$];
  int recalls = 0;

  function automatic int write_response(int write, longint address, bit [31:0] strobe);
    nrx_region region;
    nrx_slot slot;
    longint last;
    region = model.write_region[write];
    if (region == null || !error_window.exists(region.index) || error_given.exists(region.index))
      return 0;
    slot = model.slots[region.cid[8:0]];
    last = region.base + region.allowed.size() - 1;
    if (slot.state == SLOT_ACTIVE && slot.region == region || address >>> 5 != last >>> 5 || !strobe[last[4:0]])
      return 0;
    error_given[region.index] = 1;
    recalls++;
    return 2;
  endfunction

  // write slave
  int aw_count = 0;
  int w_count = 0;
  int responses = 0;
  longint aw_address[$];
  int aw_index[$];
  logic [255:0] w_data[$];
  bit [31:0] w_strobe[$];
  longint w_cycle[$];
  longint b_due[$];
  int b_index[$];
  int b_resp[$];
  bit aw_waiting = 0;
  bit w_waiting = 0;
  logic [63:0] aw_last;
  logic [255:0] w_last_data;
  logic [31:0] w_last_strobe;

  always @(posedge clk_core) begin
    bit aw_fire;
    bit w_fire;
    aw_fire = m_axi_awvalid && m_axi_awready;
    w_fire = m_axi_wvalid && m_axi_wready;
    if (rst_core_n && (!m_axi_awready || !m_axi_wready))
      note_stall();

    // valid held and payload stable until taken
    if (aw_waiting && (!m_axi_awvalid || m_axi_awaddr !== aw_last))
      fail("AW withdrawn or changed before AWREADY");
    if (w_waiting && (!m_axi_wvalid || m_axi_wdata !== w_last_data || m_axi_wstrb !== w_last_strobe))
      fail("W withdrawn or changed before WREADY");
    aw_waiting = rst_core_n && m_axi_awvalid && !m_axi_awready;
    w_waiting = rst_core_n && m_axi_wvalid && !m_axi_wready;
    aw_last = m_axi_awaddr;
    w_last_data = m_axi_wdata;
    w_last_strobe = m_axi_wstrb;

    if (aw_fire) begin
      model.write_address(aw_count, m_axi_awaddr);
      aw_address.push_back(m_axi_awaddr);
      aw_index.push_back(aw_count);
      aw_count++;
    end
    if (w_fire) begin
      if (aw_address.size() == 0 && !(w_data.size() == 0 && m_axi_awvalid))
        fail($sformatf("W beat %0d taken before its AW was offered", w_count));
      w_data.push_back(m_axi_wdata);
      w_strobe.push_back(m_axi_wstrb);
      w_cycle.push_back(cycle);
      w_count++;
    end

    // pair each W with its AW
    while (aw_address.size() > 0 && w_data.size() > 0) begin
      longint address;
      int write;
      bit [31:0] strobe;
      address = aw_address.pop_front();
      write = aw_index.pop_front();
      strobe = w_strobe.pop_front();
      model.write_data(write, address, w_data.pop_front(), strobe);
      measure(write, address, strobe, w_cycle.pop_front());
      b_due.push_back(cycle + 4);
      b_index.push_back(write);
      b_resp.push_back(write_response(write, address, strobe));
    end

    if (m_axi_bvalid && m_axi_bready) begin
      if (b_resp[0] != 0)
        recall_cycle.push_back(cycle);
      model.response(b_index.pop_front(), b_resp.pop_front());
      void'(b_due.pop_front());
      responses++;
    end
    #(DRIVE);
    m_axi_bvalid = b_due.size() > 0 && b_due[0] <= cycle;
    m_axi_bresp = m_axi_bvalid ? 2'(b_resp[0]) : 2'b00;
    drive_ready();
  end

  // latency of every beat: its first W, and the W of its last byte
  int first_latency[int];
  int byte_latency[int];
  bit late[int];
  int late_first = 0;
  int late_aimed = 0;

  function automatic void measure(int write, longint address, bit [31:0] strobe, longint written);
    nrx_region region;
    region = model.write_region[write];
    if (region == null)
      return;
    for (int i = 0; i < 32; i++)
      if (strobe[i]) begin
        longint offset;
        int beat;
        int latency;
        offset = {address[63:5], 5'(i)} - region.base;
        beat = (offset >= 0 && offset < region.beat.size()) ? region.beat[offset] : -1;
        if (beat >= read_cycle.size())
          fail($sformatf("byte of beat %0d written before its FIFO read", beat));
        if (beat < 0 || beat >= read_cycle.size())
          continue;
        latency = int'(written - read_cycle[beat]);
        if (!first_latency.exists(beat)) begin
          first_latency[beat] = latency;
          byte_latency[beat] = latency;
        end
        else if (latency > byte_latency[beat])
          byte_latency[beat] = latency;
        if (latency > bound && !late.exists(beat) && !stalled(read_cycle[beat])) begin
          late[beat] = 1;
          if (beat_first[beat])
            late_first++;
          if (aimed_near_beat.exists(beat))
            late_aimed++;
          fail($sformatf("data of beat %0d reaches W %0d cycles after its FIFO read%s", beat, latency,
                         cause(read_cycle[beat], written)));
        end
      end
  endfunction

  // name a command, write error or stall near a late beat
  function automatic string cause(longint read, longint written);
    longint since;
    for (int n = command_cycle.size() - 1; n >= 0; n--)
      if (command_cycle[n] >= read - 8 && command_cycle[n] <= written)
        return $sformatf(" (command accepted %0d cycles after the read)", command_cycle[n] - read);
    for (int n = recall_cycle.size() - 1; n >= 0; n--)
      if (recall_cycle[n] >= read - 8 && recall_cycle[n] <= written)
        return $sformatf(" (write error %0d cycles after the read)", recall_cycle[n] - read);
    since = since_stall(read);
    if (since >= 0 && since <= AFTER_STALL)
      return $sformatf(" (read %0d cycles after a stall)", since);
    return "";
  endfunction

  // report a failed end-of-run check even after the first 40 mismatches
  function automatic void miss(string text);
    errors++;
    $display("[%0.3f ns] MISMATCH %s", sim_ps / 1000.0, text);
  endfunction

  // completions
  bit [63:0] words[4];
  int have = 0;
  int need = 0;

  always @(posedge clk_core) begin
    if (cpl_valid && cpl_ready) begin
      if (have == 0)
        need = (cpl_data[2:0] == KIND_HEADER) ? 4 : 1;
      words[have] = cpl_data;
      have++;
      if (have == need) begin
        model.record(words, need, sim_ps);
        have = 0;
      end
    end
  end

  task automatic ahb_write(bit [11:0] address, bit [31:0] value);
    #(DRIVE);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1;
    @(posedge clk_fab);
    #(DRIVE);
    ahb_hsel = 0;
    ahb_htrans = 0;
    ahb_hwdata = value;
    @(posedge clk_fab);
    while (!ahb_hreadyout)
      @(posedge clk_fab);
  endtask

  function automatic bit [127:0] command_word(int op, int qid, bit [15:0] cid, bit hd, bit dd, longint length,
                                              longint address);
    return {64'(address), 32'(length), 2'b00, dd, hd, cid, 8'(qid), 4'(op)};
  endfunction

  // long PDUs of one command per queue, each buffer at another rotation
  task automatic load(int qid, int slot, int rotation, bit hd, bit dd);
    nrx_source source;
    bit [15:0] cid;
    longint base;
    longint datao;
    cid = {7'(rotation + 1), 9'(slot)};
    base = HOST_BASE + (longint'(slot + 1) << WINDOW_SHIFT) + rotation;
    send(command_word(OP_OPEN, qid, 0, hd, dd, 0, 0));
    send(command_word(OP_INSTALL, qid, cid, 0, 0, 1 << 20, base));
    source = new();
    datao = 0;
    for (int i = 0; i < 6; i++) begin
      int count;
      count = rng.range(100, 1500);
      source.add(c2h_pdu(rng, cid, datao, count, i == 5, i == 5, hd, dd));
      datao += count;
    end
    // start the stream once the 64 start-up commands are in, since a beat still in the FIFO at an INSTALL can
    // meet the command first, which the model does not follow
    source.ready_ps = sim_ps + 1000000;
    stream.add_source(qid, source);
  endtask


  // short C2HData PDUs of two commands taking turns on one queue, both on bank 0, with the buffers 5 and 21
  // bytes into a 32-byte block (make latency-short)
  task automatic load_short(int qid, int size, int count);
    nrx_source source;
    bit [15:0] cid[2];
    longint datao[2];
    int slot[2];
    int rotation[2];
    slot[0] = 8 * qid;
    slot[1] = 8 * qid + 2;
    rotation[0] = 5;
    rotation[1] = 21;
    send(command_word(OP_OPEN, qid, 0, 0, 0, 0, 0));
    for (int j = 0; j < 2; j++) begin
      cid[j] = {7'(rotation[j] + 1), 9'(slot[j])};
      send(command_word(OP_INSTALL, qid, cid[j], 0, 0, 1 << 20,
                        HOST_BASE + (longint'(slot[j] + 1) << WINDOW_SHIFT) + rotation[j]));
      datao[j] = 0;
    end
    source = new();
    for (int i = 0; i < count; i++) begin
      bit last;
      last = i >= count - 2;
      source.add(c2h_pdu(rng, cid[i % 2], datao[i % 2], size, last, last, 0, 0));
      datao[i % 2] += size;
    end
    source.ready_ps = sim_ps + 300000;
    stream.add_source(qid, source);
  endtask

  initial begin
    int judged;
    int excluded;
    int worst_first;
    int worst_byte;
    int worst_excluded;
    int excluded_late;
    int after_stall;
    int histogram[32];
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("bound=%d", bound))
      bound = 10;
    if (!$value$plusargs("phase=%s", phase))
      phase = "stream";
    seed_value = seed;
    rng = new(seed_value);
    events = new(seed_value + 64'd1000);
    model = new();
    stream = new(rng);
    stream.min_beats = 1;
    stream.max_beats = 10;
    stream.gap_percent = 30;
    if (phase != "stream" && phase != "commands" && phase != "stalls")
      fail($sformatf("unknown phase %s", phase));
    $display("latency: phase %s, seed %0d, bound %0d cycles", phase, seed, bound);
    for (int s = 64; s < 512; s++)
      free_slots.push_back(s);
    #50.001;
    rst_fab_n = 1;
    rst_mac_n = 1;
    rst_core_n = 1;
    while (!cmd_ready)
      @(posedge clk_core);
    ahb_write(12'h004, 32'h1);
    // +short=SIZE: 300 PDUs of SIZE bytes on each of four queues, in segments of 1 to 10 beats with no gaps;
    // otherwise long PDUs of one command on each of 32 queues
    if ($value$plusargs("short=%d", short_size)) begin
      stream.gap_percent = 0;
      for (int k = 0; k < 4; k++)
        load_short(k, short_size, 300);
    end
    else
      for (int k = 0; k < 32; k++)
        load(k, 2 * k + (k % 2), k, k % 3 == 0, k % 2 == 0);

    // pick the commands whose write gets SLVERR, by buffer window
    if (phase == "commands")
      while (error_window.num() < 3) begin
        int k;
        k = 2 * events.range(0, 15) + 1;
        error_window[2 * k + 2] = 1;
      end

    #100;
    while (!stream.idle() || s_axis_tvalid || model.pending() > 0 || b_due.size() > 0 || commands.size() > 0) begin
      #100;
      if ($realtime > 200000.0) begin
        fail("traffic did not finish");
        model.report_pending(5);
        break;
      end
    end

    // judge every beat that reached W, leaving out those that met a stall
    judged = 0;
    excluded = 0;
    worst_first = 0;
    worst_byte = 0;
    worst_excluded = 0;
    excluded_late = 0;
    after_stall = 0;
    foreach (histogram[n])
      histogram[n] = 0;
    foreach (first_latency[beat]) begin
      longint since;
      if (stalled(read_cycle[beat])) begin
        excluded++;
        if (byte_latency[beat] > bound)
          excluded_late++;
        if (byte_latency[beat] > worst_excluded)
          worst_excluded = byte_latency[beat];
        continue;
      end
      judged++;
      histogram[first_latency[beat] > 31 ? 31 : first_latency[beat]]++;
      if (first_latency[beat] > worst_first)
        worst_first = first_latency[beat];
      if (byte_latency[beat] > worst_byte)
        worst_byte = byte_latency[beat];
      since = since_stall(read_cycle[beat]);
      if (since >= 0 && since <= AFTER_STALL)
        after_stall++;
    end

    $display("latency: %0d beats judged, worst first W %0d cycles, worst byte %0d cycles, bound %0d", judged,
             worst_first, worst_byte, bound);
    for (int n = 0; n < 32; n++)
      if (histogram[n] > 0)
        $display("  first W after %0d cycles: %0d beats", n, histogram[n]);
    $display("latency: %0d beats excluded by stalls, %0d of them over the bound, worst byte %0d cycles", excluded,
             excluded_late, worst_excluded);

    // check that each phase reached what it is for
    if (phase == "commands") begin
      $display("latency: %0d commands mid-stream (%0d INSTALL, %0d refused INSTALL, %0d ABORT, %0d RELEASE, %0d %s)",
               aimed_taken, sent_install, sent_refused, sent_abort, sent_release, sent_queue, "OPEN or CLOSE");
      $display("latency: %0d commands accepted 1 to 3 cycles after their FIFO read, %0d of them INSTALL, %0d %s",
               aimed_near, install_near, install_near_first, "of these after a segment's first beat");
      $display("latency: %0d recall requests from write errors", recalls);
      if (install_near < 50)
        miss($sformatf("only %0d INSTALLs accepted 1 to 3 cycles after their FIFO read", install_near));
      if (recalls < error_window.num())
        miss($sformatf("%0d of %0d write errors given", recalls, error_window.num()));
    end
    if (phase == "stalls") begin
      $display("latency: %0d stalls of 1 to 80 cycles (%0d W, %0d AW, %0d both)", stalls[0] + stalls[1] + stalls[2],
               stalls[0], stalls[1], stalls[2]);
      $display("latency: %0d judged beats read within %0d cycles after a stall", after_stall, AFTER_STALL);
      if (stall_start.size() < 10)
        miss($sformatf("only %0d stalls seen at the ports", stall_start.size()));
      if (after_stall < 100)
        miss($sformatf("only %0d judged beats read after a stall", after_stall));
    end

    if (phase == "commands")
      $display("latency: %0d beats over the bound, %0d of them first in their segment, %0d %s", late.num(),
               late_first, late_aimed, "with a command accepted 1 to 3 cycles after their read");
    else
      $display("latency: %0d beats over the bound, %0d of them first in their segment", late.num(), late_first);
    $display("FIGURE latency_cycles %0d", worst_byte);
    if (judged < 500)
      miss($sformatf("only %0d beats judged", judged));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL latency: %0d mismatches", errors);
    $finish;
  end

endmodule

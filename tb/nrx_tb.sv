// Stannite-NRX top-level testbench

`timescale 1ns/1ps

// Counts of the clock-gate checker that make gates binds to the gate cells (tests/gates). The bench itself never
// reaches inside the design: without that checker the counts stay 0 and the gates are not judged.
package nrx_gate_pkg;
  int gates = 0;
  bit idle_window = 0;
  bit shift_window = 0;
  int idle_checked = 0;
  int idle_passed = 0;
  int shift_checked = 0;
  int shift_held = 0;
endpackage

module nrx_tb;
  import nrx_ref_pkg::*;

  // run settings
  string test_name;
  int seed;
  bit [63:0] seed_value;
  real core_period;
  real core_half;
  real watchdog_us = 400.0;
  nrx_rng rng;
  nrx_model model;
  nrx_stream stream;

  // clocks and resets
  logic clk_core = 0;
  logic clk_mac = 0;
  logic clk_fab = 0;
  logic rst_core_n = 0;
  logic rst_mac_n = 0;
  logic rst_fab_n = 0;

  // stream
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 0;
  logic [8:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;

  // registers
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

  // write master
  logic m_axi_awvalid;
  logic m_axi_awready = 0;
  logic [63:0] m_axi_awaddr;
  logic m_axi_wvalid;
  logic m_axi_wready = 0;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_bvalid = 0;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp = '0;

  // commands and completions
  logic cmd_valid = 0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic cpl_valid;
  logic cpl_ready = 0;
  logic [63:0] cpl_data;

  // crossing bus and scan
  logic [287:0] txrd_in = '0;
  logic [287:0] txrd_out;
  logic scan_en = 0;
  logic [nrx_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [nrx_pkg::SCAN_CHAINS-1:0] scan_out;

  // single slave, so the slave's own ready closes the loop
  assign ahb_hready = ahb_hreadyout;

  nrx dut (.*);

  // settings that the tests change
  bit drain = 0;
  int aw_stall_percent = 0;
  int w_stall_percent = 0;
  int aw_stall_left = 0;
  int w_stall_left = 0;
  int b_delay_min = 2;
  int b_delay_max = 40;
  int cpl_stall_percent = 0;
  int error_window = -1;
  longint error_block = -1;
  longint error_byte = -1;
  int error_resp = 2;
  bit aw_waits_for_w = 0;
  int short_b_delay_max = 40;
  bit alternating_listed = 0;
  bit enable_written = 0;
  bit [31:0] scratch_model = 0;
  bit [31:0] scratch_other = 0;
  bit clearing = 1;
  longint enable_change_ps = 0;

  // measurement
  longint core_cycles = 0;
  int beats_accepted = 0;
  int window_start_beat = -1;
  int window_beats = 0;
  longint window_bits = 0;
  longint window_first_ps = -1;
  longint window_last_ps = -1;
  int window_mac_cycles = 0;
  int window_tready_low = 0;

  localparam real MAC_HALF = 0.64;
  localparam real FAB_HALF = 1.25;
  localparam real DRIVE = 0.1;

  // Clocks, each with its own phase. Each edge also sets the model's time in picoseconds, counted here because
  // $realtime reads in whole nanoseconds inside functions.
  longint core_ps = 213;
  longint mac_ps = 377;
  longint fab_ps = 731;

  initial begin
    #0.213;
    forever begin
      #(core_half) clk_core = ~clk_core;
      core_ps += longint'(core_half * 1000.0);
      sim_ps = core_ps;
    end
  end

  initial begin
    #0.377;
    forever begin
      #(MAC_HALF) clk_mac = ~clk_mac;
      mac_ps += 640;
      sim_ps = mac_ps;
    end
  end

  initial begin
    #0.731;
    forever begin
      #(FAB_HALF) clk_fab = ~clk_fab;
      fab_ps += 1250;
      sim_ps = fab_ps;
    end
  end

  always @(posedge clk_core)
    core_cycles++;

  function automatic longint stamp();
    return sim_ps;
  endfunction

  function automatic real core_ns(int cycles);
    return cycles * core_period;
  endfunction

  // reset hooks, called at assertion
  int reset_epoch = 0;

  task automatic core_reset_hooks();
    reset_epoch++;
    model.reset_core();
    axi_flush();
    cpl_flush();
    cmd_flush();
    stream_abandon();
    host_forget();
    enable_written = 0;
    enable_change_ps = stamp();
    scratch_model = 0;
    scratch_other = 0;
    clearing = 1;
  endtask

  task automatic mac_reset_hooks();
    reset_epoch++;
    model.reset_mac();
    stream_abandon();
  endtask

  // Resets move on odd picoseconds, never on a clock edge.
  task automatic pulse_reset(bit core, bit mac, bit fab, real length_ns = 40.0);
    #0.001;
    void'(stamp());
    if (core) begin
      rst_core_n = 0;
      core_reset_hooks();
    end
    if (mac) begin
      rst_mac_n = 0;
      mac_reset_hooks();
    end
    if (fab)
      rst_fab_n = 0;
    #(length_ns);
    if (core)
      rst_core_n = 1;
    if (mac)
      rst_mac_n = 1;
    if (fab)
      rst_fab_n = 1;
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // stream source
  //-------------------------------------------------------------------------------------------------------------------

  bit stream_hold = 0;

  task automatic stream_abandon();
    stream.segment_open = 0;
    for (int q = 0; q < 256; q++) begin
      stream.pending[q] = {};
      stream.sources[q] = {};
    end
    stream.plan_queue = {};
    stream.plan_length = {};
    stream.plan_gap = {};
    stream.plan_data = {};
    stream_hold = 0;
    s_axis_tvalid = 0;
  endtask

  always @(posedge clk_mac) begin
    void'(stamp());

    // count the window's clk_mac cycles, from the edge that takes its first beat to the one that takes its last
    if (window_start_beat >= 0 && beats_accepted >= window_start_beat &&
        beats_accepted < window_start_beat + window_beats &&
        (window_first_ps >= 0 || s_axis_tvalid && s_axis_tready)) begin
      window_mac_cycles++;
      if (!s_axis_tready)
        window_tready_low++;
    end

    if (s_axis_tvalid && s_axis_tready) begin
      model.beat(s_axis_tuser[7:0], s_axis_tuser[8], s_axis_tlast, s_axis_tdata, s_axis_tkeep);
      beat_first.push_back(s_axis_tuser[8]);
      beat_queue.push_back(s_axis_tuser[7:0]);
      if (window_start_beat >= 0 && beats_accepted >= window_start_beat &&
          beats_accepted < window_start_beat + window_beats) begin
        if (window_first_ps < 0)
          window_first_ps = stamp();
        window_last_ps = stamp();
        window_bits += 8 * $countones(s_axis_tkeep);
      end
      beats_accepted++;
      stream_hold = 0;
    end
    else if (s_axis_tvalid)
      stream_hold = 1;
    #(DRIVE);
    if (!stream_hold) begin
      int qid;
      bit first;
      bit last;
      logic [255:0] data;
      bit [31:0] keep;
      if (stream.next(stamp(), drain, qid, first, last, data, keep)) begin
        s_axis_tdata = data;
        s_axis_tkeep = keep;
        s_axis_tlast = last;
        s_axis_tuser = {first, 8'(qid)};
        s_axis_tvalid = 1;
      end
      else begin
        s_axis_tvalid = 0;
        s_axis_tdata = '0;
        s_axis_tkeep = '0;
        s_axis_tlast = 0;
      end
    end
  end

  function automatic longint gbps();
    longint span;
    if (window_first_ps < 0)
      return 0;
    span = window_last_ps - window_first_ps + longint'(2.0 * MAC_HALF * 1000.0);
    return window_bits * 1000 / span;
  endfunction

  task automatic measure(int start_beat, int count);
    window_start_beat = start_beat;
    window_beats = count;
    window_bits = 0;
    window_first_ps = -1;
    window_last_ps = -1;
    window_mac_cycles = 0;
    window_tready_low = 0;
  endtask

  // share of the window's clk_mac cycles with s_axis_tready low
  function automatic real tready_low_percent();
    if (window_mac_cycles == 0) begin
      fail("the rate window counted no clk_mac cycle");
      return 0.0;
    end
    return 100.0 * real'(window_tready_low) / real'(window_mac_cycles);
  endfunction

  //-------------------------------------------------------------------------------------------------------------------
  // command source
  //-------------------------------------------------------------------------------------------------------------------

  bit [127:0] cmd_queue[$];
  int cmd_posted = 0;
  int cmd_finished = 0;

  task automatic cmd_flush();
    cmd_finished += cmd_queue.size();
    cmd_queue = {};
    cmd_valid = 0;
  endtask

  always @(posedge clk_core) begin
    void'(stamp());
    if (cmd_valid && cmd_ready) begin
      model.command(cmd_data);
      void'(cmd_queue.pop_front());
      cmd_finished++;
    end
    #(DRIVE);
    if (cmd_queue.size() > 0) begin
      cmd_valid = 1;
      cmd_data = cmd_queue[0];
    end
    else
      cmd_valid = 0;
  end

  // returns once the command is taken, or lost to a reset
  task automatic send_cmd(bit [127:0] data);
    int serial;
    serial = cmd_posted++;
    cmd_queue.push_back(data);
    while (cmd_finished <= serial)
      @(posedge clk_core);
  endtask

  function automatic bit [127:0] cmd_word(int op, int qid, bit [15:0] cid, bit hd = 0, bit dd = 0,
                                          longint length = 0, longint address = 0);
    return {64'(address), 32'(length), 2'b00, dd, hd, cid, 8'(qid), 4'(op)};
  endfunction

  //-------------------------------------------------------------------------------------------------------------------
  // write slave
  //-------------------------------------------------------------------------------------------------------------------

  longint aw_pending[$];
  int aw_pending_index[$];
  logic [255:0] w_pending_data[$];
  logic [31:0] w_pending_strobe[$];
  longint w_pending_cycle[$];
  int aw_count = 0;
  int w_count = 0;
  int b_index[$];
  longint b_due[$];
  int b_resp[$];
  int b_count = 0;
  longint last_b_due = 0;
  bit aw_waiting = 0;
  bit w_waiting = 0;
  logic [63:0] aw_last_addr;
  logic [255:0] w_last_data;
  logic [31:0] w_last_strobe;

  task automatic axi_flush();
    aw_pending = {};
    aw_pending_index = {};
    w_pending_data = {};
    w_pending_strobe = {};
    w_pending_cycle = {};
    b_index = {};
    b_due = {};
    b_resp = {};
    m_axi_bvalid = 0;
    aw_waiting = 0;
    w_waiting = 0;
  endtask

  function automatic int writes_open();
    return aw_pending.size() + w_pending_data.size() + b_index.size();
  endfunction

  always @(posedge clk_core) begin
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    void'(stamp());
    aw_fire = m_axi_awvalid && m_axi_awready;
    w_fire = m_axi_wvalid && m_axi_wready;
    b_fire = m_axi_bvalid && m_axi_bready;

    // valid held and payload stable until taken
    if (rst_core_n && aw_waiting && (!m_axi_awvalid || m_axi_awaddr !== aw_last_addr))
      fail("AW withdrawn or changed before AWREADY");
    if (rst_core_n && w_waiting && (!m_axi_wvalid || m_axi_wdata !== w_last_data || m_axi_wstrb !== w_last_strobe))
      fail("W withdrawn or changed before WREADY");
    aw_waiting = rst_core_n && m_axi_awvalid && !m_axi_awready;
    w_waiting = rst_core_n && m_axi_wvalid && !m_axi_wready;
    aw_last_addr = m_axi_awaddr;
    w_last_data = m_axi_wdata;
    w_last_strobe = m_axi_wstrb;

    if (aw_fire) begin
      model.write_address(aw_count, m_axi_awaddr);
      aw_pending.push_back(m_axi_awaddr);
      aw_pending_index.push_back(aw_count);
      aw_count++;
    end
    if (w_fire) begin
      if (aw_pending.size() == 0 && !(w_pending_data.size() == 0 && m_axi_awvalid))
        fail($sformatf("W beat %0d taken before its AW was offered", w_count));
      w_pending_data.push_back(m_axi_wdata);
      w_pending_strobe.push_back(m_axi_wstrb);
      w_pending_cycle.push_back(core_cycles);
      w_count++;
    end
    while (aw_pending.size() > 0 && w_pending_data.size() > 0) begin
      longint address;
      int index;
      int delay;
      longint due;
      bit [31:0] strobe;
      address = aw_pending.pop_front();
      index = aw_pending_index.pop_front();
      strobe = w_pending_strobe.pop_front();
      model.write_data(index, address, w_pending_data.pop_front(), strobe);
      note_write(index, address, strobe, w_pending_cycle.pop_front());
      delay = rng.range(b_delay_min, b_delay_max);
      due = core_cycles + delay;
      if (due < last_b_due)
        due = last_b_due;
      last_b_due = due;
      b_index.push_back(index);
      b_due.push_back(due);
      b_resp.push_back((error_window >= 0 && int'((address - HOST_BASE) >>> WINDOW_SHIFT) == error_window ||
                        error_block >= 0 && address >>> 5 == error_block >>> 5 ||
                        error_byte >= 0 && address >>> 5 == error_byte >>> 5 && strobe[error_byte[4:0]]) ? error_resp : 0);
    end
    if (b_fire) begin
      model.response(b_index.pop_front(), b_resp.pop_front());
      void'(b_due.pop_front());
      b_count++;
    end

    #(DRIVE);
    if (aw_stall_left > 0) begin
      aw_stall_left--;
      m_axi_awready = 0;
    end
    else
      m_axi_awready = !rng.chance(aw_stall_percent);
    if (aw_waits_for_w)
      m_axi_awready = m_axi_awready && (m_axi_wvalid || w_pending_data.size() > 0);
    if (w_stall_left > 0) begin
      w_stall_left--;
      m_axi_wready = 0;
    end
    else
      m_axi_wready = !rng.chance(w_stall_percent);
    if (b_index.size() > 0 && b_due[0] <= core_cycles) begin
      m_axi_bvalid = 1;
      m_axi_bresp = 2'(b_resp[0]);
    end
    else begin
      m_axi_bvalid = 0;
      m_axi_bresp = 0;
    end
  end

  //-------------------------------------------------------------------------------------------------------------------
  // write cuts and engine timing
  //-------------------------------------------------------------------------------------------------------------------

  // sideband of every accepted beat, in acceptance order, which is the model's beat numbering
  bit beat_first[$];
  int beat_queue[$];

  // cycle of the first W beat that carries a byte of each stream beat
  longint beat_written[int];

  function automatic void note_write(int index, longint address, bit [31:0] strobe, longint cycle);
    nrx_region region;
    region = model.write_region[index];
    if (region == null)
      return;
    for (int i = 0; i < 32; i++)
      if (strobe[i]) begin
        longint offset;
        offset = {address[63:5], 5'(i)} - region.base;
        if (offset >= 0 && offset < region.beat.size() && region.beat[offset] >= 0)
          if (!beat_written.exists(region.beat[offset]) || beat_written[region.beat[offset]] > cycle)
            beat_written[region.beat[offset]] = cycle;
      end
  endfunction

  // cycles between the first W beats of two stream beats
  function automatic longint written_span(int from, int to);
    if (!beat_written.exists(from) || !beat_written.exists(to)) begin
      fail($sformatf("stream beat %0d or %0d was never written", from, to));
      return 0;
    end
    return beat_written[to] - beat_written[from];
  endfunction

  // What the first host block of a PDU must show where its bytes come from two stream beats
  localparam int SEAM_WHOLE = 0;
  localparam int SEAM_SPLIT = 1;
  localparam int SEAM_FREE = 2;

  // PDUs whose writes are checked, by their command's window
  int cut_window[$];
  longint cut_datao[$];
  longint cut_datal[$];
  int cut_first_seam[$];

  function automatic void cut_expect(int window, longint datao, longint datal, int first_seam);
    cut_window.push_back(window);
    cut_datao.push_back(datao);
    cut_datal.push_back(datal);
    cut_first_seam.push_back(first_seam);
  endfunction

  // Check every host block of the listed PDUs whose bytes come from two beats of one segment, both taken from
  // from_beat on. Such a block is written by one W beat, but for the first block of a PDU that starts as the second
  // piece of a segment's first beat, which is written at once and so takes two.
  task automatic check_cuts(string what, int from_beat);
    int seams;
    int splits;
    int faults;
    seams = 0;
    splits = 0;
    faults = 0;
    foreach (cut_window[p]) begin
      nrx_region region;
      longint offset;
      bit first_block;
      region = model.regions[cut_window[p]];
      offset = cut_datao[p];
      first_block = 1;
      while (offset < cut_datao[p] + cut_datal[p]) begin
        longint block_end;
        int low;
        int high;
        int writers[$];
        block_end = ((region.base + offset) | 64'd31) + 1 - region.base;
        if (block_end > cut_datao[p] + cut_datal[p])
          block_end = cut_datao[p] + cut_datal[p];
        low = region.beat[offset];
        high = region.beat[block_end - 1];
        for (longint o = offset; o < block_end; o++) begin
          bit known;
          known = 0;
          foreach (writers[w])
            if (writers[w] == region.writer[o])
              known = 1;
          if (!known)
            writers.push_back(region.writer[o]);
        end
        if (low >= from_beat && high == low + 1 && !beat_first[high]) begin
          int wanted;
          wanted = first_block ? cut_first_seam[p] : SEAM_WHOLE;
          if (wanted == SEAM_SPLIT && !(beat_first[low] && beat_queue[low - 1] != beat_queue[low]))
            fail($sformatf("%s: PDU at DATAO %0d of window %0d does not start in a segment's first beat", what,
                           cut_datao[p], cut_window[p]));
          if (wanted != SEAM_FREE)
            seams++;
          if (wanted == SEAM_SPLIT)
            splits++;
          if ((wanted == SEAM_WHOLE && writers.size() != 1) || (wanted == SEAM_SPLIT && writers.size() != 2)) begin
            faults++;
            if (faults <= 5)
              fail($sformatf("%s: block at 0x%016h (DATAO %0d + %0d, beats %0d and %0d) took %0d W beats, expected %0d",
                             what, region.base + offset, cut_datao[p], offset - cut_datao[p], low, high, writers.size(),
                             (wanted == SEAM_SPLIT) ? 2 : 1));
          end
        end
        first_block = 0;
        offset = block_end;
      end
    end
    $display("%s: %0d blocks across two beats checked, %0d of them written at once in two W beats, %0d wrong", what,
             seams, splits, faults);
    if (seams == 0 || splits == 0)
      fail($sformatf("%s: the stream gave no block to check", what));
    cut_window = {};
    cut_datao = {};
    cut_datal = {};
    cut_first_seam = {};
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // completion sink
  //-------------------------------------------------------------------------------------------------------------------

  bit [63:0] record_words[4];
  int record_have = 0;
  int record_need = 0;
  longint record_valid_ps = 0;
  longint cpl_valid_since = -1;
  bit cpl_waiting = 0;
  logic [63:0] cpl_last_data;

  task automatic cpl_flush();
    record_have = 0;
    cpl_valid_since = -1;
    cpl_waiting = 0;
  endtask

  always @(posedge clk_core) begin
    void'(stamp());
    if (rst_core_n && cpl_waiting && (!cpl_valid || cpl_data !== cpl_last_data))
      fail("completion word withdrawn or changed before CPL_READY");
    cpl_waiting = rst_core_n && cpl_valid && !cpl_ready;
    cpl_last_data = cpl_data;
    if (rst_core_n && cpl_valid && cpl_valid_since < 0)
      cpl_valid_since = stamp();
    if (rst_core_n && cpl_valid && cpl_ready) begin
      if (record_have == 0) begin
        record_need = (cpl_data[2:0] == KIND_HEADER) ? 4 : 1;
        record_valid_ps = cpl_valid_since;
      end
      record_words[record_have] = cpl_data;
      record_have++;
      if (record_have == record_need) begin
        model.record(record_words, record_need, record_valid_ps);
        record_have = 0;
      end
      cpl_valid_since = -1;
    end
    #(DRIVE);
    cpl_ready = !rng.chance(cpl_stall_percent);
  end

  //-------------------------------------------------------------------------------------------------------------------
  // crossing bus, two cycles in every state
  //-------------------------------------------------------------------------------------------------------------------

  logic [287:0] txrd_seen[2];
  int txrd_edges = 0;
  int txrd_errors = 0;

  always @(posedge clk_core) begin
    void'(stamp());
    if (txrd_edges >= 2 && txrd_out !== txrd_seen[1]) begin
      txrd_errors++;
      if (txrd_errors <= 5)
        fail($sformatf("txrd_out is not txrd_in of two cycles earlier (bits differ: 0x%072h)",
                       txrd_out ^ txrd_seen[1]));
    end
    txrd_seen[1] = txrd_seen[0];
    txrd_seen[0] = txrd_in;
    txrd_edges++;
    #(DRIVE);
    for (int i = 0; i < 9; i++)
      txrd_in[32 * i +: 32] = rng.next();
  end

  //-------------------------------------------------------------------------------------------------------------------
  // scan inputs
  //-------------------------------------------------------------------------------------------------------------------

  // Drive scan_in at random with scan_en at 0, from a generator of its own so the other streams keep their draws.
  nrx_rng scan_rng;

  always @(posedge clk_core) begin
    #(DRIVE);
    if (scan_rng != null)
      scan_in = nrx_pkg::SCAN_CHAINS'({scan_rng.next(), scan_rng.next(), scan_rng.next()});
  end

  //-------------------------------------------------------------------------------------------------------------------
  // ports held off in reset
  //-------------------------------------------------------------------------------------------------------------------

  // The power-on reset acts only from the first edges, so it is judged from 10 ns on.
  always @(posedge clk_core)
    if ($realtime > 10.0 && !rst_core_n && (cmd_ready !== 0 || m_axi_awvalid !== 0 || m_axi_wvalid !== 0 || m_axi_bready !== 0 ||
                        cpl_valid !== 0))
      fail($sformatf("clk_core port active in rst_core_n: cmd_ready %b awvalid %b wvalid %b bready %b cpl_valid %b",
                     cmd_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, cpl_valid));

  // judge s_axis_tready from the fifth clk_mac edge of a reset
  // Ready is 0 from the third edge after the assertion, or the fourth when the assertion falls in the setup
  // window of the synchronizer's first flop, as it does here when it coincides with an edge. The count below
  // includes such an edge, and a sample at an edge shows the value from before it.
  int mac_reset_edges = 0;
  always @(posedge clk_mac) begin
    mac_reset_edges = (!rst_mac_n || !rst_core_n) ? mac_reset_edges + 1 : 0;
    if ($realtime > 10.0 && mac_reset_edges > 4 && s_axis_tready !== 0)
      fail("s_axis_tready is 1 in reset");
  end

  // no beat during the memory clear that follows rst_core_n, which ends as cmd_ready rises
  always @(posedge clk_core)
    if (rst_core_n && cmd_ready === 1)
      clearing = 0;

  always @(posedge clk_mac)
    if ($realtime > 10.0 && clearing && rst_core_n && s_axis_tready === 1)
      fail("s_axis_tready is 1 during the memory clear");

  // ENABLE crosses from the register side, so allow it a settling time
  always @(posedge clk_mac)
    if (rst_core_n && !enable_written && stamp() - enable_change_ps > 40000 && s_axis_tready === 1)
      fail("s_axis_tready is 1 while CONTROL.ENABLE is 0");

  // the slave is idle from the first clk_fab edge after rst_fab_n asserts
  bit fab_reset_edge = 0;
  always @(posedge clk_fab) begin
    if ($realtime > 10.0 && fab_reset_edge && !rst_fab_n && (ahb_hreadyout !== 1 || ahb_hresp !== 0))
      fail("AHB slave not idle in rst_fab_n");
    fab_reset_edge <= !rst_fab_n;
  end

  // The read data holds from the edge that ends a read with OKAY until the edge that ends the next access, through
  // idle and BUSY cycles and that access's wait states (interface, Registers). The monitor follows the bus itself:
  // a data phase opens at an edge where HREADY is high with a NONSEQ or SEQ address and ends at the next edge where
  // HREADYOUT is high. Edges with HRESP high belong to an ERROR response, which ends the hold.
  bit hrdata_open = 0;
  bit hrdata_open_write = 0;
  bit hrdata_holds = 0;
  bit [31:0] hrdata_held = '0;
  int hrdata_checked = 0;
  always @(posedge clk_fab) begin
    bit ending;
    ending = hrdata_open && ahb_hreadyout === 1;
    if (!rst_fab_n) begin
      hrdata_open = 0;
      hrdata_holds = 0;
    end else begin
      if (hrdata_holds && !ending && ahb_hresp === 0) begin
        hrdata_checked++;
        if (ahb_hrdata !== hrdata_held)
          fail($sformatf("ahb_hrdata changed to 0x%08h after a read of 0x%08h, before the next access ended",
                         ahb_hrdata, hrdata_held));
      end
      if (ending) begin
        hrdata_holds = !hrdata_open_write && ahb_hresp === 0;
        hrdata_held = ahb_hrdata;
      end else if (ahb_hresp !== 0) begin
        hrdata_holds = 0;
      end
      if (ahb_hreadyout === 1) begin
        hrdata_open = ahb_hsel && ahb_htrans[1];
        hrdata_open_write = ahb_hwrite;
      end
    end
  end

  //-------------------------------------------------------------------------------------------------------------------
  // AHB master
  //-------------------------------------------------------------------------------------------------------------------

  int ahb_waits_min = 1000;
  int ahb_waits_max = 0;

  // result: 0 OKAY, 1 ERROR, 2 cut by a reset
  task automatic ahb(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata, output int result,
                     input bit [2:0] size = 3'd2);
    int waits;
    bit error_first;
    rdata = 0;
    result = 2;
    while (!rst_fab_n)
      @(posedge clk_fab);
    #(DRIVE);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge clk_fab);
    if (!rst_fab_n) begin
      ahb_hsel = 0;
      ahb_htrans = 0;
      return;
    end
    #(DRIVE);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    error_first = 0;
    forever begin
      @(posedge clk_fab);
      if (!rst_fab_n)
        return;
      if (ahb_hreadyout)
        break;
      if (ahb_hresp)
        error_first = 1;
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB access to 0x%03h never ends", address));
        return;
      end
    end
    rdata = ahb_hrdata;
    result = ahb_hresp ? 1 : 0;
    if (ahb_hresp && !error_first)
      fail($sformatf("AHB ERROR at 0x%03h without its first cycle", address));
    if (!ahb_hresp && error_first)
      fail($sformatf("AHB access at 0x%03h ends OKAY after an ERROR cycle", address));
    if (!ahb_hresp && (waits < 4 || waits > 12))
      $display("[%0.3f ns] AHB %s 0x%03h served after %0d wait states", sim_ps / 1000.0, write ? "write" : "read",
               address, waits);
    if (!ahb_hresp) begin
      if (waits < ahb_waits_min)
        ahb_waits_min = waits;
      if (waits > ahb_waits_max)
        ahb_waits_max = waits;
    end
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    int result;

    // ENABLE may rise at any point of the access, and must have fallen 40 ns after it
    if (address == 12'h004 && value[0])
      enable_written = 1;
    ahb(1, address, value, rdata, result);
    if (result != 0)
      fail($sformatf("register write 0x%03h ended with %0d", address, result));
    if (address == 12'h00C) begin
      scratch_model = value;
      scratch_other = value;
    end
    if (address == 12'h004 && !value[0]) begin
      enable_written = 0;
      enable_change_ps = stamp();
    end
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    int result;
    ahb(0, address, 0, value, result);
    if (result != 0)
      fail($sformatf("register read 0x%03h ended with %0d", address, result));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] seen;
    reg_read(address, seen);
    if ((seen & mask) != (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, seen, value, mask));
  endtask

  // An INCR read burst of word beats: NONSEQ, then for each later beat a BUSY cycle and a SEQ, as a master that
  // pauses inside its burst would issue them. The BUSY cycle must end at once with OKAY.
  task automatic ahb_read_burst(bit [11:0] address, int beats, output bit [31:0] rdata[$]);
    rdata = {};
    while (!rst_fab_n)
      @(posedge clk_fab);
    #(DRIVE);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    @(posedge clk_fab);
    for (int beat = 0; beat < beats; beat++) begin
      int waits;
      bit last;
      last = beat == beats - 1;

      // hold the next address phase through this beat's wait states
      #(DRIVE);
      ahb_htrans = last ? 2'b00 : 2'b01;
      ahb_hsel = !last;
      ahb_haddr = address + 12'(4 * (beat + 1));
      waits = 0;
      forever begin
        @(posedge clk_fab);
        if (ahb_hreadyout)
          break;
        waits++;
        if (waits > 200) begin
          fail($sformatf("AHB burst beat at 0x%03h never ends", address + 12'(4 * beat)));
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
          return;
        end
      end
      if (ahb_hresp)
        fail($sformatf("AHB burst beat at 0x%03h ended with ERROR", address + 12'(4 * beat)));
      if (waits < 4 || waits > 12)
        $display("[%0.3f ns] AHB burst beat 0x%03h served after %0d wait states", sim_ps / 1000.0,
                 address + 12'(4 * beat), waits);
      rdata.push_back(ahb_hrdata);
      if (last)
        break;

      // the BUSY cycle's own data phase, then the SEQ beat
      #(DRIVE);
      ahb_htrans = 2'b11;
      @(posedge clk_fab);
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("AHB BUSY cycle before 0x%03h was not answered at once with OKAY",
                       address + 12'(4 * (beat + 1))));
    end
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // host software
  //-------------------------------------------------------------------------------------------------------------------

  class nrx_command;
    int slot;
    bit [15:0] cid;
    int qid;
    longint base;
    longint length;
    int window;
  endclass

  int generation[512];
  bit slot_busy[512];
  int slot_queue[512];
  int queue_commands[256];
  bit queue_hd[256];
  bit queue_dd[256];
  int window_next = 1;
  int host_queues[$];

  task automatic host_forget();
    for (int s = 0; s < 512; s++) begin
      slot_busy[s] = 0;
    end
    for (int q = 0; q < 256; q++)
      queue_commands[q] = 0;
    host_queues = {};
  endtask

  // take freed slots back from the record stream
  task automatic host_collect();
    while (model.freed_slots.size() > 0) begin
      int slot;
      slot = model.freed_slots.pop_front();
      if (slot_busy[slot]) begin
        slot_busy[slot] = 0;
        if (queue_commands[slot_queue[slot]] > 0)
          queue_commands[slot_queue[slot]]--;
      end
    end
  endtask

  function automatic int free_slot(int bank = -1);
    int start;
    start = rng.range(0, 511);
    for (int i = 0; i < 512; i++) begin
      int s;
      s = (start + i) % 512;
      if (!slot_busy[s] && (bank < 0 || s % 2 == bank))
        return s;
    end
    return -1;
  endfunction

  task automatic open_queue(int qid, bit hd, bit dd);
    send_cmd(cmd_word(OP_OPEN, qid, 0, hd, dd));
    queue_hd[qid] = hd;
    queue_dd[qid] = dd;
    stream.not_before[qid] = stamp() + longint'(core_ns(120) * 1000.0);
  endtask

  task automatic close_queue(int qid);
    send_cmd(cmd_word(OP_CLOSE, qid, 0));
    stream.not_before[qid] = stamp() + longint'(core_ns(120) * 1000.0);
  endtask

  bit far_buffers = 0;
  bit [3:0] install_unused = 0;

  // install a buffer for a command on a queue; slot -1 picks a free one
  task automatic install(output nrx_command command, input int qid, input longint length, input int slot = -1,
                         input int misalign = -1);
    longint window;
    command = new();
    if (slot < 0)
      slot = free_slot();
    command.slot = slot;
    command.qid = qid;
    generation[slot]++;
    command.cid = {7'(generation[slot]), 9'(slot)};

    // A far buffer's window sets address bits 62:23 at random, and the buffer lies anywhere inside it. The model
    // keys a window by its low 32 bits, which are kept clear of the small numbers that near windows take.
    if (far_buffers) begin
      window = {8'(rng.range(1, 254)), rng.next() | 32'h0010_0000};
      while (model.regions.exists(int'(window)))
        window = {8'(rng.range(1, 254)), rng.next() | 32'h0010_0000};
      misalign = rng.range(0, (1 << WINDOW_SHIFT) - 1 - int'(length));
    end
    else begin
      window = window_next++;
      if (misalign < 0)
        misalign = rng.range(0, 4095);
    end
    command.window = int'(window);
    command.base = HOST_BASE + (window << WINDOW_SHIFT) + misalign;
    command.length = length;
    slot_busy[slot] = 1;
    slot_queue[slot] = qid;
    queue_commands[qid]++;
    send_cmd(cmd_word(OP_INSTALL, qid, command.cid, 0, 0, length, command.base) | {96'd0, install_unused, 28'd0});
  endtask

  // data PDUs of one command, ending with SUCCESS or with a CapsuleResp
  function automatic nrx_source command_pdus(nrx_command command, longint total, int pdu_min, int pdu_max,
                                             bit capsule, int r2t_percent, bit final_pdu = 1);
    nrx_source source;
    longint datao;
    bit hd;
    bit dd;
    bit damaged;
    source = new();
    datao = 0;
    hd = queue_hd[command.qid];
    dd = queue_dd[command.qid];

    // A recalled command ends with its SUCCESS PDU, since a CapsuleResp would then leave the order free.
    damaged = dd && rng.chance(traffic_damage_percent);
    if (damaged)
      capsule = 0;
    while (datao < total) begin
      int count;
      bit last;
      int damage;
      count = rng.range(pdu_min, pdu_max);
      if (count > total - datao)
        count = int'(total - datao);
      last = (datao + count == total) && final_pdu;
      damage = (damaged && rng.chance(40)) ? DAMAGE_DDGST : DAMAGE_NONE;
      if (damage != DAMAGE_NONE)
        damaged = 0;
      source.add(c2h_pdu(rng, command.cid, datao, count, last, last && !capsule, hd, dd, damage));
      if (rng.chance(r2t_percent))
        source.add(other_pdu(rng, 8'h09, 24, 0, hd));
      datao += count;
    end
    if (capsule && final_pdu)
      source.add(capsule_pdu(rng, command.cid, hd));
    return source;
  endfunction

  // traffic settings
  int traffic_damage_percent = 0;
  int traffic_queues = 16;
  int traffic_per_queue = 3;
  int traffic_total_min = 1024;
  int traffic_total_max = 16384;
  int traffic_pdu_min = 256;
  int traffic_pdu_max = 4096;
  int traffic_r2t_percent = 10;
  bit traffic_final = 1;
  bit traffic_stop = 0;
  int traffic_commands = 0;

  task automatic pick_queues(int count, bit digests_random = 1);
    bit used[256];
    host_queues = {};
    foreach (used[i])
      used[i] = 0;
    while (host_queues.size() < count) begin
      int q;
      q = (host_queues.size() == 0) ? 0 : ((host_queues.size() == 1) ? 255 : rng.range(0, 255));
      if (!used[q]) begin
        used[q] = 1;
        host_queues.push_back(q);
      end
    end
    foreach (host_queues[i])
      open_queue(host_queues[i], digests_random ? rng.chance(50) : 0, digests_random ? rng.chance(50) : 0);
  endtask

  // keeps every traffic queue stocked with commands until traffic_stop
  task automatic traffic();
    while (!traffic_stop) begin
      bit issued;
      issued = 0;
      host_collect();
      foreach (host_queues[i]) begin
        int q;
        q = host_queues[i];
        if (!traffic_stop && queue_commands[q] < traffic_per_queue && free_slot() >= 0) begin
          nrx_command command;
          nrx_source source;
          longint total;
          int epoch;
          epoch = reset_epoch;
          total = rng.range(traffic_total_min, traffic_total_max);
          install(command, q, total + rng.range(0, 64));
          if (epoch != reset_epoch)
            break;
          source = command_pdus(command, total, traffic_pdu_min, traffic_pdu_max, rng.chance(50),
                                traffic_r2t_percent, traffic_final);
          source.ready_ps = stamp() + longint'(core_ns(150) * 1000.0);
          stream.add_source(q, source);
          traffic_commands++;
          issued = 1;
        end
      end
      if (!issued)
        @(posedge clk_core);
    end
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // waits
  //-------------------------------------------------------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  // everything sent, every record seen, every write answered
  task automatic settle(int limit = 50000, string what = "traffic");
    int waited;
    waited = 0;
    while (waited < limit && !(stream.idle() && !s_axis_tvalid && cmd_queue.size() == 0 && model.pending() == 0 &&
                               writes_open() == 0 && record_have == 0)) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s did not settle: stream idle %0d, %0d records missing, %0d writes open", what,
                     stream.idle(), model.pending(), writes_open()));
      model.report_pending(6);
    end
    wait_core(20);
    host_collect();
  endtask

  task automatic wait_written(nrx_command command, longint count, int limit = 20000);
    int waited;
    nrx_region region;
    waited = 0;
    region = model.regions[command.window];
    while (waited < limit) begin
      longint done;
      done = 0;
      for (longint i = 0; i < count && i < region.writer.size(); i++)
        if (region.writer[i] >= 0)
          done++;
      if (done >= count)
        return;
      @(posedge clk_core);
      waited++;
    end
    fail($sformatf("bytes of cid 0x%04h never written", command.cid));
  endtask

  task automatic start_dut();
    rst_core_n = 0;
    rst_mac_n = 0;
    rst_fab_n = 0;
    #50.001;
    rst_fab_n = 1;
    #3.2;
    rst_mac_n = 1;
    #4.7;
    rst_core_n = 1;
    wait_core(4);
    reg_write(12'h004, 32'h1);
  endtask

  // Judge the clock gates once the run has settled: closed through an idle window, then open through a shift window
  // with scan_en at 1. Only the build of make gates has the checker on the gate cells; every other build (sign-off's
  // bench, gate simulation and mutants, make bench) says that the gates were not judged, and leaves scan_en at 0.
  localparam int GATE_IDLE_CYCLES = 32;
  localparam int GATE_SHIFT_CYCLES = 16;

  task automatic gate_windows();
    int gates;
    gates = nrx_gate_pkg::gates;
    if (gates == 0) begin
      $display("clock gates: not judged in this build (make gates binds the checker)");
      return;
    end
    if (gates != 4)
      fail($sformatf("%0d clock gate cells found, the plan gives 4", gates));
    wait_core(16);
    #(DRIVE);
    nrx_gate_pkg::idle_window = 1;
    wait_core(GATE_IDLE_CYCLES);
    #(DRIVE);
    nrx_gate_pkg::idle_window = 0;
    scan_en = 1;
    wait_core(2);
    #(DRIVE);
    nrx_gate_pkg::shift_window = 1;
    wait_core(GATE_SHIFT_CYCLES);
    #(DRIVE);
    nrx_gate_pkg::shift_window = 0;
    wait_core(2);
    #(DRIVE);
    scan_en = 0;
    wait_core(2);
    $display("clock gates: %0d gates, %0d gate edges judged idle (%0d passed), %0d judged in shift (%0d held back)",
             gates, nrx_gate_pkg::idle_checked, nrx_gate_pkg::idle_passed, nrx_gate_pkg::shift_checked,
             nrx_gate_pkg::shift_held);
    if (nrx_gate_pkg::idle_checked < gates * (GATE_IDLE_CYCLES - 1) ||
        nrx_gate_pkg::shift_checked < gates * (GATE_SHIFT_CYCLES - 1))
      fail("the clock gate windows judged fewer edges than they span");
    if (nrx_gate_pkg::idle_passed != 0)
      fail($sformatf("clock gates passed %0d edges while the engine was idle", nrx_gate_pkg::idle_passed));
    if (nrx_gate_pkg::shift_held != 0)
      fail($sformatf("clock gates held back %0d edges with scan_en at 1", nrx_gate_pkg::shift_held));
  endtask

  task automatic finish();
    settle(200000, "the end of the run");
    gate_windows();
    $display("AHB read data judged held at %0d clk_fab edges", hrdata_checked);
    if (txrd_edges < 10)
      fail("the crossing bus was never checked");
    $display("run %s: %0d beats, %0d records, %0d placed, %0d recalls, %0d writes, %0d core cycles", test_name,
             beats_accepted, model.records_seen, model.placed_seen, model.counters[EV_RECALLS], aw_count, core_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  endtask

  //-------------------------------------------------------------------------------------------------------------------
  // runs
  //-------------------------------------------------------------------------------------------------------------------

  `include "nrx_tb_line_rate.svh"
  `include "nrx_tb_runs.svh"
  `include "nrx_tb_runs_order.svh"
  `include "nrx_tb_runs_ports.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    // An AXI4 slave may hold AWREADY until it sees WVALID
    aw_waits_for_w = $test$plusargs("aw_waits_for_w");
    // Short PDUs may take later B responses than the 40 cycles of their own run
    void'($value$plusargs("b_delay_max=%d", short_b_delay_max));
    core_half = core_period / 2.0;
    seed_value = 64'(seed) * 64'd7919 + 64'(test_name.len());
    rng = new(seed_value);
    scan_rng = new(~seed_value);
    model = new();
    stream = new(rng);
    for (int s = 0; s < 512; s++) begin
      generation[s] = rng.range(0, 127);
      slot_busy[s] = 0;
      slot_queue[s] = 0;
    end
    for (int q = 0; q < 256; q++) begin
      queue_commands[q] = 0;
      queue_hd[q] = 0;
      queue_dd[q] = 0;
    end
    txrd_seen[0] = '0;
    txrd_seen[1] = '0;
    check_crc();
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    run_test();
  end

  // watchdog in simulated time; each run sets its own limit
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_us * 1000.0) begin
        $display("watchdog: run %s still going after %0.0f us", test_name, watchdog_us);
        $display("  cmd_ready %b, %0d commands queued, stream idle %0d, tvalid %b tready %b, %0d writes open, %0d records due",
                 cmd_ready, cmd_queue.size(), stream.idle(), s_axis_tvalid, s_axis_tready, writes_open(), model.pending());
        $display("  %0d traffic commands, stop %0d, %0d traffic queues, %0d beats", traffic_commands, traffic_stop,
                 host_queues.size(), beats_accepted);
        model.report_pending(6);
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    end
  end

endmodule


// Stannite-NRX latency testbench

// FIFO read of one beat: the read of the ingress payload macros
`define NRX_FIFO_READ dut.u_ing.read_now

`timescale 1ns/1ps

module nrx_latency_tb;
  import nrx_ref_pkg::*;

  localparam int BOUND = 10;
  localparam real DRIVE = 0.1;

  real core_period;
  int short_size;
  int seed;
  bit [63:0] seed_value;
  nrx_rng rng;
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

  always @(posedge clk_core)
    if (rst_core_n && `NRX_FIFO_READ)
      read_cycle.push_back(cycle);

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

  // commands
  bit [127:0] commands[$];
  int commands_taken = 0;

  always @(posedge clk_core) begin
    if (cmd_valid && cmd_ready) begin
      model.command(cmd_data);
      void'(commands.pop_front());
      commands_taken++;
    end
    #(DRIVE);
    cmd_valid = commands.size() > 0;
    if (commands.size() > 0)
      cmd_data = commands[0];
  end

  // write slave, always ready, with the latency of every beat
  int writes = 0;
  int responses = 0;
  longint due[$];
  int index[$];
  longint first_write[int];
  int worst_first = 0;
  int histogram[32];
  bit late[int];
  int late_first = 0;
  int worst_byte = 0;
  int measured = 0;

  longint addresses[$];
  int addressed = 0;

  always @(posedge clk_core) begin
    if (m_axi_awvalid) begin
      model.write_address(addressed, m_axi_awaddr);
      addresses.push_back(m_axi_awaddr);
      addressed++;
    end
    if (m_axi_wvalid && addresses.size() == 0)
      fail("W beat before its AW");
    else if (m_axi_wvalid) begin
      nrx_region region;
      longint address;
      address = addresses.pop_front();
      region = model.write_region[writes];
      model.write_data(writes, address, m_axi_wdata, m_axi_wstrb);
      if (region != null)
        for (int i = 0; i < 32; i++)
          if (m_axi_wstrb[i]) begin
            longint offset;
            int beat;
            int latency;
            offset = {address[63:5], 5'(i)} - region.base;
            beat = (offset >= 0 && offset < region.beat.size()) ? region.beat[offset] : -1;
            if (beat >= 0 && beat < read_cycle.size()) begin
              latency = int'(cycle - read_cycle[beat]);
              if (!first_write.exists(beat)) begin
                first_write[beat] = cycle;
                measured++;
                histogram[latency > 31 ? 31 : latency]++;
                if (latency > worst_first)
                  worst_first = latency;
              end
              if (latency > worst_byte)
                worst_byte = latency;
              if (latency > BOUND && !late.exists(beat)) begin
                late[beat] = 1;
                if (beat_first[beat])
                  late_first++;
                fail($sformatf("data of beat %0d reaches W %0d cycles after its FIFO read", beat, latency));
              end
            end
            else if (beat >= 0)
              fail($sformatf("byte of beat %0d written before its FIFO read", beat));
          end
      due.push_back(cycle + 4);
      index.push_back(writes);
      writes++;
    end
    if (m_axi_bvalid && m_axi_bready) begin
      model.response(index.pop_front(), 0);
      void'(due.pop_front());
      responses++;
    end
    #(DRIVE);
    m_axi_bvalid = due.size() > 0 && due[0] <= cycle;
  end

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
    commands.push_back(command_word(OP_OPEN, qid, 0, hd, dd, 0, 0));
    commands.push_back(command_word(OP_INSTALL, qid, cid, 0, 0, 1 << 20, base));
    source = new();
    datao = 0;
    for (int i = 0; i < 6; i++) begin
      int count;
      count = rng.range(100, 1500);
      source.add(c2h_pdu(rng, cid, datao, count, i == 5, i == 5, hd, dd));
      datao += count;
    end
    source.ready_ps = sim_ps + 300000;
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
    commands.push_back(command_word(OP_OPEN, qid, 0, 0, 0, 0, 0));
    for (int j = 0; j < 2; j++) begin
      cid[j] = {7'(rotation[j] + 1), 9'(slot[j])};
      commands.push_back(command_word(OP_INSTALL, qid, cid[j], 0, 0, 1 << 20,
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
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_value = seed;
    rng = new(seed_value);
    foreach (histogram[n])
      histogram[n] = 0;
    model = new();
    stream = new(rng);
    stream.min_beats = 1;
    stream.max_beats = 10;
    stream.gap_percent = 30;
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
    #100;
    while (!stream.idle() || s_axis_tvalid || model.pending() > 0 || due.size() > 0) begin
      #100;
      if ($realtime > 200000.0) begin
        fail("traffic did not finish");
        model.report_pending(5);
        break;
      end
    end
    $display("latency: %0d beats measured, worst first W %0d cycles, worst byte %0d cycles, bound %0d", measured,
             worst_first, worst_byte, BOUND);
    for (int n = 0; n < 32; n++)
      if (histogram[n] > 0)
        $display("  first W after %0d cycles: %0d beats", n, histogram[n]);
    $display("latency: %0d beats over the bound, %0d of them first in their segment", late.num(), late_first);
    $display("FIGURE latency_cycles %0d", worst_byte);
    if (measured < 500)
      fail($sformatf("only %0d beats measured", measured));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL latency: %0d mismatches", errors);
    $finish;
  end

endmodule

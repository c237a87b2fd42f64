// Register block bench

module tb_regs;

  import nrx_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  int core_half;
  int fab_half;
  int mac_half = 640;
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_mac = 1'b0;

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

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic core_ready = 1'b1;
  logic cfg_enable;
  logic [EVENTS-1:0] ev = '0;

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

  nrx_regs u_dut (
    .clk_fab(clk_fab),
    .clk_core(clk_core),
    .ahb_fab_rst_n(ahb_fab_rst_n),
    .ahb_core_rst_n(ahb_core_rst_n),
    .rst_core_sync_n(rst_core_sync_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .core_ready(core_ready),
    .fifo_rd_rst_n(fifo_rd_rst_n),
    .cfg_enable(cfg_enable),
    .ev(ev)
  );

  always #(core_half) clk_core = !clk_core;
  always #(fab_half) clk_fab = !clk_fab;
  always #(mac_half) clk_mac = !clk_mac;

  int errors = 0;
  int accesses = 0;
  int error_responses = 0;
  int min_cycles = 1000;
  int max_cycles = 0;
  bit events_on = 1'b0;
  bit events_dense = 1'b0;
  logic [31:0] event_count [EVENTS];
  logic [31:0] scratch_model = '0;
  logic control_model = 1'b0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 10) $display("regs: %0t ps: %s", $time, what);
  endfunction

  // events: random pulses, counted while clk_core is out of reset
  always @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      for (int n = 0; n < EVENTS; n++) event_count[n] = '0;
    end else begin
      for (int n = 0; n < EVENTS; n++) begin
        if (ev[n]) event_count[n] = event_count[n] + 1;
      end
    end
    if (events_dense) begin
      // stop counter n at 0x10000 + n, right on and just past its carry
      logic [EVENTS-1:0] pulse;
      pulse = ~EVENTS'($urandom) | ~EVENTS'($urandom);
      for (int n = 0; n < EVENTS; n++) begin
        if (event_count[n] + 32'(ev[n]) >= 32'h10000 + 32'(n)) pulse[n] = 1'b0;
      end
      ev <= pulse;
    end else begin
      ev <= events_on ? EVENTS'($urandom) & EVENTS'($urandom) : '0;
    end
  end

  // reset response on the bus, from the first edge after assertion
  logic fab_reset_seen = 1'b0;
  always @(posedge clk_fab) begin
    if (fab_reset_seen && !rst_fab_n && (!ahb_hreadyout || ahb_hresp)) fail("bus not idle OKAY during rst_fab_n");
    fab_reset_seen <= !rst_fab_n;
  end

  // One access, address phase then data phase, abandoned if rst_fab_n cuts it.
  // Cycles counts the data phase in clk_fab cycles.
  task automatic access(input bit write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                        output bit cut, output int cycles);
    cut = 1'b0;
    error = 1'b0;
    cycles = 0;
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge clk_fab iff ahb_hreadyout);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    forever begin
      @(posedge clk_fab);
      cycles++;
      if (!rst_fab_n) begin
        cut = 1'b1;
        break;
      end
      if (ahb_hresp && !ahb_hreadyout) begin
        @(posedge clk_fab);
        cycles++;
        if (!(ahb_hresp && ahb_hreadyout)) fail("ERROR response not two cycles");
        error = 1'b1;
        break;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp) fail("ERROR without its first cycle");
        rdata = ahb_hrdata;
        break;
      end
      if (cycles > 200) begin
        fail("access never ends");
        break;
      end
    end
    accesses++;
    if (error) error_responses++;
    if (!error && !cut) begin
      if (cycles < min_cycles) min_cycles = cycles;
      if (cycles > max_cycles) max_cycles = cycles;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    bit error;
    bit cut;
    int cycles;
    access(1'b0, address, 3'd2, '0, rdata, error, cut, cycles);
    if (error) fail($sformatf("%s read ended with ERROR", name));
    else if (rdata !== value) fail($sformatf("%s read %h, expected %h", name, rdata, value));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    bit error;
    bit cut;
    int cycles;
    access(1'b1, address, 3'd2, value, rdata, error, cut, cycles);
    if (error) fail($sformatf("%s write ended with ERROR", name));
    if (address == 12'h004) control_model = value[0];
    if (address == 12'h00C) scratch_model = value;
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] rdata;
    bit error;
    bit cut;
    int cycles;
    access(write, address, size, 32'hdead_beef, rdata, error, cut, cycles);
    if (!error) fail($sformatf("access at %h size %0d did not end with ERROR", address, size));
  endtask

  // Back-to-back accesses with each address phase held during the previous
  // data phase, as a pipelining master does. Some hit an unmapped word.
  task automatic pipelined(input int count);
    logic [11:0] address;
    logic write;
    logic [31:0] value;
    bit data_phase;
    logic [11:0] data_address;
    logic data_write;
    logic [31:0] data_value;
    logic [31:0] expected_scratch;
    int issued;
    expected_scratch = scratch_model;
    data_phase = 1'b0;
    issued = 0;
    #1;
    forever begin
      // present the next address phase
      if (issued < count) begin
        case ($urandom_range(3))
          0: address = 12'h000;
          1: address = 12'h00C;
          2: address = 12'h00C;
          default: address = 12'h014;
        endcase
        write = address == 12'h00C && $urandom_range(1) == 1;
        value = $urandom;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
        ahb_hsize = 3'd2;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end

      // wait for the edge that ends the data phase and takes the address
      @(posedge clk_fab iff ahb_hreadyout);
      if (data_phase) begin
        if (data_address == 12'h014) begin
          if (!ahb_hresp) fail("pipelined unmapped access without ERROR");
        end else if (ahb_hresp) begin
          fail($sformatf("pipelined access at %h ended with ERROR", data_address));
        end else if (!data_write) begin
          logic [31:0] expected;
          expected = data_address == 12'h000 ? 32'h4E52_5801 : expected_scratch;
          if (ahb_hrdata !== expected) begin
            fail($sformatf("pipelined read at %h gave %h, expected %h", data_address, ahb_hrdata, expected));
          end
        end
        accesses++;
      end
      if (issued >= count) break;
      issued++;
      data_phase = 1'b1;
      data_address = address;
      data_write = write;
      data_value = value;
      if (write) expected_scratch = value;
      #1;
      ahb_hwdata = value;
    end
    scratch_model = expected_scratch;
  endtask

  // read every register against the model
  task automatic check_all();
    expect_read(12'h000, 32'h4E52_5801, "ID");
    expect_read(12'h004, {31'd0, control_model}, "CONTROL");
    expect_read(12'h008, {30'd0, !fifo_rd_rst_n, !core_ready}, "STATUS");
    expect_read(12'h00C, scratch_model, "SCRATCH");
    expect_read(12'h010, 32'(SLOTS), "PARAMS");
    for (int n = 0; n < EVENTS; n++) begin
      expect_read(12'h040 + 12'(4 * n), event_count[n], $sformatf("counter %0d", n));
    end
  endtask

  // alternate writes and reads so that a stale acknowledge shows
  task automatic check_phase();
    for (int i = 0; i < 6; i++) begin
      logic [31:0] value;
      value = $urandom;
      expect_write(12'h00C, value, "SCRATCH");
      expect_read(12'h00C, value, "SCRATCH after write");
    end
  endtask

  // cut an access with one reset at an offset from its address phase
  task automatic cut_access(input bit core, input bit write, input int offset_ps);
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit cut;
    int cycles;
    value = $urandom;
    fork
      access(write, 12'h00C, 3'd2, value, rdata, error, cut, cycles);
      begin
        @(posedge clk_fab iff (ahb_htrans == 2'b10));
        #(offset_ps);
        if (core) rst_core_n = 1'b0;
        else rst_fab_n = 1'b0;
      end
    join
    if (core) begin
      // the access ends on its own, with OKAY or ERROR
      if (cut) fail("core reset cut the bus access");

      // accesses inside the reset end with ERROR
      expect_error(1'b0, 12'h000, 3'd2);
      expect_error(1'b1, 12'h00C, 3'd2);
      #(2 * $urandom_range(20000) + 1);
      rst_core_n = 1'b1;
      scratch_model = '0;
      control_model = 1'b0;
    end else begin
      #(2 * $urandom_range(20000, 15000) + 40001);
      rst_fab_n = 1'b1;
      @(posedge clk_fab);
      @(posedge clk_fab);
      @(posedge clk_fab);
      // a cut write is lost unless clk_core had served it already
      if (write) begin
        access(1'b0, 12'h00C, 3'd2, '0, rdata, error, cut, cycles);
        if (error || (rdata !== scratch_model && rdata !== value)) begin
          fail($sformatf("SCRATCH %h after a cut write of %h over %h", rdata, value, scratch_model));
        end
        scratch_model = rdata;
      end
    end
    wait (rst_core_sync_n && ahb_core_rst_n && ahb_fab_rst_n);
    check_phase();
  endtask

  // start a write and a read in the first clk_fab edges after rst_fab_n ends
  task automatic access_after_fab_reset(input int edges);
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit cut;
    int cycles;
    value = $urandom;
    rst_fab_n = 1'b0;
    #(2 * $urandom_range(25000, 20000) + 1);
    rst_fab_n = 1'b1;
    repeat (edges) @(posedge clk_fab);
    access(1'b1, 12'h00C, 3'd2, value, rdata, error, cut, cycles);
    if (error || cut) fail($sformatf("write %0d edges after rst_fab_n did not end OKAY", edges));
    else scratch_model = value;
    expect_read(12'h00C, scratch_model, "SCRATCH after a write next to rst_fab_n");
    rst_fab_n = 1'b0;
    #(2 * $urandom_range(25000, 20000) + 1);
    rst_fab_n = 1'b1;
    repeat (edges) @(posedge clk_fab);
    expect_read(12'h00C, scratch_model, "SCRATCH read next to rst_fab_n");
  endtask

  logic [11:0] unmapped [7] = '{12'h014, 12'h018, 12'h03C, 12'h070, 12'h074, 12'h100, 12'hFFC};

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    core_half = 2 * $urandom_range(350, 200);
    fab_half = 2 * $urandom_range(900, 500);
    if (seed == 1) begin
      core_half = 500;
      fab_half = 1250;
    end
    $display("regs: seed %0d, clk_core %0d ps, clk_fab %0d ps", seed, 2 * core_half, 2 * fab_half);

    #(60001);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    wait (rst_core_sync_n && ahb_core_rst_n && ahb_fab_rst_n);

    $display("regs: reset values and every register");
    check_all();
    core_ready = 1'b0;
    expect_read(12'h008, 32'h1, "STATUS during clear");
    core_ready = 1'b1;

    $display("regs: writes, read-only registers and CONTROL.ENABLE");
    check_phase();
    expect_write(12'h004, 32'hffff_ffff, "CONTROL");
    repeat (2) @(posedge clk_core);
    if (cfg_enable !== 1'b1) fail("cfg_enable does not follow CONTROL");
    expect_write(12'h000, 32'h1234_5678, "ID");
    expect_write(12'h010, 32'hf, "PARAMS");
    expect_write(12'h040, 32'h55, "counter 0");
    check_all();
    expect_write(12'h004, 32'h0, "CONTROL");
    repeat (2) @(posedge clk_core);
    if (cfg_enable !== 1'b0) fail("cfg_enable does not follow CONTROL");

    $display("regs: errors for unmapped, other sizes and unaligned");
    foreach (unmapped[i]) begin
      expect_error(i % 2, unmapped[i], 3'd2);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) expect_error(size % 2, 12'h00C, 3'(size));
    end
    expect_error(1'b0, 12'h001, 3'd2);
    expect_error(1'b1, 12'h00E, 3'd2);
    expect_error(1'b0, 12'h043, 3'd2);
    for (int i = 0; i < 40; i++) begin
      logic [11:0] address;
      address = 12'($urandom);
      if (address[1:0] != 0 || (address > 12'h010 && address < 12'h040) || address > 12'h06C) begin
        expect_error(address[2], address, 3'd2);
      end
    end
    check_phase();

    $display("regs: pipelined accesses");
    pipelined(300);
    check_all();

    $display("regs: accesses are served during rst_mac_n");
    rst_mac_n = 1'b0;
    check_all();
    check_phase();
    rst_mac_n = 1'b1;

    $display("regs: counters");
    events_on = 1'b1;
    #(3000000);
    events_on = 1'b0;
    repeat (4) @(posedge clk_core);
    check_all();

    // carry into the high halves
    events_dense = 1'b1;
    repeat (90000) @(posedge clk_core);
    events_dense = 1'b0;
    repeat (4) @(posedge clk_core);
    for (int n = 0; n < EVENTS; n++) begin
      if (event_count[n] != 32'h10000 + 32'(n)) fail($sformatf("counter %0d missed its stop", n));
    end
    check_all();

    $display("regs: rst_core_n and rst_fab_n across an access");
    for (int step = 0; step < 32; step++) begin
      for (int kind = 0; kind < 4; kind++) begin
        events_on = 1'b1;
        cut_access(kind < 2, kind % 2, step * (2 * fab_half / 8) + 2 * $urandom_range(100) + 1);
        events_on = 1'b0;
        repeat (4) @(posedge clk_core);
        check_all();
      end
    end

    $display("regs: accesses in the first edges after rst_fab_n");
    for (int step = 0; step < 24; step++) begin
      access_after_fab_reset(step % 4);
      check_all();
    end

    $display("regs: %0d accesses, %0d ERROR, served in %0d to %0d cycles",
             accesses, error_responses, min_cycles, max_cycles);
    if (min_cycles < 4 || max_cycles > 12) fail("access length outside 4 to 12 cycles");
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1, "regs: %0d errors", errors);
    $finish;
  end

  // stop a bench that hangs
  initial begin
    #(400000000);
    $display("regs: timed out");
    $display("0 passed, 1 failed");
    $fatal(1, "regs: timed out");
  end

endmodule

// Reset from an unknown state

`timescale 1ns/1ps

module nrx_xprop_tb;
  import nrx_pkg::*;

  localparam real RESET_NS = 40.0;
  localparam int CLEAR_LIMIT = 400;
  localparam int IDLE_CYCLES = 2000;
  localparam int CONTROLS = 8;

  // clocks, each on a phase of its own
  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_fab = 1'b0;

  initial forever #0.5 clk_core = !clk_core;
  initial begin
    #0.31;
    forever #0.64 clk_mac = !clk_mac;
  end
  initial begin
    #0.77;
    forever #1.25 clk_fab = !clk_fab;
  end

  // ports
  logic rst_core_n = 1'b1;
  logic rst_mac_n = 1'b1;
  logic rst_fab_n = 1'b1;

  logic s_axis_tready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic m_axi_awvalid;
  logic [63:0] m_axi_awaddr;
  logic m_axi_wvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_bready;
  logic cmd_ready;
  logic cpl_valid;
  logic [63:0] cpl_data;
  logic [287:0] txrd_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Every input is held idle and known, so any unknown at an output comes from the block's own state.
  nrx u_nrx (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_fab_n(rst_fab_n),
    .s_axis_tdata('0),
    .s_axis_tkeep('0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(1'b1),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'b1),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(2'b00),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data('0),
    .cpl_valid(cpl_valid),
    .cpl_ready(1'b1),
    .cpl_data(cpl_data),
    .txrd_in('0),
    .txrd_out(txrd_out),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // control outputs and the clocks whose first edge after assertion makes each one known
  logic [CONTROLS-1:0] control;
  assign control = {cpl_valid, cmd_ready, m_axi_bready, m_axi_wvalid, m_axi_awvalid, ahb_hresp, ahb_hreadyout,
                    s_axis_tready};

  string control_name [CONTROLS] = '{"s_axis_tready", "ahb_hreadyout", "ahb_hresp", "m_axi_awvalid",
                                     "m_axi_wvalid", "m_axi_bready", "cmd_ready", "cpl_valid"};

  localparam logic [CONTROLS-1:0] CORE_OWNED = 8'b1111_1000;
  localparam logic [CONTROLS-1:0] MAC_OWNED = 8'b0000_0001;
  localparam logic [CONTROLS-1:0] FAB_OWNED = 8'b0000_0110;

  logic [CONTROLS-1:0] armed = '0;
  logic [CONTROLS-1:0] reported = '0;
  string phase = "power-up";
  int samples = 0;
  int failures = 0;

  // sample every output just after any clock or reset edge
  // The sample waits 50 ps so that the edge's own updates have settled, and every output is steady then
  // because the inputs never move.
  always @(clk_core or clk_mac or clk_fab or rst_core_n or rst_mac_n or rst_fab_n) begin
    #0.05;
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (armed[i] && $isunknown(control[i]) && !reported[i]) begin
        reported[i] = 1'b1;
        failures++;
        $error("xprop: %s is %b at %t during %s", control_name[i], control[i], $realtime, phase);
      end
    end
  end

  // arm the outputs of each asserted reset at the first edge of its clock
  task automatic arm_after_edges(input logic core, input logic mac, input logic fab);
    fork
      if (core) begin
        @(posedge clk_core);
        armed |= CORE_OWNED;
      end
      if (mac || core) begin
        repeat (3) @(posedge clk_mac);
        armed |= MAC_OWNED;
      end
      if (fab) begin
        @(posedge clk_fab);
        armed |= FAB_OWNED;
      end
    join_none
  endtask

  // count the unknown bits of the data outputs
  function automatic int unknown_bits(input logic [287:0] value);
    int count = 0;
    for (int i = 0; i < 288; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  task automatic report_data();
    $display("xprop: %t unknown data bits: ahb_hrdata %0d, m_axi_awaddr %0d, m_axi_wdata %0d, m_axi_wstrb %0d, cpl_data %0d, txrd_out %0d, scan_out %0d",
             $realtime, unknown_bits(288'(ahb_hrdata)), unknown_bits(288'(m_axi_awaddr)),
             unknown_bits(288'(m_axi_wdata)), unknown_bits(288'(m_axi_wstrb)), unknown_bits(288'(cpl_data)),
             unknown_bits(txrd_out), unknown_bits(288'(scan_out)));
  endtask

  // assert the chosen resets for the minimum time, then idle through the clear
  task automatic pulse_resets(input string name, input logic core, input logic mac, input logic fab,
                             input real delay_ns);
    int cycles;

    phase = name;
    reported = '0;
    #(delay_ns);
    $display("xprop: %t %s asserted", $realtime, name);
    if (core) rst_core_n = 1'b0;
    if (mac) rst_mac_n = 1'b0;
    if (fab) rst_fab_n = 1'b0;
    arm_after_edges(core, mac, fab);

    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    $display("xprop: %t %s released, controls %b", $realtime, name, control);

    // wait out the memory clear
    if (core) begin
      cycles = 0;
      do begin
        @(posedge clk_core);
        cycles++;
      end while (cmd_ready !== 1'b1 && cycles < CLEAR_LIMIT);
      if (cmd_ready !== 1'b1) begin
        failures++;
        $error("xprop: cmd_ready is %b at %t, %0d cycles after %s", cmd_ready, $realtime, cycles, name);
      end else begin
        $display("xprop: %t memory clear over %0d cycles after release", $realtime, cycles);
      end
    end

    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("xprop: %t %0d idle cycles done, controls %b", $realtime, IDLE_CYCLES, control);
    report_data();
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 10);
    $display("xprop: start with every flop and memory unknown, controls %b", control);

    // Assert the first reset ahead of every clock edge. Edges taken with an unknown reset run the else
    // branches and can set a flop that its reset misses, which would hide exactly the fault sought here.
    pulse_resets("all resets", 1'b1, 1'b1, 1'b1, 0.1);
    if (armed !== '1) begin
      failures++;
      $error("xprop: outputs %b never armed", ~armed);
    end
    pulse_resets("rst_core_n alone", 1'b1, 1'b0, 1'b0, $urandom_range(0, 2499) / 1000.0);
    pulse_resets("rst_mac_n alone", 1'b0, 1'b1, 1'b0, $urandom_range(0, 2499) / 1000.0);
    pulse_resets("rst_fab_n alone", 1'b0, 1'b0, 1'b1, $urandom_range(0, 2499) / 1000.0);

    if (failures == 0) begin
      $display("xprop: PASS, %0d samples of %0d controls, none unknown", samples, CONTROLS);
    end else begin
      $display("xprop: FAIL, %0d unknown outputs in %0d samples", failures, samples);
    end
    $finish;
  end

endmodule

// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  // Shifts past the longest chain, so that every chain delivers at least this many bits.
  localparam int DELIVERED = 256;
  localparam int WALK = 64;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int SHIFTS = longest() + DELIVERED;

  // The pattern starts as 0011 repeated, offset by the chain, and goes on as a hashed sequence, so that a
  // latency wrong by a multiple of four is caught too.
  function automatic bit pattern(int chain, int shift);
    int unsigned mixed;
    if (shift < WALK) return bit'(((shift + chain) >> 1) & 1);
    mixed = shift * 32'h9e3779b1 ^ chain * 32'h85ebca77;
    mixed = (mixed ^ (mixed >> 15)) * 32'h2c1b3c6d;
    mixed = (mixed ^ (mixed >> 12)) * 32'h297a2d39;
    return mixed[16];
  endfunction

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit observed [CHAINS][SHIFTS + 1];

  // shift mode: one clock on every clock port, resets released
  nrx dut (
    .clk_core(shift_clock),
    .clk_mac(shift_clock),
    .clk_fab(shift_clock),
    .rst_core_n(1'b1),
    .rst_mac_n(1'b1),
    .rst_fab_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // latency and polarity at which a chain's output agrees with the pattern; latency -1 if none
  function automatic int delivered_after(int chain, output bit inverted);
    for (int latency = 0; latency <= SHIFTS - 16; latency++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit agrees = 1'b1;
        for (int shift = latency; shift <= SHIFTS && agrees; shift++)
          agrees = observed[chain][shift] == (pattern(chain, shift - latency) ^ INVERT[chain] ^ polarity[0]);
        inverted = polarity[0];
        if (agrees) return latency;
      end
    end
    return -1;
  endfunction

  initial begin
    int flops;
    int good;
    int total;
    int errors;
    int latency;
    bit inverted;

    flops = 0;
    good = 0;
    total = 0;
    foreach (LENGTH[chain]) total += LENGTH[chain];
    $display("scan flush: %0d chains, %0d flops, %0d shifts", CHAINS, total, SHIFTS);

    // sample each output, then drive the next bit and clock once
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern(chain, shift);
      end
      if (shift % 100 == 0) $display("scan flush: shift %0d of %0d", shift, SHIFTS);
      #1 shift_clock = 1'b1;
      #1 shift_clock = 1'b0;
    end

    // compare every bit past each chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int shift = LENGTH[chain]; shift <= SHIFTS; shift++)
        if (observed[chain][shift] != (pattern(chain, shift - LENGTH[chain]) ^ INVERT[chain])) errors++;
      if (errors == 0) begin
        good++;
        flops += LENGTH[chain];
      end else begin
        latency = delivered_after(chain, inverted);
        if (latency < 0)
          $display("scan flush: chain %0d FAIL: %0d of %0d bits wrong, pattern never delivered", chain, errors,
                   SHIFTS + 1 - LENGTH[chain]);
        else
          $display("scan flush: chain %0d FAIL: delivered%s after %0d shifts, length %0d", chain,
                   inverted ? " inverted" : "", latency, LENGTH[chain]);
      end
    end

    $display("scan flush: %0d of %0d chains delivered their pattern, %0d flops", good, CHAINS, flops);
    if (good == CHAINS) $display("scan flush: PASS");
    else $display("scan flush: FAIL");
    $finish;
  end

endmodule

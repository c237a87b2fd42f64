// Clock-gate checker for make gates
//
// Bound to the gate cell (ICGx4_ASAP7_75t_L), so it sits on the four regional gates of the RTL (plan, Clocks).
// The top-level bench opens two windows at the end of every run and reads the counts of nrx_gate_pkg: in the idle
// window no gate may pass an edge, since each enable is an OR of valid flags that are all low once the engine is
// idle; in the shift window, with scan_en at 1, every gate must pass every edge (hand-off sheet, Clock trunk: scan
// shift holds every gate open). Sign-off's bench may not reach inside the design, so this file is not one of the
// bench's files in design.json.

`timescale 1ns/1ps

module nrx_gate_check (
  input wire CLK,
  input wire GCLK
);
  bit passed = 0;
  bit idle_armed = 0;
  bit shift_armed = 0;
  int reported = 0;

  initial nrx_gate_pkg::gates++;

  always @(posedge GCLK)
    passed = 1;

  // judged at the falling edge, half a cycle after the rising edge that the gate passed or held
  always @(negedge CLK) begin
    if (idle_armed) begin
      nrx_gate_pkg::idle_checked++;
      if (passed) begin
        nrx_gate_pkg::idle_passed++;
        if (reported++ < 3)
          $display("[%0.3f ns] clock gate %m passed an edge in an idle window", $realtime);
      end
    end
    if (shift_armed) begin
      nrx_gate_pkg::shift_checked++;
      if (!passed) begin
        nrx_gate_pkg::shift_held++;
        if (reported++ < 3)
          $display("[%0.3f ns] clock gate %m held an edge back with scan_en at 1", $realtime);
      end
    end
    passed = 0;
    idle_armed = nrx_gate_pkg::idle_window;
    shift_armed = nrx_gate_pkg::shift_window;
  end
endmodule

bind ICGx4_ASAP7_75t_L nrx_gate_check u_gate_check (.CLK(CLK), .GCLK(GCLK));

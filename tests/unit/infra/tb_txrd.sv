// Crossing bus latency bench

module tb_txrd;

  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic [287:0] txrd_in;
  logic [287:0] txrd_out;
  logic [287:0] history [3];
  int cycles = 0;
  int checked = 0;
  int failed = 0;

  nrx_txrd u_dut (
    .clk(clk),
    .txrd_in(txrd_in),
    .txrd_out(txrd_out)
  );

  always #500 clk = !clk;

  function automatic logic [287:0] random_word();
    logic [287:0] word;
    for (int i = 0; i < 9; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  // drive a new word after every edge and compare with two edges back
  initial begin
    txrd_in = random_word();
    repeat (2000) begin
      @(posedge clk);
      history[2] = history[1];
      history[1] = history[0];
      history[0] = txrd_in;
      cycles++;
      #1;
      if (cycles >= 2) begin
        checked++;
        if (txrd_out !== history[1]) begin
          failed++;
          if (failed < 5) $display("txrd: cycle %0d out %h expected %h", cycles, txrd_out, history[1]);
        end
      end
      txrd_in = random_word();
    end
    $display("txrd: %0d cycles compared, latency 2", checked);
    $display("%0d passed, %0d failed", failed == 0 ? 1 : 0, failed == 0 ? 0 : 1);
    if (failed != 0) $fatal(1, "txrd: %0d mismatches", failed);
    $finish;
  end

endmodule

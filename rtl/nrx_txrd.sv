// Crossing bus

module nrx_txrd (
  input  logic clk,
  input  logic [287:0] txrd_in,
  output logic [287:0] txrd_out
);

  logic [287:0] txrd_stage1;
  logic [287:0] txrd_stage2;

  // pass through two stages, next to the south and north pins
  always_ff @(posedge clk) begin
    txrd_stage1 <= txrd_in;
    txrd_stage2 <= txrd_stage1;
  end

  assign txrd_out = txrd_stage2;

endmodule

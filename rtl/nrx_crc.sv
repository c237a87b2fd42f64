// Data digest unit

module nrx_crc (
  input  logic clk,
  input  logic rst_n,
  output logic wake,

  // control from the parser
  input  logic feed,
  input  logic mem_enable,
  input  logic mem_write,
  input  logic [7:0] mem_address,
  input  logic [1:0] mem_source,
  input  logic ra_load,
  input  logic ra_from_wb,
  input  logic ra_arriving,
  input  logic stage3_load,
  input  logic stage4_load,
  input  logic wb_load,
  input  logic advance,

  // lanes
  input  logic [255:0] data,
  input  logic [5:0] lane0_start,
  input  logic [5:0] lane0_end,
  input  logic lane0_fresh,
  input  logic [5:0] lane1_start,
  input  logic [5:0] lane1_end,
  input  logic keep_lane1,
  output logic lane0_ok,
  output logic lane1_ok
);

  localparam logic [31:0] INIT = 32'hFFFFFFFF;

  // A partial taken at the end of a short beat has run on through the zero bytes up to lane 31,
  // so it is kept with that count and placed as many bytes later in the next beat.
  typedef struct packed {
    logic [5:0] zeros;
    logic [31:0] state;
  } partial_t;

  partial_t partial;
  partial_t ahead;
  partial_t restore3;
  partial_t written_back;
  partial_t next_partial;
  logic [63:0] mem_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] mem_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] lane0_in;
  logic [31:0] lane0_out;
  logic [31:0] lane1_out;
  logic [5:0] lane0_place;

  // partial digests per queue
  always_comb begin
    case (mem_source)
      2'd1: mem_wdata = {26'd0, written_back};
      2'd2: mem_wdata = {26'd0, partial};
      default: mem_wdata = '0;
    endcase
  end

  nrx_ram_256x64 u_partials (
    .clk(clk),
    .enable(mem_enable),
    .write(mem_write),
    .address(mem_address),
    .write_data(mem_wdata),
    .read_data(mem_rdata)
  );

  // lanes
  assign lane0_in = lane0_fresh ? INIT : partial.state;
  assign lane0_place = lane0_fresh ? lane0_start : partial.zeros;

  nrx_crc_lane u_lane0 (
    .data(data),
    .run_start(lane0_start),
    .run_end(lane0_end),
    .state_place(lane0_place),
    .state_in(lane0_in),
    .state_out(lane0_out),
    .ok(lane0_ok)
  );

  nrx_crc_lane u_lane1 (
    .data(data),
    .run_start(lane1_start),
    .run_end(lane1_end),
    .state_place(lane1_start),
    .state_in(INIT),
    .state_out(lane1_out),
    .ok(lane1_ok)
  );

  // state of the running queue, replaced by the restored one when a queue switches in
  always_comb begin
    if (keep_lane1) begin
      next_partial.state = lane1_out;
      next_partial.zeros = 6'd32 - lane1_end;
    end else begin
      next_partial.state = lane0_out;
      next_partial.zeros = 6'd32 - lane0_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial <= '{zeros: 6'd0, state: INIT};
    end else if (stage4_load) begin
      partial <= restore3;
    end else if (advance) begin
      partial <= next_partial;
    end
  end

  // restore path, moving with the beat that switches queues
  always_ff @(posedge clk) begin
    if (ra_load) begin
      ahead <= ra_from_wb ? written_back : mem_rdata[37:0];
    end
    // a queue that switches in during the cycle its entry arrives takes it from the memory
    if (stage3_load) begin
      restore3 <= ra_arriving ? mem_rdata[37:0] : ahead;
    end
    if (wb_load) begin
      written_back <= advance ? next_partial : partial;
    end
  end

  assign wake = feed;

endmodule

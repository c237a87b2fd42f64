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
  localparam logic [31:0] POLY = 32'h82F63B78;

  function automatic logic [31:0] crc_byte(input logic [31:0] state_in, input logic [7:0] value);
    logic [31:0] s;
    s = state_in ^ {24'd0, value};
    for (int b = 0; b < 8; b++) begin
      s = s[0] ? ((s >> 1) ^ POLY) : (s >> 1);
    end
    return s;
  endfunction

  // A state placed at byte p of the lane window runs through the 32 - p bytes to the window's end, so each
  // place has its own 32 by 32 matrix, and places past 32 contribute nothing.
  function automatic logic [63:0][31:0][31:0] advance_table();
    logic [63:0][31:0][31:0] t;
    logic [31:0] s;
    for (int p = 0; p < 64; p++) begin
      for (int j = 0; j < 32; j++) begin
        s = (p <= 32) ? (32'd1 << j) : 32'd0;
        for (int z = 0; z < 32 - p; z++) begin
          s = crc_byte(s, 8'd0);
        end
        for (int i = 0; i < 32; i++) begin
          t[p][i][j] = s[i];
        end
      end
    end
    return t;
  endfunction

  // the initial state at each place, for a run that starts in the beat
  function automatic logic [63:0][31:0] fresh_table();
    logic [63:0][31:0] t;
    t = '0;
    for (int p = 0; p <= 32; p++) begin
      t[p] = INIT;
      for (int z = 0; z < 32 - p; z++) begin
        t[p] = crc_byte(t[p], 8'd0);
      end
    end
    return t;
  endfunction

  localparam logic [63:0][31:0][31:0] ADVANCE = advance_table();
  localparam logic [63:0][31:0] FRESH = fresh_table();

  // places at which each state bit reaches each term bit
  function automatic logic [31:0][31:0][32:0] place_sets();
    logic [31:0][31:0][32:0] c;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        for (int p = 0; p <= 32; p++) begin
          c[i][j][p] = ADVANCE[p][i][j];
        end
      end
    end
    return c;
  endfunction

  localparam logic [31:0][31:0][32:0] PLACES = place_sets();

  function automatic logic [32:0] place_of_zeros(input logic [5:0] zeros);
    logic [32:0] h;
    for (int p = 0; p <= 32; p++) begin
      h[p] = zeros == 6'(p);
    end
    return h;
  endfunction

  function automatic logic [32:0] place_after_end(input logic [5:0] run_end);
    logic [32:0] h;
    for (int p = 0; p <= 32; p++) begin
      h[p] = run_end == 6'(32 - p);
    end
    return h;
  endfunction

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
  logic [32:0] partial_place;
  logic [31:0][31:0] partial_row;
  logic [31:0] partial_term;
  logic [31:0] fresh0_term;
  logic [31:0] fresh1_term;
  logic [31:0] lane0_term;
  logic [31:0] lane0_out;
  logic [31:0] lane1_out;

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

  // state terms, placed apart from the data so the state loop holds one 32-input XOR tree
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        partial_row[i][j] = |(partial_place & PLACES[i][j]);
      end
      partial_term[i] = ^(partial.state & partial_row[i]);
    end
  end

  assign fresh0_term = FRESH[lane0_start];
  assign fresh1_term = FRESH[lane1_start];
  assign lane0_term = lane0_fresh ? fresh0_term : partial_term;

  // lanes

  nrx_crc_lane u_lane0 (
    .data(data),
    .run_start(lane0_start),
    .run_end(lane0_end),
    .state_term(lane0_term),
    .state_out(lane0_out),
    .ok(lane0_ok)
  );

  nrx_crc_lane u_lane1 (
    .data(data),
    .run_start(lane1_start),
    .run_end(lane1_end),
    .state_term(fresh1_term),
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

  // The place of the state is also kept one-hot, which takes the decode of the zero count out of the loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial <= '{zeros: 6'd0, state: INIT};
      partial_place <= place_of_zeros(6'd0);
    end else if (stage4_load) begin
      partial <= restore3;
      partial_place <= place_of_zeros(restore3.zeros);
    end else if (advance) begin
      partial <= next_partial;
      partial_place <= place_after_end(keep_lane1 ? lane1_end : lane0_end);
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
    // read only in the cycle after a switch, like the parser's write-back entry
    written_back <= advance ? next_partial : partial;
  end

  assign wake = feed;

endmodule

// Data digest lane

module nrx_crc_lane (
  input  logic [255:0] data,
  input  logic [5:0] run_start,
  input  logic [5:0] run_end,
  input  logic [31:0] state_term,
  output logic [31:0] state_out,
  output logic ok
);

  localparam logic [31:0] POLY = 32'h82F63B78;
  localparam logic [31:0] RESIDUE = 32'hB798B438;

  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] s;
    s = state ^ {24'd0, value};
    for (int b = 0; b < 8; b++) begin
      s = s[0] ? ((s >> 1) ^ POLY) : (s >> 1);
    end
    return s;
  endfunction

  function automatic logic [31:0] residue_after(input int zeros);
    logic [31:0] s;
    s = RESIDUE;
    for (int z = 0; z < zeros; z++) begin
      s = crc_byte(s, 8'd0);
    end
    return s;
  endfunction

  // column of the XOR matrix for each window bit
  function automatic logic [31:0][255:0] lane_matrix();
    logic [31:0][255:0] m;
    logic [31:0] s;
    m = '0;
    for (int p = 0; p < 256; p++) begin
      s = '0;
      for (int b = 0; b < 32; b++) begin
        s = crc_byte(s, (b == p / 8) ? (8'd1 << (p % 8)) : 8'd0);
      end
      for (int i = 0; i < 32; i++) begin
        m[i][p] = s[i];
      end
    end
    return m;
  endfunction

  localparam logic [31:0][255:0] MATRIX = lane_matrix();

  logic [255:0] window;
  logic [31:0] tree;
  logic [31:0] expect_state;

  // keep the run
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      window[8*b +: 8] = (b >= int'(run_start) && b < int'(run_end)) ? data[8*b +: 8] : 8'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      tree[i] = ^(window & MATRIX[i]);
    end
  end

  assign state_out = tree ^ state_term;

  // compare with the residue moved through the zero bytes after the run
  always_comb begin
    expect_state = RESIDUE;
    for (int e = 0; e <= 32; e++) begin
      if (int'(run_end) == e) begin
        expect_state = residue_after(32 - e);
      end
    end
  end

  // compare the state term with what the data leaves open, which keeps the state one XOR from the compare
  assign ok = state_term == (tree ^ expect_state);

endmodule

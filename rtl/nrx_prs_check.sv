// PDU header check

module nrx_prs_check
  import nrx_pkg::*;
(
  input  logic [223:0] header,
  input  logic [4:0] header_length,
  input  logic hdgst,
  input  logic ddgst,
  output logic [1:0] status,
  output logic c2h,
  output logic [7:0] pdu_type,
  output logic [7:0] flags,
  output logic [15:0] cid,
  output logic [31:0] plen,
  output logic [31:0] datao,
  output logic [31:0] datal,
  output logic [191:0] bytes
);

  localparam logic [31:0] POLY = 32'h82F63B78;
  localparam logic [31:0] RESIDUE = 32'hB798B438;

  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] s;
    s = state ^ {24'd0, data};
    for (int b = 0; b < 8; b++) begin
      s = s[0] ? ((s >> 1) ^ POLY) : (s >> 1);
    end
    return s;
  endfunction

  // residue after the header, its digest and then 28 - length zero bytes
  function automatic logic [31:0] residue_after(input int zeros);
    logic [31:0] s;
    s = RESIDUE;
    for (int z = 0; z < zeros; z++) begin
      s = crc_byte(s, 8'd0);
    end
    return s;
  endfunction

  // XOR matrix and initial-value term of a 28-byte header digest
  function automatic logic [31:0][223:0] header_matrix();
    logic [31:0][223:0] m;
    logic [31:0] s;
    m = '0;
    for (int p = 0; p < 224; p++) begin
      s = '0;
      for (int b = 0; b < 28; b++) begin
        s = crc_byte(s, (b == p / 8) ? (8'd1 << (p % 8)) : 8'd0);
      end
      for (int i = 0; i < 32; i++) begin
        m[i][p] = s[i];
      end
    end
    return m;
  endfunction

  function automatic logic [31:0] initial_term();
    logic [31:0] s;
    s = 32'hFFFFFFFF;
    for (int b = 0; b < 28; b++) begin
      s = crc_byte(s, 8'd0);
    end
    return s;
  endfunction

  localparam logic [31:0][223:0] MATRIX = header_matrix();
  localparam logic [31:0] INITIAL = initial_term();

  logic [7:0] hlen;
  logic [7:0] pdo;
  logic [255:64] fields;
  logic [223:0] masked;
  logic [31:0] digest_state;
  logic [31:0] digest_expect;
  logic digest_bad;
  logic field_bad;
  logic [32:0] c2h_length;
  logic [8:0] min_length;

  assign pdu_type = header[7:0];
  assign flags = header[15:8];
  assign hlen = header[23:16];
  assign pdo = header[31:24];
  assign plen = header[63:32];
  assign datao = fields[127:96];
  assign datal = fields[159:128];
  assign c2h = pdu_type == PDU_C2H_DATA;
  assign cid = (pdu_type == PDU_CAPSULE_RESP) ? fields[175:160] : fields[79:64];
  assign bytes = fields[255:64];

  // header bytes, zero at and past HLEN
  always_comb begin
    fields = '0;
    for (int j = 8; j < 28; j++) begin
      if (j < int'(hlen)) begin
        fields[8*j +: 8] = header[8*j +: 8];
      end
    end
  end

  // digest over the header and its digest, zeros past them
  always_comb begin
    for (int j = 0; j < 28; j++) begin
      masked[8*j +: 8] = (j < int'(header_length)) ? header[8*j +: 8] : 8'd0;
    end
    for (int i = 0; i < 32; i++) begin
      digest_state[i] = INITIAL[i] ^ (^(masked & MATRIX[i]));
    end
    digest_expect = residue_after(0);
    for (int g = 12; g <= 28; g++) begin
      if (int'(header_length) == g) begin
        digest_expect = residue_after(28 - g);
      end
    end
  end

  assign digest_bad = hdgst && (digest_state != digest_expect);

  // field checks
  assign c2h_length = {25'd0, pdo} + {1'b0, datal} + {30'd0, ddgst, 2'b00};
  assign min_length = {1'b0, hlen} + {6'd0, hdgst, 2'b00};

  always_comb begin
    field_bad = 1'b0;
    if (hlen < 8'd8) begin
      field_bad = 1'b1;
    end
    if ((pdu_type == PDU_C2H_DATA || pdu_type == PDU_CAPSULE_RESP) && hlen != 8'd24) begin
      field_bad = 1'b1;
    end
    if (hlen > 8'd24) begin
      field_bad = 1'b1;
    end
    if (flags[FLAG_HDGST] != hdgst) begin
      field_bad = 1'b1;
    end
    if (c2h) begin
      if ({1'b0, pdo} != min_length) begin
        field_bad = 1'b1;
      end
      if (flags[FLAG_DDGST] != ddgst) begin
        field_bad = 1'b1;
      end
      if ({1'b0, plen} != c2h_length) begin
        field_bad = 1'b1;
      end
    end else begin
      if (plen < {23'd0, min_length}) begin
        field_bad = 1'b1;
      end
    end
  end

  assign status = digest_bad ? 2'd1 : (field_bad ? 2'd2 : 2'd0);

endmodule

// Ingress FIFO

module nrx_ing
  import nrx_pkg::*;
(
  input  logic clk_mac,
  input  logic clk_core,
  input  logic fifo_wr_rst_n,
  input  logic fifo_rd_rst_n,
  input  logic core_ready,
  input  logic cfg_enable,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [8:0] s_axis_tuser,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  output logic ing_valid,
  input  logic ing_ready,
  output logic [255:0] ing_data,
  output logic [5:0] ing_count,
  output logic ing_first,
  output logic ing_last,
  output logic [7:0] ing_qid,
  output logic ing_next_valid,
  output logic [7:0] ing_next_qid,
  output logic head_valid,
  output logic [7:0] head_qid,
  output logic head_first,
  output logic [6:0] unread_beats,
  output logic beat_read,
  input  logic read_allow,
  output logic [EVENTS-1:0] ev
);

  localparam int DEPTH = 64;
  localparam int ADDR_BITS = 6;
  localparam int PTR_BITS = ADDR_BITS + 1;

  // The input register and one beat accepted under a registered ready are
  // not yet counted in the write pointer, so ready drops three entries early.
  localparam int USED_LIMIT = DEPTH - 3;

  typedef logic [PTR_BITS-1:0] ptr_t;

  typedef struct packed {
    logic [7:0] qid;
    logic [5:0] count;
    logic first;
    logic last;
  } side_t;

  function automatic ptr_t to_gray(ptr_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic ptr_t from_gray(ptr_t gray);
    ptr_t value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // stream permission, clk_core

  // register the permission before it crosses
  logic allow_core;

  always_ff @(posedge clk_core) begin
    if (!fifo_rd_rst_n) begin
      allow_core <= 1'b0;
    end else begin
      allow_core <= core_ready && cfg_enable;
    end
  end

  // input register and write side, clk_mac

  logic write_run;
  logic write_rst_n;
  logic allow_mac;
  logic tready_q;
  logic in_valid;
  logic [255:0] in_data;
  logic [31:0] in_keep;
  logic in_last;
  logic in_first;
  logic [7:0] in_qid;
  logic [5:0] in_count;
  ptr_t wptr;
  ptr_t wptr_gray;
  ptr_t rptr_gray;
  ptr_t rptr_gray_mac;
  ptr_t rptr_mac;
  ptr_t used;
  side_t [DEPTH-1:0] side;

  ptr_t wptr_gray_core;
  ptr_t wptr_core;
  ptr_t rptr;
  ptr_t rptr_next;
  ptr_t look_ptr;
  logic look_found;
  logic [7:0] look_qid;
  logic fifo_avail;
  logic read_now;
  logic out_valid;
  side_t out_side;
  logic [8:0] look_mark;
  logic [8:0] next_mark;
  logic restart;
  logic hold_avail;
  logic hold_found;
  ptr_t hold_ptr;
  logic restart_avail;
  logic restart_found;
  ptr_t restart_ptr;

  // stop the stream ahead of the write side's reset
  // fifo_wr_rst_n asserts asynchronously, so ready would fall between clk_mac
  // edges if it followed that reset. The assertion is brought into clk_mac
  // first, ready falls on the synchronized copy, and the write side is reset
  // from the edge after. A beat taken at the last edge with ready high is
  // then written at the old pointer as the pointer clears, and is lost with
  // the rest of the FIFO.
  nrx_sync #(
    .WIDTH(1)
  ) u_sync_write_run (
    .clk(clk_mac),
    .rst_n(1'b1),
    .d(fifo_wr_rst_n),
    .q(write_run)
  );

  always_ff @(posedge clk_mac) begin
    write_rst_n <= write_run;
  end

  nrx_sync #(
    .WIDTH(1)
  ) u_sync_allow (
    .clk(clk_mac),
    .rst_n(write_rst_n),
    .d(allow_core),
    .q(allow_mac)
  );

  nrx_sync #(
    .WIDTH(PTR_BITS)
  ) u_sync_rptr (
    .clk(clk_mac),
    .rst_n(write_rst_n),
    .d(rptr_gray),
    .q(rptr_gray_mac)
  );

  assign s_axis_tready = tready_q;

  // capture the beat at the pins
  always_ff @(posedge clk_mac) begin
    if (s_axis_tvalid && s_axis_tready) begin
      in_data <= s_axis_tdata;
      in_keep <= s_axis_tkeep;
      in_last <= s_axis_tlast;
      in_first <= s_axis_tuser[8];
      in_qid <= s_axis_tuser[7:0];
    end
  end

  always_ff @(posedge clk_mac) begin
    if (!write_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  // count the valid bytes
  always_comb begin
    in_count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (in_keep[i]) begin
        in_count = 6'(i + 1);
      end
    end
  end

  // write the sideband entry
  always_ff @(posedge clk_mac) begin
    if (in_valid) begin
      side[wptr[ADDR_BITS-1:0]] <= '{qid: in_qid, count: in_count, first: in_first, last: in_last};
    end
  end

  // advance the write pointer
  always_ff @(posedge clk_mac) begin
    if (!write_rst_n) begin
      wptr <= '0;
      wptr_gray <= '0;
    end else if (in_valid) begin
      wptr <= wptr + 1'b1;
      wptr_gray <= to_gray(wptr + 1'b1);
    end
  end

  // decode the read pointer and form ready
  always_ff @(posedge clk_mac) begin
    if (!write_rst_n) begin
      rptr_mac <= '0;
      tready_q <= 1'b0;
    end else begin
      rptr_mac <= from_gray(rptr_gray_mac);
      tready_q <= write_run && allow_mac && (used <= ptr_t'(USED_LIMIT));
    end
  end

  assign used = wptr - rptr_mac;

  // store the payload
  for (genvar lane = 0; lane < 4; lane++) begin : g_payload
    nrx_regfile_64x64 u_regfile (
      .write_clk(clk_mac),
      .write(in_valid),
      .write_address(wptr[ADDR_BITS-1:0]),
      .write_data(in_data[64*lane +: 64]),
      .read_clk(clk_core),
      .read(read_now),
      .read_address(rptr[ADDR_BITS-1:0]),
      .read_data(ing_data[64*lane +: 64])
    );
  end

  // read side, clk_core

  nrx_sync #(
    .WIDTH(PTR_BITS)
  ) u_sync_wptr (
    .clk(clk_core),
    .rst_n(fifo_rd_rst_n),
    .d(wptr_gray),
    .q(wptr_gray_core)
  );

  // decode the write pointer
  always_ff @(posedge clk_core) begin
    if (!fifo_rd_rst_n) begin
      wptr_core <= '0;
    end else begin
      wptr_core <= from_gray(wptr_gray_core);
    end
  end

  // read when the output stage is free or being taken, and the engine admits the beat
  // The macros hold their read data while read is low, so the macro output
  // is the output stage and no further buffer is needed. The admission looks
  // at the head's sideband only, never at its payload.
  assign fifo_avail = rptr != wptr_core;
  assign read_now = fifo_avail && (!out_valid || ing_ready) && read_allow;
  // keep a copy of the head's sideband in flops
  // The copy follows the read pointer, so that the admission starts from flops
  // and not from the sideband's 64-entry select. It is sampled in every cycle
  // and used only while the synchronized write pointer shows the head written,
  // which it does at least two cycles after the entry was written.
  logic [7:0] head_copy_qid;
  logic head_copy_first;

  always_ff @(posedge clk_core) begin
    if (read_now) begin
      head_copy_qid <= side[rptr_next[ADDR_BITS-1:0]].qid;
      head_copy_first <= side[rptr_next[ADDR_BITS-1:0]].first;
    end else begin
      head_copy_qid <= side[rptr[ADDR_BITS-1:0]].qid;
      head_copy_first <= side[rptr[ADDR_BITS-1:0]].first;
    end
  end

  assign head_valid = fifo_avail;
  assign head_qid = head_copy_qid;
  assign head_first = head_copy_first;

  always_ff @(posedge clk_core) begin
    if (!fifo_rd_rst_n) begin
      rptr <= '0;
      rptr_next <= ptr_t'(1);
      rptr_gray <= '0;
      out_valid <= 1'b0;
    end else begin
      if (read_now) begin
        rptr <= rptr_next;
        rptr_next <= rptr_next + 1'b1;
        rptr_gray <= to_gray(rptr_next);
      end
      out_valid <= read_now || (out_valid && !ing_ready);
    end
  end

  // take the sideband with the read
  always_ff @(posedge clk_core) begin
    if (read_now) begin
      out_side <= side[rptr[ADDR_BITS-1:0]];
    end
  end

  // look ahead for the next segment start
  // The scan pointer stays behind the current beat. When the reader takes
  // the scanned entry, the entry after it is probed in the same cycle so
  // that a run of one-beat segments keeps the lookahead aligned. Both
  // outcomes are formed ahead and the read picks one, to keep the parser's
  // ready off the long path.
  assign look_mark = {side[look_ptr[ADDR_BITS-1:0]].first, side[look_ptr[ADDR_BITS-1:0]].qid};
  assign next_mark = {side[rptr_next[ADDR_BITS-1:0]].first, side[rptr_next[ADDR_BITS-1:0]].qid};
  assign restart = read_now && (look_ptr == rptr);

  always_comb begin
    hold_avail = look_ptr != wptr_core;
    hold_found = hold_avail && look_mark[8];
    hold_ptr = (hold_avail && !look_mark[8]) ? look_ptr + 1'b1 : look_ptr;
    restart_avail = rptr_next != wptr_core;
    restart_found = restart_avail && next_mark[8];
    restart_ptr = (restart_avail && !next_mark[8]) ? rptr_next + 1'b1 : rptr_next;
  end

  always_ff @(posedge clk_core) begin
    if (!fifo_rd_rst_n) begin
      look_ptr <= '0;
      look_found <= 1'b0;
    end else if (restart) begin
      look_found <= restart_found;
      look_ptr <= restart_ptr;
    end else if (!look_found) begin
      look_found <= hold_found;
      look_ptr <= hold_ptr;
    end
  end

  always_ff @(posedge clk_core) begin
    if (restart ? restart_found : (!look_found && hold_found)) begin
      look_qid <= restart ? next_mark[7:0] : look_mark[7:0];
    end
  end

  // count the beats written and not yet read
  assign unread_beats = wptr_core - rptr;

  // count the beats read
  always_ff @(posedge clk_core) begin
    if (!fifo_rd_rst_n) begin
      beat_read <= 1'b0;
    end else begin
      beat_read <= read_now;
    end
  end

  always_comb begin
    ev = '0;
    ev[EV_BEATS] = beat_read;
  end

  // drive the parser side
  assign ing_valid = out_valid;
  assign ing_count = out_side.count;
  assign ing_first = out_side.first;
  assign ing_last = out_side.last;
  assign ing_qid = out_side.qid;
  assign ing_next_valid = look_found;
  assign ing_next_qid = look_qid;

endmodule

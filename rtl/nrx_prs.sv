// Realigner and PDU parser

module nrx_prs
  import nrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic mac_reset_seen,
  output logic clear_busy,
  output logic wake,

  // beats from the ingress FIFO
  input  logic ing_valid,
  output logic ing_ready,
  input  logic [255:0] ing_data,
  input  logic [5:0] ing_count,
  input  logic ing_first,
  input  logic ing_last,
  input  logic [7:0] ing_qid,
  input  logic ing_next_valid,
  input  logic [7:0] ing_next_qid,
  input  logic head_valid,
  input  logic [7:0] head_qid,
  input  logic head_first,
  output logic read_ready,
  output logic [1:0] inner_beats,
  output logic [1:0] inner_firsts,

  // queue commands
  input  logic qcmd_valid,
  output logic qcmd_ready,
  input  logic qcmd_open,
  input  logic [7:0] qcmd_qid,
  input  logic qcmd_hdgst,
  input  logic qcmd_ddgst,
  input  logic qcmd_reached,

  // parsed beats
  output logic pb_valid,
  input  logic pb_hold,
  output logic [7:0] pb_qid,
  output logic [255:0] pb_data,
  output logic pb_first,
  output logic pb_last,
  output logic [PIECES-1:0] pb_piece_valid,
  output logic [PIECES-1:0][8:0] pb_piece_slot,
  output logic [PIECES-1:0] pb_hdr_valid,
  output logic [PIECES-1:0][1:0] pb_hdr_status,
  output logic [PIECES-1:0][7:0] pb_hdr_type,
  output logic [PIECES-1:0][7:0] pb_hdr_flags,
  output logic [PIECES-1:0][15:0] pb_hdr_cid,
  output logic [PIECES-1:0][31:0] pb_hdr_plen,
  output logic [PIECES-1:0][31:0] pb_hdr_datao,
  output logic [PIECES-1:0][31:0] pb_hdr_datal,
  output logic [PIECES-1:0][191:0] pb_hdr_bytes,
  output logic [PIECES-1:0] pb_data_valid,
  output logic [PIECES-1:0][4:0] pb_data_start,
  output logic [PIECES-1:0][5:0] pb_data_count,
  output logic [PIECES-1:0][31:0] pb_data_offset,
  output logic [PIECES-1:0] pb_end_valid,
  output logic [PIECES-1:0] pb_end_ddgst_ok,
  output logic [PIECES-1:0][7:0] pb_end_flags,
  output logic pb_stop_valid,
  output logic [7:0] pb_stop_code,

  // counters
  output logic [EVENTS-1:0] ev,

  // data digest unit
  output logic crc_feed,
  output logic crc_mem_enable,
  output logic crc_mem_write,
  output logic [7:0] crc_mem_address,
  output logic [1:0] crc_mem_source,
  output logic crc_ra_load,
  output logic crc_ra_from_wb,
  output logic crc_ra_arriving,
  output logic crc_stage3_load,
  output logic crc_stage4_load,
  output logic crc_advance,
  output logic [255:0] crc_data,
  output logic [5:0] crc_lane0_start,
  output logic [5:0] crc_lane0_end,
  output logic crc_lane0_fresh,
  output logic [5:0] crc_lane1_start,
  output logic [5:0] crc_lane1_end,
  output logic crc_keep_lane1,
  input  logic crc_lane0_ok,
  input  logic crc_lane1_ok
);

  localparam int S = SLOTS;
  localparam int WIN = 39;
  localparam int STARTS = 32;
  localparam int LPW = $clog2(PIECES);

  localparam logic [1:0] Q_CLOSED = 2'd0;
  localparam logic [1:0] Q_OPEN = 2'd1;
  localparam logic [1:0] Q_STOPPED = 2'd2;

  typedef enum logic [3:0] {
    M_CLEAR,
    M_RUN,
    M_DRAIN,
    M_FLUSH,
    M_APPLY,
    M_SWEEP_READ,
    M_SWEEP_WRITE,
    M_SWEEP_FETCH,
    M_SWEEP_APPLY,
    M_FETCH
  } mode_t;

  // queue state of the gather stage
  typedef struct packed {
    logic [1:0] qstate;
    logic [4:0] kept;
    logic [4:0] hlength;
    logic [8:0] slot;
    logic [31:0] offset;
    logic [7:0] flags;
    logic c2h_ok;
  } gstate_t;

  // queue state of the boundary loop
  typedef struct packed {
    logic pend;
    logic [2:0] back;
    logic [31:0] next;
    logic [4:0] hleft;
  } lstate_t;

  // tracker entry layout
  typedef struct packed {
    logic [21:0] spare;
    logic swept;
    logic [4:0] hleft;
    logic [31:0] next;
    logic [2:0] back;
    logic pend;
    logic c2h_ok;
    logic [7:0] flags;
    logic [31:0] offset;
    logic [8:0] slot;
    logic [4:0] hlength;
    logic [4:0] kept;
    logic ddgst;
    logic hdgst;
    logic [1:0] qstate;
  } entry_t;

  // ------------------------------------------------------------------
  // control state
  mode_t mode;
  logic mode_busy;
  logic [7:0] sweep_address;
  logic sweep_request;
  logic in_segment;
  logic go;
  logic stop_pending;
  logic [7:0] stop_qid;
  logic [1:0] stop_status;

  // owners of the in-flop state
  logic p2_valid;
  logic [7:0] p2_qid;
  logic [4:0][7:0] p2_tail;
  logic p2_hdgst;
  logic p2_ddgst;
  logic p3_valid;
  logic [7:0] p3_qid;
  lstate_t p3;
  logic p4_valid;
  logic [7:0] p4_qid;
  logic [1:0] p4_qstate;
  gstate_t p4_fields;
  gstate_t p4;
  logic [223:0] p4_staged;
  logic p4_hdgst;
  logic p4_ddgst;
  logic [31:0] p4_saved;

  // read-ahead and write-back
  logic ra_valid;
  logic [7:0] ra_qid;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t ra_track;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [223:0] ra_staged;
  logic ra_pending;
  logic [7:0] ra_pending_qid;
  // the entry as read, taken straight from the memory in the cycle after its read
  logic ra_now_valid;
  logic [7:0] ra_now_qid;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t ra_now;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [223:0] ra_now_staged;
  logic wb_valid;
  logic [7:0] wb_qid;
  entry_t wb_track;
  logic [223:0] wb_staged;

  // memories
  logic track_enable;
  logic track_write;
  logic [7:0] track_address;
  entry_t track_wdata;
  entry_t track_rdata;
  logic stage_enable;
  logic stage_write;
  logic [255:0] stage_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] stage_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  nrx_ram_256x128 u_tracker (
    .clk(clk),
    .enable(track_enable),
    .write(track_write),
    .address(track_address),
    .write_data(track_wdata),
    .read_data(track_rdata)
  );

  nrx_ram_256x256 u_staging (
    .clk(clk),
    .enable(stage_enable),
    .write(stage_write),
    .address(track_address),
    .write_data(stage_wdata),
    .read_data(stage_rdata)
  );


  function automatic entry_t pack_entry(input gstate_t g, input lstate_t l, input logic hd, input logic dd,
                                        input logic [31:0] saved);
    entry_t e;
    e.spare = '0;
    e.swept = 1'b0;
    e.hleft = l.hleft;
    // a pending header keeps its HLEN and PLEN bytes in place of the next start
    e.next = l.pend ? saved : l.next;
    e.back = l.back;
    e.pend = l.pend;
    e.c2h_ok = g.c2h_ok;
    e.flags = g.flags;
    e.offset = g.offset;
    e.slot = g.slot;
    e.hlength = g.hlength;
    e.kept = g.kept;
    e.ddgst = dd;
    e.hdgst = hd;
    e.qstate = g.qstate;
    return e;
  endfunction

  // tail bytes rebuilt from the bytes a pending header saved
  function automatic logic [4:0][7:0] entry_tail(input logic pend, input logic [2:0] back, input logic [31:0] saved);
    logic [4:0][7:0] t;
    int k;
    t = '0;
    k = int'(back);
    if (pend) begin
      if (k >= 3) t[7-k] = saved[7:0];
      if (k >= 5) t[9-k] = saved[15:8];
      if (k >= 6) t[10-k] = saved[23:16];
      if (k >= 7) t[11-k] = saved[31:24];
    end
    return t;
  endfunction

  function automatic logic [4:0] clamp_hlen(input logic [7:0] hlen, input logic hd);
    logic [4:0] g;
    if (hlen < 8'd8) begin
      g = 5'd8;
    end else if (hlen > 8'd24) begin
      g = 5'd24;
    end else begin
      g = hlen[4:0];
    end
    return g + {2'd0, hd, 2'd0};
  endfunction

  function automatic logic [5:0] min6(input logic [5:0] a, input logic [5:0] b);
    return (a < b) ? a : b;
  endfunction

  // ------------------------------------------------------------------
  // stage 3 and 4 registers
  logic s3_valid;
  logic [255:0] s3_data;
  logic [5:0] s3_count;
  logic s3_first;
  logic s3_last;
  logic [7:0] s3_qid;
  logic s3_hdgst;
  logic s3_ddgst;
  logic s3_switch;
  logic s3_resume;
  logic [4:0] s3_resume_pos;
  logic s3_might_split;
  logic [STARTS-1:0] s3_inb;
  logic [STARTS-1:0][4:0] s3_np;
  logic [4:0][7:0] s3_tail;
  logic [STARTS-1:0][7:0] s3_rem_low;
  logic [STARTS-1:0] s3_pok;
  logic [STARTS-1:0][4:0] s3_g;
  logic [STARTS-1:0] s3_hcmp;
  logic [STARTS-1:0][4:0] s3_hrem;
  logic [STARTS-1:0][5:0] s3_hendc;
  logic [STARTS-1:0][5:0] s3_dendc;
  logic [STARTS-1:0][5:0] s3_rendc;
  logic [STARTS-1:0] s3_endin;
  logic [STARTS-1:0] s3_plausible;
  gstate_t s3_rg;
  logic [223:0] s3_rstaged;

  logic s4_valid;
  logic [255:0] s4_data;
  logic [5:0] s4_count;
  logic s4_first;
  logic s4_last;
  logic s4_pass_first;
  logic s4_cut;
  logic [7:0] s4_qid;
  logic s4_hdgst;
  logic s4_ddgst;
  lstate_t old3;
  logic switch_move;
  logic [LPW-1:0] s4_lastpiece;
  logic [PIECES-1:0] s4_pv;
  logic [PIECES-1:0][4:0] s4_pos;
  logic [PIECES-1:0] s4_hcont;
  logic [PIECES-1:0] s4_hcmp;
  logic [PIECES-1:0][4:0] s4_g;
  logic s4_g0_state;
  logic [PIECES-1:0][5:0] s4_hendc;
  logic [PIECES-1:0][5:0] s4_dendc;
  logic [3:0][5:0] s4_lane;
  logic [PIECES-1:0] s4_endin;

  // ------------------------------------------------------------------
  // port acceptance and read-ahead
  logic quiesce_request;
  logic port_open;
  logic switch_now;
  logic ra_hit;
  logic accept;
  logic target_valid;
  logic [7:0] target_qid;
  logic target_resident;
  logic need_read;
  logic read_bypass;
  logic read_sram;

  // A beat already read is taken before a command or sweep closes the port, since its bound runs from the read.
  // A queue command is due once every beat ahead of its mark has been read, and it then waits for the end of
  // the segment at the port.
  logic quiesce_due;
  logic command_due;
  logic hold_first;

  assign command_due = qcmd_valid && qcmd_reached;
  assign quiesce_due = sweep_request || (command_due && !in_segment);
  assign quiesce_request = quiesce_due && !ing_valid;
  assign port_open = (mode == M_RUN) && !quiesce_request && go && !(s3_valid && s3_might_split);
  assign switch_now = !p2_valid || (ing_qid != p2_qid);
  assign ra_now_valid = ra_pending || ra_valid;
  assign ra_now_qid = ra_pending ? ra_pending_qid : ra_qid;
  assign ra_now = ra_pending ? track_rdata : ra_track;
  assign ra_now_staged = ra_pending ? stage_rdata[223:0] : ra_staged;
  assign ra_hit = ra_pending ? (ra_pending_qid == ing_qid) : (ra_valid && ra_qid == ing_qid);
  assign ing_ready = port_open && (!switch_now || ra_hit);
  assign accept = ing_valid && ing_ready;

  // The FIFO head is read only once its queue's entry will be at the port in the next cycle: the same queue
  // continues, or the read-ahead register will hold its entry. The terms below repeat the next-cycle values
  // of the stage 2 owner and of the read-ahead register.
  logic head_switch;
  logic owner_next_valid;
  logic [7:0] owner_next_qid;
  logic ra_next_pending;
  logic [7:0] ra_next_pending_qid;
  logic ra_next_valid;
  logic [7:0] ra_next_qid;
  logic ra_next_hit;

  assign head_switch = !p2_valid || (head_qid != p2_qid);
  assign owner_next_valid = (mode != M_FLUSH) && (accept || p2_valid);
  assign owner_next_qid = accept ? ing_qid : p2_qid;
  assign ra_next_pending = read_sram;
  assign ra_next_pending_qid = read_sram ? target_qid : ra_pending_qid;

  always_comb begin
    ra_next_valid = ra_valid;
    ra_next_qid = ra_qid;
    if (mode == M_FLUSH) begin
      ra_next_valid = 1'b0;
    end else if (read_bypass) begin
      ra_next_valid = 1'b1;
      ra_next_qid = target_qid;
    end else if (accept && switch_now) begin
      ra_next_valid = 1'b0;
    end else if (ra_pending) begin
      ra_next_valid = 1'b1;
      ra_next_qid = ra_pending_qid;
    end
  end

  assign ra_next_hit = ra_next_pending ? (ra_next_pending_qid == head_qid) : (ra_next_valid && ra_next_qid == head_qid);
  // keep the next segment's first beat in the FIFO behind a due command
  // The hold needs the current segment's last beat at the port. A first beat behind a segment without its
  // last beat breaks the segment marks and is read anyway, so that the stream never hangs on it.
  assign hold_first = command_due && head_first && ing_valid;
  assign read_ready = (mode == M_RUN) && !quiesce_due && !hold_first &&
                      ((owner_next_valid && head_qid == owner_next_qid) || ra_next_hit);

  // pick the queue whose entry must be read next
  // The next queue's entry is not read over the entry that the beat at the port still waits on, since the two
  // would evict each other while the port is closed.
  always_comb begin
    target_valid = 1'b0;
    target_qid = ing_next_qid;
    if (ing_valid && switch_now && !ra_hit) begin
      target_valid = 1'b1;
      target_qid = ing_qid;
    end else if (!ing_valid && head_valid && head_switch) begin
      target_valid = !(ra_now_valid && (ra_now_qid == head_qid));
      target_qid = head_qid;
    end else if (ing_valid && ing_next_valid && (ing_next_qid != ing_qid) && (!switch_now || port_open)) begin
      target_valid = !(ra_now_valid && (ra_now_qid == ing_next_qid));
      target_qid = ing_next_qid;
    end
  end

  assign target_resident = (p2_valid && p2_qid == target_qid) || (p3_valid && p3_qid == target_qid) ||
                           (p4_valid && p4_qid == target_qid) || (s3_valid && s3_qid == target_qid) ||
                           (s4_valid && s4_qid == target_qid);
  assign need_read = (mode == M_RUN) && !quiesce_request && target_valid && !target_resident &&
                     !(ra_pending && ra_pending_qid == target_qid);
  assign read_bypass = need_read && wb_valid && (wb_qid == target_qid);
  assign read_sram = need_read && !wb_valid;

  // ------------------------------------------------------------------
  // stage 2: window and per-offset next starts
  logic [4:0][7:0] tail_in;
  logic [4:0][7:0] tail_out;
  logic hdgst_in;
  logic ddgst_in;
  logic [WIN-1:0][7:0] window;
  logic [STARTS-1:0] c2_inb;
  logic [STARTS-1:0][4:0] c2_np;
  logic [STARTS-1:0][7:0] c2_rem_low;
  logic [STARTS-1:0] c2_pok;
  logic [STARTS-1:0][4:0] c2_g;
  logic [STARTS-1:0] c2_hcmp;
  logic [STARTS-1:0][4:0] c2_hrem;
  logic [STARTS-1:0][5:0] c2_hendc;
  logic [STARTS-1:0][5:0] c2_dendc;
  logic [STARTS-1:0][5:0] c2_rendc;
  logic [STARTS-1:0] c2_endin;
  logic [STARTS-1:0] c2_plausible;
  logic c2_coarse_split;
  logic c2_might_split;

  assign tail_in = switch_now ? entry_tail(ra_now.pend, ra_now.back, ra_now.next) : p2_tail;
  assign hdgst_in = switch_now ? ra_now.hdgst : p2_hdgst;
  assign ddgst_in = switch_now ? ra_now.ddgst : p2_ddgst;

  always_comb begin
    window = '0;
    for (int t = 0; t < 5; t++) begin
      window[t+2] = tail_in[t];
    end
    for (int b = 0; b < 32; b++) begin
      window[b+7] = ing_data[8*b +: 8];
    end
  end

  // last five stream bytes after this beat
  always_comb begin
    for (int t = 0; t < 5; t++) begin
      tail_out[t] = 8'd0;
      for (int c = 1; c <= 32; c++) begin
        if (int'(ing_count) == c) begin
          tail_out[t] = (c + t < 5) ? tail_in[(c + t < 5) ? c + t : 0] : ing_data[8*((c + t >= 5) ? c + t - 5 : 0) +: 8];
        end
      end
    end
  end

  // one add per offset: the distance from the end of the beat to the next start
  always_comb begin
    c2_coarse_split = 1'b0;
    for (int w = 0; w < STARTS; w++) begin
      logic [31:0] plen;
      logic [4:0] g;
      logic [7:0] rem_low;
      logic [5:0] nxt_low;
      logic [5:0] dend_low;
      logic signed [7:0] hend;
      int limit;
      int threshold;
      logic plen_small;
      logic before_end;
      logic at_end;
      logic digest_out;
      plen = {window[w+7], window[w+6], window[w+5], window[w+4]};
      g = clamp_hlen(window[w+2], hdgst_in);
      // The remainder is split at bit 6. Only its low sum is formed here, and stage 3 moves the high bits of PLEN
      // by the sum's carry or borrow.
      rem_low = {2'd0, plen[5:0]} + 8'(w - 7) - {2'd0, ing_count};
      nxt_low = plen[5:0] + 6'(w - 7);
      dend_low = nxt_low - (ddgst_in ? 6'd4 : 6'd0);
      // compare PLEN with limits formed from the byte count, which comes early
      threshold = int'(ing_count) + 7 - w;
      plen_small = plen[31:6] == 26'd0;
      before_end = plen_small && threshold > 0 && int'(plen[5:0]) < threshold;
      at_end = plen_small && threshold >= 0 && int'(plen[5:0]) == threshold;
      digest_out = ddgst_in ? !(plen_small && int'(plen[5:0]) < threshold + 4) : !before_end;
      hend = 8'(w - 7) + $signed({3'd0, g});
      c2_pok[w] = w < int'(ing_count);
      c2_inb[w] = c2_pok[w] && (plen >= 32'd8) && before_end;
      c2_np[w] = nxt_low[4:0];
      c2_rem_low[w] = rem_low;
      c2_g[w] = g;
      // compare HLEN with a limit formed from the byte count, so the clamp and add stay off the split path
      limit = int'(ing_count) + 7 - w - (hdgst_in ? 4 : 0);
      if (window[w+2] < 8'd8) begin
        c2_hcmp[w] = limit >= 8;
      end else if (window[w+2] > 8'd24) begin
        c2_hcmp[w] = limit >= 24;
      end else begin
        c2_hcmp[w] = int'(window[w+2]) <= limit;
      end
      c2_hrem[w] = c2_hcmp[w] ? 5'd0 : 5'(hend - $signed({2'd0, ing_count}));
      c2_hendc[w] = c2_hcmp[w] ? 6'(hend) : ing_count;
      if (digest_out) begin
        c2_dendc[w] = ing_count;
      end else if (ddgst_in && nxt_low < 6'd4) begin
        c2_dendc[w] = 6'd0;
      end else begin
        c2_dendc[w] = dend_low;
      end
      c2_rendc[w] = (before_end || at_end) ? nxt_low : ing_count;
      c2_endin[w] = c2_pok[w] && (before_end || at_end);
      c2_plausible[w] = window[w+2] >= 8'd8 && window[w+2] <= 8'd24;
      // a cut needs a second header that ends in the beat, so PLEN at most count - 8 - offset
      if (w >= 7 && c2_pok[w] && plen_small && int'(plen[5:0]) >= 8 && int'(plen[5:0]) <= int'(ing_count) - 1 - w) begin
        c2_coarse_split = 1'b1;
      end
      if (S == 1 && w >= 7 && c2_pok[w]) begin
        c2_coarse_split = 1'b1;
      end
    end
  end

  // with two slots, a cut needs a start whose next start finishes a plausible header or has a next start itself
  logic c2_fine_split;

  always_comb begin
    c2_fine_split = 1'b0;
    for (int w = 7; w < STARTS; w++) begin
      for (int n = 0; n + 7 < STARTS; n++) begin
        // compare the PLEN byte with the start less the offset, which keeps the add off this path
        if (c2_inb[w] && window[w+4][4:0] == 5'(n + 7 - w) && (c2_inb[n+7] || (c2_hcmp[n+7] && c2_plausible[n+7]))) begin
          c2_fine_split = 1'b1;
        end
      end
    end
  end

  assign c2_might_split = (S == 2) ? c2_fine_split : c2_coarse_split;

  // ------------------------------------------------------------------
  // stage 3: PDU boundary loop
  lstate_t l_in;
  lstate_t l_next;
  logic [5:0] c3c;
  logic [STARTS-1:0][STARTS-1:0] nhot;
  logic [STARTS-1:0] nany;
  logic [S+1:1][STARTS-1:0] shot;
  logic [S+1:1] sexists;
  logic [S:1][4:0] spos;
  logic [S:1][4:0] s_g;
  logic [S:1] s_hcmp;
  logic [S:1][5:0] s_hendc;
  logic [S:1][5:0] s_dendc;
  logic [S:1][5:0] s_rendc;
  logic [S:1] s_endin;
  logic [S:1] s_plausible;
  logic [4:0] s_extra_pos;
  logic [7:0] w0_hot;
  logic w0_pok;
  logic [31:0] w0_rem;
  logic [4:0] w0_g;
  logic w0_hcmp;
  logic [4:0] w0_hrem;
  logic [5:0] w0_hendc;
  logic [5:0] w0_dendc;
  logic [5:0] w0_rendc;
  logic w0_endin;
  logic [2:0] w0_bk;
  logic cut_a;
  logic cut_b;
  logic cut;
  logic [4:0] cut_pos;
  logic [S:1] inc;
  logic [LPW-1:0] lastpiece;
  logic [PIECES-1:0] c3_pv;
  logic [PIECES-1:0][4:0] c3_pos;
  logic [PIECES-1:0] c3_hcont;
  logic [PIECES-1:0] c3_hcmp;
  logic [PIECES-1:0][4:0] c3_g;
  logic [PIECES-1:0][5:0] c3_hendc;
  logic [PIECES-1:0][5:0] c3_dendc;
  logic [1:0][5:0] c3_rendc;
  logic [PIECES-1:0] c3_endin;
  logic [3:0][5:0] c3_lane;

  assign c3c = s3_count;
  assign l_in = p3;

  // per-offset remainders, from the registered low sums and the PLEN bytes of the beat
  logic [STARTS-1:0][31:0] s3_rem;

  always_comb begin
    logic [WIN-1:0][7:0] beat;
    beat = '0;
    for (int t = 0; t < 5; t++) begin
      beat[t+2] = s3_tail[t];
    end
    for (int b = 0; b < 32; b++) begin
      beat[b+7] = s3_data[8*b +: 8];
    end
    for (int w = 0; w < STARTS; w++) begin
      logic [25:0] high;
      logic [25:0] high_up;
      logic [25:0] high_down;
      high = {beat[w+7], beat[w+6], beat[w+5], beat[w+4][7:6]};
      for (int i = 0; i < 26; i++) begin
        high_up[i] = high[i] ^ ~|(~high & ((26'd1 << i) - 26'd1));
        high_down[i] = high[i] ^ ~|(high & ((26'd1 << i) - 26'd1));
      end
      s3_rem[w][5:0] = s3_rem_low[w][5:0];
      s3_rem[w][31:6] = s3_rem_low[w][7] ? high_down : (s3_rem_low[w][6] ? high_up : high);
    end
  end

  // next start of each offset as a one-hot vector
  always_comb begin
    for (int w = 0; w < STARTS; w++) begin
      nhot[w] = '0;
      if (s3_inb[w]) begin
        nhot[w][s3_np[w]] = 1'b1;
      end
      nany[w] = s3_inb[w];
    end
  end

  // piece 0 of a header whose PLEN is still open sits at offset -back
  always_comb begin
    w0_hot = '0;
    w0_hot[3'd7 - l_in.back] = 1'b1;
    w0_pok = 1'b0;
    w0_rem = '0;
    w0_g = '0;
    w0_hcmp = 1'b0;
    w0_hrem = '0;
    w0_hendc = '0;
    w0_dendc = '0;
    w0_rendc = '0;
    w0_endin = 1'b0;
    for (int w = 0; w < 7; w++) begin
      if (w0_hot[w]) begin
        w0_pok = s3_pok[w];
        w0_rem = s3_rem[w];
        w0_g = s3_g[w];
        w0_hcmp = s3_hcmp[w];
        w0_hrem = s3_hrem[w];
        w0_hendc = s3_hendc[w];
        w0_dendc = s3_dendc[w];
        w0_rendc = s3_rendc[w];
        w0_endin = s3_endin[w];
      end
    end
    w0_bk = 3'(c3c + 6'(l_in.back));
  end

  // first start of the item
  // The start after a pending header is taken from the one-hot next start of each offset, chosen by the
  // decoded back count, so no position is encoded and decoded again inside the loop.
  logic [STARTS-1:0] first_hot;
  logic first_any;

  always_comb begin
    first_hot = '0;
    first_any = 1'b0;
    if (s3_resume) begin
      first_hot[s3_resume_pos] = 1'b1;
      first_any = 1'b1;
    end else if (l_in.pend) begin
      for (int w = 0; w < 7; w++) begin
        if (w0_hot[w]) begin
          first_hot = first_hot | nhot[w];
          first_any = first_any | s3_inb[w];
        end
      end
    end else if (l_in.next < {26'd0, c3c}) begin
      first_hot[l_in.next[4:0]] = 1'b1;
      first_any = 1'b1;
    end
  end

  // chain of starts
  always_comb begin
    shot[1] = first_hot;
    for (int k = 1; k <= S; k++) begin
      shot[k+1] = '0;
      sexists[k+1] = 1'b0;
      for (int j = 0; j < STARTS; j++) begin
        if (j + 7 < STARTS && shot[k][j]) begin
          shot[k+1] = shot[k+1] | nhot[(j + 7 < STARTS) ? j + 7 : 0];
          sexists[k+1] = sexists[k+1] | nany[(j + 7 < STARTS) ? j + 7 : 0];
        end
      end
    end
    sexists[1] = first_any;
  end

  // fields at each start
  // The start vectors are one-hot, so the fields are gathered by AND-OR rather than by a priority chain.
  always_comb begin
    for (int k = 1; k <= S; k++) begin
      spos[k] = '0;
      s_g[k] = '0;
      s_hcmp[k] = 1'b0;
      s_hendc[k] = '0;
      s_dendc[k] = '0;
      s_rendc[k] = '0;
      s_endin[k] = 1'b0;
      s_plausible[k] = 1'b0;
      for (int j = 0; j < STARTS; j++) begin
        int next_offset;
        next_offset = (j + 7 < STARTS) ? j + 7 : 0;
        spos[k] = spos[k] | (shot[k][j] ? 5'(j) : 5'd0);
        if (j + 7 < STARTS) begin
          s_g[k] = s_g[k] | (shot[k][j] ? s3_g[next_offset] : 5'd0);
          s_hcmp[k] = s_hcmp[k] | (shot[k][j] && s3_hcmp[next_offset]);
          s_hendc[k] = s_hendc[k] | (shot[k][j] ? s3_hendc[next_offset] : 6'd0);
          s_dendc[k] = s_dendc[k] | (shot[k][j] ? s3_dendc[next_offset] : 6'd0);
          s_rendc[k] = s_rendc[k] | (shot[k][j] ? s3_rendc[next_offset] : 6'd0);
          s_endin[k] = s_endin[k] | (shot[k][j] && s3_endin[next_offset]);
          s_plausible[k] = s_plausible[k] | (shot[k][j] && s3_plausible[next_offset]);
        end else begin
          s_hendc[k] = s_hendc[k] | (shot[k][j] ? c3c : 6'd0);
          s_dendc[k] = s_dendc[k] | (shot[k][j] ? c3c : 6'd0);
          s_rendc[k] = s_rendc[k] | (shot[k][j] ? c3c : 6'd0);
        end
      end
    end
    s_extra_pos = '0;
    for (int j = 0; j < STARTS; j++) begin
      s_extra_pos = s_extra_pos | (shot[S+1][j] ? 5'(j) : 5'd0);
    end
  end

  // item cut: at most S starts, and the last one must not finish its header
  // with one slot a resume pass has no piece 0, and its piece 1 may then finish its header
  always_comb begin
    // a last header with HLEN out of range is reported as a field error in this item instead
    cut_a = sexists[S] && s_hcmp[S] && (s_plausible[S] || S != 2) && !(S == 1 && s3_resume);
    cut_b = !cut_a && sexists[S+1];
    cut = cut_a || cut_b;
    cut_pos = cut_a ? spos[S] : s_extra_pos;
    for (int k = 1; k <= S; k++) begin
      inc[k] = sexists[k] && !(cut_a && k == S);
    end
    // a cut item leaves the loop and gather state unused, since the next pass resumes at a start,
    // so the last piece is taken without the cut to keep the cut off the loop path
    lastpiece = '0;
    for (int k = 1; k <= S; k++) begin
      if (sexists[k]) begin
        lastpiece = LPW'(k);
      end
    end
  end

  // loop state for every first start
  // Each first start fixes the rest of the chain, so the state after the item is formed per start from the
  // stage 3 registers alone, and the loop only selects one of them by the first start.
  lstate_t [STARTS-1:0] l_start;

  always_comb begin
    for (int j = 0; j < STARTS; j++) begin
      l_start[j].pend = 1'b1;
      l_start[j].back = 3'(c3c - 6'(j));
      l_start[j].next = '0;
      l_start[j].hleft = '0;
      if (j + 7 < STARTS) begin
        if (s3_inb[j+7]) begin
          for (int m = j + 8; m < STARTS; m++) begin
            if (s3_np[j+7] == 5'(m)) begin
              l_start[j].back = 3'(c3c - 6'(m));
              if (m + 7 < STARTS) begin
                l_start[j].pend = !s3_pok[(m + 7 < STARTS) ? m + 7 : 0];
                l_start[j].next = s3_rem[(m + 7 < STARTS) ? m + 7 : 0];
                l_start[j].hleft = s3_hrem[(m + 7 < STARTS) ? m + 7 : 0];
              end
            end
          end
        end else begin
          l_start[j].pend = !s3_pok[(j + 7 < STARTS) ? j + 7 : 0];
          l_start[j].next = s3_rem[(j + 7 < STARTS) ? j + 7 : 0];
          l_start[j].hleft = s3_hrem[(j + 7 < STARTS) ? j + 7 : 0];
        end
      end
    end
  end

  // loop state after the item
  lstate_t l_chain;

  always_comb begin
    l_chain = '0;
    for (int j = 0; j < STARTS; j++) begin
      if (first_hot[j]) begin
        l_chain = l_chain | l_start[j];
      end
    end
    l_next = l_in;
    if (first_any) begin
      l_next = l_chain;
    end else if (l_in.pend) begin
      l_next.pend = !w0_pok;
      l_next.back = w0_bk;
      l_next.next = w0_rem;
      l_next.hleft = w0_hrem;
    end else begin
      l_next.next = l_in.next - {26'd0, c3c};
      l_next.hleft = ({1'b0, l_in.hleft} > c3c) ? 5'({1'b0, l_in.hleft} - c3c) : 5'd0;
    end
  end

  // pieces handed to the gather stage
  always_comb begin
    c3_pv = '0;
    c3_pos = '0;
    c3_hcont = '0;
    c3_hcmp = '0;
    c3_g = '0;
    c3_hendc = '0;
    c3_dendc = '0;
    c3_rendc = '0;
    c3_endin = '0;
    if (!s3_resume) begin
      if (l_in.pend) begin
        c3_pv[0] = 1'b1;
        c3_hcont[0] = 1'b1;
        c3_hcmp[0] = w0_hcmp;
        c3_g[0] = w0_g;
        c3_hendc[0] = w0_hendc;
        c3_dendc[0] = w0_dendc;
        c3_rendc[0] = w0_rendc;
        c3_endin[0] = w0_endin;
      end else begin
        c3_pv[0] = l_in.next != 32'd0;
        c3_hcont[0] = l_in.hleft != 5'd0;
        c3_hcmp[0] = {1'b0, l_in.hleft} <= c3c;
        c3_hendc[0] = min6({1'b0, l_in.hleft}, c3c);
        if (l_in.next < 32'd4 && s3_ddgst) begin
          c3_dendc[0] = 6'd0;
        end else begin
          c3_dendc[0] = (l_in.next - (s3_ddgst ? 32'd4 : 32'd0) >= {26'd0, c3c}) ? c3c :
                        6'(l_in.next - (s3_ddgst ? 32'd4 : 32'd0));
        end
        c3_rendc[0] = (l_in.next >= {26'd0, c3c}) ? c3c : 6'(l_in.next);
        c3_endin[0] = l_in.next <= {26'd0, c3c};
      end
    end
    for (int k = 1; k <= S; k++) begin
      c3_pv[k] = inc[k];
      c3_pos[k] = spos[k];
      c3_hcont[k] = 1'b1;
      c3_hcmp[k] = s_hcmp[k];
      c3_g[k] = s_g[k];
      c3_hendc[k] = s_hendc[k];
      c3_dendc[k] = s_dendc[k];
      c3_endin[k] = s_endin[k];
    end
    c3_rendc[1] = s_rendc[1];
  end

  // beat shifted so that its last valid byte sits in lane 31
  // digest runs: piece 0 continues the partial, piece 1 starts afresh
  // Two lanes serve any slot count. A C2HData header is 24 bytes, so a PDU that starts in the beat
  // has data in it only when it starts in lanes 0 to 7, and a later start comes 8 or more bytes on.
  assign c3_lane[0] = c3_pv[0] ? c3_hendc[0] : 6'd32;
  assign c3_lane[1] = c3_pv[0] ? c3_rendc[0] : 6'd32;
  assign c3_lane[2] = (c3_pv[1] && c3_hcmp[1]) ? c3_hendc[1] : 6'd32;
  assign c3_lane[3] = (c3_pv[1] && c3_hcmp[1]) ? c3_rendc[1] : 6'd32;

  // ------------------------------------------------------------------
  // stage 4: header gather, checks and the item
  gstate_t g_in;
  gstate_t g_next;
  logic [223:0] staged_in;
  logic [223:0] staged_next;
  logic [PIECES-1:0][223:0] hdr;
  logic [S-1:0][1:0] unit_status;
  logic [S-1:0] unit_c2h;
  logic [S-1:0][7:0] unit_type;
  logic [S-1:0][7:0] unit_flags;
  logic [S-1:0][15:0] unit_cid;
  logic [S-1:0][31:0] unit_plen;
  logic [S-1:0][31:0] unit_datao;
  logic [S-1:0][31:0] unit_datal;
  logic [S-1:0][191:0] unit_bytes;
  logic [S-1:0][4:0] unit_length;
  logic q_open;
  logic emit;
  logic [PIECES-1:0] hdone;
  logic [PIECES-1:0][1:0] hstatus;
  logic [PIECES-1:0] herr;
  logic [PIECES-1:0] killed;
  logic [PIECES-1:0] pdu_c2h_ok;
  logic [PIECES-1:0][5:0] dcount;
  logic [PIECES-1:0] header_good;
  logic any_error;
  logic [1:0] first_status;
  logic last_hpend;
  logic [223:0] last_header;
  logic [4:0] last_pos;
  logic [4:0] last_length;

  assign g_in = p4;
  assign staged_in = p4_staged;
  assign q_open = g_in.qstate == Q_OPEN;
  assign emit = s4_valid && q_open;

  // header of piece 0 continues the staged bytes
  logic [223:0] joined;
  logic [223:0] kept_mask;

  assign joined = 224'(s4_data << {g_in.kept, 3'd0});

  always_comb begin
    for (int j = 0; j < 28; j++) begin
      kept_mask[8*j +: 8] = (j < int'(g_in.kept)) ? 8'hFF : 8'h00;
    end
    hdr[0] = (staged_in & kept_mask) | (joined & ~kept_mask);
  end

  // headers that start in the beat
  for (genvar p = 1; p < PIECES; p++) begin : g_gather
    assign hdr[p] = 224'(s4_data >> {s4_pos[p], 3'd0});
  end

  // checked header of each piece; with one slot, piece 1 of a resume pass uses the first unit
  logic [PIECES-1:0] pc_unit;
  logic [PIECES-1:0][1:0] pc_status;
  logic [PIECES-1:0] pc_c2h;
  logic [PIECES-1:0][7:0] pc_type;
  logic [PIECES-1:0][7:0] pc_flags;
  logic [PIECES-1:0][15:0] pc_cid;
  logic [PIECES-1:0][31:0] pc_plen;
  logic [PIECES-1:0][31:0] pc_datao;
  logic [PIECES-1:0][31:0] pc_datal;
  logic [PIECES-1:0][191:0] pc_bytes;
  logic borrow;

  assign borrow = S == 1 && !s4_pv[0];

  always_comb begin
    for (int p = 0; p < PIECES; p++) begin
      int u;
      u = (p < S && !(borrow && p == 1)) ? p : 0;
      pc_unit[p] = p < S || (borrow && p == 1);
      pc_status[p] = 2'd2;
      pc_c2h[p] = 1'b0;
      pc_type[p] = '0;
      pc_flags[p] = '0;
      pc_cid[p] = '0;
      pc_plen[p] = '0;
      pc_datao[p] = '0;
      pc_datal[p] = '0;
      pc_bytes[p] = '0;
      if (pc_unit[p]) begin
        pc_status[p] = unit_status[u];
        pc_c2h[p] = unit_c2h[u];
        pc_type[p] = unit_type[u];
        pc_flags[p] = unit_flags[u];
        pc_cid[p] = unit_cid[u];
        pc_plen[p] = unit_plen[u];
        pc_datao[p] = unit_datao[u];
        pc_datal[p] = unit_datal[u];
        pc_bytes[p] = unit_bytes[u];
      end
    end
  end

  for (genvar u = 0; u < S; u++) begin : g_unit
    logic [223:0] unit_header;

    assign unit_header = (u == 0 && borrow) ? hdr[1] : hdr[u];
    assign unit_length[u] = (u == 0 && borrow) ? s4_g[1] : ((u == 0 && s4_g0_state) ? g_in.hlength : s4_g[u]);

    nrx_prs_check u_check (
      .header(unit_header),
      .header_length(unit_length[u]),
      .hdgst(s4_hdgst),
      .ddgst(s4_ddgst),
      .status(unit_status[u]),
      .c2h(unit_c2h[u]),
      .pdu_type(unit_type[u]),
      .flags(unit_flags[u]),
      .cid(unit_cid[u]),
      .plen(unit_plen[u]),
      .datao(unit_datao[u]),
      .datal(unit_datal[u]),
      .bytes(unit_bytes[u])
    );
  end

  // header outcome per piece
  always_comb begin
    any_error = 1'b0;
    first_status = 2'd0;
    for (int p = 0; p < PIECES; p++) begin
      hdone[p] = s4_pv[p] && s4_hcont[p] && (s4_hcmp[p] || s4_endin[p]);
      hstatus[p] = 2'd2;
      if (pc_unit[p] && s4_hcmp[p]) begin
        hstatus[p] = pc_status[p];
      end
      killed[p] = any_error;
      herr[p] = hdone[p] && hstatus[p] != 2'd0;
      if (herr[p] && !any_error) begin
        first_status = hstatus[p];
      end
      any_error = any_error | herr[p];
      if (pc_unit[p]) begin
        header_good[p] = hdone[p] ? (hstatus[p] == 2'd0) : (p == 0 && !s4_hcont[0]);
        pdu_c2h_ok[p] = hdone[p] ? (hstatus[p] == 2'd0 && pc_c2h[p]) : (p == 0 && !s4_hcont[0] && g_in.c2h_ok);
      end else begin
        header_good[p] = 1'b0;
        pdu_c2h_ok[p] = 1'b0;
      end
      dcount[p] = (s4_dendc[p] > s4_hendc[p]) ? (s4_dendc[p] - s4_hendc[p]) : 6'd0;
    end
  end

  // queue state after the item
  always_comb begin
    g_next = g_in;
    staged_next = staged_in;
    last_hpend = s4_hcont[0] && !s4_hcmp[0];
    last_header = hdr[0];
    last_pos = s4_pos[0];
    last_length = s4_g[0];
    for (int p = 1; p < PIECES; p++) begin
      if (s4_lastpiece == LPW'(p)) begin
        last_hpend = !s4_hcmp[p];
        last_header = hdr[p];
        last_pos = s4_pos[p];
        last_length = s4_g[p];
      end
    end
    if (s4_lastpiece == 0) begin
      staged_next = hdr[0];
      g_next.kept = last_hpend ? (g_in.kept + 5'(s4_count)) : 5'd0;
      g_next.hlength = s4_g0_state ? g_in.hlength : s4_g[0];
      if (hdone[0]) begin
        g_next.slot = pc_cid[0][8:0];
        g_next.flags = pc_flags[0];
        g_next.c2h_ok = pdu_c2h_ok[0];
        g_next.offset = pc_datao[0] + 32'(dcount[0]);
      end else begin
        g_next.offset = g_in.offset + 32'(dcount[0]);
      end
    end else begin
      staged_next = last_header;
      g_next.kept = last_hpend ? 5'(s4_count - 6'(last_pos)) : 5'd0;
      g_next.hlength = last_length;
      g_next.slot = '0;
      g_next.flags = '0;
      g_next.c2h_ok = 1'b0;
      g_next.offset = '0;
      for (int p = 1; p < PIECES; p++) begin
        if (s4_lastpiece == LPW'(p) && hdone[p] && pc_unit[p]) begin
          g_next.slot = pc_cid[p][8:0];
          g_next.flags = pc_flags[p];
          g_next.c2h_ok = pdu_c2h_ok[p];
          g_next.offset = pc_datao[p] + 32'(dcount[p]);
        end
      end
    end
    if (any_error && q_open) begin
      g_next.qstate = Q_STOPPED;
    end
  end

  // digest lanes
  assign crc_data = s4_data;
  assign crc_lane0_start = s4_lane[0];
  assign crc_lane0_end = s4_lane[1];
  assign crc_lane0_fresh = s4_hcont[0];
  assign crc_lane1_start = s4_lane[2];
  assign crc_lane1_end = s4_lane[3];
  assign crc_keep_lane1 = s4_lastpiece != 0;
  assign switch_move = go && s3_valid && s3_switch;
  assign crc_advance = go && s4_valid;
  assign crc_stage4_load = switch_move;
  assign crc_stage3_load = accept && switch_now;

  // ------------------------------------------------------------------
  // sweep after a stream reset
  // A queue command is applied between two sweep steps once every beat ahead of its mark has been read; one with
  // beats still unread ahead of its mark waits for the end of the sweep, since no beat is read during it. One for a
  // queue the sweep has yet to reach first stops the queue if it was open, then marks the entry so the sweep passes
  // it by and only clears the mark.
  logic apply_ahead;
  logic sweep_stop;
  logic sweep_advance;

  assign apply_ahead = qcmd_qid >= sweep_address;
  assign sweep_stop = (mode == M_SWEEP_WRITE || (mode == M_SWEEP_APPLY && apply_ahead)) &&
                      track_rdata.qstate == Q_OPEN && !track_rdata.swept;
  assign sweep_advance = !sweep_stop || !pb_hold;

  // cut the PDU of an open queue at a queue command
  // The command forgets the queue's partial PDU. A stop item with no record tells placement, and its piece 0 ends
  // the queue's last C2HData PDU, which placement closes only if it is still open there.
  logic apply_cut;
  logic apply_advance;

  assign apply_cut = mode == M_APPLY && track_rdata.qstate == Q_OPEN && track_rdata.c2h_ok;
  assign apply_advance = !apply_cut || !pb_hold;

  // ------------------------------------------------------------------
  // memory port
  always_comb begin
    track_enable = 1'b0;
    track_write = 1'b0;
    track_address = target_qid;
    track_wdata = wb_track;
    stage_enable = 1'b0;
    stage_write = 1'b0;
    stage_wdata = {32'd0, wb_staged};
    crc_mem_enable = 1'b0;
    crc_mem_write = 1'b0;
    crc_mem_source = 2'd1;
    case (mode)
      M_CLEAR: begin
        track_enable = 1'b1;
        track_write = 1'b1;
        track_address = sweep_address;
        track_wdata = '0;
        stage_enable = 1'b1;
        stage_write = 1'b1;
        stage_wdata = '0;
        crc_mem_enable = 1'b1;
        crc_mem_write = 1'b1;
        crc_mem_source = 2'd0;
      end
      M_FLUSH: begin
        // read the queue command's entry when no write-back needs the port
        track_enable = p4_valid || qcmd_valid;
        track_write = p4_valid;
        track_address = p4_valid ? p4_qid : qcmd_qid;
        track_wdata = pack_entry(p4, p3, p4_hdgst, p4_ddgst, p4_saved);
        stage_enable = p4_valid;
        stage_write = 1'b1;
        stage_wdata = {32'd0, p4_staged};
        crc_mem_enable = p4_valid;
        crc_mem_write = 1'b1;
        crc_mem_source = 2'd2;
      end
      M_FETCH: begin
        track_enable = 1'b1;
        track_address = qcmd_qid;
      end
      M_APPLY: begin
        track_enable = apply_advance;
        track_write = 1'b1;
        track_address = qcmd_qid;
        track_wdata = '0;
        track_wdata.qstate = qcmd_open ? Q_OPEN : Q_CLOSED;
        track_wdata.hdgst = qcmd_open && qcmd_hdgst;
        track_wdata.ddgst = qcmd_open && qcmd_ddgst;
      end
      M_SWEEP_READ: begin
        track_enable = 1'b1;
        track_address = sweep_address;
      end
      M_SWEEP_WRITE: begin
        track_enable = track_rdata.swept || (sweep_stop && !pb_hold);
        track_write = 1'b1;
        track_address = sweep_address;
        track_wdata = track_rdata;
        track_wdata.swept = 1'b0;
        track_wdata.qstate = track_rdata.swept ? track_rdata.qstate : Q_STOPPED;
      end
      M_SWEEP_FETCH: begin
        track_enable = 1'b1;
        track_address = qcmd_qid;
      end
      M_SWEEP_APPLY: begin
        track_enable = sweep_advance;
        track_write = 1'b1;
        track_address = qcmd_qid;
        track_wdata = '0;
        track_wdata.qstate = qcmd_open ? Q_OPEN : Q_CLOSED;
        track_wdata.hdgst = qcmd_open && qcmd_hdgst;
        track_wdata.ddgst = qcmd_open && qcmd_ddgst;
        track_wdata.swept = apply_ahead;
      end
      default: begin
        if (wb_valid) begin
          track_enable = 1'b1;
          track_write = 1'b1;
          track_address = wb_qid;
          stage_enable = 1'b1;
          stage_write = 1'b1;
          crc_mem_enable = 1'b1;
          crc_mem_write = 1'b1;
          crc_mem_source = 2'd1;
        end else if (read_sram) begin
          track_enable = 1'b1;
          stage_enable = 1'b1;
          crc_mem_enable = 1'b1;
        end
      end
    endcase
  end

  assign crc_mem_address = track_address;
  assign crc_ra_load = ra_pending || read_bypass;
  assign crc_ra_from_wb = read_bypass;
  assign crc_ra_arriving = ra_pending;

  // ------------------------------------------------------------------
  // sequential part
  logic drained;
  logic [15:0] pdu_backlog;
  logic [PIECES-1:0] dv;
  logic [PIECES-1:0] ev_end;

  assign go = !pb_hold && !stop_pending;
  assign drained = !s3_valid && !s4_valid && !stop_pending && !wb_valid && !ra_pending;
  assign clear_busy = mode == M_CLEAR;
  assign qcmd_ready = (mode == M_APPLY && apply_advance) || (mode == M_SWEEP_APPLY && sweep_advance);

  always_comb begin
    for (int p = 0; p < PIECES; p++) begin
      dv[p] = pdu_c2h_ok[p] && dcount[p] != 6'd0 && !killed[p] && !herr[p];
      ev_end[p] = s4_pv[p] && s4_endin[p] && !killed[p] && !herr[p] && header_good[p];
    end
  end

  // mode and sweep
  mode_t mode_next;

  always_comb begin
    mode_next = mode;
    case (mode)
      M_CLEAR: mode_next = (sweep_address == 8'd255) ? M_RUN : M_CLEAR;
      M_RUN: mode_next = quiesce_request ? M_DRAIN : M_RUN;
      M_DRAIN: mode_next = drained ? M_FLUSH : M_DRAIN;
      M_FLUSH: mode_next = sweep_request ? M_SWEEP_READ : (qcmd_valid ? (p4_valid ? M_FETCH : M_APPLY) : M_RUN);
      M_FETCH: mode_next = M_APPLY;
      M_APPLY: mode_next = apply_advance ? M_RUN : M_APPLY;
      M_SWEEP_READ: mode_next = M_SWEEP_WRITE;
      M_SWEEP_WRITE: begin
        if (sweep_advance) begin
          if (sweep_address == 8'd255) begin
            mode_next = M_RUN;
          end else begin
            mode_next = command_due ? M_SWEEP_FETCH : M_SWEEP_READ;
          end
        end
      end
      M_SWEEP_FETCH: mode_next = M_SWEEP_APPLY;
      default: mode_next = sweep_advance ? M_SWEEP_READ : M_SWEEP_APPLY;
    endcase
  end

  // flag of every mode but running, for the clock request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_busy <= 1'b1;
    end else begin
      mode_busy <= mode_next != M_RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= M_CLEAR;
      sweep_address <= '0;
      sweep_request <= 1'b0;
    end else begin
      mode <= mode_next;
      if (mac_reset_seen) begin
        sweep_request <= 1'b1;
      end
      if (mode == M_FLUSH) begin
        sweep_address <= '0;
        if (sweep_request) begin
          sweep_request <= mac_reset_seen;
        end
      end else if (mode == M_CLEAR) begin
        sweep_address <= sweep_address + 8'd1;
      end else if (mode == M_SWEEP_WRITE && sweep_advance) begin
        sweep_address <= sweep_address + 8'd1;
      end
    end
  end

  // segment tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
    end else if (mode == M_FLUSH && sweep_request) begin
      in_segment <= 1'b0;
    end else if (accept) begin
      in_segment <= !ing_last;
    end
  end

  // read-ahead register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ra_valid <= 1'b0;
      ra_pending <= 1'b0;
      ra_qid <= '0;
      ra_pending_qid <= '0;
    end else begin
      ra_pending <= read_sram;
      if (read_sram) begin
        ra_pending_qid <= target_qid;
      end
      if (mode == M_FLUSH) begin
        ra_valid <= 1'b0;
      end else if (read_bypass) begin
        ra_valid <= 1'b1;
        ra_qid <= target_qid;
      end else if (accept && switch_now) begin
        ra_valid <= 1'b0;
      end else if (ra_pending) begin
        ra_valid <= 1'b1;
        ra_qid <= ra_pending_qid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_bypass) begin
      ra_track <= wb_track;
      ra_staged <= wb_staged;
    end else if (ra_pending) begin
      ra_track <= track_rdata;
      ra_staged <= stage_rdata[223:0];
    end
  end

  // write-back register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_qid <= '0;
    end else begin
      wb_valid <= switch_move && p4_valid;
      if (switch_move) begin
        wb_qid <= p4_qid;
      end
    end
  end

  // The old owner's state after its last item, which leaves the gather stage at a switch. The entry is read
  // only while wb_valid is set, in the cycle after the switch, so it is loaded in every cycle without an enable.
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      wb_track <= pack_entry(g_next, old3, p4_hdgst, p4_ddgst, {staged_next[55:32], staged_next[23:16]});
      wb_staged <= staged_next;
    end else begin
      wb_track <= pack_entry(p4, old3, p4_hdgst, p4_ddgst, p4_saved);
      wb_staged <= p4_staged;
    end
  end

  // stage 2 owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_qid <= '0;
    end else if (mode == M_FLUSH) begin
      p2_valid <= 1'b0;
    end else if (accept) begin
      p2_valid <= 1'b1;
      p2_qid <= ing_qid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      p2_tail <= tail_out;
      p2_hdgst <= hdgst_in;
      p2_ddgst <= ddgst_in;
    end
  end

  // stage 3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_resume <= 1'b0;
      s3_switch <= 1'b0;
    end else if (go) begin
      if (s3_valid && cut) begin
        s3_resume <= 1'b1;
        s3_switch <= 1'b0;
      end else begin
        s3_valid <= accept;
        s3_resume <= 1'b0;
        s3_switch <= accept && switch_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go && s3_valid && cut) begin
      s3_resume_pos <= cut_pos;
    end
    // The port is closed while the beat in stage 3 may be cut, so accept alone loads the stage and the cut
    // stays off the enable of these registers.
    if (accept) begin
      s3_data <= ing_data;
      s3_count <= ing_count;
      s3_first <= ing_first;
      s3_last <= ing_last;
      s3_qid <= ing_qid;
      s3_hdgst <= hdgst_in;
      s3_ddgst <= ddgst_in;
      s3_might_split <= c2_might_split;
      s3_inb <= c2_inb;
      s3_np <= c2_np;
      s3_tail <= tail_in;
      s3_rem_low <= c2_rem_low;
      s3_pok <= c2_pok;
      s3_g <= c2_g;
      s3_hcmp <= c2_hcmp;
      s3_hrem <= c2_hrem;
      s3_hendc <= c2_hendc;
      s3_dendc <= c2_dendc;
      s3_rendc <= c2_rendc;
      s3_endin <= c2_endin;
      s3_plausible <= c2_plausible;
      s3_rg.qstate <= ra_now.qstate;
      s3_rg.kept <= ra_now.kept;
      s3_rg.hlength <= ra_now.hlength;
      s3_rg.slot <= ra_now.slot;
      s3_rg.offset <= ra_now.offset;
      s3_rg.flags <= ra_now.flags;
      s3_rg.c2h_ok <= ra_now.c2h_ok;
      s3_rstaged <= ra_now_staged;
    end
  end

  // stage 3 owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_qid <= '0;
    end else if (mode == M_FLUSH) begin
      p3_valid <= 1'b0;
    end else if (accept && switch_now) begin
      p3_valid <= 1'b1;
      p3_qid <= ing_qid;
    end
  end

  // a queue that switches in takes the loop state from its entry, and the old owner's final state is kept
  always_ff @(posedge clk) begin
    if (accept && switch_now) begin
      p3.pend <= ra_now.pend;
      p3.back <= ra_now.back;
      p3.next <= ra_now.next;
      p3.hleft <= ra_now.hleft;
      old3 <= s3_valid ? l_next : p3;
    end else if (go && s3_valid) begin
      p3 <= l_next;
    end
  end

  // stage 4 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (go) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go && s3_valid) begin
      s4_data <= s3_data;
      s4_count <= s3_count;
      s4_first <= s3_first;
      s4_last <= s3_last;
      s4_pass_first <= !s3_resume;
      s4_cut <= cut;
      s4_qid <= s3_qid;
      s4_hdgst <= s3_hdgst;
      s4_ddgst <= s3_ddgst;
      s4_lastpiece <= lastpiece;
      s4_pv <= c3_pv;
      s4_pos <= c3_pos;
      s4_hcont <= c3_hcont;
      s4_hcmp <= c3_hcmp;
      s4_g <= c3_g;
      s4_g0_state <= !l_in.pend;
      s4_hendc <= c3_hendc;
      s4_dendc <= c3_dendc;
      s4_lane <= c3_lane;
      s4_endin <= c3_endin;
    end
  end

  // stage 4 owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_qid <= '0;
      p4_qstate <= Q_CLOSED;
    end else if (mode == M_FLUSH) begin
      p4_valid <= 1'b0;
    end else if (switch_move) begin
      p4_valid <= 1'b1;
      p4_qid <= s3_qid;
      p4_qstate <= s3_rg.qstate;
    end else if (go && s4_valid) begin
      p4_qstate <= g_next.qstate;
    end
  end

  always_comb begin
    p4 = p4_fields;
    p4.qstate = p4_qstate;
  end

  // header bytes 2, 4, 5 and 6 of a pending header
  assign p4_saved = {p4_staged[55:32], p4_staged[23:16]};

  always_ff @(posedge clk) begin
    if (switch_move) begin
      p4_fields <= s3_rg;
      p4_staged <= s3_rstaged;
      p4_hdgst <= s3_hdgst;
      p4_ddgst <= s3_ddgst;
    end else if (go && s4_valid) begin
      p4_fields <= g_next;
      p4_staged <= staged_next;
    end
  end

  // stop item after a failed header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_pending <= 1'b0;
    end else if (!pb_hold) begin
      stop_pending <= go && emit && any_error;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      stop_qid <= s4_qid;
      stop_status <= first_status;
    end
  end

  // parsed beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_valid <= 1'b0;
    end else if (!pb_hold) begin
      pb_valid <= stop_pending || sweep_stop || apply_cut || (go && emit);
    end
  end

  always_ff @(posedge clk) begin
    if (!pb_hold) begin
      pb_stop_valid <= 1'b0;
      pb_stop_code <= '0;
      pb_qid <= s4_qid;
      pb_data <= s4_data;
      pb_first <= s4_first && s4_pass_first;
      pb_last <= s4_last && !s4_cut;
      for (int p = 0; p < PIECES; p++) begin
        pb_piece_valid[p] <= s4_pv[p] && !killed[p];
        pb_piece_slot[p] <= (p == 0) ? g_in.slot : 9'd0;
        pb_hdr_valid[p] <= hdone[p] && !killed[p];
        pb_hdr_status[p] <= hstatus[p];
        pb_hdr_type[p] <= '0;
        pb_hdr_flags[p] <= '0;
        pb_hdr_cid[p] <= '0;
        pb_hdr_plen[p] <= '0;
        pb_hdr_datao[p] <= '0;
        pb_hdr_datal[p] <= '0;
        pb_hdr_bytes[p] <= '0;
        pb_data_valid[p] <= dv[p];
        pb_data_start[p] <= s4_hendc[p][4:0];
        pb_data_count[p] <= dcount[p];
        pb_data_offset[p] <= (p == 0) ? g_in.offset : 32'd0;
        pb_end_valid[p] <= ev_end[p];
        pb_end_ddgst_ok[p] <= 1'b1;
        pb_end_flags[p] <= (p == 0) ? g_in.flags : 8'd0;
        if (pc_unit[p]) begin
          if (hdone[p]) begin
            pb_piece_slot[p] <= pc_cid[p][8:0];
            pb_hdr_type[p] <= pc_type[p];
            pb_hdr_flags[p] <= pc_flags[p];
            pb_hdr_cid[p] <= pc_cid[p];
            pb_hdr_plen[p] <= pc_plen[p];
            pb_hdr_datao[p] <= pc_datao[p];
            pb_hdr_datal[p] <= pc_datal[p];
            pb_hdr_bytes[p] <= pc_bytes[p];
            pb_data_offset[p] <= pc_datao[p];
            pb_end_flags[p] <= pc_flags[p];
          end
          if (s4_ddgst && pdu_c2h_ok[p] && p < 2) begin
            pb_end_ddgst_ok[p] <= (p == 0) ? crc_lane0_ok : crc_lane1_ok;
          end
        end
      end
      if (stop_pending || sweep_stop || apply_cut) begin
        pb_stop_valid <= 1'b1;
        pb_stop_code <= stop_pending ? {6'd0, stop_status} : (apply_cut ? STOP_NONE : STOP_STREAM_RESET);
        if (stop_pending) begin
          pb_qid <= stop_qid;
        end else begin
          pb_qid <= (mode == M_SWEEP_APPLY || mode == M_APPLY) ? qcmd_qid : sweep_address;
        end
        pb_first <= 1'b0;
        pb_last <= 1'b0;
        pb_piece_valid <= '0;
        pb_hdr_valid <= '0;
        pb_data_valid <= '0;
        pb_end_valid <= '0;
        // end the queue's last C2HData PDU in placement
        pb_piece_slot[0] <= track_rdata.slot;
        pb_end_valid[0] <= !stop_pending && track_rdata.c2h_ok;
      end
    end
  end

  // count headers from the item register, a cycle after the checks
  logic pb_loaded;
  logic [1:0] pb_headers;

  always_comb begin
    pb_headers = '0;
    for (int p = 0; p < PIECES; p++) begin
      pb_headers = pb_headers + {1'b0, pb_hdr_valid[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_loaded <= 1'b0;
    end else begin
      pb_loaded <= !pb_hold && go && emit;
    end
  end

  // counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev <= '0;
      pdu_backlog <= '0;
    end else begin
      ev <= '0;
      pdu_backlog <= pdu_backlog + (pb_loaded ? 16'(pb_headers) : 16'd0) - ((pdu_backlog != 0) ? 16'd1 : 16'd0);
      ev[EV_PDUS] <= pdu_backlog != 0;
      ev[EV_HDGST_ERRORS] <= go && emit && any_error && first_status == 2'd1;
      ev[EV_BEATS_DROPPED] <= go && s4_valid && !q_open && s4_pass_first;
    end
  end

  // clock requests
  assign inner_beats = 2'(s3_valid) + 2'(s4_valid);
  assign inner_firsts = 2'(s3_valid && s3_first) + 2'(s4_valid && s4_first);
  assign wake = ing_valid | head_valid | qcmd_valid | mac_reset_seen | sweep_request | s3_valid | s4_valid | pb_valid |
                stop_pending | wb_valid | ra_pending | mode_busy | (|ev) | (|pdu_backlog);
  assign crc_feed = ing_valid | head_valid | s3_valid | s4_valid | wb_valid | ra_pending | mode_busy;

endmodule

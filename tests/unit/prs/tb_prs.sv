// Parser and data digest unit testbench

`timescale 1ns/1ps

module tb_prs;
  import nrx_pkg::*;

  localparam int MAXPDU = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // parser ports
  logic mac_reset_seen = 1'b0;
  logic clear_busy;
  logic wake_parse;
  logic wake_crc;
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [255:0] ing_data = '0;
  logic [5:0] ing_count = 6'd32;
  logic ing_first = 1'b0;
  logic ing_last = 1'b0;
  logic [7:0] ing_qid = '0;
  logic ing_next_valid = 1'b0;
  logic [7:0] ing_next_qid = '0;
  logic head_valid = 1'b0;
  logic [7:0] head_qid = '0;
  logic head_first = 1'b0;
  logic read_ready;
  logic [1:0] inner_beats;
  logic [1:0] inner_firsts;
  logic qcmd_valid = 1'b0;
  logic qcmd_ready;
  logic qcmd_open = 1'b0;
  logic [7:0] qcmd_qid = '0;
  logic qcmd_hdgst = 1'b0;
  logic qcmd_ddgst = 1'b0;
  logic qcmd_reached = 1'b1;
  logic pb_valid;
  logic pb_hold = 1'b0;
  logic [7:0] pb_qid;
  logic [255:0] pb_data;
  logic pb_first;
  logic pb_last;
  logic [PIECES-1:0] pb_piece_valid;
  logic [PIECES-1:0][8:0] pb_piece_slot;
  logic [PIECES-1:0] pb_hdr_valid;
  logic [PIECES-1:0][1:0] pb_hdr_status;
  logic [PIECES-1:0][7:0] pb_hdr_type;
  logic [PIECES-1:0][7:0] pb_hdr_flags;
  logic [PIECES-1:0][15:0] pb_hdr_cid;
  logic [PIECES-1:0][31:0] pb_hdr_plen;
  logic [PIECES-1:0][31:0] pb_hdr_datao;
  logic [PIECES-1:0][31:0] pb_hdr_datal;
  logic [PIECES-1:0][191:0] pb_hdr_bytes;
  logic [PIECES-1:0] pb_data_valid;
  logic [PIECES-1:0][4:0] pb_data_start;
  logic [PIECES-1:0][5:0] pb_data_count;
  logic [PIECES-1:0][31:0] pb_data_offset;
  logic [PIECES-1:0] pb_end_valid;
  logic [PIECES-1:0] pb_end_ddgst_ok;
  logic [PIECES-1:0][7:0] pb_end_flags;
  logic pb_stop_valid;
  logic [7:0] pb_stop_code;
  logic [EVENTS-1:0] ev;

  logic crc_feed;
  logic crc_mem_enable;
  logic crc_mem_write;
  logic [7:0] crc_mem_address;
  logic [1:0] crc_mem_source;
  logic crc_ra_load;
  logic crc_ra_from_wb;
  logic crc_ra_arriving;
  logic crc_stage3_load;
  logic crc_stage4_load;
  logic crc_advance;
  logic [255:0] crc_data;
  logic [5:0] crc_lane0_start;
  logic [5:0] crc_lane0_end;
  logic crc_lane0_fresh;
  logic [5:0] crc_lane1_start;
  logic [5:0] crc_lane1_end;
  logic crc_keep_lane1;
  logic crc_lane0_ok;
  logic crc_lane1_ok;

  // regional gates opened only by the wake requests, and through reset
  logic gate_parse;
  logic gate_crc;
  logic gclk_parse;
  logic gclk_crc;
  int reset_tail = 0;

  always @(posedge clk) begin
    reset_tail <= rst_n ? ((reset_tail > 0) ? reset_tail - 1 : 0) : 8;
  end

  always_latch begin
    if (!clk) begin
      gate_parse = wake_parse || !rst_n || reset_tail != 0 || no_gating;
      gate_crc = wake_crc || !rst_n || reset_tail != 0 || no_gating;
    end
  end

  assign gclk_parse = clk && gate_parse;

  always @(negedge clk) begin
    #0.1;
    if (trace && (mac_reset_seen || u_prs.sweep_request)) $display("%0t   negedge mac %0d wake %0d gate %0d", $time, mac_reset_seen, wake_parse, gate_parse);
  end
  assign gclk_crc = clk && gate_crc;

  nrx_prs u_prs (.*, .clk(gclk_parse), .rst_n(rst_n), .wake(wake_parse));

  nrx_crc u_crc (
    .clk(gclk_crc),
    .rst_n(rst_n),
    .wake(wake_crc),
    .feed(crc_feed),
    .mem_enable(crc_mem_enable),
    .mem_write(crc_mem_write),
    .mem_address(crc_mem_address),
    .mem_source(crc_mem_source),
    .ra_load(crc_ra_load),
    .ra_from_wb(crc_ra_from_wb),
    .ra_arriving(crc_ra_arriving),
    .stage3_load(crc_stage3_load),
    .stage4_load(crc_stage4_load),
    .advance(crc_advance),
    .data(crc_data),
    .lane0_start(crc_lane0_start),
    .lane0_end(crc_lane0_end),
    .lane0_fresh(crc_lane0_fresh),
    .lane1_start(crc_lane1_start),
    .lane1_end(crc_lane1_end),
    .keep_lane1(crc_keep_lane1),
    .lane0_ok(crc_lane0_ok),
    .lane1_ok(crc_lane1_ok)
  );

  // ------------------------------------------------------------------
  // CRC32C reference
  function automatic logic [31:0] crc_step(input logic [31:0] s, input logic [7:0] b);
    logic [31:0] r;
    r = s ^ {24'd0, b};
    for (int i = 0; i < 8; i++) begin
      r = r[0] ? ((r >> 1) ^ 32'h82F63B78) : (r >> 1);
    end
    return r;
  endfunction

  byte unsigned scratch[$];

  function automatic logic [31:0] crc32c_scratch();
    logic [31:0] s;
    s = 32'hFFFFFFFF;
    foreach (scratch[i]) begin
      s = crc_step(s, scratch[i]);
    end
    return ~s;
  endfunction

  // ------------------------------------------------------------------
  // expected PDUs
  int npdu = 0;
  int p_type[MAXPDU];
  int p_flags[MAXPDU];
  int p_cid[MAXPDU];
  longint p_plen[MAXPDU];
  longint p_datao[MAXPDU];
  longint p_datal[MAXPDU];
  int p_status[MAXPDU];
  bit p_ddok[MAXPDU];
  bit p_hasdata[MAXPDU];
  logic [191:0] p_bytes[MAXPDU];
  int p_dbase[MAXPDU];
  byte unsigned dbytes[$];

  // per-queue streams
  byte unsigned qstream[256][$];
  int qlist[256][$];
  bit q_hd[256];
  bit q_dd[256];
  int q_open[256];
  longint q_offset[256];

  // monitor state
  int m_pos[256];
  bit m_inpdu[256];
  longint m_got[256];
  bit m_dead[256];
  int m_c2h_slot[256];
  bit cut_due[256];
  bit cut_need[256];
  int cut_slot[256];
  int cuts_seen = 0;
  int stop_wait_q = -1;
  int stop_wait_code = 0;
  int sweep_expect[$];
  int sweep_cycles = 0;
  bit sweeping = 1'b0;
  int errors = 0;
  int items = 0;
  int first_items = 0;
  int hdr_events = 0;
  int hdgst_events = 0;
  int ev_pdus = 0;
  int ev_hdgst = 0;
  int ev_dropped = 0;
  int beats_sent = 0;
  int cut_items = 0;
  bit trace = 1'b0;
  bit no_gating = 1'b0;

  task automatic fail(input string msg);
    errors++;
    if (errors < 20) begin
      $display("%0t ERROR %s", $time, msg);
    end
  endtask

  // build one PDU into the queue stream
  task automatic add_pdu(input int q, input int kind, input int err, input int fixed_hlen = -1,
                         input int fixed_length = -1);
    int id;
    int hlen;
    int pdo;
    int datal;
    int extra;
    int flags;
    int cid;
    longint plen;
    byte unsigned h[32];
    logic [31:0] d;
    id = npdu;
    npdu++;
    for (int i = 0; i < 32; i++) h[i] = 8'd0;
    flags = (q_hd[q] ? 1 : 0) | (q_dd[q] ? 2 : 0) | ($urandom_range(0, 3) << 2);
    cid = $urandom_range(0, 65535);
    datal = 0;
    extra = 0;
    p_hasdata[id] = 1'b0;
    p_dbase[id] = dbytes.size();
    case (kind)
      0: begin
        hlen = 24;
        pdo = 24 + (q_hd[q] ? 4 : 0);
        case ($urandom_range(0, 3))
          0: datal = $urandom_range(1, 8);
          1: datal = $urandom_range(1, 64);
          2: datal = $urandom_range(1, 300);
          default: datal = $urandom_range(200, 1500);
        endcase
        if (fixed_length >= 0) datal = fixed_length;
        plen = pdo + datal + (q_dd[q] ? 4 : 0);
        h[0] = 8'h07;
        h[8] = cid[7:0];
        h[9] = cid[15:8];
        for (int i = 0; i < 4; i++) h[12+i] = 8'(q_offset[q] >> (8 * i));
        for (int i = 0; i < 4; i++) h[16+i] = 8'(datal >> (8 * i));
        p_datao[id] = q_offset[q];
        p_datal[id] = datal;
        p_hasdata[id] = 1'b1;
        q_offset[q] += datal;
      end
      1: begin
        hlen = 24;
        pdo = 0;
        plen = 24 + (q_hd[q] ? 4 : 0);
        h[0] = 8'h05;
        flags = flags & 3;
        for (int i = 8; i < 24; i++) h[i] = 8'($urandom_range(0, 255));
      end
      2: begin
        hlen = 24;
        pdo = 24 + (q_hd[q] ? 4 : 0);
        extra = $urandom_range(0, 40);
        if (fixed_length >= 0) extra = fixed_length;
        plen = pdo + extra;
        h[0] = 8'h09;
        for (int i = 8; i < 24; i++) h[i] = 8'($urandom_range(0, 255));
      end
      default: begin
        hlen = $urandom_range(8, 12);
        pdo = 0;
        extra = $urandom_range(0, 3);
        if (fixed_hlen >= 0) hlen = fixed_hlen;
        if (fixed_length >= 0) extra = fixed_length;
        plen = hlen + (q_hd[q] ? 4 : 0) + extra;
        h[0] = 8'h0A;
        for (int i = 8; i < hlen; i++) h[i] = 8'($urandom_range(0, 255));
      end
    endcase
    if (err == 2) begin
      plen = plen + 1;
      extra = extra + 1;
    end
    h[1] = 8'(flags);
    h[2] = 8'(hlen);
    h[3] = 8'(pdo);
    for (int i = 0; i < 4; i++) h[4+i] = 8'(plen >> (8 * i));
    p_type[id] = h[0];
    p_flags[id] = flags;
    p_cid[id] = (kind == 1) ? {h[21], h[20]} : {h[9], h[8]};
    p_plen[id] = plen;
    if (kind != 0) begin
      p_datao[id] = {h[15], h[14], h[13], h[12]};
      p_datal[id] = {h[19], h[18], h[17], h[16]};
    end
    p_status[id] = err;
    p_ddok[id] = 1'b1;
    for (int i = 8; i < 32; i++) begin
      p_bytes[id][8*(i-8) +: 8] = (i < hlen) ? h[i] : 8'd0;
    end

    // header and its digest
    scratch.delete();
    for (int i = 0; i < hlen; i++) begin
      qstream[q].push_back(h[i]);
      scratch.push_back(h[i]);
    end
    if (q_hd[q]) begin
      d = crc32c_scratch();
      if (err == 1) d = d ^ 32'h00010000;
      for (int i = 0; i < 4; i++) qstream[q].push_back(d[8*i +: 8]);
    end

    // data and its digest
    scratch.delete();
    for (int i = 0; i < datal; i++) begin
      byte unsigned b;
      b = 8'($urandom_range(0, 255));
      if ($urandom_range(0, 9) == 0) b = 8'd0;
      qstream[q].push_back(b);
      scratch.push_back(b);
      dbytes.push_back(b);
    end
    if (kind == 0 && q_dd[q]) begin
      d = crc32c_scratch();
      if ($urandom_range(0, 7) == 0) begin
        d = d ^ 32'h00000100;
        p_ddok[id] = 1'b0;
      end
      for (int i = 0; i < 4; i++) qstream[q].push_back(d[8*i +: 8]);
    end
    for (int i = 0; i < extra; i++) begin
      qstream[q].push_back(8'($urandom_range(0, 255)));
    end
    qlist[q].push_back(id);
    if (trace) $display("q%0d pdu %0d kind %0d plen %0d hlen %0d datal %0d err %0d ends at %0d", q, qlist[q].size() - 1, kind, plen, hlen, datal, err, qstream[q].size());
  endtask

  // ------------------------------------------------------------------
  // beat source
  logic [255:0] b_data[$];
  int b_count[$];
  bit b_first[$];
  bit b_last[$];
  int b_qid[$];
  bit b_nextv[$];
  int b_nextq[$];
  int seg_first_beat[$];
  int gap_percent = 10;
  int hold_percent = 10;

  // cut the queue streams into segments and interleave them
  task automatic make_beats(input int queues[$], input int max_segment, input int exact = 0);
    int left;
    int q;
    int len;
    int pick;
    int live[$];
    int start_index;
    int seg_starts[$];
    int seg_q[$];
    start_index = b_data.size();
    forever begin
      live.delete();
      foreach (queues[i]) if (qstream[queues[i]].size() != 0) live.push_back(queues[i]);
      if (live.size() == 0) break;
      pick = $urandom_range(0, live.size() - 1);
      q = live[pick];
      len = $urandom_range(1, max_segment);
      if ($urandom_range(0, 3) == 0) len = $urandom_range(1, 40);
      if (exact > 0) len = exact;
      if (len > qstream[q].size()) len = qstream[q].size();
      seg_starts.push_back(b_data.size());
      seg_q.push_back(q);
      left = len;
      while (left > 0) begin
        logic [255:0] w;
        int n;
        n = (left > 32) ? 32 : left;
        w = '0;
        for (int i = 0; i < n; i++) w[8*i +: 8] = qstream[q].pop_front();
        b_data.push_back(w);
        b_count.push_back(n);
        b_first.push_back(left == len);
        b_last.push_back(left == n);
        b_qid.push_back(q);
        b_nextv.push_back(1'b0);
        b_nextq.push_back(0);
        left -= n;
      end
    end
    // lookahead of the next segment start behind each beat
    for (int s = 0; s < seg_starts.size(); s++) begin
      int stop_at;
      stop_at = (s + 1 < seg_starts.size()) ? seg_starts[s+1] : b_data.size();
      for (int b = seg_starts[s]; b < stop_at; b++) begin
        if (s + 1 < seg_starts.size() && $urandom_range(0, 3) != 0) begin
          b_nextv[b] = 1'b1;
          b_nextq[b] = seg_q[s+1];
        end
      end
    end
    if (start_index < 0) $display("unreachable");
  endtask

  // one full beat per segment, never twice in a row on one queue, with the next queue always known
  int switch_beats = 0;

  task automatic make_switching(input int queues[$]);
    int last;
    int live[$];
    last = -1;
    forever begin
      int q;
      logic [255:0] w;
      live.delete();
      foreach (queues[i]) if (qstream[queues[i]].size() >= 32 && queues[i] != last) live.push_back(queues[i]);
      if (live.size() == 0) break;
      q = live[$urandom_range(0, live.size() - 1)];
      for (int i = 0; i < 32; i++) w[8*i +: 8] = qstream[q].pop_front();
      if (b_qid.size() != 0) begin
        b_nextv[b_nextv.size() - 1] = 1'b1;
        b_nextq[b_nextq.size() - 1] = q;
      end
      b_data.push_back(w);
      b_count.push_back(32);
      b_first.push_back(1'b1);
      b_last.push_back(1'b1);
      b_qid.push_back(q);
      b_nextv.push_back(1'b0);
      b_nextq.push_back(0);
      last = q;
      switch_beats++;
    end
    // the rest of each queue's stream in ordinary segments
    make_beats(queues, 300);
  endtask

  // the whole stream of one queue as one segment
  task automatic make_whole(input int q);
    int len;
    len = qstream[q].size();
    while (qstream[q].size() > 0) begin
      logic [255:0] w;
      int n;
      n = (qstream[q].size() > 32) ? 32 : qstream[q].size();
      w = '0;
      for (int i = 0; i < n; i++) w[8*i +: 8] = qstream[q].pop_front();
      b_data.push_back(w);
      b_count.push_back(n);
      b_first.push_back(qstream[q].size() + n == len);
      b_last.push_back(qstream[q].size() == 0);
      b_qid.push_back(q);
      b_nextv.push_back(1'b0);
      b_nextq.push_back(0);
    end
  endtask

  // drive beats with gaps, holding each until it is taken; a stream reset loses what is left
  bit drop_all = 1'b0;

  always @(posedge clk) begin
    if (drop_all) begin
      if (ing_valid && ing_ready) beats_sent++;
      b_data.delete();
      b_count.delete();
      b_first.delete();
      b_last.delete();
      b_qid.delete();
      b_nextv.delete();
      b_nextq.delete();
      ing_valid <= 1'b0;
    end else if (ing_valid && ing_ready) begin
      void'(b_data.pop_front());
      void'(b_count.pop_front());
      void'(b_first.pop_front());
      void'(b_last.pop_front());
      void'(b_qid.pop_front());
      void'(b_nextv.pop_front());
      void'(b_nextq.pop_front());
      beats_sent++;
    end
    if (!drop_all && !(ing_valid && !ing_ready)) begin
      if (b_data.size() != 0 && $urandom_range(0, 99) >= gap_percent) begin
        ing_valid <= 1'b1;
        ing_data <= b_data[0];
        ing_count <= 6'(b_count[0]);
        ing_first <= b_first[0];
        ing_last <= b_last[0];
        ing_qid <= 8'(b_qid[0]);
        ing_next_valid <= b_nextv[0];
        ing_next_qid <= 8'(b_nextq[0]);
      end else begin
        ing_valid <= 1'b0;
      end
    end
    pb_hold <= $urandom_range(0, 99) < hold_percent;
  end

  // ------------------------------------------------------------------
  // monitor: rebuild each queue's PDUs from the items
  // a C2HData PDU of the queue whose header has passed and whose end has not
  function automatic bit c2h_open(input int q);
    return m_inpdu[q] && m_pos[q] < qlist[q].size() && p_type[qlist[q][m_pos[q]]] == 8'h07;
  endfunction

  // A stop item must end the queue's open C2HData PDU and may end its last one, always with that PDU's slot.
  task automatic check_stop_end(input int q, input bit need, input int slot);
    if (need && !pb_end_valid[0]) fail($sformatf("q%0d stop item without the end of its open C2HData PDU", q));
    if (pb_end_valid[0] && (slot < 0 || int'(pb_piece_slot[0]) != slot)) begin
      fail($sformatf("q%0d stop item ends slot %0d, expected %0d", q, pb_piece_slot[0], slot));
    end
  endtask

  task automatic check_piece(input int q, input int k);
    int id;
    if (pb_hdr_valid[k]) begin
      hdr_events++;
      if (pb_hdr_status[k] == 2'd1) hdgst_events++;
      if (m_inpdu[q]) fail($sformatf("q%0d header while a PDU is open", q));
      if (m_pos[q] >= qlist[q].size()) begin
        fail($sformatf("q%0d header past the stream", q));
        return;
      end
      id = qlist[q][m_pos[q]];
      if (pb_hdr_status[k] != 2'(p_status[id])) begin
        fail($sformatf("q%0d pdu %0d status %0d expected %0d", q, m_pos[q], pb_hdr_status[k], p_status[id]));
      end
      if (p_status[id] == 0) begin
        if (pb_hdr_type[k] != 8'(p_type[id]) || pb_hdr_flags[k] != 8'(p_flags[id]) ||
            pb_hdr_cid[k] != 16'(p_cid[id]) || pb_hdr_plen[k] != 32'(p_plen[id]) ||
            pb_hdr_datao[k] != 32'(p_datao[id]) || pb_hdr_datal[k] != 32'(p_datal[id]) ||
            pb_hdr_bytes[k] != p_bytes[id]) begin
          fail($sformatf("q%0d pdu %0d piece %0d header differs: type %0h/%0h flags %0h/%0h cid %0h/%0h plen %0d/%0d datao %0d/%0d datal %0d/%0d bytes %0d",
                         q, m_pos[q], k, pb_hdr_type[k], p_type[id], pb_hdr_flags[k], p_flags[id], pb_hdr_cid[k], p_cid[id],
                         pb_hdr_plen[k], p_plen[id], pb_hdr_datao[k], p_datao[id], pb_hdr_datal[k], p_datal[id], pb_hdr_bytes[k] == p_bytes[id]));
        end
        if (pb_piece_slot[k] != 9'(p_cid[id])) fail($sformatf("q%0d slot", q));
        if (p_type[id] == 8'h07) m_c2h_slot[q] = p_cid[id] & 511;
        m_inpdu[q] = 1'b1;
        m_got[q] = 0;
      end else begin
        m_dead[q] = 1'b1;
        stop_wait_q = q;
        stop_wait_code = p_status[id];
      end
    end
    if (pb_data_valid[k]) begin
      if (!m_inpdu[q]) begin
        fail($sformatf("q%0d data outside a PDU", q));
        return;
      end
      id = qlist[q][m_pos[q]];
      if (!p_hasdata[id]) fail($sformatf("q%0d data for a PDU without data", q));
      if (pb_data_offset[k] != 32'(p_datao[id] + m_got[q])) begin
        fail($sformatf("q%0d pdu %0d offset %0d expected %0d", q, m_pos[q], pb_data_offset[k], p_datao[id] + m_got[q]));
      end
      if (pb_piece_slot[k] != 9'(p_cid[id])) fail($sformatf("q%0d data slot", q));
      for (int i = 0; i < int'(pb_data_count[k]); i++) begin
        int lane;
        int at;
        byte unsigned want;
        if (m_got[q] + i >= p_datal[id]) begin
          fail($sformatf("q%0d pdu %0d too much data", q, m_pos[q]));
          break;
        end
        lane = int'(pb_data_start[k]) + i;
        at = p_dbase[id] + int'(m_got[q]) + i;
        want = dbytes[at];
        if (pb_data[8*lane +: 8] != want) begin
          fail($sformatf("q%0d pdu %0d data byte %0d differs", q, m_pos[q], m_got[q] + i));
          break;
        end
      end
      m_got[q] += pb_data_count[k];
    end
    if (pb_end_valid[k]) begin
      if (!m_inpdu[q]) begin
        fail($sformatf("q%0d end outside a PDU", q));
        return;
      end
      id = qlist[q][m_pos[q]];
      if (p_hasdata[id] && m_got[q] != p_datal[id]) fail($sformatf("q%0d pdu %0d got %0d of %0d bytes", q, m_pos[q], m_got[q], p_datal[id]));
      if (!p_hasdata[id] && m_got[q] != 0) fail($sformatf("q%0d pdu %0d data on a PDU without data", q, m_pos[q]));
      if (pb_end_ddgst_ok[k] != p_ddok[id]) fail($sformatf("q%0d pdu %0d digest verdict %0d", q, m_pos[q], pb_end_ddgst_ok[k]));
      if (pb_end_flags[k] != 8'(p_flags[id])) fail($sformatf("q%0d pdu %0d end flags", q, m_pos[q]));
      m_inpdu[q] = 1'b0;
      m_pos[q]++;
    end
  endtask

  always @(posedge clk) begin
    sweep_cycles++;
    if (rst_n) begin
      if (u_prs.go && u_prs.emit && u_prs.s4_pass_first) first_items++;
      if (u_prs.go && u_prs.s3_valid && u_prs.cut) cut_items++;
      if (ev[EV_PDUS]) ev_pdus++;
      if (ev[EV_HDGST_ERRORS]) ev_hdgst++;
      if (ev[EV_BEATS_DROPPED]) ev_dropped++;
    end
    if (trace && (mac_reset_seen || u_prs.sweep_request)) begin
      $display("%0t   mode %0d sweep %0d gate %0d wake %0d", $time, u_prs.mode, u_prs.sweep_request, gate_parse, wake_parse);
    end
    if (trace && u_prs.s3_valid && u_prs.go) begin
      $display("%0t   loop q%0d c %0d sw %0d res %0d pend %0d back %0d next %0d hleft %0d -> pend %0d back %0d next %0d hleft %0d cut %0d last %0d w0g %0d w0hend %0d tail %h",
               $time, u_prs.s3_qid, u_prs.s3_count, u_prs.s3_switch, u_prs.s3_resume, u_prs.l_in.pend, u_prs.l_in.back, u_prs.l_in.next, u_prs.l_in.hleft,
               u_prs.l_next.pend, u_prs.l_next.back, u_prs.l_next.next, u_prs.l_next.hleft, u_prs.cut, u_prs.lastpiece, u_prs.w0_g, u_prs.w0_hendc, u_prs.p2_tail);
    end
    if (rst_n && reset_tail == 0 && $isunknown({ing_ready, pb_valid, qcmd_ready, clear_busy, wake_parse, wake_crc, ev})) begin
      fail("unknown control output");
    end
    if (rst_n && pb_valid && $isunknown({pb_qid, pb_first, pb_last, pb_piece_valid, pb_hdr_valid, pb_data_valid, pb_end_valid, pb_stop_valid})) begin
      fail("unknown item marks");
    end
    if (rst_n && ing_valid && ing_ready && $isunknown({u_prs.switch_now, u_prs.ra_hit})) begin
      fail("unknown port decision");
    end
    if (rst_n && pb_valid && !pb_hold) begin
      int q;
      q = int'(pb_qid);
      items++;
      if (trace) begin
        $display("%0t item q%0d stop %0d first %0d last %0d", $time, q, pb_stop_valid, pb_first, pb_last);
        for (int k = 0; k < PIECES; k++) begin
          if (pb_piece_valid[k]) begin
            $display("   piece %0d slot %0d hdr %0d st %0d type %0h plen %0d data %0d start %0d count %0d off %0d end %0d ok %0d",
                     k, pb_piece_slot[k], pb_hdr_valid[k], pb_hdr_status[k], pb_hdr_type[k], pb_hdr_plen[k], pb_data_valid[k],
                     pb_data_start[k], pb_data_count[k], pb_data_offset[k], pb_end_valid[k], pb_end_ddgst_ok[k]);
          end
        end
      end
      if (pb_stop_valid) begin
        // judge the end by the last queue command when one came since the queue's last item
        if (cut_due[q]) begin
          check_stop_end(q, cut_need[q], cut_slot[q]);
        end else begin
          check_stop_end(q, c2h_open(q), m_c2h_slot[q]);
        end
        if (pb_stop_code == STOP_NONE) begin
          cuts_seen++;
          if (!cut_due[q]) fail($sformatf("q%0d stop item without a record or a queue command", q));
        end else if (sweeping) begin
          int found[$];
          found = sweep_expect.find_first_index(x) with (x == q);
          if (found.size() == 0 || pb_stop_code != STOP_STREAM_RESET) begin
            fail($sformatf("unexpected sweep stop q%0d code %0d", q, pb_stop_code));
          end else begin
            sweep_expect.delete(found[0]);
          end
        end else if (stop_wait_q != q || int'(pb_stop_code) != stop_wait_code) begin
          fail($sformatf("unexpected stop q%0d code %0d", q, pb_stop_code));
        end
        if (pb_stop_code != STOP_NONE) stop_wait_q = -1;
        cut_due[q] = 1'b0;
      end else begin
        if (stop_wait_q >= 0) fail("stop item missing after a failed header");
        if (cut_due[q] && cut_need[q]) fail($sformatf("q%0d items after a queue command without its cut", q));
        cut_due[q] = 1'b0;
        if (m_dead[q] || q_open[q] != 1) fail($sformatf("item for a queue that is not running q%0d", q));
        for (int k = 0; k < PIECES; k++) begin
          if (pb_piece_valid[k]) check_piece(q, k);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // queue commands
  task automatic queue_command(input int q, input bit open, input bit hd, input bit dd);
    @(posedge clk);
    qcmd_valid <= 1'b1;
    qcmd_open <= open;
    qcmd_qid <= 8'(q);
    qcmd_hdgst <= hd;
    qcmd_ddgst <= dd;
    do @(posedge clk); while (!qcmd_ready);
    qcmd_valid <= 1'b0;

    // note the cut that the command may send, once the monitor has taken the items before it
    #0.1;
    if (cut_due[q] && cut_need[q]) fail($sformatf("q%0d queue command without its cut", q));
    cut_due[q] = 1'b1;
    cut_need[q] = q_open[q] == 1 && !m_dead[q] && c2h_open(q);
    cut_slot[q] = m_c2h_slot[q];
    m_c2h_slot[q] = -1;
    q_open[q] = open ? 1 : 0;
    q_hd[q] = hd;
    q_dd[q] = dd;
    q_offset[q] = 0;
    qstream[q].delete();
    qlist[q].delete();
    m_pos[q] = 0;
    m_inpdu[q] = 1'b0;
    m_dead[q] = 1'b0;
  endtask

  // commands for an unused queue while traffic runs, so the parser drains and flushes mid-stream
  bit churn = 1'b0;
  int churn_count = 0;

  task automatic churn_commands();
    while (churn) begin
      repeat ($urandom_range(20, 300)) @(posedge clk);
      if (!churn) break;
      qcmd_valid <= 1'b1;
      qcmd_open <= 1'($urandom_range(0, 1));
      qcmd_qid <= 8'd100;
      qcmd_hdgst <= 1'b0;
      qcmd_ddgst <= 1'b0;
      do @(posedge clk); while (!qcmd_ready);
      qcmd_valid <= 1'b0;
      churn_count++;
    end
  endtask

  // rate of the parser port over a gap-free run
  int rate_beats = 0;
  int rate_cycles = 0;
  bit rate_on = 1'b0;
  int rate_limit = 1 << 30;
  int stall_split = 0;
  int stall_switch = 0;
  int stall_other = 0;

  always @(posedge clk) begin
    if (rate_on && b_data.size() != 0 && rate_beats < rate_limit) begin
      rate_cycles++;
      if (ing_valid && ing_ready) rate_beats++;
      if (ing_valid && !ing_ready) begin
        if (u_prs.s3_valid && u_prs.s3_might_split) stall_split++;
        else if (u_prs.switch_now && !u_prs.ra_hit) stall_switch++;
        else stall_other++;
      end
    end
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (b_data.size() == 0 && !ing_valid && !pb_valid) quiet++;
      else quiet = 0;
    end
  endtask

  // every queue must have delivered each PDU up to its stop
  task automatic check_complete(input int queues[$], input string phase);
    foreach (queues[i]) begin
      int q;
      int want;
      q = queues[i];
      want = qlist[q].size();
      for (int j = 0; j < qlist[q].size(); j++) begin
        if (p_status[qlist[q][j]] != 0) begin
          want = j;
          break;
        end
      end
      if (m_pos[q] != want) fail($sformatf("%s: q%0d delivered %0d of %0d PDUs", phase, q, m_pos[q], want));
    end
    $display("%s: %0d items, %0d headers, %0d beats taken, %0d errors so far", phase, items, hdr_events, beats_sent, errors);
  endtask

  int tiny_percent = 12;

  task automatic fill(input int q, input int count, input int err_at, input int err_kind);
    for (int i = 0; i < count; i++) begin
      int kind;
      int r;
      r = $urandom_range(0, 99);
      kind = (r < 100 - tiny_percent) ? ((r < 60 * (100 - tiny_percent) / 88) ? 0 : (r < 75 * (100 - tiny_percent) / 88) ? 1 : 2) : 3;
      if (i == err_at && err_kind == 2) kind = 0;
      add_pdu(q, kind, (i == err_at) ? err_kind : 0);
    end
  endtask

  // ------------------------------------------------------------------
  // direct digest checks
  logic [255:0] lane_data;
  logic [5:0] lane_start;
  logic [5:0] lane_end;
  logic [31:0] lane_in;
  logic [31:0] lane_term;
  logic [31:0] lane_out;
  logic lane_ok;

  // run the state through the zero bytes from the run's start to the window's end
  always_comb begin
    lane_term = lane_in;
    for (int z = 0; z < 32; z++) begin
      if (z < 32 - int'(lane_start)) lane_term = crc_step(lane_term, 8'd0);
    end
  end

  nrx_crc_lane u_lane_check (
    .data(lane_data),
    .run_start(lane_start),
    .run_end(lane_end),
    .state_term(lane_term),
    .state_out(lane_out),
    .ok(lane_ok)
  );

  task automatic check_vectors();
    string text;
    logic [31:0] value;
    text = "123456789";
    scratch.delete();
    for (int i = 0; i < 9; i++) scratch.push_back(text[i]);
    value = crc32c_scratch();
    if (value != 32'hE3069283) fail($sformatf("reference CRC32C %08h", value));
    lane_data = '0;
    for (int i = 0; i < 9; i++) lane_data[8*(23+i) +: 8] = text[i];
    lane_start = 6'd23;
    lane_end = 6'd32;
    lane_in = 32'hFFFFFFFF;
    #0.1;
    if (~lane_out != 32'hE3069283) fail($sformatf("lane CRC32C of 123456789 is %08h", ~lane_out));
    // the same bytes in two runs, the second carrying the state of the first
    lane_data = '0;
    for (int i = 0; i < 4; i++) lane_data[8*(28+i) +: 8] = text[i];
    lane_start = 6'd28;
    #0.1;
    value = lane_out;
    lane_data = '0;
    for (int i = 4; i < 9; i++) lane_data[8*(23+i) +: 8] = text[i];
    lane_start = 6'd27;
    lane_in = value;
    #0.1;
    if (~lane_out != 32'hE3069283) fail($sformatf("two-run CRC32C %08h", ~lane_out));
    // 32 bytes of zeros and of ones
    lane_data = '0;
    lane_start = 6'd0;
    lane_in = 32'hFFFFFFFF;
    #0.1;
    if (~lane_out != 32'h8A9136AA) fail($sformatf("CRC32C of 32 zero bytes %08h", ~lane_out));
    lane_data = '1;
    #0.1;
    if (~lane_out != 32'h62A8AB43) fail($sformatf("CRC32C of 32 0xFF bytes %08h", ~lane_out));
    $display("digest vectors checked");
  endtask

  // ------------------------------------------------------------------
  int seed;
  int qs[$];
  int clear_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("seed %0d", seed);
    trace = $test$plusargs("trace");
    no_gating = $test$plusargs("no_gating");
    check_vectors();
    for (int q = 0; q < 256; q++) begin
      q_open[q] = 0;
      m_pos[q] = 0;
      m_inpdu[q] = 0;
      m_dead[q] = 0;
      m_c2h_slot[q] = -1;
      cut_due[q] = 1'b0;
    end

    // reset and memory clear
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    clear_cycles = 0;
    @(posedge clk);
    while (clear_busy) begin
      clear_cycles++;
      @(posedge clk);
    end
    $display("memory clear took %0d cycles", clear_cycles);
    if (clear_cycles < 250) fail("memory clear too short");

    // phase 1: mixed queues, digests and errors
    qs = '{3, 7, 9, 200, 255, 17};
    foreach (qs[i]) queue_command(qs[i], 1'b1, 1'(i % 2), 1'(i / 2 % 2));
    foreach (qs[i]) fill(qs[i], 60, -1, 0);
    qstream[44].delete();
    for (int i = 0; i < 100; i++) qstream[44].push_back(8'(i));
    qs.push_back(44);
    make_beats(qs, 400);
    churn = 1'b1;
    fork
      churn_commands();
    join_none
    wait_idle();
    churn = 1'b0;
    repeat (400) @(posedge clk);
    $display("%0d queue commands during traffic", churn_count);
    queue_command(100, 1'b0, 1'b0, 1'b0);
    void'(qs.pop_back());
    check_complete(qs, "phase 1 mixed traffic");

    // phase 2: header digest and field errors stop their queues
    queue_command(3, 1'b1, 1'b1, 1'b1);
    queue_command(7, 1'b1, 1'b0, 1'b1);
    queue_command(9, 1'b1, 1'b1, 1'b0);
    fill(3, 30, 12, 1);
    fill(7, 30, 5, 2);
    fill(9, 30, 20, 2);
    qs = '{3, 7, 9};
    make_beats(qs, 200);
    wait_idle();
    check_complete(qs, "phase 2 header errors");

    // phase 3: short segments, back-to-back beats of one queue, no gaps
    gap_percent = 0;
    hold_percent = 0;
    queue_command(3, 1'b1, 1'b0, 1'b1);
    queue_command(7, 1'b1, 1'b1, 1'b1);
    queue_command(9, 1'b1, 1'b0, 1'b0);
    fill(3, 80, -1, 0);
    fill(7, 80, -1, 0);
    fill(9, 80, -1, 0);
    qs = '{3, 7, 9};
    make_beats(qs, 20);
    wait_idle();
    check_complete(qs, "phase 3 short segments");

    // phase 3b: long segments at full rate
    fill(3, 60, -1, 0);
    fill(7, 60, -1, 0);
    qs = '{3, 7};
    make_beats(qs, 1500);
    rate_on = 1'b1;
    wait_idle();
    rate_on = 1'b0;
    check_complete(qs, "phase 3b long segments");
    $display("full-rate run: %0d beats in %0d cycles; waits: %0d behind a possible split, %0d for a queue entry, %0d other",
             rate_beats, rate_cycles, stall_split, stall_switch, stall_other);

    // phase 3d: one-beat segments over eight queues, each beat on another queue than the one before
    qs = '{20, 21, 22, 23, 24, 25, 26, 27};
    foreach (qs[i]) queue_command(qs[i], 1'b1, 1'(i % 2), 1'(i / 2 % 2));
    foreach (qs[i]) fill(qs[i], 40, -1, 0);
    make_switching(qs);
    if (!$value$plusargs("switch_hold=%d", hold_percent)) hold_percent = 0;
    rate_beats = 0;
    rate_limit = switch_beats;
    rate_cycles = 0;
    stall_split = 0;
    stall_switch = 0;
    stall_other = 0;
    rate_on = 1'b1;
    wait_idle();
    rate_on = 1'b0;
    rate_limit = 1 << 30;
    hold_percent = 0;
    check_complete(qs, "phase 3d one-beat segments");
    $display("one-beat segments: %0d beats in %0d cycles; waits: %0d behind a possible split, %0d for a queue entry, %0d other",
             rate_beats, rate_cycles, stall_split, stall_switch, stall_other);
    if (rate_cycles > 2 * rate_beats + rate_beats / 20 + 10) fail("one-beat segments slower than a beat per two cycles");
    gap_percent = 10;
    hold_percent = 10;
    // phase 3c: mostly PDUs of 8 to 15 bytes, so beats hold three or four starts
    tiny_percent = 75;
    queue_command(3, 1'b1, 1'b0, 1'b0);
    queue_command(7, 1'b1, 1'b1, 1'b1);
    fill(3, 300, -1, 0);
    fill(7, 300, -1, 0);
    qs = '{3, 7};
    make_beats(qs, 300);
    wait_idle();
    check_complete(qs, "phase 3c short PDUs");
    $display("items cut so far: %0d", cut_items);
    tiny_percent = 12;

    // phase 3e: a run of 8- and 12-byte headers after longer PDUs, one segment each, behind a growing lead
    queue_command(9, 1'b1, 1'b0, 1'b0);
    for (int lead = 0; lead < 40; lead++) begin
      if (lead > 0) add_pdu(9, 3, 0, 8, lead - 1);
      add_pdu(9, 0, 0, -1, 11);
      add_pdu(9, 1, 0);
      add_pdu(9, 0, 0, -1, 40);
      add_pdu(9, 2, 0, -1, 0);
      for (int i = 0; i < 12; i++) add_pdu(9, 3, 0, (i % 2) ? 8 : 12, 0);
      add_pdu(9, 0, 0, -1, 9);
      add_pdu(9, 2, 0, -1, 37);
      add_pdu(9, 0, 0, -1, 200);
      qs = '{9};
      make_whole(9);
      wait_idle();
    end
    check_complete(qs, "phase 3e header runs");

    // phase 4: close, traffic to a closed queue, reopen mid-PDU
    queue_command(200, 1'b0, 1'b0, 1'b0);
    fill(17, 10, -1, 0);
    for (int i = 0; i < 70; i++) qstream[200].push_back(8'(i));
    qs = '{17, 200};
    make_beats(qs, 300);
    wait_idle();
    // leave queue 17 in the middle of a PDU, then reopen it
    q_offset[17] = 0;
    add_pdu(17, 0, 0);
    void'(qstream[17].pop_back());
    qs = '{17};
    make_beats(qs, 300);
    wait_idle();
    queue_command(17, 1'b1, 1'b1, 1'b1);
    queue_command(200, 1'b1, 1'b0, 1'b1);
    fill(17, 20, -1, 0);
    fill(200, 20, -1, 0);
    qs = '{17, 200};
    make_beats(qs, 300);
    wait_idle();
    check_complete(qs, "phase 4 close and reopen");

    // phase 5: stream reset stops every open queue
    fill(3, 5, -1, 0);
    add_pdu(3, 0, 0);
    repeat (3) void'(qstream[3].pop_back());
    qs = '{3};
    make_beats(qs, 300);
    wait_idle();
    queue_command(9, 1'b0, 1'b0, 1'b0);
    sweep_expect.delete();
    for (int q = 0; q < 256; q++) if (q_open[q] == 1 && !m_dead[q]) sweep_expect.push_back(q);
    sweeping = 1'b1;
    @(negedge clk);
    mac_reset_seen = 1'b1;
    @(negedge clk);
    mac_reset_seen = 1'b0;
    for (int q = 0; q < 256; q++) if (q_open[q] == 1) q_open[q] = 2;
    // commands while the sweep runs: behind it, ahead of it on an open queue, ahead of it on a closed queue,
    // and twice on one queue ahead of it
    repeat (150) @(posedge clk);
    sweep_cycles = 0;
    queue_command(3, 1'b1, 1'b0, 1'b1);
    queue_command(255, 1'b1, 1'b1, 1'b0);
    queue_command(150, 1'b1, 1'b0, 1'b0);
    queue_command(201, 1'b1, 1'b0, 1'b0);
    queue_command(201, 1'b0, 1'b0, 1'b0);
    $display("five queue commands during the sweep took %0d cycles", sweep_cycles);
    if (sweep_cycles > 40) fail("queue commands held back by the sweep");
    repeat (700) @(posedge clk);
    wait_idle();
    sweeping = 1'b0;
    if (sweep_expect.size() != 0) fail($sformatf("%0d stop items missing after the stream reset", sweep_expect.size()));
    for (int i = 0; i < 50; i++) qstream[7].push_back(8'(i));
    for (int i = 0; i < 50; i++) qstream[201].push_back(8'(i));
    qs = '{7, 201};
    make_beats(qs, 300);
    wait_idle();
    queue_command(7, 1'b1, 1'b1, 1'b0);
    fill(7, 20, -1, 0);
    fill(3, 20, -1, 0);
    fill(255, 20, -1, 0);
    fill(150, 20, -1, 0);
    qs = '{7, 3, 255, 150};
    make_beats(qs, 300);
    wait_idle();
    check_complete(qs, "phase 5 stream reset");

    // phase 6: stream reset in the middle of traffic
    queue_command(3, 1'b1, 1'b1, 1'b1);
    queue_command(9, 1'b1, 1'b0, 1'b1);
    fill(3, 40, -1, 0);
    fill(9, 40, -1, 0);
    qs = '{3, 9};
    make_beats(qs, 300);
    repeat ($urandom_range(100, 400)) @(posedge clk);
    sweep_expect.delete();
    for (int q = 0; q < 256; q++) if (q_open[q] == 1 && !m_dead[q]) sweep_expect.push_back(q);
    sweeping = 1'b1;
    @(negedge clk);
    mac_reset_seen = 1'b1;
    drop_all = 1'b1;
    @(negedge clk);
    mac_reset_seen = 1'b0;
    drop_all = 1'b0;
    repeat (700) @(posedge clk);
    wait_idle();
    sweeping = 1'b0;
    if (sweep_expect.size() != 0) fail($sformatf("%0d stop items missing after the reset in traffic", sweep_expect.size()));
    for (int q = 0; q < 256; q++) if (q_open[q] == 1) q_open[q] = 2;
    $display("phase 6 stream reset in traffic: %0d items, %0d errors so far", items, errors);

    // phase 7: core reset while a queue holds a partial PDU in flops and the gates are closed
    queue_command(3, 1'b1, 1'b0, 1'b1);
    q_offset[3] = 0;
    add_pdu(3, 0, 0);
    repeat (5) void'(qstream[3].pop_back());
    qs = '{3};
    make_beats(qs, 300);
    wait_idle();
    repeat (20) @(posedge clk);
    if (gate_parse || gate_crc) fail("gates open while idle");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    clear_cycles = 0;
    @(posedge clk);
    while (clear_busy) begin
      clear_cycles++;
      @(posedge clk);
    end
    if (clear_cycles < 250) fail("memory clear after the second reset too short");
    for (int q = 0; q < 256; q++) begin
      q_open[q] = 0;
      m_inpdu[q] = 1'b0;
      m_c2h_slot[q] = -1;
      cut_due[q] = 1'b0;
    end
    // the queue is closed after the reset, so its beats are dropped
    for (int i = 0; i < 80; i++) qstream[3].push_back(8'(i));
    make_beats(qs, 300);
    wait_idle();
    queue_command(3, 1'b1, 1'b1, 1'b1);
    fill(3, 30, -1, 0);
    make_beats(qs, 300);
    wait_idle();
    check_complete(qs, "phase 7 core reset");

    // counters
    repeat (50) @(posedge clk);
    if (ev_pdus != hdr_events) fail($sformatf("PDU pulses %0d, headers %0d", ev_pdus, hdr_events));
    if (ev_hdgst != hdgst_events) fail($sformatf("digest error pulses %0d, errors %0d", ev_hdgst, hdgst_events));
    $display("counters: %0d PDUs, %0d digest errors, %0d dropped beats of %0d, %0d items cut", ev_pdus, ev_hdgst, ev_dropped, beats_sent, cut_items);
    $display("queue commands: %0d PDUs cut", cuts_seen);
    for (int q = 0; q < 256; q++) if (cut_due[q] && cut_need[q]) fail($sformatf("q%0d cut missing at the end", q));
    if (ev_dropped + first_items != beats_sent) fail($sformatf("dropped %0d plus first items %0d is not %0d beats", ev_dropped, first_items, beats_sent));

    if (errors == 0) $display("PASS");
    else $display("FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule

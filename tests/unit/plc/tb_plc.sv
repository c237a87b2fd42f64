// Placement and recall unit bench

`timescale 1ns/1ps

module tb_plc;
  import nrx_pkg::*;

  // ------------------------------------------------------------------
  // clocks, reset and the two regional gates

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gclk_place;
  logic gclk_recall;
  logic wake_place;
  logic wake_recall;
  logic reset_active;

  always #0.5 clk = !clk;

  always_ff @(posedge clk) begin
    reset_active <= !rst_n;
  end

  nrx_clock_gate u_cg_place (.clk(clk), .enable(wake_place || reset_active || !rst_n), .test_enable(1'b0), .gated_clk(gclk_place));
  nrx_clock_gate u_cg_recall (.clk(clk), .enable(wake_recall || reset_active || !rst_n), .test_enable(1'b0), .gated_clk(gclk_recall));

  // ------------------------------------------------------------------
  // device under test

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic qcmd_valid;
  logic qcmd_ready = 1'b1;
  logic qcmd_open;
  logic [7:0] qcmd_qid;
  logic qcmd_hdgst;
  logic qcmd_ddgst;

  logic pb_valid = 1'b0;
  logic pb_hold;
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

  logic m_axi_awvalid;
  logic m_axi_awready = 1'b1;
  logic [63:0] m_axi_awaddr;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b1;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp = 2'b00;
  logic cpl_valid;
  logic cpl_ready = 1'b1;
  logic [63:0] cpl_data;
  logic clear_busy;
  logic [EVENTS-1:0] ev_plc;
  logic [EVENTS-1:0] ev_rcl;

  logic rcl_feed;
  logic rcl_write_valid;
  logic [8:0] rcl_write_slot;
  logic [2:0] rcl_write_gen;
  logic rcl_pair_valid;
  logic [8:0] rcl_pair_slot;
  logic [2:0] rcl_pair_gen;
  logic rcl_entry_valid;
  logic [63:0] rcl_entry_word;
  logic [8:0] rcl_entry_slot;
  logic [2:0] rcl_entry_gen;
  logic rcl_entry_header;
  logic rcl_entry_free;
  logic rcl_entry_ack;
  logic rcl_entry_parked;
  logic rcl_second_valid;
  logic [63:0] rcl_second_word;
  logic [8:0] rcl_second_slot;
  logic [2:0] rcl_second_gen;
  logic rcl_second_free;
  logic [PIECES-1:0] rcl_header_push;
  logic [PIECES-1:0][191:0] rcl_header_bytes;
  logic [5:0] rcl_entry_count;
  logic [3:0] rcl_header_count;
  logic rcl_write_room;
  logic rcl_busy;
  logic rcl_request_valid;
  logic [8:0] rcl_request_slot;
  logic [2:0] rcl_request_gen;
  logic rcl_request_take;

  nrx_plc u_plc (
    .clk(gclk_place), .clk_free(clk), .rst_n(rst_n), .core_ready(!clear_busy),
    .clear_busy(clear_busy), .wake(wake_place),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data),
    .qcmd_valid(qcmd_valid), .qcmd_ready(qcmd_ready), .qcmd_open(qcmd_open), .qcmd_qid(qcmd_qid),
    .qcmd_hdgst(qcmd_hdgst), .qcmd_ddgst(qcmd_ddgst),
    .pb_valid(pb_valid), .pb_hold(pb_hold), .parse_beats(3'd0), .parse_firsts(3'd0), .rcl_read_room(1'b1),
    .read_ready(), .pb_qid(pb_qid), .pb_data(pb_data), .pb_first(pb_first), .pb_last(pb_last),
    .pb_piece_valid(pb_piece_valid), .pb_piece_slot(pb_piece_slot), .pb_hdr_valid(pb_hdr_valid),
    .pb_hdr_status(pb_hdr_status), .pb_hdr_type(pb_hdr_type), .pb_hdr_flags(pb_hdr_flags), .pb_hdr_cid(pb_hdr_cid),
    .pb_hdr_plen(pb_hdr_plen), .pb_hdr_datao(pb_hdr_datao), .pb_hdr_datal(pb_hdr_datal), .pb_hdr_bytes(pb_hdr_bytes),
    .pb_data_valid(pb_data_valid), .pb_data_start(pb_data_start), .pb_data_count(pb_data_count),
    .pb_data_offset(pb_data_offset), .pb_end_valid(pb_end_valid), .pb_end_ddgst_ok(pb_end_ddgst_ok),
    .pb_end_flags(pb_end_flags), .pb_stop_valid(pb_stop_valid), .pb_stop_code(pb_stop_code),
    .m_axi_awvalid(m_axi_awvalid), .m_axi_awready(m_axi_awready), .m_axi_awaddr(m_axi_awaddr),
    .m_axi_wvalid(m_axi_wvalid), .m_axi_wready(m_axi_wready), .m_axi_wdata(m_axi_wdata), .m_axi_wstrb(m_axi_wstrb),
    .rcl_feed(rcl_feed), .rcl_write_valid(rcl_write_valid), .rcl_write_slot(rcl_write_slot), .rcl_write_gen(rcl_write_gen),
    .rcl_pair_valid(rcl_pair_valid), .rcl_pair_slot(rcl_pair_slot), .rcl_pair_gen(rcl_pair_gen),
    .rcl_entry_valid(rcl_entry_valid), .rcl_entry_word(rcl_entry_word), .rcl_entry_slot(rcl_entry_slot),
    .rcl_entry_gen(rcl_entry_gen), .rcl_entry_header(rcl_entry_header), .rcl_entry_free(rcl_entry_free),
    .rcl_entry_ack(rcl_entry_ack), .rcl_entry_parked(rcl_entry_parked), .rcl_second_valid(rcl_second_valid), .rcl_second_word(rcl_second_word),
    .rcl_second_slot(rcl_second_slot), .rcl_second_gen(rcl_second_gen), .rcl_second_free(rcl_second_free),
    .rcl_header_push(rcl_header_push), .rcl_header_bytes(rcl_header_bytes), .rcl_entry_count(rcl_entry_count),
    .rcl_header_count(rcl_header_count), .rcl_write_room(rcl_write_room), .rcl_busy(rcl_busy),
    .rcl_request_valid(rcl_request_valid), .rcl_request_slot(rcl_request_slot), .rcl_request_gen(rcl_request_gen),
    .rcl_request_take(rcl_request_take), .ev(ev_plc)
  );

  nrx_rcl u_rcl (
    .clk(gclk_recall), .clk_free(clk), .rst_n(rst_n), .wake(wake_recall),
    .m_axi_bvalid(m_axi_bvalid), .m_axi_bready(m_axi_bready), .m_axi_bresp(m_axi_bresp),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_data(cpl_data),
    .plc_feed(rcl_feed), .write_valid(rcl_write_valid), .write_slot(rcl_write_slot), .write_gen(rcl_write_gen),
    .pair_valid(rcl_pair_valid), .pair_slot(rcl_pair_slot), .pair_gen(rcl_pair_gen),
    .entry_valid(rcl_entry_valid), .entry_word(rcl_entry_word), .entry_slot(rcl_entry_slot), .entry_gen(rcl_entry_gen),
    .entry_header(rcl_entry_header), .entry_free(rcl_entry_free), .entry_ack(rcl_entry_ack),
    .entry_parked(rcl_entry_parked),
    .second_valid(rcl_second_valid), .second_word(rcl_second_word), .second_slot(rcl_second_slot),
    .second_gen(rcl_second_gen), .second_free(rcl_second_free),
    .header_push(rcl_header_push), .header_bytes(rcl_header_bytes), .entry_count(rcl_entry_count), .header_count(rcl_header_count),
    .write_room(rcl_write_room), .busy(rcl_busy), .request_valid(rcl_request_valid),
    .request_slot(rcl_request_slot), .request_gen(rcl_request_gen), .request_take(rcl_request_take), .ev(ev_rcl)
  );

  // ------------------------------------------------------------------
  // bench state

  int errors = 0;
  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    $display("[%0d] ERROR %s", cycle, what);
  endtask

  // ------------------------------------------------------------------
  // stream builder: bytes of each queue, cut into items by segments

  typedef struct {
    bit [8:0] slot;
    bit [15:0] cid;
    bit [7:0] kind;
    bit [7:0] flags;
    int datao;
    int datal;
    bit ddgst_ok;
    int total;
    int sent;
    int seed;
  } pdu_t;

  typedef struct {
    bit valid;
    bit [8:0] slot;
    bit hdr_valid;
    bit [7:0] kind;
    bit [7:0] flags;
    bit [15:0] cid;
    int plen;
    int datao;
    int datal;
    bit [191:0] bytes;
    bit data_valid;
    int start;
    int count;
    int offset;
    bit end_valid;
    bit ddgst_ok;
  } piece_t;

  typedef struct {
    bit [7:0] qid;
    bit [255:0] data;
    bit first;
    bit last;
    piece_t piece [PIECES];
    bit stop;
    bit [7:0] stop_code;
  } item_t;

  pdu_t pdus [$];
  int queue_pdus [256][$];
  item_t items [$];

  function automatic byte data_byte(input int seed, input int index);
    return byte'((seed * 37 + index * 11 + (index >> 5) * 3) ^ (seed >> 3));
  endfunction

  function automatic int add_c2h(input int qid, input bit [15:0] cid, input int datao, input int datal,
                                 input bit success, input bit ddgst_ok);
    pdu_t p;
    p.slot = cid[8:0];
    p.cid = cid;
    p.kind = 8'h07;
    p.flags = success ? 8'h08 : 8'h00;
    p.datao = datao;
    p.datal = datal;
    p.ddgst_ok = ddgst_ok;
    p.total = 24 + datal + 4;
    p.sent = 0;
    p.seed = pdus.size() + 1;
    pdus.push_back(p);
    queue_pdus[qid].push_back(pdus.size() - 1);
    return pdus.size() - 1;
  endfunction

  function automatic int add_resp(input int qid, input bit [15:0] cid);
    pdu_t p;
    p.slot = cid[8:0];
    p.cid = cid;
    p.kind = 8'h05;
    p.flags = 8'h00;
    p.datao = 0;
    p.datal = 0;
    p.ddgst_ok = 1'b1;
    p.total = 24;
    p.sent = 0;
    p.seed = pdus.size() + 1;
    pdus.push_back(p);
    queue_pdus[qid].push_back(pdus.size() - 1);
    return pdus.size() - 1;
  endfunction

  // Emit a segment of up to bytes bytes of queue qid, as items.
  task automatic segment(input int qid, input int bytes);
    item_t it;
    int lane;
    int starts;
    lane = 0;
    starts = 0;
    it = '{default: '0};
    it.qid = 8'(qid);
    it.first = 1'b1;
    while (bytes > 0 && queue_pdus[qid].size() > 0) begin
      int id;
      int k;
      id = queue_pdus[qid][0];
      if (pdus[id].sent > 0) begin
        k = 0;
      end else begin
        if (starts == SLOTS) begin
          // a third start: the parser cuts the item here
          items.push_back(it);
          it = '{default: '0};
          it.qid = 8'(qid);
          starts = 0;
        end
        starts++;
        k = starts;
      end
      it.piece[k].valid = 1'b1;
      it.piece[k].slot = pdus[id].slot;
      it.piece[k].cid = pdus[id].cid;
      // a continuing PDU carries its next data offset, as the tracker gives it
      if (k == 0) begin
        it.piece[0].offset = pdus[id].datao + ((pdus[id].sent < 24) ? 0 :
                             (pdus[id].sent - 24 > pdus[id].datal) ? pdus[id].datal : pdus[id].sent - 24);
      end
      while (bytes > 0 && lane < 32 && pdus[id].sent < pdus[id].total) begin
        int n;
        byte value;
        n = pdus[id].sent;
        value = 8'hEE;
        if (n < 24) begin
          value = byte'(n);
          if (n == 23) begin
            it.piece[k].hdr_valid = 1'b1;
            it.piece[k].kind = pdus[id].kind;
            it.piece[k].flags = pdus[id].flags;
            it.piece[k].plen = pdus[id].total;
            it.piece[k].datao = pdus[id].datao;
            it.piece[k].datal = pdus[id].datal;
            it.piece[k].bytes = {64'h0123456789ABCDEF ^ 64'(id), 64'(pdus[id].cid) << 48, 64'(id)};
          end
        end else if (n < 24 + pdus[id].datal) begin
          value = data_byte(pdus[id].seed, n - 24);
          if (!it.piece[k].data_valid) begin
            it.piece[k].data_valid = 1'b1;
            it.piece[k].start = lane;
            it.piece[k].offset = pdus[id].datao + n - 24;
          end
          it.piece[k].count++;
        end
        it.data[8 * lane +: 8] = value;
        pdus[id].sent++;
        lane++;
        bytes--;
        if (pdus[id].sent == pdus[id].total) begin
          it.piece[k].end_valid = 1'b1;
          it.piece[k].ddgst_ok = pdus[id].ddgst_ok;
          it.piece[k].flags = pdus[id].flags;
        end
      end
      if (pdus[id].sent == pdus[id].total) begin
        void'(queue_pdus[qid].pop_front());
      end
      if (bytes == 0 || queue_pdus[qid].size() == 0) begin
        it.last = 1'b1;
        items.push_back(it);
        break;
      end
      if (lane == 32) begin
        items.push_back(it);
        it = '{default: '0};
        it.qid = 8'(qid);
        lane = 0;
        starts = 0;
      end
    end
  endtask

  task automatic stop_item(input int qid, input int code);
    item_t it;
    it = '{default: '0};
    it.qid = 8'(qid);
    it.stop = 1'b1;
    it.stop_code = 8'(code);
    items.push_back(it);
  endtask

  // ------------------------------------------------------------------
  // parsed-beat driver, one item a cycle while pb_hold allows

  int items_sent = 0;
  longint first_take [$];
  bit driver_gap = 1'b0;

  task automatic present(input item_t it);
    pb_qid = it.qid;
    pb_data = it.data;
    pb_first = it.first;
    pb_last = it.last;
    pb_stop_valid = it.stop;
    pb_stop_code = it.stop_code;
    for (int k = 0; k < PIECES; k++) begin
      pb_piece_valid[k] = it.piece[k].valid;
      pb_piece_slot[k] = it.piece[k].slot;
      pb_hdr_valid[k] = it.piece[k].hdr_valid;
      pb_hdr_status[k] = 2'd0;
      pb_hdr_type[k] = it.piece[k].kind;
      pb_hdr_flags[k] = it.piece[k].flags;
      pb_hdr_cid[k] = it.piece[k].cid;
      pb_hdr_plen[k] = it.piece[k].plen;
      pb_hdr_datao[k] = it.piece[k].datao;
      pb_hdr_datal[k] = it.piece[k].datal;
      pb_hdr_bytes[k] = it.piece[k].bytes;
      pb_data_valid[k] = it.piece[k].data_valid;
      pb_data_start[k] = 5'(it.piece[k].start);
      pb_data_count[k] = 6'(it.piece[k].count);
      pb_data_offset[k] = it.piece[k].offset;
      pb_end_valid[k] = it.piece[k].end_valid;
      pb_end_ddgst_ok[k] = it.piece[k].ddgst_ok;
      pb_end_flags[k] = it.piece[k].flags;
    end
  endtask

  always @(posedge clk) begin
    if (pb_valid && !pb_hold) begin
      items_sent++;
      void'(items.pop_front());
    end
    #0.1;
    // like the parser, advance nothing while the hold is set
    if (items.size() > 0 && !driver_gap && !(pb_hold && !pb_valid)) begin
      present(items[0]);
      pb_valid = 1'b1;
    end else begin
      pb_valid = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // commands

  task automatic command(input bit [127:0] word);
    @(posedge clk);
    #0.1;
    cmd_valid = 1'b1;
    cmd_data = word;
    do begin
      @(posedge clk);
    end while (!cmd_ready);
    #0.1;
    cmd_valid = 1'b0;
  endtask

  function automatic bit [127:0] install_word(input int qid, input bit [15:0] cid, input int length, input longint address);
    return {64'(address), 32'(length), 4'd0, cid, 8'(qid), CMD_INSTALL};
  endfunction

  function automatic bit [127:0] simple_word(input logic [3:0] opcode, input int qid, input bit [15:0] cid);
    return {96'd0, 4'd0, cid, 8'(qid), opcode};
  endfunction

  // ------------------------------------------------------------------
  // host interconnect: memory image, AW/W order, B in order

  byte memory [longint];
  longint aw_queue [$];
  int aw_count = 0;
  int w_count = 0;
  int write_index = 0;
  typedef struct {
    longint addr;
    bit [31:0] strb;
    longint due;
    bit answered;
  } write_t;
  write_t writes [$];
  int b_next = 0;
  int b_delay = 2;
  int b_error_at = -1;
  bit b_error_set [int];
  bit b_hold = 1'b0;
  int aw_throttle = 0;
  int w_throttle = 0;
  int aw_stall_left = 0;
  int w_stall_left = 0;
  longint first_aw_cycle = -1;

  // one W may be taken while its AW is offered and not yet taken
  bit w_early = 1'b0;
  logic [255:0] w_early_data;
  logic [31:0] w_early_strb;

  task automatic take_write(longint addr, logic [255:0] data, logic [31:0] strb);
    int low;
    write_t w;
    w_count++;
    low = -1;
    for (int lane = 0; lane < 32; lane++) begin
      if (strb[lane]) begin
        if (low < 0) low = lane;
        memory[{addr[63:5], 5'(lane)}] = data[8 * lane +: 8];
      end
    end
    if (strb == 32'd0) fail("write with no strobe");
    if (low != int'(addr[4:0])) fail($sformatf("AWADDR %h is not the lowest strobed byte", addr));
    w.addr = addr;
    w.strb = strb;
    w.due = cycle + b_delay;
    w.answered = 1'b0;
    writes.push_back(w);
  endtask

  always @(posedge clk) begin
    bit aw_fire;
    bit w_fire;
    aw_fire = m_axi_awvalid && m_axi_awready;
    w_fire = m_axi_wvalid && m_axi_wready;
    if (aw_fire) begin
      aw_queue.push_back(m_axi_awaddr);
      aw_count++;
      if (first_aw_cycle < 0) first_aw_cycle = cycle;
      if (w_early) begin
        w_early = 1'b0;
        take_write(aw_queue.pop_front(), w_early_data, w_early_strb);
      end
    end
    if (w_fire) begin
      if (w_count < aw_count) begin
        take_write(aw_queue.pop_front(), m_axi_wdata, m_axi_wstrb);
      end else if (!w_early && m_axi_awvalid) begin
        w_early = 1'b1;
        w_early_data = m_axi_wdata;
        w_early_strb = m_axi_wstrb;
      end else begin
        fail("W beat before its AW was offered");
      end
    end
    #0.1;
    m_axi_awready = ($urandom_range(0, 99) >= aw_throttle) && aw_stall_left == 0;
    m_axi_wready = ($urandom_range(0, 99) >= w_throttle) && w_stall_left == 0;
    if (aw_stall_left > 0) aw_stall_left--;
    if (w_stall_left > 0) w_stall_left--;
  end

  // B in AW order after the set delay, an error at the chosen index
  always @(posedge clk) begin
    if (m_axi_bvalid && m_axi_bready) begin
      writes[b_next].answered = 1'b1;
      b_next++;
    end
    #0.2;
    if (b_next < writes.size() && writes[b_next].due <= cycle && !b_hold) begin
      m_axi_bvalid = 1'b1;
      m_axi_bresp = (b_next == b_error_at || b_error_set.exists(b_next)) ? 2'b10 : 2'b00;
    end else begin
      m_axi_bvalid = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // completion records

  typedef struct {
    bit [2:0] kind;
    bit final_flag;
    bit [7:0] qid;
    bit [15:0] cid;
    bit [7:0] reason;
    bit [27:0] field;
    bit [191:0] bytes;
    longint at;
  } rec_t;

  rec_t records [$];
  int header_words = 0;

  always @(posedge clk) begin
    if (cpl_valid && cpl_ready) begin
      if (header_words > 0) begin
        rec_t last;
        last = records[records.size() - 1];
        case (header_words)
          3: last.bytes[63:0] = cpl_data;
          2: last.bytes[127:64] = cpl_data;
          default: last.bytes[191:128] = cpl_data;
        endcase
        records[records.size() - 1] = last;
        header_words--;
      end else begin
        rec_t r;
        r.kind = cpl_data[2:0];
        r.final_flag = cpl_data[3];
        r.qid = cpl_data[11:4];
        r.cid = cpl_data[27:12];
        r.reason = cpl_data[35:28];
        r.field = cpl_data[63:36];
        r.bytes = '0;
        r.at = cycle;
        records.push_back(r);
        if (r.kind == REC_HEADER) header_words = 3;
        // every record follows the response of every write before it
        for (int i = 0; i < writes.size(); i++) begin
          if (!writes[i].answered && i < b_next) fail("record before a write response");
        end
        if (r.kind == REC_PLACED) begin
          check_placed(r.cid, int'(r.field));
        end else if (r.kind == REC_RETRY || r.kind == REC_SLOT_FREE) begin
          if (pending_for(r.cid, 0, 1 << 30)) fail($sformatf("record kind %0d of cid %h before its writes were answered", r.kind, r.cid));
        end
      end
    end
  end

  // buffers by CID for the write-answer check
  longint buffer_base [bit [15:0]];
  int buffer_length [bit [15:0]];

  function automatic bit pending_for(input bit [15:0] cid, input int first, input int length);
    longint low;
    longint high;
    if (!buffer_base.exists(cid)) return 1'b0;
    low = buffer_base[cid] + first;
    high = buffer_base[cid] + ((length >= buffer_length[cid]) ? buffer_length[cid] : first + length);
    for (int i = b_next; i < writes.size(); i++) begin
      if (writes[i].addr >= {low[63:5], 5'd0} && writes[i].addr < high) return 1'b1;
    end
    return 1'b0;
  endfunction

  // the oldest unreported PDU of the command with that DATAL
  bit reported [int];

  task automatic check_placed(input bit [15:0] cid, input int datal);
    foreach (pdus[i]) begin
      if (pdus[i].cid == cid && pdus[i].kind == 8'h07 && pdus[i].datal == datal && !reported.exists(i)) begin
        reported[i] = 1'b1;
        if (pending_for(cid, pdus[i].datao, pdus[i].datal)) fail($sformatf("PLACED of PDU %0d before its writes were answered", i));
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // helpers for tests

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 40; i++) begin
      @(posedge clk);
      if (items.size() == 0 && !m_axi_awvalid && !m_axi_wvalid && !cpl_valid && b_next == writes.size()) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic install(input int qid, input bit [15:0] cid, input int length, input longint address);
    buffer_base[cid] = address;
    buffer_length[cid] = length;
    command(install_word(qid, cid, length, address));
    // the controller sees the command only after its install
    wait_cycles(10);
  endtask

  task automatic check_data(input int id, input longint address);
    int bad;
    bad = 0;
    for (int n = 0; n < pdus[id].datal; n++) begin
      longint a;
      a = address + pdus[id].datao + n;
      if (!memory.exists(a) || memory[a] != data_byte(pdus[id].seed, n)) bad++;
    end
    if (bad != 0) fail($sformatf("PDU %0d: %0d of %0d bytes wrong", id, bad, pdus[id].datal));
  endtask

  task automatic check_absent(input longint address, input int length);
    for (longint a = address; a < address + length; a++) begin
      if (memory.exists(a)) begin
        fail($sformatf("byte at %h written", a));
        return;
      end
    end
  endtask

  task automatic expect_records(input string name, input bit [2:0] kinds [], input bit finals []);
    if (records.size() != kinds.size()) begin
      string got;
      got = "";
      foreach (records[i]) got = {got, $sformatf(" %0d/%0d/%0d", records[i].kind, records[i].final_flag, records[i].reason)};
      fail($sformatf("%s: %0d records, expected %0d:%s", name, records.size(), kinds.size(), got));
      return;
    end
    foreach (kinds[i]) begin
      if (records[i].kind != kinds[i] || records[i].final_flag != finals[i]) begin
        fail($sformatf("%s: record %0d is kind %0d final %0d, expected %0d final %0d", name, i,
                       records[i].kind, records[i].final_flag, kinds[i], finals[i]));
      end
    end
  endtask

  task automatic start_test(input string name);
    $display("[%0d] test %s", cycle, name);
    records.delete();
  endtask

  `include "tb_plc_tests.svh"

  // ------------------------------------------------------------------

  initial begin
    wait_cycles(5);
    #0.1;
    rst_n = 1'b1;
    @(posedge clk);
    if (cmd_ready) fail("cmd_ready during the memory clear");
    wait (!clear_busy);
    wait_cycles(300);
    run_tests();
    $display("%0d passed, %0d failed", (errors == 0) ? tests_run : tests_run - 1, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $display("FAILED with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule

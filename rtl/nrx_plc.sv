// Placement unit

module nrx_plc
  import nrx_pkg::*;
(
  input  logic clk,
  input  logic clk_free,
  input  logic rst_n,
  input  logic core_ready,
  output logic clear_busy,
  output logic wake,

  // commands
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,

  // queue commands to the parser
  output logic qcmd_valid,
  input  logic qcmd_ready,
  output logic qcmd_open,
  output logic [7:0] qcmd_qid,
  output logic qcmd_hdgst,
  output logic qcmd_ddgst,
  output logic qcmd_reached,
  input  logic [6:0] unread_beats,
  input  logic beat_read,

  // parsed beats
  input  logic pb_valid,
  output logic pb_hold,
  input  logic [2:0] parse_beats,
  input  logic [2:0] parse_firsts,
  input  logic rcl_read_room,
  output logic read_ready,
  input  logic [7:0] pb_qid,
  input  logic [255:0] pb_data,
  input  logic pb_first,
  input  logic pb_last,
  input  logic [PIECES-1:0] pb_piece_valid,
  input  logic [PIECES-1:0][8:0] pb_piece_slot,
  input  logic [PIECES-1:0] pb_hdr_valid,
  input  logic [PIECES-1:0][1:0] pb_hdr_status,
  input  logic [PIECES-1:0][7:0] pb_hdr_type,
  input  logic [PIECES-1:0][7:0] pb_hdr_flags,
  input  logic [PIECES-1:0][15:0] pb_hdr_cid,
  input  logic [PIECES-1:0][31:0] pb_hdr_plen,
  input  logic [PIECES-1:0][31:0] pb_hdr_datao,
  input  logic [PIECES-1:0][31:0] pb_hdr_datal,
  input  logic [PIECES-1:0][191:0] pb_hdr_bytes,
  input  logic [PIECES-1:0] pb_data_valid,
  input  logic [PIECES-1:0][4:0] pb_data_start,
  input  logic [PIECES-1:0][5:0] pb_data_count,
  input  logic [PIECES-1:0][31:0] pb_data_offset,
  input  logic [PIECES-1:0] pb_end_valid,
  input  logic [PIECES-1:0] pb_end_ddgst_ok,
  input  logic [PIECES-1:0][7:0] pb_end_flags,
  input  logic pb_stop_valid,
  input  logic [7:0] pb_stop_code,

  // write master, address and data
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [63:0] m_axi_awaddr,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,

  // writes and records to the recall unit, in stream order
  output logic rcl_feed,
  output logic rcl_write_valid,
  output logic [8:0] rcl_write_slot,
  output logic [2:0] rcl_write_gen,
  output logic rcl_pair_valid,
  output logic [8:0] rcl_pair_slot,
  output logic [2:0] rcl_pair_gen,
  output logic rcl_entry_valid,
  output logic [63:0] rcl_entry_word,
  output logic [8:0] rcl_entry_slot,
  output logic [2:0] rcl_entry_gen,
  output logic rcl_entry_header,
  output logic rcl_entry_free,
  output logic rcl_entry_ack,
  output logic rcl_entry_parked,
  output logic rcl_second_valid,
  output logic [63:0] rcl_second_word,
  output logic [8:0] rcl_second_slot,
  output logic [2:0] rcl_second_gen,
  output logic rcl_second_free,
  output logic [PIECES-1:0] rcl_header_push,
  output logic [PIECES-1:0][191:0] rcl_header_bytes,
  input  logic [5:0] rcl_entry_count,
  input  logic [3:0] rcl_header_count,
  input  logic rcl_write_room,
  input  logic rcl_busy,

  // recall requests after a write error
  input  logic rcl_request_valid,
  input  logic [8:0] rcl_request_slot,
  input  logic [2:0] rcl_request_gen,
  output logic rcl_request_take,

  output logic [EVENTS-1:0] ev
);

  localparam int ENTRIES = 40;
  localparam int HEADERS = 8;
  localparam logic [1:0] CTX_PLACING = 2'd3;
  localparam logic [21:0] LENGTH_MAX = 22'h3FFFFF;

  typedef struct packed {
    logic [2:0] gen;
    logic [1:0] state;
    logic [7:0] qid;
    logic [6:0] cid_high;
    logic [21:0] placed;
    logic [21:0] length;
    logic [63:0] address;
  } context_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_PIECE,
    OP_FLUSH,
    OP_STOP,
    OP_COMMAND,
    OP_RECALL
  } op_t;

  // ------------------------------------------------------------------
  // command skid on the free-running clock

  logic command_held;
  logic [127:0] command_word;
  logic command_ready_q;
  logic command_take;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      command_held <= 1'b0;
      command_ready_q <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        command_held <= 1'b1;
      end else if (command_take) begin
        command_held <= 1'b0;
      end
      command_ready_q <= core_ready && !(command_held && !command_take) && !(cmd_valid && cmd_ready);
    end
  end

  always_ff @(posedge clk_free) begin
    if (cmd_valid && cmd_ready) begin
      command_word <= cmd_data;
    end
  end

  // ready is cut by the asserted reset at once
  assign cmd_ready = command_ready_q && rst_n;

  logic [3:0] command_opcode;
  logic [7:0] command_queue;
  logic [15:0] command_cid;
  logic command_is_queue;

  assign command_opcode = command_word[3:0];
  assign command_queue = command_word[11:4];
  assign command_cid = command_word[27:12];
  assign command_is_queue = (command_opcode == CMD_OPEN) || (command_opcode == CMD_CLOSE);

  // ------------------------------------------------------------------
  // stream mark of the held command
  // The backlog counts the beats that entered the FIFO before the command
  // was accepted and were still unread at the previous edge, so that it runs
  // off the registered read. It follows the FIFO fill for MARK_CYCLES edges,
  // which covers the FIFO input register and the write pointer synchronizer
  // with a cycle to spare. An empty FIFO clears it, as does a stream reset.
  localparam logic [2:0] MARK_CYCLES = 3'd7;

  logic command_accept;
  logic [2:0] command_age;
  logic [6:0] command_backlog;
  logic [6:0] command_backlog_next;
  logic [6:0] qcmd_backlog;

  function automatic logic [6:0] count_down(input logic [6:0] backlog, input logic read, input logic [6:0] unread);
    if (unread == '0 || backlog == '0) begin
      return '0;
    end
    return backlog - 7'(read);
  endfunction

  assign command_accept = cmd_valid && cmd_ready;
  assign command_backlog_next = (command_accept || command_age != MARK_CYCLES) ?
                                unread_beats : count_down(command_backlog, beat_read, unread_beats);

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      command_age <= MARK_CYCLES;
      command_backlog <= '0;
    end else begin
      command_backlog <= command_backlog_next;
      if (command_accept) begin
        command_age <= '0;
      end else if (command_age != MARK_CYCLES) begin
        command_age <= command_age + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // queue commands
  // A command moves to the parser with the edge that takes its final mark,
  // or behind another one with the edge that applies that one. The parser
  // then sees it in every cycle in which its mark can be reached, so no
  // first beat past the mark is read before the command is applied.

  logic qcmd_load;

  assign qcmd_load = command_held && command_is_queue && command_age >= MARK_CYCLES - 3'd1 &&
                     (!qcmd_valid || qcmd_ready) && !clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qcmd_valid <= 1'b0;
    end else if (qcmd_load) begin
      qcmd_valid <= 1'b1;
    end else if (qcmd_ready) begin
      qcmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (qcmd_load) begin
      qcmd_open <= command_opcode == CMD_OPEN;
      qcmd_qid <= command_queue;
      qcmd_hdgst <= command_word[28];
      qcmd_ddgst <= command_word[29];
    end
  end

  // carry the mark with the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qcmd_backlog <= '0;
    end else if (qcmd_load) begin
      qcmd_backlog <= command_backlog_next;
    end else begin
      qcmd_backlog <= count_down(qcmd_backlog, beat_read, unread_beats);
    end
  end

  // flag the FIFO head past the mark
  assign qcmd_reached = (qcmd_backlog[6:1] == '0) && (!qcmd_backlog[0] || beat_read);

  // ------------------------------------------------------------------
  // context memory clear after reset

  logic clearing;
  logic [7:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_busy = clearing;

  // ------------------------------------------------------------------
  // current item

  logic cur_valid;
  logic [PIECES-1:0] cur_todo;
  logic cur_stop;
  logic [7:0] cur_qid;
  logic [255:0] cur_data;
  logic cur_last;
  logic [7:0] cur_stop_code;

  logic take_item;
  logic [PIECES-1:0] pb_active;
  logic [PIECES-1:0] piece_done;

  assign take_item = pb_valid && !pb_hold;

  // Header bytes of HEADER records go to the recall unit as the item is
  // taken. They pair with their records by order, so the item register
  // does not carry them.
  always_comb begin
    for (int k = 0; k < PIECES; k++) begin
      rcl_header_push[k] = take_item && !pb_stop_valid && pb_piece_valid[k] && pb_hdr_valid[k]
        && (pb_hdr_status[k] == 2'd0) && (pb_hdr_type[k] != PDU_C2H_DATA);
    end
  end

  assign rcl_header_bytes = pb_hdr_bytes;

  always_comb begin
    for (int k = 0; k < PIECES; k++) begin
      pb_active[k] = pb_piece_valid[k] && (pb_hdr_valid[k] || pb_data_valid[k] || pb_end_valid[k]);
    end
  end

  // item queue: the current item and two behind it
  typedef struct packed {
    logic [7:0] qid;
    logic [255:0] data;
    logic first;
    logic last;
    logic [7:0] stop_code;
    logic [PIECES-1:0][8:0] slot;
    logic [PIECES-1:0] hdr_valid;
    logic [PIECES-1:0][1:0] hdr_status;
    logic [PIECES-1:0][7:0] hdr_type;
    logic [PIECES-1:0][7:0] hdr_flags;
    logic [PIECES-1:0][15:0] hdr_cid;
    logic [PIECES-1:0][27:0] hdr_plen;
    logic [PIECES-1:0][31:0] hdr_datao;
    logic [PIECES-1:0][31:0] hdr_datal;
    logic [PIECES-1:0] data_valid;
    logic [PIECES-1:0][4:0] data_start;
    logic [PIECES-1:0][5:0] data_count;
    logic [PIECES-1:0][31:0] data_offset;
    logic [PIECES-1:0] end_valid;
    logic [PIECES-1:0] end_ok;
    logic [PIECES-1:0] end_success;
  } item_t;

  typedef struct packed {
    logic [8:0] slot;
    logic hdr;
    logic hdr_ok;
    logic c2h;
    logic caps;
    logic [7:0] hdr_type;
    logic success;
    logic [15:0] cid;
    logic [27:0] plen;
    logic [31:0] datao;
    logic [31:0] datal;
    logic data;
    logic [4:0] start;
    logic [5:0] count;
    logic [31:0] offset;
    logic last;
    logic end_ok;
    logic end_success;
    logic needs_context;
    logic [32:0] data_end;
    logic [21:0] end_placed;
  } piece_t;

  function automatic piece_t piece_of(input item_t it, input logic [1:0] k);
    piece_t pc;
    pc.hdr = it.hdr_valid[k];
    pc.hdr_ok = it.hdr_valid[k] && (it.hdr_status[k] == 2'd0);
    pc.c2h = it.hdr_type[k] == PDU_C2H_DATA;
    pc.caps = it.hdr_type[k] == PDU_CAPSULE_RESP;
    pc.hdr_type = it.hdr_type[k];
    pc.success = it.hdr_flags[k][FLAG_SUCCESS];
    pc.cid = it.hdr_cid[k];
    pc.plen = it.hdr_plen[k];
    pc.datao = it.hdr_datao[k];
    pc.datal = it.hdr_datal[k];
    pc.data = it.data_valid[k];
    pc.start = it.data_start[k];
    pc.count = it.data_count[k];
    pc.offset = it.data_offset[k];
    pc.last = it.end_valid[k];
    pc.end_ok = it.end_ok[k];
    pc.end_success = it.end_success[k];
    pc.slot = (pc.hdr && pc.caps) ? pc.cid[8:0] : it.slot[k];
    pc.needs_context = (pc.hdr_ok && (pc.c2h || pc.caps)) || (!pc.hdr && (pc.data || pc.last));
    pc.data_end = {1'b0, pc.datao} + {1'b0, pc.datal};
    // a header in the same piece passed only with DATAO equal to bytes placed
    pc.end_placed = pc.hdr ? pc.data_end[21:0] : (pc.offset[21:0] + (pc.data ? {16'd0, pc.count} : 22'd0));
    return pc;
  endfunction

  function automatic logic [1:0] lowest(input logic [PIECES-1:0] mask);
    lowest = 2'd0;
    for (int k = PIECES - 1; k >= 0; k--) begin
      if (mask[k]) begin
        lowest = 2'(k);
      end
    end
  endfunction

  item_t in_item;
  item_t cur_item;
  item_t [1:0] wait_item;
  logic [1:0] wait_valid;
  logic [1:0][PIECES-1:0] wait_todo;
  logic [1:0] wait_stop;
  logic take_real;
  logic cur_single;
  logic cur_pop;
  logic cur_open;
  logic [1:0] item_count;

  always_comb begin
    in_item.qid = pb_qid;
    in_item.data = pb_data;
    in_item.first = pb_first;
    in_item.last = pb_last;
    in_item.stop_code = pb_stop_code;
    for (int k = 0; k < PIECES; k++) begin
      in_item.slot[k] = pb_piece_slot[k];
      in_item.hdr_valid[k] = pb_hdr_valid[k];
      in_item.hdr_status[k] = pb_hdr_status[k];
      in_item.hdr_type[k] = pb_hdr_type[k];
      in_item.hdr_flags[k] = pb_hdr_flags[k];
      in_item.hdr_cid[k] = pb_hdr_cid[k];
      in_item.hdr_plen[k] = pb_hdr_plen[k][27:0];
      in_item.hdr_datao[k] = pb_hdr_datao[k];
      in_item.hdr_datal[k] = pb_hdr_datal[k];
      in_item.data_valid[k] = pb_data_valid[k];
      in_item.data_start[k] = pb_data_start[k];
      in_item.data_count[k] = pb_data_count[k];
      in_item.data_offset[k] = pb_data_offset[k];
      in_item.end_valid[k] = pb_end_valid[k];
      in_item.end_ok[k] = pb_end_ddgst_ok[k];
      in_item.end_success[k] = pb_end_flags[k][FLAG_SUCCESS];
    end
  end

  // an item with nothing to do takes no entry
  assign take_real = take_item && (pb_stop_valid || (pb_active != '0));
  assign cur_single = (cur_todo & (cur_todo - PIECES'(1))) == '0;
  assign cur_pop = op_fire && ((op == OP_PIECE && cur_single) || op == OP_STOP);
  assign cur_open = !cur_valid || cur_pop;
  assign item_count = 2'(cur_valid) + 2'(wait_valid[0]) + 2'(wait_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_todo <= '0;
      cur_stop <= 1'b0;
      wait_valid <= '0;
    end else if (cur_open) begin
      if (wait_valid[0]) begin
        cur_todo <= wait_todo[0];
        cur_stop <= wait_stop[0];
      end else begin
        cur_todo <= (take_real && !pb_stop_valid) ? pb_active : '0;
        cur_stop <= take_real && pb_stop_valid;
      end
      wait_valid[0] <= wait_valid[1] || (wait_valid[0] && take_real);
      wait_valid[1] <= wait_valid[1] && take_real;
    end else begin
      cur_todo <= cur_todo & ~piece_done;
      if (take_real && !wait_valid[0]) begin
        wait_valid[0] <= 1'b1;
      end else if (take_real) begin
        wait_valid[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_open && wait_valid[0]) begin
      cur_item <= wait_item[0];
    end else if (cur_open && take_real) begin
      cur_item <= in_item;
    end
    if (cur_open) begin
      if (wait_valid[1]) begin
        wait_item[0] <= wait_item[1];
        wait_todo[0] <= wait_todo[1];
        wait_stop[0] <= wait_stop[1];
      end else if (wait_valid[0] && take_real) begin
        wait_item[0] <= in_item;
        wait_todo[0] <= pb_stop_valid ? '0 : pb_active;
        wait_stop[0] <= pb_stop_valid;
      end
      if (wait_valid[1] && take_real) begin
        wait_item[1] <= in_item;
        wait_todo[1] <= pb_stop_valid ? '0 : pb_active;
        wait_stop[1] <= pb_stop_valid;
      end
    end else if (take_real) begin
      wait_item[wait_valid[0]] <= in_item;
      wait_todo[wait_valid[0]] <= pb_stop_valid ? '0 : pb_active;
      wait_stop[wait_valid[0]] <= pb_stop_valid;
    end
  end

  // The piece for stage 5 is chosen a cycle ahead, so that stage 5 starts
  // from flops: the next piece of the current item, or the first piece of
  // the item that takes its place.
  piece_t psel;
  logic psel_later;

  always_ff @(posedge clk) begin
    if (cur_open && wait_valid[0]) begin
      psel <= piece_of(wait_item[0], lowest(wait_todo[0]));
      psel_later <= 1'b0;
    end else if (cur_open) begin
      psel <= piece_of(in_item, lowest(pb_active));
      psel_later <= 1'b0;
    end else if (op_fire && op == OP_PIECE) begin
      psel <= piece_of(cur_item, lowest(cur_todo & (cur_todo - PIECES'(1))));
      psel_later <= 1'b1;
    end
  end

  assign cur_valid = (cur_todo != '0) || cur_stop;
  assign cur_qid = cur_item.qid;
  assign cur_data = cur_item.data;
  assign cur_last = cur_item.last;
  assign cur_stop_code = cur_item.stop_code;

  // first piece of the item being taken, for the context read-ahead
  logic [1:0] take_index;
  logic [8:0] take_slot;
  logic take_hdr;
  logic take_needs_context;

  always_comb begin
    take_index = 2'd0;
    for (int k = PIECES - 1; k >= 0; k--) begin
      if (pb_active[k]) begin
        take_index = 2'(k);
      end
    end
    take_hdr = pb_hdr_valid[take_index];
    take_slot = (take_hdr && pb_hdr_type[take_index] == PDU_CAPSULE_RESP) ? pb_hdr_cid[take_index][8:0] : pb_piece_slot[take_index];
    take_needs_context = !pb_stop_valid && (
      (take_hdr && pb_hdr_status[take_index] == 2'd0
        && (pb_hdr_type[take_index] == PDU_C2H_DATA || pb_hdr_type[take_index] == PDU_CAPSULE_RESP))
      || (!take_hdr && (pb_data_valid[take_index] || pb_end_valid[take_index])));
  end

  // ------------------------------------------------------------------
  // context banks and their caches

  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [1:0][7:0] bank_address;
  logic [1:0][127:0] bank_write_data;
  logic [1:0][127:0] bank_read_data;

  logic [1:0] cache_valid;
  logic [1:0][7:0] cache_index;
  logic [1:0] cache_dirty;
  context_t cache [2];
  logic [1:0] fill_pending;
  logic [1:0] ahead_pending;
  logic [1:0] ahead_valid;
  logic [1:0] ahead_dirty;
  logic [1:0] ahead_fresh;
  logic [1:0][7:0] ahead_index;
  context_t ahead_line [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    nrx_ram_256x128 u_context (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data(bank_write_data[b]),
      .read_data(bank_read_data[b])
    );
  end

  // ------------------------------------------------------------------
  // stage 5: choose one op a cycle

  logic out_blocked;
  logic out_pair_room;
  logic out_staged;
  logic out_staging_high;
  logic out_drain;
  logic out_busy;
  logic [4:0] port_used;
  logic freeze;

  logic carry_pending;
  logic [8:0] carry_slot;
  logic [7:0] carry_qid;
  logic [31:0] carry_offset;
  logic carry_open;
  logic carry_fresh;
  logic carry_wait;

  logic [1:0] piece_index;
  logic piece_present;
  logic [6:0] entry_used;
  logic s6_entry;
  logic s6_header;
  logic s7_entry;
  logic s7_header;
  logic park_valid;
  logic park_header;
  logic [2:0] header_pushes;

  assign freeze = out_drain;

  logic split_first;

  always_comb begin
    piece_index = 2'd0;
    piece_present = 1'b0;
    for (int k = PIECES - 1; k >= 0; k--) begin
      if (cur_todo[k]) begin
        piece_index = 2'(k);
        piece_present = 1'b1;
      end
    end
  end

  assign entry_used = {1'b0, rcl_entry_count} + {6'd0, s6_entry} + {6'd0, park_valid};

  always_comb begin
    header_pushes = '0;
    for (int k = 0; k < PIECES; k++) begin
      header_pushes = header_pushes + {2'b00, rcl_header_push[k]};
    end
  end

  // fields of the candidate piece
  logic [8:0] p_slot;
  logic p_hdr;
  logic p_hdr_ok;
  logic p_c2h;
  logic p_caps;
  logic p_data;
  logic p_end;
  logic [15:0] p_cid;
  logic [31:0] p_offset;
  logic [5:0] p_count;
  logic p_needs_context;
  logic p_merges;
  logic p_merges_header;
  logic p_absorbs;

  always_comb begin
    p_hdr = psel.hdr;
    p_hdr_ok = psel.hdr_ok;
    p_c2h = psel.c2h;
    p_caps = psel.caps;
    p_data = psel.data;
    p_end = psel.last;
    p_cid = psel.cid;
    p_offset = psel.offset;
    p_count = psel.count;
    p_slot = psel.slot;
    p_needs_context = psel.needs_context;
    // the next PDU of the carry's command merges too, its end included
    p_merges_header = carry_pending && carry_open && piece_present && p_hdr_ok && p_c2h && p_data
      && (p_slot == carry_slot) && (cur_qid == carry_qid) && (p_offset == carry_offset);
    p_merges = p_merges_header || (carry_pending && carry_open && piece_present && !p_hdr && p_data
      && (p_slot == carry_slot) && (cur_qid == carry_qid) && (p_offset == carry_offset));
    // the end of the carry's own PDU, with no data of its own, takes the flush with it
    p_absorbs = carry_pending && carry_open && piece_present && !p_hdr && !p_data && p_end
      && (p_slot == carry_slot) && (cur_qid == carry_qid) && (p_offset == carry_offset);
  end

  // A command holds the read and fires in the first op slot that no piece or
  // stop needs. A recall request holds the read too, but fires at once, since
  // the recall unit pairs it with the writes numbered so far.
  // op selection
  op_t op;
  logic [8:0] op_slot;
  logic op_needs_context;

  // The op's slot comes from flops alone, so the context select does not
  // wait for the op choice. A flush needs no context, so its slot is free.
  always_comb begin
    if (rcl_request_valid) begin
      op_slot = rcl_request_slot;
    end else if (piece_present || cur_stop) begin
      op_slot = p_slot;
    end else begin
      op_slot = command_cid[8:0];
    end
  end

  logic op_bank;
  logic [7:0] op_index;
  logic op_hit;
  logic op_cached;
  logic op_ahead;
  logic op_flush_first;

  assign op_bank = op_slot[0];
  assign op_index = op_slot[8:1];
  // the read data of a fill serves the op in the cycle it arrives
  assign op_cached = (cache_valid[op_bank] || fill_pending[op_bank]) && (cache_index[op_bank] == op_index);
  assign op_ahead = (ahead_valid[op_bank] || ahead_pending[op_bank]) && (ahead_index[op_bank] == op_index);
  assign op_hit = op_cached || op_ahead;

  // A piece takes the flush of another PDU's carry with it. When the piece
  // cannot fire, the flush leaves alone while its context is read. Stage 7
  // spends a second cycle on a joint op only when the piece leaves a beat or
  // a record of its own.
  always_comb begin
    op = OP_NONE;
    op_needs_context = 1'b0;
    op_flush_first = 1'b0;
    if (clearing || freeze || out_staging_high || carry_wait) begin
      op = OP_NONE;
    end else if (carry_pending && piece_present && !(p_merges || p_absorbs) && !rcl_request_valid) begin
      op = OP_PIECE;
      op_needs_context = p_needs_context;
      op_flush_first = !split_first;
    end else if (carry_pending && (!(p_merges || p_absorbs) || rcl_request_valid)) begin
      op = OP_FLUSH;
    end else if (rcl_request_valid) begin
      op = OP_RECALL;
      op_needs_context = 1'b1;
    end else if (piece_present) begin
      op = OP_PIECE;
      op_needs_context = p_needs_context;
    end else if (cur_stop) begin
      op = OP_STOP;
      op_needs_context = p_end;
    end else if (command_held && !command_is_queue) begin
      op = OP_COMMAND;
      op_needs_context = (command_opcode == CMD_INSTALL) || (command_opcode == CMD_ABORT) || (command_opcode == CMD_RELEASE);
    end
  end

  logic op_credit;
  logic op_fire;

  // a recall has one entry of the record queue kept for it
  always_comb begin
    case (op)
      OP_RECALL: op_credit = entry_used <= 7'(ENTRIES - 1);
      OP_PIECE, OP_STOP, OP_COMMAND: op_credit = entry_used <= 7'(ENTRIES - 2);
      default: op_credit = 1'b1;
    endcase
  end

  // The second cycle of a split op fires nothing, but the next op's context
  // read or write-back goes ahead in it.
  assign op_fire = (op != OP_NONE) && op_credit && (!op_needs_context || op_hit) && !split_first;

  // ------------------------------------------------------------------
  // stage 5: the op's outcome

  context_t ctx;
  context_t ctx_next;
  logic ctx_update;
  logic [21:0] end_placed;

  logic out_entry;
  logic [63:0] out_word;
  logic out_free;
  logic out_ack;
  logic out_header;
  logic out_write;
  logic [2:0] out_gen;
  logic count_command_error;
  logic count_digest_error;

  function automatic logic [63:0] record(input logic [2:0] kind, input logic final_flag, input logic [7:0] qid,
                                         input logic [15:0] cid, input logic [7:0] reason, input logic [27:0] field);
    record = {field, reason, cid, qid, final_flag, kind};
  endfunction

  // A context recalled while placing (a write error or an ABORT) keeps a
  // mark in bit 0 of bytes placed, which the recalled state does not use.
  // Only the end of that PDU frees the slot on SUCCESS, so the end of a PDU
  // cut off by RELEASE never frees a command installed after it. INSTALL
  // clears bytes placed, and with it the mark.
  localparam int OPEN_MARK = 0;

  logic [15:0] ctx_cid;
  logic cid_match;
  logic queue_match;
  logic placing;
  logic [32:0] data_end;
  logic bounds_ok;

  always_comb begin
    if ((fill_pending[op_bank] && !op_ahead) || (ahead_pending[op_bank] && op_ahead)) begin
      ctx = context_t'(bank_read_data[op_bank]);
    end else if (op_ahead) begin
      ctx = ahead_line[op_bank];
    end else begin
      ctx = cache[op_bank];
    end
    ctx_next = ctx;
    ctx_update = 1'b0;
    // The PLACED record's DATAL, the bytes placed less those before, is
    // formed in stage 6.
    end_placed = psel.end_placed;
    out_entry = 1'b0;
    out_word = '0;
    out_free = 1'b0;
    out_ack = 1'b0;
    out_header = 1'b0;
    out_write = 1'b0;
    out_gen = ctx.gen;
    count_command_error = 1'b0;
    count_digest_error = 1'b0;
    ctx_cid = {ctx.cid_high, op_slot};
    cid_match = 1'b0;
    queue_match = ctx.qid == cur_qid;
    placing = 1'b0;
    data_end = psel.data_end;
    bounds_ok = (psel.datao == {10'd0, ctx.placed}) && (data_end <= {11'd0, ctx.length});

    case (op)
      OP_PIECE: begin
        cid_match = queue_match && (ctx.cid_high == p_cid[15:9]);
        // A piece is placed only while its slot holds the queue's open PDU. Every PDU that the parser forgets
        // is closed by a stop item, so a later PDU that failed its header check never finds the context open.
        placing = !p_hdr && (ctx.state == CTX_PLACING) && queue_match;

        // header check
        if (p_hdr_ok && p_c2h) begin
          placing = 1'b0;
          if (ctx.state == CTX_FREE || !cid_match) begin
            out_entry = 1'b1;
            out_word = record(REC_DROPPED, 1'b0, cur_qid, p_cid, DROP_NO_CONTEXT, 28'd0);
          end else if (ctx.state == CTX_RECALLED) begin
            if (psel.success) begin
              out_entry = 1'b1;
              out_word = record(REC_SLOT_FREE, 1'b0, cur_qid, p_cid, 8'd0, 28'd0);
              ctx_next.state = CTX_FREE;
              ctx_update = 1'b1;
            end
          end else if (bounds_ok) begin
            // bytes placed stays at DATAO until the PDU's end
            placing = 1'b1;
            ctx_next.state = CTX_PLACING;
            ctx_update = 1'b1;
          end else begin
            out_entry = 1'b1;
            out_word = record(REC_RETRY, 1'b0, cur_qid, p_cid, RETRY_BOUNDS, 28'd0);
            out_free = psel.success;
            ctx_next.state = out_free ? CTX_FREE : CTX_RECALLED;
            ctx_next.placed[OPEN_MARK] = 1'b0;
            ctx_update = 1'b1;
          end
        end else if (p_hdr_ok) begin
          out_entry = 1'b1;
          out_header = 1'b1;
          out_word = record(REC_HEADER, 1'b0, cur_qid, p_cid, psel.hdr_type, psel.plen);
          if (p_caps && cid_match && (ctx.state == CTX_ACTIVE || ctx.state == CTX_PLACING)) begin
            out_word[3] = 1'b1;
            ctx_next.state = CTX_FREE;
            ctx_update = 1'b1;
          end else if (p_caps && cid_match && ctx.state == CTX_RECALLED) begin
            out_free = 1'b1;
            ctx_next.state = CTX_FREE;
            ctx_update = 1'b1;
          end
        end

        // data of a placing PDU
        out_write = p_data && placing;

        // verdict at the PDU's end
        if (p_end && (!p_hdr || (p_hdr_ok && p_c2h)) && placing) begin
          count_digest_error = !psel.end_ok;
          out_entry = 1'b1;
          if (psel.end_ok) begin
            out_word = record(REC_PLACED, psel.end_success, ctx.qid, ctx_cid, 8'd0, 28'd0);
            ctx_next.state = psel.end_success ? CTX_FREE : CTX_ACTIVE;
            ctx_next.placed = end_placed;
          end else begin
            out_word = record(REC_RETRY, 1'b0, ctx.qid, ctx_cid, RETRY_DATA_DIGEST, 28'd0);
            out_free = psel.end_success;
            ctx_next.state = out_free ? CTX_FREE : CTX_RECALLED;
            ctx_next.placed[OPEN_MARK] = 1'b0;
          end
          ctx_update = 1'b1;
        end else if (p_end && !p_hdr && queue_match && ctx.state == CTX_RECALLED && ctx.placed[OPEN_MARK]) begin
          // end of the PDU that was open at the recall
          count_digest_error = !psel.end_ok;
          ctx_next.placed[OPEN_MARK] = 1'b0;
          ctx_update = 1'b1;
          if (psel.end_success) begin
            out_entry = 1'b1;
            out_word = record(REC_SLOT_FREE, 1'b0, ctx.qid, ctx_cid, 8'd0, 28'd0);
            ctx_next.state = CTX_FREE;
          end
        end else if (p_end && !psel.end_ok) begin
          count_digest_error = 1'b1;
        end
      end

      OP_STOP: begin
        out_entry = cur_stop_code != STOP_NONE;
        out_word = record(REC_STOPPED, 1'b0, cur_qid, 16'd0, cur_stop_code, 28'd0);

        // close the PDU that the stop cut, with no record of its own
        if (p_end && ctx.state == CTX_PLACING && queue_match) begin
          ctx_next.state = CTX_ACTIVE;
          ctx_update = 1'b1;
        end

        // drop the mark of a recalled PDU that the stop cut
        if (p_end && ctx.state == CTX_RECALLED && queue_match) begin
          ctx_next.placed[OPEN_MARK] = 1'b0;
          ctx_update = 1'b1;
        end
      end

      OP_RECALL: begin
        out_entry = 1'b1;
        out_ack = 1'b1;
        if ((ctx.state == CTX_ACTIVE || ctx.state == CTX_PLACING) && ctx.gen == rcl_request_gen) begin
          out_word = record(REC_RETRY, 1'b0, ctx.qid, ctx_cid, RETRY_WRITE_ERROR, 28'd0);
          ctx_next.placed[OPEN_MARK] = ctx.state == CTX_PLACING;
          ctx_next.state = CTX_RECALLED;
          ctx_update = 1'b1;
        end
      end

      OP_COMMAND: begin
        cid_match = (ctx.qid == command_queue) && (ctx.cid_high == command_cid[15:9]);
        out_entry = 1'b1;
        out_word = record(REC_CMD_ERROR, 1'b0, command_queue, command_cid, CMDERR_OPCODE, {24'd0, command_opcode});
        count_command_error = 1'b1;
        case (command_opcode)
          CMD_INSTALL: begin
            if (command_word[63:32] > {10'd0, LENGTH_MAX}) begin
              out_word[35:28] = CMDERR_LENGTH;
            end else if (ctx.state != CTX_FREE) begin
              out_word[35:28] = CMDERR_BUSY;
            end else begin
              out_entry = 1'b0;
              count_command_error = 1'b0;
              ctx_next.address = command_word[127:64];
              ctx_next.length = command_word[53:32];
              ctx_next.placed = '0;
              ctx_next.cid_high = command_cid[15:9];
              ctx_next.qid = command_queue;
              ctx_next.state = CTX_ACTIVE;
              ctx_next.gen = ctx.gen + 3'd1;
              ctx_update = 1'b1;
            end
          end
          CMD_ABORT: begin
            if ((ctx.state == CTX_ACTIVE || ctx.state == CTX_PLACING) && cid_match) begin
              out_word = record(REC_RETRY, 1'b0, command_queue, command_cid, RETRY_ABORT, 28'd0);
              count_command_error = 1'b0;
              ctx_next.placed[OPEN_MARK] = ctx.state == CTX_PLACING;
              ctx_next.state = CTX_RECALLED;
              ctx_update = 1'b1;
            end else begin
              out_word[35:28] = CMDERR_STATE;
            end
          end
          CMD_RELEASE: begin
            if (ctx.state == CTX_RECALLED && cid_match) begin
              out_word = record(REC_SLOT_FREE, 1'b0, command_queue, command_cid, 8'd0, 28'd0);
              count_command_error = 1'b0;
              ctx_next.state = CTX_FREE;
              ctx_update = 1'b1;
            end else begin
              out_word[35:28] = CMDERR_STATE;
            end
          end
          default: begin
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  assign piece_done = (op_fire && op == OP_PIECE) ? (PIECES'(1) << piece_index) : '0;
  assign command_take = (op_fire && op == OP_COMMAND) || qcmd_load;
  assign rcl_request_take = op_fire && op == OP_RECALL;

  // ------------------------------------------------------------------
  // stage 5: carry bookkeeping, the bytes follow in stage 7

  logic [4:0] lane_first;
  logic [6:0] lane_reach;
  logic piece_closes;
  logic carry_after;

  // A write that ends its PDU or its segment leaves no carry when it fits
  // in its block, because nothing can merge with it: it leaves at once.
  assign lane_first = ctx.address[4:0] + p_offset[4:0];
  assign lane_reach = {2'b00, lane_first} + {1'b0, p_count};
  // The first beat of a segment comes late out of the parser after a queue
  // switch, so a later piece of that beat leaves its partial block at once
  // rather than wait a cycle in the carry for the next beat.
  assign piece_closes = p_end || cur_last || (cur_item.first && psel_later);
  assign carry_after = out_write && ((lane_reach > 7'd32) || (lane_reach < 7'd32 && !piece_closes));

  // A merging header piece whose beat would not leave at once, or that places
  // nothing, takes the flush with it instead, so the carry of the PDU before
  // does not wait longer and its parked record leaves with the flush. A
  // merging piece that ends its PDU in the merged beat sends its record
  // beside the parked one.
  logic header_joint;

  assign header_joint = p_merges_header && !(out_write && (lane_reach >= 7'd32 || piece_closes));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_fresh <= 1'b0;
    end else begin
      carry_fresh <= op_fire && op == OP_PIECE && out_write && carry_after && !psel_later && !cur_item.first
        && !p_merges;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_pending <= 1'b0;
      carry_open <= 1'b0;
    end else if (op_fire && (op == OP_FLUSH || (op == OP_PIECE && p_absorbs))) begin
      carry_pending <= 1'b0;
    end else if (op_fire && op == OP_PIECE && out_write) begin
      carry_pending <= carry_after;
      carry_open <= !cur_last;
    end else if (op_flush_first || (op_fire && op == OP_PIECE && p_merges_header)) begin
      carry_pending <= 1'b0;
    end
  end

  // Load on every data piece, not only on a write, to keep the context's
  // verdict off the enable. A piece fires beside a pending carry only to
  // merge or to take the flush with it, so a pending carry is never lost.
  always_ff @(posedge clk) begin
    if (op_fire && op == OP_PIECE && p_data) begin
      carry_slot <= p_slot;
      carry_qid <= cur_qid;
      carry_offset <= p_offset + {26'd0, p_count};
    end
  end

  // ------------------------------------------------------------------
  // context bank port: fill, read-ahead, write-back, clear
  //
  // Each bank keeps two contexts in flops: the cache line, last used, and
  // the read-ahead line. A taken item's first context is read into the
  // read-ahead line, so it needs neither a clean cache nor a write-back
  // first. The op that uses the read-ahead line exchanges the two lines, so
  // two commands taking turns on one bank both hit. A line is written back
  // when the port is idle, and a line that is still dirty is never replaced.

  logic [1:0] miss_read;
  logic [1:0] miss_writeback;
  logic [1:0] miss_shift;
  logic [1:0] idle_writeback;
  logic [1:0] idle_ahead;
  logic [1:0] cache_writeback;
  logic [1:0] ahead_read;
  logic [1:0] bank_read;
  logic [1:0][7:0] read_index;
  logic ahead_want;
  logic [1:0] ahead_used;
  logic [1:0] swap_intent;
  logic [1:0] shift_ok;
  logic [1:0] victim_dirty;
  logic [1:0] port_free;

  // An item reads ahead when the bank's read-ahead line is not kept for an
  // item, or when it is next in line, so the line of an item waiting before
  // it is not replaced.
  assign ahead_want = take_real && take_needs_context && !clearing
    && ((!ahead_fresh[take_slot[0]] && !ahead_pending[take_slot[0]]) || (!wait_valid[0] && (!cur_valid || cur_single)))
    && !((cache_valid[take_slot[0]] || fill_pending[take_slot[0]]) && cache_index[take_slot[0]] == take_slot[8:1])
    && !((ahead_valid[take_slot[0]] || ahead_pending[take_slot[0]]) && ahead_index[take_slot[0]] == take_slot[8:1]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      // a miss moves the cache line into a free, clean read-ahead line
      shift_ok[b] = !ahead_fresh[b] && !ahead_pending[b] && !(ahead_valid[b] && ahead_dirty[b]);
      miss_read[b] = 1'b0;
      miss_writeback[b] = 1'b0;
      if (op != OP_NONE && op_needs_context && !op_hit && op_bank == 1'(b) && !fill_pending[b]) begin
        if (cache_valid[b] && cache_dirty[b] && !shift_ok[b]) begin
          miss_writeback[b] = 1'b1;
        end else begin
          miss_read[b] = 1'b1;
        end
      end
      miss_shift[b] = miss_read[b] && cache_valid[b] && shift_ok[b];
      ahead_used[b] = op_fire && op_needs_context && op_ahead && op_bank == 1'(b);
      swap_intent[b] = op != OP_NONE && op_needs_context && op_ahead && op_bank == 1'(b);
      // whichever line the read replaces must be clean, whether the op fires or not
      victim_dirty[b] = (ahead_valid[b] && ahead_dirty[b]) || (swap_intent[b] && cache_valid[b] && cache_dirty[b]);
      ahead_read[b] = ahead_want && take_slot[0] == 1'(b) && !miss_read[b] && !miss_writeback[b] && !victim_dirty[b];
      bank_read[b] = miss_read[b] || ahead_read[b];
      read_index[b] = miss_read[b] ? op_index : take_slot[8:1];
      port_free[b] = !bank_read[b] && !miss_writeback[b] && !fill_pending[b] && !clearing;
      idle_ahead[b] = port_free[b] && ahead_valid[b] && ahead_dirty[b] && !ahead_pending[b];
      idle_writeback[b] = idle_ahead[b] || (port_free[b] && cache_valid[b] && cache_dirty[b]);
      cache_writeback[b] = miss_writeback[b] || (idle_writeback[b] && !idle_ahead[b]);
      bank_enable[b] = clearing || bank_read[b] || miss_writeback[b] || idle_writeback[b];
      bank_write[b] = clearing || miss_writeback[b] || idle_writeback[b];
      bank_address[b] = clearing ? clear_index : (bank_read[b] ? read_index[b] : (idle_ahead[b] ? ahead_index[b] : cache_index[b]));
      bank_write_data[b] = clearing ? '0 : (idle_ahead[b] ? ahead_line[b] : cache[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= '0;
      cache_dirty <= '0;
      fill_pending <= '0;
      ahead_pending <= '0;
      ahead_valid <= '0;
      ahead_dirty <= '0;
      ahead_fresh <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        fill_pending[b] <= miss_read[b];
        ahead_pending[b] <= ahead_read[b];

        // read-ahead line: a new read, the cache line in exchange, or the line a miss moves out
        if (ahead_read[b]) begin
          ahead_valid[b] <= 1'b0;
          ahead_dirty[b] <= 1'b0;
          ahead_fresh[b] <= 1'b1;
        end else if (ahead_used[b]) begin
          ahead_valid[b] <= cache_valid[b] || fill_pending[b];
          ahead_dirty[b] <= cache_dirty[b] && !cache_writeback[b];
          ahead_fresh[b] <= 1'b0;
        end else if (miss_shift[b]) begin
          ahead_valid[b] <= 1'b1;
          ahead_dirty[b] <= cache_dirty[b];
        end else begin
          if (ahead_pending[b]) begin
            ahead_valid[b] <= 1'b1;
          end
          if (idle_ahead[b]) begin
            ahead_dirty[b] <= 1'b0;
          end
        end

        // cache line
        if (miss_read[b]) begin
          cache_valid[b] <= 1'b0;
        end else if (fill_pending[b] || ahead_used[b]) begin
          cache_valid[b] <= 1'b1;
        end
        if (op_fire && ctx_update && op_bank == 1'(b)) begin
          cache_dirty[b] <= 1'b1;
        end else if (ahead_used[b]) begin
          cache_dirty[b] <= ahead_dirty[b] && !idle_ahead[b];
        end else if (miss_read[b] || fill_pending[b] || cache_writeback[b]) begin
          cache_dirty[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (miss_read[b]) begin
        cache_index[b] <= read_index[b];
      end else if (ahead_used[b]) begin
        cache_index[b] <= ahead_index[b];
      end
      // ctx_next equals the line read when the op changes nothing, so the
      // load does not wait for the op's outcome
      if (op_fire && op_needs_context && op_bank == 1'(b)) begin
        cache[b] <= ctx_next;
      end else if (fill_pending[b]) begin
        cache[b] <= bank_read_data[b];
      end
      if (ahead_read[b]) begin
        ahead_index[b] <= read_index[b];
      end else if (ahead_used[b] || miss_shift[b]) begin
        ahead_index[b] <= cache_index[b];
      end
      if (ahead_used[b] || miss_shift[b]) begin
        ahead_line[b] <= fill_pending[b] ? bank_read_data[b] : cache[b];
      end else if (ahead_pending[b]) begin
        ahead_line[b] <= bank_read_data[b];
      end
    end
  end

  // ------------------------------------------------------------------
  // stage 6: the op's register

  logic s6_valid;
  logic s6_write;
  logic s6_flush;
  logic s6_close;
  logic s6_merge;
  logic [63:0] s6_base;
  logic [21:0] s6_offset;
  logic [4:0] s6_start;
  logic [5:0] s6_count;
  logic [255:0] s6_data;
  logic [8:0] s6_slot;
  logic [2:0] s6_gen;
  logic [63:0] s6_word;
  logic [21:0] s6_end_placed;
  logic [21:0] s6_placed;
  logic s6_free;
  logic s6_ack;
  logic s6_carry_after;
  logic s6_flush_first;
  logic s6_split;
  logic split_done;
  logic s7_flush_part;
  logic s7_write_part;

  // A carry left by the first piece of an item waits one more cycle when
  // the item at the port continues the same PDU, so that a gap in the input
  // costs no extra write. Such a carry is a cycle early against the latency
  // bound, so the merged write still leaves within it. Any other item takes
  // the flush at once, because a flush beside its piece would hold that
  // piece's own beat back a cycle in the write port. A carry left by a
  // merging piece can hold bytes that have waited once already, so it never
  // waits.
  assign carry_wait = carry_pending && carry_fresh && !piece_present && !cur_stop && !rcl_request_valid
    && !wait_valid[0] && take_real && !take_hdr && (take_slot == carry_slot) && (pb_qid == carry_qid);

  // The first cycle of a split op flushes the old carry, the second places
  // the piece. A piece with a beat of its own sends it beside the flush
  // instead while the write port has room for two beats, so only a piece
  // that leaves a record alone, or a full port, splits.
  logic pair_now;

  assign pair_now = s6_split && out_pair_room && (carry_strb != 32'd0);
  assign split_first = s6_valid && s6_flush_first && (s6_split || s6_entry) && !split_done && !pair_now;
  assign s7_flush_part = s6_flush || (s6_flush_first && !split_done);
  assign s7_write_part = s6_write && !split_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_done <= 1'b0;
    end else if (!freeze) begin
      split_done <= split_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_entry <= 1'b0;
      s6_header <= 1'b0;
    end else if (!freeze && !split_first) begin
      s6_valid <= op_flush_first || (op_fire && (out_write || out_entry || op == OP_FLUSH
        || (op == OP_PIECE && (p_absorbs || p_merges_header))));
      s6_entry <= op_fire && out_entry;
      s6_header <= op_fire && out_entry && out_header;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && (op_fire || op_flush_first)) begin
      s6_write <= op_fire && out_write;
      s6_flush <= op == OP_FLUSH || (op == OP_PIECE && p_absorbs) || (op_flush_first && !op_fire);
      s6_flush_first <= (op_flush_first || header_joint) && op_fire;
      s6_split <= out_write && (lane_reach >= 7'd32 || piece_closes);
      s6_close <= piece_closes;
      s6_merge <= p_merges && !header_joint;
      s6_base <= ctx.address;
      s6_offset <= p_offset[21:0];
      s6_start <= psel.start;
      s6_count <= p_count;
      s6_data <= cur_data;
      s6_slot <= op_slot;
      s6_gen <= out_gen;
      s6_word <= out_word;
      s6_end_placed <= end_placed;
      s6_placed <= ctx.placed;
      s6_free <= out_free;
      s6_ack <= out_ack;
      s6_carry_after <= carry_after;
    end
  end

  // ------------------------------------------------------------------
  // stage 6: host address, rotation into host lanes, carry merge, one write a cycle

  logic s7_valid;
  logic s7_write;
  logic s7_flush;
  logic s7_merge;
  logic [63:0] s7_addr;
  logic [4:0] s7_start;
  logic [5:0] s7_count;
  logic [255:0] s7_data;
  logic [8:0] s7_slot;
  logic [2:0] s7_gen;
  logic [63:0] s7_word;
  logic s7_free;
  logic s7_ack;
  logic s7_carry_after;

  assign s7_valid = s6_valid;
  assign s7_entry = s6_entry;
  assign s7_header = s6_header;
  assign s7_write = s6_write;
  assign s7_flush = s6_flush;
  assign s7_merge = s6_merge;
  // The offset stays below 4 MB, so the sum is a 22-bit add whose carries
  // pick the base's upper bits, plus one or plus two, formed beside it. The
  // block after the write's block is formed the same way.
  logic [5:0] s7_low_sum;
  logic s7_addr_carry;
  logic [17:0] s7_block_sum;
  logic [18:0] s7_block_next;
  logic [41:0] s7_high_0;
  logic [41:0] s7_high_1;
  logic [41:0] s7_high_2;
  logic [58:0] s7_next_block;

  assign s7_low_sum = {1'b0, s6_base[4:0]} + {1'b0, s6_offset[4:0]};
  assign s7_addr_carry = s7_low_sum[5];
  assign s7_block_sum = {1'b0, s6_base[21:5]} + {1'b0, s6_offset[21:5]} + {17'd0, s7_addr_carry};
  assign s7_block_next = {2'b00, s6_base[21:5]} + {2'b00, s6_offset[21:5]} + {17'd0, s7_addr_carry, !s7_addr_carry};
  assign s7_high_0 = s6_base[63:22];
  assign s7_high_1 = s6_base[63:22] + 42'd1;
  assign s7_high_2 = s6_base[63:22] + 42'd2;
  assign s7_addr = {s7_block_sum[17] ? s7_high_1 : s7_high_0, s7_block_sum[16:0], s7_low_sum[4:0]};
  assign s7_next_block = {(s7_block_next[18:17] == 2'd2) ? s7_high_2 : ((s7_block_next[18:17] == 2'd1) ? s7_high_1 : s7_high_0),
    s7_block_next[16:0]};
  assign s7_start = s6_start;
  assign s7_count = s6_count;
  assign s7_data = s6_data;
  assign s7_slot = s6_slot;
  assign s7_gen = s6_gen;
  assign s7_word = (s6_word[2:0] == REC_PLACED) ? {6'd0, s6_end_placed - s6_placed, s6_word[35:0]} : s6_word;
  assign s7_free = s6_free;
  assign s7_ack = s6_ack;
  assign s7_carry_after = s6_carry_after;

  logic [4:0] rotate;
  logic [255:0] rotated;
  logic [6:0] reach;
  logic [31:0] lanes_low;
  logic [31:0] lanes_high;
  logic [31:0] carry_strb;
  logic [255:0] carry_data;
  logic [58:0] carry_block;
  logic [4:0] carry_first;
  logic [31:0] merged_strb;
  logic [255:0] merged_data;
  logic [4:0] merged_first;

  logic beat_valid;
  logic [63:0] beat_addr;
  logic [255:0] beat_data;
  logic [31:0] beat_strb;
  logic pair_valid;
  logic [63:0] pair_addr;

  logic carry_load;
  logic [31:0] carry_strb_next;
  logic [255:0] carry_data_next;
  logic [58:0] carry_block_next;
  logic [4:0] carry_first_next;

  assign rotate = s7_addr[4:0] - s7_start;
  assign reach = {2'b00, s7_addr[4:0]} + {1'b0, s7_count};

  // rotate left by the lane difference, a log shifter over bytes
  logic [4:0][255:0] rotate_step;

  assign rotate_step[0] = rotate[0] ? {s7_data[247:0], s7_data[255:248]} : s7_data;
  assign rotate_step[1] = rotate[1] ? {rotate_step[0][239:0], rotate_step[0][255:240]} : rotate_step[0];
  assign rotate_step[2] = rotate[2] ? {rotate_step[1][223:0], rotate_step[1][255:224]} : rotate_step[1];
  assign rotate_step[3] = rotate[3] ? {rotate_step[2][191:0], rotate_step[2][255:192]} : rotate_step[2];
  assign rotate_step[4] = rotate[4] ? {rotate_step[3][127:0], rotate_step[3][255:128]} : rotate_step[3];
  assign rotated = rotate_step[4];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lanes_low[lane] = (7'(lane) >= {2'b00, s7_addr[4:0]}) && (7'(lane) < reach);
      lanes_high[lane] = (7'(lane) + 7'd32) < reach;
    end
  end

  always_comb begin
    merged_strb = lanes_low | (s7_merge ? carry_strb : 32'd0);
    for (int lane = 0; lane < 32; lane++) begin
      merged_data[8 * lane +: 8] = lanes_low[lane] ? rotated[8 * lane +: 8] : carry_data[8 * lane +: 8];
    end
    merged_first = s7_merge ? carry_first : s7_addr[4:0];
  end

  always_comb begin
    beat_valid = 1'b0;
    beat_addr = '0;
    beat_data = merged_data;
    beat_strb = merged_strb;
    pair_valid = 1'b0;
    pair_addr = {s7_addr[63:5], merged_first};
    carry_load = 1'b0;
    carry_strb_next = carry_strb;
    carry_data_next = carry_data;
    carry_block_next = carry_block;
    carry_first_next = carry_first;
    if (s7_valid && !freeze) begin
      if (s7_flush_part && !s7_write_part) begin
        beat_valid = carry_strb != 32'd0;
        beat_addr = {carry_block, carry_first};
        beat_data = carry_data;
        beat_strb = carry_strb;
        carry_load = 1'b1;
        carry_strb_next = '0;
      end else if (s7_write_part) begin
        carry_load = 1'b1;
        if (s7_flush_part && !s6_split) begin
          // the old carry leaves and the piece, short of its block, takes its place
          beat_valid = carry_strb != 32'd0;
          beat_addr = {carry_block, carry_first};
          beat_data = carry_data;
          beat_strb = carry_strb;
          carry_strb_next = merged_strb;
          carry_data_next = merged_data;
          carry_block_next = s7_addr[63:5];
          carry_first_next = merged_first;
        end else if (s7_flush_part) begin
          // the old carry leaves first and the piece's own beat goes beside it
          beat_valid = 1'b1;
          beat_addr = {carry_block, carry_first};
          beat_data = carry_data;
          beat_strb = carry_strb;
          pair_valid = 1'b1;
          if (reach >= 7'd32) begin
            carry_strb_next = lanes_high;
            carry_data_next = rotated;
            carry_block_next = s7_next_block;
            carry_first_next = 5'd0;
          end else begin
            carry_strb_next = '0;
          end
        end else if (reach >= 7'd32) begin
          beat_valid = 1'b1;
          beat_addr = {s7_addr[63:5], merged_first};
          carry_strb_next = lanes_high;
          carry_data_next = rotated;
          carry_block_next = s7_next_block;
          carry_first_next = 5'd0;
        end else if (s6_close) begin
          beat_valid = 1'b1;
          beat_addr = {s7_addr[63:5], merged_first};
          carry_strb_next = '0;
        end else begin
          carry_strb_next = merged_strb;
          carry_data_next = merged_data;
          carry_block_next = s7_addr[63:5];
          carry_first_next = merged_first;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_strb <= '0;
    end else if (carry_load) begin
      carry_strb <= carry_strb_next;
    end
  end

  always_ff @(posedge clk) begin
    if (carry_load) begin
      carry_data <= carry_data_next;
      carry_block <= carry_block_next;
      carry_first <= carry_first_next;
    end
  end

  // numbering of writes for the recall unit, in the order they leave
  logic [8:0] write_slot;
  logic [2:0] write_gen;

  always_ff @(posedge clk) begin
    if (s7_valid && !freeze && s7_write) begin
      write_slot <= s7_slot;
      write_gen <= s7_gen;
    end
  end

  assign rcl_write_valid = beat_valid;
  assign rcl_write_slot = s7_flush_part ? write_slot : s7_slot;
  assign rcl_write_gen = s7_flush_part ? write_gen : s7_gen;
  assign rcl_pair_valid = pair_valid;
  assign rcl_pair_slot = s7_slot;
  assign rcl_pair_gen = s7_gen;

  // A record of an op that leaves a carry waits for the flush that follows,
  // so that it is numbered behind the PDU's last write.
  logic [63:0] park_word;
  logic [8:0] park_slot;
  logic [2:0] park_gen;
  logic park_free;
  logic park_ack;
  logic entry_now;
  logic entry_park;

  logic park_release;

  assign entry_now = s7_valid && !freeze && !split_first && s7_entry && !s7_carry_after;
  assign entry_park = s7_valid && !freeze && !split_first && s7_entry && s7_carry_after;
  // the flush or a merged beat takes the parked record's last bytes
  assign park_release = park_valid && s7_valid && !freeze && (s7_flush_part || (s7_merge && s7_write_part));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
      park_header <= 1'b0;
    end else if (entry_park) begin
      park_valid <= 1'b1;
      park_header <= s7_header;
    end else if (park_release) begin
      park_valid <= 1'b0;
      park_header <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_park) begin
      park_word <= s7_word;
      park_slot <= s7_slot;
      park_gen <= s7_gen;
      park_free <= s7_free;
      park_ack <= s7_ack;
    end
  end

  assign rcl_entry_valid = entry_now || park_release;
  assign rcl_entry_word = park_release ? park_word : s7_word;
  assign rcl_entry_slot = park_release ? park_slot : s7_slot;
  assign rcl_entry_gen = park_release ? park_gen : s7_gen;
  assign rcl_entry_header = park_release ? park_header : s7_header;
  assign rcl_entry_free = park_release ? park_free : s7_free;
  assign rcl_entry_ack = park_release ? park_ack : s7_ack;
  assign rcl_entry_parked = park_release;

  // A merged beat that ends the next PDU too sends both records at once,
  // both numbered behind the beat. The second comes from a C2HData piece
  // that writes, so it is never a HEADER record or a recall's.
  assign rcl_second_valid = entry_now && park_release;
  assign rcl_second_word = s7_word;
  assign rcl_second_slot = s7_slot;
  assign rcl_second_gen = s7_gen;
  assign rcl_second_free = s7_free;
  assign rcl_feed = pb_valid || cur_valid || (wait_valid != '0) || s6_valid || s7_valid || park_valid;

  // ------------------------------------------------------------------
  // write port and staging

  logic aw_done;

  nrx_plc_out u_out (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_addr(beat_addr),
    .beat_data(beat_data),
    .beat_strb(beat_strb),
    .pair_valid(pair_valid),
    .pair_addr(pair_addr),
    .pair_data(merged_data),
    .pair_strb(merged_strb),
    .blocked(out_blocked),
    .pair_room(out_pair_room),
    .staged(out_staged),
    .staging_high(out_staging_high),
    .drain(out_drain),
    .busy(out_busy),
    .port_used(port_used),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .aw_done(aw_done)
  );

  // ------------------------------------------------------------------
  // hold of the parsed-beat input
  //
  // The hold comes from registered state alone. It counts the item taken in
  // this cycle but not the one that may leave, so three entries keep one
  // item a cycle flowing.

  logic hold_next;

  assign hold_next = clearing
    || !rcl_write_room
    || ({1'b0, rcl_header_count} + {2'b00, header_pushes} > 5'(HEADERS - PIECES))
    || ({1'b0, item_count} + {2'b00, take_real} >= 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_hold <= 1'b1;
    end else begin
      pb_hold <= hold_next;
    end
  end

  // ------------------------------------------------------------------
  // read admission
  //
  // The FIFO reads a beat only when its last W beat can leave within the
  // latency bound. The work ahead of it counts one unit for each piece or
  // stop in the item queue and at the input, the pending carry, each beat in
  // stage 6 (two when it flushes the old carry first) and in the write port, and READ_CHARGE for each beat
  // still in the parser and for the beat to be read. A segment's first beat
  // counts one more for the flush of the carry that it ends. A staged beat
  // holds the read, since its drain freezes the pipeline, and so does a
  // pending command or recall request.
  localparam int READ_CHARGE = 1;
  localparam int READ_LIMIT = 11;

  logic [5:0] work_ahead;

  always_comb begin
    work_ahead = 6'(READ_CHARGE) * ({3'd0, parse_beats} + 6'd1);
    for (int k = 0; k < PIECES; k++) begin
      work_ahead = work_ahead + 6'(cur_todo[k]) + 6'(pb_valid && pb_active[k])
        + 6'(wait_valid[0] && wait_todo[0][k]) + 6'(wait_valid[1] && wait_todo[1][k]);
    end
    work_ahead = work_ahead + 6'(cur_stop) + 6'(pb_valid && pb_stop_valid)
      + 6'(wait_valid[0] && wait_stop[0]) + 6'(wait_valid[1] && wait_stop[1])
      + 6'(carry_pending) + 6'(s6_valid) + 6'(s6_valid && s6_flush_first && !split_done) + {1'b0, port_used}
      + {3'd0, parse_firsts} + 6'(pb_valid && pb_first) + 6'(wait_valid[0] && wait_item[0].first)
      + 6'(wait_valid[1] && wait_item[1].first);
  end

  logic op_due;

  assign op_due = (command_held && !command_is_queue) || rcl_request_valid;

  assign read_ready = !hold_next && rcl_read_room && !out_staged && !clearing
    && !op_due
    && (work_ahead <= 6'(READ_LIMIT));

  // ------------------------------------------------------------------
  // counters and wake

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev <= '0;
    end else begin
      ev <= '0;
      ev[EV_DDGST_ERRORS] <= op_fire && op == OP_PIECE && count_digest_error;
      ev[EV_COMMANDS] <= command_take;
      ev[EV_COMMAND_ERRORS] <= op_fire && op == OP_COMMAND && count_command_error;
      ev[EV_WRITES] <= aw_done;
    end
  end

  // The hold wakes the region too: it follows the recall unit's header
  // count, and a hold left set in a stopped region would stall the parser.
  assign wake = pb_valid || pb_hold || cur_valid || (wait_valid != '0) || command_held || qcmd_valid || clearing
    || s6_valid || s7_valid || carry_pending || (carry_strb != 32'd0) || park_valid
    || (fill_pending != 2'b00) || (ahead_pending != 2'b00) || out_busy || rcl_request_valid || rcl_busy || (ev != '0);

endmodule

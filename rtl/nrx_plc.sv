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

  // parsed beats
  input  logic pb_valid,
  output logic pb_hold,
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
  output logic rcl_entry_valid,
  output logic [63:0] rcl_entry_word,
  output logic [8:0] rcl_entry_slot,
  output logic [2:0] rcl_entry_gen,
  output logic rcl_entry_header,
  output logic rcl_entry_free,
  output logic rcl_entry_ack,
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

  localparam int ENTRIES = 32;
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
  // queue commands

  logic qcmd_load;

  assign qcmd_load = command_held && command_is_queue && !qcmd_valid && !clear_busy;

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
  logic [PIECES-1:0][8:0] cur_slot;
  logic [PIECES-1:0] cur_hdr_valid;
  logic [PIECES-1:0][1:0] cur_hdr_status;
  logic [PIECES-1:0][7:0] cur_hdr_type;
  logic [PIECES-1:0][7:0] cur_hdr_flags;
  logic [PIECES-1:0][15:0] cur_hdr_cid;
  logic [PIECES-1:0][27:0] cur_hdr_plen;
  logic [PIECES-1:0][31:0] cur_hdr_datao;
  logic [PIECES-1:0][31:0] cur_hdr_datal;
  logic [PIECES-1:0] cur_data_valid;
  logic [PIECES-1:0][4:0] cur_data_start;
  logic [PIECES-1:0][5:0] cur_data_count;
  logic [PIECES-1:0][31:0] cur_data_offset;
  logic [PIECES-1:0] cur_end_valid;
  logic [PIECES-1:0] cur_end_ok;
  logic [PIECES-1:0] cur_end_success;
  logic [7:0] cur_stop_code;

  logic take_item;
  logic [PIECES-1:0] pb_active;
  logic [PIECES-1:0] piece_done;
  logic stop_done;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_todo <= '0;
      cur_stop <= 1'b0;
    end else if (take_item) begin
      cur_todo <= pb_stop_valid ? '0 : pb_active;
      cur_stop <= pb_stop_valid;
    end else begin
      cur_todo <= cur_todo & ~piece_done;
      cur_stop <= cur_stop && !stop_done;
    end
  end

  assign cur_valid = (cur_todo != '0) || cur_stop;

  always_ff @(posedge clk) begin
    if (take_item) begin
      cur_qid <= pb_qid;
      cur_data <= pb_data;
      cur_last <= pb_last;
      cur_stop_code <= pb_stop_code;
      for (int k = 0; k < PIECES; k++) begin
        cur_slot[k] <= pb_piece_slot[k];
        cur_hdr_valid[k] <= pb_hdr_valid[k];
        cur_hdr_status[k] <= pb_hdr_status[k];
        cur_hdr_type[k] <= pb_hdr_type[k];
        cur_hdr_flags[k] <= pb_hdr_flags[k];
        cur_hdr_cid[k] <= pb_hdr_cid[k];
        cur_hdr_plen[k] <= pb_hdr_plen[k][27:0];
        cur_hdr_datao[k] <= pb_hdr_datao[k];
        cur_hdr_datal[k] <= pb_hdr_datal[k];
        cur_data_valid[k] <= pb_data_valid[k];
        cur_data_start[k] <= pb_data_start[k];
        cur_data_count[k] <= pb_data_count[k];
        cur_data_offset[k] <= pb_data_offset[k];
        cur_end_valid[k] <= pb_end_valid[k];
        cur_end_ok[k] <= pb_end_ddgst_ok[k];
        cur_end_success[k] <= pb_end_flags[k][FLAG_SUCCESS];
      end
    end
  end

  // next item, as the input hold sees it
  logic [PIECES-1:0] todo_next;
  logic stop_next;
  logic [1:0] next_index;
  logic next_present;
  logic [1:0] next_count;
  logic [8:0] next_slot;
  logic next_hdr;
  logic next_hdr_ok;
  logic next_data;
  logic next_end;
  logic next_needs_context;
  logic [7:0] next_qid;
  logic [31:0] next_offset;
  logic carry_pending_next;
  logic [8:0] carry_slot_next;
  logic [7:0] carry_qid_next;
  logic [31:0] carry_offset_next;
  logic carry_open_next;
  logic next_merges;
  logic [1:0] cache_valid_next;
  logic [1:0][7:0] cache_index_next;
  logic next_hit;
  logic next_sure;
  logic hold_next;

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
  logic out_staged;
  logic out_staging_high;
  logic out_drain;
  logic out_busy;
  logic freeze;

  logic carry_pending;
  logic [8:0] carry_slot;
  logic [7:0] carry_qid;
  logic [31:0] carry_offset;
  logic carry_open;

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

  always_comb begin
    p_hdr = cur_hdr_valid[piece_index];
    p_hdr_ok = p_hdr && (cur_hdr_status[piece_index] == 2'd0);
    p_c2h = cur_hdr_type[piece_index] == PDU_C2H_DATA;
    p_caps = cur_hdr_type[piece_index] == PDU_CAPSULE_RESP;
    p_data = cur_data_valid[piece_index];
    p_end = cur_end_valid[piece_index];
    p_cid = cur_hdr_cid[piece_index];
    p_offset = cur_data_offset[piece_index];
    p_count = cur_data_count[piece_index];
    p_slot = (p_hdr && p_caps) ? p_cid[8:0] : cur_slot[piece_index];
    p_needs_context = (p_hdr_ok && (p_c2h || p_caps)) || (!p_hdr && (p_data || p_end));
    p_merges = carry_pending && carry_open && piece_present && !p_hdr && p_data
      && (p_slot == carry_slot) && (cur_qid == carry_qid) && (p_offset == carry_offset);
  end

  // op selection
  op_t op;
  logic [8:0] op_slot;
  logic op_needs_context;

  always_comb begin
    op = OP_NONE;
    op_slot = p_slot;
    op_needs_context = 1'b0;
    if (clearing || freeze || out_staging_high) begin
      op = OP_NONE;
    end else if (carry_pending && !p_merges) begin
      op = OP_FLUSH;
    end else if (piece_present) begin
      op = OP_PIECE;
      op_needs_context = p_needs_context;
    end else if (cur_stop) begin
      op = OP_STOP;
    end else if (rcl_request_valid) begin
      op = OP_RECALL;
      op_slot = rcl_request_slot;
      op_needs_context = 1'b1;
    end else if (command_held && !command_is_queue) begin
      op = OP_COMMAND;
      op_slot = command_cid[8:0];
      op_needs_context = (command_opcode == CMD_INSTALL) || (command_opcode == CMD_ABORT) || (command_opcode == CMD_RELEASE);
    end
  end

  logic op_bank;
  logic [7:0] op_index;
  logic op_hit;
  logic op_credit;
  logic op_fire;

  assign op_bank = op_slot[0];
  assign op_index = op_slot[8:1];
  // the read data of a fill serves the op in the cycle it arrives
  assign op_hit = (cache_valid[op_bank] || fill_pending[op_bank]) && (cache_index[op_bank] == op_index);

  // a recall has one entry of the record queue kept for it
  always_comb begin
    case (op)
      OP_RECALL: op_credit = entry_used <= 7'(ENTRIES - 1);
      OP_PIECE, OP_STOP, OP_COMMAND: op_credit = entry_used <= 7'(ENTRIES - 2);
      default: op_credit = 1'b1;
    endcase
  end

  assign op_fire = (op != OP_NONE) && op_credit && (!op_needs_context || op_hit);

  // ------------------------------------------------------------------
  // stage 5: the op's outcome

  context_t ctx;
  context_t ctx_next;
  logic ctx_update;
  logic [21:0] end_datal;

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

  logic [15:0] ctx_cid;
  logic cid_match;
  logic queue_match;
  logic placing;
  logic [32:0] data_end;
  logic bounds_ok;

  always_comb begin
    ctx = fill_pending[op_bank] ? context_t'(bank_read_data[op_bank]) : cache[op_bank];
    ctx_next = ctx;
    ctx_update = 1'b0;
    end_datal = p_hdr ? cur_hdr_datal[piece_index][21:0] : (p_offset[21:0] + (p_data ? {16'd0, p_count} : 22'd0) - ctx.placed);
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
    data_end = {1'b0, cur_hdr_datao[piece_index]} + {1'b0, cur_hdr_datal[piece_index]};
    bounds_ok = (cur_hdr_datao[piece_index] == {10'd0, ctx.placed}) && (data_end <= {11'd0, ctx.length});

    case (op)
      OP_PIECE: begin
        cid_match = queue_match && (ctx.cid_high == p_cid[15:9]);
        placing = !p_hdr && (ctx.state == CTX_PLACING) && queue_match;

        // header check
        if (p_hdr_ok && p_c2h) begin
          placing = 1'b0;
          if (ctx.state == CTX_FREE || !cid_match) begin
            out_entry = 1'b1;
            out_word = record(REC_DROPPED, 1'b0, cur_qid, p_cid, DROP_NO_CONTEXT, 28'd0);
          end else if (ctx.state == CTX_RECALLED) begin
            if (cur_hdr_flags[piece_index][FLAG_SUCCESS]) begin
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
            out_free = cur_hdr_flags[piece_index][FLAG_SUCCESS];
            ctx_next.state = out_free ? CTX_FREE : CTX_RECALLED;
            ctx_update = 1'b1;
          end
        end else if (p_hdr_ok) begin
          out_entry = 1'b1;
          out_header = 1'b1;
          out_word = record(REC_HEADER, 1'b0, cur_qid, p_cid, cur_hdr_type[piece_index], cur_hdr_plen[piece_index]);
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
          count_digest_error = !cur_end_ok[piece_index];
          out_entry = 1'b1;
          if (cur_end_ok[piece_index]) begin
            out_word = record(REC_PLACED, cur_end_success[piece_index], ctx.qid, ctx_cid, 8'd0, {6'd0, end_datal});
            ctx_next.state = cur_end_success[piece_index] ? CTX_FREE : CTX_ACTIVE;
            ctx_next.placed = ctx.placed + end_datal;
          end else begin
            out_word = record(REC_RETRY, 1'b0, ctx.qid, ctx_cid, RETRY_DATA_DIGEST, 28'd0);
            out_free = cur_end_success[piece_index];
            ctx_next.state = out_free ? CTX_FREE : CTX_RECALLED;
          end
          ctx_update = 1'b1;
        end else if (p_end && !cur_end_ok[piece_index]) begin
          count_digest_error = 1'b1;
        end
      end

      OP_STOP: begin
        out_entry = 1'b1;
        out_word = record(REC_STOPPED, 1'b0, cur_qid, 16'd0, cur_stop_code, 28'd0);
      end

      OP_RECALL: begin
        out_entry = 1'b1;
        out_ack = 1'b1;
        if ((ctx.state == CTX_ACTIVE || ctx.state == CTX_PLACING) && ctx.gen == rcl_request_gen) begin
          out_word = record(REC_RETRY, 1'b0, ctx.qid, ctx_cid, RETRY_WRITE_ERROR, 28'd0);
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
  assign stop_done = op_fire && op == OP_STOP;
  assign command_take = (op_fire && op == OP_COMMAND) || qcmd_load;
  assign rcl_request_take = op_fire && op == OP_RECALL;

  // ------------------------------------------------------------------
  // stage 5: carry bookkeeping, the bytes follow in stage 7

  logic [4:0] lane_first;
  logic [6:0] lane_reach;

  assign lane_first = ctx.address[4:0] + p_offset[4:0];
  assign lane_reach = {2'b00, lane_first} + {1'b0, p_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_pending <= 1'b0;
      carry_open <= 1'b0;
    end else if (op_fire && op == OP_FLUSH) begin
      carry_pending <= 1'b0;
    end else if (op_fire && op == OP_PIECE && out_write) begin
      carry_pending <= lane_reach != 7'd32;
      carry_open <= !cur_last;
    end
  end

  always_ff @(posedge clk) begin
    if (op_fire && op == OP_PIECE && out_write) begin
      carry_slot <= p_slot;
      carry_qid <= cur_qid;
      carry_offset <= p_offset + {26'd0, p_count};
    end
  end

  // ------------------------------------------------------------------
  // context bank port: fill, write-back, idle write-back, clear

  logic [1:0] miss_read;
  logic [1:0] miss_writeback;
  logic [1:0] idle_writeback;
  logic [1:0] prefetch;
  logic [1:0] bank_read;
  logic [1:0][7:0] read_index;
  logic prefetch_want;

  // Read the context of a taken item's first piece at once when its bank's
  // port is free and its cached line is clean, so the piece finds it in the
  // read data, as after a queue switch.
  assign prefetch_want = take_item && next_needs_context && !clearing
    && !((cache_valid[next_slot[0]] || fill_pending[next_slot[0]]) && cache_index[next_slot[0]] == next_slot[8:1]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      miss_read[b] = 1'b0;
      miss_writeback[b] = 1'b0;
      if (op != OP_NONE && op_needs_context && !op_hit && op_bank == 1'(b) && !fill_pending[b]) begin
        if (cache_valid[b] && cache_dirty[b]) begin
          miss_writeback[b] = 1'b1;
        end else begin
          miss_read[b] = 1'b1;
        end
      end
      prefetch[b] = prefetch_want && next_slot[0] == 1'(b) && !miss_read[b] && !miss_writeback[b] && !fill_pending[b]
        && !cache_dirty[b] && !(op != OP_NONE && op_needs_context && op_bank == 1'(b));
      bank_read[b] = miss_read[b] || prefetch[b];
      read_index[b] = miss_read[b] ? op_index : next_slot[8:1];
      idle_writeback[b] = !miss_read[b] && !miss_writeback[b] && !fill_pending[b] && cache_valid[b] && cache_dirty[b] && !clearing;
      bank_enable[b] = clearing || bank_read[b] || miss_writeback[b] || idle_writeback[b];
      bank_write[b] = clearing || miss_writeback[b] || idle_writeback[b];
      bank_address[b] = clearing ? clear_index : (bank_read[b] ? read_index[b] : cache_index[b]);
      bank_write_data[b] = clearing ? '0 : cache[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= '0;
      cache_dirty <= '0;
      fill_pending <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        fill_pending[b] <= bank_read[b];
        if (bank_read[b]) begin
          cache_valid[b] <= 1'b0;
        end else if (fill_pending[b]) begin
          cache_valid[b] <= 1'b1;
        end
        if (op_fire && ctx_update && op_bank == 1'(b)) begin
          cache_dirty[b] <= 1'b1;
        end else if (miss_writeback[b] || idle_writeback[b] || fill_pending[b]) begin
          cache_dirty[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_read[b]) begin
        cache_index[b] <= read_index[b];
      end
      if (op_fire && ctx_update && op_bank == 1'(b)) begin
        cache[b] <= ctx_next;
      end else if (fill_pending[b]) begin
        cache[b] <= bank_read_data[b];
      end
    end
  end

  // ------------------------------------------------------------------
  // stage 6: the op's register

  logic s6_valid;
  logic s6_write;
  logic s6_flush;
  logic s6_merge;
  logic [63:0] s6_base;
  logic [31:0] s6_offset;
  logic [4:0] s6_start;
  logic [5:0] s6_count;
  logic [255:0] s6_data;
  logic [8:0] s6_slot;
  logic [2:0] s6_gen;
  logic [63:0] s6_word;
  logic s6_free;
  logic s6_ack;
  logic s6_carry_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_entry <= 1'b0;
      s6_header <= 1'b0;
    end else if (!freeze) begin
      s6_valid <= op_fire && (out_write || out_entry || op == OP_FLUSH);
      s6_entry <= op_fire && out_entry;
      s6_header <= op_fire && out_entry && out_header;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && op_fire) begin
      s6_write <= out_write;
      s6_flush <= op == OP_FLUSH;
      s6_merge <= p_merges;
      s6_base <= ctx.address;
      s6_offset <= p_offset;
      s6_start <= cur_data_start[piece_index];
      s6_count <= p_count;
      s6_data <= cur_data;
      s6_slot <= op_slot;
      s6_gen <= out_gen;
      s6_word <= out_word;
      s6_free <= out_free;
      s6_ack <= out_ack;
      s6_carry_after <= out_write && (lane_reach != 7'd32);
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

  // The address add runs beside the rotation, whose lanes need only the
  // low five bits of the sum.
  assign s7_valid = s6_valid;
  assign s7_entry = s6_entry;
  assign s7_header = s6_header;
  assign s7_write = s6_write;
  assign s7_flush = s6_flush;
  assign s7_merge = s6_merge;
  assign s7_addr = s6_base + {32'd0, s6_offset};
  // block after the write's block, formed beside the sum instead of after it
  logic [58:0] s7_next_block;
  logic s7_addr_carry;

  assign s7_addr_carry = ({1'b0, s6_base[4:0]} + {1'b0, s6_offset[4:0]}) >= 6'd32;
  assign s7_next_block = s6_base[63:5] + {32'd0, s6_offset[31:5]} + {57'd0, s7_addr_carry, !s7_addr_carry};
  assign s7_start = s6_start;
  assign s7_count = s6_count;
  assign s7_data = s6_data;
  assign s7_slot = s6_slot;
  assign s7_gen = s6_gen;
  assign s7_word = s6_word;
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
    carry_load = 1'b0;
    carry_strb_next = carry_strb;
    carry_data_next = carry_data;
    carry_block_next = carry_block;
    carry_first_next = carry_first;
    if (s7_valid && !freeze) begin
      if (s7_flush) begin
        beat_valid = carry_strb != 32'd0;
        beat_addr = {carry_block, carry_first};
        beat_data = carry_data;
        beat_strb = carry_strb;
        carry_load = 1'b1;
        carry_strb_next = '0;
      end else if (s7_write) begin
        carry_load = 1'b1;
        if (reach >= 7'd32) begin
          beat_valid = 1'b1;
          beat_addr = {s7_addr[63:5], merged_first};
          carry_strb_next = lanes_high;
          carry_data_next = rotated;
          carry_block_next = s7_next_block;
          carry_first_next = 5'd0;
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
  assign rcl_write_slot = s7_flush ? write_slot : s7_slot;
  assign rcl_write_gen = s7_flush ? write_gen : s7_gen;

  // A record of an op that leaves a carry waits for the flush that follows,
  // so that it is numbered behind the PDU's last write.
  logic [63:0] park_word;
  logic [8:0] park_slot;
  logic [2:0] park_gen;
  logic park_free;
  logic park_ack;
  logic entry_now;
  logic entry_park;

  assign entry_now = s7_valid && !freeze && s7_entry && !s7_carry_after;
  assign entry_park = s7_valid && !freeze && s7_entry && s7_carry_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
      park_header <= 1'b0;
    end else if (entry_park) begin
      park_valid <= 1'b1;
      park_header <= s7_header;
    end else if (s7_valid && !freeze && s7_flush) begin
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

  logic park_release;

  assign park_release = park_valid && s7_valid && !freeze && s7_flush;
  assign rcl_entry_valid = entry_now || park_release;
  assign rcl_entry_word = park_release ? park_word : s7_word;
  assign rcl_entry_slot = park_release ? park_slot : s7_slot;
  assign rcl_entry_gen = park_release ? park_gen : s7_gen;
  assign rcl_entry_header = park_release ? park_header : s7_header;
  assign rcl_entry_free = park_release ? park_free : s7_free;
  assign rcl_entry_ack = park_release ? park_ack : s7_ack;
  assign rcl_feed = pb_valid || cur_valid || s6_valid || s7_valid || park_valid;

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
    .blocked(out_blocked),
    .staged(out_staged),
    .staging_high(out_staging_high),
    .drain(out_drain),
    .busy(out_busy),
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
  // An item is taken only when the one before it is sure to finish in the
  // cycle it is taken, so no item ever waits inside this unit.


  always_comb begin
    if (take_item) begin
      todo_next = pb_stop_valid ? '0 : pb_active;
      stop_next = pb_stop_valid;
    end else begin
      todo_next = cur_todo & ~piece_done;
      stop_next = cur_stop && !stop_done;
    end
    next_index = 2'd0;
    next_present = 1'b0;
    next_count = 2'd0;
    for (int k = PIECES - 1; k >= 0; k--) begin
      if (todo_next[k]) begin
        next_index = 2'(k);
        next_present = 1'b1;
      end
    end
    for (int k = 0; k < PIECES; k++) begin
      next_count = next_count + {1'b0, todo_next[k]};
    end
    next_count = next_count + {1'b0, stop_next};
  end

  always_comb begin
    if (take_item) begin
      next_hdr = pb_hdr_valid[next_index];
      next_hdr_ok = next_hdr && (pb_hdr_status[next_index] == 2'd0);
      next_data = pb_data_valid[next_index];
      next_end = pb_end_valid[next_index];
      next_slot = (next_hdr && pb_hdr_type[next_index] == PDU_CAPSULE_RESP) ? pb_hdr_cid[next_index][8:0] : pb_piece_slot[next_index];
      next_needs_context = (next_hdr_ok && (pb_hdr_type[next_index] == PDU_C2H_DATA || pb_hdr_type[next_index] == PDU_CAPSULE_RESP))
        || (!next_hdr && (next_data || next_end));
      next_qid = pb_qid;
      next_offset = pb_data_offset[next_index];
    end else begin
      next_hdr = cur_hdr_valid[next_index];
      next_hdr_ok = next_hdr && (cur_hdr_status[next_index] == 2'd0);
      next_data = cur_data_valid[next_index];
      next_end = cur_end_valid[next_index];
      next_slot = (next_hdr && cur_hdr_type[next_index] == PDU_CAPSULE_RESP) ? cur_hdr_cid[next_index][8:0] : cur_slot[next_index];
      next_needs_context = (next_hdr_ok && (cur_hdr_type[next_index] == PDU_C2H_DATA || cur_hdr_type[next_index] == PDU_CAPSULE_RESP))
        || (!next_hdr && (next_data || next_end));
      next_qid = cur_qid;
      next_offset = cur_data_offset[next_index];
    end
  end

  logic [6:0] cached_reach;

  assign cached_reach = {2'b00, cache[p_slot[0]].address[4:0] + p_offset[4:0]} + {1'b0, p_count};

  always_comb begin
    carry_pending_next = carry_pending;
    carry_slot_next = carry_slot;
    carry_qid_next = carry_qid;
    carry_offset_next = carry_offset;
    carry_open_next = carry_open;
    // The lane reach is taken from the cached line alone, and a piece
    // served from fill read data is taken to leave a carry, so that no
    // context read data reaches the hold.
    if (op_fire && op == OP_FLUSH) begin
      carry_pending_next = 1'b0;
    end else if (op_fire && op == OP_PIECE && p_data) begin
      carry_pending_next = fill_pending[p_slot[0]] || (cached_reach != 7'd32);
      carry_open_next = !cur_last;
      carry_slot_next = p_slot;
      carry_qid_next = cur_qid;
      carry_offset_next = p_offset + {26'd0, p_count};
    end
    next_merges = carry_pending_next && carry_open_next && next_present && !next_hdr && next_data
      && (next_slot == carry_slot_next) && (next_qid == carry_qid_next) && (next_offset == carry_offset_next);
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cache_valid_next[b] = bank_read[b] || fill_pending[b] || cache_valid[b];
      cache_index_next[b] = bank_read[b] ? read_index[b] : cache_index[b];
    end
    next_hit = cache_valid_next[next_slot[0]] && (cache_index_next[next_slot[0]] == next_slot[8:1]);
  end

  always_comb begin
    next_sure = (next_count == 2'd1)
      && (!next_needs_context || next_hit)
      && (!carry_pending_next || next_merges)
      && (entry_used <= 7'(ENTRIES - 3))
      && !out_staged && !(out_blocked && beat_valid);
    hold_next = clearing
      || (command_held && !command_is_queue)
      || rcl_request_valid
      || !rcl_write_room
      || ({1'b0, rcl_header_count} + {2'b00, header_pushes} > 5'(HEADERS - PIECES))
      || !(next_count == 2'd0 || next_sure);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_hold <= 1'b1;
    end else begin
      pb_hold <= hold_next;
    end
  end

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

  assign wake = pb_valid || cur_valid || command_held || qcmd_valid || clearing
    || s6_valid || s7_valid || carry_pending || (carry_strb != 32'd0) || park_valid
    || (fill_pending != 2'b00) || out_busy || rcl_request_valid || rcl_busy || (ev != '0);

endmodule

// Recall unit

module nrx_rcl
  import nrx_pkg::*;
(
  input  logic clk,
  input  logic clk_free,
  input  logic rst_n,
  output logic wake,

  // write responses
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [1:0] m_axi_bresp,

  // completion records
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [63:0] cpl_data,

  // writes and records from placement, in stream order
  input  logic plc_feed,
  input  logic write_valid,
  input  logic [8:0] write_slot,
  input  logic [2:0] write_gen,
  input  logic pair_valid,
  input  logic [8:0] pair_slot,
  input  logic [2:0] pair_gen,
  input  logic entry_valid,
  input  logic [63:0] entry_word,
  input  logic [8:0] entry_slot,
  input  logic [2:0] entry_gen,
  input  logic entry_header,
  input  logic entry_free,
  input  logic entry_ack,
  input  logic entry_parked,
  input  logic second_valid,
  input  logic [63:0] second_word,
  input  logic [8:0] second_slot,
  input  logic [2:0] second_gen,
  input  logic second_free,
  input  logic [PIECES-1:0] header_push,
  input  logic [PIECES-1:0][191:0] header_bytes,
  output logic [5:0] entry_count,
  output logic [3:0] header_count,
  output logic write_room,
  output logic read_room,
  output logic busy,

  // recall request after a write error
  output logic request_valid,
  output logic [8:0] request_slot,
  output logic [2:0] request_gen,
  input  logic request_take,

  output logic [EVENTS-1:0] ev
);

  localparam int ENTRIES = 40;
  localparam int HEADERS = 8;

  // ------------------------------------------------------------------
  // response register on the free-running clock

  logic [1:0] b_count;
  logic [1:0] b_errors;
  logic b_held;
  logic b_error;
  logic b_ready_q;
  logic b_take;
  logic b_in;
  logic [1:0] b_count_next;

  // two entries, so a response can be taken in every cycle
  assign b_in = m_axi_bvalid && m_axi_bready;
  assign b_count_next = b_count + {1'b0, b_in} - {1'b0, b_take};
  assign b_held = b_count != 2'd0;
  assign b_error = b_errors[0];

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      b_count <= '0;
      b_ready_q <= 1'b0;
    end else begin
      b_count <= b_count_next;
      b_ready_q <= b_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk_free) begin
    if (b_take) begin
      b_errors[0] <= b_errors[1];
    end
    if (b_in) begin
      b_errors[(b_count == 2'd1 && !b_take) ? 1 : 0] <= m_axi_bresp != 2'b00;
    end
  end

  assign m_axi_bready = b_ready_q && rst_n;

  // ------------------------------------------------------------------
  // slot and generation of every write not yet answered, as runs of
  // writes of one command
  //
  // Runs from run_free to run_head are answered, and the open_count runs
  // from run_head to run_tail still await responses. A run that had a write error stays until
  // its recall has reached the record queue, so responses are never held
  // for a recall and the records ahead always drain.

  localparam int RUNS = 52;

  logic [RUNS-1:0][8:0] run_slot;
  logic [RUNS-1:0][2:0] run_gen;
  logic [RUNS-1:0][6:0] run_left;
  logic [RUNS-1:0] run_failed;

  function automatic logic [5:0] run_step(input logic [5:0] index);
    run_step = (index == 6'(RUNS - 1)) ? 6'd0 : index + 6'd1;
  endfunction

  logic [5:0] run_free;
  logic [5:0] run_head;
  logic [5:0] run_tail;
  logic [5:0] run_last;
  logic [6:0] run_count;
  logic [6:0] open_count;
  logic run_open;
  logic run_extend;
  logic run_new;
  logic [5:0] pair_run;
  logic [1:0] writes_now;
  logic run_done;
  logic run_retire;
  logic [7:0] write_count;
  logic [8:0] write_seq;
  logic [8:0] answer_seq;
  logic [8:0] answer_slot;
  logic [2:0] answer_gen;
  logic error_now;
  logic recall_acked;
  logic requested;

  assign b_take = b_held;
  assign error_now = b_take && b_error;
  assign answer_slot = run_slot[run_head];
  assign answer_gen = run_gen[run_head];
  assign run_open = open_count != 7'd0;
  assign run_extend = write_valid && run_open && (run_slot[run_last] == write_slot)
    && (run_gen[run_last] == write_gen) && (run_left[run_last] != 7'h7F)
    && !(b_take && run_head == run_last && run_left[run_head] == 7'd1);
  assign run_done = b_take && (run_left[run_head] == 7'd1) && !(run_extend && run_head == run_last);
  // The second write of a pair always opens a run of its own, behind the first.
  assign run_new = write_valid && !run_extend;
  assign pair_run = run_new ? run_step(run_tail) : run_tail;
  assign writes_now = {1'b0, write_valid} + {1'b0, pair_valid};
  assign recall_acked = entry_valid && entry_ack;
  assign run_retire = run_count != open_count && !run_failed[run_free];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_free <= '0;
      run_head <= '0;
      run_tail <= '0;
      run_last <= 6'(RUNS - 1);
      run_count <= '0;
      open_count <= '0;
      run_failed <= '0;
      write_count <= '0;
      write_seq <= '0;
      answer_seq <= '0;
    end else begin
      write_seq <= write_seq + {7'd0, writes_now};
      if (pair_valid) begin
        run_tail <= run_step(pair_run);
        run_last <= pair_run;
      end else if (run_new) begin
        run_tail <= run_step(run_tail);
        run_last <= run_tail;
      end
      if (b_take) begin
        answer_seq <= answer_seq + 9'd1;
      end
      if (run_done) begin
        run_head <= run_step(run_head);
      end
      if (run_retire) begin
        run_free <= run_step(run_free);
      end
      run_count <= run_count + {6'd0, run_new} + {6'd0, pair_valid} - {6'd0, run_retire};
      open_count <= open_count + {6'd0, run_new} + {6'd0, pair_valid} - {6'd0, run_done};
      write_count <= write_count + {6'd0, writes_now} - {7'd0, b_take};
      // an error that comes with the ack of the same run keeps it failed
      if (recall_acked) begin
        run_failed[run_free] <= 1'b0;
      end
      if (error_now) begin
        run_failed[run_head] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_take && !(run_extend && run_head == run_last)) begin
      run_left[run_head] <= run_left[run_head] - 7'd1;
    end
    if (run_extend && !(b_take && run_head == run_last)) begin
      run_left[run_last] <= run_left[run_last] + 7'd1;
    end
    if (run_new) begin
      run_slot[run_tail] <= write_slot;
      run_gen[run_tail] <= write_gen;
      run_left[run_tail] <= 7'd1;
    end
    if (pair_valid) begin
      run_slot[pair_run] <= pair_slot;
      run_gen[pair_run] <= pair_gen;
      run_left[pair_run] <= 7'd1;
    end
  end

  // room for every write that placement may still number before it stops
  assign write_room = (write_count <= 8'd100) && (run_count <= 7'(RUNS - 16));

  // The FIFO read stops earlier than the item input, with room for the
  // writes and runs that the beats already read can open.
  localparam int READ_MARGIN = 0;

  assign read_room = (write_count <= 8'(100 - 2 * READ_MARGIN)) && (run_count <= 7'(RUNS - 16 - READ_MARGIN));

  // ------------------------------------------------------------------
  // recall requests, one failed run at a time in run order

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      requested <= 1'b0;
    end else begin
      if (request_take) begin
        request_valid <= 1'b0;
      end else if (!request_valid && !requested && run_count != 7'd0 && run_failed[run_free]) begin
        request_valid <= 1'b1;
      end
      if (request_take) begin
        requested <= 1'b1;
      end else if (recall_acked) begin
        requested <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!request_valid) begin
      request_slot <= run_slot[run_free];
      request_gen <= run_gen[run_free];
    end
  end

  // ------------------------------------------------------------------
  // record queue

  logic [ENTRIES-1:0][63:0] q_word;
  logic [ENTRIES-1:0][2:0] q_gen;
  logic [ENTRIES-1:0] q_header;
  logic [ENTRIES-1:0] q_free;
  logic [ENTRIES-1:0] q_marked;
  logic [ENTRIES-1:0][8:0] q_tag;
  logic [ENTRIES-1:0] q_valid;
  logic [5:0] q_head;
  logic [5:0] q_tail;
  logic [HEADERS-1:0][191:0] h_bytes;
  logic [2:0] h_head;
  logic [2:0] h_tail;
  logic q_pop;
  logic h_pop;
  logic [1:0] h_pushes;
  logic [PIECES-1:0][2:0] h_offset;

  always_comb begin
    h_pushes = '0;
    for (int k = 0; k < PIECES; k++) begin
      h_offset[k] = {1'b0, h_pushes};
      h_pushes = h_pushes + {1'b0, header_push[k]};
    end
  end

  function automatic logic [5:0] entry_step(input logic [5:0] index);
    entry_step = (index == 6'(ENTRIES - 1)) ? 6'd0 : index + 6'd1;
  endfunction

  function automatic logic markable(input logic [63:0] word);
    markable = (word[2:0] == REC_PLACED) || (word[2:0] == REC_HEADER && word[3]);
  endfunction

  // A record waits for every write numbered before it. The numbers wrap at
  // 512, so the compare holds only while the record still waits, when its
  // distance to answer_seq is bounded by the writes in flight.
  function automatic logic answered(input logic [8:0] tag, input logic [8:0] seq);
    logic [8:0] distance;
    distance = tag - seq;
    answered = (distance == 9'd0) || distance[8];
  endfunction

  logic entry_marked;
  logic second_marked;
  logic [5:0] second_tail;

  // A record that joins after a write error of its command and before the
  // recall has reached the queue is marked.
  logic [RUNS-1:0] entry_failed;
  logic [RUNS-1:0] second_failed;

  always_comb begin
    for (int i = 0; i < RUNS; i++) begin
      entry_failed[i] = run_failed[i] && run_slot[i] == entry_slot && run_gen[i] == entry_gen;
      second_failed[i] = run_failed[i] && run_slot[i] == second_slot && run_gen[i] == second_gen;
    end
  end

  assign entry_marked = markable(entry_word) && ((entry_failed != '0)
    || (error_now && entry_slot == answer_slot && entry_gen == answer_gen));
  assign second_marked = markable(second_word) && ((second_failed != '0)
    || (error_now && second_slot == answer_slot && second_gen == answer_gen));

  // the second record of a cycle joins behind the first
  assign second_tail = entry_step(q_tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= '0;
      q_head <= '0;
      q_tail <= '0;
      h_head <= '0;
      h_tail <= '0;
      entry_count <= '0;
      header_count <= '0;
    end else begin
      if (entry_valid) begin
        q_valid[q_tail] <= 1'b1;
        q_tail <= second_valid ? entry_step(second_tail) : second_tail;
      end
      if (second_valid) begin
        q_valid[second_tail] <= 1'b1;
      end
      if (q_pop) begin
        q_valid[q_head] <= 1'b0;
        q_head <= entry_step(q_head);
      end
      entry_count <= entry_count + {5'd0, entry_valid} + {5'd0, second_valid} - {5'd0, q_pop};
      h_tail <= h_tail + {1'b0, h_pushes};
      if (h_pop) begin
        h_head <= h_head + 3'd1;
      end
      header_count <= header_count + {2'b00, h_pushes} - {3'b000, h_pop};
    end
  end

  // ------------------------------------------------------------------
  // answered records
  //
  // Records from q_head up to q_wait have every earlier write answered and
  // are not compared again, because answer_seq can run more than 256 writes
  // past a record held by cpl_ready. The pointer passes one record a cycle,
  // so a record it has not passed is never far behind answer_seq.
  // q_wait_end tells a full queue with every record passed from one with
  // none passed.

  logic [5:0] q_wait;
  logic q_wait_end;
  logic wait_step;
  logic [5:0] wait_next;
  logic head_known;
  logic [ENTRIES-1:0] q_known;

  assign wait_step = !q_wait_end && q_valid[q_wait] && answered(q_tag[q_wait], answer_seq);
  assign wait_next = wait_step ? entry_step(q_wait) : q_wait;
  assign head_known = q_wait_end || (q_wait != q_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_wait <= '0;
      q_wait_end <= 1'b1;
    end else begin
      q_wait <= wait_next;
      q_wait_end <= !entry_valid && (wait_next == q_tail);
    end
  end

  // passed records, from q_head up to q_wait
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (q_wait >= q_head) begin
        q_known[i] = q_wait_end || (6'(i) >= q_head && 6'(i) < q_wait);
      end else begin
        q_known[i] = q_wait_end || 6'(i) >= q_head || 6'(i) < q_wait;
      end
    end
  end

  always_ff @(posedge clk) begin
    // mark the queued records that wait for the failed write
    for (int i = 0; i < ENTRIES; i++) begin
      if (error_now && q_valid[i] && !q_known[i] && !answered(q_tag[i], answer_seq) && markable(q_word[i])
          && q_word[i][20:12] == answer_slot && q_gen[i] == answer_gen) begin
        q_marked[i] <= 1'b1;
      end
    end
    if (entry_valid) begin
      q_word[q_tail] <= entry_word;
      q_gen[q_tail] <= entry_gen;
      q_header[q_tail] <= entry_header;
      q_free[q_tail] <= entry_free;
      q_marked[q_tail] <= entry_marked;
      q_tag[q_tail] <= entry_tag;
    end
    if (second_valid) begin
      q_word[second_tail] <= second_word;
      q_gen[second_tail] <= second_gen;
      q_header[second_tail] <= 1'b0;
      q_free[second_tail] <= second_free;
      q_marked[second_tail] <= second_marked;
      q_tag[second_tail] <= second_tag;
    end
    // header bytes arrive in piece order, up to one a piece
    for (int k = 0; k < PIECES; k++) begin
      if (header_push[k]) begin
        h_bytes[h_tail + h_offset[k]] <= header_bytes[k];
      end
    end
  end

  // ------------------------------------------------------------------
  // head record in flops
  //
  // A copy of the queue's head entry is kept in flops, so that the record
  // port reads no 32-entry select. It loads the entry behind the head when the
  // head leaves, or the entry that joins an empty queue, and it is marked
  // like the queue.

  logic hd_valid;
  logic [63:0] hd_word;
  logic [8:0] hd_tag;
  logic [2:0] hd_gen;
  logic hd_header;
  logic hd_free;
  logic hd_marked;
  logic [5:0] q_next;
  logic next_from_entry;
  logic [8:0] entry_tag;
  logic [8:0] second_tag;
  logic error_late;
  logic [8:0] error_slot;
  logic [2:0] error_gen;
  logic [8:0] error_seq;


  assign q_next = entry_step(q_head);
  assign next_from_entry = entry_valid && (q_tail == q_next);
  // A parked record's last bytes leave in the first write of the cycle, so
  // it does not wait for the second write of a pair, which belongs to the
  // next PDU.
  assign entry_tag = write_seq + (entry_parked ? {8'd0, write_valid} : {7'd0, writes_now});
  assign second_tag = write_seq + {7'd0, writes_now};
  // The head copy is marked a cycle after the queue, from the error kept in
  // flops, and the head does not leave in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_late <= 1'b0;
    end else begin
      error_late <= error_now;
    end
  end

  always_ff @(posedge clk) begin
    if (error_now) begin
      error_slot <= answer_slot;
      error_gen <= answer_gen;
      error_seq <= answer_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_valid <= 1'b0;
    end else if (q_pop) begin
      hd_valid <= next_from_entry || q_valid[q_next];
    end else if (entry_valid) begin
      hd_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((q_pop && next_from_entry) || (!q_pop && !hd_valid && entry_valid)) begin
      hd_word <= entry_word;
      hd_tag <= entry_tag;
      hd_gen <= entry_gen;
      hd_header <= entry_header;
      hd_free <= entry_free;
      hd_marked <= entry_marked;
    end else if (q_pop) begin
      hd_word <= q_word[q_next];
      hd_tag <= q_tag[q_next];
      hd_gen <= q_gen[q_next];
      hd_header <= q_header[q_next];
      hd_free <= q_free[q_next];
      hd_marked <= q_marked[q_next];
    end else if (error_late && hd_valid && !head_known && !answered(hd_tag, error_seq) && markable(hd_word)
                 && hd_word[20:12] == error_slot && hd_gen == error_gen) begin
      hd_marked <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // words of the head record

  logic head_ready;
  logic [63:0] head_word;
  logic [2:0] head_kind;
  logic head_marked;
  logic head_final;
  logic [5:0] word_valid;
  logic [5:0][63:0] word_data;
  logic [2:0] step;
  logic [2:0] step_now;
  logic step_found;
  logic step_last;
  logic push;
  logic push_skid_free;
  logic [63:0] retry_word;
  logic [63:0] free_word;
  logic [191:0] head_bytes;

  assign head_word = hd_word;
  assign head_kind = head_word[2:0];
  assign head_marked = hd_marked;
  assign head_final = head_word[3];
  assign head_ready = hd_valid && !error_late && (head_known || answered(hd_tag, answer_seq));
  assign head_bytes = h_bytes[h_head];
  assign retry_word = {28'd0, RETRY_WRITE_ERROR, head_word[27:12], head_word[11:4], 1'b0, REC_RETRY};
  assign free_word = {28'd0, 8'd0, head_word[27:12], head_word[11:4], 1'b0, REC_SLOT_FREE};

  // A marked final record becomes RETRY and SLOT_FREE around it, a marked
  // PLACED that is not final posts nothing.
  always_comb begin
    word_valid[0] = head_marked && head_final;
    word_data[0] = retry_word;
    word_valid[1] = (head_kind != 3'd0) && !(head_marked && head_kind == REC_PLACED);
    word_data[1] = head_marked ? {head_word[63:4], 1'b0, head_word[2:0]} : head_word;
    word_valid[2] = hd_header;
    word_data[2] = head_bytes[63:0];
    word_valid[3] = hd_header;
    word_data[3] = head_bytes[127:64];
    word_valid[4] = hd_header;
    word_data[4] = head_bytes[191:128];
    word_valid[5] = hd_free || (head_marked && head_final);
    word_data[5] = free_word;
  end

  always_comb begin
    step_now = 3'd0;
    step_found = 1'b0;
    for (int i = 5; i >= 0; i--) begin
      if (word_valid[i] && 3'(i) >= step) begin
        step_now = 3'(i);
        step_found = 1'b1;
      end
    end
    step_last = 1'b1;
    for (int i = 0; i < 6; i++) begin
      if (word_valid[i] && 3'(i) > step_now) begin
        step_last = 1'b0;
      end
    end
  end

  assign push = head_ready && step_found && push_skid_free;
  assign q_pop = head_ready && (!step_found || (push && step_last));
  assign h_pop = q_pop && hd_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (q_pop) begin
      step <= '0;
    end else if (push) begin
      step <= step_now + 3'd1;
    end
  end

  // ------------------------------------------------------------------
  // completion port register and skid on the free-running clock

  logic cpl_skid_valid;
  logic [63:0] cpl_skid_data;
  logic cpl_valid_q;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      cpl_valid_q <= 1'b0;
      cpl_skid_valid <= 1'b0;
    end else if (!cpl_valid_q || cpl_ready) begin
      cpl_valid_q <= cpl_skid_valid || push;
      cpl_skid_valid <= cpl_skid_valid && push;
    end else if (push) begin
      cpl_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_free) begin
    if (!cpl_valid_q || cpl_ready) begin
      cpl_data <= cpl_skid_valid ? cpl_skid_data : word_data[step_now];
      cpl_skid_data <= word_data[step_now];
    end else if (push) begin
      cpl_skid_data <= word_data[step_now];
    end
  end

  assign cpl_valid = cpl_valid_q && rst_n;
  assign push_skid_free = !cpl_skid_valid;

  // ------------------------------------------------------------------
  // counters and wake

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev <= '0;
    end else begin
      ev <= '0;
      ev[EV_PLACED] <= push && step_now == 3'd1 && head_kind == REC_PLACED;
      ev[EV_RECALLS] <= push && ((step_now == 3'd0) || (step_now == 3'd1 && head_kind == REC_RETRY));
      ev[EV_WRITE_ERRORS] <= error_now;
      ev[EV_RECORDS] <= push && (step_now < 3'd2 || step_now == 3'd5);
    end
  end

  assign busy = write_count != 8'd0;

  assign wake = plc_feed || b_held || (entry_count != 6'd0) || (write_count != 8'd0)
    || request_valid || (run_count != 7'd0) || (ev != '0);

endmodule

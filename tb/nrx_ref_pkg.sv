// Stannite-NRX reference model

`timescale 1ns/1ps

package nrx_ref_pkg;

  typedef byte unsigned bytes_t[$];

  // record kinds
  localparam int KIND_PLACED = 1;
  localparam int KIND_RETRY = 2;
  localparam int KIND_SLOT_FREE = 3;
  localparam int KIND_HEADER = 4;
  localparam int KIND_STOPPED = 5;
  localparam int KIND_CMD_ERROR = 6;
  localparam int KIND_DROPPED = 7;

  // command opcodes
  localparam int OP_INSTALL = 1;
  localparam int OP_ABORT = 2;
  localparam int OP_OPEN = 3;
  localparam int OP_CLOSE = 4;
  localparam int OP_RELEASE = 5;

  // slot and queue states
  localparam int SLOT_FREE = 0;
  localparam int SLOT_ACTIVE = 1;
  localparam int SLOT_RECALLED = 2;
  localparam int QUEUE_CLOSED = 0;
  localparam int QUEUE_OPEN = 1;
  localparam int QUEUE_STOPPED = 2;
  localparam int QUEUE_UNKNOWN = 3;

  localparam longint MAX_LENGTH = 4194303;

  // Every installed buffer gets its own 8 MB window of host memory, so a written address names its command.
  localparam longint HOST_BASE = 64'h0000_0040_0000_0000;
  localparam int WINDOW_SHIFT = 23;

  // damage applied by the PDU builders
  localparam int DAMAGE_NONE = 0;
  localparam int DAMAGE_HDGST = 1;
  localparam int DAMAGE_DDGST = 2;
  localparam int DAMAGE_PDO = 3;
  localparam int DAMAGE_DDGSTF = 4;
  localparam int DAMAGE_PLEN = 5;
  localparam int DAMAGE_HDGSTF = 6;
  localparam int DAMAGE_HLEN = 7;

  int errors = 0;

  // time in picoseconds, kept by the testbench clocks
  longint sim_ps = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("[%0.3f ns] MISMATCH %s", sim_ps / 1000.0, text);
  endfunction

  function automatic longint now_ps();
    return sim_ps;
  endfunction

  // random numbers, independent of the simulator's own generator
  class nrx_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low)
        return low;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // CRC32C, reflected
  function automatic bit [31:0] crc32c_step(bit [31:0] crc, byte unsigned value);
    crc ^= {24'h0, value};
    for (int k = 0; k < 8; k++)
      crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc32c(ref bytes_t data, input int from, input int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++)
      crc = crc32c_step(crc, data[from + i]);
    return ~crc;
  endfunction

  function automatic void put_le(ref bytes_t data, input int offset, input int count, input longint value);
    for (int i = 0; i < count; i++)
      data[offset + i] = byte'(value >> (8 * i));
  endfunction

  function automatic longint get_le(ref bytes_t data, input int offset, input int count);
    longint value;
    value = 0;
    for (int i = 0; i < count; i++)
      value |= longint'(data[offset + i]) << (8 * i);
    return value;
  endfunction

  function automatic void append(ref bytes_t data, ref bytes_t more);
    foreach (more[i])
      data.push_back(more[i]);
  endfunction

  // C2HData PDU
  function automatic bytes_t c2h_pdu(nrx_rng rng, bit [15:0] cid, longint datao, int datal, bit last_pdu,
                                     bit success, bit hd, bit dd, int damage = DAMAGE_NONE);
    bytes_t pdu;
    int hlen;
    int pdo;
    longint plen;
    bit [31:0] crc;
    hlen = (damage == DAMAGE_HLEN) ? 20 : 24;
    pdo = hlen + (hd ? 4 : 0);
    plen = pdo + datal + (dd ? 4 : 0);
    for (int i = 0; i < pdo; i++)
      pdu.push_back(8'h00);
    pdu[0] = 8'h07;
    pdu[1] = {4'h0, success, last_pdu, dd, hd};
    pdu[2] = 8'(hlen);
    pdu[3] = 8'(pdo);

    // break one field, leaving the digests right
    if (damage == DAMAGE_PDO)
      pdu[3] = 8'(pdo + 4);
    if (damage == DAMAGE_DDGSTF)
      pdu[1][1] = !dd;
    if (damage == DAMAGE_HDGSTF)
      pdu[1][0] = !hd;
    if (damage == DAMAGE_PLEN)
      plen = plen + 4;
    put_le(pdu, 4, 4, plen);
    put_le(pdu, 8, 2, cid);
    put_le(pdu, 12, 4, datao);
    put_le(pdu, 16, 4, datal);
    if (hd) begin
      crc = crc32c(pdu, 0, hlen);
      put_le(pdu, hlen, 4, crc);
      if (damage == DAMAGE_HDGST) begin
        int at;
        int bit_number;
        at = hlen + rng.range(0, 3);
        bit_number = rng.range(0, 7);
        pdu[at] ^= 8'(1 << bit_number);
      end
    end
    for (int i = 0; i < datal; i++)
      pdu.push_back(rng.next() & 8'hFF);
    if (dd) begin
      crc = crc32c(pdu, pdo, datal);
      for (int i = 0; i < 4; i++)
        pdu.push_back(crc[8 * i +: 8]);
      if (damage == DAMAGE_DDGST) begin
        int at;
        int bit_number;
        at = pdo + datal + rng.range(0, 3);
        bit_number = rng.range(0, 7);
        pdu[at] ^= 8'(1 << bit_number);
      end
    end
    return pdu;
  endfunction

  // CapsuleResp PDU, CQE with the command identifier at header bytes 20 to 21
  function automatic bytes_t capsule_pdu(nrx_rng rng, bit [15:0] cid, bit hd, int damage = DAMAGE_NONE);
    bytes_t pdu;
    bit [31:0] crc;
    for (int i = 0; i < 24; i++)
      pdu.push_back(i < 8 ? 8'h00 : (rng.next() & 8'hFF));
    pdu[0] = 8'h05;
    pdu[1] = {7'h0, hd};
    pdu[2] = 8'd24;
    pdu[3] = 8'd0;
    put_le(pdu, 4, 4, 24 + (hd ? 4 : 0));
    put_le(pdu, 20, 2, cid);
    if (hd) begin
      crc = crc32c(pdu, 0, 24);
      for (int i = 0; i < 4; i++)
        pdu.push_back(crc[8 * i +: 8]);
      if (damage == DAMAGE_HDGST)
        pdu[24] ^= 8'h01;
    end
    return pdu;
  endfunction

  // any other PDU type, with optional data that the engine drops
  function automatic bytes_t other_pdu(nrx_rng rng, byte unsigned kind, int hlen, int datalen, bit hd,
                                       int damage = DAMAGE_NONE);
    bytes_t pdu;
    bit [31:0] crc;
    for (int i = 0; i < hlen; i++)
      pdu.push_back(i < 8 ? 8'h00 : (rng.next() & 8'hFF));
    pdu[0] = kind;
    pdu[1] = {7'h0, hd};
    pdu[2] = 8'(hlen);
    pdu[3] = (datalen > 0) ? 8'(hlen + (hd ? 4 : 0)) : 8'h00;
    put_le(pdu, 4, 4, hlen + (hd ? 4 : 0) + datalen - ((damage == DAMAGE_PLEN) ? hlen : 0));
    if (hd) begin
      crc = crc32c(pdu, 0, hlen);
      for (int i = 0; i < 4; i++)
        pdu.push_back(crc[8 * i +: 8]);
      if (damage == DAMAGE_HDGST)
        pdu[hlen] ^= 8'h80;
    end
    for (int i = 0; i < datalen; i++)
      pdu.push_back(rng.next() & 8'hFF);
    return pdu;
  endfunction

  function automatic bit [63:0] record_word(int kind, bit final_flag, int qid, bit [15:0] cid, bit [7:0] reason,
                                            bit [27:0] upper);
    return {upper, reason, cid, 8'(qid), final_flag, 3'(kind)};
  endfunction

  function automatic string record_text(bit [63:0] word);
    return $sformatf("kind %0d final %0d queue %0d cid 0x%04h reason %0d upper 0x%07h", word[2:0], word[3],
                     word[11:4], word[27:12], word[35:28], word[63:36]);
  endfunction

  // host buffer of one installed command
  class nrx_region;
    int index;
    longint base;
    longint length;
    int qid;
    bit [15:0] cid;
    byte unsigned data[];
    bit allowed[];
    int writer[];
    int beat[];
    int writes_out;

    function new(int index_, longint base_, longint length_, int qid_, bit [15:0] cid_);
      index = index_;
      base = base_;
      length = length_;
      qid = qid_;
      cid = cid_;
      writes_out = 0;
    endfunction

    function void grow(longint size);
      int old;
      old = data.size();
      if (size <= old)
        return;
      data = new[size](data);
      allowed = new[size](allowed);
      writer = new[size](writer);
      beat = new[size](beat);
      for (longint i = old; i < size; i++) begin
        allowed[i] = 0;
        writer[i] = -1;
        beat[i] = -1;
      end
    endfunction
  endclass

  class nrx_record;
    bit [63:0] words[4];
    int count;
    bit optional;
    int group;
    nrx_region region;
    longint datao;
    longint datal;
    bit check_bytes;
    int frees_slot;
    bit from_command;
    bit late;
    longint posted_ps;
    longint first_ps;

    function new(bit [63:0] word);
      words[0] = word;
      words[1] = 0;
      words[2] = 0;
      words[3] = 0;
      count = 1;
      optional = 0;
      group = 0;
      region = null;
      datao = 0;
      datal = 0;
      check_bytes = 0;
      frees_slot = -1;
      from_command = 0;
      late = 0;
      posted_ps = 0;
      first_ps = -1;
    endfunction
  endclass

  class nrx_pdu;
    nrx_region region;
    int slot;
    longint datao;
    longint datal;
    bit success;
    bit write_error;
    nrx_record record;

    function new();
      region = null;
      slot = 0;
      datao = 0;
      datal = 0;
      success = 0;
      write_error = 0;
      record = null;
    endfunction
  endclass

  class nrx_slot;
    int state;
    int qid;
    bit [15:0] cid;
    nrx_region region;
    longint placed;

    function new();
      state = SLOT_FREE;
      qid = 0;
      cid = 0;
      region = null;
      placed = 0;
    endfunction
  endclass

  // per-queue parse state
  class nrx_queue;
    int state;
    bit hd;
    bit dd;
    bit in_segment;
    bit [127:0] deferred[$];
    bytes_t header;
    longint pos;
    int header_total;
    int hlen;
    int kind;
    byte unsigned flags;
    longint plen;
    bit in_body;
    bit placing;
    nrx_pdu pdu;
    longint datal;
    bit [31:0] crc;
    bytes_t digest;
    longint start_ps;
    longint command_due_ps;
    int command_segment;
    int prior_state;
    bit prior_hd;
    bit prior_dd;

    function new();
      state = QUEUE_CLOSED;
      hd = 0;
      dd = 0;
      in_segment = 0;
      command_due_ps = -1;
      restart();
    endfunction

    function void restart();
      header = {};
      pos = 0;
      header_total = 8;
      hlen = 0;
      kind = 0;
      flags = 0;
      plen = 0;
      in_body = 0;
      placing = 0;
      pdu = null;
      datal = 0;
      crc = 32'hFFFF_FFFF;
      digest = {};
    endfunction
  endclass

  // counter events, in register order
  localparam int EV_BEATS = 0;
  localparam int EV_PDUS = 1;
  localparam int EV_HDGST_ERRORS = 2;
  localparam int EV_BEATS_DROPPED = 3;
  localparam int EV_DDGST_ERRORS = 4;
  localparam int EV_PLACED = 5;
  localparam int EV_RECALLS = 6;
  localparam int EV_WRITE_ERRORS = 7;
  localparam int EV_COMMANDS = 8;
  localparam int EV_COMMAND_ERRORS = 9;
  localparam int EV_RECORDS = 10;
  localparam int EV_WRITES = 11;

  class nrx_model;
    nrx_queue queues[256];
    nrx_slot slots[512];
    nrx_record expected[$];
    nrx_region regions[int];
    nrx_region region_list[$];
    int freed_slots[$];
    int group_count;
    int beats;
    int records_seen;
    int records_passed;
    int placed_seen;
    bit [31:0] counters[12];

    // free order of commands against the stream and the stream reset
    longint command_window_ps;
    longint cycle_ps;
    bit in_command;
    longint pdu_first_ps;
    longint recent_beats[$];
    int segment_serial;
    bit segment_running;

    // writes by AW order
    nrx_region write_region[$];
    nrx_pdu write_pdu[$];
    bit write_done[$];
    longint write_time[$];

    function new();
      for (int q = 0; q < 256; q++)
        queues[q] = new();
      for (int s = 0; s < 512; s++)
        slots[s] = new();
      group_count = 0;
      beats = 0;
      records_seen = 0;
      records_passed = 0;
      placed_seen = 0;
      foreach (counters[i])
        counters[i] = 0;
      command_window_ps = 64000;
      cycle_ps = 1000;
      in_command = 0;
      pdu_first_ps = -1;
      segment_serial = 0;
      segment_running = 0;
    endfunction

    // expected records
    function nrx_record post(bit [63:0] word);
      nrx_record record;
      record = new(word);
      record.from_command = in_command;
      record.posted_ps = now_ps();
      record.first_ps = in_command ? -1 : pdu_first_ps;
      expected.push_back(record);
      return record;
    endfunction

    // Whether a record may leave ahead of one expected before it. A command's record may pass the record of
    // every PDU still inside the block at its acceptance, and a PDU whose first byte came within the window
    // after a command may pass that command's record.
    function bit may_pass(nrx_record later, nrx_record earlier, int group);
      if (group != 0 && earlier.group == group)
        return 1;
      if (earlier.late)
        return 1;
      if (later.from_command && !earlier.from_command && earlier.group == 0)
        return 1;
      if (!later.from_command && later.group == 0 && earlier.from_command && later.first_ps >= 0 &&
          later.first_ps <= earlier.posted_ps + command_window_ps)
        return 1;
      return 0;
    endfunction

    function int pending();
      int count;
      count = 0;
      foreach (expected[i])
        if (!expected[i].optional)
          count++;
      return count;
    endfunction

    function void post_retry(int slot, int reason, bit final_pdu);
      nrx_slot s;
      nrx_record record;
      s = slots[slot];
      counters[EV_RECALLS]++;
      record = post(record_word(KIND_RETRY, 0, s.qid, s.cid, 8'(reason), 0));
      record.region = s.region;
      s.state = SLOT_RECALLED;
      if (final_pdu)
        post_slot_free(slot);
    endfunction

    function void post_slot_free(int slot);
      nrx_slot s;
      nrx_record record;
      s = slots[slot];
      record = post(record_word(KIND_SLOT_FREE, 0, s.qid, s.cid, 0, 0));
      record.region = s.region;
      record.frees_slot = slot;
      s.state = SLOT_FREE;
    endfunction

    function void post_cmd_error(bit [127:0] command, int reason);
      counters[EV_COMMAND_ERRORS]++;
      void'(post(record_word(KIND_CMD_ERROR, 0, command[11:4], command[27:12], 8'(reason), 28'(command[3:0]))));
    endfunction

    // commands in acceptance order
    function void command(bit [127:0] data);
      int op;
      int qid;
      bit [15:0] cid;
      int slot;
      nrx_slot s;
      op = data[3:0];
      qid = data[11:4];
      cid = data[27:12];
      slot = cid[8:0];
      s = slots[slot];
      counters[EV_COMMANDS]++;
      in_command = 1;
      case (op)
        OP_INSTALL: begin
          if (longint'(data[63:32]) > MAX_LENGTH)
            post_cmd_error(data, 4);
          else if (s.state != SLOT_FREE)
            post_cmd_error(data, 2);
          else begin
            longint address;
            longint length;
            int index;
            address = data[127:64];
            index = int'((address - HOST_BASE) >> WINDOW_SHIFT);
            s.state = SLOT_ACTIVE;
            s.qid = qid;
            s.cid = cid;
            s.placed = 0;
            length = data[63:32];
            s.region = new(index, address, length, qid, cid);
            regions[index] = s.region;
            region_list.push_back(s.region);
          end
        end
        OP_ABORT: begin
          if (s.state == SLOT_ACTIVE && s.qid == qid && s.cid == cid)
            post_retry(slot, 4, 0);
          else
            post_cmd_error(data, 3);
        end
        OP_RELEASE: begin
          if (s.state == SLOT_RECALLED && s.qid == qid && s.cid == cid)
            post_slot_free(slot);
          else
            post_cmd_error(data, 3);
        end
        OP_OPEN, OP_CLOSE: begin
          if (queues[qid].in_segment)
            queues[qid].deferred.push_back(data);
          else
            queue_command(data);
        end
        default:
          post_cmd_error(data, 1);
      endcase
      in_command = 0;
    endfunction

    function void queue_command(bit [127:0] data);
      nrx_queue q;
      q = queues[data[11:4]];

      // Keep the state from before the commands that a stream reset may still overtake. The engine applies a
      // command within about 16 cycles, or later behind beats it has yet to work through, so the model allows
      // 4 more cycles for each beat taken in the 256 cycles before.
      if (now_ps() > q.command_due_ps) begin
        q.prior_state = q.state;
        q.prior_hd = q.hd;
        q.prior_dd = q.dd;
      end
      q.command_due_ps = now_ps() + 16 * cycle_ps;
      foreach (recent_beats[i])
        if (now_ps() - recent_beats[i] <= 256 * cycle_ps)
          q.command_due_ps += 4 * cycle_ps;
      q.command_segment = segment_running ? segment_serial : -1;
      q.restart();
      q.state = (data[3:0] == OP_OPEN) ? QUEUE_OPEN : QUEUE_CLOSED;
      q.hd = data[28];
      q.dd = data[29];
    endfunction

    // stream beats in acceptance order
    function void beat(int qid, bit first, bit last, logic [255:0] data, bit [31:0] keep);
      nrx_queue q;
      q = queues[qid];
      counters[EV_BEATS]++;
      recent_beats.push_back(now_ps());
      if (recent_beats.size() > 64)
        void'(recent_beats.pop_front());
      if (first) begin
        q.in_segment = 1;
        segment_serial++;
        segment_running = 1;
      end
      if (q.state == QUEUE_UNKNOWN)
        fail($sformatf("beat of queue %0d, whose state after the stream reset is not known", qid));
      if (q.state != QUEUE_OPEN)
        counters[EV_BEATS_DROPPED]++;
      else
        for (int i = 0; i < 32; i++)
          if (keep[i] && q.state == QUEUE_OPEN)
            parse(q, qid, data[8 * i +: 8]);
      if (last) begin
        q.in_segment = 0;
        segment_running = 0;
        while (q.deferred.size() > 0)
          queue_command(q.deferred.pop_front());
      end
      pdu_first_ps = -1;
      beats++;
    endfunction

    function void parse(nrx_queue q, int qid, byte unsigned value);
      if (!q.in_body && q.pos == 0)
        q.start_ps = now_ps();
      pdu_first_ps = q.start_ps;
      if (!q.in_body) begin
        q.header.push_back(value);
        q.pos++;
        if (q.pos == 8) begin
          q.kind = q.header[0];
          q.flags = q.header[1];
          q.hlen = q.header[2];
          q.plen = get_le(q.header, 4, 4);
          // a header is judged on at most 24 bytes, however large its HLEN (interface, section PDUs)
          q.header_total = (q.hlen < 8 ? 8 : (q.hlen > 24 ? 24 : q.hlen)) + (q.hd ? 4 : 0);
        end
        if (q.pos >= 8 && q.pos == q.header_total)
          header_done(q, qid);
      end
      else
        body(q, qid, value);
    endfunction

    function bit field_error(nrx_queue q);
      longint pdo;
      longint datal;
      if (q.kind == 5 || q.kind == 7) begin
        if (q.hlen != 24)
          return 1;
      end
      else if (q.hlen < 8 || q.hlen > 24)
        return 1;
      if (q.flags[0] != q.hd)
        return 1;
      if (q.kind == 7) begin
        pdo = q.header[3];
        datal = get_le(q.header, 16, 4);
        if (pdo != q.hlen + (q.hd ? 4 : 0))
          return 1;
        if (q.flags[1] != q.dd)
          return 1;
        if (q.plen != pdo + datal + (q.dd ? 4 : 0))
          return 1;
      end
      else if (q.plen < q.hlen + (q.hd ? 4 : 0))
        return 1;
      return 0;
    endfunction

    function void stop(nrx_queue q, int qid, int reason);
      q.state = QUEUE_STOPPED;
      q.restart();
      void'(post(record_word(KIND_STOPPED, 0, qid, 0, 8'(reason), 0)));
    endfunction

    function void header_done(nrx_queue q, int qid);
      counters[EV_PDUS]++;
      if (q.hd) begin
        bit [31:0] crc;
        int length;
        length = q.header_total - 4;
        crc = crc32c(q.header, 0, length);
        if (crc != 32'(get_le(q.header, length, 4))) begin
          counters[EV_HDGST_ERRORS]++;
          stop(q, qid, 1);
          return;
        end
      end
      if (field_error(q)) begin
        stop(q, qid, 2);
        return;
      end
      q.in_body = 1;
      if (q.kind == 7)
        c2h_header(q, qid);
      else
        relay_header(q, qid);
      if (q.pos == q.plen)
        pdu_end(q, qid);
    endfunction

    function void relay_header(nrx_queue q, int qid);
      bit [15:0] cid;
      bit final_flag;
      nrx_record record;
      int slot;
      final_flag = 0;
      slot = -1;
      if (q.kind == 5) begin
        nrx_slot s;
        cid = 16'(get_le(q.header, 20, 2));
        s = slots[cid[8:0]];
        if (s.state == SLOT_ACTIVE && s.qid == qid && s.cid == cid) begin
          final_flag = 1;
          slot = cid[8:0];
          s.state = SLOT_FREE;
        end
      end
      else
        cid = 16'(get_le(q.header, 8, 2));
      record = post(record_word(KIND_HEADER, final_flag, qid, cid, 8'(q.kind), q.plen[27:0]));
      record.count = 4;
      for (int i = 8; i < 32; i++)
        if (i < q.hlen)
          record.words[1 + (i - 8) / 8][8 * (i % 8) +: 8] = q.header[i];
      if (slot >= 0) begin
        record.frees_slot = slot;
        record.region = slots[slot].region;
      end

      // a CapsuleResp for a recalled command also ends it
      if (q.kind == 5 && slot < 0) begin
        nrx_slot s;
        s = slots[cid[8:0]];
        if (s.state == SLOT_RECALLED && s.qid == qid && s.cid == cid)
          post_slot_free(cid[8:0]);
      end
    endfunction

    function void c2h_header(nrx_queue q, int qid);
      bit [15:0] cid;
      longint datao;
      int slot;
      bit success;
      nrx_slot s;
      cid = 16'(get_le(q.header, 8, 2));
      datao = get_le(q.header, 12, 4);
      q.datal = get_le(q.header, 16, 4);
      success = q.flags[3];
      slot = cid[8:0];
      s = slots[slot];
      q.crc = 32'hFFFF_FFFF;
      q.digest = {};
      q.placing = 0;
      q.pdu = null;
      if (s.state == SLOT_FREE || s.qid != qid || s.cid != cid)
        void'(post(record_word(KIND_DROPPED, 0, qid, cid, 8'd1, 0)));
      else if (s.state == SLOT_RECALLED) begin
        if (success)
          post_slot_free(slot);
      end
      else if (datao != s.placed || datao + q.datal > s.region.length)
        post_retry(slot, 3, success);
      else begin
        nrx_pdu pdu;
        pdu = new();
        pdu.region = s.region;
        pdu.slot = slot;
        pdu.datao = datao;
        pdu.datal = q.datal;
        pdu.success = success;
        s.placed = datao + q.datal;
        s.region.grow(datao + q.datal);
        q.pdu = pdu;
        q.placing = 1;
      end
    endfunction

    function void body(nrx_queue q, int qid, byte unsigned value);
      longint n;
      n = q.pos - q.header_total;
      if (q.kind == 7) begin
        if (n < q.datal) begin
          if (q.placing) begin
            longint offset;
            offset = q.pdu.datao + n;
            q.pdu.region.data[offset] = value;
            q.pdu.region.allowed[offset] = 1;
            q.pdu.region.beat[offset] = beats;
          end
          q.crc = crc32c_step(q.crc, value);
        end
        else if (q.dd && n < q.datal + 4)
          q.digest.push_back(value);
      end
      q.pos++;
      if (q.pos == q.plen)
        pdu_end(q, qid);
    endfunction

    function void pdu_end(nrx_queue q, int qid);
      if (q.kind == 7 && q.placing) begin
        nrx_pdu pdu;
        nrx_slot s;
        pdu = q.pdu;
        s = slots[pdu.slot];
        if (s.state != SLOT_ACTIVE || s.region != pdu.region) begin
          // recalled while this PDU was open
        end
        else if (pdu.write_error)
          post_retry(pdu.slot, 2, pdu.success);
        else if (q.dd && ~q.crc != 32'(get_le(q.digest, 0, 4))) begin
          counters[EV_DDGST_ERRORS]++;
          post_retry(pdu.slot, 1, pdu.success);
        end
        else begin
          nrx_record record;
          counters[EV_PLACED]++;
          record = post(record_word(KIND_PLACED, pdu.success, qid, s.cid, 0, pdu.datal[27:0]));
          record.region = pdu.region;
          record.datao = pdu.datao;
          record.datal = pdu.datal;
          record.check_bytes = 1;
          pdu.record = record;
          if (pdu.success) begin
            record.frees_slot = pdu.slot;
            s.state = SLOT_FREE;
          end
        end
      end
      else if (q.kind == 7 && q.dd && q.datal > 0 && ~q.crc != 32'(get_le(q.digest, 0, 4)))
        counters[EV_DDGST_ERRORS]++;
      q.restart();
    endfunction

    // resets
    function void reset_core();
      for (int i = 0; i < 256; i++) begin
        queues[i].state = QUEUE_CLOSED;
        queues[i].in_segment = 0;
        queues[i].deferred = {};
        queues[i].command_due_ps = -1;
        queues[i].restart();
        segment_running = 0;
        recent_beats = {};
      end
      for (int s = 0; s < 512; s++)
        slots[s].state = SLOT_FREE;
      foreach (region_list[n]) begin
        nrx_region region;
        region = region_list[n];
        foreach (region.allowed[i])
          region.allowed[i] = 0;
      end
      expected = {};
      freed_slots = {};
      foreach (counters[i])
        counters[i] = 0;
    endfunction

    // Bytes still in the FIFO are lost, so every record of a PDU not yet seen may or may not come.
    function void reset_mac();
      group_count++;
      foreach (expected[i])
        expected[i].optional = 1;
      for (int i = 0; i < 256; i++) begin
        nrx_queue q;
        bit stopped_first;
        bit stopped_after;
        q = queues[i];
        q.in_segment = 0;

        // a command still waiting for the end of a segment comes after the reset
        if (q.deferred.size() > 0) begin
          if (q.state == QUEUE_OPEN) begin
            q.state = QUEUE_STOPPED;
            post_swept(i, 0);
          end
          while (q.deferred.size() > 0)
            queue_command(q.deferred.pop_front());
          continue;
        end

        // A command that the engine may not have applied yet falls on either side of the reset: one taken just
        // before, one taken behind recent beats, and one taken while a segment that the reset cuts was open.
        if (now_ps() <= q.command_due_ps || segment_running && q.command_segment == segment_serial) begin
          stopped_first = q.state == QUEUE_OPEN;
          stopped_after = q.prior_state == QUEUE_OPEN;
          if (stopped_first || stopped_after)
            post_swept(i, !(stopped_first && stopped_after));
          q.restart();
          if (q.state == QUEUE_OPEN)
            q.state = QUEUE_UNKNOWN;
          continue;
        end
        if (q.state == QUEUE_OPEN) begin
          q.state = QUEUE_STOPPED;
          q.restart();
          post_swept(i, 0);
        end
      end
      segment_running = 0;
      recent_beats = {};
    endfunction

    function void post_swept(int qid, bit optional);
      nrx_record record;
      record = post(record_word(KIND_STOPPED, 0, qid, 0, 8'd3, 0));
      record.group = group_count;
      record.optional = optional;
    endfunction

    // writes in AW and W order
    function void write_address(int index, longint address);
      longint window;
      nrx_region region;
      window = (address - HOST_BASE) >>> WINDOW_SHIFT;
      region = null;
      if (address >= HOST_BASE && regions.exists(int'(window)))
        region = regions[int'(window)];
      write_region.push_back(region);
      write_pdu.push_back(null);
      write_done.push_back(0);
      write_time.push_back(0);
      counters[EV_WRITES]++;
      if (region == null)
        fail($sformatf("write %0d to 0x%016h is outside every installed buffer", index, address));
      else
        region.writes_out++;
    endfunction

    function void write_data(int index, longint address, logic [255:0] data, bit [31:0] strobe);
      int lowest;
      nrx_region region;
      region = write_region[index];
      lowest = -1;
      for (int i = 31; i >= 0; i--)
        if (strobe[i])
          lowest = i;
      if (lowest < 0) begin
        fail($sformatf("write %0d to 0x%016h has no strobe", index, address));
        return;
      end
      if (address[4:0] != 5'(lowest))
        fail($sformatf("write %0d: AWADDR 0x%016h but lowest strobe lane %0d", index, address, lowest));
      if (region == null)
        return;
      for (int i = 0; i < 32; i++)
        if (strobe[i]) begin
          longint byte_address;
          longint offset;
          byte_address = {address[63:5], 5'(i)};
          offset = byte_address - region.base;
          if (offset < 0 || offset >= region.allowed.size() || !region.allowed[offset])
            fail($sformatf("write %0d: byte at 0x%016h (offset %0d of cid 0x%04h) belongs to no placed PDU",
                           index, byte_address, offset, region.cid));
          else if (region.writer[offset] >= 0)
            fail($sformatf("write %0d: byte at offset %0d of cid 0x%04h was written before by write %0d",
                           index, offset, region.cid, region.writer[offset]));
          else if (data[8 * i +: 8] !== region.data[offset])
            fail($sformatf("write %0d: byte at offset %0d of cid 0x%04h is 0x%02h, expected 0x%02h",
                           index, offset, region.cid, data[8 * i +: 8], region.data[offset]));
          else
            region.writer[offset] = index;
        end
    endfunction

    // B responses in AW order
    function void response(int index, int resp);
      nrx_region region;
      region = write_region[index];
      write_done[index] = 1;
      write_time[index] = now_ps();
      if (region != null)
        region.writes_out--;
      if (resp != 0) begin
        counters[EV_WRITE_ERRORS]++;
        if (region != null)
          write_error(index, region);
      end
    endfunction

    // A failed write recalls its command with reason 2. No PDU with a byte in that write gets its PLACED, and
    // neither does any later PDU of the command, so a merged write costs both PDUs their records.
    function void write_error(int index, nrx_region region);
      longint offset;
      int found;
      int final_at;
      nrx_slot s;
      nrx_record record;
      nrx_record free_record;
      bit [63:0] word;
      offset = -1;
      for (int i = 0; i < region.writer.size(); i++)
        if (region.writer[i] == index) begin
          offset = i;
          break;
        end
      if (offset < 0)
        return;
      found = -1;
      for (int i = 0; i < expected.size(); i++)
        if (expected[i].check_bytes && expected[i].region == region && offset >= expected[i].datao &&
            offset < expected[i].datao + expected[i].datal) begin
          found = i;
          break;
        end

      // PDU still open in the stream
      if (found < 0) begin
        for (int q = 0; q < 256; q++)
          if (queues[q].placing && queues[q].pdu.region == region)
            queues[q].pdu.write_error = 1;
        return;
      end
      counters[EV_RECALLS]++;

      // the record that ends the command, PLACED or the HEADER of its CapsuleResp
      final_at = -1;
      for (int i = found; i < expected.size(); i++)
        if (expected[i].region == region && expected[i].frees_slot >= 0 &&
            (expected[i].check_bytes || expected[i].words[0][2:0] == KIND_HEADER))
          final_at = i;

      // drop the PLACED records, last first, keeping the one that stands for the RETRY
      for (int i = expected.size() - 1; i >= found; i--)
        if (expected[i].check_bytes && expected[i].region == region) begin
          counters[EV_PLACED]--;
          if (i == found && final_at < 0 || i == final_at)
            continue;
          expected.delete(i);
          if (final_at > i)
            final_at--;
        end

      // no final record: the RETRY comes once the recall reaches the record queue, so later records may pass it
      word = record_word(KIND_RETRY, 0, region.qid, region.cid, 8'd2, 0);
      if (final_at < 0) begin
        record = expected[found];
        record.words[0] = word;
        record.check_bytes = 0;
        record.frees_slot = -1;
        record.late = 1;
        s = slots[region.cid[8:0]];
        if (s.state == SLOT_ACTIVE && s.region == region)
          s.state = SLOT_RECALLED;
        return;
      end

      // A final record becomes RETRY and SLOT_FREE, with a HEADER left between them. A function call as a
      // constructor argument reads as zero in Verilator, so the words go through a variable.
      record = expected[final_at];
      if (record.check_bytes) begin
        record.words[0] = word;
        record.check_bytes = 0;
      end
      else begin
        free_record = new(word);
        free_record.region = region;
        free_record.first_ps = record.first_ps;
        expected.insert(final_at, free_record);
        final_at++;
        record.words[0][3] = 0;
      end
      record.frees_slot = -1;
      word = record_word(KIND_SLOT_FREE, 0, region.qid, region.cid, 0, 0);
      free_record = new(word);
      free_record.region = region;
      free_record.frees_slot = region.cid[8:0];
      free_record.first_ps = record.first_ps;
      expected.insert(final_at + 1, free_record);
    endfunction

    // records as the completion channel delivers them
    function void record(bit [63:0] words[4], int count, longint valid_ps);
      int found;
      int group;
      nrx_record e;
      records_seen++;
      found = -1;
      group = (expected.size() > 0) ? expected[0].group : 0;
      for (int i = 0; i < expected.size() && found < 0; i++) begin
        bit same;
        same = (expected[i].count == count);
        for (int w = 0; w < count; w++)
          if (expected[i].words[w] != words[w])
            same = 0;
        if (same) begin
          found = i;
          for (int j = 0; j < i; j++)
            if (!expected[j].optional && !may_pass(expected[i], expected[j], group)) begin
              found = -1;
              break;
            end
        end
      end
      // resynchronise on a record a little further on, so one fault does not hide the rest
      if (found < 0)
        for (int i = 0; i < expected.size() && i < 16; i++)
          if (expected[i].count == count && expected[i].words[0] == words[0]) begin
            for (int k = 0; k < i; k++)
              if (!expected[0].optional) begin
                fail($sformatf("record %0d: expected %s, skipped", records_seen, record_text(expected[0].words[0])));
                void'(expected.pop_front());
              end
              else
                void'(expected.pop_front());
            found = 0;
            break;
          end
      if (found < 0) begin
        fail($sformatf("record %0d seen: %s", records_seen, record_text(words[0])));
        if (count == 4)
          fail($sformatf("   header words 0x%016h 0x%016h 0x%016h", words[1], words[2], words[3]));
        if (expected.size() > 0)
          fail($sformatf("   expected:  %s%s", record_text(expected[0].words[0]),
                         expected[0].optional ? " (optional)" : ""));
        else
          fail("   expected no record");
        if (expected.size() > 1)
          fail($sformatf("   and then:  %s", record_text(expected[1].words[0])));
        return;
      end
      e = expected[found];
      for (int j = 0; j < found; j++)
        if (!expected[j].optional) begin
          records_passed++;
          break;
        end
      expected.delete(found);
      for (int i = found - 1; i >= 0; i--)
        if (expected[i].optional && expected[i].group == 0 && !may_pass(e, expected[i], group))
          expected.delete(i);

      // placement must be visible before its record
      if (e.check_bytes) begin
        placed_seen++;
        for (longint offset = e.datao; offset < e.datao + e.datal; offset++) begin
          int index;
          index = e.region.writer[offset];
          if (index < 0) begin
            fail($sformatf("PLACED of cid 0x%04h (DATAO %0d) before its byte at offset %0d was written",
                           e.region.cid, e.datao, offset));
            break;
          end
          if (!write_done[index] || write_time[index] >= valid_ps) begin
            fail($sformatf("PLACED of cid 0x%04h (DATAO %0d) before the B of write %0d", e.region.cid, e.datao, index));
            break;
          end
        end
      end
      if (e.region != null && !e.check_bytes && e.region.writes_out != 0)
        fail($sformatf("%s while %0d writes of the command have no response", record_text(words[0]),
                       e.region.writes_out));
      if (e.frees_slot >= 0) begin
        if (e.region != null && e.region.writes_out != 0)
          fail($sformatf("%s frees the slot while %0d writes have no response", record_text(words[0]),
                         e.region.writes_out));
        freed_slots.push_back(e.frees_slot);
      end
    endfunction

    function void report_pending(int limit);
      int shown;
      shown = 0;
      foreach (expected[i])
        if (!expected[i].optional && shown < limit) begin
          fail($sformatf("record never seen: %s", record_text(expected[i].words[0])));
          shown++;
        end
    endfunction
  endclass

  // A command's PDUs, waiting to enter its queue's byte stream.
  class nrx_source;
    bytes_t data;
    int lengths[$];
    longint ready_ps;

    function new();
      ready_ps = 0;
    endfunction

    function void add(bytes_t pdu);
      foreach (pdu[i])
        data.push_back(pdu[i]);
      lengths.push_back(pdu.size());
    endfunction
  endclass

  // Segment scheduler: cuts the queues' byte streams into interleaved segments.
  class nrx_stream;
    nrx_rng rng;
    bytes_t pending[256];
    nrx_source sources[256][$];
    longint not_before[256];
    int active[$];

    // directed segments, sent before any random ones
    int plan_queue[$];
    int plan_length[$];
    int plan_gap[$];
    bytes_t plan_data;

    int segment_queue;
    int segment_left;
    bit segment_open;
    int min_beats;
    int max_beats;
    bit full_beats;
    int gap_percent;
    int stock;

    function new(nrx_rng rng_);
      rng = rng_;
      segment_open = 0;
      segment_queue = 0;
      segment_left = 0;
      min_beats = 1;
      max_beats = 16;
      full_beats = 0;
      gap_percent = 0;
      stock = 2048;
      foreach (not_before[i])
        not_before[i] = 0;
    endfunction

    function void clear();
      for (int q = 0; q < 256; q++) begin
        pending[q] = {};
        sources[q] = {};
      end
      active = {};
      plan_queue = {};
      plan_length = {};
      plan_gap = {};
      plan_data = {};
      segment_open = 0;
    endfunction

    function void plan(int qid, bytes_t data, int gap = 0);
      plan_queue.push_back(qid);
      plan_length.push_back(data.size());
      plan_gap.push_back(gap);
      foreach (data[i])
        plan_data.push_back(data[i]);
    endfunction

    function bit idle();
      if (segment_open || plan_queue.size() > 0)
        return 0;
      foreach (active[i])
        if (pending[active[i]].size() > 0 || sources[active[i]].size() > 0)
          return 0;
      return 1;
    endfunction

    function void add_source(int qid, nrx_source source);
      bit known;
      known = 0;
      foreach (active[i])
        if (active[i] == qid)
          known = 1;
      if (!known)
        active.push_back(qid);
      sources[qid].push_back(source);
    endfunction

    // move whole PDUs from ready commands into the byte stream
    function void feed(int qid, longint now);
      int guard;
      guard = 0;
      while (pending[qid].size() < stock && guard < 64) begin
        int ready[$];
        int pick;
        nrx_source source;
        guard++;
        foreach (sources[qid][i])
          if (sources[qid][i].ready_ps <= now)
            ready.push_back(i);
        if (ready.size() == 0)
          return;
        pick = ready[rng.range(0, ready.size() - 1)];
        source = sources[qid][pick];
        for (int i = 0; i < source.lengths[0]; i++)
          pending[qid].push_back(source.data.pop_front());
        void'(source.lengths.pop_front());
        if (source.lengths.size() == 0)
          sources[qid].delete(pick);
      end
    endfunction

    function bit start_segment(longint now, bit drain);
      int candidates[$];
      int qid;
      int bytes;
      if (plan_queue.size() > 0)
        return 0;
      foreach (active[i]) begin
        feed(active[i], now);
        if (not_before[active[i]] <= now &&
            pending[active[i]].size() >= ((full_beats && !drain) ? 32 : 1))
          candidates.push_back(active[i]);
      end
      if (candidates.size() == 0)
        return 0;
      qid = candidates[rng.range(0, candidates.size() - 1)];
      bytes = 32 * rng.range(min_beats, max_beats);
      if (!full_beats && rng.chance(60))
        bytes -= rng.range(1, 31);
      if (full_beats && !drain && bytes > pending[qid].size())
        bytes = 32 * (pending[qid].size() / 32);
      if (bytes > pending[qid].size())
        bytes = pending[qid].size();
      segment_queue = qid;
      segment_left = bytes;
      segment_open = 1;
      return 1;
    endfunction

    // next beat to present, or 0 for an idle cycle
    function bit next(longint now, bit drain, output int qid, output bit first, output bit last,
                      output logic [255:0] data, output bit [31:0] keep);
      int count;
      bytes_t source_bytes;
      data = '0;
      keep = '0;
      qid = 0;
      first = 0;
      last = 0;
      if (!segment_open) begin
        if (plan_queue.size() > 0) begin
          if (not_before[plan_queue[0]] > now)
            return 0;
          if (plan_gap[0] > 0) begin
            plan_gap[0]--;
            return 0;
          end
          segment_queue = plan_queue.pop_front();
          segment_left = plan_length.pop_front();
          void'(plan_gap.pop_front());
          segment_open = 1;
          first = 1;
          for (int i = 0; i < segment_left; i++)
            pending[segment_queue].push_front(8'h00);
          // planned bytes go ahead of any random stream of that queue
          for (int i = 0; i < segment_left; i++)
            pending[segment_queue][i] = plan_data.pop_front();
        end
        else begin
          if (gap_percent > 0 && rng.chance(gap_percent))
            return 0;
          if (!start_segment(now, drain))
            return 0;
          first = 1;
        end
      end
      else if (gap_percent > 0 && rng.chance(gap_percent))
        return 0;
      qid = segment_queue;
      count = (segment_left < 32) ? segment_left : 32;
      for (int i = 0; i < count; i++) begin
        data[8 * i +: 8] = pending[qid].pop_front();
        keep[i] = 1;
      end
      segment_left -= count;
      if (segment_left == 0) begin
        last = 1;
        segment_open = 0;
      end
      return 1;
    endfunction
  endclass

endpackage

// Placement and recall unit bench cases

int tests_run = 0;

// one PDU with SUCCESS into an aligned buffer
task automatic test_basic();
  int id;
  start_test("basic");
  install(1, 16'h0204, 4096, 64'h1_0000);
  id = add_c2h(1, 16'h0204, 0, 100, 1'b1, 1'b1);
  segment(1, 1000);
  wait_idle(3000);
  check_data(id, 64'h1_0000);
  expect_records("basic", '{REC_PLACED}, '{1'b1});
  if (records.size() > 0 && records[0].field != 28'd100) fail("PLACED DATAL");
  tests_run++;
endtask

// three PDUs of one command into a misaligned buffer, then a CapsuleResp
task automatic test_misaligned();
  int id [3];
  longint base;
  base = 64'h2_0013;
  start_test("misaligned");
  install(2, 16'h0a10, 8192, base);
  id[0] = add_c2h(2, 16'h0a10, 0, 1000, 1'b0, 1'b1);
  id[1] = add_c2h(2, 16'h0a10, 1000, 77, 1'b0, 1'b1);
  id[2] = add_c2h(2, 16'h0a10, 1077, 500, 1'b0, 1'b1);
  void'(add_resp(2, 16'h0a10));
  segment(2, 700);
  segment(2, 100000);
  wait_idle(5000);
  for (int i = 0; i < 3; i++) check_data(id[i], base);
  expect_records("misaligned", '{REC_PLACED, REC_PLACED, REC_PLACED, REC_HEADER}, '{1'b0, 1'b0, 1'b0, 1'b1});
  if (records.size() == 4) begin
    if (records[3].bytes != {64'h0123456789ABCDEF ^ 64'(id[2] + 1), 64'(16'h0a10) << 48, 64'(id[2] + 1)}) fail("HEADER bytes");
    if (records[3].field != 28'd24 || records[3].reason != 8'h05 || records[3].cid != 16'h0a10) fail("HEADER fields");
  end
  tests_run++;
endtask

// interleaved segments X, Y, X, Y of two commands on one bank, both PDUs
// open across the switches
task automatic test_interleave();
  int x;
  int y;
  start_test("interleave");
  install(3, 16'h1101, 4096, 64'h3_0005);
  install(4, 16'h1203, 4096, 64'h4_001b);
  x = add_c2h(3, 16'h1101, 0, 300, 1'b1, 1'b1);
  y = add_c2h(4, 16'h1203, 0, 90, 1'b1, 1'b1);
  segment(3, 150);
  segment(4, 60);
  segment(3, 1000);
  segment(4, 1000);
  wait_idle(5000);
  check_data(x, 64'h3_0005);
  check_data(y, 64'h4_001b);
  expect_records("interleave", '{REC_PLACED, REC_PLACED}, '{1'b1, 1'b1});
  if (records.size() == 2 && (records[0].field != 28'd300 || records[1].field != 28'd90)) fail("PLACED DATAL after a switch");
  tests_run++;
endtask

// data digest failure on a PDU whose successor's header shares the beat
task automatic test_digest_recall();
  int a;
  int b;
  int c;
  start_test("digest recall");
  install(5, 16'h0306, 4096, 64'h5_0000);
  a = add_c2h(5, 16'h0306, 0, 40, 1'b0, 1'b0);
  b = add_c2h(5, 16'h0306, 40, 40, 1'b0, 1'b1);
  c = add_c2h(5, 16'h0306, 80, 40, 1'b1, 1'b1);
  segment(5, 100000);
  wait_idle(5000);
  check_absent(64'h5_0000 + 40, 80);
  expect_records("digest recall", '{REC_RETRY, REC_SLOT_FREE}, '{1'b0, 1'b0});
  if (records.size() > 0 && records[0].reason != RETRY_DATA_DIGEST) fail("RETRY reason");
  tests_run++;
endtask

// abort with writes in flight and the responses held back, then release
task automatic test_abort();
  int a;
  start_test("abort");
  install(6, 16'h0408, 8192, 64'h6_0000);
  a = add_c2h(6, 16'h0408, 0, 2000, 1'b0, 1'b1);
  b_hold = 1'b1;
  segment(6, 600);
  wait_cycles(60);
  command(simple_word(CMD_ABORT, 6, 16'h0408));
  wait_cycles(200);
  if (records.size() != 0) fail("RETRY before the responses");
  b_hold = 1'b0;
  segment(6, 100000);
  wait_idle(5000);
  command(simple_word(CMD_RELEASE, 6, 16'h0408));
  wait_idle(2000);
  expect_records("abort", '{REC_RETRY, REC_SLOT_FREE}, '{1'b0, 1'b0});
  if (records.size() > 0 && records[0].reason != RETRY_ABORT) fail("RETRY reason");
  tests_run++;
endtask

// write error on a non-final PDU, then the CapsuleResp frees the slot
task automatic test_write_error();
  int a;
  int b;
  start_test("write error");
  install(7, 16'h050a, 4096, 64'h7_0000);
  b_error_at = writes.size();
  a = add_c2h(7, 16'h050a, 0, 64, 1'b0, 1'b1);
  b = add_c2h(7, 16'h050a, 64, 64, 1'b0, 1'b1);
  void'(add_resp(7, 16'h050a));
  segment(7, 100000);
  wait_idle(5000);
  b_error_at = -1;
  expect_records("write error", '{REC_RETRY, REC_HEADER, REC_SLOT_FREE}, '{1'b0, 1'b0, 1'b0});
  if (records.size() > 0 && records[0].reason != RETRY_WRITE_ERROR) fail("RETRY reason");
  tests_run++;
endtask

// write error on the last data write with the CapsuleResp right behind
task automatic test_error_before_resp();
  int a;
  start_test("error before CapsuleResp");
  install(8, 16'h060c, 4096, 64'h8_0000);
  a = add_c2h(8, 16'h060c, 0, 32, 1'b0, 1'b1);
  void'(add_resp(8, 16'h060c));
  b_error_at = writes.size();
  b_delay = 40;
  segment(8, 100000);
  wait_idle(5000);
  b_error_at = -1;
  b_delay = 2;
  expect_records("error before CapsuleResp", '{REC_RETRY, REC_HEADER, REC_SLOT_FREE}, '{1'b0, 1'b0, 1'b0});
  tests_run++;
endtask

// write error on a final PDU, install again at once, the next command places
task automatic test_error_final_reinstall();
  int a;
  int b;
  start_test("error on final, reinstall");
  install(9, 16'h070e, 4096, 64'h9_0000);
  b_error_at = writes.size();
  a = add_c2h(9, 16'h070e, 0, 48, 1'b1, 1'b1);
  segment(9, 100000);
  wait (records.size() == 2);
  b_error_at = -1;
  install(9, 16'h0f0e, 4096, 64'h9_8000);
  b = add_c2h(9, 16'h0f0e, 0, 48, 1'b1, 1'b1);
  segment(9, 100000);
  wait_idle(5000);
  check_data(b, 64'h9_8000);
  expect_records("error on final, reinstall", '{REC_RETRY, REC_SLOT_FREE, REC_PLACED}, '{1'b0, 1'b0, 1'b1});
  tests_run++;
endtask

// refused commands and a PDU without a context
task automatic test_refusals();
  int a;
  start_test("refusals");
  command(simple_word(4'd9, 10, 16'h0010));
  command(simple_word(CMD_ABORT, 10, 16'h0012));
  install(10, 16'h0014, 4096, 64'ha_0000);
  install(10, 16'h0014, 4096, 64'ha_0000);
  command(install_word(10, 16'h0016, 32'h0040_0000, 64'ha_8000));
  wait_cycles(10);
  a = add_c2h(10, 16'h0018, 0, 20, 1'b1, 1'b1);
  segment(10, 1000);
  command(simple_word(CMD_ABORT, 10, 16'h0014));
  command(simple_word(CMD_RELEASE, 10, 16'h0014));
  wait_idle(3000);
  expect_records("refusals", '{REC_CMD_ERROR, REC_CMD_ERROR, REC_CMD_ERROR, REC_CMD_ERROR, REC_DROPPED, REC_RETRY, REC_SLOT_FREE},
                 '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0});
  if (records.size() == 7) begin
    if (records[0].reason != CMDERR_OPCODE || records[1].reason != CMDERR_STATE
        || records[2].reason != CMDERR_BUSY || records[3].reason != CMDERR_LENGTH) fail("CMD_ERROR reasons");
    if (records[0].field[3:0] != 4'd9) fail("CMD_ERROR opcode");
  end
  check_absent(64'ha_0000, 64);
  tests_run++;
endtask

// long AW and W stalls in mid-stream, data checked byte by byte
task automatic test_long_stalls();
  int id [4];
  int taken;
  start_test("long stalls");
  install(13, 16'h0c22, 16384, 64'hd_0011);
  for (int i = 0; i < 4; i++) begin
    id[i] = add_c2h(13, 16'h0c22, i * 3000, 3000, i == 3, 1'b1);
  end
  fork
    segment(13, 100000);
    begin
      repeat (30) @(posedge clk);
      for (int k = 0; k < 3; k++) begin
        if (k == 0) aw_stall_left = 80;
        if (k == 1) w_stall_left = 80;
        if (k == 2) begin
          aw_stall_left = 80;
          w_stall_left = 50;
        end
        taken = 0;
        repeat (80) begin
          @(posedge clk);
          if (pb_valid && !pb_hold) taken++;
        end
        $display("long stalls: stall %0d, %0d items taken in its 80 cycles", k, taken);
        // check the first stall alone: the input keeps the later ones from a drained start
        if (k == 0 && taken < 12) fail($sformatf("only %0d items taken during an 80-cycle write stall", taken));
        repeat (40) @(posedge clk);
      end
    end
  join
  wait_idle(20000);
  for (int i = 0; i < 4; i++) check_data(id[i], 64'hd_0011);
  expect_records("long stalls", '{REC_PLACED, REC_PLACED, REC_PLACED, REC_PLACED}, '{1'b0, 1'b0, 1'b0, 1'b1});
  tests_run++;
endtask

// W and AW stalls in mid-stream, data checked byte by byte
task automatic test_stalls();
  int id [6];
  start_test("stalls");
  install(11, 16'h0820, 16384, 64'hb_0007);
  for (int i = 0; i < 6; i++) begin
    id[i] = add_c2h(11, 16'h0820, i * 700, 700, i == 5, 1'b1);
  end
  aw_throttle = 40;
  w_throttle = 50;
  segment(11, 100000);
  wait_idle(20000);
  aw_throttle = 0;
  w_throttle = 0;
  for (int i = 0; i < 6; i++) check_data(id[i], 64'hb_0007);
  expect_records("stalls", '{REC_PLACED, REC_PLACED, REC_PLACED, REC_PLACED, REC_PLACED, REC_PLACED},
                 '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1});
  tests_run++;
endtask

// a command after a long idle with every gate closed, responses late
task automatic test_idle_wake();
  int a;
  start_test("idle wake");
  wait_cycles(500);
  if (wake_place || wake_recall) fail("a region stays awake while idle");
  b_delay = 300;
  install(12, 16'h0922, 4096, 64'hc_0000);
  a = add_c2h(12, 16'h0922, 0, 200, 1'b1, 1'b1);
  segment(12, 100000);
  wait_idle(5000);
  b_delay = 2;
  check_data(a, 64'hc_0000);
  expect_records("idle wake", '{REC_PLACED}, '{1'b1});
  tests_run++;
endtask

// latency from the item's transfer to its first AW and W, misaligned
task automatic test_latency();
  int a;
  longint start;
  longint aw_at;
  longint w_at;
  start_test("latency");
  install(13, 16'h0a24, 4096, 64'hd_0009);
  wait_idle(100);
  a = add_c2h(13, 16'h0a24, 0, 8, 1'b1, 1'b1);
  segment(13, 100000);
  start = -1;
  aw_at = -1;
  w_at = -1;
  for (int i = 0; i < 40; i++) begin
    @(posedge clk);
    if (start < 0 && pb_valid && !pb_hold) start = cycle;
    if (aw_at < 0 && m_axi_awvalid) aw_at = cycle;
    if (w_at < 0 && m_axi_wvalid) w_at = cycle;
  end
  wait_idle(3000);
  // the item is presented in cycle 4 of the plan's count
  $display("latency: AW valid %0d and W valid %0d cycles after the item, cycles %0d and %0d from the FIFO read",
           aw_at - start, w_at - start, aw_at - start + 4, w_at - start + 4);
  if (w_at - start + 4 > 10) fail("latency above 10 cycles");
  check_data(a, 64'hd_0009);
  tests_run++;
endtask

// cycles with two records for the recall unit at once
int second_entries = 0;

always @(posedge clk) begin
  if (rst_n && rcl_second_valid) second_entries++;
end

// 40-byte PDUs from a block offset of 16: the second PDU ends across a block
// and the third, header, data and end in one piece, merges with its carry
// into one write that takes both PLACED records with it. With error_at set,
// that write or one before it fails, and every record from the failed write
// on is withheld. A 160-byte PDU in front, one of five beats, moves the
// failed write further ahead of the merged one.
task automatic test_two_records(input string name, input int error_at, input int delay, input bit want_second,
                                input bit prefix = 1'b0);
  int id [4];
  int seen;
  int first;
  longint base;
  base = prefix ? 64'h30_000c : 64'h30_0010;
  first = prefix ? 132 : 0;
  start_test(name);
  install(16, 16'h0e62, 4096, base);
  wait_idle(100);
  seen = second_entries;
  if (prefix) void'(add_c2h(16, 16'h0e62, 0, first, 1'b0, 1'b1));
  for (int i = 0; i < 4; i++) id[i] = add_c2h(16, 16'h0e62, first + 12 * i, 12, i == 3, 1'b1);
  b_error_at = (error_at < 0) ? -1 : writes.size() + error_at;
  b_delay = delay;
  segment(16, 100000);
  wait_idle(3000);
  b_error_at = -1;
  b_delay = 2;
  $display("%s, responses after %0d cycles: %0d cycles with two records", name, delay, second_entries - seen);
  if (want_second && second_entries == seen) fail($sformatf("%s: no cycle with two records", name));
  check_data(id[0], base);
  if (error_at < 0) begin
    for (int i = 1; i < 4; i++) check_data(id[i], base);
    expect_records(name, '{REC_PLACED, REC_PLACED, REC_PLACED, REC_PLACED}, '{1'b0, 1'b0, 1'b0, 1'b1});
    foreach (records[i]) if (records[i].field != 28'd12) fail($sformatf("%s: PLACED %0d DATAL %0d", name, i, records[i].field));
  end else if (error_at == 0) begin
    expect_records(name, '{REC_RETRY, REC_SLOT_FREE}, '{1'b0, 1'b0});
    if (records.size() > 0 && records[0].reason != RETRY_WRITE_ERROR) fail($sformatf("%s: RETRY reason", name));
  end else begin
    expect_records(name, '{REC_PLACED, REC_RETRY, REC_SLOT_FREE}, '{1'b0, 1'b0, 1'b0});
    if (records.size() > 1 && records[1].reason != RETRY_WRITE_ERROR) fail($sformatf("%s: RETRY reason", name));
  end
  tests_run++;
endtask

// short C2HData PDUs: one command, then two commands on one bank
task automatic rate(input string name, input bit alternate, input int datal, input bit [15:0] cid_a, input bit [15:0] cid_b,
                    input real floor);
  int n;
  real measured;
  longint start;
  longint stop;
  int taken;
  int beats;
  n = 64;
  start_test(name);
  install(14, cid_a, 65536, 64'he_0000 + 64'(cid_a) * 64'h10_0000);
  install(14, cid_b, 65536, 64'hf_0000 + 64'(cid_b) * 64'h10_0000);
  wait_idle(100);
  for (int i = 0; i < n; i++) begin
    bit [15:0] cid;
    cid = (alternate && i[0]) ? cid_b : cid_a;
    void'(add_c2h(14, cid, alternate ? (i / 2) * datal : i * datal, datal, 1'b0, 1'b1));
  end
  beats = items.size();
  segment(14, 1000000);
  beats = items.size() - beats;
  taken = items_sent;
  @(posedge clk);
  start = cycle;
  wait (items.size() == 0);
  stop = cycle;
  wait_idle(5000);
  measured = real'(items_sent - taken) / real'(stop - start);
  $display("rate %s: %0d items of %0d-byte PDUs in %0d cycles, %0.2f items a cycle",
           name, items_sent - taken, datal, stop - start, measured);
  if (records.size() != n) fail($sformatf("%s: %0d records", name, records.size()));
  if (measured < floor) fail($sformatf("%s: %0.2f items a cycle, below %0.2f", name, measured, floor));
  tests_run++;
endtask

// event pulses against what the ports saw
int ev_counts [EVENTS];

always @(posedge clk) begin
  for (int e = 0; e < EVENTS; e++) begin
    if (rst_n && (ev_plc[e] || ev_rcl[e])) ev_counts[e]++;
  end
end

int records_seen = 0;
int placed_seen = 0;

always @(posedge clk) begin
  if (cpl_valid && cpl_ready && header_words == 0) begin
    records_seen++;
    if (cpl_data[2:0] == REC_PLACED) placed_seen++;
  end
end

task automatic check_counters();
  start_test("counters");
  if (ev_counts[EV_WRITES] != aw_count) fail($sformatf("WRITES %0d, AW %0d", ev_counts[EV_WRITES], aw_count));
  if (ev_counts[EV_RECORDS] != records_seen) fail($sformatf("RECORDS %0d, seen %0d", ev_counts[EV_RECORDS], records_seen));
  if (ev_counts[EV_PLACED] != placed_seen) fail($sformatf("PLACED %0d, seen %0d", ev_counts[EV_PLACED], placed_seen));
  if (ev_counts[EV_WRITE_ERRORS] != 17) fail($sformatf("WRITE_ERRORS %0d", ev_counts[EV_WRITE_ERRORS]));
  $display("counters: writes %0d, records %0d, placed %0d, recalls %0d, commands %0d, command errors %0d, digest errors %0d",
           ev_counts[EV_WRITES], ev_counts[EV_RECORDS], ev_counts[EV_PLACED], ev_counts[EV_RECALLS],
           ev_counts[EV_COMMANDS], ev_counts[EV_COMMAND_ERRORS], ev_counts[EV_DDGST_ERRORS]);
  tests_run++;
endtask

// reset in mid-traffic: no port takes a transfer at or after the
// asserting edge, and the engine works again after the clear
task automatic test_reset();
  int a;
  start_test("reset");
  install(15, 16'h0e50, 65536, 64'h20_0000);
  for (int i = 0; i < 20; i++) void'(add_c2h(15, 16'h0e50, i * 300, 300, 1'b0, 1'b1));
  segment(15, 1000000);
  cmd_valid = 1'b1;
  cmd_data = simple_word(CMD_ABORT, 15, 16'h0e51);
  wait_cycles(30);
  #0.3;
  rst_n = 1'b0;
  #0.05;
  if (cmd_ready || m_axi_bready || m_axi_awvalid || m_axi_wvalid || cpl_valid) fail("a port handshake output is high after reset asserts");
  @(posedge clk);
  #0.1;
  if (m_axi_awvalid || m_axi_wvalid || cpl_valid) fail("a valid output is high after the first edge in reset");
  cmd_valid = 1'b0;
  items.delete();
  for (int q = 0; q < 256; q++) queue_pdus[q].delete();
  wait_cycles(5);
  writes.delete();
  aw_queue.delete();
  aw_count = 0;
  w_count = 0;
  b_next = 0;
  header_words = 0;
  #0.1;
  rst_n = 1'b1;
  @(posedge clk);
  #0.1;
  if (cmd_ready) fail("cmd_ready during the memory clear");
  wait (!clear_busy);
  wait_cycles(20);
  records.delete();
  memory.delete();
  install(15, 16'h0e50, 4096, 64'h21_0003);
  a = add_c2h(15, 16'h0e50, 0, 500, 1'b1, 1'b1);
  segment(15, 100000);
  wait_idle(5000);
  check_data(a, 64'h21_0003);
  expect_records("reset", '{REC_PLACED}, '{1'b1});
  tests_run++;
endtask

// write errors on three commands at once, with the record queue full of
// records behind the failed writes: every response and record still drains
task automatic test_three_errors();
  bit [15:0] cid [3];
  longint base [3];
  int first [3];
  int retries;
  start_test("errors on three commands");
  cid = '{16'h0a31, 16'h0b32, 16'h0c34};
  base = '{64'h20_0000, 64'h21_0000, 64'h22_0000};
  for (int c = 0; c < 3; c++) install(20 + c, cid[c], 65536, base[c]);
  // the first PDU of each command ends after the first writes of all three
  for (int c = 0; c < 3; c++) begin
    void'(add_c2h(20 + c, cid[c], 0, 64, 1'b0, 1'b1));
    for (int n = 0; n < 12; n++) void'(add_c2h(20 + c, cid[c], 64 + 32 * n, 32, 1'b0, 1'b1));
  end
  b_hold = 1'b1;
  for (int c = 0; c < 3; c++) segment(20 + c, 56);
  for (int c = 0; c < 3; c++) segment(20 + c, 100000);
  wait_cycles(400);
  if (records.size() != 0) fail("record before the held responses");
  for (int c = 0; c < 3; c++) begin
    first[c] = -1;
    for (int i = b_next; i < writes.size() && first[c] < 0; i++) begin
      if (writes[i].addr >= base[c] && writes[i].addr < base[c] + 65536) first[c] = i;
    end
    if (first[c] < 0) fail("no write of a command");
    else b_error_set[first[c]] = 1'b1;
  end
  $display("three errors: %0d writes held, failing %0d %0d %0d", writes.size() - b_next, first[0], first[1], first[2]);
  b_hold = 1'b0;
  wait_idle(20000);
  if (items.size() != 0 || b_next != writes.size()) fail("responses or items left over");
  retries = 0;
  foreach (records[i]) begin
    if (records[i].kind == REC_RETRY && records[i].reason == RETRY_WRITE_ERROR) retries++;
    else fail($sformatf("record kind %0d reason %0d of cid %h", records[i].kind, records[i].reason, records[i].cid));
  end
  if (retries != 3) fail($sformatf("%0d write-error RETRY records, expected 3", retries));
  b_error_set.delete();
  for (int c = 0; c < 3; c++) command(simple_word(CMD_RELEASE, 20 + c, cid[c]));
  wait_idle(2000);
  if (records.size() != 6 || records[3].kind != REC_SLOT_FREE || records[5].kind != REC_SLOT_FREE) fail("SLOT_FREE after RELEASE");
  tests_run++;
endtask

// header records held back by the completion channel set the input hold
// with no item presented: the hold must clear once they leave
task automatic test_header_hold();
  bit [2:0] kinds [];
  bit finals [];
  start_test("header hold in an idle region");
  cpl_ready = 1'b0;
  for (int i = 0; i < 10; i++) void'(add_resp(13, 16'h0d40 + 16'(i)));
  segment(13, 100000);
  // present one item in four cycles, as a parser with gaps would
  for (int n = 0; n < 200; n++) begin
    @(posedge clk);
    #0.05;
    driver_gap = n % 4 != 0;
  end
  driver_gap = 1'b0;
  if (items.size() == 0) fail("no hold with the header records held back");
  cpl_ready = 1'b1;
  wait_idle(3000);
  if (items.size() != 0) fail("items left behind the hold");
  kinds = new[10];
  finals = new[10];
  foreach (kinds[i]) kinds[i] = REC_HEADER;
  expect_records("header hold", kinds, finals);
  tests_run++;
endtask

// stop item that ends the queue's last C2HData PDU, as the parser sends it
// when a queue command or the reset sweep forgets a partial PDU
task automatic cut_item(input int qid, input bit [8:0] slot, input int code);
  item_t it;
  it = '{default: '0};
  it.qid = 8'(qid);
  it.stop = 1'b1;
  it.stop_code = 8'(code);
  it.piece[0].slot = slot;
  it.piece[0].end_valid = 1'b1;
  items.push_back(it);
endtask

// drop the rest of the queue's partial PDU from the stream
task automatic forget_partial(input int qid);
  void'(queue_pdus[qid].pop_front());
endtask

// a PDU cut in placement, then a PDU of another CID for its slot, which is
// dropped unwritten and frees nothing, and a RELEASE with a PDU still open
task automatic test_cut();
  int a;
  int b;
  int c;
  int d;
  start_test("cut PDU, then another CID at DATAO 700 and 20");
  install(30, 16'h21e0, 500, 64'h30_0000);
  a = add_c2h(30, 16'h21e0, 0, 300, 1'b1, 1'b1);
  segment(30, 120);
  forget_partial(30);
  cut_item(30, 9'h1e0, STOP_NONE);
  b = add_c2h(30, 16'h41e0, 700, 60, 1'b1, 1'b1);
  c = add_c2h(30, 16'h41e0, 20, 60, 1'b1, 1'b1);
  segment(30, 1000);
  wait_idle(3000);
  for (int n = 0; n < 96; n++) begin
    if (!memory.exists(64'h30_0000 + n) || memory[64'h30_0000 + n] != data_byte(pdus[a].seed, n)) begin
      fail($sformatf("byte %0d of the cut PDU overwritten", n));
      break;
    end
  end
  check_absent(64'h30_0000 + 96, 1000);
  expect_records("cut by a queue command", '{REC_DROPPED, REC_DROPPED}, '{1'b0, 1'b0});
  foreach (records[i]) begin
    if (records[i].reason != DROP_NO_CONTEXT) fail("DROPPED reason");
  end
  command(simple_word(CMD_ABORT, 30, 16'h21e0));
  command(simple_word(CMD_RELEASE, 30, 16'h21e0));
  wait_idle(2000);
  tests_run++;

  start_test("final PDU cut by a stream reset, ABORT, then another CID with SUCCESS");
  install(31, 16'h21e3, 500, 64'h31_0000);
  a = add_c2h(31, 16'h21e3, 0, 300, 1'b1, 1'b1);
  segment(31, 120);
  forget_partial(31);
  cut_item(31, 9'h1e3, STOP_STREAM_RESET);
  wait_idle(2000);
  command(simple_word(CMD_ABORT, 31, 16'h21e3));
  wait_idle(2000);
  b = add_c2h(31, 16'h41e3, 0, 60, 1'b1, 1'b1);
  segment(31, 1000);
  wait_idle(3000);
  command(simple_word(CMD_RELEASE, 31, 16'h21e3));
  wait_idle(2000);
  expect_records("cut by a stream reset", '{REC_STOPPED, REC_RETRY, REC_DROPPED, REC_SLOT_FREE},
                 '{1'b0, 1'b0, 1'b0, 1'b0});
  if (records.size() > 1 && records[1].reason != RETRY_ABORT) fail("RETRY reason");
  check_absent(64'h31_0000 + 96, 1000);
  tests_run++;

  start_test("RELEASE with a PDU open, then the same CID again");
  install(32, 16'h21e5, 4096, 64'h32_0000);
  a = add_c2h(32, 16'h21e5, 0, 300, 1'b0, 1'b1);
  segment(32, 120);
  wait_idle(2000);
  command(simple_word(CMD_ABORT, 32, 16'h21e5));
  command(simple_word(CMD_RELEASE, 32, 16'h21e5));
  install(32, 16'h21e5, 4096, 64'h32_0000);
  segment(32, 1000);
  wait_idle(2000);
  check_absent(64'h32_0000 + 96, 1000);
  d = add_c2h(32, 16'h21e5, 0, 100, 1'b1, 1'b1);
  segment(32, 1000);
  wait_idle(3000);
  check_data(d, 64'h32_0000);
  expect_records("RELEASE with a PDU open", '{REC_RETRY, REC_SLOT_FREE, REC_PLACED}, '{1'b0, 1'b0, 1'b1});
  tests_run++;
endtask

// A SUCCESS PDU recalled mid-way frees its slot at its end, but only for the
// command it was open for. Released and installed again with the same CID and
// recalled again, the slot must stay with the new command.
task automatic test_recalled_end();
  int a;
  start_test("ABORT of a SUCCESS PDU mid-way, its end frees the slot");
  install(33, 16'h21e7, 4096, 64'h33_0000);
  a = add_c2h(33, 16'h21e7, 0, 300, 1'b1, 1'b1);
  segment(33, 120);
  wait_idle(2000);
  command(simple_word(CMD_ABORT, 33, 16'h21e7));
  segment(33, 1000);
  wait_idle(3000);
  check_absent(64'h33_0000 + 96, 1000);
  expect_records("recalled end", '{REC_RETRY, REC_SLOT_FREE}, '{1'b0, 1'b0});
  if (records.size() > 0 && records[0].reason != RETRY_ABORT) fail("RETRY reason");
  tests_run++;

  start_test("ABORT and RELEASE mid-way, same CID installed and aborted, old PDU ends");
  install(34, 16'h21e9, 4096, 64'h34_0000);
  a = add_c2h(34, 16'h21e9, 0, 300, 1'b1, 1'b1);
  segment(34, 120);
  wait_idle(2000);
  command(simple_word(CMD_ABORT, 34, 16'h21e9));
  command(simple_word(CMD_RELEASE, 34, 16'h21e9));
  install(34, 16'h21e9, 4096, 64'h34_8000);
  command(simple_word(CMD_ABORT, 34, 16'h21e9));
  segment(34, 1000);
  wait_idle(3000);
  check_absent(64'h34_0000 + 96, 1000);
  check_absent(64'h34_8000, 1000);
  expect_records("old PDU ends", '{REC_RETRY, REC_SLOT_FREE, REC_RETRY}, '{1'b0, 1'b0, 1'b0});
  command(simple_word(CMD_RELEASE, 34, 16'h21e9));
  wait_idle(2000);
  if (records.size() != 4 || records[3].kind != REC_SLOT_FREE) fail("RELEASE of the new command refused");
  tests_run++;
endtask

task automatic run_tests();
  test_basic();
  test_misaligned();
  test_interleave();
  test_digest_recall();
  test_abort();
  test_write_error();
  test_error_before_resp();
  test_error_final_reinstall();
  test_three_errors();
  test_header_hold();
  test_cut();
  test_recalled_end();
  test_refusals();
  test_stalls();
  test_long_stalls();
  test_idle_wake();
  test_latency();
  test_two_records("two records in a cycle", -1, 2, 1'b1);
  test_two_records("two records, error on their write", 2, 2, 1'b1);
  test_two_records("two records, error on the write before", 1, 2, 1'b0);
  // sweep the response delay so the error also lands as the two records join
  for (int delay = 0; delay <= 8; delay++) test_two_records("two records, error on an earlier PDU", 0, delay, 1'b0, 1'b1);
  rate("one command", 1'b0, 32, 16'h0c30, 16'h0d32, 0.85);
  rate("alternating commands", 1'b1, 32, 16'h0c34, 16'h0d36, 0.85);
  rate("one command, 200-byte PDUs", 1'b0, 200, 16'h0c38, 16'h0d3a, 0.90);
  rate("commands alternating over both banks", 1'b1, 32, 16'h0c3c, 16'h0d3f, 0.85);
  rate("one command, 100-byte PDUs", 1'b0, 100, 16'h0c40, 16'h0d42, 0.90);
  rate("one command, 40-byte PDUs", 1'b0, 12, 16'h0c48, 16'h0d4a, 0.80);
  rate("commands alternating on one bank, 100-byte PDUs", 1'b1, 100, 16'h0c44, 16'h0d46, 0.90);
  check_counters();
  test_reset();
endtask

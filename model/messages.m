-- Placement and recall messages

const
  SLOTS: 2;
  INSTALLS: 2;
  DATA_PDUS: 2;
  WRITES: 2;
  RECORDS: 3;
  COMMANDS: 1;
  STREAM: 2;
  REQUESTS: 1;
  PDU_FAULTS: 1;
  WRITE_ERRORS: 1;
  STRAYS: 1;
  CLOSES: 1;

type
  slot_t: scalarset(SLOTS);
  cid_t: 0..1;
  inst_t: 0..INSTALLS;
  datao_t: 0..DATA_PDUS;

  sw_state_t: enum { SW_FREE, SW_BUSY, SW_RETRIED };
  ctx_state_t: enum { CTX_FREE, CTX_ACTIVE, CTX_RECALLED };
  opcode_t: enum { OP_INSTALL, OP_ABORT, OP_RELEASE, OP_OPEN, OP_CLOSE };
  pdu_kind_t: enum { PDU_DATA, PDU_RESP };
  record_kind_t: enum { R_PLACED, R_RETRY, R_SLOT_FREE, R_HEADER, R_CMD_ERROR, R_DROPPED, R_ACK };
  reason_t: enum { RS_NONE, RS_DIGEST, RS_WRITE, RS_BOUNDS, RS_ABORT, RS_BUSY, RS_STATE, RS_NOCTX };

  command_t: record
    op: opcode_t;
    slot: slot_t;
    cid: cid_t;
  end;

  pdu_t: record
    kind: pdu_kind_t;
    slot: slot_t;
    cid: cid_t;
    datao: datao_t;
    success: boolean;
    digest_ok: boolean;
    bounds_ok: boolean;
    stray: boolean;
  end;

  write_t: record
    slot: slot_t;
    inst: inst_t;
    cid: cid_t;
    datao: datao_t;
  end;

  entry_t: record
    kind: record_kind_t;
    slot: slot_t;
    cid: cid_t;
    final: boolean;
    reason: reason_t;
    datao: datao_t;
    inst: inst_t;
    ahead: 0..WRITES;
    failed: boolean;
  end;

  request_t: record
    slot: slot_t;
    inst: inst_t;
  end;

var
  -- software
  sw_state: array [slot_t] of sw_state_t;
  sw_cid: array [slot_t] of cid_t;
  sw_inst: array [slot_t] of inst_t;
  sw_aborted: array [slot_t] of boolean;
  sw_released: array [slot_t] of boolean;
  sw_closes: 0..CLOSES;
  write_failed: array [slot_t] of inst_t;
  write_failed_datao: array [slot_t] of datao_t;

  -- controller, one command per slot and CID
  ctl_live: array [slot_t] of array [cid_t] of boolean;
  ctl_sent: array [slot_t] of array [cid_t] of datao_t;
  pdu_faults: 0..PDU_FAULTS;
  write_errors: 0..WRITE_ERRORS;
  strays: 0..STRAYS;

  -- channels
  cmdq: array [0..COMMANDS-1] of command_t;
  cmdq_count: 0..COMMANDS;
  stream: array [0..STREAM-1] of pdu_t;
  stream_count: 0..STREAM;

  -- engine
  queue_open: boolean;
  queue_pending: boolean;
  ctx_state: array [slot_t] of ctx_state_t;
  ctx_cid: array [slot_t] of cid_t;
  ctx_placed: array [slot_t] of datao_t;
  ctx_inst: array [slot_t] of inst_t;
  axi: array [0..WRITES-1] of write_t;
  axi_count: 0..WRITES;
  recq: array [0..RECORDS-1] of entry_t;
  recq_count: 0..RECORDS;
  req: array [0..REQUESTS-1] of request_t;
  req_count: 0..REQUESTS;

-- queue helpers

procedure push_command(op: opcode_t; s: slot_t; c: cid_t);
begin
  cmdq[cmdq_count].op := op;
  cmdq[cmdq_count].slot := s;
  cmdq[cmdq_count].cid := c;
  cmdq_count := cmdq_count + 1;
end;

procedure push_queue_command(op: opcode_t);
begin
  cmdq[cmdq_count].op := op;
  undefine cmdq[cmdq_count].slot;
  undefine cmdq[cmdq_count].cid;
  cmdq_count := cmdq_count + 1;
end;

procedure pop_command();
begin
  for i: 0..COMMANDS-1 do
    if i < COMMANDS - 1 then
      cmdq[i] := cmdq[i+1];
    end;
  end;
  undefine cmdq[COMMANDS-1];
  cmdq_count := cmdq_count - 1;
end;

procedure pop_stream();
begin
  for i: 0..STREAM-1 do
    if i < STREAM - 1 then
      stream[i] := stream[i+1];
    end;
  end;
  undefine stream[STREAM-1];
  stream_count := stream_count - 1;
end;

function pending_request(s: slot_t): boolean;
begin
  for i: 0..REQUESTS-1 do
    if i < req_count & req[i].slot = s & req[i].inst = ctx_inst[s] then
      return true;
    end;
  end;
  return false;
end;

-- Enqueue a record behind every write issued so far.
procedure push_record(k: record_kind_t; s: slot_t; c: cid_t; f: boolean; r: reason_t; d: datao_t);
begin
  assert recq_count < RECORDS "record queue overflow";
  recq[recq_count].kind := k;
  recq[recq_count].slot := s;
  recq[recq_count].cid := c;
  recq[recq_count].final := f;
  recq[recq_count].reason := r;
  recq[recq_count].datao := d;
  recq[recq_count].inst := ctx_inst[s];
  recq[recq_count].ahead := axi_count;
  recq[recq_count].failed := pending_request(s) & (k = R_PLACED | k = R_HEADER);
  recq_count := recq_count + 1;
end;

procedure pop_record();
begin
  for i: 0..RECORDS-1 do
    if i < RECORDS - 1 then
      recq[i] := recq[i+1];
    end;
  end;
  undefine recq[RECORDS-1];
  recq_count := recq_count - 1;
end;

procedure push_write(s: slot_t; c: cid_t; d: datao_t);
begin
  axi[axi_count].slot := s;
  axi[axi_count].inst := ctx_inst[s];
  axi[axi_count].cid := c;
  axi[axi_count].datao := d;
  axi_count := axi_count + 1;
end;

procedure recall(s: slot_t; r: reason_t; final: boolean);
begin
  push_record(R_RETRY, s, ctx_cid[s], false, r, 0);
  if final then
    push_record(R_SLOT_FREE, s, ctx_cid[s], false, RS_NONE, 0);
    ctx_state[s] := CTX_FREE;
  else
    ctx_state[s] := CTX_RECALLED;
  end;
end;

-- software side

ruleset s: slot_t do
  rule "software installs"
    sw_state[s] = SW_FREE & sw_inst[s] < INSTALLS & cmdq_count < COMMANDS
    & !exists i: 0..STREAM-1 do i < stream_count & stream[i].slot = s & stream[i].cid = (sw_inst[s] + 1) % 2 endexists
  ==>
  begin
    sw_inst[s] := sw_inst[s] + 1;
    sw_cid[s] := sw_inst[s] % 2;
    sw_state[s] := SW_BUSY;
    sw_aborted[s] := false;
    sw_released[s] := false;
    push_command(OP_INSTALL, s, sw_cid[s]);
  end;

  rule "software aborts"
    sw_state[s] = SW_BUSY & !sw_aborted[s] & cmdq_count < COMMANDS
  ==>
  begin
    sw_aborted[s] := true;
    push_command(OP_ABORT, s, sw_cid[s]);
  end;

  -- Release only once no PDU of the command can still arrive.
  rule "software releases"
    sw_state[s] = SW_RETRIED & !sw_released[s] & cmdq_count < COMMANDS
    & !ctl_live[s][sw_cid[s]]
    & !exists i: 0..STREAM-1 do i < stream_count & stream[i].slot = s & stream[i].cid = sw_cid[s] endexists
  ==>
  begin
    sw_released[s] := true;
    push_command(OP_RELEASE, s, sw_cid[s]);
  end;
end;

rule "software closes the queue"
  queue_open & !queue_pending & sw_closes < CLOSES & cmdq_count < COMMANDS
==>
begin
  sw_closes := sw_closes + 1;
  queue_pending := true;
  push_queue_command(OP_CLOSE);
end;

rule "software reopens the queue"
  !queue_open & !queue_pending & cmdq_count < COMMANDS
==>
begin
  queue_pending := true;
  push_queue_command(OP_OPEN);
end;

-- controller side

ruleset s: slot_t; c: cid_t; success: boolean; digest_ok: boolean; bounds_ok: boolean do
  rule "controller sends C2HData"
    ctl_live[s][c] & ctl_sent[s][c] < DATA_PDUS & stream_count < STREAM
    & ((digest_ok & bounds_ok) | (pdu_faults < PDU_FAULTS & digest_ok != bounds_ok))
    & (success | ctl_sent[s][c] < DATA_PDUS - 1)
  ==>
  begin
    if !digest_ok | !bounds_ok then pdu_faults := pdu_faults + 1; end;
    stream[stream_count].kind := PDU_DATA;
    stream[stream_count].slot := s;
    stream[stream_count].cid := c;
    stream[stream_count].datao := ctl_sent[s][c];
    stream[stream_count].success := success;
    stream[stream_count].digest_ok := digest_ok;
    stream[stream_count].bounds_ok := bounds_ok;
    stream[stream_count].stray := false;
    stream_count := stream_count + 1;
    ctl_sent[s][c] := ctl_sent[s][c] + 1;
    if success then
      ctl_live[s][c] := false;
      ctl_sent[s][c] := 0;
    end;
  end;
end;

ruleset s: slot_t; c: cid_t do
  rule "controller sends CapsuleResp"
    ctl_live[s][c] & stream_count < STREAM
  ==>
  begin
    stream[stream_count].kind := PDU_RESP;
    stream[stream_count].slot := s;
    stream[stream_count].cid := c;
    stream[stream_count].datao := 0;
    stream[stream_count].success := false;
    stream[stream_count].digest_ok := true;
    stream[stream_count].bounds_ok := true;
    stream[stream_count].stray := false;
    stream_count := stream_count + 1;
    ctl_live[s][c] := false;
    ctl_sent[s][c] := 0;
  end;

  -- A late duplicate of a finished command, whose CID software does not
  -- use again while it can still arrive.
  rule "controller sends a stray C2HData"
    !ctl_live[s][c] & strays < STRAYS & stream_count < STREAM
    & !(sw_state[s] != SW_FREE & sw_cid[s] = c)
    & (sw_inst[s] = INSTALLS | (sw_inst[s] + 1) % 2 != c)
  ==>
  begin
    strays := strays + 1;
    stream[stream_count].kind := PDU_DATA;
    stream[stream_count].slot := s;
    stream[stream_count].cid := c;
    stream[stream_count].datao := 0;
    stream[stream_count].success := false;
    stream[stream_count].digest_ok := true;
    stream[stream_count].bounds_ok := true;
    stream[stream_count].stray := true;
    stream_count := stream_count + 1;
  end;
end;

-- engine: commands in channel order

rule "engine takes a command"
  cmdq_count > 0 & recq_count <= RECORDS - 1
==>
var cmd: command_t;
begin
  cmd := cmdq[0];
  pop_command();
  switch cmd.op
  case OP_INSTALL:
    if ctx_state[cmd.slot] = CTX_FREE then
      ctx_state[cmd.slot] := CTX_ACTIVE;
      ctx_cid[cmd.slot] := cmd.cid;
      ctx_placed[cmd.slot] := 0;
      ctx_inst[cmd.slot] := sw_inst[cmd.slot];
      -- the command goes to the controller once it is installed
      assert !ctl_live[cmd.slot][cmd.cid] "install while the controller still runs that CID";
      if queue_open then
        ctl_live[cmd.slot][cmd.cid] := true;
        ctl_sent[cmd.slot][cmd.cid] := 0;
      end;
    else
      push_record(R_CMD_ERROR, cmd.slot, cmd.cid, false, RS_BUSY, 0);
    end;
  case OP_ABORT:
    if ctx_state[cmd.slot] = CTX_ACTIVE & ctx_cid[cmd.slot] = cmd.cid then
      recall(cmd.slot, RS_ABORT, false);
    else
      push_record(R_CMD_ERROR, cmd.slot, cmd.cid, false, RS_STATE, 0);
    end;
  case OP_RELEASE:
    if ctx_state[cmd.slot] = CTX_RECALLED & ctx_cid[cmd.slot] = cmd.cid then
      push_record(R_SLOT_FREE, cmd.slot, cmd.cid, false, RS_NONE, 0);
      ctx_state[cmd.slot] := CTX_FREE;
    else
      push_record(R_CMD_ERROR, cmd.slot, cmd.cid, false, RS_STATE, 0);
    end;
  case OP_CLOSE:
    queue_open := false;
    queue_pending := false;
    -- the connection is gone, so no PDU of a running command follows
    for s: slot_t do
      for c: cid_t do
        ctl_live[s][c] := false;
        ctl_sent[s][c] := 0;
      end;
    end;
  case OP_OPEN:
    queue_open := true;
    queue_pending := false;
  endswitch;
end;

-- engine: recall request after a write error, checked against the install
rule "engine takes a recall request"
  req_count > 0 & recq_count <= RECORDS - 1
==>
var r: request_t;
begin
  r := req[0];
  for i: 0..REQUESTS-1 do
    if i < REQUESTS - 1 then
      req[i] := req[i+1];
    end;
  end;
  undefine req[REQUESTS-1];
  req_count := req_count - 1;
  if ctx_state[r.slot] = CTX_ACTIVE & ctx_inst[r.slot] = r.inst then
    push_record(R_RETRY, r.slot, ctx_cid[r.slot], false, RS_WRITE, 0);
    ctx_state[r.slot] := CTX_RECALLED;
  end;
end;

-- engine: one PDU, header check, data write and verdict
rule "engine takes a PDU"
  stream_count > 0 & recq_count <= RECORDS - 2 & axi_count < WRITES
==>
var p: pdu_t;
    s: slot_t;
begin
  p := stream[0];
  s := p.slot;
  pop_stream();
  if !queue_open then
    -- beats of a closed queue are dropped without a record
  elsif p.kind = PDU_RESP then
    if ctx_state[s] = CTX_ACTIVE & ctx_cid[s] = p.cid then
      push_record(R_HEADER, s, p.cid, true, RS_NONE, 0);
      ctx_state[s] := CTX_FREE;
    elsif ctx_state[s] = CTX_RECALLED & ctx_cid[s] = p.cid then
      push_record(R_HEADER, s, p.cid, false, RS_NONE, 0);
      push_record(R_SLOT_FREE, s, p.cid, false, RS_NONE, 0);
      ctx_state[s] := CTX_FREE;
    else
      push_record(R_HEADER, s, p.cid, false, RS_NONE, 0);
    end;
  elsif ctx_state[s] = CTX_FREE | ctx_cid[s] != p.cid then
    assert p.stray "PDU of a running command dropped";
    push_record(R_DROPPED, s, p.cid, false, RS_NOCTX, 0);
  elsif ctx_state[s] = CTX_RECALLED then
    if p.success then
      push_record(R_SLOT_FREE, s, p.cid, false, RS_NONE, 0);
      ctx_state[s] := CTX_FREE;
    end;
  elsif !p.bounds_ok | p.datao != ctx_placed[s] then
    recall(s, RS_BOUNDS, p.success);
  else
    push_write(s, p.cid, p.datao);
    ctx_placed[s] := p.datao + 1;
    if p.digest_ok then
      push_record(R_PLACED, s, p.cid, p.success, RS_NONE, p.datao);
      if p.success then
        ctx_state[s] := CTX_FREE;
      end;
    else
      recall(s, RS_DIGEST, p.success);
    end;
  end;
end;

-- host: the oldest write lands and its response returns
ruleset okay: boolean do
  rule "host answers the oldest write"
    axi_count > 0 & (okay | write_errors < WRITE_ERRORS)
    & (okay | req_count < REQUESTS)
  ==>
  var w: write_t;
  begin
    w := axi[0];
    -- ownership and data
    assert sw_state[w.slot] = SW_BUSY & sw_inst[w.slot] = w.inst "write lands in a buffer the engine no longer owns";
    assert sw_cid[w.slot] = w.cid "write carries data of another command";
    for i: 0..WRITES-1 do
      if i < WRITES - 1 then
        axi[i] := axi[i+1];
      end;
    end;
    undefine axi[WRITES-1];
    axi_count := axi_count - 1;
    -- release records waiting on it, fail the later ones of its command
    for i: 0..RECORDS-1 do
      if i < recq_count & recq[i].ahead > 0 then
        if !okay & recq[i].slot = w.slot & (recq[i].kind = R_PLACED | recq[i].kind = R_HEADER) then
          recq[i].failed := true;
        end;
        recq[i].ahead := recq[i].ahead - 1;
      end;
    end;
    if !okay then
      write_failed[w.slot] := w.inst;
      write_failed_datao[w.slot] := w.datao;
      write_errors := write_errors + 1;
      req[req_count].slot := w.slot;
      req[req_count].inst := w.inst;
      req_count := req_count + 1;
    end;
  end;
end;

-- software reads one record
procedure software_reads(k: record_kind_t; s: slot_t; c: cid_t; f: boolean; r: reason_t; d: datao_t);
begin
  switch k
  case R_PLACED:
    assert sw_state[s] = SW_BUSY & sw_cid[s] = c "PLACED for a command that is not running";
    assert !(write_failed[s] = sw_inst[s] & write_failed_datao[s] <= d) "PLACED at or after a failed write";
    if f then
      sw_state[s] := SW_FREE;
    end;
  case R_HEADER:
    if f then
      assert sw_state[s] = SW_BUSY & sw_cid[s] = c "final HEADER for a command that is not running";
      assert write_failed[s] != sw_inst[s] "final HEADER after a failed write";
      sw_state[s] := SW_FREE;
    end;
  case R_RETRY:
    assert sw_state[s] = SW_BUSY & sw_cid[s] = c "RETRY for a command that is not running";
    assert r != RS_WRITE | write_failed[s] = sw_inst[s] "write-error RETRY for a command without one";
    assert !exists i: 0..WRITES-1 do i < axi_count & axi[i].slot = s & axi[i].inst = sw_inst[s] endexists "RETRY before the command's writes";
    sw_state[s] := SW_RETRIED;
  case R_SLOT_FREE:
    assert sw_state[s] = SW_RETRIED & sw_cid[s] = c "SLOT_FREE without a RETRY first";
    assert !exists i: 0..WRITES-1 do i < axi_count & axi[i].slot = s & axi[i].inst = sw_inst[s] endexists "SLOT_FREE before the command's writes";
    sw_state[s] := SW_FREE;
  case R_CMD_ERROR:
    assert r = RS_STATE "command refused for a reason software cannot cause";
  endswitch;
end;

rule "recall unit posts the oldest record"
  recq_count > 0 & recq[0].ahead = 0
==>
var e: entry_t;
begin
  e := recq[0];
  pop_record();
  -- every write of the PDU has its response
  assert e.kind != R_PLACED | !exists i: 0..WRITES-1 do i < axi_count & axi[i].slot = e.slot & axi[i].cid = e.cid & axi[i].datao = e.datao endexists "PLACED before the PDU's writes";
  assert !e.failed | write_failed[e.slot] = e.inst "record failed without a write error of its command";
  if e.failed & e.kind = R_PLACED then
    if e.final then
      software_reads(R_RETRY, e.slot, e.cid, false, RS_WRITE, 0);
      software_reads(R_SLOT_FREE, e.slot, e.cid, false, RS_NONE, 0);
    end;
  elsif e.failed & e.kind = R_HEADER & e.final then
    software_reads(R_RETRY, e.slot, e.cid, false, RS_WRITE, 0);
    software_reads(R_HEADER, e.slot, e.cid, false, RS_NONE, 0);
    software_reads(R_SLOT_FREE, e.slot, e.cid, false, RS_NONE, 0);
  else
    software_reads(e.kind, e.slot, e.cid, e.final, e.reason, e.datao);
  end;
end;

-- nothing left to do
rule "quiescent"
  cmdq_count = 0 & stream_count = 0 & axi_count = 0 & recq_count = 0 & req_count = 0
  & forall s: slot_t do sw_state[s] = SW_FREE endforall
==>
begin
end;

startstate
begin
  for s: slot_t do
    sw_state[s] := SW_FREE;
    sw_cid[s] := 0;
    sw_inst[s] := 0;
    sw_aborted[s] := false;
    sw_released[s] := false;
    write_failed[s] := 0;
    write_failed_datao[s] := 0;
    ctx_state[s] := CTX_FREE;
    ctx_cid[s] := 0;
    ctx_placed[s] := 0;
    ctx_inst[s] := 0;
    for c: cid_t do
      ctl_live[s][c] := false;
      ctl_sent[s][c] := 0;
    end;
  end;
  sw_closes := 0;
  pdu_faults := 0;
  write_errors := 0;
  strays := 0;
  queue_open := true;
  queue_pending := false;
  cmdq_count := 0;
  stream_count := 0;
  axi_count := 0;
  recq_count := 0;
  req_count := 0;
  undefine cmdq;
  undefine stream;
  undefine axi;
  undefine recq;
  undefine req;
end;

-- a slot the software holds is never reinstalled under it
invariant "context and software agree on the running command"
  forall s: slot_t do
    ctx_state[s] != CTX_FREE -> (sw_state[s] != SW_FREE & ctx_cid[s] = sw_cid[s])
  endforall;

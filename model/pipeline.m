-- Placement pipeline, cycle by cycle

const
  SLOTS: 2;
  OPS: 9;
  WRITES: 2;
  RECORDS: 3;
  INSTALLS: 2;

type
  slot_t: 0..SLOTS-1;
  gen_t: 0..INSTALLS;
  count_t: 0..OPS;
  state_t: enum { FREE, ACTIVE, PLACING, RECALLED };
  op_kind_t: enum { OP_INSTALL, OP_ABORT, OP_HEADER, OP_DATA, OP_END, OP_RECALL };
  record_kind_t: enum { R_PLACED, R_RETRY, R_SLOT_FREE, R_DROPPED, R_NONE };

  context_t: record
    state: state_t;
    gen: gen_t;
  end;

  op_t: record
    kind: op_kind_t;
    slot: slot_t;
    gen: gen_t;
    good: boolean;
    success: boolean;
  end;

  -- what leaves stage 5: at most one write beat or one record
  item_t: record
    valid: boolean;
    write: boolean;
    kind: record_kind_t;
    slot: slot_t;
    gen: gen_t;
    final: boolean;
  end;

  entry_t: record
    kind: record_kind_t;
    slot: slot_t;
    gen: gen_t;
    final: boolean;
    ahead: 0..WRITES;
    failed: boolean;
  end;

  write_t: record
    slot: slot_t;
    gen: gen_t;
  end;

var
  -- environment
  ops_left: count_t;
  installs: array [slot_t] of gen_t;
  open_slot: slot_t;
  open_valid: boolean;
  open_data: boolean;
  open_success: boolean;
  open_gen: gen_t;
  error_left: 0..1;
  drain_cycles: 0..31;

  -- software view of each slot
  owned: array [slot_t] of boolean;
  final_sent: array [slot_t] of boolean;
  retried: array [slot_t] of boolean;
  sw_gen: array [slot_t] of gen_t;

  -- the context as the stream order defines it
  truth: array [slot_t] of context_t;
  truth_open_recalled: boolean;

  -- stage 4 register and the op being worked on in stage 5
  in_valid: boolean;
  in_op: op_t;

  -- context bank and its cache
  ram: array [slot_t] of context_t;
  cache_valid: boolean;
  cache_slot: slot_t;
  cache_dirty: boolean;
  cache: context_t;
  filling: boolean;
  open_recalled: boolean;

  -- stages 6 and 7
  stage6: item_t;
  stage7: item_t;

  -- AXI writes, recall requests and records
  axi: array [0..WRITES-1] of write_t;
  axi_count: 0..WRITES;
  request_valid: boolean;
  request: write_t;
  recq: array [0..RECORDS-1] of entry_t;
  recq_count: 0..RECORDS;

-- the stream-order outcome of one op, applied to one context; open_recalled
-- is the queue's flag that its open PDU's command was recalled
procedure apply(var c: context_t; var open_recalled: boolean; op: op_t; var out: item_t);
begin
  out.valid := false;
  out.write := false;
  out.kind := R_NONE;
  out.slot := op.slot;
  out.gen := c.gen;
  out.final := false;
  switch op.kind
  case OP_INSTALL:
    c.state := ACTIVE;
    c.gen := op.gen;
  case OP_ABORT:
    if (c.state = ACTIVE | c.state = PLACING) & c.gen = op.gen then
      if c.state = PLACING then open_recalled := true; end;
      c.state := RECALLED;
      out.valid := true;
      out.kind := R_RETRY;
    end;
  case OP_RECALL:
    if (c.state = ACTIVE | c.state = PLACING) & c.gen = op.gen then
      if c.state = PLACING then open_recalled := true; end;
      c.state := RECALLED;
      out.valid := true;
      out.kind := R_RETRY;
    end;
  case OP_HEADER:
    if c.state = ACTIVE & c.gen = op.gen then
      c.state := PLACING;
    elsif c.state = RECALLED & c.gen = op.gen then
      if op.success then
        c.state := FREE;
        out.valid := true;
        out.kind := R_SLOT_FREE;
      end;
    else
      out.valid := true;
      out.kind := R_DROPPED;
    end;
  case OP_DATA:
    if c.state = PLACING then
      out.valid := true;
      out.write := true;
    end;
  case OP_END:
    if c.state = PLACING then
      out.valid := true;
      if op.good then
        out.kind := R_PLACED;
        out.final := op.success;
        if op.success then
          c.state := FREE;
        else
          c.state := ACTIVE;
        end;
      else
        out.kind := R_RETRY;
        out.final := op.success;
        if op.success then
          c.state := FREE;
        else
          c.state := RECALLED;
        end;
      end;
    elsif c.state = RECALLED & open_recalled then
      -- the end of a PDU that was open when its command was recalled
      if op.success then
        c.state := FREE;
        out.valid := true;
        out.kind := R_SLOT_FREE;
      end;
    end;
    open_recalled := false;
  endswitch;
end;

-- stage 4 takes an op only while the record queue has room for every
-- op already in the pipeline
function stage_ready(): boolean;
var inflight: 0..3;
begin
  inflight := 0;
  if in_valid then inflight := inflight + 1; end;
  if stage6.valid then inflight := inflight + 1; end;
  if stage7.valid then inflight := inflight + 1; end;
  return recq_count + inflight < RECORDS;
end;

function pending_request(s: slot_t; g: gen_t): boolean;
begin
  return request_valid & request.slot = s & request.gen = g;
end;

procedure push_entry(it: item_t);
begin
  assert recq_count < RECORDS "record queue overflow";
  recq[recq_count].kind := it.kind;
  recq[recq_count].slot := it.slot;
  recq[recq_count].gen := it.gen;
  recq[recq_count].final := it.final;
  recq[recq_count].ahead := axi_count;
  recq[recq_count].failed := pending_request(it.slot, it.gen) & it.kind = R_PLACED;
  recq_count := recq_count + 1;
end;

procedure software_reads(k: record_kind_t; s: slot_t; g: gen_t; f: boolean);
begin
  switch k
  case R_PLACED:
    assert owned[s] & !retried[s] & sw_gen[s] = g "PLACED for a command that is not running";
    if f then owned[s] := false; end;
  case R_RETRY:
    assert owned[s] & !retried[s] & sw_gen[s] = g "RETRY twice or for a command that is not running";
    assert !exists i: 0..WRITES-1 do i < axi_count & axi[i].slot = s endexists "RETRY before the command's writes";
    retried[s] := true;
    if f then owned[s] := false; end;
  case R_SLOT_FREE:
    assert owned[s] & retried[s] "SLOT_FREE without RETRY";
    owned[s] := false;
  else
  endswitch;
end;

-- One clock edge. The environment chooses the new op, whether the host
-- answers the oldest write and whether that answer is an error.
ruleset kind: op_kind_t; s: slot_t; good: boolean; success: boolean; answer: boolean; okay: boolean do
  rule "clock"
    -- a new op is only offered while stage 4 can take it
    (kind = OP_RECALL -> (s = 0 & good & !success))
    & (answer | okay)
    & (okay | (error_left > 0 & !request_valid))
    & (!answer -> okay)
    & (answer -> axi_count > 0)
    & ((ops_left = 0 & axi_count > 0) -> answer)
    & (kind = OP_INSTALL -> (!in_valid & ops_left > 0 & !owned[s] & installs[s] < INSTALLS & good & !success))
    & (kind = OP_ABORT -> (!in_valid & ops_left > 0 & owned[s] & !retried[s] & good & !success))
    & (kind = OP_HEADER -> (!in_valid & ops_left > 0 & !open_valid & good))
    & (kind = OP_DATA -> (!in_valid & ops_left > 0 & open_valid & open_slot = s & !open_data & good & !success))
    & (kind = OP_END -> (!in_valid & ops_left > 0 & open_valid & open_slot = s & !success))
  ==>
  var out: item_t;
      op: op_t;
      hit: boolean;
      w: write_t;
      e: entry_t;
      fired: boolean;
  begin
    -- completion channel: the oldest ready record leaves
    if recq_count > 0 & recq[0].ahead = 0 then
      e := recq[0];
      for i: 0..RECORDS-1 do
        if i < RECORDS - 1 then recq[i] := recq[i+1]; end;
      end;
      undefine recq[RECORDS-1];
      recq_count := recq_count - 1;
      if e.failed then
        if e.final then
          software_reads(R_RETRY, e.slot, e.gen, false);
          software_reads(R_SLOT_FREE, e.slot, e.gen, false);
        end;
      else
        software_reads(e.kind, e.slot, e.gen, false);
        if e.final then
          if e.kind = R_RETRY then
            software_reads(R_SLOT_FREE, e.slot, e.gen, false);
          else
            owned[e.slot] := false;
          end;
        end;
      end;
    end;

    -- B channel: the oldest write lands
    if answer then
      w := axi[0];
      assert owned[w.slot] & !retried[w.slot] & sw_gen[w.slot] = w.gen "write lands outside its command";
      for i: 0..WRITES-1 do
        if i < WRITES - 1 then axi[i] := axi[i+1]; end;
      end;
      undefine axi[WRITES-1];
      axi_count := axi_count - 1;
      for i: 0..RECORDS-1 do
        if i < recq_count & recq[i].ahead > 0 then
          if !okay & recq[i].slot = w.slot & recq[i].kind = R_PLACED then
            recq[i].failed := true;
          end;
          recq[i].ahead := recq[i].ahead - 1;
        end;
      end;
      if !okay then
        error_left := error_left - 1;
        request_valid := true;
        request := w;
      end;
    end;

    -- stage 7: a write beat takes its AW, a record joins the queue
    -- behind every write issued before it
    if stage7.valid then
      if stage7.write then
        axi[axi_count].slot := stage7.slot;
        axi[axi_count].gen := stage7.gen;
        axi_count := axi_count + 1;
      else
        push_entry(stage7);
      end;
    end;
    stage7 := stage6;
    undefine stage6;
    stage6.valid := false;

    -- stage 5: one op a cycle from the cache, a miss costs a write-back
    -- and a read, each a cycle on the single port
    fired := false;
    if filling then
      cache := ram[cache_slot];
      cache_valid := true;
      cache_dirty := false;
      filling := false;
    elsif in_valid then
      hit := cache_valid & cache_slot = in_op.slot;
      if hit then
        op := in_op;
        apply(cache, open_recalled, op, out);
        cache_dirty := true;
        -- the stream order outcome must be the same
        apply(truth[op.slot], truth_open_recalled, op, out);
        assert cache.state = truth[op.slot].state & cache.gen = truth[op.slot].gen
          & open_recalled = truth_open_recalled "pipeline context differs from stream order";
        stage6 := out;
        in_valid := false;
        undefine in_op;
        fired := true;
      elsif cache_valid & cache_dirty then
        ram[cache_slot] := cache;
        cache_dirty := false;
      else
        cache_slot := in_op.slot;
        cache_valid := false;
        undefine cache;
        filling := true;
      end;
    elsif cache_valid & cache_dirty then
      -- eager write-back while the port is idle
      ram[cache_slot] := cache;
      cache_dirty := false;
    end;

    -- stage 4: a recall request from the B channel goes first
    if !in_valid & request_valid & !(answer & !okay) & stage_ready() then
      in_valid := true;
      in_op.kind := OP_RECALL;
      in_op.slot := request.slot;
      in_op.gen := request.gen;
      in_op.good := true;
      in_op.success := false;
      request_valid := false;
      undefine request;
    elsif !in_valid & ops_left > 0 & kind != OP_RECALL & stage_ready() then
      ops_left := ops_left - 1;
      in_valid := true;
      in_op.kind := kind;
      in_op.slot := s;
      in_op.good := good;
      in_op.success := success;
      switch kind
      case OP_INSTALL:
        installs[s] := installs[s] + 1;
        in_op.gen := installs[s];
        owned[s] := true;
        retried[s] := false;
        final_sent[s] := false;
        sw_gen[s] := installs[s];
      case OP_HEADER:
        -- the controller only sends PDUs of the command software runs,
        -- or a stray one that matches no context
        if owned[s] then in_op.gen := sw_gen[s]; else in_op.gen := 0; end;
        open_gen := in_op.gen;
        open_valid := true;
        open_slot := s;
        open_data := false;
        open_success := success;
        in_op.success := success;
      case OP_DATA:
        in_op.gen := 0;
        open_data := true;
      case OP_END:
        in_op.gen := 0;
        in_op.success := open_success;
        -- the final PDU of the command that software runs
        if owned[s] & open_gen != 0 & open_gen = sw_gen[s] & open_success then final_sent[s] := true; end;
        open_valid := false;
      else
        in_op.gen := sw_gen[s];
      endswitch;
    end;

    -- once the ops are spent everything must drain
    if ops_left = 0 then
      assert drain_cycles < 30 | (!in_valid & !stage6.valid & !stage7.valid & axi_count = 0 & recq_count = 0 & !request_valid) "pipeline does not drain";
      if drain_cycles < 31 then drain_cycles := drain_cycles + 1; end;
      -- once drained, a command whose final PDU passed has its slot back
      assert drain_cycles < 30 | !exists i: slot_t do final_sent[i] & owned[i] endexists "final PDU passed but the slot is not freed";
    end;
  end;
end;

startstate
begin
  ops_left := OPS;
  for s: slot_t do
    installs[s] := 0;
    owned[s] := false;
    final_sent[s] := false;
    retried[s] := false;
    sw_gen[s] := 0;
    truth[s].state := FREE;
    truth[s].gen := 0;
    ram[s].state := FREE;
    ram[s].gen := 0;
  end;
  undefine open_slot;
  open_valid := false;
  open_data := false;
  open_success := false;
  open_gen := 0;
  error_left := 1;
  drain_cycles := 0;
  in_valid := false;
  undefine in_op;
  cache_valid := false;
  undefine cache_slot;
  cache_dirty := false;
  undefine cache;
  filling := false;
  open_recalled := false;
  truth_open_recalled := false;
  undefine stage6;
  stage6.valid := false;
  undefine stage7;
  stage7.valid := false;
  undefine axi;
  axi_count := 0;
  request_valid := false;
  undefine request;
  undefine recq;
  recq_count := 0;
end;

-- the cache and the bank together hold the stream-order context
invariant "cache and bank hold the stream-order context"
  forall s: slot_t do
    (cache_valid & cache_slot = s)
      ? (cache.state = truth[s].state & cache.gen = truth[s].gen)
      : (ram[s].state = truth[s].state & ram[s].gen = truth[s].gen)
  endforall;

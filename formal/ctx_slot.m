-- Context update slot of one slice, cycle by cycle, on one context index

-- We follow one context index of one slice through the 8-cycle slot. Two flows
-- hash to the index, every segment is looked up as its header arrives, and its
-- checksum verdict comes after a gap of any length. The update, the
-- buffer-arrival event and the timeout scanner each read the state in one phase
-- and write it back in a later one, and a read that falls between another
-- agent's read and write takes that agent's pending result. Payload is a
-- segment number, so lost or repeated data shows as a number reported twice or
-- never.

const
  SEQS: 2;
  MAX_SEGS: 3;
  QUEUE: 2;
  BUF_SEGS: 2;
  MAX_HELD: 2;
  TABLE: 2;
  MAX_BUFS: 3;
  GEN_MOD: 4;
  MAX_FLUSH: 1;

  -- state RAM port by slot phase
  PH_UPD_READ: 0;
  PH_ARV_READ: 2;
  PH_UPD_WRITE: 3;
  PH_SCAN_READ: 4;
  PH_ARV_WRITE: 5;
  PH_SCAN_WRITE: 6;
  PH_ARRIVE_EARLY: 2;
  PH_ARRIVE_LATE: 6;

  -- planted faults, all false in the design
  FAULT_NO_FORWARD: false;
  FAULT_SCAN_IGNORES_BUSY: false;
  FAULT_NO_GEN_CHECK: false;
  FAULT_MERGE_BEFORE_VERDICT: false;

type
  phase_t: 0..7;
  flow_t: 0..1;
  seq_t: 0..SEQS-1;
  count_t: 0..SEQS;
  gen_t: 0..GEN_MOD-1;
  buf_t: 0..MAX_BUFS-1;
  held_t: 0..MAX_HELD-1;
  qidx_t: 0..QUEUE-1;
  entry_t: 0..TABLE-1;
  verdict_t: enum { V_WAIT, V_PASS, V_FAIL };
  source_t: enum { SRC_NONE, SRC_UPD, SRC_ARV, SRC_SCAN };
  buf_state_t: enum { BUF_UNUSED, BUF_OWNED, BUF_DONE };

  -- valid, generation and flush-pending flops with the state and key words
  image_t: record
    valid: boolean;
    gen: gen_t;
    flush: boolean;
    key: flow_t;
    base: seq_t;
    count: count_t;
    held: array[seq_t] of boolean;
    bufs: 0..MAX_HELD;
    buf: array[held_t] of buf_t;
    req: boolean;
  end;

  header_t: record
    flow: flow_t;
    seq: seq_t;
    hit: boolean;
    gen: gen_t;
    verdict: verdict_t;
  end;

  entry_rec_t: record
    valid: boolean;
    gen: gen_t;
    answered: boolean;
    none: boolean;
    id: buf_t;
  end;

  write_t: record
    pending: boolean;
    img: image_t;
    read_gen: gen_t;
    request: boolean;
  end;

var
  phase: phase_t;
  mem: image_t;
  busy: 0..QUEUE+1;
  queue: array[qidx_t] of header_t;
  qcount: 0..QUEUE;
  table: array[entry_t] of entry_rec_t;
  upd_wr: write_t;
  arv_wr: write_t;
  scan_wr: write_t;
  latest: source_t;
  flush_cmd: boolean;
  stalled: boolean;

  -- bookkeeping of the checker
  sent: array[flow_t] of array[seq_t] of boolean;
  fate: array[flow_t] of array[seq_t] of boolean;
  nsent: 0..MAX_SEGS;
  nbuf: 0..MAX_BUFS;
  nflush: 0..MAX_FLUSH;
  buf_state: array[buf_t] of buf_state_t;

-- bookkeeping

procedure segment_done(f: flow_t; s: seq_t);
begin
  assert sent[f][s] "segment reported that never arrived";
  assert !fate[f][s] "segment reported twice";
  fate[f][s] := true;
end;

procedure buffer_done(b: buf_t);
begin
  assert buf_state[b] = BUF_OWNED "buffer reported or released twice";
  buf_state[b] := BUF_DONE;
end;

-- context images

function written(img: image_t): count_t;
begin
  if img.count < img.bufs * BUF_SEGS then
    return img.count;
  end;
  return img.bufs * BUF_SEGS;
end;

function waiting(img: image_t): boolean;
begin
  return img.valid & img.count > img.bufs * BUF_SEGS;
end;

function wants_buffer(img: image_t): boolean;
begin
  if !img.valid | img.req | img.bufs = MAX_HELD then
    return false;
  end;
  if img.bufs = 0 then
    return true;
  end;
  return written(img) > (img.bufs - 1) * BUF_SEGS;
end;

function closed(img: image_t): image_t;
var result: image_t;
begin
  undefine result;
  result.valid := false;
  result.gen := (img.gen + 1) % GEN_MOD;
  result.flush := false;
  return result;
end;

-- Merged, waiting and held segments all leave with the close: the first two
-- as the packet, the held ones as counted hole drops.
procedure report(img: image_t);
begin
  assert img.valid "close of a closed context";
  for r: 0..SEQS-1 do
    if r < img.count then
      segment_done(img.key, img.base + r);
    end;
  end;
  for s: seq_t do
    if img.held[s] then
      segment_done(img.key, s);
    end;
  end;
  for i: held_t do
    if i < img.bufs then
      buffer_done(img.buf[i]);
    end;
  end;
end;

function read_state(): image_t;
begin
  if !FAULT_NO_FORWARD then
    switch latest
    case SRC_UPD: return upd_wr.img;
    case SRC_ARV: return arv_wr.img;
    case SRC_SCAN: return scan_wr.img;
    else
    end;
  end;
  return mem;
end;

function free_entries(): 0..TABLE;
var n: 0..TABLE;
begin
  n := 0;
  for e: entry_t do
    if !table[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure commit(var wr: write_t; src: source_t);
var placed: boolean;
begin
  assert mem.gen = wr.read_gen "write-back over a context that changed after its read";
  mem := wr.img;
  if wr.request then
    placed := false;
    for e: entry_t do
      if !placed & !table[e].valid then
        table[e].valid := true;
        table[e].gen := wr.img.gen;
        table[e].answered := false;
        undefine table[e].none;
        undefine table[e].id;
        placed := true;
      end;
    end;
    assert placed "buffer request with a full table";
  end;
  if latest = src then
    latest := SRC_NONE;
  end;
  undefine wr;
  wr.pending := false;
end;

-- lookup as the header arrives

procedure lookup(f: flow_t; s: seq_t);
begin
  queue[qcount].flow := f;
  queue[qcount].seq := s;
  queue[qcount].hit := mem.valid & mem.key = f;
  queue[qcount].gen := mem.gen;
  queue[qcount].verdict := V_WAIT;
  qcount := qcount + 1;
  busy := busy + 1;
  sent[f][s] := true;
  nsent := nsent + 1;
end;

procedure pop();
begin
  for i: qidx_t do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  qcount := qcount - 1;
end;

-- update: read, decide in one cycle, write back at PH_UPD_WRITE

procedure update();
var
  h: header_t;
  cur: image_t;
  nxt: image_t;
  hit: boolean;
  stall: boolean;
  alone: boolean;
  close_first: boolean;
  flush_close: boolean;
  r: 0..SEQS;
begin
  h := queue[0];
  cur := read_state();
  nxt := cur;
  stall := false;
  alone := false;
  close_first := false;

  -- generation check and repeated lookup
  if h.gen = cur.gen | FAULT_NO_GEN_CHECK then
    hit := h.hit;
  else
    hit := cur.valid & cur.key = h.flow;
  end;
  assert !hit | cur.valid "segment taken as a hit on a closed context";

  -- merge decision
  if h.verdict != V_PASS then
    assert h.verdict = V_FAIL "update before the checksum verdict";
    alone := true;
    close_first := hit;
  elsif hit then
    if h.seq < cur.base then
      alone := true;
      close_first := true;
    elsif h.seq = cur.base + cur.count then
      if cur.count > cur.bufs * BUF_SEGS then
        stall := true;
      else
        nxt.count := nxt.count + 1;
        for s: seq_t do
          if nxt.held[s] & s = nxt.base + nxt.count then
            nxt.held[s] := false;
            nxt.count := nxt.count + 1;
          end;
        end;
      end;
    else
      r := h.seq - cur.base;
      if r < cur.bufs * BUF_SEGS then
        assert !cur.held[h.seq] "segment held twice";
        nxt.held[h.seq] := true;
      else
        alone := true;
        close_first := true;
      end;
    end;
  else
    close_first := cur.valid;
  end;

  -- in-order data without its buffer holds every close until the buffer arrives
  if close_first & waiting(cur) then
    stall := true;
  end;

  if !stall then
    if close_first then
      nxt := closed(cur);
    end;
    if !alone & !hit then
      nxt.valid := true;
      if !close_first then
        nxt.gen := (cur.gen + 1) % GEN_MOD;
      end;
      nxt.key := h.flow;
      nxt.base := h.seq;
      nxt.count := 1;
      for s: seq_t do
        nxt.held[s] := false;
      end;
      nxt.bufs := 0;
      nxt.req := false;
    end;
    flush_close := nxt.valid & nxt.flush & !waiting(nxt);
    if !flush_close & wants_buffer(nxt) & free_entries() = 0 then
      stall := true;
    end;
  end;

  stalled := stall;
  if !stall then
    -- checker effects of the decision
    if close_first then
      report(cur);
    end;
    if alone then
      segment_done(h.flow, h.seq);
    end;
    if flush_close then
      report(nxt);
      nxt := closed(nxt);
    end;

    upd_wr.pending := true;
    upd_wr.read_gen := cur.gen;
    upd_wr.request := wants_buffer(nxt);
    if upd_wr.request then
      nxt.req := true;
    end;
    upd_wr.img := nxt;
    latest := SRC_UPD;
    pop();
  end;
end;

-- buffer arrival: read at PH_ARV_READ, write at PH_ARV_WRITE

procedure arrival();
var
  e: entry_t;
  found: boolean;
  cur: image_t;
  nxt: image_t;
begin
  found := false;
  for i: entry_t do
    if !found & table[i].valid & table[i].answered then
      e := i;
      found := true;
    end;
  end;
  if found then
    cur := read_state();
    nxt := cur;
    if cur.valid & cur.gen = table[e].gen then
      if table[e].none then
        report(cur);
        nxt := closed(cur);
      else
        nxt.buf[nxt.bufs] := table[e].id;
        nxt.bufs := nxt.bufs + 1;
        nxt.req := false;
      end;
    elsif !table[e].none then
      buffer_done(table[e].id);
    end;
    undefine table[e];
    table[e].valid := false;

    arv_wr.pending := true;
    arv_wr.read_gen := cur.gen;
    arv_wr.request := wants_buffer(nxt);
    if arv_wr.request then
      nxt.req := true;
    end;
    arv_wr.img := nxt;
    latest := SRC_ARV;
  end;
end;

-- timeout scanner: read at PH_SCAN_READ, close at PH_SCAN_WRITE

procedure scan(expired: boolean);
var
  cur: image_t;
  nxt: image_t;
  idle: boolean;
begin
  cur := read_state();
  nxt := cur;
  idle := (busy = 0 | FAULT_SCAN_IGNORES_BUSY) & !waiting(cur);
  if cur.valid then
    if idle & (expired | cur.flush | flush_cmd) then
      report(cur);
      nxt := closed(cur);
    elsif flush_cmd then
      nxt.flush := true;
    end;
  end;
  flush_cmd := false;

  if cur.valid & (!nxt.valid | nxt.flush != cur.flush) then
    scan_wr.pending := true;
    scan_wr.read_gen := cur.gen;
    scan_wr.request := false;
    scan_wr.img := nxt;
    latest := SRC_SCAN;
  end;
end;

-- one clock cycle

function unanswered(): boolean;
begin
  return exists e: entry_t do table[e].valid & !table[e].answered end;
end;

-- Each input is offered only in the phase before the one that samples it,
-- which gives the same orders as offering it in every cycle. Headers arrive in
-- phase 2, inside the update's read-to-write window, and in phase 6, with the
-- scanner's close write.
ruleset arrive: 0..2*SEQS; verdict: 0..2; answer: 0..2; visit: 0..2; flush: 0..1 do
  rule "cycle"
    (arrive = 0 | ((phase = PH_ARRIVE_EARLY | phase = PH_ARRIVE_LATE)
                   & nsent < MAX_SEGS & qcount < QUEUE
                   & !sent[(arrive - 1) / SEQS][(arrive - 1) % SEQS]))
    & (verdict = 0 | (phase = (PH_UPD_READ + 7) % 8
                      & exists i: qidx_t do i < qcount & queue[i].verdict = V_WAIT end))
    & (answer = 0 | (phase = (PH_ARV_READ + 7) % 8 & unanswered()
                     & (answer = 2 | nbuf < MAX_BUFS)))
    & (visit = 0 | phase = PH_SCAN_READ)
    & (flush = 0 | (phase = (PH_SCAN_READ + 7) % 8 & !flush_cmd & nflush < MAX_FLUSH))
  ==>
  var done: boolean;
  begin
    -- inputs of the cycle
    if verdict != 0 then
      done := false;
      for i: qidx_t do
        if !done & i < qcount & queue[i].verdict = V_WAIT then
          queue[i].verdict := (verdict = 1 ? V_PASS : V_FAIL);
          done := true;
        end;
      end;
    end;

    if answer != 0 then
      done := false;
      for e: entry_t do
        if !done & table[e].valid & !table[e].answered then
          table[e].answered := true;
          table[e].none := (answer = 2);
          if answer = 1 then
            table[e].id := nbuf;
            buf_state[nbuf] := BUF_OWNED;
            nbuf := nbuf + 1;
          end;
          done := true;
        end;
      end;
    end;

    if flush = 1 then
      flush_cmd := true;
      nflush := nflush + 1;
    end;

    -- reads of the cycle see the state before its writes
    if arrive != 0 then
      lookup((arrive - 1) / SEQS, (arrive - 1) % SEQS);
    end;

    if phase = PH_UPD_READ & qcount > 0
       & (queue[0].verdict != V_WAIT | FAULT_MERGE_BEFORE_VERDICT) then
      update();
    end;

    if phase = PH_ARV_READ then
      arrival();
    end;

    if phase = PH_SCAN_READ & visit != 0 then
      scan(visit = 2);
    end;

    -- writes
    if phase = PH_UPD_WRITE & upd_wr.pending then
      commit(upd_wr, SRC_UPD);
      busy := busy - 1;
    end;

    if phase = PH_ARV_WRITE & arv_wr.pending then
      commit(arv_wr, SRC_ARV);
    end;

    if phase = PH_SCAN_WRITE & scan_wr.pending then
      commit(scan_wr, SRC_SCAN);
    end;

    phase := (phase + 1) % 8;
  end;
endruleset;

startstate
begin
  phase := 0;
  undefine mem;
  mem.valid := false;
  mem.gen := 0;
  mem.flush := false;
  busy := 0;
  undefine queue;
  qcount := 0;
  for e: entry_t do
    undefine table[e];
    table[e].valid := false;
  end;
  undefine upd_wr;
  upd_wr.pending := false;
  undefine arv_wr;
  arv_wr.pending := false;
  undefine scan_wr;
  scan_wr.pending := false;
  latest := SRC_NONE;
  flush_cmd := false;
  stalled := false;
  for f: flow_t do
    for s: seq_t do
      sent[f][s] := false;
      fate[f][s] := false;
    end;
  end;
  nsent := 0;
  nbuf := 0;
  nflush := 0;
  for b: buf_t do
    buf_state[b] := BUF_UNUSED;
  end;
end;

-- checks

function at_rest(): boolean;
begin
  return qcount = 0 & !upd_wr.pending & !arv_wr.pending & !scan_wr.pending
         & !mem.valid & !flush_cmd
         & forall e: entry_t do !table[e].valid end;
end;

invariant "every segment leaves exactly once"
  at_rest() ->
    forall f: flow_t do forall s: seq_t do sent[f][s] = fate[f][s] end end;

invariant "every buffer is reported or released"
  at_rest() -> forall b: buf_t do buf_state[b] != BUF_OWNED end;

invariant "busy counts the segments in flight"
  busy = qcount + (upd_wr.pending ? 1 : 0);

invariant "at most one segment waits for a buffer"
  mem.valid -> mem.count <= mem.bufs * BUF_SEGS + 1;

-- Every wait has a cause that the environment removes: a verdict or a buffer
-- response always comes, and the scanner visits every context.
invariant "a write waiting for a buffer has its request out"
  (mem.valid & latest = SRC_NONE & waiting(mem)) ->
    (mem.req & exists e: entry_t do table[e].valid & table[e].gen = mem.gen end);

invariant "a stalled update has a response to wait for"
  (stalled & phase > PH_UPD_READ & phase <= PH_ARV_READ) -> exists e: entry_t do table[e].valid end;

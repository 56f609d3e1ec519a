-- Context engine slot of one slice, cycle by cycle, on one context index

const
  SEQS: 3;
  OTHER_SEQS: 1;
  MAX_SEGS: 3;
  QUEUE: 2;
  BUF_SEGS: 2;
  TABLE: 2;
  MAX_BUFS: 4;
  GEN_MOD: 4;
  MAX_FLUSH: 1;

  -- slot phases
  PH_TAKE: 0;
  PH_SEG_READ: 1;
  PH_SCAN_READ: 3;
  PH_SCAN_DECIDE: 5;
  PH_WRITE: 7;
  PH_LOOKUP_EARLY: 2;
  PH_LOOKUP_MID: 4;
  PH_LOOKUP_LATE: 6;
  PH_ANSWER_EARLY: 1;
  PH_ANSWER_LATE: 4;

  -- planted faults, all false in the design
  FAULT_USE_LOOKUP_HIT: false;
  FAULT_SCAN_IGNORES_BUSY: false;
  FAULT_BUSY_FROM_TAKE: false;
  FAULT_MERGE_BEFORE_VERDICT: false;
  FAULT_SCAN_MISSES_LATE_LOOKUP: false;

type
  phase_t: 0..7;
  flow_t: 0..1;
  seq_t: 0..SEQS-1;
  count_t: 0..SEQS;
  gen_t: 0..GEN_MOD-1;
  buf_t: 0..MAX_BUFS-1;
  qidx_t: 0..QUEUE-1;
  entry_t: 0..TABLE-1;
  verdict_t: enum { V_WAIT, V_PASS, V_FAIL };
  role_t: enum { ROLE_AHEAD, ROLE_ALONE, ROLE_RELEASE };
  buf_state_t: enum { BUF_UNUSED, BUF_OWNED, BUF_DONE };
  wait_t: enum { WAIT_NONE, WAIT_FIRST, WAIT_AHEAD, WAIT_ALONE, WAIT_TABLE };

  -- valid and generation flops with the key and state words
  image_t: record
    valid: boolean;
    gen: gen_t;
    key: flow_t;
    base: seq_t;
    count: count_t;
    held: array[seq_t] of boolean;
    current: boolean;
    current_id: buf_t;
    ahead: boolean;
    ahead_entry: entry_t;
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
    role: role_t;
    answered: boolean;
    none: boolean;
    id: buf_t;
  end;

  job_t: record
    active: boolean;
    seg: header_t;
    wait: wait_t;
    entry: entry_t;
    img: image_t;
    stale: boolean;
    done: boolean;
  end;

  scan_t: record
    active: boolean;
    expired: boolean;
    lane: boolean;
    img: image_t;
    busy: boolean;
    close: boolean;
    stale: boolean;
  end;

var
  phase: phase_t;
  mem: image_t;
  ring: 0..QUEUE+1;
  lk_pending: boolean;
  queue: array[qidx_t] of header_t;
  qcount: 0..QUEUE;
  table: array[entry_t] of entry_rec_t;
  job: job_t;
  scan: scan_t;
  mark: boolean;

  -- bookkeeping of the checker
  sent: array[flow_t] of array[seq_t] of boolean;
  fate: array[flow_t] of array[seq_t] of boolean;
  nsent: 0..MAX_SEGS;
  nbuf: 0..MAX_BUFS;
  nflush: 0..MAX_FLUSH;
  flush_open: boolean;
  flush_gen: gen_t;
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

-- buffer table

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !table[e].valid end;
end;

function new_entry(role: role_t): entry_t;
var
  found: boolean;
  pick: entry_t;
begin
  found := false;
  for e: entry_t do
    if !found & !table[e].valid then
      pick := e;
      found := true;
    end;
  end;
  assert found "buffer request with a full table";
  table[pick].valid := true;
  table[pick].role := role;
  table[pick].answered := false;
  undefine table[pick].none;
  undefine table[pick].id;
  return pick;
end;

procedure free_entry(e: entry_t);
begin
  undefine table[e];
  table[e].valid := false;
end;

-- An entry that nobody owns is released as soon as its answer is in.
procedure settle(e: entry_t);
begin
  if table[e].valid & table[e].role = ROLE_RELEASE & table[e].answered then
    if !table[e].none then
      buffer_done(table[e].id);
    end;
    free_entry(e);
  end;
end;

-- contexts

function closed(img: image_t): image_t;
var result: image_t;
begin
  undefine result;
  result.valid := false;
  result.gen := img.gen;
  return result;
end;

-- The packet takes the in-order segments and the held ones count as hole
-- drops. The ahead buffer is released now if it has arrived, else on arrival.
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
  if img.current then
    buffer_done(img.current_id);
  end;
  if img.ahead then
    table[img.ahead_entry].role := ROLE_RELEASE;
    settle(img.ahead_entry);
  end;
end;

function room(img: image_t): 0..SEQS;
var n: 0..SEQS;
begin
  n := 0;
  if img.current then
    n := BUF_SEGS - (img.count % BUF_SEGS);
    if img.count > 0 & img.count % BUF_SEGS = 0 then
      n := 0;
    end;
  end;
  if n > SEQS then
    n := SEQS;
  end;
  return n;
end;

-- lookup as the header arrives

procedure lookup(f: flow_t; s: seq_t);
begin
  queue[qcount].flow := f;
  queue[qcount].seq := s;
  -- a context that the scanner closes in this slot reads as closed from phase 6 on
  queue[qcount].hit := mem.valid & mem.key = f
                       & !(scan.active & !isundefined(scan.close) && scan.close
                           & !FAULT_SCAN_MISSES_LATE_LOOKUP);
  queue[qcount].gen := mem.gen;
  queue[qcount].verdict := V_WAIT;
  qcount := qcount + 1;
  lk_pending := true;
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

function busy(): boolean;
begin
  return ring > 0;
end;

-- engine: the decision of one slot on the working copy

procedure open_context(var img: image_t; h: header_t);
begin
  img.valid := true;
  img.gen := (img.gen + 1) % GEN_MOD;
  img.key := h.flow;
  img.base := h.seq;
  img.count := 0;
  for s: seq_t do
    img.held[s] := false;
  end;
  img.current := false;
  undefine img.current_id;
  img.ahead := false;
  undefine img.ahead_entry;
end;

procedure request_ahead(var img: image_t);
begin
  if img.valid & !img.ahead & free_entry_exists() then
    img.ahead := true;
    img.ahead_entry := new_entry(ROLE_AHEAD);
  end;
end;

procedure deliver_alone();
begin
  if free_entry_exists() then
    job.entry := new_entry(ROLE_ALONE);
    job.wait := WAIT_ALONE;
  else
    job.wait := WAIT_TABLE;
  end;
end;

-- A segment in order goes into the room of the current buffer, or moves to
-- the ahead buffer once it has arrived.
procedure place_in_order();
var h: header_t;
begin
  h := job.seg;
  if room(job.img) > 0 then
    job.img.count := job.img.count + 1;
  elsif !job.img.ahead then
    request_ahead(job.img);
    if job.img.ahead then
      job.wait := WAIT_AHEAD;
    else
      job.wait := WAIT_TABLE;
    end;
  elsif !table[job.img.ahead_entry].answered then
    job.wait := WAIT_AHEAD;
  elsif table[job.img.ahead_entry].none then
    -- the context closes at what it delivered, the frame is dropped
    report(job.img);
    job.img := closed(job.img);
    segment_done(h.flow, h.seq);
  else
    if job.img.current then
      buffer_done(job.img.current_id);
    end;
    job.img.current := true;
    job.img.current_id := table[job.img.ahead_entry].id;
    free_entry(job.img.ahead_entry);
    job.img.ahead := false;
    undefine job.img.ahead_entry;
    job.img.count := job.img.count + 1;
    request_ahead(job.img);
  end;
  if job.img.valid then
    for s: seq_t do
      if job.img.held[s] & s = job.img.base + job.img.count then
        job.img.held[s] := false;
        job.img.count := job.img.count + 1;
      end;
    end;
  end;
end;

procedure decide();
var
  h: header_t;
  hit: boolean;
  r: 0..SEQS;
  window: 0..2*BUF_SEGS;
begin
  h := job.seg;

  -- repeated lookup
  if FAULT_USE_LOOKUP_HIT & h.gen = job.img.gen then
    hit := h.hit;
  else
    hit := job.img.valid & job.img.key = h.flow;
  end;
  assert !hit | job.img.valid "segment taken as a hit on a closed context";

  if h.verdict != V_PASS then
    assert h.verdict = V_FAIL "segment taken before its checksum verdict";
    if hit then
      report(job.img);
      job.img := closed(job.img);
    end;
    deliver_alone();
  elsif hit then
    window := 0;
    if job.img.current then
      window := BUF_SEGS * (1 + job.img.count / BUF_SEGS);
      if job.img.count > 0 & job.img.count % BUF_SEGS = 0 then
        window := job.img.count;
      end;
    end;
    if job.img.ahead then
      if table[job.img.ahead_entry].answered & !table[job.img.ahead_entry].none then
        window := window + BUF_SEGS;
      end;
    end;
    if h.seq < job.img.base then
      report(job.img);
      job.img := closed(job.img);
      deliver_alone();
    elsif h.seq = job.img.base + job.img.count then
      place_in_order();
    else
      r := h.seq - job.img.base;
      if r < window then
        assert !job.img.held[h.seq] "segment held twice";
        job.img.held[h.seq] := true;
      else
        report(job.img);
        job.img := closed(job.img);
        deliver_alone();
      end;
    end;
  else
    if job.img.valid then
      report(job.img);
      job.img := closed(job.img);
    end;
    if free_entry_exists() then
      open_context(job.img, h);
      job.img.ahead := true;
      job.img.ahead_entry := new_entry(ROLE_AHEAD);
      job.wait := WAIT_FIRST;
    else
      job.wait := WAIT_TABLE;
    end;
  end;
end;

-- engine: a waiting segment picks up its answer

procedure resume();
var h: header_t;
begin
  h := job.seg;
  switch job.wait
  case WAIT_FIRST:
    job.wait := WAIT_NONE;
    if table[job.img.ahead_entry].none then
      -- first buffer refused: the frame is dropped, the context stays closed
      free_entry(job.img.ahead_entry);
      job.img.ahead := false;
      job.img := closed(job.img);
      segment_done(h.flow, h.seq);
    else
      job.img.current := true;
      job.img.current_id := table[job.img.ahead_entry].id;
      free_entry(job.img.ahead_entry);
      job.img.ahead := false;
      undefine job.img.ahead_entry;
      job.img.count := 1;
      request_ahead(job.img);
    end;
  case WAIT_AHEAD:
    job.wait := WAIT_NONE;
    place_in_order();
  case WAIT_ALONE:
    job.wait := WAIT_NONE;
    if !table[job.entry].none then
      buffer_done(table[job.entry].id);
    end;
    free_entry(job.entry);
    segment_done(h.flow, h.seq);
  case WAIT_TABLE:
    job.wait := WAIT_NONE;
    decide();
  else
  end;
end;

function answer_in(): boolean;
begin
  switch job.wait
  case WAIT_FIRST, WAIT_AHEAD:
    return table[job.img.ahead_entry].answered;
  case WAIT_ALONE:
    return table[job.entry].answered;
  case WAIT_TABLE:
    return free_entry_exists();
  else
    return false;
  end;
end;

-- one clock cycle

function unanswered(): boolean;
begin
  return exists e: entry_t do table[e].valid & !table[e].answered end;
end;

-- Each input is offered only in the phases where its timing changes the
-- outcome. A lookup in phase 0 sees what one in phase 2 sees.
ruleset arrive: 0..2*SEQS; verdict: 0..2; answer: 0..2; visit: 0..2; flush: 0..1 do
  rule "cycle"
    (arrive = 0 | ((phase = PH_LOOKUP_EARLY | phase = PH_LOOKUP_MID | phase = PH_LOOKUP_LATE)
                   & nsent < MAX_SEGS & qcount < QUEUE
                   & !sent[(arrive - 1) / SEQS][(arrive - 1) % SEQS]
                   & ((arrive - 1) / SEQS = 0 | (arrive - 1) % SEQS < OTHER_SEQS)))
    & (verdict = 0 | (phase = (PH_TAKE + 7) % 8
                      & exists i: qidx_t do i < qcount & queue[i].verdict = V_WAIT end))
    & (answer = 0 | ((phase = PH_ANSWER_EARLY | phase = PH_ANSWER_LATE) & unanswered()
                     & (answer = 2 | nbuf < MAX_BUFS)))
    & (visit = 0 | phase = PH_SCAN_READ)
    & (flush = 0 | (phase = PH_SCAN_READ & nflush < MAX_FLUSH))
  ==>
  var
    done: boolean;
    lane: boolean;
  begin
    -- lookup result of the previous cycle enters the busy ring
    if lk_pending then
      ring := ring + 1;
      lk_pending := false;
    end;

    -- inputs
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
          settle(e);
          done := true;
        end;
      end;
    end;

    if flush = 1 then
      mark := true;
      nflush := nflush + 1;
      flush_open := mem.valid;
      flush_gen := mem.gen;
    end;

    if arrive != 0 then
      lookup((arrive - 1) / SEQS, (arrive - 1) % SEQS);
    end;

    -- engine
    if phase = PH_TAKE & !job.active & qcount > 0
       & (queue[0].verdict != V_WAIT | FAULT_MERGE_BEFORE_VERDICT) then
      job.active := true;
      job.seg := queue[0];
      job.wait := WAIT_NONE;
      undefine job.entry;
      job.done := false;
      pop();
      if FAULT_BUSY_FROM_TAKE then
        ring := ring - 1;
      end;
      undefine job.img;
    elsif phase = PH_TAKE & job.active & job.wait != WAIT_NONE & answer_in() then
      job.done := false;
      resume();
      job.done := true;
    end;

    if phase = PH_SEG_READ & job.active & !job.done & job.wait = WAIT_NONE
       & isundefined(job.img.valid) then
      job.img := mem;
      job.stale := false;
      decide();
    end;

    -- scanner
    if phase = PH_SCAN_READ then
      lane := exists e: entry_t do
                table[e].valid & table[e].role = ROLE_AHEAD
                & table[e].answered & table[e].none
              end
              & !(job.active & job.wait != WAIT_NONE);
      if visit != 0 | lane then
        scan.active := true;
        scan.expired := (visit = 2);
        scan.lane := lane;
        scan.img := mem;
        scan.stale := false;
        scan.busy := busy();
      end;
    end;

    -- a lookup of phase 4 has entered the ring by the decision
    if phase = PH_SCAN_DECIDE & scan.active then
      if !FAULT_SCAN_MISSES_LATE_LOOKUP then
        scan.busy := scan.busy | busy();
      end;
      scan.close := scan.img.valid & (!scan.busy | FAULT_SCAN_IGNORES_BUSY)
                    & (scan.expired | scan.lane | mark);
    end;

    -- writes
    if phase = PH_WRITE & job.active then
      if job.done | !isundefined(job.img.valid) then
        assert !job.stale "engine write-back over a context that changed after its read";
        if job.img.valid & (!mem.valid | mem.gen != job.img.gen) then
          mark := false;
        end;
        mem := job.img;
        if scan.active then
          scan.stale := true;
        end;
      end;
      if job.wait = WAIT_NONE then
        undefine job;
        job.active := false;
        if !FAULT_BUSY_FROM_TAKE then
          ring := ring - 1;
        end;
      end;
      job.done := false;
    end;

    if phase = PH_WRITE & scan.active then
      if scan.close then
        assert !scan.stale "scanner close over a context that changed after its read";
        assert forall i: qidx_t do i >= qcount | !queue[i].hit end
          "scanner close behind a lookup that found the context open";
        report(scan.img);
        mem := closed(scan.img);
        if job.active then
          job.stale := true;
        end;
        mark := false;
      elsif !scan.img.valid then
        mark := false;
      end;
      undefine scan;
      scan.active := false;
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
  mark := false;
  ring := 0;
  lk_pending := false;
  undefine queue;
  qcount := 0;
  for e: entry_t do
    undefine table[e];
    table[e].valid := false;
  end;
  undefine job;
  job.active := false;
  undefine scan;
  scan.active := false;
  flush_open := false;
  flush_gen := 0;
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
  return qcount = 0 & !job.active & !scan.active & !lk_pending & !mem.valid
         & forall e: entry_t do !table[e].valid end;
end;

invariant "every segment leaves exactly once"
  at_rest() ->
    forall f: flow_t do forall s: seq_t do sent[f][s] = fate[f][s] end end;

invariant "every buffer is reported or released"
  at_rest() -> forall b: buf_t do buf_state[b] != BUF_OWNED end;

invariant "a closed context holds no buffer"
  !mem.valid -> !exists e: entry_t do table[e].valid & table[e].role = ROLE_AHEAD
                                         & !(job.active & job.wait != WAIT_NONE) end;

invariant "a context open at a flush keeps its mark until it closes"
  (flush_open & mem.valid & mem.gen = flush_gen) -> mark;

invariant "busy counts the segments between lookup and write-back"
  !FAULT_BUSY_FROM_TAKE ->
    ring + (lk_pending ? 1 : 0) = qcount + (job.active ? 1 : 0);

-- Every wait has a cause that the environment removes: a verdict or a buffer
-- answer always comes, and the scanner visits every context.
function wait_has_cause(): boolean;
begin
  switch job.wait
  case WAIT_FIRST, WAIT_AHEAD:
    return table[job.img.ahead_entry].valid;
  case WAIT_ALONE:
    return table[job.entry].valid;
  case WAIT_TABLE:
    return exists e: entry_t do !table[e].valid | table[e].role = ROLE_RELEASE end;
  else
    return true;
  end;
end;

invariant "a waiting segment has an answer to wait for"
  job.active -> wait_has_cause();

-- reachability of the cases the checks are about
cover "a segment is held out of order"
  mem.valid & exists s: seq_t do mem.held[s] end;

cover "the engine waits for an ahead buffer"
  job.active & job.wait = WAIT_AHEAD;

cover "the scanner skips a busy open context"
  scan.active & scan.busy & scan.img.valid;

cover "the scanner closes on a flush mark"
  scan.active & !isundefined(scan.close) && scan.close & mark & !scan.expired & !scan.lane;

cover "the none lane closes a context"
  scan.active & !isundefined(scan.close) && scan.close & scan.lane;

cover "a lookup meets a close in phase 6"
  phase = PH_WRITE & lk_pending & scan.active & !isundefined(scan.close) && scan.close;

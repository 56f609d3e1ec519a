-- Egress ordering of the tile: write bursts, B responses, used elements and
-- buffer releases

const
  SLICES: 2;
  WRITES: 2;
  BEATS: 2;
  FIFO: 2;
  HOLD: 2;
  RESETS: 1;

  -- slice 0 returns one buffer, to keep the run under five minutes
  RELEASERS: 1;
  RELEASES: 1;

  -- the slave is reset with the core, as AXI requires
  PARTNER_RESET: true;

  -- W beats may pass their AW, as the root lets them
  W_AHEAD_OF_AW: true;

  -- planted faults, all false in the design
  FAULT_EARLY_RELEASE: false;
  FAULT_COUNT_AT_HANDSHAKE: false;
  FAULT_B_REGISTER_KEPT: false;
  FAULT_W_ANY_ORDER: false;
  FAULT_RELEASE_UNHELD: false;

type
  slice_t: 0..SLICES-1;
  write_t: 0..WRITES-1;
  count_t: 0..WRITES;
  beat_t: 0..BEATS;
  epoch_t: 0..RESETS;
  kind_t: enum { ITEM_BURST, ITEM_ELEMENT, ITEM_RELEASE };

  item_t: record
    kind: kind_t;
    write: write_t;
    upto: count_t;
  end;

  fifo_t: record
    items: array[0..FIFO-1] of item_t;
    count: 0..FIFO;
  end;

  held_t: record
    release: boolean;
    upto: count_t;
    tag: count_t;
  end;

  aw_t: record
    valid: boolean;
    id: slice_t;
    write: write_t;
  end;

  w_t: record
    valid: boolean;
    id: slice_t;
    last: boolean;
  end;

  b_t: record
    valid: boolean;
    id: slice_t;
    write: write_t;
    epoch: epoch_t;
  end;

  pending_t: record
    id: slice_t;
    write: write_t;
    epoch: epoch_t;
    beats: beat_t;
  end;

  cpl_t: record
    valid: boolean;
    slice: slice_t;
    upto: count_t;
  end;

  -- a release covers every write its slice sent before it
  ret_t: record
    valid: boolean;
    slice: slice_t;
    upto: count_t;
  end;

var
  -- slices
  bursts: array[slice_t] of count_t;
  covered: array[slice_t] of count_t;
  released: array[slice_t] of 0..RELEASES;
  fifo: array[slice_t] of fifo_t;

  -- root: AW output register, queue of bursts whose W beats are due, W output register
  order: array[0..SLICES-1] of slice_t;
  norder: 0..SLICES;
  beats_left: array[slice_t] of beat_t;
  aw: aw_t;
  w: w_t;
  entered: array[slice_t] of count_t;

  -- completion unit
  held: array[slice_t] of array[0..HOLD-1] of held_t;
  nheld: array[slice_t] of 0..HOLD;
  bcount: array[slice_t] of count_t;
  b_in: b_t;
  cpl: cpl_t;
  ret: ret_t;

  -- write slave, writes in AW order
  slave: array[0..SLICES*WRITES-1] of pending_t;
  nslave: 0..SLICES*WRITES;
  early_beats: 0..BEATS;
  early_id: slice_t;

  -- bookkeeping of the checker
  epoch: epoch_t;
  resets: 0..RESETS;
  answered: array[slice_t] of array[write_t] of boolean;
  seen: array[slice_t] of count_t;
  reset_in_burst: boolean;
  reset_with_writes: boolean;

procedure push(s: slice_t; it: item_t);
begin
  fifo[s].items[fifo[s].count] := it;
  fifo[s].count := fifo[s].count + 1;
end;

procedure pop(s: slice_t);
begin
  for i: 0..FIFO-2 do
    fifo[s].items[i] := fifo[s].items[i + 1];
  end;
  undefine fifo[s].items[FIFO - 1];
  fifo[s].count := fifo[s].count - 1;
end;

procedure clear_all();
begin
  undefine order;
  norder := 0;
  for s: slice_t do
    beats_left[s] := 0;
    bursts[s] := 0;
    covered[s] := 0;
    released[s] := 0;
    undefine fifo[s];
    fifo[s].count := 0;
    entered[s] := 0;
    undefine held[s];
    nheld[s] := 0;
    bcount[s] := 0;
    seen[s] := 0;
    for k: write_t do
      answered[s][k] := false;
    end;
  end;
  undefine aw;
  aw.valid := false;
  undefine w;
  w.valid := false;
  undefine cpl;
  cpl.valid := false;
  undefine ret;
  ret.valid := false;
end;

-- slices

ruleset s: slice_t do
  rule "slice sends a write burst"
    bursts[s] < WRITES & fifo[s].count < FIFO
  ==>
  var it: item_t;
  begin
    undefine it;
    it.kind := ITEM_BURST;
    it.write := bursts[s];
    push(s, it);
    bursts[s] := bursts[s] + 1;
  end;

  rule "slice sends a used element"
    covered[s] < bursts[s] & fifo[s].count < FIFO
  ==>
  var it: item_t;
  begin
    undefine it;
    it.kind := ITEM_ELEMENT;
    it.upto := bursts[s];
    push(s, it);
    covered[s] := bursts[s];
  end;

  -- The planted fault sends the release straight to the buffer port, as the
  -- slice's buffer table once did.
  rule "slice sends a buffer release"
    s < RELEASERS & released[s] < RELEASES & fifo[s].count < FIFO
    & (!FAULT_RELEASE_UNHELD | !ret.valid)
  ==>
  var it: item_t;
  begin
    if FAULT_RELEASE_UNHELD then
      ret.valid := true;
      ret.slice := s;
      ret.upto := bursts[s];
    else
      undefine it;
      it.kind := ITEM_RELEASE;
      it.upto := bursts[s];
      push(s, it);
    end;
    released[s] := released[s] + 1;
  end;
endruleset;

-- root

-- A slice's W beats follow its AW in its own stream, so its address and
-- elements wait until those beats have gone.
ruleset s: slice_t do
  rule "root takes a write address"
    beats_left[s] = 0 & fifo[s].count > 0 & fifo[s].items[0].kind = ITEM_BURST & !aw.valid
  ==>
  begin
    aw.valid := true;
    aw.id := s;
    aw.write := fifo[s].items[0].write;
    order[norder] := s;
    norder := norder + 1;
    beats_left[s] := BEATS;
    if !FAULT_COUNT_AT_HANDSHAKE then
      entered[s] := entered[s] + 1;
    end;
    pop(s);
  end;

  rule "root passes a used element or release"
    beats_left[s] = 0 & fifo[s].count > 0 & fifo[s].items[0].kind != ITEM_BURST
    & nheld[s] < HOLD
  ==>
  begin
    held[s][nheld[s]].release := fifo[s].items[0].kind = ITEM_RELEASE;
    held[s][nheld[s]].upto := fifo[s].items[0].upto;
    held[s][nheld[s]].tag := entered[s];
    nheld[s] := nheld[s] + 1;
    pop(s);
  end;

  -- W beats come from the oldest queued burst only
  rule "root sends a W beat"
    beats_left[s] > 0 & !w.valid & (W_AHEAD_OF_AW | !aw.valid)
    & (order[0] = s | FAULT_W_ANY_ORDER)
  ==>
  var at: 0..SLICES;
  begin
    w.valid := true;
    w.id := s;
    w.last := (beats_left[s] = 1);
    beats_left[s] := beats_left[s] - 1;
    if beats_left[s] = 0 then
      at := SLICES;
      for i: 0..SLICES-1 do
        if at = SLICES & i < norder then
          if order[i] = s then
            at := i;
          end;
        end;
      end;
      for j: 0..SLICES-2 do
        if j >= at & j + 1 < norder then
          order[j] := order[j + 1];
        end;
      end;
      undefine order[norder - 1];
      norder := norder - 1;
    end;
  end;
endruleset;

-- write slave

rule "slave takes AW"
  aw.valid
==>
begin
  slave[nslave].id := aw.id;
  slave[nslave].write := aw.write;
  slave[nslave].epoch := epoch;
  slave[nslave].beats := early_beats;
  if early_beats > 0 then
    assert early_id = aw.id "W beat of another burst";
  end;
  early_beats := 0;
  undefine early_id;
  nslave := nslave + 1;
  if FAULT_COUNT_AT_HANDSHAKE then
    entered[aw.id] := entered[aw.id] + 1;
  end;
  undefine aw;
  aw.valid := false;
end;

-- A beat ahead of its AW waits in the slave until the AW comes.
rule "slave takes a W beat"
  w.valid
==>
var done: boolean;
begin
  done := false;
  for i: 0..SLICES*WRITES-1 do
    if !done & i < nslave & slave[i].beats < BEATS then
      assert slave[i].id = w.id "W beat of another burst";
      slave[i].beats := slave[i].beats + 1;
      assert (slave[i].beats = BEATS) = w.last "WLAST on the wrong beat";
      done := true;
    end;
  end;
  if !done then
    assert early_beats < BEATS "W beats of two bursts ahead of their AW";
    if early_beats > 0 then
      assert early_id = w.id "W beat of another burst";
    end;
    early_id := w.id;
    early_beats := early_beats + 1;
    assert (early_beats = BEATS) = w.last "WLAST on the wrong beat";
  end;
  undefine w;
  w.valid := false;
end;

-- Any ID may answer, but only with its oldest write.
ruleset i: 0..SLICES*WRITES-1 do
  rule "slave answers a write"
    i < nslave & slave[i].beats = BEATS & !b_in.valid
    & !exists j: 0..SLICES*WRITES-1 do j < i & slave[j].id = slave[i].id end
  ==>
  begin
    b_in.valid := true;
    b_in.id := slave[i].id;
    b_in.write := slave[i].write;
    b_in.epoch := slave[i].epoch;
    for k: 0..SLICES*WRITES-2 do
      if k >= i then
        slave[k] := slave[k + 1];
      end;
    end;
    undefine slave[SLICES*WRITES - 1];
    nslave := nslave - 1;
  end;
endruleset;

-- completion unit

rule "B response counted"
  b_in.valid
==>
begin
  assert b_in.epoch = epoch "B response from before the reset counted";
  assert bcount[b_in.id] < entered[b_in.id] "B response without an outstanding write";
  assert b_in.write = bcount[b_in.id] "B response out of order for its ID";
  answered[b_in.id][b_in.write] := true;
  bcount[b_in.id] := bcount[b_in.id] + 1;
  undefine b_in;
  b_in.valid := false;
end;

ruleset s: slice_t do
  rule "used element or release leaves"
    nheld[s] > 0 & (held[s][0].release -> !ret.valid) & (!held[s][0].release -> !cpl.valid)
    & (held[s][0].tag <= bcount[s]
       | (FAULT_EARLY_RELEASE & held[s][0].tag <= bcount[s] + 1))
  ==>
  begin
    if held[s][0].release then
      ret.valid := true;
      ret.slice := s;
      ret.upto := held[s][0].upto;
    else
      cpl.valid := true;
      cpl.slice := s;
      cpl.upto := held[s][0].upto;
    end;
    for i: 0..HOLD-2 do
      held[s][i] := held[s][i + 1];
    end;
    undefine held[s][HOLD - 1];
    nheld[s] := nheld[s] - 1;
  end;
endruleset;

rule "host takes a used element"
  cpl.valid
==>
begin
  assert cpl.upto > seen[cpl.slice] "used elements of a slice out of order";
  for k: write_t do
    if k < cpl.upto then
      assert answered[cpl.slice][k] "used element visible before the B response of its data";
    end;
  end;
  seen[cpl.slice] := cpl.upto;
  undefine cpl;
  cpl.valid := false;
end;

rule "host takes a buffer release"
  ret.valid
==>
begin
  for k: write_t do
    if k < ret.upto then
      assert answered[ret.slice][k] "buffer returned before the B response of an earlier write";
    end;
  end;
  undefine ret;
  ret.valid := false;
end;

-- core reset

rule "core reset"
  resets < RESETS
==>
begin
  reset_in_burst := exists s: slice_t do beats_left[s] > 0 & beats_left[s] < BEATS end;
  reset_with_writes := nslave > 0 | b_in.valid;
  clear_all();
  if !FAULT_B_REGISTER_KEPT then
    undefine b_in;
    b_in.valid := false;
  end;
  if PARTNER_RESET then
    undefine slave;
    nslave := 0;
    early_beats := 0;
    undefine early_id;
  end;
  resets := resets + 1;
  epoch := epoch + 1;
end;

startstate
begin
  clear_all();
  undefine b_in;
  b_in.valid := false;
  undefine slave;
  nslave := 0;
  early_beats := 0;
  undefine early_id;
  epoch := 0;
  resets := 0;
  reset_in_burst := false;
  reset_with_writes := false;
end;

-- checks

function at_rest(): boolean;
begin
  return !aw.valid & !w.valid & !b_in.valid & !cpl.valid & !ret.valid & norder = 0
         & nslave = 0 & early_beats = 0
         & forall s: slice_t do
             bursts[s] = WRITES & covered[s] = WRITES
             & released[s] = (s < RELEASERS ? RELEASES : 0)
             & fifo[s].count = 0
             & nheld[s] = 0 & seen[s] = WRITES
           end;
end;

liveness "every slice finishes its writes and elements"
  at_rest();

-- reachability of the cases the checks are about
cover "an element waits for a B response"
  exists s: slice_t do nheld[s] > 0 & !held[s][0].release & held[s][0].tag > bcount[s] end;

cover "a release waits for a B response"
  exists s: slice_t do nheld[s] > 0 & held[s][0].release & held[s][0].tag > bcount[s] end;

cover "an address goes out while another burst's beats are due"
  norder = SLICES;

cover "the slave holds writes of both slices"
  exists i: 0..SLICES*WRITES-1 do exists j: 0..SLICES*WRITES-1 do
    i < nslave & j < nslave & slave[i].id != slave[j].id
  end end;

cover "the core resets in the middle of a burst"
  reset_in_burst;

cover "the core resets with writes awaiting B"
  reset_with_writes;

cover "a W beat passes its AW"
  early_beats > 0;

const
  NLINE: 2;
  NWORD: 2;
  NWAY: 2;
  NAGE: 2;
  SQ_DEPTH: 2;
  NSEQ: 4;
  STORES0: 3;
  STORES1: 1;
  LOADS0: 1;
  LOADS1: 1;
  INJECTS: 1;

  -- a read of the word that port B writes in the same cycle
  GARBLED: NAGE;

  -- entry c is the reserved entry of core c
  NONE: 2;

  -- fixes, each a switch so that the hazard it closes can be shown
  MATCH_UPDATE: true;
  DATA_BYPASS: true;
  TAG_BYPASS: true;
  SCRUB_DROP: true;
  REFUSE_SQUASH: true;
  REFUSE_SEQ_DROP: true;
  CLOSE_AFTER_RETIRE: true;
  FILL_TAKEN_GUARD: true;
  FILL_WRITE_GUARD: true;

  -- rules of the bank organized for 75 MHz: a replayed load takes its port's turn, and a
  -- fill answer is merged in the cycle after its decision
  REPLAY_FIRST: false;
  ANSWER_STAGE: true;

  -- an install over a dirty victim reads each victim word in the cycle that writes the fill
  -- word, so the eviction buffer is set before its words land. A load that finds its word
  -- not landed goes back to stage 1 at once, and the eviction is written only once every
  -- word has landed.
  VICTIM_IN_WRITE: true;
  VICTIM_GUARD: true;
  EVICT_AFTER_LANDING: true;

  -- progress run: after PATIENCE cycles without a completion the environment acts
  -- whenever it can, and a completion must follow within LIMIT cycles
  PROGRESS: false;
  PATIENCE: 2;
  LIMIT: 10;

type
  core_t: 0..1;
  line_t: scalarset(NLINE);
  word_t: 0..NWORD-1;
  way_t: scalarset(NWAY);
  -- a copy of a word holds its age: 0 is the last value accepted, 1 anything older
  age_t: 0..NAGE-1;
  value_t: 0..NAGE;
  seq_t: 0..NSEQ-1;
  entry_t: 0..1;
  entry_opt_t: 0..NONE;
  stage_t: 2..5;
  words_t: array [word_t] of age_t;
  mask_t: array [word_t] of boolean;

  store_t: record
    line: line_t;
    word: word_t;
  end;

  -- a returned load waits in the bank for the next install, then goes first
  load_state_t: enum { LOAD_IDLE, LOAD_ISSUE, LOAD_WAIT, LOAD_RETURNED, LOAD_READY };

  port_t: record
    queue: array [0..SQ_DEPTH-1] of store_t;
    count: 0..SQ_DEPTH;
    sent: 0..SQ_DEPTH;
    head: seq_t;
    load: load_state_t;
    load_line: line_t;
    load_word: word_t;
    forward: boolean;
    stores_left: 0..3;
    loads_left: 0..2;
  end;

  kind_t: enum { LOAD, STORE };

  lookup_t: record
    valid: boolean;
    read: boolean;
    port: core_t;
    kind: kind_t;
    line: line_t;
    word: word_t;
    seq: seq_t;
    hit: boolean;
    way: way_t;
    data: value_t;
    flipped: boolean;
    entries: array [entry_t] of boolean;
    fills: array [core_t] of boolean;
    evicts: array [core_t] of boolean;
    fill_read: boolean;
    fill_data: value_t;
  end;

  response_kind_t: enum { RSP_NONE, RSP_LOAD, RSP_ACCEPT, RSP_REFUSE };

  response_t: record
    kind: response_kind_t;
    port: core_t;
    seq: seq_t;
  end;

  way_rec_t: record
    valid: boolean;
    line: line_t;
    data: words_t;
    dirty: mask_t;
    flipped: mask_t;
  end;

  entry_state_t: enum { FREE, OPEN, CLOSED };

  wb_entry_t: record
    state: entry_state_t;
    line: line_t;
    mask: mask_t;
    data: words_t;
  end;

  miss_state_t: enum { MISS_FREE, MISS_BOOKED, MISS_ANSWERED, MISS_FILLED, MISS_ATTACHED };

  miss_t: record
    state: miss_state_t;
    line: line_t;
    word: word_t;
    fill_core: core_t;
    data: words_t;
  end;

  evict_t: record
    valid: boolean;
    line: line_t;
    data: words_t;
    mask: mask_t;
    landed: mask_t;
  end;

  scrub_t: record
    valid: boolean;
    way: way_t;
    word: word_t;
    data: age_t;
    written: boolean;
  end;

  port_b_kind_t: enum { PB_IDLE, PB_INSTALL, PB_DRAIN };

  pending_t: record
    valid: boolean;
    line: line_t;
    word: word_t;
    data: age_t;
  end;

  -- a core's S2B_FILL_LINE holding the head of the answer queue
  head_t: record
    busy: boolean;
    core: core_t;
  end;

  -- words of a taken line still to be written into the fill line memory
  fill_write_t: record
    busy: boolean;
    core: core_t;
    word: word_t;
  end;

  data_write_t: record
    valid: boolean;
    way: way_t;
    word: word_t;
  end;

  port_b_t: record
    kind: port_b_kind_t;
    step: 0..3;
    way: way_t;
    core: core_t;
    entry: entry_t;
  end;

var
  port: array [core_t] of port_t;
  rr: core_t;

  pipe: array [stage_t] of lookup_t;
  response: response_t;

  ways: array [way_t] of way_rec_t;
  wb: array [entry_t] of wb_entry_t;
  miss: array [core_t] of miss_t;
  evict: array [core_t] of evict_t;
  scrub: scrub_t;
  port_b: port_b_t;
  victim_land: fill_write_t;
  refused: array [core_t] of boolean;
  refused_seq: array [core_t] of seq_t;
  injects_left: 0..INJECTS;
  head: head_t;
  fill_write: fill_write_t;

  -- the port B data write of the current cycle, cleared before the cycle ends
  pb_write: data_write_t;

  sdram: array [line_t] of words_t;

  -- checker state
  next_accept: array [core_t] of seq_t;
  waited: 0..LIMIT;
  completed: boolean;
  -- fill answers decided and merged in the next cycle
  pending: array [core_t] of pending_t;

-- table searches

function open_of(x: line_t): entry_opt_t;
begin
  for e: entry_t do
    if wb[e].state = OPEN then if wb[e].line = x then return e; endif; endif;
  endfor;
  return NONE;
end;

function closed_of(x: line_t): entry_opt_t;
begin
  for e: entry_t do
    if wb[e].state = CLOSED then if wb[e].line = x then return e; endif; endif;
  endfor;
  return NONE;
end;

function in_flight(k: core_t): boolean;
begin
  return miss[k].state = MISS_BOOKED | miss[k].state = MISS_ANSWERED | miss[k].state = MISS_FILLED;
end;

function has_line(k: core_t): boolean;
begin
  return miss[k].state = MISS_ANSWERED | miss[k].state = MISS_FILLED;
end;

function resident(x: line_t): boolean;
begin
  for y: way_t do
    if ways[y].valid then if ways[y].line = x then return true; endif; endif;
  endfor;
  return false;
end;

function filling(x: line_t): boolean;
begin
  for k: core_t do
    if in_flight(k) then
      if miss[k].line = x then return true; endif;
    endif;
  endfor;
  return false;
end;

function evicting(x: line_t): boolean;
begin
  for k: core_t do
    if evict[k].valid then if evict[k].line = x then return true; endif; endif;
  endfor;
  return false;
end;

-- open entry first, then closed entry, then the base value
function merged(x: line_t; w: word_t; base: value_t): value_t;
var o, k: entry_opt_t;
begin
  o := open_of(x);
  k := closed_of(x);
  if o != NONE then if wb[o].mask[w] then return wb[o].data[w]; endif; endif;
  if k != NONE then if wb[k].mask[w] then return wb[k].data[w]; endif; endif;
  return base;
end;

-- the value of a word as a lookup would find it with up-to-date tables
function current(x: line_t; w: word_t): value_t;
var v: value_t;
begin
  v := sdram[x][w];
  for k: core_t do
    if has_line(k) then if miss[k].line = x then v := miss[k].data[w]; endif; endif;
  endfor;
  for k: core_t do
    if evict[k].valid then if evict[k].line = x then v := evict[k].data[w]; endif; endif;
  endfor;
  for y: way_t do
    if ways[y].valid then if ways[y].line = x then v := ways[y].data[w]; endif; endif;
  endfor;
  return merged(x, w, v);
end;

-- match vectors, read live at stage 5
function vector_open(s: lookup_t): entry_opt_t;
begin
  for e: entry_t do
    if s.entries[e] & wb[e].state = OPEN then return e; endif;
  endfor;
  return NONE;
end;

function vector_closed(s: lookup_t): entry_opt_t;
begin
  for e: entry_t do
    if s.entries[e] & wb[e].state = CLOSED then return e; endif;
  endfor;
  return NONE;
end;

function outstanding(): boolean;
begin
  return exists c: core_t do port[c].load != LOAD_IDLE | port[c].count > 0 end;
end;

function dirty_line(y: way_t): boolean;
begin
  return exists w: word_t do ways[y].dirty[w] end;
end;

function older(a: age_t): age_t;
begin
  if a = NAGE - 1 then return a; endif;
  return a + 1;
end;

function older_value(a: value_t): value_t;
begin
  if a = GARBLED then return a; endif;
  return older(a);
end;

-- every copy of a word ages when a store to it is accepted
procedure age_word(x: line_t; w: word_t);
begin
  sdram[x][w] := older(sdram[x][w]);
  for y: way_t do
    if ways[y].valid then
      if ways[y].line = x then ways[y].data[w] := older(ways[y].data[w]); endif;
    endif;
  endfor;
  if port_b.kind = PB_INSTALL then
    if miss[port_b.core].line = x & port_b.step >= 1 & w + 1 <= port_b.step then
      ways[port_b.way].data[w] := older(ways[port_b.way].data[w]);
    endif;
  endif;
  for e: entry_t do
    if wb[e].state != FREE then
      if wb[e].line = x & wb[e].mask[w] then wb[e].data[w] := older(wb[e].data[w]); endif;
    endif;
  endfor;
  for k: core_t do
    if has_line(k) then
      if miss[k].line = x then miss[k].data[w] := older(miss[k].data[w]); endif;
    endif;
    if evict[k].valid then
      if evict[k].line = x then evict[k].data[w] := older(evict[k].data[w]); endif;
    endif;
  endfor;
  for k: core_t do
    if pending[k].valid then
      if pending[k].line = x & pending[k].word = w then
        pending[k].data := older(pending[k].data);
      endif;
    endif;
  endfor;
  if scrub.valid then
    if ways[scrub.way].valid then
      if ways[scrub.way].line = x & scrub.word = w then scrub.data := older(scrub.data); endif;
    endif;
  endif;
  for i: stage_t do
    if pipe[i].valid & pipe[i].read then
      if pipe[i].hit & pipe[i].line = x & pipe[i].word = w then
        pipe[i].data := older_value(pipe[i].data);
      endif;
      if pipe[i].fill_read & pipe[i].line = x & pipe[i].word = w then
        pipe[i].fill_data := older_value(pipe[i].fill_data);
      endif;
    endif;
  endfor;
end;

-- vector updates for a table change, over the lookups in stages lo to hi
procedure note_entry(lo: stage_t; hi: stage_t; e: entry_t; holds: boolean; x: line_t);
begin
  if MATCH_UPDATE then
    for i: stage_t do
      if i >= lo & i <= hi & pipe[i].valid & pipe[i].read then
        pipe[i].entries[e] := holds & pipe[i].line = x;
      endif;
    endfor;
  endif;
end;

procedure note_fill(lo: stage_t; hi: stage_t; k: core_t; holds: boolean; x: line_t);
begin
  if MATCH_UPDATE then
    for i: stage_t do
      if i >= lo & i <= hi & pipe[i].valid & pipe[i].read then
        pipe[i].fills[k] := holds & pipe[i].line = x;
      endif;
    endfor;
  endif;
end;

procedure note_evict(lo: stage_t; hi: stage_t; k: core_t; holds: boolean; x: line_t);
begin
  if MATCH_UPDATE then
    for i: stage_t do
      if i >= lo & i <= hi & pipe[i].valid & pipe[i].read then
        pipe[i].evicts[k] := holds & pipe[i].line = x;
      endif;
    endfor;
  endif;
end;

-- load answers and their check against the serialized value
procedure check(c: core_t; v: value_t);
begin
  assert v != GARBLED "load used a word read while it was written";
  if !port[c].forward then
    assert v = 0 "load returns the serialized value";
  endif;
end;

procedure answer(c: core_t; v: value_t);
begin
  check(c, v);
  port[c].load := LOAD_IDLE;
  undefine port[c].load_line;
  undefine port[c].load_word;
  port[c].forward := false;
  completed := true;
end;

-- a fill answer: merged at once, or in the next cycle with the answer stage
procedure fill_answer(c: core_t; x: line_t; w: word_t; d: age_t);
begin
  if ANSWER_STAGE then
    pending[c].valid := true;
    pending[c].line := x;
    pending[c].word := w;
    pending[c].data := d;
  else
    answer(c, merged(x, w, d));
  endif;
end;

procedure retire(e: entry_t; lo: stage_t; hi: stage_t);
var x: line_t;
begin
  x := wb[e].line;
  undefine wb[e];
  wb[e].state := FREE;
  note_entry(lo, hi, e, false, x);
end;

-- port B writes: the array takes them at the end of the cycle, the lookups in
-- stages 2 to 4 through the bypass
procedure port_b_data(y: way_t; w: word_t; v: age_t);
begin
  ways[y].data[w] := v;
  ways[y].flipped[w] := false;
  pb_write.valid := true;
  pb_write.way := y;
  pb_write.word := w;
  if scrub.valid then
    if scrub.way = y & scrub.word = w then scrub.written := true; endif;
  endif;
  for i: stage_t do
    if i <= 4 & pipe[i].valid & pipe[i].read then
      if pipe[i].hit & pipe[i].way = y & pipe[i].word = w then
        if DATA_BYPASS then
          pipe[i].data := v;
          pipe[i].flipped := false;
        elsif i = 2 then
          pipe[i].data := GARBLED;
        endif;
      endif;
    endif;
  endfor;
end;

procedure port_b_invalidate(y: way_t);
begin
  undefine ways[y];
  ways[y].valid := false;
  if TAG_BYPASS then
    for i: stage_t do
      if i <= 4 & pipe[i].valid & pipe[i].read then
        if pipe[i].hit & pipe[i].way = y then
          pipe[i].hit := false;
          undefine pipe[i].way;
          undefine pipe[i].data;
          pipe[i].flipped := false;
        endif;
      endif;
    endfor;
  endif;
end;

procedure port_b_tag(y: way_t; x: line_t);
begin
  ways[y].valid := true;
  ways[y].line := x;
  if TAG_BYPASS then
    for i: stage_t do
      if i <= 4 & pipe[i].valid & pipe[i].read then
        if pipe[i].line = x then
          pipe[i].hit := true;
          pipe[i].way := y;
          pipe[i].data := ways[y].data[pipe[i].word];
          pipe[i].flipped := ways[y].flipped[pipe[i].word];
        endif;
      endif;
    endfor;
  endif;
end;

-- stage 2: tags, data word and table compare
procedure lookup(i: stage_t);
var x: line_t; w: word_t;
begin
  x := pipe[i].line;
  w := pipe[i].word;
  pipe[i].read := true;
  pipe[i].hit := false;
  pipe[i].flipped := false;
  for y: way_t do
    if ways[y].valid then
      if ways[y].line = x then
        pipe[i].hit := true;
        pipe[i].way := y;
        pipe[i].data := ways[y].data[w];
        pipe[i].flipped := ways[y].flipped[w];
      endif;
    endif;
  endfor;
  for e: entry_t do
    pipe[i].entries[e] := wb[e].state != FREE & wb[e].line = x;
  endfor;
  for k: core_t do
    pipe[i].fills[k] := in_flight(k) & miss[k].line = x;
    pipe[i].evicts[k] := evict[k].valid & evict[k].line = x;
  endfor;
  pipe[i].fill_read := false;
  undefine pipe[i].fill_data;
end;

-- a word of a taken line that the fill line memory already holds
function fill_word_ready(k: core_t; w: word_t): boolean;
begin
  if miss[k].state != MISS_FILLED then return false; endif;
  return !(fill_write.busy & fill_write.core = k & w >= fill_write.word);
end;

-- stage 3 names the fill line row of a load's line. The read counts only if the line
-- was taken before this cycle and none of its words is written at this edge, because a
-- block ram read of the row being written is undefined.
procedure fill_lookup();
var w: word_t;
begin
  if pipe[3].valid & pipe[3].read & pipe[3].kind = LOAD then
    w := pipe[3].word;
    for k: core_t do
      if pipe[3].fills[k] & in_flight(k)
         & (!FILL_TAKEN_GUARD | miss[k].state = MISS_FILLED)
         & (!FILL_WRITE_GUARD | !(fill_write.busy & fill_write.core = k))
      then
        pipe[3].fill_read := true;
        pipe[3].fill_data := fill_word_ready(k, w) ? miss[k].data[w] : GARBLED;
      endif;
    endfor;
  endif;
end;

-- a refusal squashes the younger stores of the port in stages 1 to 4
procedure squash(c: core_t);
begin
  if REFUSE_SQUASH then
    for i: stage_t do
      if i <= 4 & pipe[i].valid then
        if pipe[i].kind = STORE & pipe[i].port = c then
          undefine pipe[i];
          pipe[i].valid := false;
        endif;
      endif;
    endfor;
  endif;
end;

-- stage 5, whose table changes reach the lookups in stages 2 to 4
procedure stage5();
var s: lookup_t; c: core_t; x: line_t; w: word_t; o, k: entry_opt_t; v: value_t;
    done, taken, live, held, stale: boolean;
begin
  s := pipe[5];
  c := s.port;
  x := s.line;
  w := s.word;
  o := vector_open(s);
  k := vector_closed(s);

  if s.kind = STORE then
    if REFUSE_SEQ_DROP & refused[c] & s.seq != refused_seq[c] then
      return;
    endif;
    refused[c] := false;
    undefine refused_seq[c];

    if o = NONE & wb[c].state = FREE then
      o := c;
      wb[c].state := OPEN;
      wb[c].line := x;
      for u: word_t do wb[c].mask[u] := false; endfor;
      note_entry(2, 4, c, true, x);
    endif;

    if o = NONE then
      response.kind := RSP_REFUSE;
      response.port := c;
      response.seq := s.seq;
      squash(c);
      if REFUSE_SEQ_DROP then
        refused[c] := true;
        refused_seq[c] := s.seq;
      endif;
    else
      assert s.seq = next_accept[c] "stores of a port accepted in order";
      assert wb[o].state = OPEN "store merged into an open entry";
      next_accept[c] := (next_accept[c] + 1) % NSEQ;
      age_word(wb[o].line, w);
      wb[o].mask[w] := true;
      wb[o].data[w] := 0;
      response.kind := RSP_ACCEPT;
      response.port := c;
      response.seq := s.seq;
    endif;
    return;
  endif;

  -- load: a fill whose line holds the head of the answer queue takes no new load
  taken := false;
  live := false;
  held := false;
  for j: core_t do
    if s.fills[j] & in_flight(j) then
      if miss[j].state = MISS_FILLED then taken := true; endif;
      if miss[j].state != MISS_FILLED & !(head.busy & head.core = j) then
        live := true;
      else
        held := true;
      endif;
    endif;
  endfor;

  done := true;
  stale := false;
  if o != NONE & wb[o].mask[w] then
    v := wb[o].data[w];
  elsif k != NONE & wb[k].mask[w] then
    v := wb[k].data[w];
  elsif s.hit then
    v := s.data;
  elsif exists j: core_t do s.evicts[j] & evict[j].valid end then
    for j: core_t do
      if s.evicts[j] & evict[j].valid then
        if evict[j].landed[w] then
          v := evict[j].data[w];
        elsif VICTIM_GUARD then
          stale := true;
          done := false;
        else
          v := GARBLED;
        endif;
      endif;
    endfor;
  elsif taken & s.fill_read then
    v := s.fill_data;
  else
    done := false;
  endif;

  -- a port B write of the word in this cycle drops the scrub at once
  if s.hit & s.flipped & !scrub.valid & s.data != GARBLED then
    scrub.valid := true;
    scrub.way := s.way;
    scrub.word := w;
    scrub.data := s.data;
    scrub.written := pb_write.valid & pb_write.way = s.way & pb_write.word = w;
  endif;

  if stale then
    port[c].load := LOAD_READY;
  elsif done then
    check(c, v);
    response.kind := RSP_LOAD;
    response.port := c;
  elsif miss[c].state != MISS_FREE | held then
    port[c].load := LOAD_RETURNED;
  elsif live then
    undefine miss[c];
    miss[c].state := MISS_ATTACHED;
    miss[c].line := x;
    miss[c].word := w;
    for j: core_t do
      if s.fills[j] & in_flight(j) then miss[c].fill_core := j; endif;
    endfor;
  else
    assert !resident(x) "second fill of a resident line";
    assert !filling(x) "second fill of a line";
    undefine miss[c];
    miss[c].state := MISS_BOOKED;
    miss[c].line := x;
    miss[c].word := w;
    note_fill(2, 4, c, true, x);
  endif;
end;

-- one port B cycle
procedure port_b_step();
var y: way_t; c: core_t; e: entry_opt_t; x: line_t; w: word_t;
begin
  switch port_b.kind
  case PB_INSTALL:
    y := port_b.way;
    c := port_b.core;
    x := miss[c].line;
    if port_b.step = 0 then
      -- victim to the eviction buffer, then the old tag goes
      if ways[y].valid then
        if dirty_line(y) then
          assert !evict[c].valid "eviction buffer full at install";
          evict[c].valid := true;
          evict[c].line := ways[y].line;
          evict[c].data := ways[y].data;
          evict[c].mask := ways[y].dirty;
          for u: word_t do evict[c].landed[u] := !VICTIM_IN_WRITE; endfor;
          note_evict(2, 5, c, true, ways[y].line);
        endif;
        port_b_invalidate(y);
      endif;
      for u: word_t do
        ways[y].dirty[u] := false;
        ways[y].flipped[u] := false;
      endfor;
    elsif port_b.step <= NWORD then
      -- fill data with the closed entry merged, the open entry stays newer
      w := port_b.step - 1;
      assert fill_word_ready(c, w) "install read a fill line word before it was written";
      e := closed_of(x);
      if e != NONE & wb[e].mask[w] then
        port_b_data(y, w, wb[e].data[w]);
        ways[y].dirty[w] := true;
      else
        port_b_data(y, w, miss[c].data[w]);
      endif;
    endif;
  case PB_DRAIN:
    y := port_b.way;
    e := port_b.entry;
    w := port_b.step;
    assert ways[y].valid & ways[y].line = wb[e].line "drain of a line that left its way";
    if wb[e].mask[w] then
      assert wb[e].data[w] <= ways[y].data[w] "port B wrote an older value over a newer one";
      port_b_data(y, w, wb[e].data[w]);
      ways[y].dirty[w] := true;
    endif;
  else
  endswitch;
end;

-- the port B effects on the tables at the end of the cycle
procedure port_b_finish();
var y: way_t; c: core_t; x: line_t;
begin
  switch port_b.kind
  case PB_INSTALL:
    if port_b.step = NWORD then
      y := port_b.way;
      c := port_b.core;
      x := miss[c].line;
      port_b_tag(y, x);
      assert !(exists j: core_t do miss[j].state = MISS_ATTACHED & miss[j].fill_core = c end)
        "load still attached at its install";
      undefine miss[c];
      miss[c].state := MISS_FREE;
      note_fill(2, 4, c, false, x);
      for j: core_t do
        if port[j].load = LOAD_RETURNED then port[j].load := LOAD_READY; endif;
      endfor;
      undefine port_b;
      port_b.kind := PB_IDLE;
    else
      if port_b.step = 1 & VICTIM_IN_WRITE then
        c := port_b.core;
        if evict[c].valid then
          if !evict[c].landed[0] then
            victim_land.busy := true;
            victim_land.core := c;
            victim_land.word := 0;
          endif;
        endif;
      endif;
      port_b.step := port_b.step + 1;
    endif;
  case PB_DRAIN:
    if port_b.step = NWORD - 1 then
      retire(port_b.entry, 2, 4);
      undefine port_b;
      port_b.kind := PB_IDLE;
    else
      port_b.step := port_b.step + 1;
    endif;
  else
  endswitch;
end;

procedure port_b_scrub();
var y: way_t; w: word_t;
begin
  y := scrub.way;
  w := scrub.word;
  if !(SCRUB_DROP & scrub.written) then
    assert ways[y].valid "scrub of a way without a line";
    assert scrub.data <= ways[y].data[w] "scrub wrote an older value over a newer one";
    port_b_data(y, w, scrub.data);
  endif;
  undefine scrub;
  scrub.valid := false;
end;

function eager(): boolean;
begin
  return PROGRESS & waited >= PATIENCE;
end;

function closable(e: entry_t): boolean;
begin
  if wb[e].state != OPEN then return false; endif;
  if CLOSE_AFTER_RETIRE & closed_of(wb[e].line) != NONE then return false; endif;
  return true;
end;

function can_install(c: core_t; y: way_t): boolean;
begin
  if miss[c].state != MISS_FILLED then return false; endif;
  if ways[y].valid then
    if dirty_line(y) & evict[c].valid then return false; endif;
  endif;
  return true;
end;

function can_drain(e: entry_t): boolean;
begin
  return wb[e].state = CLOSED & resident(wb[e].line);
end;

function port_b_work(): boolean;
begin
  return scrub.valid
    | (exists e: entry_t do can_drain(e) end)
    | (exists c: core_t do exists y: way_t do can_install(c, y) end end);
end;

function sdram_drain_ok(e: entry_t): boolean;
begin
  if wb[e].state != CLOSED then return false; endif;
  return !resident(wb[e].line) & !filling(wb[e].line) & !evicting(wb[e].line);
end;

-- an eviction buffer that the slot side may write
function evict_ready(c: core_t): boolean;
begin
  if !evict[c].valid then return false; endif;
  return !EVICT_AFTER_LANDING | forall w: word_t do evict[c].landed[w] end;
end;

-- answers queue behind a fill line at the head
function slot_work(): boolean;
begin
  if head.busy then return false; endif;
  return (exists c: core_t do miss[c].state = MISS_BOOKED | miss[c].state = MISS_ANSWERED
           | evict_ready(c) end)
    | (exists e: entry_t do sdram_drain_ok(e) end);
end;

startstate
begin
  for c: core_t do
    undefine port[c];
    port[c].count := 0;
    port[c].sent := 0;
    port[c].head := 0;
    port[c].load := LOAD_IDLE;
    port[c].forward := false;
    port[c].stores_left := (c = 0) ? STORES0 : STORES1;
    port[c].loads_left := (c = 0) ? LOADS0 : LOADS1;
    undefine miss[c];
    miss[c].state := MISS_FREE;
    undefine evict[c];
    evict[c].valid := false;
    undefine pending[c];
    pending[c].valid := false;
    refused[c] := false;
    undefine refused_seq[c];
    next_accept[c] := 0;
  endfor;
  rr := 0;
  for i: stage_t do
    undefine pipe[i];
    pipe[i].valid := false;
  endfor;
  undefine response;
  response.kind := RSP_NONE;
  for y: way_t do
    undefine ways[y];
    ways[y].valid := false;
  endfor;
  for e: entry_t do
    undefine wb[e];
    wb[e].state := FREE;
  endfor;
  undefine scrub;
  scrub.valid := false;
  undefine port_b;
  port_b.kind := PB_IDLE;
  undefine head;
  head.busy := false;
  undefine fill_write;
  fill_write.busy := false;
  undefine victim_land;
  victim_land.busy := false;
  undefine pb_write;
  pb_write.valid := false;
  injects_left := INJECTS;
  for x: line_t do
    for w: word_t do sdram[x][w] := 0; endfor;
  endfor;
  waited := 0;
  completed := false;
end;

-- cores post into their ports between bank cycles

ruleset c: core_t; x: line_t; w: word_t do
  rule "core posts store"
    port[c].load = LOAD_IDLE & port[c].count < SQ_DEPTH & port[c].stores_left > 0
  ==>
  begin
    port[c].stores_left := port[c].stores_left - 1;
    port[c].queue[port[c].count].line := x;
    port[c].queue[port[c].count].word := w;
    port[c].count := port[c].count + 1;
  end;

  rule "core posts load"
    port[c].load = LOAD_IDLE & port[c].loads_left > 0
  ==>
  begin
    port[c].loads_left := port[c].loads_left - 1;
    port[c].load := LOAD_ISSUE;
    port[c].load_line := x;
    port[c].load_word := w;
  end;
end;

-- the take writes the first word at its own edge, and no other line is taken while
-- the rest are written
procedure answer_head(writing: boolean);
var c: core_t; x: line_t; found: boolean;
begin
  c := head.core;
  x := miss[c].line;
  found := false;
  for j: core_t do
    if !found & miss[j].state = MISS_ATTACHED then
      if miss[j].fill_core = c then
        found := true;
        fill_answer(j, x, miss[j].word, miss[c].data[miss[j].word]);
        undefine miss[j];
        miss[j].state := MISS_FREE;
      endif;
    endif;
  endfor;
  if !found & !writing then
    miss[c].state := MISS_FILLED;
    if NWORD > 1 then
      fill_write.busy := true;
      fill_write.core := c;
      fill_write.word := 1;
    endif;
    undefine head;
    head.busy := false;
  endif;
end;

-- one clk_bank cycle
procedure cycle(close: entry_opt_t; scrubbing: boolean);
var c: core_t; picked, returned, writing: boolean; pick: lookup_t;
begin
  completed := false;
  writing := fill_write.busy;

  -- the answer stage merges the answers decided in the cycle before
  for j: core_t do
    if pending[j].valid then
      answer(j, merged(pending[j].line, pending[j].word, pending[j].data));
      undefine pending[j];
      pending[j].valid := false;
    endif;
  endfor;

  -- stage 1, a returned load first, then a waiting load ahead of the port's stores
  picked := false;
  returned := REPLAY_FIRST & exists j: core_t do port[j].load = LOAD_READY end;
  undefine pick;
  pick.valid := false;
  for n: core_t do
    c := returned ? n : ((n = 0) ? rr : 1 - rr);
    if !picked & (returned -> port[c].load = LOAD_READY)
       & (port[c].load = LOAD_ISSUE | port[c].load = LOAD_READY | port[c].sent < port[c].count)
    then
      picked := true;
      pick.valid := true;
      pick.read := false;
      pick.port := c;
      if port[c].load = LOAD_ISSUE | port[c].load = LOAD_READY then
        pick.kind := LOAD;
        pick.line := port[c].load_line;
        pick.word := port[c].load_word;
        port[c].load := LOAD_WAIT;
        port[c].forward := exists i: 0..SQ_DEPTH-1 do
          i < port[c].count & port[c].queue[i].line = port[c].load_line
          & port[c].queue[i].word = port[c].load_word
        end;
      else
        pick.kind := STORE;
        pick.line := port[c].queue[port[c].sent].line;
        pick.word := port[c].queue[port[c].sent].word;
        pick.seq := (port[c].head + port[c].sent) % NSEQ;
        port[c].sent := port[c].sent + 1;
      endif;
      if !returned then rr := 1 - c; endif;
    endif;
  endfor;

  -- stage 6 answer reaches its port, a refusal after this cycle's send
  switch response.kind
  case RSP_LOAD:
    c := response.port;
    port[c].load := LOAD_IDLE;
    undefine port[c].load_line;
    undefine port[c].load_word;
    port[c].forward := false;
    completed := true;
  case RSP_ACCEPT:
    c := response.port;
    if response.seq = port[c].head then
      assert port[c].sent > 0 "accepted store was never sent";
      for i: 0..SQ_DEPTH-2 do
        if i + 1 < port[c].count then port[c].queue[i] := port[c].queue[i + 1]; endif;
      endfor;
      port[c].count := port[c].count - 1;
      undefine port[c].queue[port[c].count];
      port[c].sent := port[c].sent - 1;
      port[c].head := (port[c].head + 1) % NSEQ;
      completed := true;
    endif;
  case RSP_REFUSE:
    c := response.port;
    if response.seq = port[c].head then port[c].sent := 0; endif;
  else
  endswitch;
  undefine response;
  response.kind := RSP_NONE;

  -- stages 2 and 3 read the tables as they stood at the start of the cycle
  if pipe[2].valid then lookup(2); endif;
  fill_lookup();

  if scrubbing then
    port_b_scrub();
  else
    port_b_step();
  endif;

  -- stage 5, then the close, store first
  if pipe[5].valid then
    stage5();
    if response.kind = RSP_REFUSE & REFUSE_SQUASH & pick.valid then
      if pick.kind = STORE & pick.port = response.port then
        undefine pick;
        pick.valid := false;
      endif;
    endif;
  endif;
  if close != NONE then
    if closable(close) then wb[close].state := CLOSED; endif;
  endif;

  -- fill line at the head: attached loads one a cycle, then the take
  if fill_write.busy then
    if fill_write.word = NWORD - 1 then
      undefine fill_write;
      fill_write.busy := false;
    else
      fill_write.word := fill_write.word + 1;
    endif;
  endif;
  if head.busy then answer_head(writing); endif;

  -- a victim word read by a fill write lands in the eviction buffer at the end of the cycle
  if victim_land.busy then
    c := victim_land.core;
    if evict[c].valid then evict[c].landed[victim_land.word] := true; endif;
    if victim_land.word = NWORD - 1 then
      undefine victim_land;
      victim_land.busy := false;
    else
      victim_land.word := victim_land.word + 1;
    endif;
  endif;

  port_b_finish();
  undefine pb_write;
  pb_write.valid := false;

  pipe[5] := pipe[4];
  pipe[4] := pipe[3];
  pipe[3] := pipe[2];
  pipe[2] := pick;

  -- bounded wait
  if PROGRESS then
    if completed | !outstanding() then
      waited := 0;
    else
      assert waited < LIMIT "a request waited the bound";
      waited := waited + 1;
    endif;
  endif;
  completed := false;
end;

function busy(): boolean;
begin
  return outstanding() | pipe[2].valid | pipe[3].valid | pipe[4].valid | pipe[5].valid
    | response.kind != RSP_NONE | port_b.kind != PB_IDLE | head.busy | fill_write.busy
    | victim_land.busy
    | (exists j: core_t do pending[j].valid end)
    | (exists e: entry_t do closable(e) end) | port_b_work();
end;

function close_ok(close: entry_opt_t): boolean;
begin
  if close = NONE then
    return !eager() | !(exists e: entry_t do closable(e) end);
  endif;
  return closable(close);
end;

-- the drain scheduler may close an entry in any cycle, and port B may start
-- any of its jobs when idle

ruleset close: entry_opt_t do
  rule "bank cycle"
    busy() & close_ok(close) & (!eager() | !slot_work())
    & (!eager() | port_b.kind != PB_IDLE | !port_b_work())
  ==>
  begin
    cycle(close, false);
  end;

  rule "bank cycle, port B scrubs"
    busy() & close_ok(close) & (!eager() | !slot_work())
    & port_b.kind = PB_IDLE & scrub.valid
  ==>
  begin
    cycle(close, true);
  end;
end;

ruleset close: entry_opt_t; e: entry_t do
  rule "bank cycle, port B drains resident line"
    busy() & close_ok(close) & (!eager() | !slot_work())
    & port_b.kind = PB_IDLE & can_drain(e)
  ==>
  begin
    port_b.kind := PB_DRAIN;
    port_b.step := 0;
    port_b.entry := e;
    for z: way_t do
      if ways[z].valid then if ways[z].line = wb[e].line then port_b.way := z; endif; endif;
    endfor;
    cycle(close, false);
  end;
end;

ruleset close: entry_opt_t; c: core_t; y: way_t do
  rule "bank cycle, port B installs fill"
    busy() & close_ok(close) & (!eager() | !slot_work())
    & port_b.kind = PB_IDLE & can_install(c, y)
  ==>
  begin
    port_b.kind := PB_INSTALL;
    port_b.step := 0;
    port_b.way := y;
    port_b.core := c;
    cycle(close, false);
  end;
end;

-- slot side events, between bank cycles. Every answer queues behind a fill line
-- that holds the head.

ruleset c: core_t do
  rule "fill crit arrives"
    miss[c].state = MISS_BOOKED & !head.busy
  ==>
  var x: line_t;
  begin
    x := miss[c].line;
    miss[c].data := sdram[x];
    miss[c].state := MISS_ANSWERED;
    fill_answer(c, x, miss[c].word, miss[c].data[miss[c].word]);
    if PROGRESS then waited := 0; endif;
    completed := false;
  end;

  rule "fill line reaches the head"
    miss[c].state = MISS_ANSWERED & !head.busy
  ==>
  begin
    head.busy := true;
    head.core := c;
  end;

  rule "eviction written"
    evict_ready(c) & !head.busy
  ==>
  var x: line_t;
  begin
    x := evict[c].line;
    for w: word_t do
      if evict[c].mask[w] then
        assert evict[c].landed[w] "eviction wrote a victim word before it landed";
        assert evict[c].data[w] <= sdram[x][w] "eviction wrote an older value over a newer one";
        sdram[x][w] := evict[c].data[w];
      endif;
    endfor;
    undefine evict[c];
    evict[c].valid := false;
    note_evict(3, 5, c, false, x);
  end;
end;

ruleset e: entry_t do
  rule "sdram drain"
    sdram_drain_ok(e) & !head.busy
  ==>
  var x: line_t;
  begin
    x := wb[e].line;
    for w: word_t do
      if wb[e].mask[w] then
        assert wb[e].data[w] <= sdram[x][w] "drain wrote an older value over a newer one";
        sdram[x][w] := wb[e].data[w];
      endif;
    endfor;
    retire(e, 3, 5);
  end;
end;

ruleset y: way_t; w: word_t do
  rule "single-bit error injected"
    injects_left > 0 & ways[y].valid
  ==>
  begin
    injects_left := injects_left - 1;
    ways[y].flipped[w] := true;
  end;
end;

rule "quiescent"
  !outstanding() & port[0].stores_left = 0 & port[1].stores_left = 0
  & port[0].loads_left = 0 & port[1].loads_left = 0
  & !pipe[2].valid & !pipe[3].valid & !pipe[4].valid & !pipe[5].valid
  & response.kind = RSP_NONE & port_b.kind = PB_IDLE & !head.busy & !fill_write.busy
  & !victim_land.busy
  & !(exists e: entry_t do wb[e].state != FREE end)
  & !(exists k: core_t do miss[k].state != MISS_FREE | evict[k].valid end)
==>
begin
end;

-- ownership, order and data

invariant "one open and one closed entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & wb[e].state != FREE & wb[e].state = wb[f].state) -> wb[e].line != wb[f].line
  end end;

invariant "line resident in one way"
  forall y: way_t do forall z: way_t do
    (y != z & ways[y].valid & ways[z].valid) -> ways[y].line != ways[z].line
  end end;

invariant "resident line neither filling nor evicting"
  forall x: line_t do resident(x) -> (!filling(x) & !evicting(x)) end;

invariant "every word holds its last accepted value"
  forall x: line_t do forall w: word_t do current(x, w) = 0 end end;

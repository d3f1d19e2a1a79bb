const
  NCORE: 2;
  NLINE: 2;
  NWORD: 2;
  NWAY: 2;
  NAGE: 2;
  S2B_DEPTH: 2;

  -- shared write-buffer entries, each held by one core at a time
  NSHARED: 1;

  -- a store writes word 0, or with WHOLE_STORES also the whole line at once
  WHOLE_STORES: true;
  LOADS: true;

  -- without URGENT_MARKS no mark is sent and the slot side writes drains in any order
  URGENT_MARKS: true;

  -- protocol switches, each set to the rule the specification keeps
  CANCEL_FILL_ON_RESET: false;
  INSTALL_MERGES_OPEN: false;
  EVICT_SKIPS_ISSUED_DRAIN: true;
  DONE_RETIRES_BEFORE_INSTALL: false;
  URGENT_NAMES_BLOCKER: true;
  URGENT_RESENT_AT_RETIRE: true;
  URGENT_RESENT_AT_DRAIN: true;

type
  core_t: scalarset(NCORE);
  line_t: scalarset(NLINE);
  way_t: scalarset(NWAY);
  word_t: 0..NWORD-1;

  -- a copy of a word holds its age: 0 is the value of the last accepted store, 1 anything older
  age_t: 0..NAGE-1;
  words_t: array [word_t] of age_t;
  mask_t: array [word_t] of boolean;

  -- entry [c][0] is the reserved entry of core c, entry [c][i] shared entry i while c holds it
  entry_t: 0..NSHARED;

  -- drain place 0 of a core takes its reserved entry, place 1 every shared entry it holds
  place_t: 0..1;

  entry_ref_t: record
    found: boolean;
    core: core_t;
    entry: entry_t;
  end;

  load_state_t: enum { LOAD_IDLE, LOAD_MISS, LOAD_HALTED };

  port_t: record
    store: boolean;
    store_line: line_t;
    store_whole: boolean;
    load: load_state_t;
    load_line: line_t;
    load_word: word_t;
  end;

  entry_state_t: enum { FREE, OPEN, CLOSED };

  wb_entry_t: record
    state: entry_state_t;
    line: line_t;
    mask: mask_t;
    data: words_t;
    issued: boolean;
    -- S2B_DRAIN_DONE taken while an install of the line is pending
    done: boolean;
  end;

  way_rec_t: record
    valid: boolean;
    line: line_t;
    data: words_t;
    dirty: mask_t;
  end;

  -- a MISS_FILLED line is in the fill line memory and waits for its install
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
  end;

  s2b_kind_t: enum { S2B_FILL_CRIT, S2B_FILL_LINE, S2B_EVICT_DONE, S2B_DRAIN_DONE };

  s2b_msg_t: record
    kind: s2b_kind_t;
    core: core_t;
    entry: entry_t;
    data: words_t;
  end;

  fill_place_t: record
    full: boolean;
    line: line_t;
  end;

  evict_place_t: record
    full: boolean;
    line: line_t;
    mask: mask_t;
    drained: mask_t;
  end;

  drain_place_t: record
    full: boolean;
    entry: entry_t;
    line: line_t;
    mask: mask_t;
    evicted: mask_t;
    -- passed over once by its owner while it held a blocking entry
    passed: boolean;
  end;

  -- urgent flag of a drain place, honoured only while the place holds the named entry
  mark_t: record
    set: boolean;
    entry: entry_t;
  end;

var
  port: array [core_t] of port_t;

  wb: array [core_t] of array [entry_t] of wb_entry_t;
  -- entry named by the mark of the refused store of a core
  named: array [core_t] of entry_ref_t;
  ways: array [way_t] of way_rec_t;
  miss: array [core_t] of miss_t;
  evict: array [core_t] of evict_t;

  s2b: array [0..S2B_DEPTH-1] of s2b_msg_t;
  s2b_count: 0..S2B_DEPTH;

  fill_place: array [core_t] of fill_place_t;
  evict_place: array [core_t] of evict_place_t;
  drain_place: array [core_t] of array [place_t] of drain_place_t;
  mark: array [core_t] of array [place_t] of mark_t;
  write_next: array [core_t] of boolean;

  sdram: array [line_t] of words_t;

-- table searches

function find(x: line_t; s: entry_state_t): entry_ref_t;
var r: entry_ref_t;
begin
  undefine r;
  r.found := false;
  for c: core_t do
    for e: entry_t do
      if wb[c][e].state = s then
        if wb[c][e].line = x then
          r.found := true;
          r.core := c;
          r.entry := e;
        endif;
      endif;
    endfor;
  endfor;
  return r;
end;

function has_closed(x: line_t): boolean;
begin
  return exists c: core_t do exists e: entry_t do
    wb[c][e].state = CLOSED & wb[c][e].line = x
  end end;
end;

function shared_free(i: entry_t): boolean;
begin
  return i > 0 & forall c: core_t do wb[c][i].state = FREE end;
end;

function place_of(e: entry_t): place_t;
begin
  return (e = 0) ? 0 : 1;
end;

-- the bank's record of the place, which only S2B_DRAIN_DONE empties
function place_busy(c: core_t; e: entry_t): boolean;
begin
  return exists i: entry_t do
    place_of(i) = place_of(e) & wb[c][i].state = CLOSED & wb[c][i].issued & !wb[c][i].done
  end;
end;

function resident(x: line_t): boolean;
begin
  return exists y: way_t do ways[y].valid & ways[y].line = x end;
end;

function evicting(x: line_t): boolean;
begin
  return exists k: core_t do evict[k].valid & evict[k].line = x end;
end;

function filling(x: line_t): boolean;
begin
  return exists k: core_t do
    (miss[k].state = MISS_BOOKED | miss[k].state = MISS_ANSWERED | miss[k].state = MISS_FILLED)
    & miss[k].line = x
  end;
end;

function line_taken(x: line_t): boolean;
begin
  return exists k: core_t do miss[k].state = MISS_FILLED & miss[k].line = x end;
end;

function in_entry(r: entry_ref_t; w: word_t): boolean;
begin
  if !r.found then return false; endif;
  return wb[r.core][r.entry].mask[w];
end;

function closed_buffered(x: line_t; w: word_t): boolean;
begin
  return in_entry(find(x, CLOSED), w);
end;

function buffered(x: line_t; w: word_t): boolean;
begin
  return in_entry(find(x, OPEN), w) | in_entry(find(x, CLOSED), w);
end;

function closed_merged(x: line_t; w: word_t; base: age_t): age_t;
var k: entry_ref_t;
begin
  k := find(x, CLOSED);
  if in_entry(k, w) then return wb[k.core][k.entry].data[w]; endif;
  return base;
end;

-- open entry first, then closed entry, then the base value
function merged(x: line_t; w: word_t; base: age_t): age_t;
var o: entry_ref_t;
begin
  o := find(x, OPEN);
  if in_entry(o, w) then return wb[o.core][o.entry].data[w]; endif;
  return closed_merged(x, w, base);
end;

function fill_pending(c: core_t): boolean;
begin
  return exists i: 0..S2B_DEPTH-1 do
    i < s2b_count & s2b[i].kind = S2B_FILL_LINE & s2b[i].core = c
  end;
end;

-- a miss while the own miss entry still waits for its line install is replayed
function load_waits(c: core_t; x: line_t; w: word_t): boolean;
begin
  return miss[c].state != MISS_FREE & !buffered(x, w) & !resident(x) & !evicting(x)
    & !line_taken(x);
end;

function older(a: age_t): age_t;
begin
  if a = NAGE - 1 then return a; endif;
  return a + 1;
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
  for k: core_t do
    if evict[k].valid then
      if evict[k].line = x then evict[k].data[w] := older(evict[k].data[w]); endif;
    endif;
    if miss[k].state = MISS_FILLED then
      if miss[k].line = x then miss[k].data[w] := older(miss[k].data[w]); endif;
    endif;
    for e: entry_t do
      if wb[k][e].state != FREE then
        if wb[k][e].line = x & wb[k][e].mask[w] then
          wb[k][e].data[w] := older(wb[k][e].data[w]);
        endif;
      endif;
    endfor;
  endfor;
  for i: 0..S2B_DEPTH-1 do
    if i < s2b_count then
      if s2b[i].kind = S2B_FILL_CRIT | s2b[i].kind = S2B_FILL_LINE then
        if miss[s2b[i].core].line = x then s2b[i].data[w] := older(s2b[i].data[w]); endif;
      endif;
    endif;
  endfor;
end;

-- load response

procedure respond(c: core_t; x: line_t; w: word_t; v: age_t);
begin
  assert v = 0 "load returns the serialized value";
  port[c].load := LOAD_IDLE;
  undefine port[c].load_line;
  undefine port[c].load_word;
end;

-- message queue

procedure s2b_push(kind: s2b_kind_t; c: core_t);
begin
  assert s2b_count < S2B_DEPTH "slot to bank queue overflow";
  undefine s2b[s2b_count];
  s2b[s2b_count].kind := kind;
  s2b[s2b_count].core := c;
  s2b_count := s2b_count + 1;
end;

procedure s2b_pop();
begin
  for i: 0..S2B_DEPTH-2 do
    if i + 1 < s2b_count then s2b[i] := s2b[i + 1]; endif;
  endfor;
  s2b_count := s2b_count - 1;
  undefine s2b[s2b_count];
end;

-- urgent marks

-- the entry that must drain next for the refused store of core c: its reserved entry, or the
-- closed entry of that entry's line, or the other shared entry of the same owner that holds
-- their common place
function blocking(c: core_t): entry_ref_t;
var r, k: entry_ref_t;
begin
  r.found := true;
  r.core := c;
  r.entry := 0;
  if wb[c][0].state = OPEN then
    k := find(wb[c][0].line, CLOSED);
    if k.found then
      r := k;
      for i: entry_t do
        if i > 0 & i != k.entry & k.entry > 0 then
          if wb[k.core][i].state = CLOSED & wb[k.core][i].issued then r.entry := i; endif;
        endif;
      endfor;
    endif;
  endif;
  return r;
end;

function blocks(c: core_t; k: core_t; e: entry_t): boolean;
var r: entry_ref_t;
begin
  r := blocking(c);
  return port[c].store & r.core = k & r.entry = e;
end;

function holds_blocking(k: core_t; p: place_t): boolean;
begin
  return drain_place[k][p].full & exists c: core_t do blocks(c, k, drain_place[k][p].entry) end;
end;

function urgent(k: core_t; p: place_t): boolean;
begin
  return drain_place[k][p].full & mark[k][p].set & mark[k][p].entry = drain_place[k][p].entry;
end;

-- B2S_URGENT, taken by the slot side in the same step
procedure send_mark(c: core_t);
var r: entry_ref_t;
begin
  if !URGENT_MARKS then
    return;
  elsif URGENT_NAMES_BLOCKER then
    r := blocking(c);
  else
    r.found := true;
    r.core := c;
    r.entry := 0;
  endif;
  named[c] := r;
  mark[r.core][place_of(r.entry)].set := true;
  mark[r.core][place_of(r.entry)].entry := r.entry;
end;

procedure retire(c: core_t; e: entry_t);
begin
  undefine wb[c][e];
  wb[c][e].state := FREE;
  for a: core_t do
    if URGENT_MARKS & URGENT_RESENT_AT_RETIRE & port[a].store then
      if named[a].core = c & named[a].entry = e & (c != a | e != 0) then send_mark(a); endif;
    endif;
  endfor;
end;

-- a store is looked up when it is posted, as a load is, and a refused store stays queued
-- and is replayed. The first refusal sends the mark.
procedure look_up_store(c: core_t; first: boolean);
var x: line_t; o: entry_ref_t; k: core_t; e: entry_t; taken: boolean;
begin
  x := port[c].store_line;
  o := find(x, OPEN);
  taken := true;
  if o.found then
    k := o.core;
    e := o.entry;
  elsif wb[c][0].state = FREE | exists i: entry_t do shared_free(i) end then
    k := c;
    e := 0;
    if wb[c][0].state != FREE then
      for i: entry_t do
        if shared_free(i) & (e = 0 | i < e) then e := i; endif;
      endfor;
    endif;
    undefine wb[k][e];
    wb[k][e].state := OPEN;
    wb[k][e].line := x;
    wb[k][e].issued := false;
    wb[k][e].done := false;
    for u: word_t do wb[k][e].mask[u] := false; endfor;
  else
    taken := false;
  endif;

  if taken then
    for w: word_t do
      if w = 0 | port[c].store_whole then
        age_word(x, w);
        wb[k][e].mask[w] := true;
        wb[k][e].data[w] := 0;
      endif;
    endfor;
    port[c].store := false;
    undefine port[c].store_line;
    undefine port[c].store_whole;
    undefine named[c];
  elsif first then
    send_mark(c);
  endif;
end;

-- sdram writes, each marking the other places of its line for the order checks

procedure write_evict(c: core_t);
var x: line_t;
begin
  x := evict_place[c].line;
  assert evict[c].valid & evict[c].line = x "evict place without its buffer";
  for w: word_t do
    if evict_place[c].mask[w] then
      assert !evict_place[c].drained[w] "eviction written over a newer drain";
      assert evict[c].data[w] <= sdram[x][w] "older value written over a newer one";
      sdram[x][w] := evict[c].data[w];
    endif;
  endfor;
  for k: core_t do
    for p: place_t do
      if drain_place[k][p].full then
        if drain_place[k][p].line = x then
          for w: word_t do
            if evict_place[c].mask[w] then drain_place[k][p].evicted[w] := true; endif;
          endfor;
        endif;
      endif;
    endfor;
  endfor;
  undefine evict_place[c];
  evict_place[c].full := false;
  s2b_push(S2B_EVICT_DONE, c);
end;

procedure write_drain(c: core_t; p: place_t);
var x: line_t; e: entry_t;
begin
  x := drain_place[c][p].line;
  e := drain_place[c][p].entry;
  assert wb[c][e].state = CLOSED & wb[c][e].issued & wb[c][e].line = x
    "drain place without its closed entry";
  for w: word_t do
    if drain_place[c][p].mask[w] then
      assert !drain_place[c][p].evicted[w] "older drain written over a newer eviction";
      assert wb[c][e].data[w] <= sdram[x][w] "older value written over a newer one";
      sdram[x][w] := wb[c][e].data[w];
    endif;
  endfor;
  for k: core_t do
    if evict_place[k].full then
      if evict_place[k].line = x then
        for w: word_t do
          if drain_place[c][p].mask[w] then evict_place[k].drained[w] := true; endif;
        endfor;
      endif;
    endif;
  endfor;
  -- a flag clears only when the entry it names drains in the place
  if mark[c][p].set & mark[c][p].entry = e then
    undefine mark[c][p];
    mark[c][p].set := false;
  endif;
  undefine drain_place[c][p];
  drain_place[c][p].full := false;
  drain_place[c][p].passed := false;
  s2b_push(S2B_DRAIN_DONE, c);
  s2b[s2b_count - 1].entry := e;
end;

startstate
begin
  for c: core_t do
    undefine port[c];
    port[c].store := false;
    port[c].load := LOAD_IDLE;
    for e: entry_t do
      undefine wb[c][e];
      wb[c][e].state := FREE;
    endfor;
    undefine named[c];
    for p: place_t do
      undefine drain_place[c][p];
      drain_place[c][p].full := false;
      drain_place[c][p].passed := false;
      undefine mark[c][p];
      mark[c][p].set := false;
    endfor;

    undefine miss[c];
    miss[c].state := MISS_FREE;
    undefine evict[c];
    evict[c].valid := false;
    undefine fill_place[c];
    fill_place[c].full := false;
    undefine evict_place[c];
    evict_place[c].full := false;
    write_next[c] := false;
  endfor;
  for y: way_t do
    undefine ways[y];
    ways[y].valid := false;
  endfor;
  undefine s2b;
  s2b_count := 0;
  for x: line_t do
    for w: word_t do
      sdram[x][w] := 0;
    endfor;
  endfor;
end;

-- cores and ports

ruleset c: core_t; x: line_t; whole: boolean do
  rule "core stores"
    (WHOLE_STORES | !whole) & !port[c].store & port[c].load = LOAD_IDLE
  ==>
  begin
    port[c].store := true;
    port[c].store_line := x;
    port[c].store_whole := whole;
    look_up_store(c, true);
  end;
end;

ruleset c: core_t do
  rule "bank replays refused store"
    port[c].store
  ==>
  begin
    look_up_store(c, false);
  end;
end;

-- a core reset leaves its booked fill running and the port drops the response, which
-- changes no bank or slot state, so only the rejected cancelling rule needs a step
-- (its core then stays halted)
ruleset c: core_t do
  rule "core reset cancels booked fill"
    CANCEL_FILL_ON_RESET & miss[c].state = MISS_BOOKED & fill_place[c].full
  ==>
  begin
    undefine fill_place[c];
    fill_place[c].full := false;
    undefine miss[c];
    miss[c].state := MISS_FREE;
    port[c].load := LOAD_HALTED;
    undefine port[c].load_line;
    undefine port[c].load_word;
  end;
end;

-- bank lookups

ruleset c: core_t; x: line_t; w: word_t do
  rule "bank looks up load"
    LOADS & port[c].load = LOAD_IDLE & !port[c].store & !load_waits(c, x, w)
  ==>
  begin
    port[c].load_line := x;
    port[c].load_word := w;
    if buffered(x, w) then
      respond(c, x, w, merged(x, w, 0));
    elsif resident(x) then
      for y: way_t do
        if ways[y].valid then
          if ways[y].line = x then respond(c, x, w, ways[y].data[w]); endif;
        endif;
      endfor;
    elsif evicting(x) then
      for k: core_t do
        if evict[k].valid then
          if evict[k].line = x then respond(c, x, w, evict[k].data[w]); endif;
        endif;
      endfor;
    elsif line_taken(x) then
      for k: core_t do
        if miss[k].state = MISS_FILLED then
          if miss[k].line = x then respond(c, x, w, merged(x, w, miss[k].data[w])); endif;
        endif;
      endfor;
    elsif filling(x) then
      port[c].load := LOAD_MISS;
      miss[c].state := MISS_ATTACHED;
      miss[c].line := x;
      miss[c].word := w;
      for k: core_t do
        if (miss[k].state = MISS_BOOKED | miss[k].state = MISS_ANSWERED) then
          if miss[k].line = x then miss[c].fill_core := k; endif;
        endif;
      endfor;
    else
      port[c].load := LOAD_MISS;
      miss[c].state := MISS_BOOKED;
      miss[c].line := x;
      miss[c].word := w;
      assert !fill_place[c].full "fill into a full place";
      fill_place[c].full := true;
      fill_place[c].line := x;
    endif;
  end;
end;

-- drain scheduler and port B

ruleset c: core_t; e: entry_t do
  rule "drain scheduler closes entry"
    wb[c][e].state = OPEN & !has_closed(wb[c][e].line)
  ==>
  begin
    wb[c][e].state := CLOSED;
  end;

  rule "port B drains resident line"
    wb[c][e].state = CLOSED & !wb[c][e].issued & resident(wb[c][e].line)
  ==>
  begin
    for y: way_t do
      if ways[y].valid then
        if ways[y].line = wb[c][e].line then
          for w: word_t do
            if wb[c][e].mask[w] then
              ways[y].data[w] := wb[c][e].data[w];
              ways[y].dirty[w] := true;
            endif;
          endfor;
        endif;
      endif;
    endfor;
    retire(c, e);
  end;

  rule "bank issues sdram drain"
    wb[c][e].state = CLOSED & !wb[c][e].issued & !resident(wb[c][e].line)
    & !filling(wb[c][e].line) & !evicting(wb[c][e].line) & !place_busy(c, e)
  ==>
  var p: place_t;
  begin
    p := place_of(e);
    assert !drain_place[c][p].full "drain into a full place";
    wb[c][e].issued := true;
    drain_place[c][p].full := true;
    drain_place[c][p].entry := e;
    drain_place[c][p].line := wb[c][e].line;
    drain_place[c][p].mask := wb[c][e].mask;
    for w: word_t do drain_place[c][p].evicted[w] := false; endfor;

    -- a mark naming the other shared entry of this owner now names the one in the place
    for a: core_t do
      if URGENT_MARKS & URGENT_RESENT_AT_DRAIN & port[a].store then
        if named[a].core = c & named[a].entry > 0 & named[a].entry != e & e > 0 then
          send_mark(a);
        endif;
      endif;
    endfor;
  end;
end;

-- a whole absent line is allocated in place of a clean or empty way
ruleset c: core_t; e: entry_t; y: way_t do
  rule "port B allocates whole line"
    wb[c][e].state = CLOSED & !wb[c][e].issued & !resident(wb[c][e].line)
    & !filling(wb[c][e].line) & !evicting(wb[c][e].line)
    & (forall w: word_t do wb[c][e].mask[w] end)
    & (!ways[y].valid | (forall w: word_t do !ways[y].dirty[w] end))
  ==>
  begin
    undefine ways[y];
    ways[y].valid := true;
    ways[y].line := wb[c][e].line;
    ways[y].data := wb[c][e].data;
    for w: word_t do ways[y].dirty[w] := true; endfor;
    retire(c, e);
  end;
end;

-- sdram slots, in any order except that each core alternates its read and write slot

ruleset c: core_t do
  rule "read slot"
    !write_next[c] & fill_place[c].full & s2b_count = 0
  ==>
  var x: line_t;
  begin
    x := fill_place[c].line;
    s2b_push(S2B_FILL_CRIT, c);
    s2b[s2b_count - 1].data := sdram[x];
    s2b_push(S2B_FILL_LINE, c);
    s2b[s2b_count - 1].data := sdram[x];
    undefine fill_place[c];
    fill_place[c].full := false;
    -- with every line in a way of its own no fill evicts, and the write slot has no order to keep
    write_next[c] := NWAY < NLINE;
  end;

  -- the write slot comes six slots after the read slot, by which time the bank has
  -- installed the fill and its eviction has reached the place
  rule "write slot"
    (write_next[c] | evict_place[c].full) & s2b_count < S2B_DEPTH & !fill_pending(c)
    & miss[c].state != MISS_FILLED
  ==>
  begin
    if evict_place[c].full then write_evict(c); endif;
    write_next[c] := false;
  end;
end;

-- a drain opportunity of a core, in the drain slot or in a write slot of its core that
-- carries no eviction, writes an urgent place first. Among places of equal rank a place
-- passed over before goes first, which is the rotation for two places and leaves the
-- first choice open.
ruleset c: core_t; q: place_t do
  rule "slot writes drain"
    s2b_count < S2B_DEPTH & drain_place[c][q].full
    & (urgent(c, q) | !exists p: place_t do urgent(c, p) end)
    & (!URGENT_MARKS | drain_place[c][q].passed
       | !exists p: place_t do
           p != q & drain_place[c][p].passed & urgent(c, p) = urgent(c, q)
         end)
  ==>
  begin
    for p: place_t do
      if URGENT_MARKS & p != q & drain_place[c][p].full then
        assert !(drain_place[c][p].passed & holds_blocking(c, p))
          "blocking drain passed over twice by its owner";
        drain_place[c][p].passed := true;
      endif;
    endfor;
    write_drain(c, q);
  end;
end;

-- bank takes slot messages

rule "bank takes fill crit"
  s2b_count > 0 & s2b[0].kind = S2B_FILL_CRIT
==>
var c: core_t; x: line_t; w: word_t;
begin
  c := s2b[0].core;
  assert miss[c].state = MISS_BOOKED "unexpected FILL_CRIT";
  x := miss[c].line;
  w := miss[c].word;
  respond(c, x, w, merged(x, w, s2b[0].data[w]));
  miss[c].state := MISS_ANSWERED;
  s2b_pop();
end;

-- attached loads are answered from the line before it is taken, and port B installs
-- it later from the fill line memory
rule "bank takes fill line"
  s2b_count > 0 & s2b[0].kind = S2B_FILL_LINE
==>
var c: core_t; x: line_t;
begin
  c := s2b[0].core;
  assert miss[c].state = MISS_ANSWERED "unexpected FILL_LINE";
  x := miss[c].line;
  for a: core_t do
    if miss[a].state = MISS_ATTACHED then
      if miss[a].fill_core = c then
        assert miss[a].line = x "load attached to a fill of another line";
        respond(a, x, miss[a].word, merged(x, miss[a].word, s2b[0].data[miss[a].word]));
        undefine miss[a];
        miss[a].state := MISS_FREE;
      endif;
    endif;
  endfor;
  miss[c].state := MISS_FILLED;
  miss[c].data := s2b[0].data;
  s2b_pop();
end;

ruleset c: core_t; y: way_t do
  rule "port B installs fill line"
    miss[c].state = MISS_FILLED
    & (!ways[y].valid | (forall z: way_t do ways[z].valid end))
  ==>
  var x: line_t; k: entry_ref_t;
  begin
    x := miss[c].line;
    assert !resident(x) "fill of a resident line";

    -- victim
    if ways[y].valid & (exists w: word_t do ways[y].dirty[w] end) then
      assert !evict[c].valid & !evict_place[c].full "eviction buffer still full at install";
      evict[c].valid := true;
      evict[c].line := ways[y].line;
      evict[c].data := ways[y].data;
      evict_place[c].full := true;
      evict_place[c].line := ways[y].line;
      evict_place[c].mask := ways[y].dirty;
      for w: word_t do evict_place[c].drained[w] := false; endfor;
      k := find(ways[y].line, CLOSED);
      if EVICT_SKIPS_ISSUED_DRAIN & k.found then
        if wb[k.core][k.entry].issued then
          for w: word_t do
            if wb[k.core][k.entry].mask[w] then evict_place[c].mask[w] := false; endif;
          endfor;
        endif;
      endif;
    endif;

    -- install with the closed entry merged, the open entry stays newer than the array
    undefine ways[y];
    ways[y].valid := true;
    ways[y].line := x;
    for w: word_t do
      if INSTALL_MERGES_OPEN then
        ways[y].data[w] := merged(x, w, miss[c].data[w]);
        ways[y].dirty[w] := buffered(x, w);
      else
        ways[y].data[w] := closed_merged(x, w, miss[c].data[w]);
        ways[y].dirty[w] := closed_buffered(x, w);
      endif;
    endfor;

    -- a closed entry whose S2B_DRAIN_DONE came before the install retires now
    k := find(x, CLOSED);
    if k.found then
      if wb[k.core][k.entry].done then retire(k.core, k.entry); endif;
    endif;
    undefine miss[c];
    miss[c].state := MISS_FREE;
  end;
end;

rule "bank takes done"
  s2b_count > 0 & (s2b[0].kind = S2B_EVICT_DONE | s2b[0].kind = S2B_DRAIN_DONE)
==>
var c: core_t; e: entry_t;
begin
  c := s2b[0].core;
  if s2b[0].kind = S2B_EVICT_DONE then
    assert evict[c].valid "unexpected EVICT_DONE";
    undefine evict[c];
    evict[c].valid := false;
  else
    e := s2b[0].entry;
    assert wb[c][e].state = CLOSED & wb[c][e].issued & !wb[c][e].done "unexpected DRAIN_DONE";
    -- the fill of a pending install read SDRAM before this drain was written
    if line_taken(wb[c][e].line) & !DONE_RETIRES_BEFORE_INSTALL then
      wb[c][e].done := true;
    else
      retire(c, e);
    endif;
  endif;
  s2b_pop();
end;

-- ownership and order

invariant "one open and one closed entry per line"
  forall c: core_t do forall e: entry_t do forall k: core_t do forall i: entry_t do
    ((c != k | e != i) & wb[c][e].state != FREE & wb[c][e].state = wb[k][i].state)
      -> wb[c][e].line != wb[k][i].line
  end end end end;

invariant "one holder of each shared entry"
  forall c: core_t do forall k: core_t do forall i: entry_t do
    (i > 0 & c != k & wb[c][i].state != FREE) -> wb[k][i].state = FREE
  end end end;

invariant "line resident in one way"
  forall y: way_t do forall z: way_t do
    (y != z & ways[y].valid & ways[z].valid) -> ways[y].line != ways[z].line
  end end;

invariant "line never both resident and in flight"
  forall x: line_t do
    resident(x) -> (!filling(x) & !evicting(x))
  end;

invariant "issued drain sits in its place or its done is queued"
  forall c: core_t do forall e: entry_t do
    (wb[c][e].state = CLOSED & wb[c][e].issued) ->
      ((drain_place[c][place_of(e)].full & drain_place[c][place_of(e)].entry = e) | wb[c][e].done
      | (exists i: 0..S2B_DEPTH-1 do
          i < s2b_count & s2b[i].kind = S2B_DRAIN_DONE & s2b[i].core = c & s2b[i].entry = e
        end))
  end end;

invariant "blocking entry in its place is marked urgent"
  forall k: core_t do forall p: place_t do
    (URGENT_MARKS & holds_blocking(k, p)) -> urgent(k, p)
  end end;

-- progress

ruleset c: core_t do
  liveness "every load returns" port[c].load != LOAD_MISS;
  liveness "every store is accepted" !port[c].store;
end;

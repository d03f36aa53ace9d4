-- classifier, store, wheel, near queue and connection cache, cycle by cycle

const
  conns: 2;
  size: 2;
  seqs: 16;
  half: 8;
  banks: 2;
  slots: conns * size;
  rows: slots / banks;
  links: 2;
  near: 2;
  cache_entries: 2;
  sends: 2;
  other_sends: 2;
  -- copies of a cell: 1 on link 0, 2 on link 1, 3 on both
  copy_modes: 3;
  ingress_restarts: 0;
  link_resets: 0;
  -- connection 0's expected number at the start, 8 to restart it behind with its first cell
  first_expected: 0;
  -- a write-back may wait any number of cycles, as behind the classifier's accesses and fills in the slice
  writeback_may_wait: false;
  -- The classifier's write that clears the advance bit is made whenever the table marks the slot that another
  -- cell takes. A variant skips it while the connection's cache entry is dirty, and then the mark check fails.
  fix_skips_dirty: false;
  -- A write-back that overtakes the classifier's write to the same connection leaves the older number in the
  -- table, behind a clean cache entry. This variant lets it.
  writeback_first: false;

  -- time counts fine periods, a coarse period is two of them
  time_max: 1;
  coarse_bins: 4;
  fine_bins: 4;
  coarse_max: 4;
  due_max: 6;

  -- the drainer reads the bin after the drain bin only while the near queue holds at most ahead_fill entries
  ahead_fill: 1;

  -- a cell outside the window restarts an empty window only while due - T >= restart_margin,
  -- for a cell beyond the window too when beyond_needs_margin is set
  restart_margin: 1;
  beyond_needs_margin: true;

type
  conn_t: 0..conns-1;
  seq_t: 0..seqs-1;
  bank_t: 0..banks-1;
  row_t: 0..rows-1;
  link_t: 0..rows;
  slot_t: 0..slots-1;
  plane_t: 0..links-1;
  entry_t: 0..near-1;
  hold_t: 0..1;
  pick_t: 0..near;
  link_pick_t: 0..links;
  cache_t: 0..cache_entries-1;
  refs_t: 0..near+2*banks;
  index_t: 0..sends-1;
  count_t: 0..sends;
  time_t: 0..time_max;
  due_t: 0..due_max;
  coarse_t: 0..coarse_max;
  fine_t: 0..time_max+2;
  state_t: enum { FREE, RESERVED, HELD, DONE };
  buffer_t: enum { EMPTY, ARRIVED, ACCEPTED };
  fill_t: enum { INVALID, MISSING, ARRIVING, VALID };

  cell_t: record
    conn: conn_t;
    seq: seq_t;
    index: index_t;
    due: due_t;
    restarted: boolean;
  end;

  slot_r: record
    state: state_t;
    cell: cell_t;
    link: link_t;
    payload: cell_t;
  end;

  buffer_r: record
    state: buffer_t;
    cell: cell_t;
    slot: slot_t;
  end;

  entry_r: record
    valid: boolean;
    wait: boolean;
    slot: slot_t;
    cache: cache_t;
  end;

  -- the advance bit says that cell who (a ghost) was accepted by a restart as number expected
  table_r: record
    expected: seq_t;
    advance: boolean;
    who: index_t;
  end;

  cache_r: record
    state: fill_t;
    conn: conn_t;
    expected: seq_t;
    advance: boolean;
    who: index_t;
    refs: refs_t;
    dirty: boolean;
  end;

var
  phase: 0..1;
  time: time_t;
  ticked: boolean;

  -- ingress
  sent: array[conn_t] of count_t;
  source_seq: array[conn_t] of seq_t;
  last_due: array[conn_t] of due_t;
  restarts_left: 0..ingress_restarts;
  restarted: array[conn_t] of boolean;
  epoch: array[conn_t] of array[index_t] of boolean;
  resets_left: 0..link_resets;
  link_reset: array[plane_t] of boolean;

  -- data path
  buffer: array[plane_t] of buffer_r;
  table: array[conn_t] of table_r;
  slot: array[slot_t] of slot_r;
  classifier_link: link_pick_t;
  classifier_data: table_r;
  table_write_pending: boolean;
  table_write_conn: conn_t;
  table_write_value: table_r;
  read_valid: boolean;
  read_slot: slot_t;
  read_cell: cell_t;
  read_age: 0..1;

  -- wheel, one list per bank and bin
  coarse_head: array[bank_t] of array[0..coarse_bins-1] of link_t;
  fine_head: array[bank_t] of array[0..fine_bins-1] of link_t;
  now_head: array[bank_t] of array[0..1] of link_t;
  now_input: array[bank_t] of 0..1;
  walk_bin: array[bank_t] of coarse_t;
  walk_hold: array[bank_t] of link_t;
  walk_fine: array[bank_t] of boolean;
  drain_bin: array[bank_t] of fine_t;
  drain_hold: array[bank_t] of array[hold_t] of link_t;
  drain_now: array[bank_t] of array[hold_t] of boolean;
  drain_ref: array[bank_t] of array[hold_t] of boolean;

  -- near queue and connection cache
  queue: array[entry_t] of entry_r;
  older: array[entry_t] of array[entry_t] of boolean;
  picked: pick_t;
  cache: array[cache_t] of cache_r;

  -- scoreboard
  accepted: array[conn_t] of array[index_t] of boolean;
  released: array[conn_t] of array[index_t] of boolean;

-- connection 0 carries the traffic, the others one cell each to contend for the cache
function budget(c: conn_t): count_t;
begin
  return (c = 0 ? sends : other_sends);
end;

function slot_of(c: conn_t; s: seq_t): slot_t;
begin
  return c * size + s % size;
end;

function conn_of(x: slot_t): conn_t;
begin
  return x / size;
end;

function bank_of(x: slot_t): bank_t;
begin
  return x % banks;
end;

function row_of(x: slot_t): row_t;
begin
  return x / banks;
end;

function slot_at(b: bank_t; r: row_t): slot_t;
begin
  return r * banks + b;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + seqs - b) % seqs;
end;

function window_empty(c: conn_t): boolean;
begin
  for i: 0..size-1 do
    if slot[c * size + i].state != FREE then
      return false;
    endif;
  endfor;
  return true;
end;

function cache_hit(c: conn_t): pick_t;
begin
  for i: cache_t do
    if cache[i].state != INVALID then
      if cache[i].conn = c then
        return i;
      endif;
    endif;
  endfor;
  return cache_entries;
end;

procedure free_slot(x: slot_t);
begin
  slot[x].state := FREE;
  undefine slot[x].cell;
  undefine slot[x].link;
  if !read_valid | read_slot != x then
    undefine slot[x].payload;
  endif;
end;

procedure clear_waits(c: conn_t);
begin
  for i: entry_t do
    if queue[i].valid then
      if conn_of(queue[i].slot) = c then
        queue[i].wait := false;
      endif;
    endif;
  endfor;
end;

procedure clear_buffer(p: plane_t);
begin
  buffer[p].state := EMPTY;
  undefine buffer[p].cell;
  undefine buffer[p].slot;
end;

-- insert rule against drain bin f: 0 due now, 1 fine bin, 2 coarse bin
function target(u: due_t; f: fine_t; walk: boolean): 0..2;
var
  df: -(time_max+2)..due_max;
  dc: -time_max..due_max;
begin
  df := u - f;
  dc := u / 2 - time / 2;
  if df <= 1 then
    return 0;
  elsif dc >= 2 then
    return 2;
  elsif walk & df = 2 then
    -- the drain bin may move in the cycle that chooses the target
    return 0;
  endif;
  return 1;
end;

procedure push_now(x: slot_t);
var
  b: bank_t;
begin
  b := bank_of(x);
  slot[x].link := now_head[b][now_input[b]];
  now_head[b][now_input[b]] := row_of(x);
end;

procedure push_fine(x: slot_t);
var
  b: bank_t;
  u: due_t;
begin
  b := bank_of(x);
  u := slot[x].cell.due;
  assert u >= drain_bin[b] + 2 "insert into a fine bin under the drainer";
  assert u < drain_bin[b] + fine_bins "fine bin aliased by a lagging drainer";
  slot[x].link := fine_head[b][u % fine_bins];
  fine_head[b][u % fine_bins] := row_of(x);
end;

procedure store_insert(x: slot_t);
var
  b: bank_t;
  u: due_t;
  k: 0..2;
begin
  b := bank_of(x);
  u := slot[x].cell.due;
  k := target(u, drain_bin[b], false);
  if k = 0 then
    push_now(x);
  elsif k = 1 then
    push_fine(x);
  else
    assert u / 2 >= walk_bin[b] "insert into a walked coarse bin";
    assert u / 2 < walk_bin[b] + coarse_bins "coarse bin aliased by a lagging walker";
    slot[x].link := coarse_head[b][(u / 2) % coarse_bins];
    coarse_head[b][(u / 2) % coarse_bins] := row_of(x);
  endif;
end;

procedure deref(i: entry_t);
var
  k: cache_t;
begin
  k := queue[i].cache;
  assert cache[k].refs > 0 "cache reference count underflow";
  cache[k].refs := cache[k].refs - 1;
  queue[i].valid := false;
  queue[i].wait := false;
  undefine queue[i].slot;
  undefine queue[i].cache;
  for j: entry_t do
    older[i][j] := false;
    older[j][i] := false;
  endfor;
end;

procedure release(x: slot_t; rescue: boolean);
var
  c: conn_t;
  n: index_t;
begin
  c := conn_of(x);
  n := slot[x].cell.index;
  assert slot[x].state = HELD "release of a slot that is not held";
  assert accepted[c][n] "release of a cell never accepted";
  assert !released[c][n] "cell released twice";
  assert forall m: index_t do m <= n | !released[c][m] | epoch[c][m] != slot[x].cell.restarted endforall
         "cells of a connection released out of order";
  released[c][n] := true;
  assert !read_valid "two payload reads in flight";
  read_valid := true;
  read_slot := x;
  read_cell := slot[x].cell;
  read_age := 0;
  if rescue then
    slot[x].state := DONE;
  else
    free_slot(x);
  endif;
end;

function eligible(i: entry_t): boolean;
begin
  return queue[i].valid & !queue[i].wait & slot[queue[i].slot].cell.due <= time;
end;

function queue_full(): boolean;
begin
  return forall i: entry_t do queue[i].valid endforall;
end;

function quiescent(): boolean;
begin
  return (forall c: conn_t do sent[c] = budget(c) endforall)
       & (forall p: plane_t do buffer[p].state = EMPTY & !link_reset[p] endforall)
       & (forall i: cache_t do cache[i].state != INVALID -> !cache[i].dirty endforall)
       & !table_write_pending & classifier_link = links
       & (forall x: slot_t do slot[x].state = FREE endforall)
       & (forall i: entry_t do !queue[i].valid endforall)
       & !read_valid;
end;

function sum_refs(k: cache_t): refs_t;
var
  n: refs_t;
begin
  n := 0;
  for i: entry_t do
    if queue[i].valid then
      if queue[i].cache = k then n := n + 1; endif;
    endif;
  endfor;
  for b: bank_t do
    for h: hold_t do
      if drain_hold[b][h] != rows then
        if drain_ref[b][h] & cache[k].state != INVALID then
          if cache[k].conn = conn_of(slot_at(b, drain_hold[b][h])) then n := n + 1; endif;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- whether slot(e) holds a cell other than cell n of the restart
function held_by_other(c: conn_t; e: seq_t; n: index_t): boolean;
var
  x: slot_t;
begin
  x := slot_of(c, e);
  if slot[x].state = FREE then
    return false;
  endif;
  return slot[x].cell.index != n;
end;

-- an entry marked by a restart stands for the next number once the restart's cell has left its slot
function stands_for(c: conn_t; t: table_r): seq_t;
var
  x: slot_t;
begin
  if t.advance then
    x := slot_of(c, t.expected);
    if slot[x].state = FREE then
      return (t.expected + 1) % seqs;
    elsif slot[x].cell.index != t.who | slot[x].state = DONE then
      return (t.expected + 1) % seqs;
    endif;
  endif;
  return t.expected;
end;

-- the table as it stands once the classifier's pending write is made, which fills cannot overtake
function table_after(c: conn_t): table_r;
begin
  if table_write_pending then
    if table_write_conn = c then
      return table_write_value;
    endif;
  endif;
  return table[c];
end;

function dirty_copy(c: conn_t): boolean;
begin
  return exists j: cache_t do cache[j].state = VALID & cache[j].conn = c & cache[j].dirty endexists;
end;

function marks_other(c: conn_t): boolean;
var
  t: table_r;
begin
  t := table_after(c);
  return t.advance & held_by_other(c, t.expected, t.who);
end;

-- expected number as the classifier would see it
function current_expected(c: conn_t): seq_t;
var
  k: pick_t;
  t: table_r;
begin
  k := cache_hit(c);
  if k != cache_entries then
    if cache[k].state = VALID | cache[k].state = ARRIVING then
      if cache[k].advance then
        t.expected := cache[k].expected;
        t.advance := true;
        t.who := cache[k].who;
        return stands_for(c, t);
      endif;
      return cache[k].expected;
    endif;
  endif;
  return stands_for(c, table_after(c));
end;

procedure clear_mark(k: cache_t);
begin
  cache[k].advance := false;
  undefine cache[k].who;
end;

-- A release-step update of the expected number. One that moves a marked number on by one leaves the number
-- that the table's entry already stands for, so the entry stays clean.
procedure cache_update(k: cache_t; e: seq_t; moved: seq_t);
begin
  if !(cache[k].advance & moved = 1) then
    cache[k].dirty := true;
  endif;
  clear_mark(k);
  cache[k].expected := (e + moved) % seqs;
end;

function queue_count(): 0..near;
var
  n: 0..near;
begin
  n := 0;
  for i: entry_t do
    if queue[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- a drain register holds a cell of fine bin f
function held_from(b: bank_t; f: fine_t): boolean;
begin
  return exists h: hold_t do
    drain_hold[b][h] != rows & !drain_now[b][h] & slot[slot_at(b, drain_hold[b][h])].cell.due = f
  endexists;
end;

-- the list of the drainer's next read: 0 none, 1 the due-now drain list, 2 the drain bin, 3 the bin after it;
-- it takes the port ahead of the walker's reads
function drain_choice(b: bank_t): 0..3;
var
  f: fine_t;
begin
  f := drain_bin[b];
  if forall h: hold_t do drain_hold[b][h] != rows endforall then
    return 0;
  endif;
  if now_head[b][1 - now_input[b]] != rows
     & !(exists h: hold_t do drain_hold[b][h] != rows & drain_now[b][h] endexists) then
    return 1;
  endif;
  if now_head[b][0] = rows & now_head[b][1] = rows
     & fine_head[b][f % fine_bins] != rows & !held_from(b, f) then
    return 2;
  endif;
  if fine_head[b][(f + 1) % fine_bins] != rows & !held_from(b, f + 1) & queue_count() <= ahead_fill then
    return 3;
  endif;
  return 0;
end;

function drainer_has_work(b: bank_t): boolean;
begin
  return drain_choice(b) != 0;
end;

-- list walk used by the list invariant
function listed(x: slot_t): 0..8;
var
  n: 0..8;
  r: link_t;
  steps: 0..rows+1;
  b: bank_t;
begin
  n := 0;
  b := bank_of(x);
  for l: 0..coarse_bins+fine_bins+1 do
    if l < coarse_bins then
      r := coarse_head[b][l];
    elsif l < coarse_bins + fine_bins then
      r := fine_head[b][l - coarse_bins];
    else
      r := now_head[b][l - coarse_bins - fine_bins];
    endif;
    steps := 0;
    while r != rows do
      assert steps < rows "wheel list loops";
      steps := steps + 1;
      if slot_at(b, r) = x then
        n := n + 1;
      endif;
      r := slot[slot_at(b, r)].link;
    endwhile;
  endfor;
  if walk_hold[b] = row_of(x) then n := n + 1; endif;
  for h: hold_t do
    if drain_hold[b][h] = row_of(x) then n := n + 1; endif;
  endfor;
  for i: entry_t do
    if queue[i].valid then
      if queue[i].slot = x then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- ingress

ruleset c: conn_t; u: due_t; copies: 1..copy_modes do
  -- the classifier takes cells in odd cycles only, so arrivals are placed just before one
  rule "cell arrives"
    phase = 1 & sent[c] < budget(c) & u + 1 >= time & u <= time_max
    & (isundefined(last_due[c]) | u > last_due[c])
    & ((copies & 1) = 0 | buffer[0].state = EMPTY & !link_reset[0])
    & ((copies & 2) = 0 | buffer[1].state = EMPTY & !link_reset[1])
  ==>
  begin
    for p: plane_t do
      if (copies / (p + 1)) % 2 = 1 then
        buffer[p].state := ARRIVED;
        buffer[p].cell.conn := c;
        buffer[p].cell.seq := source_seq[c];
        buffer[p].cell.index := sent[c];
        buffer[p].cell.due := u;
        buffer[p].cell.restarted := restarted[c];
      endif;
    endfor;
    epoch[c][sent[c]] := restarted[c];
    last_due[c] := u;
    source_seq[c] := (source_seq[c] + 1) % seqs;
    sent[c] := sent[c] + 1;
  endrule;

endruleset;

ruleset c: conn_t do
  rule "cell lost"
    sent[c] < budget(c)
  ==>
  begin
    source_seq[c] := (source_seq[c] + 1) % seqs;
    sent[c] := sent[c] + 1;
  endrule;

  rule "ingress restarts its sequence"
    restarts_left > 0 & sent[c] < budget(c)
  ==>
  begin
    source_seq[c] := (source_seq[c] + half) % seqs;
    restarted[c] := true;
    restarts_left := restarts_left - 1;
  endrule;
endruleset;

ruleset p: plane_t do
  rule "link reset asserted"
    resets_left > 0 & !link_reset[p]
  ==>
  begin
    link_reset[p] := true;
    resets_left := resets_left - 1;
  endrule;

  rule "link reset released"
    link_reset[p] & buffer[p].state = EMPTY
  ==>
  begin
    link_reset[p] := false;
  endrule;
endruleset;

-- T moves on at most once per slot, and only while every walker has left the previous coarse bin
rule "timebase advances"
  phase = 1 & !ticked & time < time_max
  & (forall b: bank_t do walk_bin[b] >= (time + 1) / 2 endforall)
==>
begin
  time := time + 1;
  ticked := true;
endrule;

-- one core cycle

ruleset stall: 0..banks; write_link: link_pick_t; class_link: link_pick_t; insert_bank: bank_t;
        insert_hold: hold_t; writeback_waits: boolean do
  rule "core cycle"
    (!writeback_waits | writeback_may_wait)
    & (write_link = links | phase = 0 & buffer[write_link].state = ACCEPTED & !link_reset[write_link])
    & (class_link = links | phase = 1 & classifier_link = links & buffer[class_link].state = ARRIVED)
    & (drain_hold[insert_bank][insert_hold] != rows
       | insert_bank = 0 & insert_hold = 0
         & forall b: bank_t do forall h: hold_t do drain_hold[b][h] = rows endforall endforall)
  ==>
  var
    bank_busy: array[bank_t] of boolean;
    stored: array[bank_t] of boolean;
    bin_before: array[bank_t] of fine_t;
    h: hold_t;
    choice: 0..3;
    wake: array[conn_t] of boolean;
    free_entry: pick_t;
    port_used: boolean;
    wb_valid: boolean;
    wb_conn: conn_t;
    wb_value: seq_t;
    c: conn_t;
    x: slot_t;
    r: link_t;
    e: seq_t;
    d: seq_t;
    k: 0..2;
    i: entry_t;
    hit: pick_t;
    free_run: seq_t;
    blocked: boolean;
    cell: cell_t;
    have: boolean;
    oldest: pick_t;
    ready: boolean;
    raw: boolean;
    marks: boolean;
    fixed: seq_t;
  begin
    for b: bank_t do
      bank_busy[b] := b = stall;
      stored[b] := false;
      bin_before[b] := drain_bin[b];
    endfor;
    for n: conn_t do wake[n] := false; endfor;
    port_used := false;
    wb_valid := false;
    free_entry := near;
    for j: entry_t do
      if !queue[j].valid & free_entry = near then free_entry := j; endif;
    endfor;

    -- payload read two cycles after the release
    if read_valid then
      if read_age = 1 then
        assert slot[read_slot].payload.conn = read_cell.conn & slot[read_slot].payload.index = read_cell.index
               "released slot overwritten before its payload was read";
        x := read_slot;
        read_valid := false;
        undefine read_slot;
        undefine read_cell;
        undefine read_age;
        if slot[x].state = FREE then undefine slot[x].payload; endif;
      else
        read_age := 1;
      endif;
    endif;

    -- table port: classifier write, write-back, fill, classifier read
    for j: cache_t do
      if !port_used & !writeback_waits & (writeback_first | !table_write_pending)
         & cache[j].state = VALID & cache[j].refs = 0 & cache[j].dirty then
        table[cache[j].conn].expected := cache[j].expected;
        table[cache[j].conn].advance := false;
        undefine table[cache[j].conn].who;
        cache[j].dirty := false;
        wb_valid := true;
        wb_conn := cache[j].conn;
        wb_value := cache[j].expected;
        port_used := true;
      endif;
    endfor;
    if !port_used & table_write_pending then
      table[table_write_conn] := table_write_value;
      table_write_pending := false;
      undefine table_write_conn;
      undefine table_write_value;
      port_used := true;
    endif;
    for j: cache_t do
      if cache[j].state = ARRIVING then cache[j].state := VALID; endif;
    endfor;
    for j: cache_t do
      if !port_used & cache[j].state = MISSING then
        cache[j].expected := table[cache[j].conn].expected;
        cache[j].advance := table[cache[j].conn].advance;
        if table[cache[j].conn].advance then
          cache[j].who := table[cache[j].conn].who;
        endif;
        cache[j].state := ARRIVING;
        port_used := true;
      endif;
    endfor;

    if phase = 0 then

      -- pick the oldest eligible entry
      picked := near;
      for j: entry_t do
        if eligible(j) & (forall m: entry_t do !(eligible(m) & older[m][j]) endforall) then
          picked := j;
        endif;
      endfor;

      -- classifier decision, cache first, with the table's own entry always read
      if classifier_link != links then
        cell := buffer[classifier_link].cell;
        c := cell.conn;
        hit := cache_hit(c);
        have := !isundefined(classifier_data.expected);
        raw := false;
        if have then
          if hit != cache_entries & cache[hit].state = VALID then
            e := cache[hit].expected;
            raw := cache[hit].advance;
          elsif wb_valid & wb_conn = c then
            e := wb_value;
          else
            e := classifier_data.expected;
            raw := classifier_data.advance;
          endif;
          x := slot_of(c, cell.seq);
          marks := classifier_data.advance & x = slot_of(c, classifier_data.expected)
                   & cell.seq != classifier_data.expected;
          fixed := (raw ? (e + 1) % seqs : e);
          -- A marked number counts as released where the classifier sees that its slot is free. A copy of the
          -- marked cell that is not yet due keeps it, since a released cell was due.
          if raw & !(cell.seq = e & cell.due >= time + restart_margin) then
            if window_empty(c) | x = slot_of(c, e) & slot[x].state = FREE then
              e := (e + 1) % seqs;
            endif;
          endif;
          d := distance(cell.seq, e);
          k := 0;
          if d < size then
            if slot[x].state = FREE then k := 1; endif;
          elsif d < half then
            if window_empty(c) & (!beyond_needs_margin | cell.due >= time + restart_margin) then k := 2; endif;
          else
            if window_empty(c) & cell.due >= time + restart_margin then k := 2; endif;
          endif;
          if k = 0 then
            clear_buffer(classifier_link);
          else
            assert slot[x].state = FREE "allocation of a slot that is not free";
            assert !accepted[c][cell.index] "cell accepted twice";
            accepted[c][cell.index] := true;
            slot[x].state := RESERVED;
            slot[x].cell := cell;
            buffer[classifier_link].state := ACCEPTED;
            buffer[classifier_link].slot := x;
            if k = 2 then
              -- the restart writes the table, and a cached copy without references is dropped
              wake[c] := true;
              if hit != cache_entries then
                assert cache[hit].state = VALID "restart of a connection whose cache entry is filling";
                assert cache[hit].refs = 0 "restart of a connection with references";
                cache[hit].state := INVALID;
                undefine cache[hit].conn;
                undefine cache[hit].expected;
                clear_mark(hit);
                cache[hit].dirty := false;
              endif;
              assert !table_write_pending "second table write before the first";
              table_write_pending := true;
              table_write_conn := c;
              table_write_value.expected := cell.seq;
              table_write_value.advance := true;
              table_write_value.who := cell.index;
            elsif marks & !(fix_skips_dirty & dirty_copy(c)) then
              -- Another cell in the slot that the table marks: table and cache take the classifier's number
              -- without the bit, and a cached copy without references is dropped.
              assert !table_write_pending "second table write before the first";
              table_write_pending := true;
              table_write_conn := c;
              table_write_value.expected := fixed;
              table_write_value.advance := false;
              undefine table_write_value.who;
              if hit != cache_entries then
                if cache[hit].state = VALID & cache[hit].refs = 0 then
                  cache[hit].state := INVALID;
                  undefine cache[hit].conn;
                  undefine cache[hit].expected;
                  clear_mark(hit);
                  cache[hit].dirty := false;
                elsif cache[hit].state = VALID | cache[hit].state = ARRIVING then
                  cache[hit].expected := fixed;
                  clear_mark(hit);
                endif;
              endif;
            endif;
          endif;
          classifier_link := links;
          undefine classifier_data;
        endif;
      endif;

      -- store write through the crossbar
      if write_link != links then
        x := buffer[write_link].slot;
        assert slot[x].state = RESERVED "write into a slot that is not reserved";
        slot[x].state := HELD;
        slot[x].cell := buffer[write_link].cell;
        slot[x].payload := buffer[write_link].cell;
        store_insert(x);
        bank_busy[bank_of(x)] := true;
        stored[bank_of(x)] := true;
        wake[conn_of(x)] := true;
        clear_buffer(write_link);
      endif;

    else

      -- decision on the entry picked in the even cycle
      if picked != near then
        i := picked;
        x := queue[i].slot;
        c := conn_of(x);
        assert cache[queue[i].cache].state = VALID & cache[queue[i].cache].conn = c
               "near queue entry without its connection in the cache";
        e := cache[queue[i].cache].expected;
        raw := cache[queue[i].cache].advance;
        if slot[x].state = DONE then
          deref(i);
          free_slot(x);
        else
          assert slot[x].state = HELD "near queue entry of a free or reserved slot";
          assert slot[x].cell.conn = c "descriptor of another connection";
          d := distance(slot[x].cell.seq, e);
          assert d < size "stale descriptor in the near queue";
          free_run := 0;
          blocked := false;
          -- a done slot holds a rescued cell of the window's previous lap, so its number is passed as missing
          for j: 0..size-1 do
            if j < d & j < banks & !blocked then
              if slot[slot_of(c, (e + j) % seqs)].state = FREE | slot[slot_of(c, (e + j) % seqs)].state = DONE then
                free_run := free_run + 1;
              else
                blocked := true;
              endif;
            endif;
          endfor;
          -- A marked number whose slot is free or done has left, and the others that the skip passes are
          -- missing. The checks compare them with the scoreboard, where the sequence number is the index.
          for j: 0..size-1 do
            if j < free_run then
              if raw & j = 0 then
                assert released[c][cache[queue[i].cache].who] | !accepted[c][cache[queue[i].cache].who]
                       "marked number passed before its cell has left";
              elsif ingress_restarts = 0 & (e + j) % seqs < sends then
                assert !released[c][(e + j) % seqs] "released number counted missing";
              endif;
            endif;
          endfor;
          if free_run = d then
            cache_update(queue[i].cache, e, d + 1);
            bank_busy[bank_of(x)] := true;
            release(x, false);
            deref(i);
            wake[c] := true;
          else
            if free_run > 0 then
              cache_update(queue[i].cache, e, free_run);
              wake[c] := true;
            endif;
            queue[i].wait := true;
          endif;
        endif;
        picked := near;

      -- rescue when every entry waits
      elsif queue_full() & (forall j: entry_t do queue[j].wait endforall) then
        oldest := near;
        for j: entry_t do
          if forall m: entry_t do !older[m][j] endforall then oldest := j; endif;
        endfor;
        assert oldest != near "age matrix without an oldest entry";
        c := conn_of(queue[oldest].slot);
        hit := queue[oldest].cache;
        e := cache[hit].expected;
        x := slot_of(c, e);
        if slot[x].state = HELD then
          assert slot[x].cell.seq = e "expected slot holds another cell";
          cache_update(hit, e, 1);
          bank_busy[bank_of(x)] := true;
          release(x, true);
          wake[c] := true;
        endif;
      endif;

      -- classifier takes the next cell
      if class_link != links then
        classifier_link := class_link;
        undefine classifier_data;
      endif;
      if classifier_link != links & isundefined(classifier_data.expected) & !port_used then
        classifier_data := table[buffer[classifier_link].cell.conn];
        if !classifier_data.advance then
          undefine classifier_data.who;
        endif;
        port_used := true;
      endif;
    endif;

    -- walkers and drainers in spare descriptor cycles; the drain bin moves on the conditions of the cycle
    -- before, so a walk target chosen in this cycle does not hold it back. It runs one period ahead of time
    -- at most, one less than in the slice, since a coarse period is only two fine ones here
    for b: bank_t do
      if walk_hold[b] = rows & walk_bin[b] <= time / 2 + 1 & walk_bin[b] < coarse_max then
        if coarse_head[b][walk_bin[b] % coarse_bins] = rows then
          walk_bin[b] := walk_bin[b] + 1;
        endif;
      endif;
      if now_head[b][1 - now_input[b]] = rows & now_head[b][now_input[b]] != rows
         & !(exists j: hold_t do drain_hold[b][j] != rows & drain_now[b][j] endexists) then
        now_input[b] := 1 - now_input[b];
      endif;
      if !stored[b] & drain_bin[b] <= time
         & fine_head[b][drain_bin[b] % fine_bins] = rows
         & !(walk_hold[b] != rows & walk_fine[b]
             & slot[slot_at(b, walk_hold[b])].cell.due = drain_bin[b] + 2) then
        drain_bin[b] := drain_bin[b] + 1;
      endif;

      if !bank_busy[b] & (walk_hold[b] != rows | !drainer_has_work(b)) then
        if walk_hold[b] != rows then
          x := slot_at(b, walk_hold[b]);
          if walk_fine[b] then
            push_fine(x);
          else
            push_now(x);
          endif;
          walk_hold[b] := rows;
          undefine walk_fine[b];
        elsif walk_bin[b] <= time / 2 + 1 & coarse_head[b][walk_bin[b] % coarse_bins] != rows then
          r := coarse_head[b][walk_bin[b] % coarse_bins];
          coarse_head[b][walk_bin[b] % coarse_bins] := slot[slot_at(b, r)].link;
          undefine slot[slot_at(b, r)].link;
          walk_hold[b] := r;
          k := target(slot[slot_at(b, r)].cell.due, bin_before[b], true);
          assert k != 2 "walk relinks into a coarse bin";
          walk_fine[b] := k = 1;
        endif;
      endif;

      if !bank_busy[b] & drainer_has_work(b) then
        choice := drain_choice(b);
        h := (drain_hold[b][0] = rows ? 0 : 1);
        if choice = 1 then
          r := now_head[b][1 - now_input[b]];
          now_head[b][1 - now_input[b]] := slot[slot_at(b, r)].link;
        else
          r := fine_head[b][(drain_bin[b] + choice - 2) % fine_bins];
          fine_head[b][(drain_bin[b] + choice - 2) % fine_bins] := slot[slot_at(b, r)].link;
        endif;
        undefine slot[slot_at(b, r)].link;
        drain_hold[b][h] := r;
        drain_now[b][h] := choice = 1;
      endif;
    endfor;

    -- Near queue insertion, one per cycle. A held cell's lookup takes a reference to its connection's cache
    -- entry, valid or under fill, or allocates one, and the cell enters once the entry is valid and the queue
    -- has an entry. The reference passes to the queue entry.
    if drain_hold[insert_bank][insert_hold] != rows then
      x := slot_at(insert_bank, drain_hold[insert_bank][insert_hold]);
      c := conn_of(x);
      hit := cache_hit(c);
      if !drain_ref[insert_bank][insert_hold] then
        if hit = cache_entries then
          for j: cache_t do
            if hit = cache_entries & (cache[j].state = INVALID | cache[j].state = VALID & cache[j].refs = 0 & !cache[j].dirty) then
              hit := j;
            endif;
          endfor;
          if hit != cache_entries then
            cache[hit].state := MISSING;
            cache[hit].conn := c;
            undefine cache[hit].expected;
            cache[hit].refs := 0;
            cache[hit].dirty := false;
            clear_mark(hit);
          endif;
        endif;
        if hit != cache_entries then
          cache[hit].refs := cache[hit].refs + 1;
          drain_ref[insert_bank][insert_hold] := true;
        endif;
      endif;
      ready := drain_ref[insert_bank][insert_hold];
      if ready then
        assert hit != cache_entries "held cell without its cache entry";
        ready := cache[hit].state = VALID;
      endif;
      if ready & free_entry != near then
        i := free_entry;
        queue[i].valid := true;
        queue[i].wait := false;
        queue[i].slot := x;
        queue[i].cache := hit;
        for j: entry_t do
          if j != i & queue[j].valid then
            older[i][j] := slot[x].cell.due < slot[queue[j].slot].cell.due;
            older[j][i] := !older[i][j];
          endif;
        endfor;
        drain_hold[insert_bank][insert_hold] := rows;
        undefine drain_now[insert_bank][insert_hold];
        drain_ref[insert_bank][insert_hold] := false;
        wake[c] := true;
      endif;
    endif;

    -- link reset: discard the buffered cell, abandon an accepted one before its write
    for p: plane_t do
      if link_reset[p] then
        if classifier_link = p then
          classifier_link := links;
          undefine classifier_data;
        endif;
        if buffer[p].state = ACCEPTED then
          x := buffer[p].slot;
          assert slot[x].state = RESERVED "abandon of a slot that is not reserved";
          accepted[conn_of(x)][buffer[p].cell.index] := false;
          free_slot(x);
          wake[conn_of(x)] := true;
        endif;
        clear_buffer(p);
      endif;
    endfor;

    -- wait bits cleared last, so a clear wins over a wait set in the same cycle
    for n: conn_t do
      if wake[n] then clear_waits(n); endif;
    endfor;

    ticked := false;
    phase := 1 - phase;
  endrule;
endruleset;

startstate
begin
  phase := 0;
  time := 0;
  ticked := false;
  restarts_left := ingress_restarts;
  resets_left := link_resets;
  for c: conn_t do
    sent[c] := 0;
    source_seq[c] := 0;
    restarted[c] := false;
    undefine last_due[c];
    table[c].expected := (c = 0 ? first_expected : 0);
    table[c].advance := false;
    undefine table[c].who;
    for n: index_t do
      accepted[c][n] := false;
      released[c][n] := false;
      epoch[c][n] := false;
    endfor;
  endfor;
  for p: plane_t do
    link_reset[p] := false;
    clear_buffer(p);
  endfor;
  for x: slot_t do
    slot[x].state := FREE;
    undefine slot[x].cell;
    undefine slot[x].link;
    undefine slot[x].payload;
  endfor;
  classifier_link := links;
  undefine classifier_data;
  table_write_pending := false;
  undefine table_write_conn;
  undefine table_write_value;
  read_valid := false;
  undefine read_slot;
  undefine read_cell;
  undefine read_age;
  for b: bank_t do
    for l: 0..coarse_bins-1 do coarse_head[b][l] := rows; endfor;
    for l: 0..fine_bins-1 do fine_head[b][l] := rows; endfor;
    now_head[b][0] := rows;
    now_head[b][1] := rows;
    now_input[b] := 0;
    walk_bin[b] := 0;
    walk_hold[b] := rows;
    undefine walk_fine[b];
    drain_bin[b] := 0;
    for h: hold_t do
      drain_hold[b][h] := rows;
      undefine drain_now[b][h];
      drain_ref[b][h] := false;
    endfor;
  endfor;
  for i: entry_t do
    queue[i].valid := false;
    queue[i].wait := false;
    undefine queue[i].slot;
    undefine queue[i].cache;
    for j: entry_t do older[i][j] := false; endfor;
  endfor;
  picked := near;
  for i: cache_t do
    cache[i].state := INVALID;
    undefine cache[i].conn;
    undefine cache[i].expected;
    cache[i].refs := 0;
    cache[i].dirty := false;
    cache[i].advance := false;
    undefine cache[i].who;
  endfor;
endstartstate;

invariant "written slots sit on exactly one list, hold or entry"
  forall x: slot_t do
    listed(x) = (slot[x].state = HELD | slot[x].state = DONE ? 1 : 0)
  endforall;

invariant "cache references match the near queue and the held cells"
  forall j: cache_t do
    cache[j].refs = (sum_refs(j))
  endforall;

invariant "held cells lie in their window"
  forall x: slot_t do
    slot[x].state != HELD & slot[x].state != RESERVED
    | distance(slot[x].cell.seq, current_expected(conn_of(x))) < size
  endforall;

invariant "the table never marks a number whose slot holds another cell"
  forall c: conn_t do
    !marks_other(c)
  endforall;

invariant "clean cache entries stand for the number in the table"
  forall j: cache_t do
    cache[j].state = VALID & !cache[j].dirty & !table_write_pending
    ->
    (cache[j].advance
     ? table[cache[j].conn].advance & cache[j].expected = table[cache[j].conn].expected
     : cache[j].expected = stands_for(cache[j].conn, table[cache[j].conn])
       & (table[cache[j].conn].advance -> cache[j].expected = (table[cache[j].conn].expected + 1) % seqs))
  endforall;

invariant "every accepted cell released once drained"
  quiescent() ->
  forall c: conn_t do forall n: index_t do accepted[c][n] = released[c][n] endforall endforall;

liveness "drains"
  quiescent();

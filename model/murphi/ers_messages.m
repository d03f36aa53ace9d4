-- cells, credits and releases of the resequencer at message level

const
  conns: 2;
  planes: 2;
  size: 2;
  seqs: 8;
  half: 4;
  credits: 2;
  sends: 3;
  near: 2;
  link_resets: 1;
  slots: conns * size;

  -- a behind cell restarts an empty window when due - T >= 0 (rule 0) or > 0 (rule 1)
  behind_rule: 1;

type
  conn_t: 0..conns-1;
  plane_t: 0..planes-1;
  seq_t: 0..seqs-1;
  index_t: 0..sends-1;
  count_t: 0..sends;
  slot_t: 0..slots-1;
  way_t: 0..credits-1;
  fill_t: 0..credits;
  entry_t: 0..near-1;
  depth_t: 0..near;
  state_t: enum { FREE, RESERVED, HELD, DONE };

  cell_t: record
    conn: conn_t;
    seq: seq_t;
    index: index_t;
    header_error: boolean;
  end;

  slot_r: record
    state: state_t;
    seq: seq_t;
    index: index_t;
    plane: plane_t;
    in_wheel: boolean;
  end;

  entry_r: record
    slot: slot_t;
    wait: boolean;
  end;

var
  -- ingress and fabric
  source_seq: array[conn_t] of seq_t;
  sent: array[conn_t] of count_t;
  credit: array[plane_t] of fill_t;
  link: array[plane_t] of array[way_t] of cell_t;
  link_fill: array[plane_t] of fill_t;
  resets_left: 0..link_resets;

  -- slice
  expected: array[conn_t] of seq_t;
  slot: array[slot_t] of slot_r;
  queue: array[entry_t] of entry_r;
  queue_fill: depth_t;

  -- scoreboard
  accepted: array[conn_t] of array[index_t] of boolean;
  released: array[conn_t] of array[index_t] of boolean;

function slot_of(c: conn_t; s: seq_t): slot_t;
begin
  return c * size + s % size;
end;

function conn_of(x: slot_t): conn_t;
begin
  return x / size;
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

procedure clear_slot(x: slot_t);
begin
  slot[x].state := FREE;
  undefine slot[x].seq;
  undefine slot[x].index;
  undefine slot[x].plane;
  slot[x].in_wheel := false;
end;

procedure clear_waits(c: conn_t);
begin
  for k: entry_t do
    if k < queue_fill then
      if conn_of(queue[k].slot) = c then
        queue[k].wait := false;
      endif;
    endif;
  endfor;
end;

procedure remove_entry(k: entry_t);
begin
  for j: entry_t do
    if j >= k & j + 1 < queue_fill then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  queue_fill := queue_fill - 1;
  undefine queue[queue_fill];
end;

procedure return_credit(p: plane_t);
begin
  credit[p] := credit[p] + 1;
end;

-- every released cell is past its due time, rescued ones too, since the
-- waiting entry that starts a rescue is due and younger; so cells of c below
-- this index are late and the rest may or may not be
function released_reach(c: conn_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for m: index_t do
    if released[c][m] then
      n := m + 1;
    endif;
  endfor;
  return n;
end;

procedure release(x: slot_t; rescue: boolean);
var
  c: conn_t;
  n: index_t;
begin
  c := conn_of(x);
  n := slot[x].index;
  assert slot[x].state = HELD "release of a slot that is not held";
  assert slot[x].seq = expected[c] "released cell is not the expected one";
  assert accepted[c][n] "release of a cell never accepted";
  assert !released[c][n] "cell released twice";
  assert forall m: index_t do m <= n | !released[c][m] endforall "cells of a connection released out of order";
  released[c][n] := true;
  return_credit(slot[x].plane);
  expected[c] := (expected[c] + 1) % seqs;
  if rescue then
    slot[x].state := DONE;
    undefine slot[x].plane;
  else
    clear_slot(x);
  endif;
  clear_waits(c);
end;

procedure accept(cell: cell_t; p: plane_t);
var
  x: slot_t;
begin
  x := slot_of(cell.conn, cell.seq);
  assert slot[x].state = FREE "allocation of a slot that is not free";
  assert !accepted[cell.conn][cell.index] "cell accepted twice";
  accepted[cell.conn][cell.index] := true;
  slot[x].state := RESERVED;
  slot[x].seq := cell.seq;
  slot[x].index := cell.index;
  slot[x].plane := p;
  slot[x].in_wheel := false;
end;

procedure classify(cell: cell_t; p: plane_t; tie: boolean);
var
  c: conn_t;
  d: seq_t;
  x: slot_t;
  on_time: boolean;
begin
  c := cell.conn;
  d := distance(cell.seq, expected[c]);
  x := slot_of(c, cell.seq);
  if behind_rule = 0 then
    on_time := tie & cell.index + 1 >= released_reach(c);
  else
    on_time := tie & cell.index >= released_reach(c);
  endif;

  if cell.header_error then
    return_credit(p);
  elsif d < size then
    if slot[x].state != FREE then
      assert slot[x].state = DONE | slot[x].index = cell.index "new cell dropped as a duplicate";
      return_credit(p);
    else
      accept(cell, p);
    endif;
  elsif d < half then
    if window_empty(c) then
      expected[c] := cell.seq;
      accept(cell, p);
    else
      return_credit(p);
    endif;
  else
    if window_empty(c) & on_time then
      expected[c] := cell.seq;
      accept(cell, p);
    else
      return_credit(p);
    endif;
  endif;
end;

function eligible(k: entry_t): boolean;
var
  x: slot_t;
begin
  x := queue[k].slot;
  return !queue[k].wait;
end;

function outstanding(p: plane_t): fill_t;
var
  n: fill_t;
begin
  n := 0;
  for x: slot_t do
    if (slot[x].state = RESERVED | slot[x].state = HELD) & slot[x].plane = p then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function quiescent(): boolean;
begin
  return (forall c: conn_t do sent[c] = sends endforall)
       & (forall p: plane_t do link_fill[p] = 0 endforall)
       & (forall x: slot_t do slot[x].state = FREE endforall)
       & queue_fill = 0;
end;

-- ingress

ruleset c: conn_t; p: plane_t; damaged: boolean do
  rule "send on one plane"
    sent[c] < sends & credit[p] > 0
  ==>
  begin
    link[p][link_fill[p]].conn := c;
    link[p][link_fill[p]].seq := source_seq[c];
    link[p][link_fill[p]].index := sent[c];
    link[p][link_fill[p]].header_error := damaged;
    link_fill[p] := link_fill[p] + 1;
    credit[p] := credit[p] - 1;
    source_seq[c] := (source_seq[c] + 1) % seqs;
    sent[c] := sent[c] + 1;
  endrule;
endruleset;

ruleset c: conn_t; error0: boolean; error1: boolean do
  rule "multicast copies on both planes"
    sent[c] < sends & (forall p: plane_t do credit[p] > 0 endforall)
  ==>
  begin
    for p: plane_t do
      link[p][link_fill[p]].conn := c;
      link[p][link_fill[p]].seq := source_seq[c];
      link[p][link_fill[p]].index := sent[c];
      link[p][link_fill[p]].header_error := (p = 0 & error0) | (p = 1 & error1);
      link_fill[p] := link_fill[p] + 1;
      credit[p] := credit[p] - 1;
    endfor;
    source_seq[c] := (source_seq[c] + 1) % seqs;
    sent[c] := sent[c] + 1;
  endrule;
endruleset;

ruleset c: conn_t do
  rule "cell lost before the planes"
    sent[c] < sends
  ==>
  begin
    source_seq[c] := (source_seq[c] + 1) % seqs;
    sent[c] := sent[c] + 1;
  endrule;
endruleset;

-- classifier

ruleset p: plane_t; w: way_t; tie: boolean do
  rule "classify"
    w < link_fill[p]
  ==>
  var
    cell: cell_t;
  begin
    cell := link[p][w];
    for j: way_t do
      if j >= w & j + 1 < link_fill[p] then
        link[p][j] := link[p][j + 1];
      endif;
    endfor;
    link_fill[p] := link_fill[p] - 1;
    undefine link[p][link_fill[p]];
    classify(cell, p, tie);
  endrule;
endruleset;

-- store write

ruleset x: slot_t do
  rule "write"
    slot[x].state = RESERVED
  ==>
  begin
    slot[x].state := HELD;
    slot[x].in_wheel := true;
    clear_waits(conn_of(x));
  endrule;
endruleset;

-- wheel to near queue, in any order across banks

ruleset x: slot_t; k: entry_t do
  rule "insert into near queue"
    slot[x].in_wheel & queue_fill < near & k <= queue_fill
    & (forall j: entry_t do
         j >= queue_fill | conn_of(queue[j].slot) != conn_of(x)
         | (j < k & slot[queue[j].slot].index < slot[x].index)
         | (j >= k & slot[queue[j].slot].index > slot[x].index)
       endforall)
  ==>
  begin
    for j: entry_t do
      if j > k & j <= queue_fill then
        queue[j] := queue[j - 1];
      endif;
    endfor;
    queue[k].slot := x;
    queue[k].wait := false;
    queue_fill := queue_fill + 1;
    slot[x].in_wheel := false;
    clear_waits(conn_of(x));
  endrule;
endruleset;

-- playout decision, oldest eligible entry first

ruleset k: entry_t do
  rule "decide"
    k < queue_fill & eligible(k)
    & (forall j: entry_t do j >= k | !eligible(j) endforall)
  ==>
  var
    x: slot_t;
    c: conn_t;
    d: seq_t;
    free_run: seq_t;
    blocked: boolean;
  begin
    x := queue[k].slot;
    c := conn_of(x);
    if slot[x].state = DONE then
      remove_entry(k);
      clear_slot(x);
    else
      assert slot[x].state = HELD "near queue entry of a free or reserved slot";
      d := distance(slot[x].seq, expected[c]);
      assert d < size "stale descriptor in the near queue";
      if d = 0 then
        remove_entry(k);
        release(x, false);
      else
        free_run := 0;
        blocked := false;
        for i: 0..size-2 do
          if i < d & i < 8 & !blocked then
            if slot[slot_of(c, (expected[c] + i) % seqs)].state = FREE then
              free_run := free_run + 1;
            else
              blocked := true;
            endif;
          endif;
        endfor;
        if free_run > 0 then
          expected[c] := (expected[c] + free_run) % seqs;
          clear_waits(c);
        endif;
        if free_run = d then
          remove_entry(k);
          release(x, false);
        else
          queue[k].wait := true;
        endif;
      endif;
    endif;
  endrule;
endruleset;

rule "rescue"
  queue_fill = near
  & (forall j: entry_t do queue[j].wait endforall)
  & slot[slot_of(conn_of(queue[0].slot), expected[conn_of(queue[0].slot)])].state = HELD
==>
begin
  release(slot_of(conn_of(queue[0].slot), expected[conn_of(queue[0].slot)]), true);
endrule;

ruleset p: plane_t do
  -- software restores the credits of discarded cells
  rule "link reset"
    resets_left > 0
  ==>
  begin
    credit[p] := credit[p] + link_fill[p];
    for w: way_t do
      undefine link[p][w];
    endfor;
    link_fill[p] := 0;
    for x: slot_t do
      if slot[x].state = RESERVED & slot[x].plane = p then
        credit[p] := credit[p] + 1;
        accepted[conn_of(x)][slot[x].index] := false;
        clear_slot(x);
        clear_waits(conn_of(x));
      endif;
    endfor;
    resets_left := resets_left - 1;
  endrule;
endruleset;

rule "drained"
  quiescent()
==>
begin
endrule;

startstate
begin
  for c: conn_t do
    source_seq[c] := 0;
    sent[c] := 0;
    expected[c] := 0;
    for n: index_t do
      accepted[c][n] := false;
      released[c][n] := false;
    endfor;
  endfor;
  for p: plane_t do
    credit[p] := credits;
    link_fill[p] := 0;
    for w: way_t do
      undefine link[p][w];
    endfor;
  endfor;
  for x: slot_t do
    clear_slot(x);
  endfor;
  for k: entry_t do
    undefine queue[k];
  endfor;
  queue_fill := 0;
  resets_left := link_resets;
endstartstate;

invariant "credits conserved"
  forall p: plane_t do
    credit[p] + link_fill[p]
    + outstanding(p) = credits
  endforall;

invariant "held cells lie in their window"
  forall x: slot_t do
    slot[x].state != HELD & slot[x].state != RESERVED
    | distance(slot[x].seq, expected[conn_of(x)]) < size
  endforall;

invariant "one wheel or queue entry per written slot"
  forall x: slot_t do
    (slot[x].state = HELD | slot[x].state = DONE)
    = (slot[x].in_wheel | exists k: entry_t do k < queue_fill & queue[k].slot = x endexists)
  endforall;

invariant "every accepted cell released once drained"
  quiescent() ->
  forall c: conn_t do forall n: index_t do accepted[c][n] = released[c][n] endforall endforall;

liveness "drains"
  quiescent();

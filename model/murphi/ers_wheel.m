-- wheel pointers of the eight-bank slice, cycle by cycle, with the banks' busy and block conditions

const
  -- at most two banks
  banks: 1;
  cells: 2;

  -- time counts fine periods
  fine_per_coarse: 4;
  time_max: 9;
  due_max: 11;
  coarse_max: 3;
  time_steps: 1;
  step_max: 6;

  -- the first store comes long after the reset, when the pointers' conditions have been registered
  quiet_cycles: 3;

  -- coarse bin C is walked from walk_lead fine periods ahead of F
  walk_lead: 3;

  -- false: each bank registers a pointer's busy and block conditions for the next pointer value, which the
  -- top sends it. true: each bank registers them for its present pointer value at its output, and the top
  -- registers them again
  naive_fine: false;
  naive_coarse: false;

  -- cycles after a store insert in which the coarse pointer stays
  coarse_store_hold: 1;

  -- the bank's coarse busy register also counts a store that reaches the bin at the end of the cycle
  busy_sees_store: true;

type
  bank_t: 0..banks-1;
  cell_t: 0..cells-1;
  pick_t: 0..cells;
  time_t: 0..time_max;
  due_t: 0..due_max;
  fine_t: 0..time_max+2;
  coarse_t: 0..coarse_max;
  where_t: enum { UNSENT, ARRIVED, STORING, NOW, FINE, COARSE, WALKED, DRAINED };
  kind_t: enum { TO_NOW, TO_FINE, TO_COARSE };
  walk_t: enum { IDLE, ASKING, READING, TARGET, WRITING };

  cell_r: record
    where: where_t;
    due: due_t;
    bank: bank_t;
    kind: kind_t;
  end;

  walker_r: record
    state: walk_t;
    bin: coarse_t;
    cell: cell_t;
    age: 0..2;
    kind: kind_t;
    armed: boolean;
  end;

var
  phase: 0..1;
  quiet: 0..quiet_cycles;
  time: time_t;
  ticked: boolean;
  steps_left: 0..time_steps;

  -- top
  fine: fine_t;
  coarse: coarse_t;
  fine_ready: boolean;
  coarse_ready: boolean;
  fine_settled: boolean;
  coarse_settled: boolean;
  walk_soon: boolean;
  walk_enable: boolean;
  store_age: 0..2;

  -- bank output registers of the naive loop, ORed over the banks
  fine_held: boolean;
  coarse_held: boolean;

  cell: array[cell_t] of cell_r;
  walker: array[bank_t] of walker_r;

function coarse_of(u: due_t): coarse_t;
begin
  return u / fine_per_coarse;
end;

function fine_busy(b: bank_t; f: fine_t): boolean;
begin
  return exists i: cell_t do cell[i].where = FINE & cell[i].bank = b & cell[i].due = f endexists;
end;

function coarse_busy(b: bank_t; c: coarse_t): boolean;
begin
  return exists i: cell_t do cell[i].where = COARSE & cell[i].bank = b & coarse_of(cell[i].due) = c endexists;
end;

function fine_block(b: bank_t; f: fine_t): boolean;
begin
  return walker[b].state = WRITING & walker[b].kind = TO_FINE & cell[walker[b].cell].due = f + 2;
end;

-- a walk's pop makes it choose its target in the next cycle
function coarse_block(b: bank_t): boolean;
begin
  return walker[b].state = READING & walker[b].age = 2 | walker[b].state = TARGET;
end;

function coarse_landing(b: bank_t; c: coarse_t): boolean;
begin
  return exists i: cell_t do
    cell[i].where = STORING & cell[i].bank = b & cell[i].kind = TO_COARSE & coarse_of(cell[i].due) = c
  endexists;
end;

function fine_stop(f: fine_t): boolean;
begin
  return exists b: bank_t do fine_busy(b, f) | fine_block(b, f) endexists;
end;

function coarse_stop(c: coarse_t): boolean;
begin
  return exists b: bank_t do
    coarse_busy(b, c) | coarse_block(b) | busy_sees_store & coarse_landing(b, c)
  endexists;
end;

-- insert rule against the pointers f and c
function insert_kind(u: due_t; f: fine_t; c: coarse_t; open: boolean): kind_t;
var
  fd: -(time_max+2)..due_max;
  cd: -coarse_max..due_max;
begin
  fd := u - f;
  cd := coarse_of(u) - c;
  if fd <= 1 then
    return TO_NOW;
  elsif cd >= 1 | cd = 0 & open then
    return TO_COARSE;
  endif;
  return TO_FINE;
end;

-- read: the bank's walker reads the cell's coarse bin in this cycle
procedure land(i: cell_t; k: kind_t; read: boolean);
begin
  if k = TO_NOW then
    cell[i].where := NOW;
  elsif k = TO_FINE then
    assert cell[i].due >= fine + 2 "insert into a fine bin under the drainer";
    cell[i].where := FINE;
  else
    assert coarse_of(cell[i].due) >= coarse "insert into a walked coarse bin";
    assert !read "store pushed onto a coarse list under a walk read";
    cell[i].where := COARSE;
  endif;
  undefine cell[i].kind;
end;

function quiescent(): boolean;
begin
  return forall i: cell_t do cell[i].where = UNSENT | cell[i].where = DRAINED endforall
       & forall b: bank_t do walker[b].state = IDLE endforall;
end;

-- ingress: a cell is stored in the even cycle after it arrives

ruleset u: due_t; b: bank_t do
  rule "cell arrives"
    phase = 0 & quiet = 0
    & !(exists i: cell_t do cell[i].where = ARRIVED endexists)
    & exists i: cell_t do cell[i].where = UNSENT endexists
  ==>
  var
    n: pick_t;
  begin
    n := cells;
    for i: cell_t do
      if n = cells & cell[i].where = UNSENT then n := i; endif;
    endfor;
    cell[n].where := ARRIVED;
    cell[n].due := u;
    cell[n].bank := b;
  endrule;
endruleset;

-- a drainer takes the due-now list and fine bins F and F+1, whenever its port and the near queue allow
ruleset i: cell_t do
  rule "drainer takes a cell"
    cell[i].where = NOW
    | cell[i].where = FINE & (cell[i].due = fine | cell[i].due = fine + 1)
  ==>
  begin
    cell[i].where := DRAINED;
  endrule;
endruleset;

-- T moves on by one period at most once per slot, and jumps ahead time_steps times
rule "timebase advances"
  phase = 1 & !ticked & time < time_max
==>
begin
  time := time + 1;
  ticked := true;
endrule;

ruleset k: 2..step_max do
  rule "timebase steps forward"
    steps_left > 0 & time + k <= time_max
  ==>
  begin
    time := time + k;
    steps_left := steps_left - 1;
  endrule;
endruleset;

-- one core cycle; a walker's request is granted in it when its pick names a cell (ASKING) or is not
-- cells (WRITING)

ruleset pick0: pick_t; pick1: pick_t do
  rule "core cycle"
    banks > 1 | pick1 = cells
  ==>
  var
    insert: boolean;
    fine_go: boolean;
    coarse_go: boolean;
    fine_next: fine_t;
    coarse_next: coarse_t;
    open: boolean;
    enabled: boolean;
    pushed: array[bank_t] of boolean;
    landing: array[bank_t] of boolean;
    read: array[bank_t] of 0..coarse_max+1;
    pick: pick_t;
    i: cell_t;
    home: bank_t;
  begin
    -- stores in flight
    insert := exists j: cell_t do cell[j].where = ARRIVED endexists;
    for b: bank_t do
      pushed[b] := exists j: cell_t do cell[j].where = ARRIVED & cell[j].bank = b endexists;
      landing[b] := exists j: cell_t do cell[j].where = STORING & cell[j].bank = b endexists;
    endfor;
    assert !insert | phase = 0 "store in an odd cycle";

    -- pointer moves
    fine_go := fine_ready & fine_settled & !insert;
    coarse_go := coarse_ready & coarse_settled & !insert & store_age = 0;
    fine_next := fine + (fine_go ? 1 : 0);
    coarse_next := coarse + (coarse_go ? 1 : 0);
    open := !walk_soon & !walk_enable;
    enabled := walk_enable;
    cover "fine pointer moves onto a bin that holds a cell"
      fine_go & exists j: cell_t do cell[j].where = FINE & cell[j].due = fine + 1 endexists;
    cover "fine pointer moves two periods behind the timebase" fine_go & time - fine >= 2;
    cover "coarse pointer moves a period behind the timebase" coarse_go & time / fine_per_coarse - coarse >= 1;
    cover "fine pointer held by a walk into bin F+2 alone"
      !fine_go & fine_stop(fine_next) & !exists b: bank_t do fine_busy(b, fine_next) endexists;
    cover "coarse pointer held by a store that reaches its bin"
      exists b: bank_t do coarse_landing(b, coarse_next) & !coarse_busy(b, coarse_next) endexists;

    -- conditions of the next cycle
    if naive_fine then
      fine_ready := !fine_held & time - fine >= -1;
      fine_held := fine_stop(fine);
    else
      fine_ready := !fine_stop(fine_next) & time - fine_next >= -1;
    endif;
    if naive_coarse then
      coarse_ready := !coarse_held & time / fine_per_coarse - coarse >= 0;
      coarse_held := coarse_stop(coarse);
    else
      coarse_ready := !coarse_stop(coarse_next) & time / fine_per_coarse - coarse_next >= 0;
    endif;
    fine_settled := !fine_go;
    coarse_settled := !coarse_go;
    walk_enable := walk_soon & !coarse_go;
    walk_soon := !coarse_go & fine_per_coarse * coarse - fine <= walk_lead;

    -- walkers
    for b: bank_t do
      read[b] := coarse_max + 1;
      if walker[b].state = ASKING | walker[b].state = READING then
        read[b] := walker[b].bin;
      endif;
      pick := (b = 0 ? pick0 : pick1);
      switch walker[b].state
      case IDLE:
        if enabled & coarse_busy(b, coarse) then
          walker[b].state := ASKING;
          walker[b].bin := coarse;
        endif;
      case ASKING:
        if pick != cells & !pushed[b]
           & cell[pick].where = COARSE & cell[pick].bank = b & coarse_of(cell[pick].due) = walker[b].bin then
          walker[b].state := READING;
          walker[b].cell := pick;
          walker[b].age := 0;
        elsif enabled & coarse_busy(b, coarse) then
          walker[b].bin := coarse;
        else
          walker[b].state := IDLE;
          undefine walker[b].bin;
        endif;
      case READING:
        if walker[b].age < 2 then
          walker[b].age := walker[b].age + 1;
        else
          i := walker[b].cell;
          assert coarse_of(cell[i].due) = coarse "walk pops a list that it did not read";
          cell[i].where := WALKED;
          walker[b].state := TARGET;
          undefine walker[b].bin;
          undefine walker[b].age;
        endif;
      case TARGET:
        i := walker[b].cell;
        walker[b].kind := insert_kind(cell[i].due, fine, coarse, false);
        assert walker[b].kind = TO_NOW | walker[b].kind = TO_FINE "walk relinks into a coarse bin";
        -- F may move at the end of this cycle, and bin F+2 then comes under the drainer
        if walker[b].kind = TO_FINE & cell[i].due = fine + 2 then
          cover "walk sends bin F+2 to the due-now list" true;
          walker[b].kind := TO_NOW;
        endif;
        walker[b].state := WRITING;
        walker[b].armed := false;
      case WRITING:
        if pick = cells & walker[b].armed & !landing[b] & !pushed[b] then
          cover "walk writes into a fine bin" walker[b].kind = TO_FINE;
          land(walker[b].cell, walker[b].kind, false);
          walker[b].state := IDLE;
          undefine walker[b].cell;
          undefine walker[b].kind;
          undefine walker[b].armed;
        else
          walker[b].armed := !landing[b] & !pushed[b];
        endif;
      endswitch;
    endfor;

    -- a store lands on its list at the end of the cycle after its insert
    for j: cell_t do
      if cell[j].where = STORING then
        home := cell[j].bank;
        land(j, cell[j].kind, cell[j].kind = TO_COARSE
             & (read[home] = coarse_of(cell[j].due)
                | walker[home].state = ASKING & walker[home].bin = coarse_of(cell[j].due)));
      endif;
    endfor;

    -- store insert against the pointers of this cycle
    for j: cell_t do
      if cell[j].where = ARRIVED then
        cell[j].where := STORING;
        cell[j].kind := insert_kind(cell[j].due, fine, coarse, open);
        cover "store into a fine bin" cell[j].kind = TO_FINE;
        cover "store into the coarse bin under C before its walk"
          cell[j].kind = TO_COARSE & coarse_of(cell[j].due) = coarse;
      endif;
    endfor;
    if insert then
      store_age := coarse_store_hold;
    elsif store_age > 0 then
      store_age := store_age - 1;
    endif;

    fine := fine_next;
    coarse := coarse_next;
    if quiet > 0 then quiet := quiet - 1; endif;
    ticked := false;
    phase := 1 - phase;
  endrule;
endruleset;

startstate
begin
  phase := 0;
  quiet := quiet_cycles;
  time := 0;
  ticked := false;
  steps_left := time_steps;
  fine := 0;
  coarse := 0;
  fine_ready := false;
  coarse_ready := false;
  fine_settled := false;
  coarse_settled := false;
  walk_soon := false;
  walk_enable := false;
  store_age := 0;
  fine_held := false;
  coarse_held := false;
  for i: cell_t do
    cell[i].where := UNSENT;
    undefine cell[i].due;
    undefine cell[i].bank;
    undefine cell[i].kind;
  endfor;
  for b: bank_t do
    walker[b].state := IDLE;
    undefine walker[b].bin;
    undefine walker[b].cell;
    undefine walker[b].age;
    undefine walker[b].kind;
    undefine walker[b].armed;
  endfor;
endstartstate;

invariant "fine pointer passes a bin that still holds cells"
  forall i: cell_t do cell[i].where = FINE -> cell[i].due >= fine endforall;

invariant "coarse pointer passes a bin that still holds cells"
  forall i: cell_t do cell[i].where = COARSE -> coarse_of(cell[i].due) >= coarse endforall;

liveness "drains"
  quiescent();

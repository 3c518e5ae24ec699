-- Flow table pipeline, cycle by cycle, on one set

const
  FLOWS: 2;
  WAYS: 2;
  ENTRIES: 2;
  WINDOW: 1;
  RETIREMENT: 2;
  CONVERT_ON_HIT: true;
  DROP_IF_SEEN: true;
  RECHECK_DRAINED: true;
  AGE_WRITE_FIRST: true;
  COMPARE_CYCLE5: true;
  CHECK_REFERENCE: true;
  OTHER_CYCLES: true;
  OTHER_CYCLES_IN_FLIGHT: 1;
  CHECK_PROGRESS: false;

-- RETIREMENT selects when a queued retirement takes effect:
--   0  at its RAM write; a lookup that read before the write and compares after it sees the way
--      empty, and an expired hit before the write turns the retirement into a refresh in place
--   1  at its write slot, between the descriptors accepted before and after it; dropped there if
--      a descriptor of its flow was accepted since it was queued
--   2  at the slot of its engine read, between the descriptors accepted before and after it,
--      where it is committed (the way then reads empty) or dropped; an expired hit before that
--      turns it into a refresh in place
-- CONVERT_ON_HIT, DROP_IF_SEEN, RECHECK_DRAINED, AGE_WRITE_FIRST and COMPARE_CYCLE5 each
-- switch one rule off, to show that it is needed. WINDOW is the number of edges for which an
-- entry stays in the buffer after its RAM write. OTHER_CYCLES_IN_FLIGHT bounds the cycles
-- without a descriptor of this set in stages 1 to 5, which keeps a run under five minutes.

type
  FlowId: scalarset(FLOWS);
  WayId: 0..WAYS-1;

  -- Lookups find the buffer full at ENTRIES. A set's retirements always find room, as in the
  -- design, where the age pass reads a set only in a slot that finds the buffer empty and at most
  -- four decisions follow it before its retirements are queued.
  Index: 0..ENTRIES+WAYS-1;
  Fill: 0..ENTRIES+WAYS;
  AgeValue: 0..3;

  Cell: record
    age: AgeValue;
    flow: FlowId;
  end;
  Word: array [WayId] of Cell;

  -- Other is a cycle without a descriptor of this set: another set's descriptor, or none
  StageKind: enum { Other, Bubble, Lookup };
  Work: enum { NoWork, AgeRead, AgeWrite, EngineRead, RetireWrite };

  -- a bubble carries the engine's work at its stage-2 edge on to its stage-6 edge
  Stage: record
    kind: StageKind;
    flow: FlowId;
    view: Word;
    work: Work;
    way: WayId;
  end;

  -- what stage 6 decided at the last edge, for the compares and the output register
  Decision: record
    isolated: boolean;
    flow: FlowId;
    writes: boolean;
    clears: boolean;
    way: WayId;
  end;

  Kind: enum { Write, Retire };
  Phase: enum { Queued, Read, Committed, Written };

  Pending: record
    kind: Kind;
    way: WayId;
    flow: FlowId;
    phase: Phase;
    hold: 0..WINDOW;
    cleared: boolean;
    seen: boolean;
  end;
  Buffer: array [Index] of Pending;

var
  -- pipeline: stages 1 to 5, the decision register and the output register
  stage: array [1..5] of Stage;
  decided: Decision;
  leaving: Decision;

  -- table RAM and maintenance; other sets' entries are only counted
  ram: Word;
  buffer: Buffer;
  count: Fill;
  foreign: 0..ENTRIES;
  age_reading: boolean;
  age_word: Word;
  drained: array [FlowId] of boolean;

  -- sequential reference and checks
  reference: Word;
  last_isolated: array [FlowId] of boolean;
  ticks: array [FlowId] of 0..2;


procedure empty_cell(var c: Cell);
begin
  c.age := 0;
  undefine c.flow;
end;

procedure set_cell(var c: Cell; f: FlowId; a: AgeValue);
begin
  c.age := a;
  c.flow := f;
end;

procedure idle_stage(var s: Stage);
begin
  s.kind := Other;
  undefine s.flow;
  undefine s.view;
  s.work := NoWork;
  undefine s.way;
end;

procedure no_decision(var d: Decision);
begin
  d.isolated := false;
  undefine d.flow;
  d.writes := false;
  d.clears := false;
  undefine d.way;
end;

function holds(c: Cell; f: FlowId): boolean;
begin
  return c.age > 0 & c.flow = f;
end;

function find(w: Word; f: FlowId): 0..WAYS;
begin
  for i: WayId do
    if holds(w[i], f) then return i; endif;
  endfor;
  return WAYS;
end;

function free_way(w: Word): 0..WAYS;
begin
  for i: WayId do
    if w[i].age = 0 then return i; endif;
  endfor;
  return WAYS;
end;

-- the buffer as a lookup sees it at cycle 4, newest entry last
function overlay(w: Word; b: Buffer; n: Fill): Word;
var v: Word;
begin
  v := w;
  for i: Index do
    if i < n then
      if b[i].kind = Write then
        set_cell(v[b[i].way], b[i].flow, 3);
      elsif (RETIREMENT = 0 & b[i].phase = Written)
            | (RETIREMENT = 2 & (b[i].phase = Committed | b[i].phase = Written)) then
        empty_cell(v[b[i].way]);
      endif;
    endif;
  endfor;
  return v;
end;

function apply_decision(w: Word; d: Decision): Word;
var v: Word;
begin
  v := w;
  if d.writes then set_cell(v[d.way], d.flow, 3); endif;
  if d.clears then empty_cell(v[d.way]); endif;
  return v;
end;

-- A decision depends only on whether the flow's own cell has expired and on which cells
-- are taken, so the views held in the stages keep just that.
function reduced(w: Word; f: FlowId): Word;
var v: Word;
begin
  v := w;
  for i: WayId do
    if v[i].age > 0 then
      if v[i].flow != f | v[i].age > 1 then v[i].age := 3; endif;
    endif;
  endfor;
  return v;
end;

-- the table as a descriptor accepted now would find it
function committed(): Word;
begin
  return overlay(ram, buffer, count);
end;

function in_pipe(d: Decision; f: FlowId): boolean;
begin
  if d.isolated then
    if d.flow = f then return true; endif;
  endif;
  return false;
end;

function write_pending(w: WayId): boolean;
begin
  for i: Index do
    if i < count then
      if buffer[i].kind = Write & buffer[i].way = w then return true; endif;
    endif;
  endfor;
  return false;
end;

function one_entry_per_flow(): boolean;
var v: Word;
begin
  v := committed();
  for a: WayId do
    for b: WayId do
      if a < b & v[a].age > 0 & v[b].age > 0 then
        if v[a].flow = v[b].flow then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

-- a flow with isolated descriptors in the pipe or frames not known to have drained
function isolated_flows_held(): boolean;
var v: Word;
begin
  v := committed();
  for f: FlowId do
    if in_pipe(decided, f) | in_pipe(leaving, f) | !drained[f] then
      if find(v, f) = WAYS then return false; endif;
    endif;
  endfor;
  return true;
end;

function matches_reference(): boolean;
var v: Word;
begin
  v := committed();
  for w: WayId do
    if v[w].age != reference[w].age then return false; endif;
    if v[w].age > 0 then
      if v[w].flow != reference[w].flow then return false; endif;
    endif;
  endfor;
  return true;
end;

function pipeline_empty(): boolean;
begin
  for s: 2..5 do
    if stage[s].kind = Lookup | stage[s].work != NoWork then return false; endif;
  endfor;
  return true;
end;

function bubble_in_flight(): boolean;
begin
  for s: 1..5 do
    if stage[s].kind = Bubble then return true; endif;
  endfor;
  return false;
end;

function others_in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  for s: 1..5 do
    if stage[s].kind = Other then n := n + 1; endif;
  endfor;
  return n;
end;

function unwritten(): Fill;
begin
  for i: Index do
    if i < count then
      if buffer[i].phase != Written then return i; endif;
    endif;
  endfor;
  return ENTRIES + WAYS;
end;

procedure push(k: Kind; w: WayId; f: FlowId);
begin
  buffer[count].kind := k;
  buffer[count].way := w;
  buffer[count].flow := f;
  buffer[count].phase := Queued;
  undefine buffer[count].hold;
  undefine buffer[count].cleared;
  undefine buffer[count].seen;
  if k = Retire & RETIREMENT != 2 then
    buffer[count].cleared := false;
    buffer[count].seen := false;
  endif;
  count := count + 1;
end;

procedure remove(i: Index);
begin
  for j: Index do
    if j >= i & j + 1 < count then buffer[j] := buffer[j + 1]; endif;
  endfor;
  count := count - 1;
  undefine buffer[count];
end;

procedure queue_retirements(w: Word; d: array [FlowId] of boolean; var n: Fill);
begin
  for i: WayId do
    if w[i].age = 1 then
      if d[w[i].flow] & !write_pending(i) then
        push(Retire, i, w[i].flow);
        n := n + 1;
      endif;
    endif;
  endfor;
end;


-- One rising edge of clk. The caller sets the new stage 1's flow. other_first lets the engine
-- take another set's entry before this set's oldest, as any order of their slots can be.
procedure clock(input: StageKind; admitted: boolean; other_first: boolean);
var
  ram_before: Word;
  buffer_before: Buffer;
  count_before: Fill;
  foreign_before: 0..ENTRIES;
  drained_before: array [FlowId] of boolean;
  before: array [1..5] of Stage;
  decided_before: Decision;
  engine_work: Work;
  engine_way: WayId;
  retirements: Fill;
  gone: array [Index] of boolean;
  every_flow: array [FlowId] of boolean;
  view: Word;
  f: FlowId;
  hit: 0..WAYS;
  way: 0..WAYS;
  room: boolean;
  converted: boolean;
  isolated: boolean;
  marker: boolean;
  message: boolean;
  next_decision: Decision;
  i: Index;
begin
  ram_before := ram;
  buffer_before := buffer;
  count_before := count;
  foreign_before := foreign;
  drained_before := drained;
  before := stage;
  decided_before := decided;
  for j: Index do gone[j] := false; endfor;
  for g: FlowId do every_flow[g] := true; endfor;
  retirements := 0;

  -- serial engine, in the bubble's stage-2 edge
  engine_work := NoWork;
  undefine engine_way;
  if before[1].kind = Bubble then
    if age_reading & (AGE_WRITE_FIRST | (unwritten() = ENTRIES + WAYS & foreign_before = 0)) then
      for w: WayId do
        ram[w] := age_word[w];
        if ram[w].age > 1 then ram[w].age := ram[w].age - 1; endif;
      endfor;
      age_reading := false;
      undefine age_word;
      engine_work := AgeWrite;

    elsif foreign_before > 0 & (other_first | unwritten() = ENTRIES + WAYS) then
      -- slots come at any spacing of six or more, so one slot stands for both of its own
      foreign := foreign - 1;

    elsif unwritten() < ENTRIES + WAYS then
      i := unwritten();
      if buffer[i].phase = Queued then
        buffer[i].phase := Read;
        if RETIREMENT = 2 & buffer[i].kind = Retire then engine_work := EngineRead; endif;
      elsif buffer[i].kind = Retire & RETIREMENT != 2
            & ((RECHECK_DRAINED & (buffer[i].cleared | !drained_before[buffer[i].flow]))
               | (RETIREMENT = 1 & DROP_IF_SEEN & buffer[i].seen)) then
        gone[i] := true;
      else
        assert buffer[i].kind = Write | RETIREMENT != 2 | buffer[i].phase = Committed
          "retirement at its write slot before its commit";
        if buffer[i].kind = Retire then
          empty_cell(ram[buffer[i].way]);
          if RETIREMENT != 2 then
            engine_work := RetireWrite;
            engine_way := buffer[i].way;
          endif;
        else
          set_cell(ram[buffer[i].way], buffer[i].flow, 3);
        endif;
        buffer[i].phase := Written;
        buffer[i].hold := WINDOW;
        if WINDOW = 0 | (RETIREMENT = 1 & buffer[i].kind = Retire) then gone[i] := true; endif;
      endif;

    elsif count_before = 0 & foreign_before = 0 & !age_reading then
      age_reading := true;
      age_word := ram_before;
      if RETIREMENT = 2 then
        engine_work := AgeRead;
      else
        queue_retirements(ram_before, drained_before, retirements);
      endif;
    endif;
  endif;

  -- visibility windows of entries written at earlier edges
  for j: Index do
    if j < count_before then
      if buffer_before[j].phase = Written then
        if buffer[j].hold = 1 then gone[j] := true; else buffer[j].hold := buffer[j].hold - 1; endif;
      endif;
    endif;
  endfor;

  -- departure, seen by the drained flags one edge after the output register
  if leaving.isolated then
    drained[leaving.flow] := false;
  endif;

  -- cycle 6: decision, with the write decided one cycle ahead
  no_decision(next_decision);
  room := count_before + foreign_before + retirements < ENTRIES;
  if before[5].kind = Lookup then
    f := before[5].flow;
    view := apply_decision(before[5].view, decided_before);
    hit := find(view, f);
    isolated := false;
    marker := false;
    message := false;
    converted := false;
    undefine way;

    if hit < WAYS then
      isolated := true;
      if view[hit].age = 1 then
        if RETIREMENT != 1 & CONVERT_ON_HIT then
          for j: Index do
            if j < count_before then
              if buffer_before[j].kind = Retire & buffer_before[j].way = hit
                 & (buffer_before[j].phase = Queued | buffer_before[j].phase = Read) then
                buffer[j].kind := Write;
                undefine buffer[j].cleared;
                undefine buffer[j].seen;
                converted := true;
              endif;
            endif;
          endfor;
        endif;
        if converted | room then
          if !converted then push(Write, hit, f); endif;
          message := true;
          way := hit;
        endif;
      endif;
    elsif admitted then
      way := free_way(view);
      if way < WAYS & room then
        push(Write, way, f);
        isolated := true;
        marker := true;
        message := true;
      else
        undefine way;
      endif;
    endif;

    if marker then
      assert !in_pipe(decided_before, f) & drained[f] "marker while the flow's isolated frames are outstanding";
    endif;

    -- the reference check covers these when it runs
    if !CHECK_REFERENCE then
      if isolated & !marker then
        assert last_isolated[f] "isolated without a marker after a descriptor that was not isolated";
      endif;
      last_isolated[f] := isolated;
      if message then
        assert ticks[f] = 2 "two messages of one flow within a hold-off";
        ticks[f] := 0;
      endif;
    endif;

    if CHECK_REFERENCE then
      hit := find(reference, f);
      if hit < WAYS then
        assert isolated & !marker "lookup missed an entry that the sequence holds";
        assert message = (reference[hit].age = 1 & (room | converted)) "refresh differs from the sequence";
        assert !message | way = hit "refresh of another way";
      elsif admitted & free_way(reference) < WAYS & room then
        assert marker & way = free_way(reference) "insert differs from the sequence";
      else
        assert !isolated "isolated where the sequence has no entry and no insert";
      endif;
    endif;

    if isolated then
      next_decision.isolated := true;
      next_decision.flow := f;
      if message then
        next_decision.writes := true;
        next_decision.way := way;
        set_cell(reference[way], f, 3);
      endif;
    endif;

  elsif before[5].kind = Other then
    if admitted & room then foreign := foreign + 1; endif;

  else
    -- maintenance takes effect between the descriptors around its slot
    switch before[5].work
    case AgeRead:
      queue_retirements(before[5].view, every_flow, retirements);
    case AgeWrite:
      -- entries decided since the age read are still in the buffer, and the tick passes them by
      for w: WayId do
        if reference[w].age > 1 & !write_pending(w) then reference[w].age := reference[w].age - 1; endif;
      endfor;
      for g: FlowId do
        if ticks[g] < 2 & !CHECK_REFERENCE then ticks[g] := ticks[g] + 1; endif;
      endfor;
    case EngineRead:
      i := unwritten();
      if buffer[i].kind = Retire then
        if drained_before[buffer[i].flow] | !RECHECK_DRAINED then
          buffer[i].phase := Committed;
          empty_cell(reference[buffer[i].way]);
          next_decision.clears := true;
          next_decision.way := buffer[i].way;
        else
          gone[i] := true;
        endif;
      endif;
    case RetireWrite:
      empty_cell(reference[before[5].way]);
    endswitch;
  endif;

  -- stage registers
  leaving := decided_before;
  leaving.writes := false;
  leaving.clears := false;
  undefine leaving.way;
  decided := next_decision;

  stage[5] := before[4];
  if before[4].kind = Lookup & COMPARE_CYCLE5 then
    stage[5].view := reduced(apply_decision(before[4].view, decided_before), before[4].flow);
  endif;

  stage[4] := before[3];
  if before[3].kind = Lookup then
    stage[4].view := reduced(overlay(before[3].view, buffer_before, count_before), before[3].flow);
  elsif before[3].work = AgeRead then
    -- age-pass candidates: expired in the RAM read, on a port drained at cycle 4
    for w: WayId do
      if stage[4].view[w].age != 1 then
        empty_cell(stage[4].view[w]);
      elsif !drained_before[stage[4].view[w].flow] then
        empty_cell(stage[4].view[w]);
      endif;
    endfor;
  endif;

  stage[3] := before[2];
  if before[2].kind = Lookup then
    stage[3].view := reduced(ram_before, before[2].flow);
  endif;

  stage[2] := before[1];
  if before[1].kind = Bubble then
    stage[2].work := engine_work;
    if engine_work = RetireWrite then stage[2].way := engine_way; endif;
    if engine_work = AgeRead then stage[2].view := ram_before; endif;
  endif;

  idle_stage(stage[1]);
  stage[1].kind := input;

  -- retirement flags, then drop finished entries
  if RETIREMENT != 2 then
    for j: Index do
      if j < count then
        if buffer[j].kind = Retire then
          if !drained[buffer[j].flow] then buffer[j].cleared := true; endif;
          if before[1].kind = Lookup then
            if before[1].flow = buffer[j].flow then buffer[j].seen := true; endif;
          endif;
        endif;
      endif;
    endfor;
  endif;
  for j: Index do
    if gone[ENTRIES + WAYS - 1 - j] then remove(ENTRIES + WAYS - 1 - j); endif;
  endfor;
end;


-- Slots are at least six cycles apart, so one bubble at a time is in stages 1 to 5 (in the
-- design they are 64 apart). The age pass is always due, so a slot can come at any such time.
ruleset f: FlowId; admitted: boolean; other_first: boolean do
  rule "descriptor"
    (!admitted | stage[5].kind != Bubble) & (!other_first | (stage[1].kind = Bubble & foreign > 0))
  ==>
  begin
    clock(Lookup, admitted, other_first);
    stage[1].flow := f;
  end;
endruleset;

ruleset admitted: boolean; other_first: boolean do
  rule "other cycle"
    OTHER_CYCLES & others_in_flight() < OTHER_CYCLES_IN_FLIGHT
    & (!admitted | stage[5].kind != Bubble) & (!other_first | (stage[1].kind = Bubble & foreign > 0))
  ==>
  begin
    clock(Other, admitted, other_first);
  end;

  rule "maintenance slot"
    !bubble_in_flight()
    & (!admitted | stage[5].kind != Bubble) & (!other_first | (stage[1].kind = Bubble & foreign > 0))
  ==>
  begin
    clock(Bubble, admitted, other_first);
  end;
endruleset;

-- a depth update that shows the port's isolation queue empty, late enough
ruleset f: FlowId do
  rule "drained"
    !drained[f]
  ==>
  begin
    drained[f] := true;
  end;
endruleset;


startstate
begin
  for s: 1..5 do idle_stage(stage[s]); endfor;
  no_decision(decided);
  no_decision(leaving);
  for w: WayId do
    empty_cell(ram[w]);
    empty_cell(reference[w]);
  endfor;
  for i: Index do undefine buffer[i]; endfor;
  count := 0;
  foreign := 0;
  age_reading := false;
  undefine age_word;
  for f: FlowId do
    drained[f] := true;
    last_isolated[f] := false;
    ticks[f] := 2;
  endfor;
end;


invariant "one entry per flow"
  one_entry_per_flow();

invariant "no entry lost while its flow is isolated"
  isolated_flows_held();

invariant "table matches the sequence when the pipeline is empty"
  CHECK_REFERENCE & pipeline_empty() -> matches_reference();

liveness "buffer empties"
  !CHECK_PROGRESS | (count = 0 & foreign = 0 & !age_reading);

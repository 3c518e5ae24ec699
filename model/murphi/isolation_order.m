-- Isolation ordering between the classifier and the traffic manager's queues

const
  FLOWS: 2;
  WAYS: 2;
  FRAMES: 2;
  ENQUEUE_LATENCY: 1;
  UPDATE_LATENCY: 1;
  RETIRE_DELAY: 2;
  HIT_CANCEL: true;
  DRAINED_RECHECK: true;

  CAPACITY: FLOWS * FRAMES;

type
  FlowId: scalarset(FLOWS);
  WayId: 0..WAYS-1;
  Seq: 0..FRAMES;
  Count: 0..CAPACITY;
  Slot: 0..CAPACITY-1;
  Age: 1..3;
  Ticks: 0..RETIRE_DELAY;

  Entry: record
    live: boolean;
    flow: FlowId;
    age: Age;
    retiring: boolean;
    cleared: boolean;
    ahead: Count;
  end;

  Frame: record
    flow: FlowId;
    seq: Seq;
    isolated: boolean;
    marker: boolean;
    buffered: boolean;
  end;

  Transit: record
    frame: Frame;
    age: 0..ENQUEUE_LATENCY-1;
  end;

  Held: record
    frame: Frame;
    ahead: Count;
  end;

  Update: record
    valid: boolean;
    empty: boolean;
    age: 0..UPDATE_LATENCY;
  end;

var
  -- classifier
  table: array [WayId] of Entry;
  drained: boolean;
  since_departure: Ticks;
  age_pass_done: boolean;
  decided: array [Slot] of Frame;
  decided_count: Count;

  -- traffic manager
  transit: array [Slot] of Transit;
  transit_count: Count;
  original: array [Slot] of Frame;
  original_count: Count;
  isolation: array [Slot] of Held;
  isolation_count: Count;
  update: Update;

  -- sources, sinks and checks
  next_seq: array [FlowId] of Seq;
  expected_seq: array [FlowId] of Seq;
  flow_isolated: array [FlowId] of boolean;
  ticks_since_message: array [FlowId] of 0..2;


function next(s: Seq): Seq;
begin
  if s = FRAMES then return 0; else return s + 1; endif;
end;

function frames_of(f: FlowId): Count;
var n: Count;
begin
  n := 0;
  for i: Slot do
    if i < decided_count & decided[i].flow = f then n := n + 1; endif;
    if i < transit_count & transit[i].frame.flow = f then n := n + 1; endif;
    if i < original_count & original[i].flow = f then n := n + 1; endif;
    if i < isolation_count & isolation[i].frame.flow = f then n := n + 1; endif;
  endfor;
  return n;
end;

function isolated_in_flight(f: FlowId): boolean;
begin
  for i: Slot do
    if i < decided_count & decided[i].flow = f & decided[i].isolated then return true; endif;
    if i < transit_count & transit[i].frame.flow = f & transit[i].frame.isolated then return true; endif;
    if i < isolation_count & isolation[i].frame.flow = f then return true; endif;
  endfor;
  return false;
end;

function queued_isolated(f: FlowId): boolean;
begin
  for i: Slot do
    if i < isolation_count & isolation[i].frame.flow = f then return true; endif;
  endfor;
  return false;
end;

-- The age pass reads a set only in a slot that finds the pending-write buffer empty. Here it
-- reads only while no descriptor in the classifier has queued a write or found the buffer full.
function buffer_busy(): boolean;
begin
  for i: Slot do
    if i < decided_count & decided[i].buffered then return true; endif;
  endfor;
  for w: WayId do
    if table[w].retiring then return true; endif;
  endfor;
  return false;
end;

function way_of(f: FlowId): 0..WAYS;
begin
  for w: WayId do
    if table[w].live & table[w].flow = f then return w; endif;
  endfor;
  return WAYS;
end;

procedure clear_entry(w: WayId);
begin
  table[w].live := false;
  undefine table[w].flow;
  undefine table[w].age;
  table[w].retiring := false;
  undefine table[w].cleared;
  undefine table[w].ahead;
end;

procedure message(f: FlowId);
begin
  assert ticks_since_message[f] = 2 "two messages of one flow within a hold-off";
  ticks_since_message[f] := 0;
end;


-- descriptor from the TM, classified as one action
ruleset f: FlowId; admitted: boolean; buffer_full: boolean do
  rule "descriptor"
    frames_of(f) < FRAMES
  ==>
  var w: 0..WAYS; frame: Frame;
  begin
    frame.flow := f;
    frame.seq := next_seq[f];
    frame.isolated := false;
    frame.marker := false;
    frame.buffered := buffer_full;
    next_seq[f] := next(next_seq[f]);

    w := way_of(f);
    if w < WAYS then
      frame.isolated := true;
      if table[w].retiring & HIT_CANCEL then
        table[w].retiring := false;
        undefine table[w].cleared;
        undefine table[w].ahead;
      endif;
      if table[w].age = 1 & !buffer_full then
        table[w].age := 3;
        frame.buffered := true;
        message(f);
      endif;
    elsif admitted then
      for v: WayId do
        if w = WAYS & !table[v].live then w := v; endif;
      endfor;
      if w < WAYS & !buffer_full then
        table[w].live := true;
        table[w].flow := f;
        table[w].age := 3;
        table[w].retiring := false;
        frame.isolated := true;
        frame.marker := true;
        frame.buffered := true;
        message(f);
      endif;
    endif;

    decided[decided_count] := frame;
    decided_count := decided_count + 1;
  end;
endruleset;


-- departure at the output register
rule "departure"
  decided_count > 0
==>
begin
  if decided[0].isolated then
    drained := false;
    since_departure := 0;
    for w: WayId do
      if table[w].retiring then table[w].cleared := true; endif;
    endfor;
  endif;
  for w: WayId do
    if table[w].retiring & table[w].ahead > 0 then table[w].ahead := table[w].ahead - 1; endif;
  endfor;
  if decided_count = 1 then age_pass_done := false; endif;

  transit[transit_count].frame := decided[0];
  undefine transit[transit_count].frame.buffered;
  transit[transit_count].age := 0;
  transit_count := transit_count + 1;

  for i: Slot do
    if i + 1 < decided_count then decided[i] := decided[i + 1]; endif;
  endfor;
  decided_count := decided_count - 1;
  undefine decided[decided_count];
end;


-- TM enqueue, in order
rule "enqueue"
  transit_count > 0
==>
var frame: Frame;
begin
  frame := transit[0].frame;

  if frame.isolated then
    if frame.marker then
      assert !queued_isolated(frame.flow) "marker while the flow's isolated frames are still queued";
    else
      assert flow_isolated[frame.flow] "isolated descriptor without a marker after a return";
    endif;
    flow_isolated[frame.flow] := true;
    isolation[isolation_count].frame := frame;

    -- the TM holds a marked frame until the frames queued ahead of it in the original queue leave
    if frame.marker then
      isolation[isolation_count].ahead := original_count;
    else
      isolation[isolation_count].ahead := 0;
    endif;
    isolation_count := isolation_count + 1;
  else
    flow_isolated[frame.flow] := false;
    original[original_count] := frame;
    original_count := original_count + 1;
  endif;

  for i: Slot do
    if i + 1 < transit_count then transit[i] := transit[i + 1]; endif;
  endfor;
  transit_count := transit_count - 1;
  undefine transit[transit_count];
end;


-- TM scheduler: either queue may go first, and the isolation queue may stay paused
rule "dequeue original"
  original_count > 0
==>
begin
  assert original[0].seq = expected_seq[original[0].flow] "frame overtaken from the original queue";
  expected_seq[original[0].flow] := next(expected_seq[original[0].flow]);

  for i: Slot do
    if i < isolation_count & isolation[i].ahead > 0 then
      isolation[i].ahead := isolation[i].ahead - 1;
    endif;
  endfor;

  for i: Slot do
    if i + 1 < original_count then original[i] := original[i + 1]; endif;
  endfor;
  original_count := original_count - 1;
  undefine original[original_count];
end;

rule "dequeue isolation"
  isolation_count > 0 & isolation[0].ahead = 0
==>
begin
  assert isolation[0].frame.seq = expected_seq[isolation[0].frame.flow] "frame overtaken from the isolation queue";
  expected_seq[isolation[0].frame.flow] := next(expected_seq[isolation[0].frame.flow]);

  for i: Slot do
    if i + 1 < isolation_count then isolation[i] := isolation[i + 1]; endif;
  endfor;
  isolation_count := isolation_count - 1;
  undefine isolation[isolation_count];
end;


-- depth updates of the isolation queue
rule "sample depth"
  !update.valid
==>
begin
  update.valid := true;
  update.empty := isolation_count = 0;
  update.age := 0;
end;

rule "depth update"
  update.valid
==>
begin
  if update.empty & since_departure = RETIRE_DELAY then
    drained := true;
  endif;
  update.valid := false;
  undefine update.empty;
  undefine update.age;
end;


-- Time. A departed frame is counted in its queue's depth from ENQUEUE_LATENCY ticks after its
-- departure, and an update arrives at most UPDATE_LATENCY ticks after its sample. The
-- classifier's own latency is under one tick.
rule "tick"
  decided_count = 0
  & (transit_count = 0 | transit[0].age + 1 < ENQUEUE_LATENCY)
  & (!update.valid | update.age < UPDATE_LATENCY)
  & (since_departure < RETIRE_DELAY | transit_count > 0 | update.valid)
==>
begin
  for i: Slot do
    if i < transit_count then transit[i].age := transit[i].age + 1; endif;
  endfor;
  if update.valid then update.age := update.age + 1; endif;
  if since_departure < RETIRE_DELAY then since_departure := since_departure + 1; endif;
end;


-- Age pass over the set. Retirements are queued from the ages before the tick. Passes are
-- far apart and a retirement is written slots after it is queued, so neither happens twice
-- within the classifier's own latency.
ruleset buffer_full: boolean do
  rule "age pass"
    !age_pass_done & !buffer_busy()
  ==>
  begin
    for w: WayId do
      if table[w].live then
        if table[w].age = 1 & drained & !table[w].retiring & !buffer_full then
          table[w].retiring := true;
          table[w].cleared := false;
          table[w].ahead := decided_count;
        endif;
        if table[w].age > 1 then table[w].age := table[w].age - 1; endif;
      endif;
    endfor;
    age_pass_done := decided_count > 0;
    for f: FlowId do
      if ticks_since_message[f] < 2 then ticks_since_message[f] := ticks_since_message[f] + 1; endif;
    endfor;
  end;
endruleset;

ruleset w: WayId do
  rule "retirement write"
    table[w].retiring & table[w].ahead = 0
  ==>
  begin
    if table[w].cleared & DRAINED_RECHECK then
      table[w].retiring := false;
      undefine table[w].cleared;
      undefine table[w].ahead;
    else
      clear_entry(w);
    endif;
  end;
endruleset;


startstate
begin
  for w: WayId do clear_entry(w); endfor;
  drained := true;
  since_departure := RETIRE_DELAY;
  age_pass_done := false;
  decided_count := 0;
  transit_count := 0;
  original_count := 0;
  isolation_count := 0;
  for i: Slot do
    undefine decided[i];
    undefine transit[i];
    undefine original[i];
    undefine isolation[i];
  endfor;
  update.valid := false;
  undefine update.empty;
  undefine update.age;
  for f: FlowId do
    next_seq[f] := 0;
    expected_seq[f] := 0;
    flow_isolated[f] := false;
    ticks_since_message[f] := 2;
  endfor;
end;


invariant "one entry per flow"
  forall v: WayId do forall w: WayId do
    (v < w & table[v].live & table[w].live) -> table[v].flow != table[w].flow
  endforall endforall;

invariant "no entry lost while its flow is isolated"
  forall f: FlowId do
    isolated_in_flight(f) -> way_of(f) < WAYS
  endforall;

liveness "all frames delivered and the table empty"
  decided_count = 0 & transit_count = 0 & original_count = 0 & isolation_count = 0
  & forall w: WayId do !table[w].live endforall;

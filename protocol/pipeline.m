-- Bank pipeline cycle by cycle: tag read, miss tracker claims, fills, pool and replays, for one set

const
  WAYS: 2;
  SECTORS: 2;
  LINES: 3;
  ACCESSES: 3;
  MISS_ENTRIES: 3;
  INPUT_DEPTH: 2;

  -- Fixes that a variant run turns off
  CLAIM_BYPASS: true;
  VALID_BYPASS: true;
  TAG_WRITE_BESIDE_FILL: true;
  WAKE_ON_RELEASE: true;
  WAKE_ON_ENTRY: true;
  FILL_WAKE_ON_ENTRY: true;

type
  way_t: 0..WAYS-1;
  sector_t: scalarset(SECTORS);
  line_t: scalarset(LINES);
  access_t: scalarset(ACCESSES);
  entry_t: scalarset(MISS_ENTRIES);
  queue_index_t: 0..INPUT_DEPTH-1;
  queue_count_t: 0..INPUT_DEPTH;

  place_t: enum { FREE, QUEUED, READ, EXTRACT, POOL };
  outcome_t: enum { HIT, ALLOCATE, JOIN, MERGE, NO_VICTIM };
  wait_t: enum { FILL_WAIT, READY, VICTIM_WAIT, VICTIM_READY };
  entry_stage_t: enum { IDLE, FABRIC, FILL_QUEUED };

  -- way: the way that the access holds a claim on (fill waiters and their replays)
  access_state: record
    place: place_t;
    line: line_t;
    sector: sector_t;
    replay: boolean;
    outcome: outcome_t;
    entry: entry_t;
    way: way_t;
    wait: wait_t;
  end;

  -- visible: the allocation has left the extract stage and sits in the tracker
  entry_state: record
    stage: entry_stage_t;
    visible: boolean;
    line: line_t;
    sector: sector_t;
    way: way_t;
  end;

  -- data: the line whose bytes a way-sector holds, undefined while half written
  way_state: record
    tag: line_t;
    tag_pending: boolean;
    valid: array [sector_t] of boolean;
    data: array [sector_t] of line_t;
  end;

var
  accesses: array [access_t] of access_state;
  entries: array [entry_t] of entry_state;
  ways: array [way_t] of way_state;
  queue: array [queue_index_t] of access_t;
  queue_count: queue_count_t;

  -- fill queue head and a fill write in its second half
  fill_waiting: boolean;
  fill_entry: entry_t;
  fill_stale: boolean;
  writing: boolean;
  writing_entry: entry_t;

  stale_sent: boolean;

-- Claims

function claimed_by(w: way_t; a: access_t): boolean;
begin
  alias x: accesses[a] do
    switch x.place
      case POOL:
        return (x.wait = FILL_WAIT | x.wait = READY) & x.way = w;
      case READ:
        return x.replay & !isundefined(x.way) & x.way = w;
      case EXTRACT:
        return CLAIM_BYPASS & (x.outcome = ALLOCATE | x.outcome = JOIN | x.outcome = MERGE) & x.way = w;
    else
      return false;
    end;
  end;
end;

function claimed(w: way_t): boolean;
begin
  for e: entry_t do
    if entries[e].stage != IDLE & entries[e].visible & entries[e].way = w then
      return true;
    end;
  end;
  for a: access_t do
    if claimed_by(w, a) then
      return true;
    end;
  end;
  return false;
end;

-- Line that a way answers for, from its claim first and its tag otherwise
function holds(w: way_t; l: line_t): boolean;
begin
  for e: entry_t do
    if entries[e].stage != IDLE & entries[e].visible & entries[e].way = w then
      return entries[e].line = l;
    end;
  end;
  for a: access_t do
    if claimed_by(w, a) then
      return accesses[a].line = l;
    end;
  end;
  return !isundefined(ways[w].tag) & ways[w].tag = l;
end;

-- The allocation in the extract stage clears its way's valid bits as seen by the read stage
function sector_valid(w: way_t; s: sector_t): boolean;
begin
  for a: access_t do
    if CLAIM_BYPASS & VALID_BYPASS & accesses[a].place = EXTRACT & accesses[a].outcome = ALLOCATE & accesses[a].way = w then
      return false;
    end;
  end;
  return ways[w].valid[s];
end;

function entry_seen(e: entry_t): boolean;
begin
  if entries[e].stage = IDLE then
    return false;
  end;
  if entries[e].visible then
    return true;
  end;
  return CLAIM_BYPASS;
end;

function waiters_of_way(w: way_t): 0..ACCESSES;
var n: 0..ACCESSES;
begin
  n := 0;
  for a: access_t do
    if claimed_by(w, a) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Victim waiters are woken, including the one entering the pool in this cycle
procedure wake_victim_waiters(entering_valid: boolean; entering: access_t);
begin
  for a: access_t do
    if accesses[a].place = POOL & accesses[a].wait = VICTIM_WAIT
       & (WAKE_ON_ENTRY | !entering_valid | a != entering) then
      accesses[a].wait := VICTIM_READY;
    end;
  end;
end;

procedure retire(a: access_t);
begin
  undefine accesses[a];
  accesses[a].place := FREE;
end;

procedure go_to_pool(a: access_t; wait: wait_t);
begin
  accesses[a].place := POOL;
  accesses[a].wait := wait;
  undefine accesses[a].outcome;
  accesses[a].replay := false;
end;

-- Read stage decision, from the state before the clock edge
procedure decide(a: access_t);
var hit_way: way_t;
var found: boolean;
var merged: boolean;
var victim_found: boolean;
var victim: way_t;
begin
  alias x: accesses[a] do
    found := false;
    for w: way_t do
      if !found & holds(w, x.line) then
        found := true;
        hit_way := w;
      end;
    end;

    if found then
      if sector_valid(hit_way, x.sector) then
        assert !isundefined(ways[hit_way].data[x.sector]) & ways[hit_way].data[x.sector] = x.line
          "hit returns data of another line";
        x.outcome := HIT;
        undefine x.way;
      else
        merged := false;
        for e: entry_t do
          if !merged & entry_seen(e) & entries[e].line = x.line & entries[e].sector = x.sector then
            merged := true;
            x.entry := e;
          end;
        end;
        if merged then
          x.outcome := MERGE;
        else
          x.outcome := JOIN;
        end;
        x.way := hit_way;
      end;
    else
      victim_found := false;
      for w: way_t do
        if !victim_found & !claimed(w) then
          victim_found := true;
          victim := w;
        end;
      end;
      if victim_found then
        x.outcome := ALLOCATE;
        x.way := victim;
      else
        x.outcome := NO_VICTIM;
        undefine x.way;
      end;
    end;
  end;
end;

procedure clock(replay_pick: boolean; pick: access_t; fresh: entry_t);
var read_access: access_t;
var read_valid: boolean;
var extract_access: access_t;
var extract_valid: boolean;
var release: boolean;
var set_fill: boolean;
var released_way: way_t;
var entering_valid: boolean;
var fill_entering_valid: boolean;
var fill_entering: access_t;
var tag_write: boolean;
var pending_before: array [way_t] of boolean;
var line_found: boolean;
var entering: access_t;
begin
  entering_valid := false;
  fill_entering_valid := false;
  fill_entering := pick;
  for w: way_t do
    pending_before[w] := ways[w].tag_pending;
  end;
  read_valid := false;
  extract_valid := false;
  for a: access_t do
    if accesses[a].place = READ then
      read_valid := true;
      read_access := a;
    end;
    if accesses[a].place = EXTRACT then
      extract_valid := true;
      extract_access := a;
    end;
  end;
  release := false;
  set_fill := false;

  -- Read stage
  if read_valid then
    alias x: accesses[read_access] do
      if x.replay & !isundefined(x.way) then
        released_way := x.way;
        if waiters_of_way(released_way) = 1 then
          release := true;
          for e: entry_t do
            if entries[e].stage != IDLE & entries[e].way = released_way then
              release := false;
            end;
          end;
        end;
      end;
    end;
    decide(read_access);
    alias x: accesses[read_access] do
      if x.outcome = ALLOCATE | x.outcome = JOIN then
        assert entries[fresh].stage = IDLE "no free tracker entry";
        entries[fresh].stage := FABRIC;
        entries[fresh].visible := false;
        entries[fresh].line := x.line;
        entries[fresh].sector := x.sector;
        entries[fresh].way := x.way;
        x.entry := fresh;
      end;
    end;
  end;

  -- Extract stage
  if extract_valid then
    alias x: accesses[extract_access] do
      switch x.outcome
        case HIT:
          retire(extract_access);
        case ALLOCATE:
          entries[x.entry].visible := true;
          for s: sector_t do
            ways[x.way].valid[s] := false;
          end;
          ways[x.way].tag_pending := true;
          go_to_pool(extract_access, FILL_WAIT);
        case JOIN:
          entries[x.entry].visible := true;
          go_to_pool(extract_access, FILL_WAIT);
        case MERGE:
          go_to_pool(extract_access, FILL_WAIT);
          fill_entering_valid := true;
          fill_entering := extract_access;
        case NO_VICTIM:
          go_to_pool(extract_access, VICTIM_WAIT);
          entering_valid := true;
          entering := extract_access;
      end;
    end;
  end;

  -- Read moves to extract
  if read_valid then
    accesses[read_access].place := EXTRACT;
  end;
  if !entering_valid then
    entering := pick;
  end;

  -- Input stage: fill writes, tag writes, replays, queued accesses, in that order
  -- The tag write uses only the tag macros, so it goes beside a fill write rather than after it.
  tag_write := false;
  for w: way_t do
    if pending_before[w] & (TAG_WRITE_BESIDE_FILL | !(writing | fill_waiting)) then
      tag_write := true;
      line_found := false;
      for e: entry_t do
        if entries[e].stage != IDLE & entries[e].visible & entries[e].way = w then
          ways[w].tag := entries[e].line;
          line_found := true;
        end;
      end;
      assert line_found "tag write without its entry";
      ways[w].tag_pending := false;
    end;
  end;

  if writing then
    alias e: entries[writing_entry] do
      assert e.stage = FILL_QUEUED "fill written twice";
      ways[e.way].valid[e.sector] := true;
      ways[e.way].data[e.sector] := e.line;
      for a: access_t do
        if accesses[a].place = POOL & accesses[a].wait = FILL_WAIT & accesses[a].entry = writing_entry
           & (FILL_WAKE_ON_ENTRY | !fill_entering_valid | a != fill_entering) then
          accesses[a].wait := READY;
        end;
      end;
      set_fill := true;
      undefine e;
      e.stage := IDLE;
    end;
    writing := false;
    undefine writing_entry;
  elsif fill_waiting & entries[fill_entry].stage != FILL_QUEUED then
    assert fill_stale "fill for a live entry dropped";
    fill_waiting := false;
    fill_stale := false;
    undefine fill_entry;
  elsif fill_waiting then
    assert !fill_stale "fill for a dead entry written";
    writing := true;
    writing_entry := fill_entry;
    undefine ways[entries[fill_entry].way].data[entries[fill_entry].sector];
    fill_waiting := false;
    undefine fill_entry;
  elsif replay_pick & !tag_write then
    accesses[pick].place := READ;
    accesses[pick].replay := true;
    undefine accesses[pick].wait;
    undefine accesses[pick].entry;
    undefine accesses[pick].outcome;
  elsif queue_count > 0 & !tag_write then
    accesses[queue[0]].place := READ;
    accesses[queue[0]].replay := false;
    undefine accesses[queue[0]].way;
    if queue_count = 2 then
      queue[0] := queue[1];
    else
      undefine queue[0];
    end;
    undefine queue[1];
    queue_count := queue_count - 1;
  end;

  -- Wake-ups for accesses that found no victim
  if release & WAKE_ON_RELEASE then
    wake_victim_waiters(entering_valid, entering);
  end;
  if set_fill then
    wake_victim_waiters(entering_valid, entering);
  end;

end;

function replay_ready(a: access_t): boolean;
begin
  return accesses[a].place = POOL & (accesses[a].wait = READY | accesses[a].wait = VICTIM_READY);
end;

-- The input stage issues a replay only when no fill or tag write wants the cycle
function replay_slot(): boolean;
begin
  return !writing & !fill_waiting & !(exists w: way_t do ways[w].tag_pending endexists);
end;

startstate
begin
  for a: access_t do
    undefine accesses[a];
    accesses[a].place := FREE;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].stage := IDLE;
  end;
  for w: way_t do
    undefine ways[w];
    ways[w].tag_pending := false;
    for s: sector_t do
      ways[w].valid[s] := false;
    end;
  end;
  undefine queue;
  queue_count := 0;
  fill_waiting := false;
  fill_stale := false;
  undefine fill_entry;
  writing := false;
  undefine writing_entry;
  stale_sent := false;
end;

-- Clock

-- A free tracker entry and the replay, when one goes, are chosen by the rule's parameters
ruleset pick: access_t; fresh: entry_t do
  rule "clock"
    ((replay_slot() & exists a: access_t do replay_ready(a) endexists) -> replay_ready(pick))
    & ((exists e: entry_t do entries[e].stage = IDLE endexists) -> entries[fresh].stage = IDLE)
  ==>
  begin
    clock(replay_slot() & replay_ready(pick), pick, fresh);
  end;
end;

-- Crossbar and fabric, between two clock edges

ruleset a: access_t; l: line_t; s: sector_t do
  rule "access arrives"
    accesses[a].place = FREE & queue_count < INPUT_DEPTH
  ==>
  begin
    accesses[a].place := QUEUED;
    accesses[a].line := l;
    accesses[a].sector := s;
    queue[queue_count] := a;
    queue_count := queue_count + 1;
  end;
end;

ruleset e: entry_t do
  rule "fabric returns a fill"
    !fill_waiting & entries[e].stage = FABRIC & entries[e].visible
  ==>
  begin
    entries[e].stage := FILL_QUEUED;
    fill_waiting := true;
    fill_entry := e;
    fill_stale := false;
  end;

  rule "fabric sends a fill for a dead entry"
    !stale_sent & !fill_waiting & !writing & entries[e].stage = IDLE
  ==>
  begin
    fill_waiting := true;
    fill_entry := e;
    fill_stale := true;
    stale_sent := true;
  end;
end;

-- Checks

invariant "every fill waiter has its entry"
  forall a: access_t do
    (accesses[a].place = POOL & accesses[a].wait = FILL_WAIT)
    -> (entries[accesses[a].entry].stage != IDLE
        & entries[accesses[a].entry].line = accesses[a].line
        & entries[accesses[a].entry].sector = accesses[a].sector)
  endforall;

invariant "a sleeping victim waiter has a wake-up to come"
  forall a: access_t do
    (accesses[a].place = POOL & accesses[a].wait = VICTIM_WAIT)
    -> ((exists e: entry_t do entries[e].stage != IDLE endexists)
        | (WAKE_ON_RELEASE & (claimed(0) | claimed(1))))
  endforall;

-- Arrivals are optional rules, so this asks that the bank can always empty without new work

invariant "no way holds two lines"
  forall w: way_t do forall s: sector_t do
    (sector_valid(w, s) -> holds(w, ways[w].data[s]))
  endforall endforall;

invariant "no line in two ways"
  forall l: line_t do
    !(holds(0, l) & holds(1, l))
  endforall;

invariant "claims of a way agree"
  forall w: way_t do forall a: access_t do
    claimed_by(w, a) -> holds(w, accesses[a].line)
  endforall endforall;

invariant "tag written before its claim ends"
  forall w: way_t do
    ways[w].tag_pending -> claimed(w)
  endforall;

liveness "every access finishes"
  forall a: access_t do accesses[a].place = FREE endforall;

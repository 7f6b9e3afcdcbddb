-- Bank protocol of the block cache at message level: credits, holding queues, misses and core reset

const
  BANKS: 2;
  LOOKUPS: 2;
  PORTS: 2;

  -- Bank resources counted by the arbiter, scaled down from mmc_pkg
  INPUT_DEPTH: 1;
  LEVEL1_DEPTH: 1;
  LEVEL2_DEPTH: 1;
  RESPONSE_DEPTH: 1;
  POOL_DEPTH: 2;
  MISS_ENTRIES: 2;

  -- Queues on the other side of the partition pins
  HOLD_DEPTH: 1;
  MERGE_DEPTH: 1;
  MISS_DEPTH: 1;
  FILL_DEPTH: 1;

  -- Fixes that a variant run turns off
  PER_LEVEL_HOLD: true;
  LEVEL2_FIRST: true;
  GRANT_ON_LIVE: true;
  RESERVE_RESPONSE: true;
  TOP_LEAVES_RESET_LAST: true;

type
  bank_t: scalarset(BANKS);
  lookup_t: scalarset(LOOKUPS);
  level_t: 0..2;
  entry_t: scalarset(MISS_ENTRIES);
  count_t: 0..2;

  resource_t: enum { INPUT, LEVEL1, LEVEL2, RESPONSE, POOL, ENTRY };

  place_t: enum {
    FREE,
    TRANSLATED,
    INPUT_QUEUE,
    POOL_WAIT,
    OUT_LEVEL1,
    OUT_LEVEL2,
    OUT_RESPONSE,
    HOLD_LEVEL1,
    HOLD_LEVEL2,
    MERGE_QUEUE
  };

  -- bank: where the lookup sits (the source bank for outputs and holds)
  -- target: the bank that its next access goes to
  lookup_state: record
    place: place_t;
    bank: bank_t;
    target: bank_t;
    level: level_t;
    entry: entry_t;
    woken: boolean;
  end;

  entry_stage_t: enum { IDLE, MISS_WAIT, MISS_QUEUE, FABRIC, FILL_QUEUE };

  credits_t: array [resource_t] of count_t;

var
  lookups: array [lookup_t] of lookup_state;
  entries: array [bank_t] of array [entry_t] of entry_stage_t;

  -- arbiter counters, the one-cycle return registers, and the sources' registered copy
  live: array [bank_t] of credits_t;
  returning: array [bank_t] of credits_t;
  hint: array [bank_t] of boolean;

  -- credits that a bank holds for the top's queues, and the top's fill credits
  hold_credit: array [bank_t] of array [1..2] of count_t;
  merge_credit: array [bank_t] of count_t;
  miss_credit: array [bank_t] of count_t;
  fill_credit: array [bank_t] of count_t;

  bank_reset: boolean;
  top_reset: boolean;
  draining: boolean;

-- Sizes

function depth(r: resource_t): count_t;
begin
  switch r
    case INPUT: return INPUT_DEPTH;
    case LEVEL1: return LEVEL1_DEPTH;
    case LEVEL2: return LEVEL2_DEPTH;
    case RESPONSE: return RESPONSE_DEPTH;
    case POOL: return POOL_DEPTH;
  else
    return MISS_ENTRIES;
  end;
end;

function needs(level: level_t; r: resource_t): boolean;
begin
  switch r
    case LEVEL1: return level = 0;
    case LEVEL2: return level = 1;
    case RESPONSE: return RESERVE_RESPONSE | level = 2;
  else
    return true;
  end;
end;

-- Counting

function count_at(p: place_t; b: bank_t): 0..LOOKUPS;
var n: 0..LOOKUPS;
begin
  n := 0;
  for x: lookup_t do
    if lookups[x].place = p & lookups[x].bank = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function hold_count(b: bank_t; level: level_t): 0..LOOKUPS;
begin
  if PER_LEVEL_HOLD then
    if level = 1 then
      return count_at(HOLD_LEVEL1, b);
    else
      return count_at(HOLD_LEVEL2, b);
    end;
  else
    return count_at(HOLD_LEVEL1, b) + count_at(HOLD_LEVEL2, b);
  end;
end;

function translated_count(): 0..LOOKUPS;
var n: 0..LOOKUPS;
begin
  n := 0;
  for x: lookup_t do
    if lookups[x].place = TRANSLATED then
      n := n + 1;
    end;
  end;
  return n;
end;

function pool_count(b: bank_t): 0..LOOKUPS;
begin
  return count_at(POOL_WAIT, b);
end;

function live_entries(b: bank_t): 0..MISS_ENTRIES;
var n: 0..MISS_ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[b][e] != IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

function entries_in(b: bank_t; s: entry_stage_t): 0..MISS_ENTRIES;
var n: 0..MISS_ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[b][e] = s then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Credits that the lookups and entries of bank b own
function owned(b: bank_t; r: resource_t): 0..LOOKUPS + MISS_ENTRIES;
var n: 0..LOOKUPS + MISS_ENTRIES;
begin
  n := 0;
  for x: lookup_t do
    alias l: lookups[x] do
      if l.place != FREE & l.place != TRANSLATED & l.bank = b then
        switch l.place
          case INPUT_QUEUE:
            if needs(l.level, r) then
              n := n + 1;
            end;
          case POOL_WAIT:
            if r != INPUT & r != ENTRY & needs(l.level, r) then
              n := n + 1;
            end;
          case OUT_LEVEL1:
            if r = LEVEL1 then
              n := n + 1;
            end;
          case OUT_LEVEL2:
            if r = LEVEL2 then
              n := n + 1;
            end;
          case OUT_RESPONSE:
            if r = RESPONSE then
              n := n + 1;
            end;
        end;
      end;
    end;
  end;
  if r = ENTRY then
    n := n + live_entries(b);
  end;
  return n;
end;

-- Credit moves

procedure take(b: bank_t; r: resource_t);
begin
  assert live[b][r] > 0 "arbiter counter below zero";
  live[b][r] := live[b][r] - 1;
end;

procedure give(b: bank_t; r: resource_t);
begin
  assert live[b][r] + returning[b][r] < depth(r) "credit returned above its resource";
  returning[b][r] := returning[b][r] + 1;
end;

function has_credit(c: credits_t; level: level_t): boolean;
begin
  for r: resource_t do
    if needs(level, r) & c[r] = 0 then
      return false;
    end;
  end;
  return true;
end;

-- Offer of a bank source: the level-2 hold goes first when the registered copy shows credit for it
function offers(s: bank_t; x: lookup_t): boolean;
var one: boolean;
var two: boolean;
var two_ready: boolean;
begin
  alias l: lookups[x] do
    if (l.place != HOLD_LEVEL1 & l.place != HOLD_LEVEL2) | l.bank != s then
      return false;
    end;
  end;
  if !PER_LEVEL_HOLD then
    return true;
  end;
  one := false;
  two := false;
  two_ready := false;
  for y: lookup_t do
    if lookups[y].place = HOLD_LEVEL1 & lookups[y].bank = s then
      one := true;
    end;
    if lookups[y].place = HOLD_LEVEL2 & lookups[y].bank = s then
      two := true;
      two_ready := hint[lookups[y].target];
    end;
  end;
  if lookups[x].place = HOLD_LEVEL2 then
    if LEVEL2_FIRST then
      return two_ready | !one;
    else
      return !one;
    end;
  else
    return !(LEVEL2_FIRST & two & two_ready);
  end;
end;

-- Result of an access that has its data, from a hit or a replay
procedure finish(x: lookup_t; early: boolean; target: bank_t);
var b: bank_t;
var level: level_t;
begin
  b := lookups[x].bank;
  level := lookups[x].level;
  give(b, POOL);
  if level = 2 | early then
    assert count_at(OUT_RESPONSE, b) < RESPONSE_DEPTH "response queue overrun";
    if level = 0 then
      give(b, LEVEL1);
    elsif level = 1 then
      give(b, LEVEL2);
    end;
    lookups[x].place := OUT_RESPONSE;
  else
    if RESERVE_RESPONSE then
      give(b, RESPONSE);
    end;
    if level = 0 then
      assert count_at(OUT_LEVEL1, b) < LEVEL1_DEPTH "level-1 queue overrun";
      lookups[x].place := OUT_LEVEL1;
    else
      assert count_at(OUT_LEVEL2, b) < LEVEL2_DEPTH "level-2 queue overrun";
      lookups[x].place := OUT_LEVEL2;
    end;
    lookups[x].target := target;
  end;
  undefine lookups[x].level;
  undefine lookups[x].entry;
  undefine lookups[x].woken;
end;

procedure clear_all();
begin
  for x: lookup_t do
    undefine lookups[x];
    lookups[x].place := FREE;
  end;
  for b: bank_t do
    for e: entry_t do
      entries[b][e] := IDLE;
    end;
    for r: resource_t do
      live[b][r] := depth(r);
      returning[b][r] := 0;
    end;
    for level: 1..2 do
      hold_credit[b][level] := HOLD_DEPTH;
    end;
    hint[b] := true;
    merge_credit[b] := MERGE_DEPTH;
    miss_credit[b] := MISS_DEPTH;
    fill_credit[b] := FILL_DEPTH;
  end;
end;

startstate
begin
  clear_all();
  bank_reset := false;
  top_reset := false;
  draining := false;
end;

-- Requests

ruleset x: lookup_t; b: bank_t do
  rule "request accepted"
    !top_reset & !draining & lookups[x].place = FREE & translated_count() < PORTS
  ==>
  begin
    lookups[x].place := TRANSLATED;
    lookups[x].bank := b;
  end;
end;

-- Arbiter

ruleset x: lookup_t do
  rule "grant from translation"
    !top_reset & lookups[x].place = TRANSLATED & has_credit(live[lookups[x].bank], 0)
  ==>
  var d: bank_t;
  begin
    d := lookups[x].bank;
    assert !bank_reset "access granted into a bank in reset";
    for r: resource_t do
      if needs(0, r) then
        take(d, r);
      end;
    end;
    assert count_at(INPUT_QUEUE, d) < INPUT_DEPTH "input queue overrun";
    lookups[x].place := INPUT_QUEUE;
    lookups[x].level := 0;
  end;
end;

ruleset s: bank_t; x: lookup_t do
  rule "grant from bank source"
    !top_reset & offers(s, x)
    & (lookups[x].place = HOLD_LEVEL1 ? has_credit(live[lookups[x].target], 1)
       : (GRANT_ON_LIVE ? has_credit(live[lookups[x].target], 2) : hint[lookups[x].target]))
  ==>
  var d: bank_t;
  var level: level_t;
  var slot: 1..2;
  begin
    d := lookups[x].target;
    level := (lookups[x].place = HOLD_LEVEL1 ? 1 : 2);
    slot := (PER_LEVEL_HOLD ? level : 1);
    assert !bank_reset "access granted into a bank in reset";
    for r: resource_t do
      if needs(level, r) then
        take(d, r);
      end;
    end;
    assert count_at(INPUT_QUEUE, d) < INPUT_DEPTH "input queue overrun";
    hold_credit[s][slot] := hold_credit[s][slot] + 1;
    lookups[x].place := INPUT_QUEUE;
    lookups[x].bank := d;
    lookups[x].level := level;
    undefine lookups[x].target;
  end;
end;

ruleset b: bank_t do
  rule "credit returns registered"
    !top_reset & exists r: resource_t do returning[b][r] > 0 endexists
  ==>
  begin
    for r: resource_t do
      live[b][r] := live[b][r] + returning[b][r];
      returning[b][r] := 0;
    end;
  end;

  rule "credit copy registered at the sources"
    !top_reset & hint[b] != has_credit(live[b], 2)
  ==>
  begin
    hint[b] := has_credit(live[b], 2);
  end;
end;

-- Input stage

ruleset x: lookup_t; target: bank_t; early: boolean do
  rule "input stage hit"
    !bank_reset & lookups[x].place = INPUT_QUEUE
    & (!early | lookups[x].level < 2)
  ==>
  var b: bank_t;
  begin
    b := lookups[x].bank;
    give(b, INPUT);
    give(b, ENTRY);
    finish(x, early, target);
  end;
end;

ruleset x: lookup_t; e: entry_t do
  rule "input stage miss allocates an entry"
    !bank_reset & lookups[x].place = INPUT_QUEUE & entries[lookups[x].bank][e] = IDLE
  ==>
  var b: bank_t;
  begin
    b := lookups[x].bank;
    give(b, INPUT);
    assert pool_count(b) < POOL_DEPTH "pool overrun";
    entries[b][e] := MISS_WAIT;
    lookups[x].entry := e;
    lookups[x].place := POOL_WAIT;
    lookups[x].woken := false;
  end;
end;

ruleset x: lookup_t; e: entry_t do
  rule "input stage miss merges"
    !bank_reset & lookups[x].place = INPUT_QUEUE & entries[lookups[x].bank][e] != IDLE
  ==>
  var b: bank_t;
  begin
    b := lookups[x].bank;
    give(b, INPUT);
    give(b, ENTRY);
    assert pool_count(b) < POOL_DEPTH "pool overrun";
    lookups[x].place := POOL_WAIT;
    lookups[x].entry := e;
    lookups[x].woken := false;
  end;
end;

-- Misses and fills

ruleset b: bank_t; e: entry_t do
  rule "miss sent"
    !bank_reset & entries[b][e] = MISS_WAIT & miss_credit[b] > 0
  ==>
  begin
    assert !top_reset "miss sent to the top in reset";
    assert entries_in(b, MISS_QUEUE) < MISS_DEPTH "miss queue overrun";
    miss_credit[b] := miss_credit[b] - 1;
    entries[b][e] := MISS_QUEUE;
  end;

  rule "fabric takes the miss"
    !top_reset & entries[b][e] = MISS_QUEUE
  ==>
  begin
    entries[b][e] := FABRIC;
    miss_credit[b] := miss_credit[b] + 1;
  end;

  rule "fabric returns the fill"
    !top_reset & entries[b][e] = FABRIC & fill_credit[b] > 0
  ==>
  begin
    assert !bank_reset "fill sent to a bank in reset";
    assert entries_in(b, FILL_QUEUE) < FILL_DEPTH "fill queue overrun";
    fill_credit[b] := fill_credit[b] - 1;
    entries[b][e] := FILL_QUEUE;
  end;

  rule "fill written"
    !bank_reset & entries[b][e] = FILL_QUEUE
  ==>
  begin
    for x: lookup_t do
      if lookups[x].place = POOL_WAIT & lookups[x].bank = b & lookups[x].entry = e then
        assert !lookups[x].woken "waiter woken twice";
        lookups[x].woken := true;
      end;
    end;
    entries[b][e] := IDLE;
    give(b, ENTRY);
    fill_credit[b] := fill_credit[b] + 1;
  end;
end;

ruleset x: lookup_t; target: bank_t; early: boolean do
  rule "replay"
    !bank_reset & lookups[x].place = POOL_WAIT & lookups[x].woken
    & (!early | lookups[x].level < 2)
  ==>
  begin
    finish(x, early, target);
  end;
end;

-- Outputs

ruleset x: lookup_t do
  rule "next access to the top"
    !bank_reset & (lookups[x].place = OUT_LEVEL1 | lookups[x].place = OUT_LEVEL2)
    & hold_credit[lookups[x].bank][(PER_LEVEL_HOLD & lookups[x].place = OUT_LEVEL2) ? 2 : 1] > 0
  ==>
  var b: bank_t;
  var level: 1..2;
  var slot: 1..2;
  begin
    b := lookups[x].bank;
    level := (lookups[x].place = OUT_LEVEL1 ? 1 : 2);
    slot := (PER_LEVEL_HOLD ? level : 1);
    assert !top_reset "access sent to the top in reset";
    assert hold_count(b, level) < HOLD_DEPTH "holding queue overrun";
    hold_credit[b][slot] := hold_credit[b][slot] - 1;
    if level = 1 then
      give(b, LEVEL1);
      lookups[x].place := HOLD_LEVEL1;
    else
      give(b, LEVEL2);
      lookups[x].place := HOLD_LEVEL2;
    end;
  end;

  rule "response to the merge"
    !bank_reset & lookups[x].place = OUT_RESPONSE & merge_credit[lookups[x].bank] > 0
  ==>
  var b: bank_t;
  begin
    b := lookups[x].bank;
    assert !top_reset "response sent to the top in reset";
    assert count_at(MERGE_QUEUE, b) < MERGE_DEPTH "merge queue overrun";
    merge_credit[b] := merge_credit[b] - 1;
    give(b, RESPONSE);
    lookups[x].place := MERGE_QUEUE;
  end;

  rule "response at the port"
    !top_reset & lookups[x].place = MERGE_QUEUE
  ==>
  var b: bank_t;
  begin
    b := lookups[x].bank;
    merge_credit[b] := merge_credit[b] + 1;
    undefine lookups[x];
    lookups[x].place := FREE;
  end;
end;


-- Core reset

rule "core reset"
  !draining & !bank_reset & !top_reset
==>
begin
  clear_all();
  bank_reset := true;
  top_reset := true;
end;

rule "banks leave reset"
  bank_reset
==>
begin
  bank_reset := false;
end;

rule "top leaves reset"
  top_reset & (TOP_LEAVES_RESET_LAST -> !bank_reset)
==>
begin
  top_reset := false;
end;

-- From here on no request and no reset, so every lookup in flight must finish
rule "drain"
  !draining
==>
begin
  draining := true;
end;

-- Keeps a finished drain from reading as a stuck state
rule "drained"
  draining & !bank_reset & !top_reset & forall x: lookup_t do lookups[x].place = FREE endforall
==>
begin
end;

-- Checks

invariant "arbiter credits owned"
  forall b: bank_t do forall r: resource_t do
    live[b][r] + returning[b][r] + owned(b, r) = depth(r)
  endforall endforall;

invariant "holding credits owned"
  forall b: bank_t do
    PER_LEVEL_HOLD ->
      (hold_credit[b][1] + count_at(HOLD_LEVEL1, b) = HOLD_DEPTH
       & hold_credit[b][2] + count_at(HOLD_LEVEL2, b) = HOLD_DEPTH)
  endforall;

invariant "shared holding credits owned"
  forall b: bank_t do
    !PER_LEVEL_HOLD ->
      hold_credit[b][1] + count_at(HOLD_LEVEL1, b) + count_at(HOLD_LEVEL2, b) = HOLD_DEPTH
  endforall;

invariant "merge, miss and fill credits owned"
  forall b: bank_t do
    merge_credit[b] + count_at(MERGE_QUEUE, b) = MERGE_DEPTH
    & miss_credit[b] + entries_in(b, MISS_QUEUE) = MISS_DEPTH
    & fill_credit[b] + entries_in(b, FILL_QUEUE) = FILL_DEPTH
  endforall;

invariant "every waiter has a live entry"
  forall x: lookup_t do
    (lookups[x].place = POOL_WAIT & !lookups[x].woken) -> entries[lookups[x].bank][lookups[x].entry] != IDLE
  endforall;

liveness "every lookup finishes"
  draining & !bank_reset & !top_reset & forall x: lookup_t do lookups[x].place = FREE endforall;

-- Node-read protocol of margam-te: tagged two-beat responses out of order,
-- re-reads, a core reset with reads outstanding, and a writer on the list.

-- SIZES AND SWITCHES
const
  NUM_CONTEXTS: 2;
  RETRY_LIMIT: 2;
  CHECK_FAILS: 2;      -- failed node checks the fabric may produce in a run
  STRAYS: 1;           -- responses injected for a context that awaits none
  RESETS: 1;
  -- true lets the drain end between two pairs with reads still in the
  -- fabric, the counterexample for a RESET_DRAIN shorter than the round trip
  SHORT_DRAIN: false;

type
  context_t: scalarset(NUM_CONTEXTS);
  pointer_t: 0..4;     -- 0 ends the level
  address_t: 1..4;     -- A(10) B(20) C(30) D(50)
  level_t: 0..1;
  key_t: 0..63;
  slot_t: 0..1;        -- two reads per tag only while stale ones linger
  read_kind_t: enum { PREDECESSOR, STEP, FIRST };
  phase_t: enum { IDLE, ISSUE, WAIT };
  engine_t: enum { RUN, RESET, DRAIN };

  node_t: record
    forward: array [level_t] of pointer_t;
  end;

  context_record_t: record
    phase: phase_t;
    chain: boolean;
    key: key_t;
    x: address_t;
    level: level_t;
    retry: 0..RETRY_LIMIT;
    kind: read_kind_t;
    target: address_t;  -- held by the request path until the read is taken
    could_find: boolean;  -- the key was in the list at some time of the lookup
    could_miss: boolean;  -- the key was out of the list at some time of the lookup
  end;

  read_t: record
    valid: boolean;
    address: address_t;
    current: boolean;   -- the tag still awaits this read
  end;

  pair_t: record
    valid: boolean;
    tag: context_t;
    address: address_t;
    current: boolean;
    node: node_t;
    good: boolean;      -- passes CRC, beat number, version and error checks
    drop: boolean;      -- intake only: decided on the first transfer
  end;

var
  memory: array [address_t] of node_t;
  inserted: 0..2;     -- B linked on no level, level 0, both levels
  c_unlinked: boolean;
  context: array [context_t] of context_record_t;
  fabric: array [context_t] of array [slot_t] of read_t;
  wire: pair_t;       -- beat 1 owed by the fabric right after beat 0
  intake: pair_t;     -- beat 0 register
  engine: engine_t;
  fails_left: 0..CHECK_FAILS;
  strays_left: 0..STRAYS;
  resets_left: 0..RESETS;

-- LIST
function node_key(a: address_t): key_t;
begin
  switch a
  case 1: return 10;
  case 2: return 20;
  case 3: return 30;
  else return 50;
  endswitch;
end;

function in_list(k: key_t): boolean;
var p: pointer_t;
begin
  p := 1;
  while p != 0 do
    if node_key(p) = k then
      return true;
    endif;
    p := memory[p].forward[0];
  endwhile;
  return false;
end;

procedure note_list_state();
begin
  for c: context_t do
    if context[c].phase != IDLE then
      if in_list(context[c].key) then
        context[c].could_find := true;
      else
        context[c].could_miss := true;
      endif;
    endif;
  endfor;
end;

-- CONTEXT ACTIONS
procedure end_lookup(c: context_t);
begin
  undefine context[c];
  context[c].phase := IDLE;
end;

procedure finish(c: context_t; found: boolean);
begin
  if found then
    assert context[c].could_find "FOUND for a key that was never in the list";
  else
    assert context[c].could_miss "NOT_FOUND for a key that was always in the list";
  endif;
  end_lookup(c);
end;

procedure issue(c: context_t; kind: read_kind_t; target: address_t);
begin
  context[c].kind := kind;
  context[c].target := target;
  context[c].phase := ISSUE;
end;

-- drop past zero pointers of the node in hand, then step or end
procedure step_from(c: context_t; n: node_t);
begin
  if context[c].level = 1 & n.forward[1] = 0 then
    context[c].level := 0;
  endif;
  if n.forward[context[c].level] = 0 then
    finish(c, false);
  else
    issue(c, STEP, n.forward[context[c].level]);
  endif;
end;

procedure check_failed(c: context_t);
begin
  if context[c].retry + 1 >= RETRY_LIMIT then
    end_lookup(c);
  else
    context[c].retry := context[c].retry + 1;
    if context[c].kind = STEP then
      issue(c, PREDECESSOR, context[c].x);
    else
      issue(c, context[c].kind, context[c].x);
    endif;
  endif;
end;

procedure apply_pair(c: context_t; p: pair_t);
var k: key_t;
begin
  assert context[c].phase = WAIT "response applied to a context that awaits none";
  assert p.current "stale response applied";
  assert context[c].chain | node_key(context[c].x) < context[c].key
    "x is not below the search key";

  if !p.good | (context[c].kind != STEP & p.address != context[c].x) then
    check_failed(c);
    return;
  endif;

  if context[c].kind = PREDECESSOR then
    step_from(c, p.node);
    return;
  endif;

  k := node_key(p.address);
  if k = context[c].key then
    finish(c, true);
  elsif context[c].chain then
    context[c].x := p.address;
    context[c].retry := 0;
    if p.node.forward[0] = 0 then
      finish(c, false);
    else
      issue(c, STEP, p.node.forward[0]);
    endif;
  elsif k < context[c].key then
    assert context[c].kind != STEP | node_key(context[c].x) < k "advance moved backwards";
    context[c].x := p.address;
    context[c].retry := 0;
    step_from(c, p.node);
  elsif context[c].level = 0 then
    finish(c, false);
  else
    context[c].level := 0;
    context[c].retry := 0;
    issue(c, PREDECESSOR, context[c].x);
  endif;
end;

-- INITIAL STATE
startstate
begin
  for a: address_t do
    for l: level_t do
      memory[a].forward[l] := 0;
    endfor;
  endfor;
  memory[1].forward[0] := 3;
  memory[1].forward[1] := 4;
  memory[3].forward[0] := 4;
  inserted := 0;
  c_unlinked := false;

  for c: context_t do
    undefine context[c];
    context[c].phase := IDLE;
    for s: slot_t do
      undefine fabric[c][s];
      fabric[c][s].valid := false;
    endfor;
  endfor;
  undefine wire;
  wire.valid := false;
  undefine intake;
  intake.valid := false;
  engine := RUN;
  fails_left := CHECK_FAILS;
  strays_left := STRAYS;
  resets_left := RESETS;
end;

-- WRITER
-- B is written before it is linked, and C keeps its pointer once unlinked,
-- because a node is never reused while a lookup may hold it.
rule "insert B on level 0"
  inserted = 0
==>
begin
  memory[2].forward[0] := memory[1].forward[0];
  memory[2].forward[1] := memory[1].forward[1];
  memory[1].forward[0] := 2;
  inserted := 1;
  note_list_state();
end;

rule "insert B on level 1"
  inserted = 1
==>
begin
  memory[1].forward[1] := 2;
  inserted := 2;
  note_list_state();
end;

rule "unlink C"
  !c_unlinked
==>
begin
  if memory[1].forward[0] = 3 then
    memory[1].forward[0] := 4;
  else
    memory[2].forward[0] := 4;
  endif;
  c_unlinked := true;
  note_list_state();
end;

-- HOST COMMANDS
-- The tower holds key 10 and pointer A on both levels, so every key here
-- starts a skip list with a predecessor read of A on level 1.
ruleset c: context_t; key: 2..4; chain: boolean do  -- keys 20, 30 and 40
  rule "start lookup"
    engine = RUN & context[c].phase = IDLE
  ==>
  begin
    context[c].chain := chain;
    context[c].key := key * 10;
    context[c].retry := 0;
    context[c].x := 1;
    context[c].could_find := false;
    context[c].could_miss := false;
    if chain then
      context[c].level := 0;
      issue(c, FIRST, 1);
    else
      context[c].level := 1;
      issue(c, PREDECESSOR, 1);
    endif;
    note_list_state();
  end;
endruleset;

-- REQUEST PORT
ruleset c: context_t; s: slot_t do
  rule "read request taken"
    engine = RUN & context[c].phase = ISSUE & !fabric[c][s].valid
    & (s = 0 | fabric[c][0].valid)
  ==>
  begin
    assert forall t: slot_t do !fabric[c][t].valid | !fabric[c][t].current end
      "second read outstanding for one tag";
    fabric[c][s].valid := true;
    fabric[c][s].address := context[c].target;
    fabric[c][s].current := true;
    undefine context[c].target;
    context[c].phase := WAIT;
  end;
endruleset;

-- FABRIC
procedure take_beat_0(p: pair_t);
begin
  if engine = DRAIN then
    return;
  endif;
  if intake.valid then
    error "beat 0 while beat 0 is held";
  endif;
  intake := p;
  intake.drop := context[p.tag].phase != WAIT;
end;

-- Memory is read as beat 0 leaves. A torn or damaged read is a failed
-- check, so reading earlier adds no behaviour that the writer does not.
ruleset c: context_t; s: slot_t; good: boolean do
  rule "response beat 0"
    engine != RESET & !wire.valid & fabric[c][s].valid & (good | fails_left > 0)
  ==>
  begin
    wire.valid := true;
    wire.tag := c;
    wire.address := fabric[c][s].address;
    wire.current := fabric[c][s].current;
    wire.node := memory[fabric[c][s].address];
    wire.good := good;
    if !good then
      fails_left := fails_left - 1;
    endif;
    undefine fabric[c][s];
    fabric[c][s].valid := false;
    take_beat_0(wire);
  end;
endruleset;

ruleset c: context_t do
  rule "stray response beat 0"
    engine != RESET & !wire.valid & strays_left > 0 & context[c].phase != WAIT
  ==>
  begin
    strays_left := strays_left - 1;
    wire.valid := true;
    wire.tag := c;
    wire.address := 1;
    wire.current := false;
    wire.node := memory[1];
    wire.good := true;
    take_beat_0(wire);
  end;
endruleset;

rule "response beat 1"
  engine != RESET & wire.valid
==>
var p: pair_t;
begin
  p := wire;
  undefine wire;
  wire.valid := false;
  if engine = DRAIN then
    return;
  endif;
  if !intake.valid then
    error "beat 1 without beat 0";
  endif;
  assert intake.tag = p.tag "beats of one pair carry different tags";
  if !intake.drop then
    apply_pair(p.tag, intake);
  endif;
  undefine intake;
  intake.valid := false;
end;

-- CORE RESET AND DRAIN
rule "core reset"
  engine = RUN & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for c: context_t do
    end_lookup(c);
    for s: slot_t do
      if fabric[c][s].valid then
        fabric[c][s].current := false;
      endif;
    endfor;
  endfor;
  if wire.valid then
    wire.current := false;
  endif;
  undefine intake;
  intake.valid := false;
  engine := RESET;
end;

rule "core reset ends"
  engine = RESET
==>
begin
  engine := DRAIN;
end;

-- The drain lasts longer than the round trip, so it ends only once the
-- fabric has returned every read taken before the reset.
rule "drain ends"
  engine = DRAIN
  & !wire.valid
  & (SHORT_DRAIN | forall c: context_t do forall s: slot_t do !fabric[c][s].valid end end)
==>
begin
  engine := RUN;
end;

-- PROPERTIES
invariant "one read outstanding per context"
  forall c: context_t do
    (context[c].phase = WAIT)
    = ((exists s: slot_t do fabric[c][s].valid & fabric[c][s].current end)
       | (wire.valid & wire.tag = c & wire.current))
  end;

liveness "every lookup ends and the fabric empties"
  engine = RUN & !wire.valid & !intake.valid
  & forall c: context_t do context[c].phase = IDLE
    & forall s: slot_t do !fabric[c][s].valid end end;

cover "key 30 found through B, inserted while the lookup ran"
  exists c: context_t do context[c].phase != IDLE & context[c].key = 30
    & !context[c].chain & context[c].x = 2 end;

-- SIZES AND SWITCHES
const
  NUM_CONTEXTS: 2;
  RETRY_LIMIT: 2;
  CHECK_FAILS: 1;      -- failed node checks the fabric may produce in a run
  LOSSES: 2;           -- transfers the fabric may lose
  LATE: 0;             -- responses delivered after their read timed out
  WRITES: 0;           -- 2 writes READ_TIMEOUT to 0 and back
  LOW_KEY: 2;          -- keys from 10 x LOW_KEY to 40
  -- A step read does not check the node's address, so it takes a late
  -- response as its own. false lets such a lookup end without the data
  -- checks, true keeps them, the counterexample for the listed limitation.
  CHECK_LATE_STEP: false;
  -- true stops the sweep while 0 is in force, the counterexample in which
  -- a time-out under way never ends
  ZERO_STOPS: false;
  -- true ages the open pair at every wrap, also while 0 is in force
  ZERO_AGES: false;

type
  context_t: scalarset(NUM_CONTEXTS);
  pointer_t: 0..3;     -- 0 ends the level
  address_t: 1..3;     -- A(10) C(30) D(50)
  level_t: 0..1;
  key_t: 0..63;
  slot_t: 0..1;        -- a late read and the tag's next one
  read_kind_t: enum { PREDECESSOR, STEP, FIRST };
  phase_t: enum {
    IDLE,              -- no lookup, tag free for the host
    ISSUE,             -- read waits in the request path
    AWAIT_NEW,         -- awaited in the issue sweep
    AWAIT_OLD,         -- awaited after one moving visit
    NODE,              -- first transfer of a response taken, node under way
    TIMED_OUT,         -- time-out under way
    OFFERED,           -- in the offer, waits for staging
    DONE               -- result in the result queue
  };

  context_record_t: record
    phase: phase_t;
    chain: boolean;
    key: key_t;
    x: address_t;
    level: level_t;
    retry: 0..RETRY_LIMIT;
    kind: read_kind_t;
    target: address_t;   -- address of the read issued or awaited
    misled: boolean;     -- a step read took a late node
  end;

  read_t: record
    valid: boolean;
    address: address_t;
    current: boolean;    -- the tag's last read
    late: boolean;       -- exempt from the fabric contract
    age: 0..1;           -- moving visits to its tag since the read was taken
  end;

  transfer_t: record
    valid: boolean;
    tag: context_t;
    address: address_t;
    current: boolean;
    good: boolean;       -- the node passes its version and CRC checks
    late: boolean;
    lone: boolean;       -- its beat 0 was lost
    age: 0..1;           -- moving wraps since beat 0, or moving visits since the read if lone
  end;

  pair_t: record
    valid: boolean;
    tag: context_t;
    address: address_t;
    current: boolean;
    good: boolean;
    drop: boolean;       -- decided on the first transfer
    age: 0..1;           -- moving wraps since the pair began
  end;

var
  context: array [context_t] of context_record_t;
  fabric: array [context_t] of array [slot_t] of read_t;
  wire: transfer_t;      -- beat 1 owed by the fabric right after beat 0
  open: pair_t;          -- first transfer of the pair in progress
  timeout_register: boolean;   -- READ_TIMEOUT is not 0
  moving: boolean;             -- READ_TIMEOUT loaded at the last wrap is not 0
  -- With two contexts the sweep visits them in turn, and every second
  -- visit ends the sweep, so the pointer stays a scalarset.
  pointer: context_t;          -- the context that the sweep visits next
  wrap_next: boolean;          -- that visit is the wrap
  fails_left: 0..CHECK_FAILS;
  losses_left: 0..LOSSES;
  late_left: 0..LATE;
  writes_left: 0..WRITES;

-- LIST
-- A and D on both levels, C on level 0. The list does not change here,
-- because the writer's cases are in the release 1.1 model.
function node_key(a: address_t): key_t;
begin
  switch a
  case 1: return 10;
  case 2: return 30;
  else return 50;
  endswitch;
end;

function forward(a: address_t; l: level_t): pointer_t;
begin
  switch a
  case 1: return (l = 0 ? 2 : 3);
  case 2: return (l = 0 ? 3 : 0);
  else return 0;
  endswitch;
end;

function in_list(k: key_t): boolean;
begin
  return k = 10 | k = 30 | k = 50;
end;

-- CONTEXT ACTIONS
procedure give_result(c: context_t);
begin
  undefine context[c];
  context[c].phase := DONE;
  context[c].misled := false;
end;

procedure finish(c: context_t; found: boolean);
begin
  if !context[c].misled then
    assert found = in_list(context[c].key) "wrong FOUND or NOT_FOUND";
  endif;
  give_result(c);
end;

procedure issue(c: context_t; kind: read_kind_t; target: address_t);
begin
  context[c].kind := kind;
  context[c].target := target;
  context[c].phase := ISSUE;
end;

-- drop past zero pointers of the node in hand, then step or end
procedure step_from(c: context_t; a: address_t);
begin
  if context[c].level = 1 & forward(a, 1) = 0 then
    context[c].level := 0;
  endif;
  if forward(a, context[c].level) = 0 then
    finish(c, false);
  else
    issue(c, STEP, forward(a, context[c].level));
  endif;
end;

procedure check_failed(c: context_t);
begin
  if context[c].retry + 1 >= RETRY_LIMIT then
    give_result(c);
  else
    context[c].retry := context[c].retry + 1;
    if context[c].kind = STEP then
      issue(c, PREDECESSOR, context[c].x);
    else
      issue(c, context[c].kind, context[c].x);
    endif;
  endif;
end;

procedure apply_node(c: context_t; p: pair_t; intact: boolean);
var
  k: key_t;
begin
  if !intact | (context[c].kind != STEP & p.address != context[c].x) then
    check_failed(c);
    return;
  endif;

  -- data: a node that passes its checks is the one its read asked for
  if p.address != context[c].target then
    if !p.current & context[c].kind = STEP & !CHECK_LATE_STEP then
      context[c].misled := true;
    else
      error "kept node is not the one its read asked for";
    endif;
  endif;
  if !context[c].misled then
    assert context[c].chain | node_key(context[c].x) < context[c].key
      "x is not below the search key";
  endif;

  if context[c].kind = PREDECESSOR then
    step_from(c, p.address);
    return;
  endif;

  k := node_key(p.address);
  if k = context[c].key then
    finish(c, true);
  elsif context[c].chain then
    context[c].x := p.address;
    context[c].retry := 0;
    if forward(p.address, 0) = 0 then
      finish(c, false);
    else
      issue(c, STEP, forward(p.address, 0));
    endif;
  elsif k < context[c].key then
    assert context[c].misled | context[c].kind != STEP | node_key(context[c].x) < k
      "advance moved backwards";
    context[c].x := p.address;
    context[c].retry := 0;
    step_from(c, p.address);
  elsif context[c].level = 0 then
    finish(c, false);
  else
    context[c].level := 0;
    context[c].retry := 0;
    issue(c, PREDECESSOR, context[c].x);
  endif;
end;

-- RESPONSE INTAKE
-- A pair ends with a node for its context or is dropped. A first transfer
-- closed alone makes a node that fails its checks.
procedure close_pair(intact: boolean);
var
  p: pair_t;
begin
  p := open;
  undefine open;
  open.valid := false;
  if !p.drop then
    assert context[p.tag].phase = NODE "node for a lookup that awaits none";
    apply_node(p.tag, p, intact);
  endif;
end;

-- The pair is kept only if its tag awaits a read, and the read is then
-- answered, so no later visit can time it out.
procedure begin_pair(t: transfer_t);
begin
  open.valid := true;
  open.tag := t.tag;
  open.address := t.address;
  open.current := t.current;
  open.good := t.good;
  open.age := 0;
  open.drop := !(context[t.tag].phase = AWAIT_NEW | context[t.tag].phase = AWAIT_OLD);
  if !open.drop then
    context[t.tag].phase := NODE;
  endif;
end;

procedure take_transfer(t: transfer_t; beat: 0..1);
begin
  if open.valid & beat = 0 then
    close_pair(false);
  endif;

  if open.valid then
    close_pair(open.good & t.good & open.tag = t.tag & open.address = t.address);
  else
    begin_pair(t);
    if beat = 1 then
      close_pair(false);
    endif;
  endif;
end;

-- INITIAL STATE
ruleset first: context_t do
startstate
begin
  pointer := first;
  wrap_next := false;
  for c: context_t do
    undefine context[c];
    context[c].phase := IDLE;
    context[c].misled := false;
    for s: slot_t do
      undefine fabric[c][s];
      fabric[c][s].valid := false;
    endfor;
  endfor;
  undefine wire;
  wire.valid := false;
  undefine open;
  open.valid := false;
  timeout_register := true;
  moving := true;
  fails_left := CHECK_FAILS;
  losses_left := LOSSES;
  late_left := LATE;
  writes_left := WRITES;
end;
endruleset;

-- HOST
-- The tower holds key 10 and pointer A on both levels, so every key here
-- starts a skip list with a predecessor read of A on level 1.
ruleset c: context_t; key: LOW_KEY..4; chain: boolean do
  rule "start lookup"
    context[c].phase = IDLE
  ==>
  begin
    context[c].chain := chain;
    context[c].key := key * 10;
    context[c].retry := 0;
    context[c].x := 1;
    context[c].misled := false;
    if chain then
      context[c].level := 0;
      issue(c, FIRST, 1);
    else
      context[c].level := 1;
      issue(c, PREDECESSOR, 1);
    endif;
  end;
endruleset;

ruleset c: context_t do
  rule "host takes the result"
    context[c].phase = DONE
  ==>
  begin
    undefine context[c];
    context[c].phase := IDLE;
    context[c].misled := false;
  end;
endruleset;

-- REQUEST PORT
ruleset c: context_t; s: slot_t; late: boolean do
  rule "read request taken"
    context[c].phase = ISSUE & !fabric[c][s].valid & (s = 0 | fabric[c][0].valid)
    & (!late | late_left > 0)
  ==>
  begin
    if LATE = 0 then
      assert !fabric[c][1 - s].valid & !(wire.valid & wire.tag = c)
        "an earlier response of the tag is still in the fabric";
    endif;
    for t: slot_t do
      fabric[c][t].current := false;
    endfor;
    if wire.valid & wire.tag = c then
      wire.current := false;
    endif;
    fabric[c][s].valid := true;
    fabric[c][s].address := context[c].target;
    fabric[c][s].current := true;
    fabric[c][s].late := late;
    fabric[c][s].age := 0;
    if late then
      late_left := late_left - 1;
    endif;
    context[c].phase := AWAIT_NEW;
  end;
endruleset;

-- FABRIC
-- Beat 1 follows its beat 0 before any other transfer. Either beat may be
-- lost, and the beat 1 of a lost beat 0 then comes alone.
ruleset c: context_t; s: slot_t; good: boolean; lost: boolean do
  rule "response beat 0"
    !wire.valid & fabric[c][s].valid & (good | fails_left > 0)
    & (!lost | losses_left > 0)
  ==>
  begin
    wire.valid := true;
    wire.tag := c;
    wire.address := fabric[c][s].address;
    wire.current := fabric[c][s].current;
    wire.good := good;
    wire.late := fabric[c][s].late;
    wire.lone := lost;
    wire.age := (lost ? fabric[c][s].age : 0);
    undefine fabric[c][s];
    fabric[c][s].valid := false;
    if !good then
      fails_left := fails_left - 1;
    endif;
    if lost then
      losses_left := losses_left - 1;
    else
      take_transfer(wire, 0);
    endif;
  end;
endruleset;

ruleset lost: boolean do
  rule "response beat 1"
    wire.valid & (!lost | losses_left > 0)
  ==>
  var
    t: transfer_t;
  begin
    t := wire;
    undefine wire;
    wire.valid := false;
    if lost then
      losses_left := losses_left - 1;
    else
      take_transfer(t, 1);
    endif;
  end;
endruleset;

-- SWEEP
-- The fabric contract, in moving visits and wraps: the first transfer of a
-- response comes before the second moving visit to its tag after its read,
-- and a beat 1 whose beat 0 was taken comes before the second moving wrap
-- after that beat 0.
function visit_allowed(c: context_t): boolean;
begin
  if !moving then
    return true;
  end;
  if wire.valid & !wire.late & wire.age = 1
     & (wire.lone & wire.tag = c | !wire.lone & wrap_next) then
    return false;
  end;
  return forall s: slot_t do
    !fabric[c][s].valid | fabric[c][s].late | fabric[c][s].age = 0 end;
end;

-- One rule firing is the counted cycle that ends a step. A visit to a
-- timed-out context loads the offer whether or not READ_TIMEOUT is 0.
rule "visit"
  (!ZERO_STOPS | moving) & visit_allowed(pointer)
==>
var
  c: context_t;
begin
  c := pointer;
  switch context[c].phase
  case AWAIT_NEW:
    if moving then
      context[c].phase := AWAIT_OLD;
    end;
  case AWAIT_OLD:
    if moving then
      if LATE = 0 then
        assert !exists s: slot_t do fabric[c][s].valid end
          "read timed out with its response on the way";
      endif;
      context[c].phase := TIMED_OUT;
    end;
  case TIMED_OUT:
    if !exists d: context_t do context[d].phase = OFFERED end then
      context[c].phase := OFFERED;
    end;
  endswitch;

  if moving then
    for s: slot_t do
      if fabric[c][s].valid then
        fabric[c][s].age := 1;
      end;
    endfor;
    if wire.valid & wire.lone & wire.tag = c then
      wire.age := 1;
    end;
  end;

  if wrap_next then
    if moving & wire.valid & !wire.lone then
      wire.age := 1;
    end;
    if moving | ZERO_AGES then
      if open.valid then
        if open.age = 1 then
          assert !(wire.valid & !wire.lone & !wire.late)
            "pair closed by its age with its beat 1 due";
          close_pair(false);
        else
          open.age := 1;
        end;
      end;
    end;
    moving := timeout_register;
  end;
  wrap_next := !wrap_next;
  for d: context_t do
    if d != c then
      pointer := d;
    end;
  endfor;
end;

-- Software writes 0 and later writes a non-zero value back, which the
-- next wrap loads. A 0 left in force keeps a lost read waiting for ever,
-- as in release 1.1, which the liveness check would otherwise report.
rule "READ_TIMEOUT written to 0"
  timeout_register & writes_left >= 2
==>
begin
  timeout_register := false;
  writes_left := writes_left - 1;
end;

rule "READ_TIMEOUT written back"
  !timeout_register & writes_left > 0
==>
begin
  timeout_register := true;
  writes_left := writes_left - 1;
end;

-- TIME-OUT RESULT
ruleset c: context_t do
  rule "staging takes the offer"
    context[c].phase = OFFERED
  ==>
  begin
    give_result(c);
  end;
endruleset;

-- PROPERTIES
liveness "every lookup ends and the fabric empties"
  !wire.valid & !open.valid
  & forall c: context_t do context[c].phase = IDLE
    & forall s: slot_t do !fabric[c][s].valid end end;

liveness "every time-out ends"
  forall c: context_t do context[c].phase != TIMED_OUT & context[c].phase != OFFERED end;

cover "a predecessor read times out"
  exists c: context_t do context[c].phase = OFFERED & context[c].kind = PREDECESSOR end;
cover "a step read times out"
  exists c: context_t do context[c].phase = OFFERED & context[c].kind = STEP end;
cover "a first read times out"
  exists c: context_t do context[c].phase = OFFERED & context[c].kind = FIRST end;

-- Step pipeline of margam-te, one rule firing per clock cycle: response
-- intake, staging queue, step, start path, request port and a fabric with
-- fewer read buffers than contexts.

-- SIZES AND SWITCHES
const
  NUM_CONTEXTS: 6;
  BUFFERS: 2;          -- fabric read buffers
  STAGING: 2;          -- staging queue entries
  -- false lets a start enter the request path with nodes in staging; with
  -- steps first at that entry the fabric still does not deadlock
  START_RULE: true;
  -- false lets the response port count only the queue, not the nodes in the
  -- beat 0 register and assembly, the counterexample that overflows staging
  COUNT_INTAKE: true;

type
  context_t: scalarset(NUM_CONTEXTS);
  buffer_t: 0..BUFFERS-1;
  queue_index_t: 0..STAGING-1;
  queue_count_t: 0..STAGING;
  start_phase_t: enum { KEY_WRITE, STATE_WRITE, REQUEST };

  -- a node with the state and key read for it; fresh is cleared by any
  -- write to that context's state or key after the read
  node_t: record
    valid: boolean;
    tag: context_t;
    has_read: boolean;
    fresh: boolean;
  end;

  read_t: record
    valid: boolean;
    tag: context_t;
  end;

  start_t: record
    valid: boolean;
    tag: context_t;
    phase: start_phase_t;
  end;

var
  busy: array [context_t] of boolean;   -- lookup in flight
  fabric: array [buffer_t] of read_t;
  owed: boolean;                        -- beat 1 of owed_buffer comes next
  owed_buffer: buffer_t;
  beat0: node_t;                        -- beat 0 register
  assembled: node_t;                    -- node after beat 1, before staging
  queue: array [queue_index_t] of context_t;
  queue_count: queue_count_t;
  dequeued: node_t;                     -- staging read in flight
  step: node_t;                         -- compare and decision
  request: read_t;                      -- window check and request register, shared
  start: start_t;
  result_full: boolean;                 -- result queue, one entry here
  response_ready: boolean;              -- mem_rsp_ready, from a register

-- HELPERS
procedure clear_node(var n: node_t);
begin
  undefine n;
  n.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure stale_node(var n: node_t; c: context_t);
begin
  if n.valid & n.tag = c then
    n.fresh := false;
  endif;
end;

-- a state or key write for context c
procedure write_context(c: context_t);
begin
  stale_node(beat0, c);
  stale_node(assembled, c);
  stale_node(dequeued, c);
  stale_node(step, c);
end;

function places(c: context_t): 0..12;
var n: 0..12;
begin
  n := 0;
  for b: buffer_t do
    if fabric[b].valid & fabric[b].tag = c & !(owed & owed_buffer = b) then
      n := n + 1;
    endif;
  endfor;
  for i: queue_index_t do
    if i < queue_count & queue[i] = c then n := n + 1; endif;
  endfor;
  if beat0.valid & beat0.tag = c then n := n + 1; endif;
  if assembled.valid & assembled.tag = c then n := n + 1; endif;
  if dequeued.valid & dequeued.tag = c then n := n + 1; endif;
  if step.valid & step.tag = c then n := n + 1; endif;
  if request.valid & request.tag = c then n := n + 1; endif;
  if start.valid & start.tag = c then n := n + 1; endif;
  return n;
end;

-- ONE CYCLE
procedure cycle(send: boolean; which: buffer_t; finish: boolean; take: boolean);
var
  free_buffer: boolean;
  buffer: buffer_t;
  state_write: boolean;      -- decision owns the state write port
  state_read: boolean;       -- state and key read port in use
  staging_write: boolean;    -- staging macros written this cycle
  c: context_t;
  offered: boolean;          -- the fabric drives beat 0 of a read taken earlier
begin
  offered := send & !owed & fabric[which].valid;
  state_write := false;
  state_read := false;
  staging_write := false;

  -- result port
  if take then
    result_full := false;
  endif;

  -- request port
  free_buffer := false;
  for b: buffer_t do
    if !fabric[b].valid then
      free_buffer := true;
      buffer := b;
    endif;
  endfor;
  if free_buffer & request.valid then
    fabric[buffer].valid := true;
    fabric[buffer].tag := request.tag;
    clear_read(request);
  endif;

  -- decision; the state is written before the next read can issue
  if step.valid then
    assert step.has_read "decision without a state read";
    assert step.fresh "decision on a stale state or key";
    c := step.tag;
    if finish then
      if !result_full then
        result_full := true;
        busy[c] := false;
        clear_node(step);
      endif;
    elsif !request.valid then
      state_write := true;
      write_context(c);
      request.valid := true;
      request.tag := c;
      clear_node(step);
    endif;
  endif;

  -- a start enters the request path only behind the steps
  if start.valid & start.phase = REQUEST & !request.valid
     & (!START_RULE | queue_count = 0) then
    request.valid := true;
    request.tag := start.tag;
    undefine start;
    start.valid := false;
  endif;

  -- staging read arrives at the step
  if dequeued.valid then
    assert !step.valid "step busy when a queued node arrives";
    step := dequeued;
    clear_node(dequeued);
  endif;

  -- straight through, or into staging
  if assembled.valid then
    if queue_count = 0 & !step.valid & assembled.has_read then
      step := assembled;
    else
      assert queue_count < STAGING "staging overflow";
      queue[queue_count] := assembled.tag;
      queue_count := queue_count + 1;
      staging_write := true;
    endif;
    clear_node(assembled);
  endif;

  -- leave staging: one port, so never in a cycle that writes it
  if queue_count > 0 & !staging_write & !step.valid & !dequeued.valid then
    dequeued.valid := true;
    dequeued.tag := queue[0];
    dequeued.has_read := true;
    dequeued.fresh := true;
    for i: queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    state_read := true;
  endif;

  -- state and key read on beat 0, when the port is free
  if beat0.valid & !beat0.has_read & !state_read then
    beat0.has_read := true;
    beat0.fresh := true;
    state_read := true;
  endif;

  -- response port; room is reserved for every node taken
  if owed then
    if send then
      assert beat0.valid & fabric[owed_buffer].valid
        & beat0.tag = fabric[owed_buffer].tag "beat 1 does not match beat 0";
      assembled := beat0;
      clear_node(beat0);
      clear_read(fabric[owed_buffer]);
      owed := false;
      undefine owed_buffer;
    endif;
  elsif offered & response_ready then
    assert !beat0.valid "beat 0 while beat 0 is held";
    beat0.valid := true;
    beat0.tag := fabric[which].tag;
    beat0.has_read := false;
    owed := true;
    owed_buffer := which;
  endif;

  response_ready :=
    (COUNT_INTAKE ? (beat0.valid ? 1 : 0) + (assembled.valid ? 1 : 0) : 0)
    + queue_count < STAGING;

  -- start path: key write, state write, request; steps go first
  if start.valid & start.phase = STATE_WRITE & !state_write then
    write_context(start.tag);
    start.phase := REQUEST;
  elsif start.valid & start.phase = KEY_WRITE & !state_read then
    write_context(start.tag);
    start.phase := STATE_WRITE;
  endif;
end;

-- a command is taken into the start register once it is free
procedure command(c: context_t);
begin
  if !start.valid & !busy[c] then
    busy[c] := true;
    start.valid := true;
    start.tag := c;
    start.phase := KEY_WRITE;
  endif;
end;

-- INITIAL STATE
startstate
begin
  for c: context_t do
    busy[c] := false;
  endfor;
  for b: buffer_t do
    clear_read(fabric[b]);
  endfor;
  owed := false;
  undefine owed_buffer;
  clear_node(beat0);
  clear_node(assembled);
  undefine queue;
  queue_count := 0;
  clear_node(dequeued);
  clear_node(step);
  clear_read(request);
  undefine start;
  start.valid := false;
  result_full := false;
  response_ready := true;
end;

-- CLOCK
ruleset send: boolean; which: buffer_t; finish: boolean; take: boolean do
  rule "cycle"
    true
  ==>
  begin
    cycle(send, which, finish, take);
  end;

  ruleset c: context_t do
    rule "cycle with a command"
      !busy[c]
    ==>
    begin
      cycle(send, which, finish, take);
      command(c);
    end;
  endruleset;
endruleset;

-- PROPERTIES
invariant "every lookup in flight is in exactly one place"
  forall c: context_t do
    places(c) = (busy[c] ? 1 : 0)
  end;

liveness "every lookup can end"
  forall c: context_t do !busy[c] end;

cover "staging full" queue_count = STAGING;
cover "a read waits for a buffer" request.valid & forall b: buffer_t do fabric[b].valid end;


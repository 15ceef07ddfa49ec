-- Step pipeline of margam-te with the release 1.2 read time-out, one rule
-- firing per clock cycle: response buffer and pairing, the awaited state of
-- each context and the interval boundary, staging, step tokens, the
-- time-out hand-over, request and result units, and a fabric that may lose
-- transfers.

-- SIZES AND SWITCHES
const
  NUM_CONTEXTS: 3;
  BUFFERS: 2;          -- fabric read buffers
  STAGING: 1;          -- staging queue entries
  TOKENS: 2;           -- step tokens
  CREDITS: 1;          -- result credits
  LOSSES: 2;           -- transfers the fabric may lose
  -- false keeps the port or the response buffer out of "answered", the
  -- counterexamples in which a beat 0 taken in time is dropped
  ANSWER_AT_PORT: true;
  ANSWER_IN_BUFFER: true;
  -- false keeps the pending clear out of "answered" and lets the boundary
  -- go ahead of the 1.1 clear, the counterexample with two results
  CLEAR_FIRST: true;
  -- false makes the 1.1 clear reset the awaited flag only, which turns an
  -- answered AWAIT_OLD into TIMED_OUT
  CLEAR_PHASE: true;
  -- false leaves an open pair to wait for the next transfer, as in 1.1
  PAIR_AGE: true;
  -- false keeps the find-first's stages running after a hand-over
  WITHDRAW: true;
  -- false lets staging take a time-out while a straight node waits for
  -- its beat 1
  WAIT_STRAIGHT: true;
  -- false drops the liveness proof, which takes most of the run time at
  -- four contexts. The deadlock check stays.
  PROVE_LIVENESS: true;

type
  context_t: 0..NUM_CONTEXTS-1;  -- not a scalarset: the find-first takes the lowest
  buffer_t: 0..BUFFERS-1;
  queue_index_t: 0..STAGING-1;
  queue_count_t: 0..STAGING;
  token_count_t: 0..TOKENS;
  credit_count_t: 0..CREDITS;
  fabric_phase_t: enum { BEAT0, BEAT1, LONE };   -- the transfer still owed

  fabric_read_t: record
    valid: boolean;
    tag: context_t;
    phase: fabric_phase_t;
    age: 0..1;         -- timing boundaries since the read, first transfer owed
  end;

  entry_t: record
    tag: context_t;
    beat: 0..1;
    shadow: boolean;   -- a read of its tag was taken while it waited
    in_time: boolean;  -- first transfer of a response, taken while awaited
  end;

  node_t: record
    valid: boolean;
    tag: context_t;
    pseudo: boolean;   -- time-out hand-over
  end;

  decided_t: record
    valid: boolean;
    tag: context_t;
    read: boolean;
  end;

  tag_register_t: record
    valid: boolean;
    tag: context_t;
  end;

var
  -- host and result unit
  busy: array [context_t] of boolean;       -- tag in flight
  resulted: array [context_t] of boolean;   -- the lookup has its result
  result_queue: array [credit_count_t] of context_t;
  result_count: credit_count_t;
  credits: credit_count_t;
  taken: tag_register_t;

  -- fabric
  fabric: array [buffer_t] of fabric_read_t;
  owed: boolean;                            -- beat 1 of owed_buffer comes next
  owed_buffer: buffer_t;
  losses_left: 0..LOSSES;

  -- response intake
  response_buffer: array [0..1] of entry_t;
  buffer_count: 0..2;
  response_ready: boolean;                  -- mem_rsp_ready
  second_beat: boolean;                     -- a pair is open
  lone: boolean;
  pair_tag: context_t;
  pair_dropped: boolean;
  pair_age: 0..2;
  arrived: tag_register_t;                  -- pending 1.1 clear
  node_ready: boolean;
  node_dropped: boolean;
  awaiting: array [context_t] of boolean;
  phase: array [context_t] of boolean;
  ending: array [context_t] of boolean;

  -- staging and step
  occupied: 0..STAGING;
  write_pending: boolean;
  bypass_pending: boolean;
  queue: array [queue_index_t] of context_t;
  queue_count: queue_count_t;
  read_done: node_t;
  staged: node_t;
  tokens: token_count_t;
  compared: node_t;
  decided: decided_t;

  -- find-first
  first_group: tag_register_t;
  offer: tag_register_t;

  -- request unit
  step_out: decided_t;
  skid: tag_register_t;
  start: tag_register_t;
  start_out: tag_register_t;

-- HELPERS
procedure clear_tag(var r: tag_register_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_node(var n: node_t);
begin
  undefine n;
  n.valid := false;
end;

procedure clear_decided(var d: decided_t);
begin
  undefine d;
  d.valid := false;
end;

procedure lowest_ending(var first: tag_register_t);
begin
  clear_tag(first);
  for c: context_t do
    if ending[c] & !first.valid then
      first.valid := true;
      first.tag := c;
    endif;
  endfor;
end;

-- the transfer that the fabric drives this cycle, if any
function offered(send: boolean; which: buffer_t; lose: boolean): boolean;
begin
  if !send | lose then
    return false;
  elsif owed then
    return true;
  else
    return fabric[which].valid & fabric[which].phase = BEAT0;
  endif;
end;

function offered_buffer(which: buffer_t): buffer_t;
begin
  return (owed ? owed_buffer : which);
end;

-- The fabric contract: the first transfer of a response (beat 0, or beat 1
-- after a lost beat 0) is taken by the second timing boundary after its
-- read, in that cycle at the latest, and beat 1 before the second timing
-- boundary after its pair began.
function contract_allows(send: boolean; which: buffer_t; lose: boolean): boolean;
var
  take: boolean;
begin
  take := offered(send, which, lose) & response_ready;
  for b: buffer_t do
    if fabric[b].valid & fabric[b].phase != BEAT1 & fabric[b].age = 1
       & !(take & offered_buffer(which) = b) then
      return false;
    endif;
  endfor;
  if second_beat & !lone & pair_age >= 1 & owed & fabric[owed_buffer].phase = BEAT1
     & fabric[owed_buffer].tag = pair_tag then
    return false;
  endif;
  return true;
end;

-- ONE CYCLE
procedure cycle(send: boolean; which: buffer_t; lose: boolean; boundary: boolean;
                finish: boolean; host_take: boolean);
var
  -- fabric and port
  transfer: boolean;
  transfer_buffer: buffer_t;
  transfer_tag: context_t;
  transfer_beat: 0..1;
  port_take: boolean;
  read_taken: boolean;
  read_buffer: buffer_t;
  read_tag: context_t;

  -- pairing
  head_valid: boolean;
  head: entry_t;
  head_ends_pair: boolean;
  first_exit: boolean;
  second_exit: boolean;
  pair_close: boolean;
  head_awaited: boolean;

  -- staging and step
  step_room: boolean;
  bypass_ok: boolean;
  node_accept: boolean;
  bypass: boolean;
  reserve: boolean;
  cancel: boolean;
  bypass_compare: boolean;
  token_return: boolean;
  write_now: boolean;
  read_now: boolean;
  handover: boolean;
  handover_tag: context_t;
  issue: 0..3;
  compare_now: boolean;
  compare_node: node_t;
  compared_move: boolean;

  -- request and result
  step_read_push: boolean;
  step_result_push: boolean;
  step_out_leave: boolean;
  start_read_push: boolean;
  decision_take: boolean;
  start_take: boolean;

  in_time: boolean;
  first: tag_register_t;
  answered: boolean;
  next_count: 0..2;
begin
  -- FABRIC AND PORT
  transfer := offered(send, which, lose);
  transfer_buffer := offered_buffer(which);
  port_take := transfer & response_ready;
  if transfer then
    transfer_tag := fabric[transfer_buffer].tag;
    transfer_beat := (owed ? 1 : 0);
  endif;

  read_taken := false;
  if skid.valid then
    for b: buffer_t do
      if !fabric[b].valid then
        read_taken := true;
        read_buffer := b;
      endif;
    endfor;
    read_tag := skid.tag;
  endif;

  -- PAIRING
  head_valid := buffer_count > 0;
  if head_valid then
    head := response_buffer[0];
  endif;
  head_ends_pair := head_valid & head.beat = 1 & !(second_beat & lone);

  step_room := tokens < TOKENS;
  bypass_ok := occupied = 0 & step_room;
  node_accept := bypass_ok | occupied < STAGING;

  first_exit := head_valid & !second_beat & node_accept;
  second_exit := head_valid & second_beat & head_ends_pair;
  pair_close := second_beat
                & (lone | head_valid & !head_ends_pair
                   | PAIR_AGE & boundary & pair_age = 1 & !head_valid);
  head_awaited := head_valid & awaiting[head.tag] & !head.shadow;

  if first_exit & head.in_time & !head_awaited then
    error "response taken in time was dropped";
  endif;

  -- STAGING
  bypass := first_exit & bypass_ok;
  reserve := first_exit & !bypass_ok;
  cancel := node_dropped & write_pending;
  bypass_compare := node_ready & bypass_pending;
  token_return := node_dropped & bypass_pending;
  write_now := node_ready & write_pending;
  read_now := occupied > (write_pending ? 1 : 0) & step_room & !write_now;
  handover := offer.valid & !bypass & !read_now & (!WAIT_STRAIGHT | !bypass_pending)
              & step_room;
  if handover then
    handover_tag := offer.tag;
  endif;
  issue := (bypass ? 1 : 0) + (read_now ? 1 : 0) + (handover ? 1 : 0);

  -- COMPARE
  assert !(bypass_compare & staged.valid) "two nodes at the compare";
  compare_now := bypass_compare | staged.valid;
  if staged.valid then
    compare_node := staged;
  elsif bypass_compare then
    compare_node.valid := true;
    compare_node.tag := pair_tag;
    compare_node.pseudo := false;
  endif;

  -- REQUEST AND RESULT
  step_read_push := step_out.valid & step_out.read & !skid.valid;
  step_result_push := step_out.valid & !step_out.read & credits > 0;
  step_out_leave := step_read_push | step_result_push;
  start_read_push := start_out.valid & !skid.valid & occupied = 0
                     & !(step_out.valid & step_out.read);
  decision_take := decided.valid & (!step_out.valid | step_out_leave);
  start_take := !decided.valid & start.valid & (!start_out.valid | start_read_push);
  compared_move := compared.valid & (!decided.valid | decision_take);
  assert !compare_now | !compared.valid | compared_move "no room at the compare";

  -- AWAITED STATE, BOUNDARY AND ENDING
  in_time := port_take & fabric[transfer_buffer].phase != BEAT1
             & awaiting[transfer_tag] & !(read_taken & read_tag = transfer_tag);
  lowest_ending(first);
  for c: context_t do
    answered := ANSWER_AT_PORT & port_take & transfer_tag = c
                | ANSWER_IN_BUFFER
                  & exists i: 0..1 do i < buffer_count & response_buffer[i].tag = c end
                | CLEAR_FIRST & arrived.valid & arrived.tag = c;
    if read_taken & read_tag = c then
      awaiting[c] := true;
      phase[c] := false;
    elsif CLEAR_FIRST & arrived.valid & arrived.tag = c then
      awaiting[c] := false;
      if CLEAR_PHASE then
        phase[c] := false;
      endif;
    elsif boundary & awaiting[c] & !phase[c] then
      phase[c] := true;
    elsif boundary & awaiting[c] & phase[c] & !answered then
      awaiting[c] := false;
    elsif boundary & !awaiting[c] & phase[c] then
      phase[c] := false;
      ending[c] := true;
    elsif arrived.valid & arrived.tag = c then
      awaiting[c] := false;
      phase[c] := false;
    endif;
  endfor;

  -- FIND-FIRST
  -- A hand-over clears both stages, so the offer is withdrawn for two
  -- cycles while the ending flags are read again.
  if handover then
    ending[handover_tag] := false;
  endif;
  if handover & WITHDRAW then
    clear_tag(first_group);
    clear_tag(offer);
  else
    offer := first_group;
    first_group := first;
  endif;

  -- RESULT UNIT
  if taken.valid then
    busy[taken.tag] := false;
    credits := credits + 1;
  endif;
  clear_tag(taken);
  if host_take & result_count > 0 then
    taken.valid := true;
    taken.tag := result_queue[0];
    result_count := result_count - 1;
    for i: credit_count_t do
      if i < result_count then
        result_queue[i] := result_queue[i + 1];
      endif;
    endfor;
    undefine result_queue[result_count];
  endif;
  if step_result_push then
    assert busy[step_out.tag] & !resulted[step_out.tag] "second result for one lookup";
    resulted[step_out.tag] := true;
    result_queue[result_count] := step_out.tag;
    result_count := result_count + 1;
    credits := credits - 1;
  endif;

  -- REQUEST UNIT
  if read_taken then
    clear_tag(skid);
  endif;
  if step_read_push then
    skid.valid := true;
    skid.tag := step_out.tag;
  elsif start_read_push then
    skid := start_out;
  endif;

  if decision_take then
    step_out := decided;
  elsif step_out_leave then
    clear_decided(step_out);
  endif;

  if start_take then
    start_out := start;
    clear_tag(start);
  elsif start_read_push then
    clear_tag(start_out);
  endif;

  -- DECISION AND COMPARE
  if compared_move then
    decided.valid := true;
    decided.tag := compared.tag;
    decided.read := !compared.pseudo & !finish;
  elsif decision_take then
    clear_decided(decided);
  endif;

  if compare_now then
    compared := compare_node;
  elsif compared_move then
    clear_node(compared);
  endif;

  -- STAGING
  staged := read_done;
  if read_now then
    read_done.valid := true;
    read_done.tag := queue[0];
    read_done.pseudo := false;
    queue_count := queue_count - 1;
    for i: queue_index_t do
      if i < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    undefine queue[queue_count];
  elsif handover then
    read_done.valid := true;
    read_done.tag := handover_tag;
    read_done.pseudo := true;
  else
    clear_node(read_done);
  endif;
  if write_now then
    queue[queue_count] := pair_tag;
    queue_count := queue_count + 1;
  endif;
  occupied := occupied + (reserve ? 1 : 0) - (read_now ? 1 : 0) - (cancel ? 1 : 0);

  if bypass then
    bypass_pending := true;
  elsif node_ready | node_dropped then
    bypass_pending := false;
  endif;
  if reserve then
    write_pending := true;
  elsif node_ready | node_dropped then
    write_pending := false;
  endif;

  tokens := tokens + issue - (step_out_leave ? 1 : 0) - (token_return ? 1 : 0);

  -- PAIRING REGISTERS
  node_ready := (second_exit | pair_close) & !pair_dropped;
  node_dropped := (second_exit | pair_close) & pair_dropped;

  if first_exit & head_awaited then
    arrived.valid := true;
    arrived.tag := head.tag;
  else
    clear_tag(arrived);
  endif;

  if first_exit then
    second_beat := true;
    lone := head.beat = 1;
    pair_tag := head.tag;
    pair_dropped := !head_awaited;
    pair_age := 0;
  elsif second_exit | pair_close then
    second_beat := false;
    undefine lone;
    undefine pair_age;
  elsif second_beat then
    if boundary & pair_age < 2 then
      pair_age := pair_age + 1;
    endif;
  else
    undefine pair_tag;
    undefine pair_dropped;
  endif;

  -- RESPONSE BUFFER
  for i: 0..1 do
    if i < buffer_count & read_taken & response_buffer[i].tag = read_tag then
      response_buffer[i].shadow := true;
    endif;
  endfor;
  next_count := buffer_count;
  if first_exit | second_exit then
    response_buffer[0] := response_buffer[1];
    undefine response_buffer[1];
    next_count := next_count - 1;
  endif;
  if port_take then
    response_buffer[next_count].tag := transfer_tag;
    response_buffer[next_count].beat := transfer_beat;
    response_buffer[next_count].shadow := read_taken & read_tag = transfer_tag;
    response_buffer[next_count].in_time := in_time;
    next_count := next_count + 1;
  endif;
  buffer_count := next_count;
  response_ready := next_count != 2;

  -- FABRIC
  if boundary then
    for b: buffer_t do
      if fabric[b].valid & fabric[b].phase != BEAT1 then
        fabric[b].age := 1;
      endif;
    endfor;
  endif;
  if lose then
    losses_left := losses_left - 1;
    if owed then
      undefine fabric[owed_buffer];
      fabric[owed_buffer].valid := false;
      owed := false;
      undefine owed_buffer;
    else
      fabric[which].phase := LONE;
      owed := true;
      owed_buffer := which;
    endif;
  elsif port_take then
    if transfer_beat = 0 then
      fabric[transfer_buffer].phase := BEAT1;
      fabric[transfer_buffer].age := 0;
      owed := true;
      owed_buffer := transfer_buffer;
    else
      undefine fabric[transfer_buffer];
      fabric[transfer_buffer].valid := false;
      owed := false;
      undefine owed_buffer;
    endif;
  endif;
  if read_taken then
    fabric[read_buffer].valid := true;
    fabric[read_buffer].tag := read_tag;
    fabric[read_buffer].phase := BEAT0;
    fabric[read_buffer].age := 0;
  endif;
end;

-- a command is taken into the start register once it is free
procedure command(c: context_t);
begin
  if !start.valid then
    busy[c] := true;
    resulted[c] := false;
    start.valid := true;
    start.tag := c;
  endif;
end;

-- INITIAL STATE
startstate
begin
  for c: context_t do
    busy[c] := false;
    resulted[c] := false;
    awaiting[c] := false;
    phase[c] := false;
    ending[c] := false;
  endfor;
  undefine result_queue;
  result_count := 0;
  credits := CREDITS;
  clear_tag(taken);

  for b: buffer_t do
    undefine fabric[b];
    fabric[b].valid := false;
  endfor;
  owed := false;
  undefine owed_buffer;
  losses_left := LOSSES;

  undefine response_buffer;
  buffer_count := 0;
  response_ready := true;
  second_beat := false;
  undefine lone;
  undefine pair_tag;
  undefine pair_dropped;
  undefine pair_age;
  clear_tag(arrived);
  node_ready := false;
  node_dropped := false;

  occupied := 0;
  write_pending := false;
  bypass_pending := false;
  undefine queue;
  queue_count := 0;
  clear_node(read_done);
  clear_node(staged);
  tokens := 0;
  clear_node(compared);
  clear_decided(decided);

  clear_tag(first_group);
  clear_tag(offer);

  clear_decided(step_out);
  clear_tag(skid);
  clear_tag(start);
  clear_tag(start_out);
end;

-- CLOCK
ruleset send: boolean; which: buffer_t; lose: boolean; boundary: boolean;
        finish: boolean; host_take: boolean do
  rule "cycle"
    (owed | !send & !lose ? which = 0 : true)
    & (!lose | !send & losses_left > 0 & (owed | fabric[which].valid & fabric[which].phase = BEAT0))
    & (!boundary | response_ready & contract_allows(send, which, lose))
    & (!finish | compared.valid & !compared.pseudo)
    & (!host_take | result_count > 0)
  ==>
  begin
    cycle(send, which, lose, boundary, finish, host_take);
  end;

  ruleset c: context_t do
    rule "cycle with a command"
      !busy[c] & !start.valid
      & (owed | !send & !lose ? which = 0 : true)
      & (!lose | !send & losses_left > 0 & (owed | fabric[which].valid & fabric[which].phase = BEAT0))
      & (!boundary | response_ready & contract_allows(send, which, lose))
      & (!finish | compared.valid & !compared.pseudo)
      & (!host_take | result_count > 0)
    ==>
    begin
      cycle(send, which, lose, boundary, finish, host_take);
      command(c);
    end;
  endruleset;
endruleset;

-- PROPERTIES
liveness "every lookup can end"
  !PROVE_LIVENESS | forall c: context_t do !busy[c] end;

cover "a time-out is handed over" read_done.valid & read_done.pseudo;
cover "a pair is closed by its age" second_beat & pair_age = 1 & !owed;
cover "a beat 0 waits in the buffer while its read is AWAIT_OLD"
  buffer_count > 0 & response_buffer[0].beat = 0 & response_buffer[0].in_time
  & awaiting[response_buffer[0].tag] & phase[response_buffer[0].tag];

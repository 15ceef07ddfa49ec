-- SIZES AND SWITCHES
const
  NUM_CONTEXTS: 3;
  ACTIVE_CONTEXTS: NUM_CONTEXTS;  -- contexts that the host sends commands for
  FABRIC_READS: 2;     -- reads the fabric holds at once
  STAGING: 1;          -- staging queue entries
  TOKENS: 2;           -- step tokens
  CREDITS: 1;          -- result credits
  LOSSES: 2;           -- transfers the fabric may lose
  CORRUPTIONS: 1;      -- beat 1 transfers the fabric may send with another tag
  -- a wrap may load READ_TIMEOUT 0, and a later wrap a non-zero value
  ZERO_WRITES: false;
  -- true keeps READ_TIMEOUT 0 once a wrap has loaded it
  ZERO_STAYS: false;
  -- The response port takes a transfer in every cycle in which it is ready
  -- and the host takes every result at once. The other 253 contexts send the
  -- transfers that the model's own contexts do not, and their reads leave
  -- through the request port.
  FULL_LOAD: false;
  -- cycles with mem_req_ready 1 that an urgent offer may wait
  HANDOVER_BOUND: 3;
  -- false keeps the port or the response buffer out of "answered", the
  -- counterexamples in which a beat 0 taken in time is dropped
  ANSWER_AT_PORT: true;
  ANSWER_IN_BUFFER: true;
  -- false lets a transfer of either beat number answer, which a corrupted
  -- beat 1 carrying the visited tag then does
  BEAT0_ONLY: true;
  -- false keeps the pending clear out of "answered" and lets the visit go
  -- ahead of the 1.1 clear, the counterexample with two results
  CLEAR_FIRST: true;
  -- false makes the 1.1 clear reset the awaited flag only
  CLEAR_PHASE: true;
  -- false leaves a context timed out when its visit loads the offer
  OFFER_CLEARS: true;
  -- false leaves an open pair to wait for the next transfer, as in 1.1
  PAIR_AGE: true;
  -- true holds the offer back while a straight node waits for its beat 1
  WAIT_STRAIGHT: false;
  -- false takes the offer past a waiting straight node and leaves that node
  -- on the straight route
  DIVERT_STRAIGHT: true;
  -- true holds the offer back in the cycle after a straight pair ends, while
  -- that node is at the compare
  WAIT_COMPARE: false;
  -- false takes an urgent offer like any other, only in a cycle in which no
  -- node starts or leaves the queue
  URGENT_FIRST: true;
  -- true holds mem_rsp_ready low while the offer is urgent
  HOLD_READY: false;
  -- true stops the sweep while the offer is full
  SWEEP_STOPS: false;
  -- false drops the liveness proof; the deadlock check stays
  PROVE_LIVENESS: true;

type
  context_t: 0..NUM_CONTEXTS-1;  -- not a scalarset: the sweep visits in order
  tag_t: 0..NUM_CONTEXTS;        -- NUM_CONTEXTS stands for the other contexts
  queue_index_t: 0..STAGING-1;
  queue_count_t: 0..STAGING;
  token_count_t: 0..TOKENS;
  credit_count_t: 0..CREDITS;
  visit_t: 0..2;                 -- none, a visit, a visit whose wrap loads 0
  fabric_phase_t: enum { BEAT0, BEAT1, LONE };   -- the transfer still owed
  -- beat number bit and CRC of a transfer as the response intake sees them
  transfer_kind_t: enum { TRUSTED_0, TRUSTED_1, UNTRUSTED_0 };
  fabric_action_t: enum { NOTHING, SEND_BEAT0, SEND_BEAT1, SEND_CORRUPT, SEND_FLIPPED,
                          LOSE_BEAT0, LOSE_BEAT1, SEND_OTHER };

  fabric_read_t: record
    valid: boolean;
    phase: fabric_phase_t;
    age: 0..1;         -- moving visits to its tag since the read, first transfer owed
  end;

  entry_t: record
    tag: tag_t;
    kind: transfer_kind_t;
    shadow: boolean;   -- a read of its tag was taken while it waited
    own: boolean;      -- first transfer of a response, taken while its read was awaited
  end;

  node_t: record
    valid: boolean;
    tag: tag_t;
    pseudo: boolean;   -- time-out hand-over
  end;

  decided_t: record
    valid: boolean;
    tag: tag_t;
    read: boolean;
  end;

  tag_register_t: record
    valid: boolean;
    tag: tag_t;
  end;

  offer_t: record
    valid: boolean;
    tag: context_t;
    urgent: boolean;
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
  fabric: array [context_t] of fabric_read_t;   -- by tag
  owed: boolean;                            -- a beat 1 comes next
  owed_other: boolean;                      -- of another context's response
  owed_read: context_t;
  request_ready: boolean;                   -- mem_req_ready at full load
  losses_left: 0..LOSSES;
  corruptions_left: 0..CORRUPTIONS;

  -- response intake
  response_buffer: array [0..1] of entry_t;
  buffer_count: 0..2;
  response_ready: boolean;                  -- mem_rsp_ready
  second_beat: boolean;                     -- a pair is open
  lone: boolean;
  pair_tag: tag_t;
  pair_dropped: boolean;
  pair_aged: boolean;
  arrived: tag_register_t;                  -- pending 1.1 clear
  node_ready: boolean;
  node_dropped: boolean;
  awaiting: array [context_t] of boolean;
  phase: array [context_t] of boolean;
  copy_awaiting: boolean;                   -- visited context's flags, read a cycle ahead
  copy_phase: boolean;
  visit_write: boolean;                     -- last cycle's visit steps its context

  -- sweep and offer
  pointer: context_t;
  moving: boolean;                          -- READ_TIMEOUT is not 0 for this sweep
  offer: offer_t;
  waited_cycles: 0..HANDOVER_BOUND;

  -- staging and step
  occupied: 0..STAGING;
  write_pending: boolean;
  bypass_pending: boolean;
  queue: array [queue_index_t] of tag_t;
  queue_count: queue_count_t;
  read_done: node_t;
  staged: node_t;
  tokens: token_count_t;
  state_read: tag_register_t;               -- state and key read issued last cycle
  state_held: tag_register_t;               -- state and key registers
  compared: node_t;
  decided: decided_t;

  -- request unit
  step_out: decided_t;
  skid_out: tag_register_t;
  skid_spare: tag_register_t;
  skid_ready: boolean;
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

-- the other contexts always await a read
function awaited(t: tag_t): boolean;
begin
  if t = NUM_CONTEXTS then
    return true;
  end;
  return awaiting[t];
end;

function beat0_marked(k: transfer_kind_t): boolean;
begin
  return k != TRUSTED_1 | !BEAT0_ONLY;
end;

function fabric_reads(): 0..NUM_CONTEXTS;
var
  count: 0..NUM_CONTEXTS;
begin
  count := 0;
  for c: context_t do
    if fabric[c].valid then
      count := count + 1;
    end;
  endfor;
  return count;
end;

function owed_tag(): tag_t;
begin
  if owed_other then
    return NUM_CONTEXTS;
  end;
  return owed_read;
end;

-- A transfer of the fabric and the cycle's other inputs. The fabric keeps
-- to its contract, stated in moving visits: the first transfer of a
-- response (beat 0, or beat 1 after a lost beat 0) is taken at the port by
-- the cycle of the second moving visit to its tag after its read, and beat
-- 1 before the second moving wrap after its pair began.
function cycle_allowed(action: fabric_action_t; which: context_t; corrupt_tag: context_t;
                       visit: visit_t; finish: boolean): boolean;
var
  sends: boolean;
begin
  sends := action = SEND_BEAT0 | action = SEND_BEAT1 | action = SEND_CORRUPT
           | action = SEND_FLIPPED | action = SEND_OTHER;
  if sends & !response_ready then
    return false;
  end;
  switch action
  case NOTHING:
    if FULL_LOAD & response_ready then
      return false;
    end;
  case SEND_BEAT0, LOSE_BEAT0:
    if owed | !fabric[which].valid | fabric[which].phase != BEAT0 then
      return false;
    end;
  case SEND_BEAT1:
    if !owed then
      return false;
    end;
  case SEND_CORRUPT, SEND_FLIPPED:
    if !owed | corruptions_left = 0 | owed_tag() = corrupt_tag then
      return false;
    end;
    if !owed_other & fabric[owed_read].phase != BEAT1 then
      return false;
    end;
  case LOSE_BEAT1:
    if !owed | owed_other then
      return false;
    end;
  case SEND_OTHER:
    if !FULL_LOAD | owed then
      return false;
    end;
  endswitch;
  if (action = LOSE_BEAT0 | action = LOSE_BEAT1) & losses_left = 0 then
    return false;
  end;

  if visit != 0 then
    if !response_ready | SWEEP_STOPS & offer.valid then
      return false;
    end;
    if visit = 2 & (!ZERO_WRITES | pointer != NUM_CONTEXTS - 1) then
      return false;
    end;
    if visit = 1 & ZERO_STAYS & !moving & pointer = NUM_CONTEXTS - 1 then
      return false;
    end;
    if moving then
      if fabric[pointer].valid & fabric[pointer].phase != BEAT1 & fabric[pointer].age = 1
         & !(action = SEND_BEAT0 & which = pointer
             | action = SEND_BEAT1 & !owed_other & owed_read = pointer) then
        return false;
      end;
      if pointer = NUM_CONTEXTS - 1 & second_beat & !lone & pair_aged & owed
         & buffer_count = 0 & (owed_other | fabric[owed_read].phase = BEAT1) then
        return false;
      end;
    end;
  end;

  if finish & !(compared.valid & !compared.pseudo & compared.tag != NUM_CONTEXTS) then
    return false;
  end;
  if FULL_LOAD & result_count > 0 & !taken.valid then
    return false;
  end;
  return true;
end;

-- ONE CYCLE
procedure cycle(action: fabric_action_t; which: context_t; corrupt_tag: context_t;
                visit: visit_t; finish: boolean);
var
  -- fabric and port
  transfer: boolean;
  transfer_tag: tag_t;
  transfer_kind: transfer_kind_t;
  transfer_own: boolean;
  port_take: boolean;
  read_taken: boolean;
  read_tag: tag_t;

  -- sweep
  visited: context_t;
  visit_moves: boolean;
  wrap_moves: boolean;
  answered: boolean;
  own_answer: boolean;
  flipped_answer: boolean;
  move: boolean;
  expire: boolean;
  load: boolean;
  next_pointer: context_t;
  next_copy_awaiting: boolean;
  next_copy_phase: boolean;
  written: context_t;
  issued: boolean;
  cleared: boolean;
  hit: boolean;
  was_awaiting: boolean;

  -- pairing
  head_valid: boolean;
  head: entry_t;
  head_ends_pair: boolean;
  head_awaited: boolean;
  first_exit: boolean;
  second_exit: boolean;
  pair_expired: boolean;
  pair_ending: boolean;
  pair_close: boolean;

  -- staging and step
  step_room: boolean;
  straight_waiting: boolean;
  divert: boolean;
  straight_clear: boolean;
  urgent_take: boolean;
  take: boolean;
  bypass_ok: boolean;
  node_accept: boolean;
  bypass: boolean;
  reserve: boolean;
  cancel: boolean;
  bypass_compare: boolean;
  token_return: boolean;
  write_now: boolean;
  read_now: boolean;
  issue: 0..3;
  issue_tag: tag_t;
  compare_now: boolean;
  compare_node: node_t;
  compared_move: boolean;

  -- request and result
  step_read_push: boolean;
  step_result_push: boolean;
  step_out_leave: boolean;
  start_read_push: boolean;
  push_tag: tag_t;
  out_free: boolean;
  decision_take: boolean;
  start_take: boolean;

  next_count: 0..2;
begin
  -- FABRIC AND PORT
  transfer := false;
  transfer_own := false;
  switch action
  case SEND_BEAT0:
    transfer := true;
    transfer_tag := which;
    transfer_kind := TRUSTED_0;
    transfer_own := true;
  case SEND_BEAT1:
    transfer := true;
    transfer_tag := owed_tag();
    transfer_kind := TRUSTED_1;
    transfer_own := !owed_other & fabric[owed_read].phase = LONE;
  case SEND_CORRUPT:
    transfer := true;
    transfer_tag := corrupt_tag;
    transfer_kind := TRUSTED_1;
  case SEND_FLIPPED:
    transfer := true;
    transfer_tag := corrupt_tag;
    transfer_kind := UNTRUSTED_0;
  case SEND_OTHER:
    transfer := true;
    transfer_tag := NUM_CONTEXTS;
    transfer_kind := TRUSTED_0;
  case LOSE_BEAT0, LOSE_BEAT1:
    -- at full load another context's beat 0 takes the lost transfer's place
    if FULL_LOAD & response_ready then
      transfer := true;
      transfer_tag := NUM_CONTEXTS;
      transfer_kind := TRUSTED_0;
    end;
  endswitch;
  port_take := transfer & response_ready;
  if transfer_own then
    transfer_own := awaiting[transfer_tag];
  end;

  read_taken := false;
  if skid_out.valid & (!FULL_LOAD | request_ready) then
    read_tag := skid_out.tag;
    read_taken := read_tag = NUM_CONTEXTS | fabric_reads() < FABRIC_READS;
  end;
  if transfer_own & read_taken & read_tag = transfer_tag then
    transfer_own := false;
  end;

  -- PAIRING
  visited := pointer;
  visit_moves := visit != 0 & moving;
  wrap_moves := visit_moves & pointer = NUM_CONTEXTS - 1;

  head_valid := buffer_count > 0;
  if head_valid then
    head := response_buffer[0];
    head_awaited := awaited(head.tag) & !head.shadow;
  else
    head_awaited := false;
  end;
  head_ends_pair := head_valid & head.kind != TRUSTED_0 & !(second_beat & lone);
  pair_expired := PAIR_AGE & wrap_moves & second_beat & pair_aged & !head_valid;
  pair_ending := second_beat & (head_valid | lone | pair_expired);
  pair_close := second_beat & (lone | head_valid & !head_ends_pair | pair_expired);
  second_exit := head_valid & second_beat & head_ends_pair;

  -- STAGING AND HAND-OVER
  -- An urgent offer goes ahead of the straight route and the queue read. A
  -- straight node that waits for its beat 1 gives its token and its state
  -- registers to the offer at once and takes a queue entry instead, because
  -- that beat may never come while READ_TIMEOUT 0 ages no pair.
  step_room := tokens < TOKENS;
  straight_waiting := bypass_pending & second_beat & !pair_ending;
  divert := DIVERT_STRAIGHT & !WAIT_STRAIGHT & offer.valid & straight_waiting;
  straight_clear := !(WAIT_STRAIGHT & straight_waiting
                      | WAIT_COMPARE & bypass_pending & !second_beat);
  urgent_take := URGENT_FIRST & offer.valid & offer.urgent & step_room & straight_clear;
  bypass_ok := occupied = 0 & step_room & !urgent_take;
  node_accept := bypass_ok | occupied < STAGING;
  first_exit := head_valid & !second_beat & node_accept;

  if first_exit & head.own & head.kind = TRUSTED_0 & !head_awaited then
    error "response taken in time was dropped";
  end;

  bypass := first_exit & bypass_ok;
  reserve := first_exit & !bypass_ok;
  cancel := node_dropped & write_pending;
  bypass_compare := node_ready & bypass_pending;
  token_return := node_dropped & bypass_pending | divert;
  write_now := node_ready & write_pending;
  read_now := occupied > (write_pending ? 1 : 0) & step_room & !write_now & !urgent_take;
  take := divert | urgent_take
          | offer.valid & step_room & straight_clear & !first_exit & !read_now;
  issue := (bypass ? 1 : 0) + (read_now ? 1 : 0) + (take ? 1 : 0);
  if bypass then
    issue_tag := head.tag;
  elsif read_now then
    issue_tag := queue[0];
  elsif take then
    issue_tag := offer.tag;
  end;

  assert !divert | occupied = 0 "queue not empty while a straight pair is open";

  -- COMPARE
  assert !(bypass_compare & staged.valid) "two nodes at the compare";
  compare_now := bypass_compare | staged.valid;
  if staged.valid then
    compare_node := staged;
  elsif bypass_compare then
    compare_node.valid := true;
    compare_node.tag := pair_tag;
    compare_node.pseudo := false;
  end;
  if compare_now then
    assert state_held.valid & state_held.tag = compare_node.tag
      "compare without its own state and key";
  end;

  -- REQUEST AND RESULT
  step_read_push := step_out.valid & step_out.read & skid_ready;
  step_result_push := step_out.valid & !step_out.read & credits > 0;
  step_out_leave := step_read_push | step_result_push;
  start_read_push := start_out.valid & skid_ready & occupied = 0
                     & !(step_out.valid & step_out.read);
  decision_take := decided.valid & (!step_out.valid | step_out_leave);
  start_take := !decided.valid & start.valid & (!start_out.valid | start_read_push);
  compared_move := compared.valid & (!decided.valid | decision_take);
  assert !compare_now | !compared.valid | compared_move "no room at the compare";

  -- AWAITED STATE AND VISIT
  -- The visit decides from a copy of the visited context's flags, read a
  -- cycle ahead, and its step along the states lands on the flags in the
  -- next cycle. Priority: read issue, then the 1.1 clear, then the visit.
  answered := ANSWER_AT_PORT & port_take & transfer_tag = visited & beat0_marked(transfer_kind)
              | ANSWER_IN_BUFFER
                & exists i: 0..1 do i < buffer_count & response_buffer[i].tag = visited
                  & beat0_marked(response_buffer[i].kind) end
              | CLEAR_FIRST & arrived.valid & arrived.tag = visited;
  own_answer := port_take & transfer_own & transfer_tag = visited
                | exists i: 0..1 do i < buffer_count & response_buffer[i].tag = visited
                  & response_buffer[i].own end
                | arrived.valid & arrived.tag = visited;
  flipped_answer := port_take & transfer_tag = visited & transfer_kind = UNTRUSTED_0
                    | exists i: 0..1 do i < buffer_count & response_buffer[i].tag = visited
                      & response_buffer[i].kind = UNTRUSTED_0 end;
  move := visit_moves & copy_awaiting & !copy_phase;
  expire := visit_moves & copy_awaiting & copy_phase & !answered;
  load := visit != 0 & !copy_awaiting & copy_phase & !offer.valid;
  if visit_moves & copy_awaiting & copy_phase & answered
     & awaiting[visited] & phase[visited] then
    assert own_answer | flipped_answer "read kept by a transfer that does not answer it";
  end;

  if visit != 0 then
    next_pointer := (pointer = NUM_CONTEXTS - 1 ? 0 : pointer + 1);
  else
    next_pointer := pointer;
  end;
  if read_taken & read_tag = next_pointer then
    next_copy_awaiting := true;
    next_copy_phase := false;
  else
    next_copy_awaiting := awaiting[next_pointer];
    next_copy_phase := phase[next_pointer];
  end;

  written := (pointer = 0 ? NUM_CONTEXTS - 1 : pointer - 1);
  for c: context_t do
    issued := read_taken & read_tag = c;
    cleared := arrived.valid & arrived.tag = c;
    hit := visit_write & written = c;
    was_awaiting := awaiting[c];
    if CLEAR_FIRST | !hit then
      awaiting[c] := issued | was_awaiting & !cleared & !(hit & phase[c]);
      phase[c] := !(CLEAR_PHASE & cleared) & (hit & was_awaiting | !hit & phase[c]);
    else
      awaiting[c] := issued | was_awaiting & !phase[c];
      phase[c] := was_awaiting;
    end;
  endfor;
  copy_awaiting := next_copy_awaiting;
  copy_phase := next_copy_phase;
  visit_write := move | expire | load & OFFER_CLEARS;

  -- SWEEP AND OFFER
  if visit != 0 then
    if pointer = NUM_CONTEXTS - 1 then
      pointer := 0;
      moving := visit = 1;
    else
      pointer := pointer + 1;
    end;
  end;

  if FULL_LOAD & offer.valid & offer.urgent & !take & request_ready then
    if waited_cycles = HANDOVER_BOUND then
      error "offer not handed over within its bound";
    end;
    waited_cycles := waited_cycles + 1;
  end;
  if take then
    undefine offer;
    offer.valid := false;
    waited_cycles := 0;
  end;
  if load then
    offer.valid := true;
    offer.tag := visited;
    offer.urgent := false;
  end;

  -- RESULT UNIT
  if taken.valid then
    busy[taken.tag] := false;
    credits := credits + 1;
  end;
  clear_tag(taken);
  if step_result_push then
    assert busy[step_out.tag] & !resulted[step_out.tag] "second result for one lookup";
    resulted[step_out.tag] := true;
    result_queue[result_count] := step_out.tag;
    result_count := result_count + 1;
    credits := credits - 1;
  end;

  -- REQUEST UNIT
  -- Two-entry skid: the spare entry fills only while the output entry is
  -- held, and the ready is registered.
  if step_read_push then
    push_tag := step_out.tag;
  elsif start_read_push then
    push_tag := start_out.tag;
  end;
  out_free := !skid_out.valid | read_taken;
  if out_free then
    if skid_spare.valid then
      skid_out := skid_spare;
      clear_tag(skid_spare);
    elsif step_read_push | start_read_push then
      skid_out.valid := true;
      skid_out.tag := push_tag;
    else
      clear_tag(skid_out);
    end;
  elsif step_read_push | start_read_push then
    skid_spare.valid := true;
    skid_spare.tag := push_tag;
  end;
  skid_ready := !skid_spare.valid;

  if decision_take then
    step_out := decided;
  elsif step_out_leave then
    clear_decided(step_out);
  end;

  if start_take then
    start_out := start;
    clear_tag(start);
  elsif start_read_push then
    clear_tag(start_out);
  end;

  -- DECISION AND COMPARE
  if compared_move then
    decided.valid := true;
    decided.tag := compared.tag;
    decided.read := !compared.pseudo & !finish;
  elsif decision_take then
    clear_decided(decided);
  end;

  if compare_now then
    compared := compare_node;
  elsif compared_move then
    clear_node(compared);
  end;

  -- STATE AND KEY REGISTERS
  if state_read.valid then
    state_held := state_read;
  elsif compare_now | token_return then
    clear_tag(state_held);
  end;
  if issue > 0 then
    state_read.valid := true;
    state_read.tag := issue_tag;
  else
    clear_tag(state_read);
  end;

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
      end;
    endfor;
    undefine queue[queue_count];
  elsif take then
    read_done.valid := true;
    read_done.tag := issue_tag;
    read_done.pseudo := true;
  else
    clear_node(read_done);
  end;
  if write_now then
    queue[queue_count] := pair_tag;
    queue_count := queue_count + 1;
  end;
  occupied := occupied + (reserve | divert ? 1 : 0) - (read_now ? 1 : 0) - (cancel ? 1 : 0);

  if bypass then
    bypass_pending := true;
  elsif node_ready | node_dropped | divert then
    bypass_pending := false;
  end;
  if reserve | divert then
    write_pending := true;
  elsif node_ready | node_dropped then
    write_pending := false;
  end;

  tokens := tokens + issue - (step_out_leave ? 1 : 0) - (token_return ? 1 : 0);

  -- PAIRING REGISTERS
  node_ready := (second_exit | pair_close) & !pair_dropped;
  node_dropped := (second_exit | pair_close) & pair_dropped;

  if first_exit & head_awaited & head.tag != NUM_CONTEXTS then
    arrived.valid := true;
    arrived.tag := head.tag;
  else
    clear_tag(arrived);
  end;

  if first_exit then
    second_beat := true;
    lone := head.kind = TRUSTED_1;
    pair_tag := head.tag;
    pair_dropped := !head_awaited;
    pair_aged := false;
  elsif second_exit | pair_close then
    second_beat := false;
    undefine lone;
    undefine pair_aged;
  elsif second_beat then
    if wrap_moves then
      pair_aged := true;
    end;
  else
    undefine pair_tag;
    undefine pair_dropped;
  end;

  -- RESPONSE BUFFER
  -- A time-out marks the entries of its tag, since its awaited flag
  -- clears only in the next cycle.
  for i: 0..1 do
    if i < buffer_count & (read_taken & response_buffer[i].tag = read_tag
                           | expire & response_buffer[i].tag = visited) then
      response_buffer[i].shadow := true;
    end;
  endfor;
  next_count := buffer_count;
  if first_exit | second_exit then
    response_buffer[0] := response_buffer[1];
    undefine response_buffer[1];
    next_count := next_count - 1;
  end;
  if port_take then
    response_buffer[next_count].tag := transfer_tag;
    response_buffer[next_count].kind := transfer_kind;
    response_buffer[next_count].shadow := read_taken & read_tag = transfer_tag
                                          | expire & transfer_tag = visited;
    response_buffer[next_count].own := transfer_own;
    next_count := next_count + 1;
  end;
  buffer_count := next_count;
  response_ready := next_count != 2 & !(HOLD_READY & offer.valid & offer.urgent);

  -- FABRIC
  if visit_moves then
    if fabric[visited].valid & fabric[visited].phase != BEAT1 then
      fabric[visited].age := 1;
    end;
  end;
  request_ready := false;
  switch action
  case SEND_BEAT0:
    fabric[which].phase := BEAT1;
    undefine fabric[which].age;
    owed := true;
    owed_other := false;
    owed_read := which;
  case SEND_BEAT1, SEND_CORRUPT, SEND_FLIPPED:
    if !owed_other then
      undefine fabric[owed_read];
      fabric[owed_read].valid := false;
    end;
    owed := false;
    undefine owed_other;
    undefine owed_read;
    if action != SEND_BEAT1 then
      corruptions_left := corruptions_left - 1;
    end;
  case SEND_OTHER:
    owed := true;
    owed_other := true;
    undefine owed_read;
  case LOSE_BEAT0:
    losses_left := losses_left - 1;
    if FULL_LOAD then
      -- the whole read is lost
      undefine fabric[which];
      fabric[which].valid := false;
    else
      fabric[which].phase := LONE;
      owed := true;
      owed_other := false;
      owed_read := which;
    end;
  case LOSE_BEAT1:
    losses_left := losses_left - 1;
    undefine fabric[owed_read];
    fabric[owed_read].valid := false;
    owed := false;
    undefine owed_other;
    undefine owed_read;
  endswitch;
  if FULL_LOAD & port_take & (action = LOSE_BEAT0 | action = LOSE_BEAT1) then
    owed := true;
    owed_other := true;
    undefine owed_read;
  end;
  if read_taken & read_tag != NUM_CONTEXTS then
    fabric[read_tag].valid := true;
    fabric[read_tag].phase := BEAT0;
    fabric[read_tag].age := 0;
  end;
end;

-- INITIAL STATE
startstate
begin
  for c: context_t do
    busy[c] := false;
    resulted[c] := false;
    awaiting[c] := false;
    phase[c] := false;
  endfor;
  undefine result_queue;
  result_count := 0;
  credits := CREDITS;
  clear_tag(taken);

  for b: context_t do
    undefine fabric[b];
    fabric[b].valid := false;
  endfor;
  owed := false;
  undefine owed_other;
  undefine owed_read;
  request_ready := false;
  losses_left := LOSSES;
  corruptions_left := CORRUPTIONS;

  undefine response_buffer;
  buffer_count := 0;
  response_ready := true;
  second_beat := false;
  undefine lone;
  undefine pair_tag;
  undefine pair_dropped;
  undefine pair_aged;
  clear_tag(arrived);
  node_ready := false;
  node_dropped := false;

  copy_awaiting := false;
  copy_phase := false;
  visit_write := false;
  pointer := 0;
  moving := true;
  undefine offer;
  offer.valid := false;
  waited_cycles := 0;

  occupied := 0;
  write_pending := false;
  bypass_pending := false;
  undefine queue;
  queue_count := 0;
  clear_node(read_done);
  clear_node(staged);
  tokens := 0;
  clear_tag(state_read);
  clear_tag(state_held);
  clear_node(compared);
  clear_decided(decided);

  clear_decided(step_out);
  clear_tag(skid_out);
  clear_tag(skid_spare);
  skid_ready := true;
  clear_tag(start);
  clear_tag(start_out);
end;

-- CLOCK
ruleset visit: visit_t; finish: boolean do
  rule "cycle, no transfer"
    cycle_allowed(NOTHING, 0, 0, visit, finish)
  ==>
  begin
    cycle(NOTHING, 0, 0, visit, finish);
  end;

  ruleset b: context_t do
    rule "cycle, beat 0"
      cycle_allowed(SEND_BEAT0, b, 0, visit, finish)
    ==>
    begin
      cycle(SEND_BEAT0, b, 0, visit, finish);
    end;

    rule "cycle, beat 0 lost"
      cycle_allowed(LOSE_BEAT0, b, 0, visit, finish)
    ==>
    begin
      cycle(LOSE_BEAT0, b, 0, visit, finish);
    end;
  endruleset;

  rule "cycle, beat 1"
    cycle_allowed(SEND_BEAT1, 0, 0, visit, finish)
  ==>
  begin
    cycle(SEND_BEAT1, 0, 0, visit, finish);
  end;

  rule "cycle, beat 1 lost"
    cycle_allowed(LOSE_BEAT1, 0, 0, visit, finish)
  ==>
  begin
    cycle(LOSE_BEAT1, 0, 0, visit, finish);
  end;

  rule "cycle, another context's beat 0"
    cycle_allowed(SEND_OTHER, 0, 0, visit, finish)
  ==>
  begin
    cycle(SEND_OTHER, 0, 0, visit, finish);
  end;

  ruleset t: context_t do
    rule "cycle, beat 1 with another tag"
      cycle_allowed(SEND_CORRUPT, 0, t, visit, finish)
    ==>
    begin
      cycle(SEND_CORRUPT, 0, t, visit, finish);
    end;

    rule "cycle, beat 1 with another tag and beat number 0"
      cycle_allowed(SEND_FLIPPED, 0, t, visit, finish)
    ==>
    begin
      cycle(SEND_FLIPPED, 0, t, visit, finish);
    end;
  endruleset;
endruleset;

-- HOST AND OFFER WAIT
-- These take effect at the end of a cycle. A command is taken into the
-- start register once it is free.
ruleset c: context_t do
  rule "command"
    c < ACTIVE_CONTEXTS & !busy[c] & !start.valid
  ==>
  begin
    busy[c] := true;
    resulted[c] := false;
    start.valid := true;
    start.tag := c;
  end;
endruleset;

rule "host takes a result"
  result_count > 0 & !taken.valid
==>
begin
  taken.valid := true;
  taken.tag := result_queue[0];
  result_count := result_count - 1;
  for i: credit_count_t do
    if i < result_count then
      result_queue[i] := result_queue[i + 1];
    end;
  endfor;
  undefine result_queue[result_count];
end;

-- At full load mem_req_ready is 1 in any cycle that the fabric chooses,
-- which includes a fabric that takes a read only after it has returned a
-- response.
rule "the request port is ready"
  FULL_LOAD & !request_ready
==>
begin
  request_ready := true;
end;

-- Any wait from 0 cycles up, which covers the design's.
rule "the offer becomes urgent"
  offer.valid & !offer.urgent
==>
begin
  offer.urgent := true;
end;

-- PROPERTIES
-- With READ_TIMEOUT 0 kept, a lost response holds its lookup for ever.
liveness "every lookup can end"
  !PROVE_LIVENESS | ZERO_STAYS | forall c: context_t do !busy[c] end;
liveness "every time-out is handed over" !PROVE_LIVENESS | !offer.valid;

-- The full-load run has one lost read and no pair left open, so it
-- cannot reach the covers of a pair closed by its age, a full offer or a
-- straight node that waits.
cover "a time-out is handed over" read_done.valid & read_done.pseudo;
cover "a time-out meets a straight node that waits for its beat 1"
  FULL_LOAD | offer.valid & bypass_pending & second_beat & !lone & buffer_count = 0 & !pair_aged;
cover "a pair is closed by its age" FULL_LOAD | second_beat & pair_aged & !owed;
cover "a visit finds the offer full"
  FULL_LOAD | offer.valid & exists c: context_t do !awaiting[c] & phase[c] end;
cover "a beat 0 waits in the buffer while its read has seen one visit"
  buffer_count > 0 & response_buffer[0].kind = TRUSTED_0 & response_buffer[0].own
  & exists c: context_t do response_buffer[0].tag = c & phase[c] end;
cover "an urgent offer waits through a cycle with mem_req_ready 1"
  !FULL_LOAD | offer.valid & offer.urgent & waited_cycles > 0;

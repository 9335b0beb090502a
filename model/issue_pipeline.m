-- SIZES

const
  PORTS: 2;
  CHANNELS: 2;
  TOKENS: 2;
  BUFFER_ENTRIES: 3;
  STARVATION_LIMIT: 2;              -- 8 in the RTL
  TURNAROUND_BOUND: 5;
  PLAIN_WAIT_BOUND: 5;              -- PORTS * STARVATION_LIMIT + PORTS - 1
  OPERATION_CHOICES: 18;            -- channel x wait x release
  WATCHED_CHOICES: 2;               -- channel, no wait or release
  ARRIVALS_PER_PORT: 20;            -- OPERATION_CHOICES + WATCHED_CHOICES
  NO_PORT: PORTS;

type
  port_t: 0..PORTS-1;
  port_or_none_t: 0..PORTS;
  channel_t: 0..CHANNELS-1;
  token_t: 0..TOKENS-1;
  slot_t: 0..BUFFER_ENTRIES-1;
  count_t: 0..BUFFER_ENTRIES;

  operation_t: record
    channel: channel_t;
    wait_en: boolean;
    wait_token: token_t;
    rel_en: boolean;
    rel_token: token_t;
  end;

  release_t: record
    valid: boolean;
    token: token_t;
  end;

  watch_phase_t: enum { WATCH_IDLE, WATCH_AT_HEAD, WATCH_IN_SEND, WATCH_IN_BUFFER, WATCH_PLAIN };

-- STATE

var
  -- scoreboard
  present: array[token_t] of boolean;
  token_message: release_t;                               -- tok handshake register

  -- ingress heads
  head_valid: array[port_t] of boolean;
  head: array[port_t] of operation_t;
  woken: array[port_t] of boolean;

  -- channel arbiters
  woken_pointer: array[channel_t] of port_t;
  plain_pointer: array[channel_t] of port_t;
  starvation_count: array[channel_t] of 0..STARVATION_LIMIT;

  -- channel request buffers
  send_valid: array[channel_t] of boolean;                -- granted at E2, loaded at E3
  send_release: array[channel_t] of release_t;
  buffer: array[channel_t] of array[slot_t] of release_t;
  buffer_count: array[channel_t] of count_t;
  credits: array[channel_t] of count_t;
  release: array[channel_t] of release_t;                 -- registered at acceptance

  -- watch on one woken waiter or one non-woken head
  watch_phase: watch_phase_t;
  watch_port: port_t;
  watch_token: token_t;
  watch_channel: channel_t;
  watch_position: slot_t;
  watch_count: 0..PLAIN_WAIT_BOUND+TURNAROUND_BOUND;      -- edges, or losses of a plain head

  -- the array may fill an empty head right after an edge
  arriving: boolean;

  -- the array stops, channels stay ready and absent tokens are sent, to see the unit drain
  draining: boolean;

  -- select of the next edge and guard terms, all functions of the state above
  selectable: array[port_t] of boolean;
  selection: array[channel_t] of port_or_none_t;
  release_free: array[token_t] of boolean;
  message_useful: array[token_t] of boolean;

-- DECODE

function wait_code(choice: 1..OPERATION_CHOICES): 0..TOKENS;
begin
  return ((choice - 1) / CHANNELS) % (TOKENS + 1);
end;

function release_code(choice: 1..OPERATION_CHOICES): 0..TOKENS;
begin
  return (choice - 1) / (CHANNELS * (TOKENS + 1));
end;

function decode(choice: 1..OPERATION_CHOICES): operation_t;
var
  operation: operation_t;
begin
  operation.channel := (choice - 1) % CHANNELS;

  operation.wait_en := wait_code(choice) != 0;
  if operation.wait_en then
    operation.wait_token := wait_code(choice) - 1;
  else
    undefine operation.wait_token;
  endif;

  operation.rel_en := release_code(choice) != 0;
  if operation.rel_en then
    operation.rel_token := release_code(choice) - 1;
  else
    undefine operation.rel_token;
  endif;
  return operation;
end;

-- Only channel 0 is ever stalled. It has both ports as competitors, and channel 1 carries the
-- rest of port 0's traffic and its releases.
function ready_of(channel0_ready: boolean; c: channel_t): boolean;
begin
  return c != 0 | channel0_ready;
end;

-- SELECT

function token_ready(p: port_t): boolean;
begin
  return !head[p].wait_en | present[head[p].wait_token];
end;

-- Only the lowest port may take a present token that several heads wait on.
function lower_port_takes_token(p: port_t): boolean;
begin
  if !head[p].wait_en then
    return false;
  endif;
  for q: port_t do
    if q < p & head_valid[q] then
      if head[q].wait_en & head[q].wait_token = head[p].wait_token
         & present[head[p].wait_token] then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function eligible(p: port_t): boolean;
begin
  if !head_valid[p] then
    return false;
  endif;
  return token_ready(p) & credits[head[p].channel] > 0 & !lower_port_takes_token(p);
end;

function candidate(p: port_t; c: channel_t; woken_class: boolean): boolean;
begin
  return selectable[p] & head[p].channel = c & woken[p] = woken_class;
end;

function round_robin(c: channel_t; woken_class: boolean; pointer: port_t): port_or_none_t;
var
  q: port_t;
begin
  for k: port_t do
    q := (pointer + k) % PORTS;
    if candidate(q, c, woken_class) then
      return q;
    endif;
  end;
  return NO_PORT;
end;

-- The forced plain grant waits for an eligible plain head, and woken heads go on meanwhile.
function winner(c: channel_t): port_or_none_t;
var
  woken_winner: port_or_none_t;
  plain_winner: port_or_none_t;
begin
  woken_winner := round_robin(c, true, woken_pointer[c]);
  plain_winner := round_robin(c, false, plain_pointer[c]);
  if starvation_count[c] = STARVATION_LIMIT & plain_winner != NO_PORT then
    return plain_winner;
  endif;
  if woken_winner != NO_PORT then
    return woken_winner;
  endif;
  return plain_winner;
end;

-- SELECT PLAN

procedure plan_tokens();
begin
  for t: token_t do
    release_free[t] := true;
    message_useful[t] := false;
  end;
  for p: port_t do
    if head_valid[p] then
      if head[p].wait_en then
        message_useful[head[p].wait_token] := !present[head[p].wait_token];
      endif;
    endif;
  end;
  for c: channel_t do
    if send_valid[c] then
      if send_release[c].valid then
        release_free[send_release[c].token] := false;
      endif;
    endif;
    for s: slot_t do
      if s < buffer_count[c] then
        if buffer[c][s].valid then
          release_free[buffer[c][s].token] := false;
        endif;
      endif;
    end;
    if release[c].valid then
      release_free[release[c].token] := false;
    endif;
  end;
  for t: token_t do
    message_useful[t] := message_useful[t] & release_free[t];
  end;
  for p: port_t do
    if head_valid[p] then
      if head[p].rel_en then
        release_free[head[p].rel_token] := false;
      endif;
    endif;
  end;
  if token_message.valid then
    message_useful[token_message.token] := false;
  endif;
end;

procedure plan_select();
begin
  for p: port_t do
    selectable[p] := eligible(p);
  end;
  for c: channel_t do
    selection[c] := winner(c);
  end;
  plan_tokens();
end;

-- PROPERTIES

function quiescent(): boolean;
begin
  for p: port_t do
    if head_valid[p] then
      return false;
    endif;
  end;
  for c: channel_t do
    if send_valid[c] | buffer_count[c] > 0 | release[c].valid then
      return false;
    endif;
  end;
  return !token_message.valid;
end;

function rescue_message(): 0..TOKENS;
begin
  for t: token_t do
    if message_useful[t] then
      return t + 1;
    endif;
  end;
  return 0;
end;

-- CLOCK EDGE

ruleset message: 0..TOKENS; channel0_ready: boolean do
rule "clock edge"
  !arriving & (message = 0 | message_useful[message - 1])
  & (!draining | channel0_ready & message = rescue_message())
==>
var
  winners: array[channel_t] of port_or_none_t;
  plain_lost: array[channel_t] of boolean;
  grant: array[port_t] of boolean;
  was_eligible: array[port_t] of boolean;
  accepted: array[channel_t] of boolean;
  sets: array[token_t] of 0..CHANNELS+1;
  consumes: array[token_t] of 0..PORTS;
  next_present: array[token_t] of boolean;
  dropped: 0..CHANNELS+1;
  watch_done: boolean;
  c: channel_t;
begin
  -- select from registered state
  for p: port_t do
    was_eligible[p] := selectable[p];
    grant[p] := false;
  end;
  for k: channel_t do
    winners[k] := selection[k];
    plain_lost[k] := false;
    if winners[k] != NO_PORT then
      grant[winners[k]] := true;
    endif;
  end;
  for p: port_t do
    if was_eligible[p] & !woken[p] & !grant[p] then
      plain_lost[head[p].channel] := true;
    endif;
  end;

  -- watch, select side
  if watch_phase = WATCH_AT_HEAD & !grant[watch_port] then
    for q: port_t do
      if q != watch_port & was_eligible[q] & woken[q] then
        if head[q].channel = watch_channel then
          watch_phase := WATCH_IDLE;
        endif;
      endif;
      if q < watch_port & head_valid[q] then
        if head[q].wait_en & head[q].wait_token = watch_token then
          watch_phase := WATCH_IDLE;
        endif;
      endif;
    end;
  endif;
  if watch_phase = WATCH_PLAIN then
    if grant[watch_port] | woken[watch_port] then
      watch_phase := WATCH_IDLE;
    elsif was_eligible[watch_port] then
      assert watch_count < PLAIN_WAIT_BOUND "non-woken head starved";
      watch_count := watch_count + 1;
    endif;
  endif;

  -- scoreboard
  for t: token_t do
    sets[t] := 0;
    consumes[t] := 0;
  end;
  for k: channel_t do
    if release[k].valid then
      sets[release[k].token] := sets[release[k].token] + 1;
    endif;
  end;
  if token_message.valid then
    sets[token_message.token] := sets[token_message.token] + 1;
  endif;
  for p: port_t do
    if grant[p] & head[p].wait_en then
      consumes[head[p].wait_token] := consumes[head[p].wait_token] + 1;
    endif;
  end;
  for t: token_t do
    assert consumes[t] <= 1 "token consumed twice in one cycle";
    if consumes[t] = 1 then
      assert present[t] "token consumed while absent";
      next_present[t] := sets[t] > 0;
    else
      next_present[t] := present[t] | sets[t] > 0;
    endif;

    -- Every set is held until one consume or counted as an error, never lost.
    dropped := 0;
    if sets[t] > 1 then
      dropped := sets[t] - 1;
    endif;
    if sets[t] > 0 & present[t] & consumes[t] = 0 then
      dropped := sets[t];
    endif;
    assert (present[t] ? 1 : 0) + sets[t] - consumes[t] - dropped = (next_present[t] ? 1 : 0)
      "token set lost";
  end;

  -- arbiter state
  for k: channel_t do
    if winners[k] != NO_PORT then
      if woken[winners[k]] then
        woken_pointer[k] := (winners[k] + 1) % PORTS;
        if plain_lost[k] then
          starvation_count[k] := starvation_count[k] + 1;
        endif;
      else
        plain_pointer[k] := (winners[k] + 1) % PORTS;
        starvation_count[k] := 0;
      endif;
    endif;
  end;

  -- acceptance and release register
  for k: channel_t do
    accepted[k] := buffer_count[k] > 0 & ready_of(channel0_ready, k);
    if accepted[k] then
      release[k] := buffer[k][0];
      for s: slot_t do
        if s + 1 < buffer_count[k] then
          buffer[k][s] := buffer[k][s + 1];
        endif;
      end;
      undefine buffer[k][buffer_count[k] - 1];
      buffer_count[k] := buffer_count[k] - 1;
      credits[k] := credits[k] + 1;
      if watch_phase = WATCH_IN_BUFFER & watch_channel = k then
        watch_position := watch_position - 1;
      endif;
    else
      release[k].valid := false;
      undefine release[k].token;
    endif;
  end;

  -- send stage loads the buffer
  for k: channel_t do
    if send_valid[k] then
      assert buffer_count[k] < BUFFER_ENTRIES "channel buffer overflow";
      buffer[k][buffer_count[k]] := send_release[k];
      if watch_phase = WATCH_IN_SEND & watch_channel = k then
        watch_phase := WATCH_IN_BUFFER;
        watch_position := buffer_count[k];
      endif;
      buffer_count[k] := buffer_count[k] + 1;
      send_valid[k] := false;
      undefine send_release[k];
    endif;
  end;
  watch_done := watch_phase = WATCH_IN_BUFFER;
  if watch_done then
    watch_done := watch_position = 0;
  endif;

  -- grants, consumes and pops
  for p: port_t do
    if grant[p] then
      c := head[p].channel;
      assert credits[c] > 0 "grant without credit";
      credits[c] := credits[c] - 1;
      send_valid[c] := true;
      send_release[c].valid := head[p].rel_en;
      if head[p].rel_en then
        send_release[c].token := head[p].rel_token;
      else
        undefine send_release[c].token;
      endif;
      if watch_phase = WATCH_AT_HEAD & watch_port = p then
        watch_phase := WATCH_IN_SEND;
      endif;
      head_valid[p] := false;
      undefine head[p];
      woken[p] := false;
    elsif head_valid[p] then
      if head[p].wait_en & !present[head[p].wait_token] then
        woken[p] := true;
      endif;
    endif;
  end;
  for t: token_t do
    present[t] := next_present[t];
  end;

  -- array side
  token_message.valid := message != 0;
  if message != 0 then
    token_message.token := message - 1;
  else
    undefine token_message.token;
  endif;

  -- turnaround watch, edge count
  if watch_phase = WATCH_AT_HEAD | watch_phase = WATCH_IN_SEND | watch_phase = WATCH_IN_BUFFER then
    if watch_done | !ready_of(channel0_ready, watch_channel) then
      watch_phase := WATCH_IDLE;
    else
      assert watch_count + 1 < TURNAROUND_BOUND "turnaround bound exceeded";
      watch_count := watch_count + 1;
    endif;
  endif;
  if watch_phase = WATCH_IDLE then
    undefine watch_port;
    undefine watch_token;
    undefine watch_channel;
    undefine watch_position;
    undefine watch_count;
  elsif watch_phase != WATCH_IN_BUFFER then
    undefine watch_position;
  endif;

  arriving := !draining & exists p: port_t do !head_valid[p] end;
  if arriving then
    undefine selectable;
    undefine selection;
    plan_tokens();
  else
    plan_select();
  endif;
end;
end;

-- ARRAY SIDE

-- At most one new head per edge, and port 1 sends to channel 0 only, so channel 0 has two
-- competitors and channel 1 carries the other traffic. The release of a token is held by one
-- operation at a time. A token message only sets an absent token that a head waits on and that
-- no granted operation releases. Double sets still come from a release that finds its token
-- present.
function arrival_port(arrival: 1..PORTS*ARRIVALS_PER_PORT): port_t;
begin
  return (arrival - 1) / ARRIVALS_PER_PORT;
end;

function arrival_watched(arrival: 1..PORTS*ARRIVALS_PER_PORT): boolean;
begin
  return (arrival - 1) % ARRIVALS_PER_PORT >= OPERATION_CHOICES;
end;

function arrival_choice(arrival: 1..PORTS*ARRIVALS_PER_PORT): 1..OPERATION_CHOICES;
var
  kind: 0..ARRIVALS_PER_PORT-1;
begin
  kind := (arrival - 1) % ARRIVALS_PER_PORT;
  if kind < OPERATION_CHOICES then
    return kind + 1;
  endif;
  return kind - OPERATION_CHOICES + 1;
end;

ruleset arrival: 1..PORTS*ARRIVALS_PER_PORT do
rule "new head"
  arriving & !head_valid[arrival_port(arrival)]
  & (arrival_port(arrival) = 0 | (arrival_choice(arrival) - 1) % CHANNELS = 0)
  & (release_code(arrival_choice(arrival)) = 0
     | release_free[release_code(arrival_choice(arrival)) - 1])
  & (!arrival_watched(arrival) | watch_phase = WATCH_IDLE)
==>
begin
  head_valid[arrival_port(arrival)] := true;
  head[arrival_port(arrival)] := decode(arrival_choice(arrival));
  if arrival_watched(arrival) then
    watch_phase := WATCH_PLAIN;
    watch_port := arrival_port(arrival);
    watch_count := 0;
  endif;
  arriving := false;
  plan_select();
end;
end;

rule "no new head"
  arriving
==>
begin
  arriving := false;
  plan_select();
end;

-- A unit that cannot drain stays in one state, which the checker reports as a deadlock. The
-- watch is dropped, because the drain does not depend on it.
rule "array stops"
  !arriving & !draining
==>
begin
  draining := true;
  watch_phase := WATCH_IDLE;
  undefine watch_port;
  undefine watch_token;
  undefine watch_channel;
  undefine watch_position;
  undefine watch_count;
end;

rule "array resumes"
  draining & quiescent()
==>
begin
  draining := false;
  arriving := true;
  undefine selectable;
  undefine selection;
end;

-- WATCH

-- Taken right after E0, while the release register holds the new release.
ruleset p: port_t; k: channel_t do
rule "watch a woken waiter"
  !arriving & !draining & watch_phase = WATCH_IDLE & release[k].valid & head_valid[p]
  & head[p].wait_en & head[p].wait_token = release[k].token
  & !present[release[k].token]
==>
begin
  watch_phase := WATCH_AT_HEAD;
  watch_port := p;
  watch_token := release[k].token;
  watch_channel := head[p].channel;
  watch_count := 0;
end;
end;

-- RESET

startstate "reset"
begin
  for t: token_t do
    present[t] := false;
  end;
  token_message.valid := false;
  undefine token_message.token;

  for p: port_t do
    head_valid[p] := false;
    undefine head[p];
    woken[p] := false;
  end;

  for c: channel_t do
    woken_pointer[c] := 0;
    plain_pointer[c] := 0;
    starvation_count[c] := 0;
    send_valid[c] := false;
    undefine send_release[c];
    undefine buffer[c];
    buffer_count[c] := 0;
    credits[c] := BUFFER_ENTRIES;
    release[c].valid := false;
    undefine release[c].token;
  end;

  watch_phase := WATCH_IDLE;
  undefine watch_port;
  undefine watch_token;
  undefine watch_channel;
  undefine watch_position;
  undefine watch_count;

  arriving := true;
  draining := false;
  undefine selectable;
  undefine selection;
  plan_tokens();
end;

-- INVARIANTS

invariant "credits match the buffer"
  forall c: channel_t do
    credits[c] + buffer_count[c] + (send_valid[c] ? 1 : 0) = BUFFER_ENTRIES
  end;

invariant "woken only with a waiting head"
  forall p: port_t do
    woken[p] -> (head_valid[p] & head[p].wait_en)
  end;

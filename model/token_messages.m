-- SIZES

const
  PORTS: 2;
  CHANNELS: 2;
  TOKENS: 2;
  BUFFER_ENTRIES: 2;

type
  port_t: 0..PORTS-1;
  channel_t: 0..CHANNELS-1;
  token_t: 0..TOKENS-1;
  token_code_t: 0..TOKENS;          -- 0 is none
  slot_t: 0..BUFFER_ENTRIES-1;
  count_t: 0..BUFFER_ENTRIES;

  -- after: ordered after the tracked access by port order or tokens
  -- after_release: ordered after the tracked access's acceptance through a token
  order_t: record
    tracked: boolean;
    after: boolean;
    after_release: boolean;
  end;

  operation_t: record
    channel: channel_t;
    wait_en: boolean;
    wait_token: token_t;
    rel_en: boolean;
    rel_token: token_t;
    order: order_t;
  end;

  entry_t: record
    rel_en: boolean;
    rel_token: token_t;
    order: order_t;
  end;

  tracking_t: enum { TRACK_NONE, TRACK_PENDING, TRACK_ACCEPTED };

-- STATE

var
  -- the array stops offering operations to see the unit drain
  draining: boolean;

  -- ports, one operation offered to each ingress head
  head_valid: array[port_t] of boolean;
  head: array[port_t] of operation_t;

  -- channel request buffers
  buffer: array[channel_t] of array[slot_t] of entry_t;
  buffer_count: array[channel_t] of count_t;

  -- scoreboard and the messages on their way to it
  present: array[token_t] of boolean;
  release_sent: array[token_t] of boolean;
  message_owed: array[token_t] of boolean;      -- the array has a token message to send
  message_sent: array[token_t] of boolean;

  -- order after one tracked access
  tracking: tracking_t;
  tracked_channel: channel_t;
  port_after: array[port_t] of boolean;
  port_after_release: array[port_t] of boolean;
  token_after: array[token_t] of boolean;
  token_after_release: array[token_t] of boolean;

-- WELL-FORMED PROGRAMS

-- A set of the token is on its way or waiting to be consumed.
function set_outstanding(t: token_t): boolean;
begin
  if present[t] | release_sent[t] | message_owed[t] | message_sent[t] then
    return true;
  endif;
  for c: channel_t do
    for s: slot_t do
      if s < buffer_count[c] then
        if buffer[c][s].rel_en & buffer[c][s].rel_token = t then
          return true;
        endif;
      endif;
    end;
  end;
  for p: port_t do
    if head_valid[p] then
      if head[p].rel_en & head[p].rel_token = t
         & !(head[p].wait_en & head[p].wait_token = t) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function waiter_exists(t: token_t): boolean;
begin
  for p: port_t do
    if head_valid[p] then
      if head[p].wait_en & head[p].wait_token = t then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- Rules of a well-formed program:
-- * one waiter per set, so a second waiter comes after the first has issued
-- * a new release of a token only once its last set is consumed, or from the waiter itself
-- * a waiter's set is released earlier, or owed as a token message from the array
function well_formed(wait_code: token_code_t; rel_code: token_code_t): boolean;
begin
  if wait_code != 0 then
    if waiter_exists(wait_code - 1) then
      return false;
    endif;
  endif;
  if rel_code != 0 & rel_code != wait_code then
    if set_outstanding(rel_code - 1) | waiter_exists(rel_code - 1) then
      return false;
    endif;
  endif;
  return true;
end;

function quiescent(): boolean;
begin
  for p: port_t do
    if head_valid[p] then
      return false;
    endif;
  end;
  for c: channel_t do
    if buffer_count[c] > 0 then
      return false;
    endif;
  end;
  for t: token_t do
    if release_sent[t] | message_owed[t] | message_sent[t] then
      return false;
    endif;
  end;
  return true;
end;

procedure clear_order(var order: order_t);
begin
  order.tracked := false;
  order.after := false;
  order.after_release := false;
end;

-- ARRAY

ruleset p: port_t; c: channel_t; wait_code: token_code_t; rel_code: token_code_t;
        track: boolean do
rule "port offers an operation"
  !draining & !head_valid[p] & well_formed(wait_code, rel_code)
  & (!track | tracking = TRACK_NONE)
==>
var
  operation: operation_t;
begin
  operation.channel := c;

  operation.wait_en := wait_code != 0;
  if operation.wait_en then
    operation.wait_token := wait_code - 1;
    if !set_outstanding(operation.wait_token) then
      message_owed[operation.wait_token] := true;
    endif;
  else
    undefine operation.wait_token;
  endif;

  operation.rel_en := rel_code != 0;
  if operation.rel_en then
    operation.rel_token := rel_code - 1;
  else
    undefine operation.rel_token;
  endif;

  operation.order.tracked := track;
  operation.order.after := port_after[p];
  operation.order.after_release := port_after_release[p];
  if track then
    tracking := TRACK_PENDING;
    tracked_channel := c;
    port_after[p] := true;
  endif;

  head_valid[p] := true;
  head[p] := operation;
end;
end;

-- A unit that cannot drain is left with no rule to fire, which the checker reports as a deadlock.
rule "array stops"
  !draining
==>
begin
  draining := true;
end;

rule "array resumes"
  draining & quiescent()
==>
begin
  draining := false;
end;

ruleset t: token_t do
rule "array sends a token message"
  message_owed[t]
==>
begin
  message_owed[t] := false;
  message_sent[t] := true;
end;
end;

-- SCOREBOARD

ruleset t: token_t do
rule "scoreboard takes a token message"
  message_sent[t]
==>
begin
  assert !present[t] "token message for a present token";
  present[t] := true;
  message_sent[t] := false;
  token_after[t] := false;
  token_after_release[t] := false;
end;
end;

ruleset t: token_t do
rule "scoreboard takes a release"
  release_sent[t]
==>
begin
  assert !present[t] "release of a present token";
  present[t] := true;
  release_sent[t] := false;
end;
end;

-- ISSUE

ruleset p: port_t do
rule "head issues"
  head_valid[p]
  & (!head[p].wait_en | present[head[p].wait_token])
  & buffer_count[head[p].channel] < BUFFER_ENTRIES
==>
var
  operation: operation_t;
  entry: entry_t;
begin
  operation := head[p];

  if operation.wait_en then
    assert present[operation.wait_token] "consume of an absent token";
    present[operation.wait_token] := false;
    if token_after[operation.wait_token] then
      operation.order.after := true;
      port_after[p] := true;
    endif;
    if token_after_release[operation.wait_token] then
      operation.order.after_release := true;
      port_after_release[p] := true;
    endif;
    token_after[operation.wait_token] := false;
    token_after_release[operation.wait_token] := false;
  endif;

  if operation.order.after_release then
    assert tracking = TRACK_ACCEPTED "waiter issued before its predecessor was accepted";
  endif;

  entry.rel_en := operation.rel_en;
  if operation.rel_en then
    entry.rel_token := operation.rel_token;
  else
    undefine entry.rel_token;
  endif;
  entry.order := operation.order;
  buffer[operation.channel][buffer_count[operation.channel]] := entry;
  buffer_count[operation.channel] := buffer_count[operation.channel] + 1;

  head_valid[p] := false;
  undefine head[p];
end;
end;

-- CHANNELS

ruleset c: channel_t do
rule "channel accepts"
  buffer_count[c] > 0
==>
var
  entry: entry_t;
begin
  entry := buffer[c][0];
  for s: slot_t do
    if s + 1 < buffer_count[c] then
      buffer[c][s] := buffer[c][s + 1];
    endif;
  end;
  undefine buffer[c][buffer_count[c] - 1];
  buffer_count[c] := buffer_count[c] - 1;

  if entry.order.after & tracking = TRACK_PENDING & c = tracked_channel then
    error "access overtook an earlier access to the same address";
  endif;
  if entry.order.tracked then
    tracking := TRACK_ACCEPTED;
  endif;

  if entry.rel_en then
    assert !release_sent[entry.rel_token] "second release of one token in flight";
    release_sent[entry.rel_token] := true;
    token_after[entry.rel_token] := entry.order.tracked | entry.order.after;
    token_after_release[entry.rel_token] := entry.order.tracked | entry.order.after_release;
  endif;
end;
end;

-- Ending the watch at any point after the tracked acceptance covers every window.
rule "stop tracking"
  tracking = TRACK_ACCEPTED
==>
begin
  tracking := TRACK_NONE;
  undefine tracked_channel;
  for p: port_t do
    port_after[p] := false;
    port_after_release[p] := false;
    if head_valid[p] then
      clear_order(head[p].order);
    endif;
  end;
  for t: token_t do
    token_after[t] := false;
    token_after_release[t] := false;
  end;
  for c: channel_t do
    for s: slot_t do
      if s < buffer_count[c] then
        clear_order(buffer[c][s].order);
      endif;
    end;
  end;
end;

-- RESET

startstate "reset"
begin
  draining := false;
  for p: port_t do
    head_valid[p] := false;
    undefine head[p];
    port_after[p] := false;
    port_after_release[p] := false;
  end;
  for c: channel_t do
    undefine buffer[c];
    buffer_count[c] := 0;
  end;
  for t: token_t do
    present[t] := false;
    release_sent[t] := false;
    message_owed[t] := false;
    message_sent[t] := false;
    token_after[t] := false;
    token_after_release[t] := false;
  end;
  tracking := TRACK_NONE;
  undefine tracked_channel;
end;

-- INVARIANTS

invariant "one set of a token at a time"
  forall t: token_t do
    (present[t] ? 1 : 0) + (release_sent[t] ? 1 : 0)
    + (message_owed[t] ? 1 : 0) + (message_sent[t] ? 1 : 0) <= 1
  end;

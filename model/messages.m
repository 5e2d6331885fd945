-- Site tag and retire messages

const
  TAG_COUNT: 3;
  SEQUENCE_COUNT: 6;
  QUEUE_DEPTH: 2;

  -- latency register, in ticks
  REGISTER_MAX: 2;
  RESET_LATENCY: 1;

  -- margins on top of the latency register
  LOST_MARGIN: 0;
  DRAIN_MARGIN: 1;

  VIOLATIONS: true;

type
  tag_t: 0 .. TAG_COUNT - 1;
  count_t: 0 .. TAG_COUNT;
  sequence_t: 0 .. SEQUENCE_COUNT - 1;
  latency_t: 1 .. REGISTER_MAX;
  age_t: 0 .. REGISTER_MAX;
  head_age_t: 0 .. REGISTER_MAX + LOST_MARGIN + 1;
  drain_t: 0 .. REGISTER_MAX + DRAIN_MARGIN;
  slot_t: 0 .. QUEUE_DEPTH - 1;
  fill_t: 0 .. QUEUE_DEPTH;

  mode_t: enum { IDLE, RUNNING };
  command_state_t: enum { NONE, PENDING, ABANDONED };
  record_kind_t: enum { FAIL, UNCHECKED, LOST };

  -- formatter copy of a read command
  command_t: record
    state: command_state_t;
    age: age_t;
    limit: latency_t;
    sequence: sequence_t;
    current: boolean;
  end;

  entry_t: record
    tag: tag_t;
    fails: boolean;
    sequence: sequence_t;
  end;

  record_t: record
    valid: boolean;
    kind: record_kind_t;
    sequence: sequence_t;
    bitmap: boolean;
  end;

var
  -- formatter
  command: array [tag_t] of command_t;

  -- control and status
  mode: mode_t;
  latency: latency_t;
  drain: drain_t;

  -- tag tables and SRAM contents
  issue_pointer: tag_t;
  retire_pointer: tag_t;
  in_flight: count_t;
  outstanding: array [tag_t] of boolean;
  difference: array [tag_t] of boolean;
  unchecked: array [tag_t] of boolean;
  reorder: array [tag_t] of boolean;

  -- matcher and retire
  queue: array [slot_t] of entry_t;
  fill: fill_t;
  head_age: head_age_t;
  retire_sequence: sequence_t;
  fail: record_t;

  -- reference state, not in the design
  owner: array [tag_t] of sequence_t;
  bad: array [tag_t] of boolean;
  issue_sequence: sequence_t;

function next_tag(t: tag_t): tag_t;
begin
  if t = TAG_COUNT - 1 then
    return 0;
  end;
  return t + 1;
end;

function next_sequence(s: sequence_t): sequence_t;
begin
  if s = SEQUENCE_COUNT - 1 then
    return 0;
  end;
  return s + 1;
end;

function queued(t: tag_t): boolean;
begin
  for i: slot_t do
    if i < fill & queue[i].tag = t then
      return true;
    end;
  end;
  return false;
end;

procedure clear_fail();
begin
  fail.valid := false;
  undefine fail.kind;
  undefine fail.sequence;
  undefine fail.bitmap;
end;

procedure clear_command(t: tag_t);
begin
  command[t].state := NONE;
  undefine command[t].age;
  undefine command[t].limit;
  undefine command[t].sequence;
  undefine command[t].current;
end;

procedure free_tag(t: tag_t);
begin
  undefine owner[t];
  undefine bad[t];
  undefine reorder[t];
  difference[t] := false;
  unchecked[t] := false;
end;

-- Empty the tag tables and the matcher
procedure clear_site();
begin
  for t: tag_t do
    outstanding[t] := false;
    free_tag(t);
  end;
  for i: slot_t do
    undefine queue[i];
  end;
  fill := 0;
  issue_pointer := 0;
  retire_pointer := 0;
  in_flight := 0;
  head_age := 0;
  retire_sequence := 0;
  issue_sequence := 0;
  mode := IDLE;
end;

-- Mark the formatter's reads as left over from an earlier run
procedure orphan_commands();
begin
  for t: tag_t do
    if command[t].state = PENDING then
      command[t].current := false;
    elsif command[t].state = ABANDONED then
      clear_command(t);
    end;
  end;
end;

-- Never shorten a drain that is already running
procedure start_drain(length: drain_t);
begin
  if length > drain then
    drain := length;
  end;
end;

-- Take a response at the tag check
procedure receive(t: tag_t; fails: boolean; legal: boolean; current: boolean; sequence: sequence_t);
begin
  if drain > 0 then
    cover "a response of an aborted run was drained" legal;
    return;
  end;

  assert "a response of an aborted run outlived the drain" !(legal & !current);

  if outstanding[t] then
    assert "a stray response met an outstanding tag" legal;
    assert "a response met another read of its tag" sequence = owner[t];
    cover "a response overtook an older read" t != retire_pointer & outstanding[retire_pointer];
    outstanding[t] := false;
    bad[t] := fails;
    if fill < QUEUE_DEPTH then
      queue[fill].tag := t;
      queue[fill].fails := fails;
      queue[fill].sequence := sequence;
      fill := fill + 1;
    else
      cover "a response found the queue full" true;
      unchecked[t] := true;
    end;
  else
    assert "a legal response was dropped" !legal;
    cover "a stray response was dropped" true;
  end;
end;

-- Retire the oldest tag
procedure retire(t: tag_t);
begin
  assert "reads retire out of issue order" owner[t] = retire_sequence;
  free_tag(t);
  retire_pointer := next_tag(t);
  in_flight := in_flight - 1;
  retire_sequence := next_sequence(retire_sequence);
  head_age := 0;
end;

startstate "reset"
begin
  for t: tag_t do
    clear_command(t);
  end;
  clear_site();
  clear_fail();
  latency := RESET_LATENCY;
  drain := REGISTER_MAX + DRAIN_MARGIN;
end;

-- Program control

ruleset value: latency_t do
  rule "write latency register"
    mode = IDLE & latency != value
  ==>
  begin
    latency := value;
  end;
end;

rule "start"
  mode = IDLE & drain = 0
==>
begin
  mode := RUNNING;
end;

rule "end of program"
  mode = RUNNING & in_flight = 0
==>
begin
  mode := IDLE;
  retire_sequence := 0;
  issue_sequence := 0;
  issue_pointer := 0;
  retire_pointer := 0;
end;

rule "abort"
  mode = RUNNING | drain > 0
==>
begin
  cover "an abort fell in a longer drain" drain > latency + DRAIN_MARGIN;
  clear_site();
  orphan_commands();
  start_drain(latency + DRAIN_MARGIN);
end;

rule "core reset"
  true
==>
begin
  clear_site();
  orphan_commands();
  clear_fail();

  -- The reset has erased the latency register, so drain for its largest value
  latency := RESET_LATENCY;
  drain := REGISTER_MAX + DRAIN_MARGIN;
end;

-- Command sequencer

rule "issue read"
  mode = RUNNING & in_flight < TAG_COUNT
==>
var t: tag_t;
begin
  t := issue_pointer;
  assert "a tag was issued twice" !outstanding[t] & isundefined(owner[t]);
  assert "the formatter got a command for a tag it holds" command[t].state != PENDING;
  cover "a tag was reused" issue_sequence >= TAG_COUNT;

  command[t].state := PENDING;
  command[t].age := 0;
  command[t].limit := latency;
  command[t].sequence := issue_sequence;
  command[t].current := true;

  outstanding[t] := true;
  difference[t] := false;
  unchecked[t] := false;
  owner[t] := issue_sequence;

  issue_pointer := next_tag(t);
  in_flight := in_flight + 1;
  issue_sequence := next_sequence(issue_sequence);
end;

-- Formatter

ruleset t: tag_t; fails: boolean do
  rule "response"
    command[t].state = PENDING
  ==>
  var current: boolean;
  var sequence: sequence_t;
  begin
    current := command[t].current;
    sequence := command[t].sequence;
    clear_command(t);
    receive(t, fails, true, current, sequence);
  end;
end;

ruleset t: tag_t; fails: boolean do
  rule "stray response"
    VIOLATIONS & command[t].state = NONE
  ==>
  begin
    receive(t, fails, false, true, 0);
  end;
end;

ruleset t: tag_t do
  rule "response never sent"
    VIOLATIONS & command[t].state = PENDING & command[t].current
  ==>
  begin
    command[t].state := ABANDONED;
    undefine command[t].age;
    undefine command[t].limit;
  end;
end;

-- Response matcher

rule "compare"
  fill > 0
==>
var t: tag_t;
var raw: boolean;
begin
  t := queue[0].tag;
  assert "a response was compared with another read's data" queue[0].sequence = owner[t];
  raw := queue[0].fails;
  reorder[t] := raw;
  difference[t] := raw;

  for i: slot_t do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  fill := fill - 1;
end;

-- Retire stage

rule "retire clean"
  in_flight > 0 & !outstanding[retire_pointer] & !queued(retire_pointer)
  & !difference[retire_pointer] & !unchecked[retire_pointer]
==>
begin
  assert "a tag was freed while its response could still come"
    !(command[retire_pointer].state = PENDING & command[retire_pointer].current);
  assert "a failing read retired clean" !bad[retire_pointer];
  retire(retire_pointer);
end;

rule "retire flagged"
  in_flight > 0 & !outstanding[retire_pointer] & !queued(retire_pointer)
  & (difference[retire_pointer] | unchecked[retire_pointer]) & !fail.valid
==>
var t: tag_t;
begin
  t := retire_pointer;
  assert "a tag was freed while its response could still come"
    !(command[t].state = PENDING & command[t].current);
  if unchecked[t] then
    fail.valid := true;
    fail.kind := UNCHECKED;
    fail.sequence := retire_sequence;
    fail.bitmap := false;
  else
    assert "the difference flag disagrees with the data" bad[t];
    fail.valid := true;
    fail.kind := FAIL;
    fail.sequence := retire_sequence;
    fail.bitmap := reorder[t];
  end;
  retire(t);
end;

rule "retire lost"
  in_flight > 0 & outstanding[retire_pointer]
  & head_age > latency + LOST_MARGIN & !fail.valid
==>
var t: tag_t;
begin
  t := retire_pointer;
  cover "a read was reported lost" true;
  assert "a read was reported lost while its response could still come"
    command[t].state != PENDING;
  outstanding[t] := false;
  fail.valid := true;
  fail.kind := LOST;
  fail.sequence := retire_sequence;
  fail.bitmap := false;
  retire(t);
end;

-- Fail stream

rule "record taken"
  fail.valid
==>
begin
  clear_fail();
end;

-- Time

rule "tick"
  forall t: tag_t do
    !(command[t].state = PENDING & command[t].age = command[t].limit)
  end
==>
begin
  for t: tag_t do
    if command[t].state = PENDING then
      command[t].age := command[t].age + 1;
    end;
  end;

  if in_flight > 0 & outstanding[retire_pointer] then
    if head_age < REGISTER_MAX + LOST_MARGIN + 1 then
      head_age := head_age + 1;
    end;
  else
    head_age := 0;
  end;

  if drain > 0 then
    drain := drain - 1;
  end;
end;

-- Properties

invariant "the pointers agree with the in-flight count"
  (issue_pointer + TAG_COUNT - retire_pointer) % TAG_COUNT = in_flight % TAG_COUNT;

invariant "each tag between the pointers has one read"
  forall t: tag_t do
    ((t + TAG_COUNT - retire_pointer) % TAG_COUNT < in_flight)
      = !isundefined(owner[t])
  end;

invariant "a queued tag is no longer outstanding"
  forall t: tag_t do
    queued(t) -> !outstanding[t]
  end;

invariant "the formatter and the site agree on current reads"
  forall t: tag_t do
    (command[t].state = PENDING & command[t].current)
      -> (outstanding[t] & command[t].sequence = owner[t])
  end;

cover "the oldest tag waited for the matcher"
  in_flight > 0 & !outstanding[retire_pointer] & queued(retire_pointer);

cover "a record finished after an abort"
  fail.valid & mode = IDLE & drain > 0;

liveness "every read retires and every record leaves"
  in_flight = 0 & !fail.valid;

-- Pipeline model whose retire does not wait for the matcher
-- expect: a failing read retired clean

const
  TAG_COUNT: 3;
  READ_COUNT: 4;
  QUEUE_DEPTH: 2;

  -- latency register, cycles from a command to its response at the ports
  -- schedulable() assumes a minimum latency of one cycle
  MIN_LATENCY: 1;
  RESET_LATENCY: 3;
  REGISTER_MAX: 5;

  -- margins on top of the latency register
  LOST_DEPTH: 2;
  DRAIN_DEPTH: 3;

  PORT_TO_BIT: 3;
  PORT_TO_BIT_LIMIT: 6;

  -- protocol violations the formatter may commit in one run
  VIOLATION_COUNT: 2;
  STRAY_RESPONSES: true;
  SILENT_READS: true;

  ABORTS_AND_RESETS: true;

type
  tag_t: 0 .. TAG_COUNT - 1;
  count_t: 0 .. TAG_COUNT;
  sequence_t: 0 .. READ_COUNT;
  data_t: 0 .. 3;
  latency_t: RESET_LATENCY .. REGISTER_MAX;
  age_t: 0 .. REGISTER_MAX;
  head_age_t: 0 .. REGISTER_MAX + LOST_DEPTH + 1;
  drain_t: 0 .. REGISTER_MAX + DRAIN_DEPTH;
  slot_t: 0 .. QUEUE_DEPTH - 1;
  fill_t: 0 .. QUEUE_DEPTH;
  beat_t: 0 .. 2;
  access_t: 0 .. 3;

  phase_t: enum { ISSUE_CYCLE, RESPONSE_CYCLE };
  mode_t: enum { IDLE, RUNNING };
  command_state_t: enum { NONE, PENDING };
  record_kind_t: enum { FAIL, UNCHECKED, LOST };

  -- formatter copy of a read command
  command_t: record
    state: command_state_t;
    age: age_t;
    limit: latency_t;
    sequence: sequence_t;
    current: boolean;
  end;

  -- command output register
  port_t: record
    valid: boolean;
    tag: tag_t;
    sequence: sequence_t;
    limit: latency_t;
    current: boolean;
  end;

  -- response port and transfer registers
  response_t: record
    valid: boolean;
    tag: tag_t;
    data: data_t;
    legal: boolean;
    current: boolean;
    sequence: sequence_t;
    cycles: 0 .. PORT_TO_BIT_LIMIT;
  end;

  entry_t: record
    tag: tag_t;
    data: data_t;
    sequence: sequence_t;
  end;

  -- expected-data read, output register and XOR stages
  lane_t: record
    valid: boolean;
    tag: tag_t;
    data: data_t;
    expected: data_t;
    sequence: sequence_t;
  end;

  word_t: record
    value: data_t;
    sequence: sequence_t;
  end;

  mask_word_t: record
    masked: boolean;
    sequence: sequence_t;
  end;

  -- retire read register
  check_t: record
    valid: boolean;
    unchecked: boolean;
    difference: data_t;
    masked: boolean;
    sequence: sequence_t;
    answer: data_t;
  end;

  record_t: record
    valid: boolean;
    offered: boolean;
    beat: beat_t;
    kind: record_kind_t;
    sequence: sequence_t;
    bitmap: data_t;
  end;

var
  -- formatter
  command: array [tag_t] of command_t;
  responded: boolean;
  violations: 0 .. VIOLATION_COUNT;
  burst: 0 .. 4;

  -- control and status
  phase: phase_t;
  mode: mode_t;
  latency: latency_t;
  drain: drain_t;

  -- command sequencer
  issue_pointer: tag_t;
  issue_sequence: sequence_t;
  command_port: port_t;

  -- per-tag flags
  outstanding: array [tag_t] of boolean;
  difference: array [tag_t] of boolean;
  unchecked: array [tag_t] of boolean;

  -- SRAM contents
  expected_sram: array [tag_t] of word_t;
  mask_sram: array [tag_t] of mask_word_t;
  reorder_sram: array [tag_t] of word_t;

  -- response matcher
  port_register: response_t;
  transfer_register: response_t;
  queue: array [slot_t] of entry_t;
  fill: fill_t;
  read_stage: lane_t;
  output_stage: lane_t;
  write_stage: lane_t;

  -- retire stage
  retire_pointer: tag_t;
  in_flight: count_t;
  head_age: head_age_t;
  retire_sequence: sequence_t;
  check: check_t;
  fail: record_t;

  -- reference state, not in the design
  owner: array [tag_t] of sequence_t;
  answer: array [tag_t] of data_t;

function next_tag(t: tag_t): tag_t;
begin
  if t = TAG_COUNT - 1 then
    return 0;
  end;
  return t + 1;
end;

-- Give reads that share a tag different expected data
function expected_data(s: sequence_t): data_t;
begin
  return (s / 2) % 4;
end;

-- Mask byte 1 of every odd read
function masked_read(s: sequence_t): boolean;
begin
  return s % 2 = 1;
end;

-- Clear byte 1 of a difference when its mask bit is set
function unmasked(value: data_t; masked: boolean): data_t;
begin
  if masked then
    return value % 2;
  end;
  return value;
end;

function held(t: tag_t): boolean;
begin
  for i: slot_t do
    if i < fill then
      if queue[i].tag = t then
        return true;
      end;
    end;
  end;
  return (read_stage.valid & read_stage.tag = t)
       | (output_stage.valid & output_stage.tag = t)
       | (write_stage.valid & write_stage.tag = t);
end;

-- Keep strays out of the window in which their tag is issued
function stray_for_next_tag(): boolean;
begin
  if port_register.valid then
    if !port_register.legal & port_register.tag = issue_pointer then
      return true;
    end;
  end;
  return false;
end;

function can_issue(): boolean;
begin
  return phase = ISSUE_CYCLE & mode = RUNNING & drain = 0 & in_flight < TAG_COUNT
       & issue_sequence < READ_COUNT & !stray_for_next_tag();
end;

-- Check that the formatter can still meet every deadline with one
-- response in any two cycles, so that the checker never explores a
-- formatter that has missed its own latency limit
function schedulable(skipping: boolean; skip: tag_t; sending: boolean): boolean;
var slack: array [tag_t] of 0 .. REGISTER_MAX;
var live: array [tag_t] of boolean;
var new_slack: 0 .. REGISTER_MAX;
var due: 0 .. TAG_COUNT + 1;
var slots: 0 .. REGISTER_MAX + 1;
begin
  for t: tag_t do
    live[t] := false;
    slack[t] := 0;
    if command[t].state = PENDING & !(skipping & t = skip) then
      if command[t].age + 1 > command[t].limit then
        return false;
      end;
      live[t] := true;
      slack[t] := command[t].limit - command[t].age - 1;
    end;
  end;
  if command_port.valid then
    new_slack := command_port.limit - 1;
  else
    new_slack := 0;
  end;

  for x: 0 .. REGISTER_MAX do
    due := 0;
    for t: tag_t do
      if live[t] & slack[t] <= x then
        due := due + 1;
      end;
    end;
    if command_port.valid & new_slack <= x then
      due := due + 1;
    end;
    if sending then
      if x = 0 then
        slots := 0;
      else
        slots := (x - 1) / 2 + 1;
      end;
    else
      slots := x / 2 + 1;
    end;
    if due > slots then
      return false;
    end;
  end;
  return true;
end;

procedure clear_response(var r: response_t);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.data;
  undefine r.legal;
  undefine r.current;
  undefine r.sequence;
  undefine r.cycles;
end;

procedure clear_lane(var l: lane_t);
begin
  l.valid := false;
  undefine l.tag;
  undefine l.data;
  undefine l.expected;
  undefine l.sequence;
end;

procedure clear_check();
begin
  check.valid := false;
  undefine check.unchecked;
  undefine check.difference;
  undefine check.masked;
  undefine check.sequence;
  undefine check.answer;
end;

procedure clear_fail();
begin
  fail.valid := false;
  undefine fail.offered;
  undefine fail.beat;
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

procedure clear_port();
begin
  command_port.valid := false;
  undefine command_port.tag;
  undefine command_port.sequence;
  undefine command_port.limit;
  undefine command_port.current;
end;

-- Undefine the SRAM words of a freed tag, so that reading one is an error
procedure free_tag(t: tag_t);
begin
  outstanding[t] := false;
  difference[t] := false;
  unchecked[t] := false;
  undefine expected_sram[t];
  undefine mask_sram[t];
  undefine reorder_sram[t];
  undefine owner[t];
  undefine answer[t];
end;

-- Flush tags, matcher and retire stage
procedure flush_site();
begin
  for t: tag_t do
    free_tag(t);
  end;
  clear_response(port_register);
  clear_response(transfer_register);
  burst := 0;
  for i: slot_t do
    undefine queue[i];
  end;
  fill := 0;
  clear_lane(read_stage);
  clear_lane(output_stage);
  clear_lane(write_stage);
  clear_check();
  issue_pointer := 0;
  retire_pointer := 0;
  in_flight := 0;
  head_age := 0;
  issue_sequence := 0;
  retire_sequence := 0;
  mode := IDLE;
end;

-- Mark the formatter's reads as left over from an earlier run
procedure orphan_commands();
begin
  for t: tag_t do
    if command[t].state = PENDING then
      command[t].current := false;
    end;
  end;
  if command_port.valid then
    command_port.current := false;
  end;
end;

-- Never shorten a drain that is already running
procedure start_drain(length: drain_t);
begin
  if length > drain then
    drain := length;
  end;
end;

-- Advance one clock cycle
procedure clock(incoming: response_t; issue: boolean; ready: boolean);
var head: tag_t;
var ready_head: boolean;
var retire_clean: boolean;
var retire_flagged: boolean;
var retire_lost: boolean;
var pop: boolean;
var popped: entry_t;
var t: tag_t;
var failing: boolean;
var expected_accesses: access_t;
var mask_accesses: access_t;
var reorder_accesses: access_t;
var retired: boolean;
var issued: boolean;
var on_port: port_t;
var checking: boolean;
var pushed: boolean;
var overflowed: boolean;
var drained: boolean;
var dropped: boolean;
var lost: boolean;
var reused: boolean;
var head_outstanding: boolean;
begin
  expected_accesses := 0;
  mask_accesses := 0;
  reorder_accesses := 0;

  -- Decide retire from the registered state
  head := retire_pointer;
  ready_head := in_flight > 0 & !outstanding[head];
  retire_clean := ready_head & !difference[head] & !unchecked[head];
  retire_flagged := ready_head & (difference[head] | unchecked[head])
                  & phase = RESPONSE_CYCLE & !fail.valid;
  retire_lost := in_flight > 0 & outstanding[head] & head_age > latency + LOST_DEPTH
               & !fail.valid;
  retired := retire_clean | retire_flagged | retire_lost;
  pop := phase = RESPONSE_CYCLE & fill > 0;
  issued := issue & can_issue();
  on_port := command_port;
  checking := check.valid;
  pushed := false;
  overflowed := false;
  drained := false;
  dropped := false;
  lost := false;
  reused := false;
  head_outstanding := in_flight > 0 & outstanding[head];

  -- Send fail beats
  if fail.valid then
    if ready then
      if fail.beat = 2 then
        clear_fail();
      else
        fail.beat := fail.beat + 1;
        fail.offered := true;
      end;
    else
      fail.offered := true;
    end;
  end;

  -- Apply the byte mask to the retire read
  if check.valid then
    assert "the retire check fell in a response cycle" phase = ISSUE_CYCLE;
    failing := check.unchecked | unmasked(check.difference, check.masked) != 0;
    if !check.unchecked then
      assert "a record disagrees with its response"
        unmasked(check.difference, check.masked)
          = unmasked(check.answer ^ expected_data(check.sequence), check.masked);
    end;
    if !failing then
      cover "a masked difference retired without a record" true;
    end;
    if failing then
      assert "two records met in the fail register" !fail.valid;
      fail.valid := true;
      fail.offered := false;
      fail.beat := 0;
      fail.sequence := check.sequence;
      if check.unchecked then
        fail.kind := UNCHECKED;
        fail.bitmap := 0;
      else
        fail.kind := FAIL;
        fail.bitmap := unmasked(check.difference, check.masked);
      end;
    end;
    clear_check();
  end;

  -- Write the difference into the reorder buffer
  if write_stage.valid then
    t := write_stage.tag;
    assert "the reorder buffer was written in a response cycle" phase = ISSUE_CYCLE;
    assert "a difference was written to another read's tag" owner[t] = write_stage.sequence;
    reorder_sram[t].value := write_stage.data;
    reorder_sram[t].sequence := write_stage.sequence;
    reorder_accesses := reorder_accesses + 1;
    if write_stage.data != 0 then
      difference[t] := true;
    end;
  end;

  -- XOR the registered expected data
  write_stage := output_stage;
  if write_stage.valid then
    write_stage.data := output_stage.data ^ output_stage.expected;
  end;
  output_stage := read_stage;

  -- Read expected data for the queue head
  clear_lane(read_stage);
  if pop then
    popped := queue[0];
    t := popped.tag;
    assert "expected data was read for another read" expected_sram[t].sequence = popped.sequence;
    read_stage.valid := true;
    read_stage.tag := t;
    read_stage.data := popped.data;
    read_stage.expected := expected_sram[t].value;
    read_stage.sequence := popped.sequence;
    expected_accesses := expected_accesses + 1;
    for i: slot_t do
      if i < QUEUE_DEPTH - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[QUEUE_DEPTH - 1];
  end;

  -- Check the tag against the outstanding bits
  if transfer_register.valid then
    t := transfer_register.tag;
    if drain > 0 then
      assert "a response of the current run was drained"
        !(transfer_register.legal & transfer_register.current);
      drained := transfer_register.legal;
    elsif outstanding[t] then
      assert "a response reached its tag as the tag was lost" !(retire_lost & t = head);
      assert "a stray response met an outstanding tag" transfer_register.legal;
      assert "a response met another read of its tag"
        transfer_register.current & transfer_register.sequence = owner[t];
      assert "the port to the outstanding bit took too long"
        transfer_register.cycles = PORT_TO_BIT & PORT_TO_BIT <= PORT_TO_BIT_LIMIT;
      cover "a response overtook an older read" in_flight > 0 & t != head & outstanding[head];
      outstanding[t] := false;
      answer[t] := transfer_register.data;
      -- A read of the queue head in this cycle makes room
      if fill < QUEUE_DEPTH | pop then
        queue[fill - (pop ? 1 : 0)].tag := t;
        queue[fill - (pop ? 1 : 0)].data := transfer_register.data;
        queue[fill - (pop ? 1 : 0)].sequence := transfer_register.sequence;
        pushed := true;
      else
        overflowed := true;
        assert "one of the first three responses of a burst was not compared" burst >= 3;
        assert "the fourth response of a burst that began in an issue cycle was not compared"
          burst >= 4 | phase = ISSUE_CYCLE;
        assert "the queue overflowed under legal traffic" violations < VIOLATION_COUNT;
        unchecked[t] := true;
      end;
    else
      if transfer_register.legal then
        assert "a response of an aborted run outlived the drain" transfer_register.current;
        assert "a legal response was dropped" false;
      end;
      dropped := true;
    end;
  end;
  if pushed & !pop then
    fill := fill + 1;
  elsif pop & !pushed then
    fill := fill - 1;
  end;

  -- Retire the oldest tag
  if retired then
    assert "reads retire out of issue order" owner[head] = retire_sequence;
  end;
  if retire_clean | retire_flagged then
    assert "a tag was freed while its response could still come"
      !(command[head].state = PENDING & command[head].current);
  end;
  if retire_clean then
    assert "a failing read retired clean"
      (answer[head] ^ expected_data(owner[head])) = 0;
    cover "a clean read retired beside a retire check" checking;
  end;
  cover "the oldest tag waited for the matcher"
    in_flight > 0 & !outstanding[head] & held(head);
  cover "a flagged tag waited for the fail path"
    ready_head & (difference[head] | unchecked[head]) & fail.valid;
  if retire_flagged then
    check.valid := true;
    check.unchecked := unchecked[head];
    check.sequence := retire_sequence;
    check.masked := mask_sram[head].masked;
    assert "the mask of another read was used" mask_sram[head].sequence = owner[head];
    mask_accesses := mask_accesses + 1;
    reorder_accesses := reorder_accesses + 1;
    if unchecked[head] then
      check.difference := 0;
      check.answer := 0;
    else
      assert "a clean read was flagged" (answer[head] ^ expected_data(owner[head])) != 0;
      assert "the bitmap of another read was used" reorder_sram[head].sequence = owner[head];
      check.difference := reorder_sram[head].value;
      check.answer := answer[head];
    end;
  end;
  if retire_lost then
    lost := true;
    assert "a read was lost under legal traffic" violations < VIOLATION_COUNT;
    assert "a read was reported lost while its response could still come"
      command[head].state != PENDING;
    assert "two records met in the fail register" !fail.valid;
    fail.valid := true;
    fail.offered := false;
    fail.beat := 0;
    fail.kind := LOST;
    fail.sequence := retire_sequence;
    fail.bitmap := 0;
  end;
  if retired then
    free_tag(head);
    retire_pointer := next_tag(head);
    retire_sequence := retire_sequence + 1;
    in_flight := in_flight - 1;
  end;

  -- Issue a read
  clear_port();
  if issued then
    t := issue_pointer;
    assert "a tag was issued twice" !outstanding[t] & isundefined(owner[t]);
    assert "a free tag kept a flag" !difference[t] & !unchecked[t];
    reused := issue_sequence >= TAG_COUNT;
    outstanding[t] := true;
    owner[t] := issue_sequence;
    expected_sram[t].value := expected_data(issue_sequence);
    expected_sram[t].sequence := issue_sequence;
    mask_sram[t].masked := masked_read(issue_sequence);
    mask_sram[t].sequence := issue_sequence;
    expected_accesses := expected_accesses + 1;
    mask_accesses := mask_accesses + 1;
    command_port.valid := true;
    command_port.tag := t;
    command_port.sequence := issue_sequence;
    command_port.limit := latency;
    command_port.current := true;
    issue_pointer := next_tag(t);
    issue_sequence := issue_sequence + 1;
    in_flight := in_flight + 1;
  end;

  assert "expected-data SRAM accessed twice in a cycle" expected_accesses <= 1;
  assert "address-and-mask SRAM accessed twice in a cycle" mask_accesses <= 1;
  assert "reorder buffer accessed twice in a cycle" reorder_accesses <= 1;

  -- Age the formatter and take the command on the port
  for c: tag_t do
    if command[c].state = PENDING then
      command[c].age := command[c].age + 1;
    end;
  end;
  if on_port.valid then
    t := on_port.tag;
    assert "the formatter got a command for a tag it holds" command[t].state != PENDING;
    command[t].state := PENDING;
    command[t].age := 1;
    command[t].limit := on_port.limit;
    command[t].sequence := on_port.sequence;
    command[t].current := on_port.current;
  end;

  -- Count responses at the tag check in consecutive cycles
  if transfer_register.valid then
    if burst < 4 then
      burst := burst + 1;
    end;
  else
    burst := 0;
  end;

  -- Capture the response port
  transfer_register := port_register;
  if transfer_register.valid then
    transfer_register.cycles := port_register.cycles + 1;
  end;
  port_register := incoming;
  if port_register.valid then
    port_register.cycles := incoming.cycles + 1;
  end;
  responded := incoming.valid;

  -- Count the head age and the drain
  if retired | !head_outstanding then
    head_age := 0;
  else
    if head_age < REGISTER_MAX + LOST_DEPTH + 1 then
      head_age := head_age + 1;
    end;
  end;
  if drain > 0 then
    drain := drain - 1;
  end;

  -- Cover what the size and the formatter allow
  cover "a response found the queue full" TAG_COUNT <= QUEUE_DEPTH + 1 | overflowed;
  cover "a response of an aborted run was drained" !ABORTS_AND_RESETS | drained;
  cover "a stray response was dropped" !STRAY_RESPONSES | dropped;
  cover "a read was reported lost" !SILENT_READS | lost;
  cover "a tag was reused" READ_COUNT <= TAG_COUNT | reused;

  if phase = ISSUE_CYCLE then
    phase := RESPONSE_CYCLE;
  else
    phase := ISSUE_CYCLE;
  end;
end;

startstate "reset"
begin
  for t: tag_t do
    clear_command(t);
  end;
  responded := false;
  violations := VIOLATION_COUNT;
  clear_port();
  flush_site();
  clear_fail();
  phase := ISSUE_CYCLE;
  latency := RESET_LATENCY;
  drain := REGISTER_MAX + DRAIN_DEPTH;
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
  violations := VIOLATION_COUNT;
end;

rule "end of program"
  mode = RUNNING & in_flight = 0 & !check.valid
==>
begin
  flush_site();
end;

rule "abort"
  ABORTS_AND_RESETS & (mode = RUNNING | drain > 0)
==>
begin
  flush_site();
  orphan_commands();

  -- Finish a record whose header is already on the fail stream
  if fail.valid & !fail.offered then
    clear_fail();
  end;
  start_drain(latency + DRAIN_DEPTH);
end;

rule "core reset"
  ABORTS_AND_RESETS
==>
begin
  flush_site();
  orphan_commands();
  clear_port();
  clear_fail();
  phase := ISSUE_CYCLE;

  -- The reset has erased the latency register, so drain for its largest value
  latency := RESET_LATENCY;
  drain := REGISTER_MAX + DRAIN_DEPTH;
end;

-- Formatter violation

ruleset t: tag_t do
  rule "response never sent"
    SILENT_READS & violations > 0 & command[t].state = PENDING & command[t].current
  ==>
  begin
    violations := violations - 1;
    clear_command(t);
  end;
end;

-- Clock

ruleset issue: boolean; ready: boolean do
  rule "cycle"
    (issue -> can_issue()) & (ready -> fail.valid)
    & schedulable(false, 0, false)
  ==>
  var incoming: response_t;
  begin
    clear_response(incoming);
    clock(incoming, issue, ready);
  end;
end;

ruleset t: tag_t; failing: boolean; issue: boolean; ready: boolean do
  rule "cycle with a response"
    command[t].state = PENDING & command[t].age >= MIN_LATENCY
    & (violations > 0 | !responded)
    & (issue -> can_issue()) & (ready -> fail.valid)
    & schedulable(true, t, true)
  ==>
  var incoming: response_t;
  begin
    incoming.valid := true;
    incoming.tag := t;
    incoming.data := expected_data(command[t].sequence) ^ (failing ? 2 : 0);
    incoming.legal := true;
    incoming.current := command[t].current;
    incoming.sequence := command[t].sequence;
    incoming.cycles := 1;
    if responded then
      violations := violations - 1;
    end;
    clear_command(t);
    clock(incoming, issue, ready);
  end;
end;

ruleset t: tag_t; issue: boolean; ready: boolean do
  rule "cycle with a stray response"
    STRAY_RESPONSES & violations > 0 & !responded
    & command[t].state != PENDING & !outstanding[t]
    & (issue -> can_issue() & t != issue_pointer) & (ready -> fail.valid)
    & schedulable(false, 0, true)
  ==>
  var incoming: response_t;
  begin
    incoming.valid := true;
    incoming.tag := t;
    incoming.data := 3;
    incoming.legal := false;
    incoming.current := true;
    undefine incoming.sequence;
    incoming.cycles := 1;
    violations := violations - 1;
    clock(incoming, issue, ready);
  end;
end;

-- Properties

invariant "the pointers agree with the in-flight count"
  (issue_pointer + TAG_COUNT - retire_pointer) % TAG_COUNT = in_flight % TAG_COUNT;

invariant "each tag between the pointers has one read"
  forall t: tag_t do
    ((t + TAG_COUNT - retire_pointer) % TAG_COUNT < in_flight) = !isundefined(owner[t])
  end;

invariant "a tag in the matcher is no longer outstanding"
  forall t: tag_t do
    held(t) -> !outstanding[t]
  end;

invariant "expected-data reads fall in response cycles"
  (read_stage.valid -> phase = ISSUE_CYCLE) & (output_stage.valid -> phase = RESPONSE_CYCLE);

cover "a record finished after an abort"
  !ABORTS_AND_RESETS | fail.valid & fail.offered & mode = IDLE & drain > 0;

liveness "every read retires and every record leaves"
  in_flight = 0 & !fail.valid & !check.valid;

-- Flow bank table loop model

-- Sizes as in the message model, with segments of up to 2 bytes, a buffer of
-- 3 beats and one favor-new flow slot. A stale row that is written back shows
-- as a beat owned twice or by no range, so a second slot adds no new case.
-- The sender sends four segments and the register port writes one command,
-- which is enough for a store, a hole fill, its chain and a racing input.
const
  SEQ_SPACE: 8;
  HALF: 4;
  LANES: 2;
  BEATS: 3;
  RANGES: 2;
  MAX_LENGTH: 2;
  SLOTS: 1;
  SPACING: 3;
  QUEUE: 2;
  PAYLOAD_WORK: 2;
  SEGMENTS: 4;
  COMMANDS: 1;

  -- Fault switch for the broken variants, 0 for the specification.
  -- 1 issues table reads without the three-cycle spacing,
  -- 2 runs a slot command as a read and write in a free cycle,
  -- 3 lets the input read before a pending release chain step,
  -- 4 lets a release chain step enter only when the port register is empty.
  FAULT: 0;

type
  seq_t: 0..SEQ_SPACE - 1;
  offset_t: -SEQ_SPACE..2 * SEQ_SPACE;
  length_t: 0..MAX_LENGTH;
  beat_t: 0..BEATS - 1;
  run_t: -1..BEATS;
  lane_t: 0..LANES - 1;
  byte_t: 0..1;
  slot_t: 0..SLOTS - 1;
  index_t: 1..RANGES;
  owner_count_t: 0..SLOTS * RANGES;
  delta_t: -1..2;

  range_t: record
    used: boolean;
    start: seq_t;
    length: 1..MAX_LENGTH;
    first: beat_t;
  end;

  row_t: record
    valid: boolean;
    next: seq_t;
    ranges: array [index_t] of range_t;
  end;

  verdict_t: record
    seq: seq_t;
    length: length_t;
    opened: boolean;
    trimmed: boolean;
    duplicate: boolean;
    buffered: boolean;
    release: boolean;
    overlap: boolean;
    mismatch: boolean;
    favor_new: boolean;
    drop_ranges: boolean;
    drop_space: boolean;
    empty: boolean;
    data: array [0..MAX_LENGTH - 1] of byte_t;
  end;

  outbox_t: record
    count: 0..RANGES + 1;
    verdicts: array [1..RANGES + 1] of verdict_t;
  end;

  kind_t: enum { SEGMENT, OPEN, CLOSE, CHAIN };

  op_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    seq: seq_t;
    length: length_t;
    value: byte_t;
  end;

  -- The row is kept only once another write has changed the table row
  -- after this read, which holds the state space to its real size.
  stage_t: record
    op: op_t;
    stale: boolean;
    row: row_t;
  end;

  command_state_t: enum { IDLE, WAITING, INSERTED };

var
  -- Tables, bitmap and payload buffer
  table: array [slot_t] of row_t;
  bitmap: array [beat_t] of boolean;
  buffer: array [beat_t] of array [lane_t] of byte_t;
  pointer: beat_t;

  -- Input stage, spine skid register and bank port register
  input_gap: 1..SPACING;
  spine: op_t;
  port: op_t;

  -- Row read (cycle 4) lands in compare (cycle 5), then decide (cycle 6).
  -- The gap counters are 1 in the cycle after a start, so that two starts
  -- can be exactly SPACING cycles apart.
  since_read: 1..SPACING;
  starved: 0..SPACING;
  compare: stage_t;
  decide: stage_t;
  chain_pending: boolean;
  chain_slot: slot_t;

  payload_busy: 0..PAYLOAD_WORK;
  queue: 0..QUEUE;

  -- Register port: one slot command at a time
  command_state: command_state_t;
  command: op_t;

  -- Operations that the sender and the register port have left
  segments_left: 0..SEGMENTS;
  commands_left: 0..COMMANDS;

  -- Receiver
  expected: array [slot_t] of seq_t;
  ghost: array [slot_t] of array [seq_t] of byte_t;

  outbox: outbox_t;

-- The slot is favor-new with the compare enabled
function favor_new(slot: slot_t): boolean;
begin
  return true;
end;

function distance(x: seq_t; y: seq_t): seq_t;
begin
  return (x - y + SEQ_SPACE) % SEQ_SPACE;
end;

function offset(x: seq_t; y: seq_t): offset_t;
var d: offset_t;
begin
  d := distance(x, y);
  if d >= HALF then
    d := d - SEQ_SPACE;
  end;
  return d;
end;

function wrap(x: offset_t): seq_t;
begin
  return (x + SEQ_SPACE) % SEQ_SPACE;
end;

function beat_count(start: seq_t; length: length_t): run_t;
begin
  return ((start % LANES) + length + LANES - 1) / LANES;
end;

function covers(r: range_t; x: seq_t): boolean;
begin
  return r.used & distance(x, r.start) < r.length;
end;

function beat_of(r: range_t; x: seq_t): beat_t;
begin
  return r.first + ((r.start % LANES) + distance(x, r.start)) / LANES;
end;

function lane_of(x: seq_t): lane_t;
begin
  return x % LANES;
end;

-- Free part of a run
procedure free_run(first: offset_t; count: offset_t);
begin
  for b: beat_t do
    if b >= first & b < first + count then
      bitmap[b] := false;
      undefine buffer[b];
    end;
  end;
end;

procedure free_range(var r: range_t);
begin
  free_run(r.first, beat_count(r.start, r.length));
  undefine r;
  r.used := false;
end;

procedure free_row(var row: row_t);
begin
  for i: index_t do
    if row.ranges[i].used then
      free_range(row.ranges[i]);
    end;
  end;
end;

-- Move the start of a range up by cut bytes
procedure trim_head(var r: range_t; cut: length_t);
var new_first: offset_t;
begin
  new_first := r.first + ((r.start % LANES) + cut) / LANES;
  free_run(r.first, new_first - r.first);
  r.first := new_first;
  r.start := wrap(r.start + cut);
  r.length := r.length - cut;
end;

-- Move the end of a range down to length bytes
procedure trim_tail(var r: range_t; length: length_t);
var old_count: run_t;
var new_count: run_t;
begin
  old_count := beat_count(r.start, r.length);
  new_count := beat_count(r.start, length);
  free_run(r.first + new_count, old_count - new_count);
  r.length := length;
end;

-- Next-fit search, -1 when no run is free
function run_free(i: run_t; count: run_t): boolean;
begin
  return forall b: beat_t do (b >= i & b < i + count) -> !bitmap[b] end;
end;

function find_run(count: run_t): run_t;
var i: run_t;
begin
  i := pointer;
  while i + count <= BEATS do
    if run_free(i, count) then
      return i;
    end;
    i := i + 1;
  end;
  i := 0;
  while i + count <= BEATS do
    if run_free(i, count) then
      return i;
    end;
    i := i + 1;
  end;
  return -1;
end;

procedure clear_verdict(var v: verdict_t; seq: seq_t);
begin
  undefine v;
  v.seq := seq;
  v.length := 0;
  v.opened := false;
  v.trimmed := false;
  v.duplicate := false;
  v.buffered := false;
  v.release := false;
  v.overlap := false;
  v.mismatch := false;
  v.favor_new := false;
  v.drop_ranges := false;
  v.drop_space := false;
  v.empty := false;
end;

procedure send(v: verdict_t);
begin
  outbox.count := outbox.count + 1;
  outbox.verdicts[outbox.count] := v;
end;

-- One step of the release chain
procedure chain_step(var row: row_t);
var v: verdict_t;
var found: boolean;
begin
  found := false;
  for i: index_t do
    if !found & row.ranges[i].used & row.ranges[i].start = row.next then
      found := true;
      clear_verdict(v, row.next);
      v.release := true;
      v.length := row.ranges[i].length;
      for k := 0 to MAX_LENGTH - 1 do
        if k < v.length then
          v.data[k] := buffer[beat_of(row.ranges[i], wrap(row.next + k))][lane_of(wrap(row.next + k))];
        end;
      end;
      row.next := wrap(row.next + row.ranges[i].length);
      free_range(row.ranges[i]);
      send(v);
    end;
  end;
  assert found "release chain entered without a range at N";
end;

function chain_waiting(row: row_t): boolean;
begin
  return exists i: index_t do row.ranges[i].used & row.ranges[i].start = row.next end;
end;

-- In-order segment at N
procedure release_segment(var row: row_t; var v: verdict_t; slot: slot_t; s: seq_t; length: length_t; value: byte_t);
var x: seq_t;
var b: byte_t;
var old_next: seq_t;
var start_offset: offset_t;
begin
  -- Merge buffered bytes by policy
  v.seq := s;
  v.length := length;
  for k := 0 to MAX_LENGTH - 1 do
    if k < length then
      x := wrap(s + k);
      v.data[k] := value;
      for i: index_t do
        if covers(row.ranges[i], x) then
          b := buffer[beat_of(row.ranges[i], x)][lane_of(x)];
          v.overlap := true;
          if b != value then
            v.mismatch := true;
          end;
          if !favor_new(slot) then
            v.data[k] := b;
          end;
        end;
      end;
    end;
  end;
  v.favor_new := v.overlap & favor_new(slot);
  send(v);

  -- Advance N, free and trim
  old_next := row.next;
  row.next := wrap(s + length);
  for i: index_t do
    if row.ranges[i].used then
      start_offset := distance(row.ranges[i].start, old_next);
      if start_offset < length then
        if start_offset + row.ranges[i].length <= length then
          free_range(row.ranges[i]);
        else
          trim_head(row.ranges[i], length - start_offset);
        end;
      end;
    end;
  end;
end;

-- Segment above N
procedure store_segment(var row: row_t; var v: verdict_t; slot: slot_t; s: seq_t; length: length_t; value: byte_t);
var x: seq_t;
var b: byte_t;
var inside: 0..RANGES;
var kept: 0..RANGES + 1;
var count: run_t;
var first: run_t;
var head: offset_t;
var new_range: range_t;
var slot_index: 0..RANGES;
var data: array [0..MAX_LENGTH - 1] of byte_t;
begin
  -- Find a range that holds the whole segment
  inside := 0;
  for i: index_t do
    if row.ranges[i].used & distance(s, row.ranges[i].start) < row.ranges[i].length
       & distance(s, row.ranges[i].start) + length <= row.ranges[i].length then
      inside := i;
    end;
  end;

  -- Segment inside one range
  if inside != 0 then
    for k := 0 to MAX_LENGTH - 1 do
      if k < length then
        x := wrap(s + k);
        b := buffer[beat_of(row.ranges[inside], x)][lane_of(x)];
        if b != value then
          v.mismatch := true;
        end;
        if favor_new(slot) then
          buffer[beat_of(row.ranges[inside], x)][lane_of(x)] := value;
        end;
      end;
    end;
    v.overlap := true;
    v.favor_new := favor_new(slot);
    v.buffered := true;
    send(v);
    return;
  end;

  -- Count the ranges left beside the new one
  kept := 1;
  for i: index_t do
    if row.ranges[i].used
       & !(distance(row.ranges[i].start, s) < length
           & distance(row.ranges[i].start, s) + row.ranges[i].length <= length) then
      kept := kept + 1;
    end;
  end;
  if kept > RANGES then
    v.drop_ranges := true;
    send(v);
    return;
  end;

  count := beat_count(s, length);
  first := find_run(count);
  if first < 0 then
    v.drop_space := true;
    send(v);
    return;
  end;

  -- Gather the bytes of the new range
  for k := 0 to MAX_LENGTH - 1 do
    if k < length then
      x := wrap(s + k);
      data[k] := value;
      for i: index_t do
        if covers(row.ranges[i], x) then
          b := buffer[beat_of(row.ranges[i], x)][lane_of(x)];
          v.overlap := true;
          if b != value then
            v.mismatch := true;
          end;
          if !favor_new(slot) then
            data[k] := b;
          end;
        end;
      end;
    end;
  end;
  v.favor_new := v.overlap & favor_new(slot);

  -- Allocate before any beat of this decision is freed
  for b2: beat_t do
    if b2 >= first & b2 < first + count then
      bitmap[b2] := true;
    end;
  end;
  pointer := (first + count) % BEATS;

  -- Free, trim at the head, trim at the tail
  for i: index_t do
    if row.ranges[i].used then
      head := distance(row.ranges[i].start, s);
      if head < length then
        if head + row.ranges[i].length <= length then
          free_range(row.ranges[i]);
        else
          trim_head(row.ranges[i], length - head);
        end;
      elsif distance(s, row.ranges[i].start) < row.ranges[i].length then
        trim_tail(row.ranges[i], distance(s, row.ranges[i].start));
      end;
    end;
  end;

  -- Place the new range in a free entry
  new_range.used := true;
  new_range.start := s;
  new_range.length := length;
  new_range.first := first;
  slot_index := 0;
  for i: index_t do
    if slot_index = 0 & !row.ranges[i].used then
      slot_index := i;
    end;
  end;
  row.ranges[slot_index] := new_range;
  for k := 0 to MAX_LENGTH - 1 do
    if k < length then
      x := wrap(s + k);
      buffer[beat_of(new_range, x)][lane_of(x)] := data[k];
    end;
  end;

  v.buffered := true;
  send(v);
end;

-- Decision of one segment
procedure decide_segment(var row: row_t; slot: slot_t; s0: seq_t; length0: length_t; value: byte_t);
var v: verdict_t;
var d: offset_t;
var s: seq_t;
var length: length_t;
begin
  clear_verdict(v, s0);
  if length0 = 0 then
    v.empty := true;
    send(v);
    return;
  end;

  if !row.valid then
    row.valid := true;
    row.next := s0;
    v.opened := true;
  end;

  s := s0;
  length := length0;
  d := offset(s0, row.next);
  if d < 0 then
    if -d >= length0 then
      v.duplicate := true;
      send(v);
      return;
    end;
    s := row.next;
    length := length0 + d;
    v.trimmed := true;
  end;

  if s = row.next then
    release_segment(row, v, slot, s, length, value);
  else
    store_segment(row, v, slot, s, length, value);
  end;
end;

procedure decide_open(var row: row_t; seq: seq_t);
begin
  free_row(row);
  row.valid := true;
  row.next := seq;
end;

procedure decide_close(var row: row_t);
begin
  free_row(row);
  row.valid := false;
  undefine row.next;
end;

-- Drop the contents of lanes that no range covers
procedure scrub();
var covered: boolean;
begin
  for b: beat_t do
    for l: lane_t do
      covered := false;
      for t: slot_t do
        for i: index_t do
          if table[t].ranges[i].used & b >= table[t].ranges[i].first
             & b < table[t].ranges[i].first + beat_count(table[t].ranges[i].start, table[t].ranges[i].length) then
            for k := 0 to MAX_LENGTH - 1 do
              if k < table[t].ranges[i].length
                 & beat_of(table[t].ranges[i], wrap(table[t].ranges[i].start + k)) = b
                 & lane_of(wrap(table[t].ranges[i].start + k)) = l then
                covered := true;
              end;
            end;
          end;
        end;
      end;
      if !covered then
        undefine buffer[b][l];
      end;
    end;
  end;
end;

-- Receiver check of the verdicts of one segment
procedure receive_segment(slot: slot_t; s0: seq_t; length0: length_t; value: byte_t);
var s: seq_t;
var length: length_t;
var d: offset_t;
var overlap: boolean;
var mismatch: boolean;
var x: seq_t;
var own: verdict_t;
var v: verdict_t;
var opened: boolean;
begin
  assert outbox.count >= 1 "segment without a verdict";
  own := outbox.verdicts[1];

  if length0 = 0 then
    assert outbox.count = 1 & own.empty & own.length = 0 & own.seq = s0
           & !own.opened & !own.buffered & !own.release "unexpected verdict for an empty segment";
    return;
  end;

  -- Trim by the receiver's own position
  opened := isundefined(expected[slot]);
  if opened then
    expected[slot] := s0;
  end;
  assert own.opened = opened "OPENED flag differs from the receiver";
  s := s0;
  length := length0;
  d := offset(s0, expected[slot]);
  if d < 0 then
    if -d >= length0 then
      assert outbox.count = 1 & own.duplicate & own.length = 0 & own.seq = s0
             & !own.buffered & !own.overlap "a duplicate was not reported as one";
      return;
    end;
    s := expected[slot];
    length := length0 + d;
  end;
  assert own.trimmed = (d < 0) "TRIMMED flag differs from the receiver";
  assert !own.duplicate "DUPLICATE for a segment with new bytes";

  -- Overlap and mismatch seen by the receiver
  overlap := false;
  mismatch := false;
  for k := 0 to MAX_LENGTH - 1 do
    if k < length then
      x := wrap(s + k);
      if !isundefined(ghost[slot][x]) then
        overlap := true;
        if ghost[slot][x] != value then
          mismatch := true;
        end;
      end;
    end;
  end;

  if own.drop_ranges | own.drop_space then
    assert outbox.count = 1 & own.length = 0 & own.seq = s0 & !own.buffered
           & !own.overlap & !own.mismatch "unexpected verdict for a dropped segment";
    assert !(own.drop_ranges & own.drop_space) "two drop flags";
    return;
  end;

  assert own.overlap = overlap "OVERLAP flag differs from the buffered bytes";
  assert own.mismatch = mismatch "MISMATCH flag differs from the buffered bytes";
  assert own.favor_new = (overlap & favor_new(slot)) "FAVOR_NEW flag is wrong";

  -- Record this copy of each byte
  for k := 0 to MAX_LENGTH - 1 do
    if k < length then
      x := wrap(s + k);
      if isundefined(ghost[slot][x]) | favor_new(slot) then
        ghost[slot][x] := value;
      end;
    end;
  end;

  if s = expected[slot] then
    assert !own.buffered & !own.release & own.length = length "in-order segment not released at once";
  else
    assert own.buffered & own.length = 0 & own.seq = s0 & outbox.count = 1 "unexpected verdict for a stored segment";
  end;

  -- Released bytes in order and by policy
  for n := 1 to outbox.count do
    v := outbox.verdicts[n];
    if v.length > 0 then
      assert v.seq = expected[slot] "release out of order";
      assert n = 1 | v.release "unexpected verdict after a release";
      for k := 0 to MAX_LENGTH - 1 do
        if k < v.length then
          x := wrap(v.seq + k);
          assert !isundefined(ghost[slot][x]) "released a byte that was never received";
          assert v.data[k] = ghost[slot][x] "released byte differs from the policy";
          undefine ghost[slot][x];
        end;
      end;
      expected[slot] := wrap(expected[slot] + v.length);
    else
      assert n = 1 "release of length 0";
    end;
  end;
end;
-- Receiver check of one release chain step
procedure receive_release(slot: slot_t);
var v: verdict_t;
var x: seq_t;
begin
  assert outbox.count = 1 "chain step without exactly one verdict";
  v := outbox.verdicts[1];
  assert v.release & v.length > 0 "unexpected verdict from a chain step";
  assert v.seq = expected[slot] "release out of order";
  for k := 0 to MAX_LENGTH - 1 do
    if k < v.length then
      x := wrap(v.seq + k);
      assert !isundefined(ghost[slot][x]) "released a byte that was never received";
      assert v.data[k] = ghost[slot][x] "released byte differs from the policy";
      undefine ghost[slot][x];
    end;
  end;
  expected[slot] := wrap(expected[slot] + v.length);
end;

-- Every chain has finished before the next operation is decided
function chains_finished(): boolean;
begin
  return forall t: slot_t do
    isundefined(expected[t]) | isundefined(ghost[t][expected[t]])
  end;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.op.valid := false;
end;

-- Freeze the rows read before a write to this slot
procedure before_write(slot: slot_t);
begin
  if compare.op.valid & compare.op.slot = slot & !compare.stale then
    compare.stale := true;
    compare.row := table[slot];
  end;
  if decide.op.valid & decide.op.slot = slot & !decide.stale then
    decide.stale := true;
    decide.row := table[slot];
  end;
end;

function row_read(stage: stage_t): row_t;
begin
  if stage.stale then
    return stage.row;
  end;
  return table[stage.op.slot];
end;

procedure apply_command(var row: row_t; op: op_t);
begin
  if op.kind = OPEN then
    decide_open(row, op.seq);
    undefine ghost[op.slot];
    expected[op.slot] := op.seq;
  else
    decide_close(row);
    undefine ghost[op.slot];
    undefine expected[op.slot];
  end;
  command_state := IDLE;
  clear_op(command);
end;

-- Decision and write-back (cycle 6)
procedure decide_stage();
var row: row_t;
var op: op_t;
begin
  op := decide.op;
  row := row_read(decide);
  clear_stage(decide);
  before_write(op.slot);
  if op.kind != CHAIN then
    assert chains_finished() "operation decided before the release chain finished";
  end;

  switch op.kind
  case SEGMENT:
    decide_segment(row, op.slot, op.seq, op.length, op.value);
    receive_segment(op.slot, op.seq, op.length, op.value);
  case CHAIN:
    chain_step(row);
    receive_release(op.slot);
  else
    apply_command(row, op);
  end;

  chain_pending := chain_waiting(row);
  if chain_pending then
    chain_slot := op.slot;
  else
    undefine chain_slot;
  end;

  -- Payload port work of the decision
  if exists n: 1..RANGES + 1 do
       n <= outbox.count & (outbox.verdicts[n].buffered | outbox.verdicts[n].release
                            | outbox.verdicts[n].overlap)
     end then
    payload_busy := PAYLOAD_WORK;
  end;

  assert queue + outbox.count <= QUEUE "release queue overflow";
  queue := queue + outbox.count;
  table[op.slot] := row;
  scrub();
  undefine outbox;
  outbox.count := 0;
end;

-- One core clock cycle
procedure cycle(offered: op_t);
var wrote: boolean;
var read: boolean;
var chain_first: boolean;
var op: op_t;
var in_ready: boolean;
var room: boolean;
begin
  wrote := decide.op.valid;
  if wrote then
    decide_stage();
  end;
  decide := compare;
  clear_stage(compare);

  -- Pick the row read of this cycle
  clear_op(op);
  room := queue + (decide.op.valid ? 1 : 0) < QUEUE;
  chain_first := chain_pending & (FAULT != 3 | !port.valid);
  if FAULT = 4 then
    chain_first := chain_pending & !port.valid;
  end;
  if (since_read >= SPACING | FAULT = 1) & room then
    if chain_first then
      op.valid := true;
      op.kind := CHAIN;
      op.slot := chain_slot;
      chain_pending := false;
      undefine chain_slot;
    elsif port.valid & !(FAULT != 3 & chain_pending) then
      op := port;
      clear_op(port);
    end;
  end;
  read := op.valid;
  assert !(read & wrote) "table read and write in one cycle";

  -- Bound the cycles in which an operation waits while the queue has room.
  -- This stands in for a liveness property, because Rumur's liveness proof
  -- does not finish in the time limit at this size.
  if read | !room | !(port.valid | chain_pending) then
    starved := 0;
  else
    starved := starved + 1;
    assert starved < SPACING "an operation waits for the table with the queue free";
  end;
  if read then
    compare.op := op;
    compare.stale := false;
    since_read := 1;
  elsif since_read < SPACING then
    since_read := since_read + 1;
  end;

  -- Free cycle carries plain reads, or a command done in place under fault 2
  if !read & !wrote & FAULT = 2 & command_state = WAITING then
    before_write(command.slot);
    apply_command(table[command.slot], command);
    scrub();
  end;

  -- Port register and spine skid register
  in_ready := !port.valid & payload_busy = 0;
  if in_ready & spine.valid then
    port := spine;
    clear_op(spine);
  end;

  -- Input stage spaces starts by three cycles, commands take a start
  if !spine.valid & input_gap >= SPACING & FAULT != 2 & command_state = WAITING then
    spine := command;
    command_state := INSERTED;
    input_gap := 1;
  elsif !spine.valid & input_gap >= SPACING & offered.valid then
    spine := offered;
    input_gap := 1;
  elsif input_gap < SPACING then
    input_gap := input_gap + 1;
  end;

  if payload_busy > 0 then
    payload_busy := payload_busy - 1;
  end;
end;

function start_of(slot: slot_t; delta: delta_t): seq_t;
begin
  if isundefined(expected[slot]) then
    return 0;
  end;
  return wrap(expected[slot] + delta);
end;

startstate
begin
  for t: slot_t do
    undefine table[t];
    table[t].valid := false;
    for i: index_t do
      table[t].ranges[i].used := false;
    end;
    undefine expected[t];
    undefine ghost[t];
  end;
  for b: beat_t do
    bitmap[b] := false;
    undefine buffer[b];
  end;
  pointer := 0;
  input_gap := SPACING;
  clear_op(spine);
  clear_op(port);
  since_read := SPACING;
  starved := 0;
  clear_stage(compare);
  clear_stage(decide);
  chain_pending := false;
  undefine chain_slot;
  payload_busy := 0;
  queue := 0;
  command_state := IDLE;
  clear_op(command);
  segments_left := SEGMENTS;
  commands_left := COMMANDS;
  undefine outbox;
  outbox.count := 0;
end;

rule "cycle"
  true
==>
var op: op_t;
begin
  clear_op(op);
  cycle(op);
end;

-- Segments near the slot's next byte, so that they trim, fill holes, store
-- and overlap
ruleset slot: slot_t; delta: delta_t; length: 1..MAX_LENGTH; value: byte_t do
  rule "cycle with a segment"
    segments_left > 0 & !spine.valid & input_gap >= SPACING
    & !(command_state = WAITING & FAULT != 2) & (isundefined(expected[slot]) -> delta = 0)
  ==>
  var op: op_t;
  begin
    segments_left := segments_left - 1;
    op.valid := true;
    op.kind := SEGMENT;
    op.slot := slot;
    op.seq := start_of(slot, delta);
    op.length := length;
    op.value := value;
    cycle(op);
  end;
endruleset;

rule "release bus takes a verdict"
  queue > 0
==>
begin
  queue := queue - 1;
end;

-- Register port writes a slot command at any time
ruleset slot: slot_t; delta: delta_t; kind: kind_t do
  rule "slot command"
    commands_left > 0 & command_state = IDLE & (kind = OPEN | kind = CLOSE)
    & ((kind = CLOSE | isundefined(expected[slot])) -> delta = 0)
  ==>
  begin
    commands_left := commands_left - 1;
    command.valid := true;
    command.kind := kind;
    command.slot := slot;
    if kind = OPEN then
      command.seq := start_of(slot, delta);
    end;
    command_state := WAITING;
  end;
endruleset;

function chain_open(t: slot_t): boolean;
begin
  return (chain_pending & chain_slot = t)
         | (compare.op.valid & compare.op.kind = CHAIN & compare.op.slot = t)
         | (decide.op.valid & decide.op.kind = CHAIN & decide.op.slot = t);
end;

function owners(b: beat_t): owner_count_t;
var n: owner_count_t;
begin
  n := 0;
  for t: slot_t do
    for i: index_t do
      if table[t].ranges[i].used & b >= table[t].ranges[i].first
         & b < table[t].ranges[i].first + beat_count(table[t].ranges[i].start, table[t].ranges[i].length) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function buffered_at(t: slot_t; x: seq_t): boolean;
begin
  return exists i: index_t do covers(table[t].ranges[i], x) end;
end;

invariant "ownership"
  forall b: beat_t do
    (bitmap[b] -> owners(b) = 1) & (!bitmap[b] -> owners(b) = 0)
  end;

invariant "ranges above N"
  forall t: slot_t do forall i: index_t do
    table[t].ranges[i].used ->
      (table[t].valid
       & (distance(table[t].ranges[i].start, table[t].next) >= 1 | chain_open(t))
       & distance(table[t].ranges[i].start, table[t].next) <= HALF + MAX_LENGTH - 2)
  end end;

invariant "data"
  forall t: slot_t do forall x: seq_t do
    (isundefined(ghost[t][x]) = !buffered_at(t, x))
    & (!isundefined(ghost[t][x]) ->
        exists i: index_t do
          covers(table[t].ranges[i], x)
          & !isundefined(buffer[beat_of(table[t].ranges[i], x)][lane_of(x)])
          & buffer[beat_of(table[t].ranges[i], x)][lane_of(x)] = ghost[t][x]
        end)
  end end;

invariant "order"
  forall t: slot_t do
    table[t].valid = !isundefined(expected[t])
    & (table[t].valid -> table[t].next = expected[t])
  end;


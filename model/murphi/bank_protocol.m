-- Bank command protocol

const
  BINS: 2;
  PADS: 2;
  HITS: 3;
  NOISE_DEPTH: 3;
  HIT_DEPTH: 4;
  WINDOW_DEPTH: 2;
  NOISE_LIMIT: 1;

  -- Design choices, each shown to be needed by a counterexample when set false
  JOIN_MARKERS: true;
  OWN_FLAGS: true;
  DRAIN_FIRST: true;

type
  bin_t: 0..BINS-1;
  pad_t: 0..PADS-1;
  count_t: 0..HITS;
  sum_t: -HITS..HITS;
  epoch_t: 0..1;
  period_t: 0..1;

  message_kind: enum { HIT, MARKER, SCAN };
  message_t: record
    kind: message_kind;
    bin: bin_t;
    epoch: epoch_t;
    period: period_t;
  end;

  noise_queue_t: record
    entries: array [0..NOISE_DEPTH-1] of message_t;
    count: 0..NOISE_DEPTH;
  end;

  command_kind: enum { HIT_COMMAND, CLEAR_COMMAND };
  command_t: record
    kind: command_kind;
    bin: bin_t;
    epoch: epoch_t;
  end;

  window_kind: enum { WINDOW_READ, READ_CLEAR };
  window_t: record
    kind: window_kind;
    bin: bin_t;
  end;

  bin_state: enum { OPEN, ADDED, LEFT };
  phase_t: enum { RUNNING, DRAINING, SWEEPING, DONE };

var
  -- merge and its ghost counts
  phase: phase_t;
  epoch: epoch_t;
  hits_left: count_t;
  next_close: 0..BINS;
  scan_sent: boolean;
  in_flight: array [bin_t] of count_t;
  admitted: array [bin_t] of count_t;

  -- noise banks
  noise_queue: array [pad_t] of noise_queue_t;
  noise_count: array [pad_t] of count_t;
  noise_mask: array [pad_t] of boolean;
  noise_period: array [pad_t] of period_t;
  marker_forwarded: array [bin_t] of boolean;

  -- accumulation bank
  hit_queue: array [0..HIT_DEPTH-1] of command_t;
  hit_count: 0..HIT_DEPTH;
  window_list: array [0..WINDOW_DEPTH-1] of window_t;
  window_count: 0..WINDOW_DEPTH;
  window_pending: boolean;
  window_bin: bin_t;
  word: array [bin_t] of count_t;
  flag: array [bin_t] of boolean;
  state: array [bin_t] of bin_state;
  sum: sum_t;
  sweep_next: 0..BINS;

-- Queue procedures

procedure push_noise(pad: pad_t; message: message_t);
begin
  assert noise_queue[pad].count < NOISE_DEPTH "noise queue overflow";
  noise_queue[pad].entries[noise_queue[pad].count] := message;
  noise_queue[pad].count := noise_queue[pad].count + 1;
end;

procedure pop_noise(pad: pad_t);
begin
  for i: 0..NOISE_DEPTH-2 do
    if i + 1 < noise_queue[pad].count then
      noise_queue[pad].entries[i] := noise_queue[pad].entries[i + 1];
    end;
  end;
  noise_queue[pad].count := noise_queue[pad].count - 1;
  undefine noise_queue[pad].entries[noise_queue[pad].count];
end;

procedure push_command(kind: command_kind; bin: bin_t; message_epoch: epoch_t);
begin
  assert hit_count < HIT_DEPTH "bank queue overflow";
  hit_queue[hit_count].kind := kind;
  hit_queue[hit_count].bin := bin;
  hit_queue[hit_count].epoch := message_epoch;
  hit_count := hit_count + 1;
end;

procedure pop_command();
begin
  for i: 0..HIT_DEPTH-2 do
    if i + 1 < hit_count then
      hit_queue[i] := hit_queue[i + 1];
    end;
  end;
  hit_count := hit_count - 1;
  undefine hit_queue[hit_count];
end;

procedure push_window(kind: window_kind; bin: bin_t);
begin
  window_list[window_count].kind := kind;
  window_list[window_count].bin := bin;
  window_count := window_count + 1;
end;

procedure pop_window();
begin
  if window_count = 2 then
    window_list[0] := window_list[1];
  end;
  window_count := window_count - 1;
  undefine window_list[window_count];
end;

function hit_queued(bin: bin_t): boolean;
begin
  return exists i: 0..HIT_DEPTH-1 do
    i < hit_count & hit_queue[i].kind = HIT_COMMAND & hit_queue[i].bin = bin
  end;
end;

function bins_in_epoch(): 0..BINS;
begin
  return (epoch = 0 ? BINS : 1);
end;

function all_empty(): boolean;
begin
  return noise_queue[0].count = 0 & noise_queue[1].count = 0 & hit_count = 0
         & window_count = 0 & !window_pending;
end;

-- Marker reaches the bank

procedure marker_arrives(bin: bin_t);
var leaving_flag: boolean;
begin
  assert state[bin] = OPEN "marker for a bin that is not open";
  window_pending := true;
  window_bin := bin;

  if flag[bin] then
    push_window(WINDOW_READ, bin);
  else
    state[bin] := ADDED;
  end;

  if bin > 0 then
    leaving_flag := (OWN_FLAGS ? flag[bin - 1] : flag[bin]);
    if leaving_flag then
      push_window(READ_CLEAR, bin - 1);
    else
      state[bin - 1] := LEFT;
    end;
  end;
end;

startstate "after sweep"
begin
  phase := RUNNING;
  epoch := 0;
  hits_left := HITS;
  next_close := 0;
  scan_sent := false;
  window_pending := false;
  undefine window_bin;
  sum := 0;
  hit_count := 0;
  window_count := 0;
  undefine hit_queue;
  undefine window_list;
  undefine sweep_next;
  for pad: pad_t do
    noise_queue[pad].count := 0;
    undefine noise_queue[pad].entries;
    noise_count[pad] := 0;
    noise_mask[pad] := false;
    noise_period[pad] := 0;
  end;
  for bin: bin_t do
    in_flight[bin] := 0;
    admitted[bin] := 0;
    word[bin] := 0;
    flag[bin] := false;
    state[bin] := OPEN;
    marker_forwarded[bin] := false;
  end;
end;

-- Merge: accept a hit

ruleset bin: bin_t; pad: pad_t do
  rule "merge accepts a hit"
    phase = RUNNING & hits_left > 0 & bin >= next_close & bin < bins_in_epoch()
    & noise_queue[pad].count < NOISE_DEPTH
  ==>
  var message: message_t;
  begin
    message.kind := HIT;
    message.bin := bin;
    message.epoch := epoch;
    message.period := (scan_sent ? 1 : 0);
    push_noise(pad, message);
    in_flight[bin] := in_flight[bin] + 1;
    hits_left := hits_left - 1;
  end;
end;

-- Merge: close a bin

rule "merge closes a bin"
  phase = RUNNING & next_close < bins_in_epoch()
  & noise_queue[0].count < NOISE_DEPTH & noise_queue[1].count < NOISE_DEPTH
==>
var message: message_t;
begin
  message.kind := MARKER;
  message.bin := next_close;
  undefine message.epoch;
  undefine message.period;
  push_noise(0, message);
  push_noise(1, message);
  next_close := next_close + 1;
end;

-- Rate period ends

rule "scan starts"
  phase = RUNNING & epoch = 0 & !scan_sent
  & noise_queue[0].count < NOISE_DEPTH & noise_queue[1].count < NOISE_DEPTH
==>
var message: message_t;
begin
  message.kind := SCAN;
  undefine message.bin;
  undefine message.epoch;
  undefine message.period;
  push_noise(0, message);
  push_noise(1, message);
  scan_sent := true;
end;

-- Restart written

rule "restart"
  phase = RUNNING & epoch = 0
==>
begin
  phase := DRAINING;
end;

-- Noise bank: hit at the head

ruleset pad: pad_t do
  rule "noise bank takes a hit"
    noise_queue[pad].count > 0 & noise_queue[pad].entries[0].kind = HIT
    & (noise_mask[pad] | hit_count < HIT_DEPTH)
  ==>
  var message: message_t;
  begin
    message := noise_queue[pad].entries[0];
    pop_noise(pad);
    assert message.period = noise_period[pad] "hit judged in the wrong rate period";
    if noise_count[pad] < HITS then
      noise_count[pad] := noise_count[pad] + 1;
    end;

    cover "hit counted in the new rate period" message.period = 1;
    cover "marker waits while the other noise queue drains"
      noise_queue[1 - pad].count > 0 & noise_queue[1 - pad].entries[0].kind = MARKER;
    if noise_mask[pad] then
      cover "masked hit dropped" true;
      if message.epoch = epoch then
        in_flight[message.bin] := in_flight[message.bin] - 1;
      end;
    else
      push_command(HIT_COMMAND, message.bin, message.epoch);
      flag[message.bin] := true;
    end;
  end;
end;

-- Noise bank: scan at the head

ruleset pad: pad_t do
  rule "noise bank scans"
    noise_queue[pad].count > 0 & noise_queue[pad].entries[0].kind = SCAN
  ==>
  begin
    pop_noise(pad);
    noise_mask[pad] := noise_count[pad] > NOISE_LIMIT;
    noise_count[pad] := 0;
    noise_period[pad] := 1;
  end;
end;

-- Dispatch: close marker

ruleset pad: pad_t do
  rule "dispatch forwards a marker"
    noise_queue[pad].count > 0 & noise_queue[pad].entries[0].kind = MARKER
    & (JOIN_MARKERS
       -> noise_queue[1 - pad].count > 0 & noise_queue[1 - pad].entries[0].kind = MARKER)
    & (marker_forwarded[noise_queue[pad].entries[0].bin] | window_count = 0 & !window_pending)
  ==>
  var bin: bin_t;
  begin
    bin := noise_queue[pad].entries[0].bin;
    pop_noise(pad);
    if JOIN_MARKERS then
      assert noise_queue[1 - pad].entries[0].bin = bin "markers of two bins meet at the dispatch";
      pop_noise(1 - pad);
      marker_arrives(bin);
    elsif marker_forwarded[bin] then
      marker_forwarded[bin] := false;
    else
      marker_forwarded[bin] := true;
      marker_arrives(bin);
    end;
  end;
end;

-- Bank: oldest queued command

rule "bank runs the oldest command"
  hit_count > 0
==>
var command: command_t;
begin
  command := hit_queue[0];
  pop_command();
  if command.kind = HIT_COMMAND then
    if command.epoch != epoch then
      error "hit from before the restart reaches a cleared word";
    end;
    assert state[command.bin] = OPEN "hit reaches a bin whose window was read";
    word[command.bin] := word[command.bin] + 1;
    admitted[command.bin] := admitted[command.bin] + 1;
    in_flight[command.bin] := in_flight[command.bin] - 1;
  else
    word[command.bin] := 0;
    flag[command.bin] := false;
    state[command.bin] := OPEN;
  end;
end;

-- Bank: window command, which may pass hits of other bins

rule "bank runs a window command"
  window_count > 0 & !hit_queued(window_list[0].bin)
==>
var command: window_t;
begin
  command := window_list[0];
  cover "window command passes a queued hit" hit_count > 0;
  pop_window();
  if command.kind = WINDOW_READ then
    assert in_flight[command.bin] = 0 "window read before every hit of its bin";
    assert state[command.bin] = OPEN "window read of a bin twice";
    sum := sum + word[command.bin];
    state[command.bin] := ADDED;
  else
    assert state[command.bin] = ADDED "read-and-clear of a bin that was never added";
    cover "leaving bin subtracts a count" word[command.bin] > 0;
    sum := sum - word[command.bin];
    word[command.bin] := 0;
    flag[command.bin] := false;
    state[command.bin] := LEFT;
  end;
end;

-- Window engine takes the sum

rule "window sum taken"
  window_pending & window_count = 0
==>
begin
  assert sum = admitted[window_bin] "window sum differs from the hits of its bin";
  assert in_flight[window_bin] = 0 "hit of a closed bin still in flight";
  window_pending := false;
  undefine window_bin;
end;

-- Restart: drain, then sweep

rule "sweep starts"
  phase = DRAINING & (DRAIN_FIRST -> all_empty())
==>
begin
  cover "restart after hits" admitted[0] + admitted[1] > 0;
  phase := SWEEPING;
  epoch := 1;
  sweep_next := 0;
  sum := 0;
  window_pending := false;
  undefine window_bin;
  hits_left := 1;
  next_close := 0;
  for bin: bin_t do
    in_flight[bin] := 0;
    admitted[bin] := 0;
    marker_forwarded[bin] := false;
  end;
end;

rule "sweep clears a word"
  phase = SWEEPING & sweep_next < BINS & hit_count < HIT_DEPTH
==>
begin
  push_command(CLEAR_COMMAND, sweep_next, epoch);
  sweep_next := sweep_next + 1;
end;

rule "sweep ends"
  phase = SWEEPING & sweep_next = BINS & hit_count = 0
==>
begin
  phase := RUNNING;
  undefine sweep_next;
end;

-- Scenario ends

rule "scenario ends"
  phase = RUNNING & next_close = bins_in_epoch() & all_empty()
==>
begin
  phase := DONE;
end;

rule "rest"
  phase = DONE
==>
begin
end;

-- Properties

invariant "every word holds its own hits"
  forall bin: bin_t do
    phase = SWEEPING | state[bin] = LEFT | word[bin] = admitted[bin]
  end;

invariant "a left bin is empty"
  forall bin: bin_t do
    phase = SWEEPING | state[bin] != LEFT | word[bin] = 0
  end;

invariant "flag set while the word holds hits"
  forall bin: bin_t do
    phase = SWEEPING | word[bin] = 0 | flag[bin]
  end;

liveness "every scenario ends" phase = DONE;

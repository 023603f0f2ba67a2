-- Bank read-modify-write pipeline

const
  DEPTH: 4;
  HITS: 4;
  COUNT_MAX: 2;
  RING: 4;
  WORDS: 4;

  -- Design choices, each shown to be needed by a counterexample when changed
  FORWARD_WRITES: 2;
  SUPPRESS_READ: true;

type
  bin_t: -1..2;
  closing_t: 0..1;
  hit_bin_t: 0..2;
  word_t: 0..WORDS-1;
  value_t: 0..COUNT_MAX;
  sum_t: -2*COUNT_MAX..2*COUNT_MAX;

  command_kind: enum { HIT, READ, READ_CLEAR, CLEAR_WORD };
  command_t: record
    kind: command_kind;
    bin: bin_t;
  end;

  stage_t: record
    valid: boolean;
    kind: command_kind;
    bin: bin_t;
    data: value_t;
    expected: value_t;
  end;

  write_t: record
    valid: boolean;
    bin: bin_t;
    data: value_t;
  end;

  input_kind: enum { NONE, HIT_IN, MARKER_IN, CLEAR_IN };
  input_t: record
    kind: input_kind;
    bin: bin_t;
  end;

  phase_t: enum { SWEEPING, RUNNING, DONE };

var
  -- dispatch side
  phase: phase_t;
  input: input_t;
  sweep_next: 0..WORDS;
  presented_close: 0..2;
  hits_left: 0..HITS;
  hits: array [hit_bin_t] of 0..HITS;

  -- queue, window commands and occupancy flags
  queue: array [0..DEPTH-1] of command_t;
  queue_count: 0..DEPTH;
  capacity: 1..DEPTH;
  window: array [0..1] of command_t;
  window_count: 0..2;
  flags: array [0..RING-1] of boolean;

  -- pipeline: issue edge, read-data register, writes in flight
  read_stage: stage_t;
  update_stage: stage_t;
  newer_write: write_t;
  older_write: write_t;
  memory: array [word_t] of value_t;

  -- window sum and its check
  sum: sum_t;
  window_open: boolean;
  window_bin: closing_t;
  window_left: 0..2;

  -- architectural value of every word after the commands issued so far
  architectural: array [word_t] of value_t;

function word_of(bin: bin_t): word_t;
begin
  return bin + 1;
end;

function ring_of(bin: bin_t): 0..RING-1;
begin
  return (bin + RING) % RING;
end;

function saturated(count: 0..HITS): value_t;
begin
  return (count > COUNT_MAX ? COUNT_MAX : count);
end;

function reads(kind: command_kind): boolean;
begin
  return kind != CLEAR_WORD;
end;

function writes(kind: command_kind): boolean;
begin
  return kind != READ;
end;

function hit_queued(bin: bin_t): boolean;
begin
  return exists i: 0..DEPTH-1 do
    i < queue_count & queue[i].kind = HIT & queue[i].bin = bin
  end;
end;

function window_eligible(): boolean;
begin
  return window_count > 0 & !hit_queued(window[0].bin);
end;

-- 0 issues nothing, 1 the queue head, 2 the window head
function issue_source(choice: 0..1): 0..2;
begin
  if queue_count > 0 & window_eligible() then
    return (choice = 0 ? 1 : 2);
  elsif queue_count > 0 then
    return 1;
  elsif window_eligible() then
    return 2;
  else
    return 0;
  end;
end;

function input_taken(source: 0..2): boolean;
begin
  switch input.kind
  case NONE:
    return true;
  case HIT_IN, CLEAR_IN:
    return queue_count < capacity | source = 1;
  case MARKER_IN:
    return !window_open & window_count = 0;
  end;
end;

function next_input_allowed(kind: input_kind; bin: hit_bin_t): boolean;
begin
  switch kind
  case NONE:
    return bin = 0;
  case CLEAR_IN:
    return phase = SWEEPING & sweep_next < WORDS & bin = 0;
  case HIT_IN:
    return phase = RUNNING & hits_left > 0 & bin >= presented_close;
  case MARKER_IN:
    return phase = RUNNING & presented_close < 2 & bin = presented_close;
  end;
end;

procedure pop_queue();
begin
  for i: 0..DEPTH-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure pop_window();
begin
  if window_count = 2 then
    window[0] := window[1];
  end;
  window_count := window_count - 1;
  undefine window[window_count];
end;

procedure push_window(kind: command_kind; bin: bin_t);
begin
  window[window_count].kind := kind;
  window[window_count].bin := bin;
  window_count := window_count + 1;
  window_left := window_left + 1;
end;

-- Two closes never fill four entries, so a smaller capacity stands in for a queue that earlier bins left partly full.
ruleset limit: 1..DEPTH do
startstate "power-up"
begin
  capacity := limit;
  phase := SWEEPING;
  input.kind := NONE;
  undefine input.bin;
  sweep_next := 0;
  presented_close := 0;
  hits_left := HITS;
  for bin: hit_bin_t do
    hits[bin] := 0;
  end;
  undefine queue;
  queue_count := 0;
  undefine window;
  window_count := 0;
  for i: 0..RING-1 do
    flags[i] := false;
  end;
  undefine read_stage;
  read_stage.valid := false;
  undefine update_stage;
  update_stage.valid := false;
  undefine newer_write;
  newer_write.valid := false;
  undefine older_write;
  older_write.valid := false;
  undefine memory;
  undefine architectural;
  sum := 0;
  window_open := false;
  undefine window_bin;
  window_left := 0;
end;
end;

-- One rising edge of clk

ruleset choice: 0..1; next_kind: input_kind; next_bin: hit_bin_t do
  rule "clock edge"
    phase != DONE
    & (choice = 0 | queue_count > 0 & window_eligible())
    & (input_taken(issue_source(choice))
       ? next_input_allowed(next_kind, next_bin)
       : next_kind = NONE & next_bin = 0)
  ==>
  var
    source: 0..2;
    value: value_t;
    write_data: value_t;
    update_writes: boolean;
    issued: stage_t;
    command: command_t;
    read_enable: boolean;
    written: write_t;
  begin

    -- Update stage: newest in-flight write, else the read-data register
    update_writes := false;
    if update_stage.valid then
      if newer_write.valid & newer_write.bin = update_stage.bin then
        cover "value forwarded from the newer write" reads(update_stage.kind);
        value := newer_write.data;
      elsif FORWARD_WRITES = 2 & older_write.valid & older_write.bin = update_stage.bin then
        cover "value forwarded from the older write" reads(update_stage.kind);
        cover "suppressed read replaced by the older write" isundefined(update_stage.data);
        value := older_write.data;
      elsif reads(update_stage.kind) then
        assert !isundefined(update_stage.data) "update stage uses an unknown read value";
        value := update_stage.data;
      end;

      if reads(update_stage.kind) then
        assert value = update_stage.expected "update stage uses a stale word value";
      end;

      switch update_stage.kind
      case HIT:
        cover "hit saturates" value = COUNT_MAX;
        write_data := (value = COUNT_MAX ? COUNT_MAX : value + 1);
      case READ:
        sum := sum + value;
      case READ_CLEAR:
        cover "leaving bin subtracts a count" value > 0;
        sum := sum - value;
        write_data := 0;
      case CLEAR_WORD:
        write_data := 0;
      end;
      update_writes := writes(update_stage.kind);
      if update_stage.kind = READ | update_stage.kind = READ_CLEAR then
        window_left := window_left - 1;
      end;
    end;

    -- Issue stage: choose a command
    source := issue_source(choice);
    undefine issued;
    issued.valid := false;
    if source = 1 then
      command := queue[0];
      pop_queue();
    elsif source = 2 then
      cover "window command passes a queued hit" queue_count > 0;
      command := window[0];
      pop_window();
    end;

    if source != 0 then
      issued.valid := true;
      issued.kind := command.kind;
      issued.bin := command.bin;
      if reads(command.kind) then
        issued.expected := architectural[word_of(command.bin)];
      end;

      switch command.kind
      case HIT:
        architectural[word_of(command.bin)] :=
          (issued.expected = COUNT_MAX ? COUNT_MAX : issued.expected + 1);
      case READ_CLEAR:
        architectural[word_of(command.bin)] := 0;
        flags[ring_of(command.bin)] := false;
      case CLEAR_WORD:
        architectural[word_of(command.bin)] := 0;
      else
      end;
    end;

    -- Macro read on port A, not issued against a same-edge write to the same word
    read_enable := issued.valid & reads(issued.kind);
    if read_enable & SUPPRESS_READ & update_writes & update_stage.bin = issued.bin then
      read_enable := false;
    end;
    if read_enable then
      if update_writes & update_stage.bin = issued.bin then
        undefine issued.data;
        undefine memory[word_of(issued.bin)];
      elsif isundefined(memory[word_of(issued.bin)]) then
        undefine issued.data;
      else
        issued.data := memory[word_of(issued.bin)];
      end;
    end;

    -- Macro write on port B
    undefine written;
    written.valid := false;
    if update_writes then
      if !(read_enable & update_stage.bin = issued.bin) then
        memory[word_of(update_stage.bin)] := write_data;
      end;
      written.valid := true;
      written.bin := update_stage.bin;
      written.data := write_data;
    end;

    -- Shift the pipeline
    older_write := newer_write;
    newer_write := written;
    update_stage := read_stage;
    read_stage := issued;

    -- Take the dispatch input
    cover "hit stalls at a full queue" input.kind = HIT_IN & !input_taken(source);
    cover "marker waits for the previous window" input.kind = MARKER_IN & !input_taken(source);
    if input_taken(source) then
      switch input.kind
      case HIT_IN:
        queue[queue_count].kind := HIT;
        queue[queue_count].bin := input.bin;
        queue_count := queue_count + 1;
        flags[ring_of(input.bin)] := true;
      case CLEAR_IN:
        queue[queue_count].kind := CLEAR_WORD;
        queue[queue_count].bin := input.bin;
        queue_count := queue_count + 1;
      case MARKER_IN:
        window_open := true;
        window_bin := input.bin;
        if flags[ring_of(input.bin)] then
          push_window(READ, input.bin);
        end;
        if flags[ring_of(input.bin - 1)] then
          push_window(READ_CLEAR, input.bin - 1);
        end;
      else
      end;

      -- Present the next input
      input.kind := next_kind;
      undefine input.bin;
      switch next_kind
      case CLEAR_IN:
        input.bin := sweep_next - 1;
        sweep_next := sweep_next + 1;
        if sweep_next = WORDS then
          phase := RUNNING;
        end;
      case HIT_IN:
        input.bin := next_bin;
        hits[next_bin] := hits[next_bin] + 1;
        hits_left := hits_left - 1;
      case MARKER_IN:
        input.bin := next_bin;
        presented_close := presented_close + 1;
      else
      end;
    end;

    -- Window engine takes the sum once every window command has left the update stage
    if window_open & window_left = 0 then
      assert sum = saturated(hits[window_bin]) "window sum differs from the hits of its bin";
      window_open := false;
      undefine window_bin;
    end;
  end;
end;

rule "scenario ends"
  phase = RUNNING & presented_close = 2 & input.kind = NONE
  & queue_count = 0 & window_count = 0 & !window_open
  & !read_stage.valid & !update_stage.valid
==>
begin
  assert memory[word_of(-1)] = 0 "leaving bin of the first close was written";
  assert memory[word_of(0)] = 0 "read-and-clear left a count behind";
  assert memory[word_of(1)] = saturated(hits[1]) "closed bin lost or gained a hit";
  assert memory[word_of(2)] = saturated(hits[2]) "open bin lost or gained a hit";
  assert forall bin: 1..2 do hits[bin] = 0 | flags[ring_of(bin)] end "occupancy flag of a bin with hits lost";
  phase := DONE;
end;

rule "rest"
  phase = DONE
==>
begin
end;

-- Properties

invariant "every written word matches its architectural value"
  read_stage.valid | update_stage.valid
  | forall word: word_t do
      isundefined(architectural[word])
      | !isundefined(memory[word]) & memory[word] = architectural[word]
    end;

liveness "every scenario ends" phase = DONE;

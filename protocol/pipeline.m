-- FIFO prefetch, merge select and credit return

const
  SOURCES: 2;
  WORDS: 3;
  CREDITS: 2;
  SIDE_CREDITS: 1;
  SEQ_MOD: 16;
  HALF: 8;
  WINDOW: 6;
  CREDIT_STAGES: 3;
  CREDIT_BOUND: 4;

type
  source_t: 0..SOURCES - 1;
  seq_t: 0..SEQ_MOD - 1;
  address_t: 0..WORDS - 1;
  candidate_t: enum { HEAD0, HEAD1, READ_DATA };

  slot_t: record
    valid: boolean;
    seq: seq_t;
  end;

  fifo_t: record
    word: array [address_t] of seq_t;
    write_pointer: address_t;
    read_pointer: address_t;
    stored: 0..WORDS;
    read_data: slot_t;
    head: array [0..1] of slot_t;
    match: boolean;
  end;

  input_t: record
    valid: boolean;
    source: source_t;
    seq: seq_t;
  end;

var
  fifo: array [source_t] of fifo_t;
  input: input_t;
  credits: array [source_t] of 0..CREDITS;
  credit_stage: array [source_t] of array [0..CREDIT_STAGES - 1] of boolean;
  synced: boolean;
  expected: seq_t;
  fresh: boolean;
  owed: array [source_t] of array [1..CREDIT_BOUND] of boolean;
  last_out: seq_t;
  last_taken: source_t;
  repeated_take: boolean;

-- Wrap arithmetic

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function behind(p: seq_t; q: seq_t): boolean;
begin
  return distance(p, q) >= 1 & distance(p, q) <= HALF - 1;
end;

function successor(n: seq_t): seq_t;
begin
  return (n + 1) % SEQ_MOD;
end;

function older(n: seq_t): seq_t;
begin
  return (n + SEQ_MOD - 1) % SEQ_MOD;
end;

function has_head(s: source_t): boolean;
begin
  return fifo[s].head[0].valid;
end;

function head(s: source_t): seq_t;
begin
  return fifo[s].head[0].seq;
end;

function all_heads(): boolean;
begin
  return forall s: source_t do has_head(s) end;
end;

function any_head(): boolean;
begin
  return exists s: source_t do has_head(s) end;
end;

function oldest_from(reference: seq_t): seq_t;
var
  best: seq_t;
  found: boolean;
begin
  found := false;
  for s: source_t do
    if has_head(s) then
      if !found | distance(reference, head(s)) < distance(reference, best) then
        best := head(s);
        found := true;
      end;
    end;
  end;
  return best;
end;

function resync_target(): seq_t;
var
  r: seq_t;
  found: boolean;
begin
  found := false;
  for s: source_t do
    if has_head(s) & !found then
      r := head(s);
      found := true;
    end;
  end;
  return oldest_from((r + HALF) % SEQ_MOD);
end;

-- Give source 0 the full credit count and the others one credit each, to
-- keep the run short

function credit_total(s: source_t): 0..CREDITS;
begin
  if s = 0 then
    return CREDITS;
  end;
  return SIDE_CREDITS;
end;

function occupancy(s: source_t): 0..WORDS + 4;
var
  total: 0..WORDS + 4;
begin
  total := fifo[s].stored;
  if fifo[s].read_data.valid then
    total := total + 1;
  end;
  for k := 0 to 1 do
    if fifo[s].head[k].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function credits_in_flight(s: source_t): 0..CREDIT_STAGES + 1;
var
  total: 0..CREDIT_STAGES + 1;
begin
  total := 0;
  for k := 0 to CREDIT_STAGES - 1 do
    if credit_stage[s][k] then
      total := total + 1;
    end;
  end;
  if input.valid then
    if input.source = s then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Keep every live number inside the comparison window

function fits_window(n: seq_t): boolean;
begin
  for s: source_t do
    for a: address_t do
      if !isundefined(fifo[s].word[a]) then
        if distance(fifo[s].word[a], n) > WINDOW then
          return false;
        end;
      end;
    end;
    if fifo[s].read_data.valid then
      if distance(fifo[s].read_data.seq, n) > WINDOW then
        return false;
      end;
    end;
    for k := 0 to 1 do
      if fifo[s].head[k].valid then
        if distance(fifo[s].head[k].seq, n) > WINDOW then
          return false;
        end;
      end;
    end;
  end;
  if input.valid then
    if distance(input.seq, n) > WINDOW then
      return false;
    end;
  end;
  if synced then
    if distance(expected, n) > HALF - 1 then
      return false;
    end;
  end;
  return true;
end;

-- Number every record relative to the next one to be issued

procedure renumber();
begin
  for s: source_t do
    for a: address_t do
      if !isundefined(fifo[s].word[a]) then
        fifo[s].word[a] := older(fifo[s].word[a]);
      end;
    end;
    if fifo[s].read_data.valid then
      fifo[s].read_data.seq := older(fifo[s].read_data.seq);
    end;
    for k := 0 to 1 do
      if fifo[s].head[k].valid then
        fifo[s].head[k].seq := older(fifo[s].head[k].seq);
      end;
    end;
  end;
  if input.valid then
    input.seq := older(input.seq);
  end;
  if synced then
    expected := older(expected);
  end;
  if !isundefined(last_out) then
    last_out := older(last_out);
  end;
end;

-- Move the expected number forward past lost records

procedure skip_to(target: seq_t);
begin
  assert behind(expected, target) "expected number moved backward";
  expected := target;
  if !isundefined(last_out) then
    last_out := older(target);
  end;
end;

startstate "after core reset"
begin
  for s: source_t do
    undefine fifo[s].word;
    fifo[s].write_pointer := 0;
    fifo[s].read_pointer := 0;
    fifo[s].stored := 0;
    fifo[s].read_data.valid := false;
    undefine fifo[s].read_data.seq;
    for k := 0 to 1 do
      fifo[s].head[k].valid := false;
      undefine fifo[s].head[k].seq;
    end;
    undefine fifo[s].match;
    credits[s] := credit_total(s);
    for k := 0 to CREDIT_STAGES - 1 do
      credit_stage[s][k] := false;
    end;
    for k := 1 to CREDIT_BOUND do
      owed[s][k] := false;
    end;
  end;
  input.valid := false;
  undefine input.source;
  undefine input.seq;
  synced := false;
  undefine expected;
  fresh := false;
  undefine last_out;
  undefine last_taken;
  repeated_take := false;
end;

-- Setup unit drops a number that no source will send

rule "lose a number"
  fits_window(0)
==>
begin
  renumber();
end;

-- One clock cycle

ruleset send: 0..SOURCES; repeat: boolean; timeout: boolean; skip: boolean do
  rule "cycle"
    send = SOURCES & !repeat
    | send < SOURCES & credits[send] > 0 & (repeat | fits_window(0))
  ==>
  var
    popped: array [source_t] of boolean;
    compare: array [source_t] of array [candidate_t] of array [0..1] of boolean;
    next_fresh: boolean;
    advance: 0..1;
    took: boolean;
    done: boolean;
    pick: candidate_t;
    read_enable: boolean;
    landing: slot_t;
    arriving: input_t;
  begin
    for s: source_t do
      popped[s] := false;
    end;
    took := false;
    done := false;
    next_fresh := fresh;
    repeated_take := false;

    -- Form the compares against the expected number and its successor
    for s: source_t do
      for c: candidate_t do
        for k := 0 to 1 do
          compare[s][c][k] := false;
        end;
      end;
      if synced then
        for k := 0 to 1 do
          if fifo[s].head[0].valid then
            compare[s][HEAD0][k] := fifo[s].head[0].seq = (expected + k) % SEQ_MOD;
          end;
          if fifo[s].head[1].valid then
            compare[s][HEAD1][k] := fifo[s].head[1].seq = (expected + k) % SEQ_MOD;
          end;
          if fifo[s].read_data.valid then
            compare[s][READ_DATA][k] := fifo[s].read_data.seq = (expected + k) % SEQ_MOD;
          end;
        end;
      end;
    end;

    -- Resync from the oldest head
    if !synced then
      if all_heads() | (timeout & any_head()) then
        expected := resync_target();
        synced := true;
        next_fresh := false;
      end;
      done := true;
    end;

    -- Re-form the compares after a skip or resync
    if !done & !fresh then
      next_fresh := true;
      done := true;
    end;

    -- Take the head that matches
    if !done then
      for s: source_t do
        if !done & fifo[s].match then
          assert head(s) = expected "taken record does not carry the expected number";
          if !isundefined(last_out) then
            assert behind(last_out, expected) "record left out of order";
          end;
          last_out := expected;
          repeated_take := !isundefined(last_taken) & last_taken = s;
          last_taken := s;
          popped[s] := true;
          expected := successor(expected);
          took := true;
          done := true;
        end;
      end;
    end;

    -- Discard a stale head
    if !done then
      for s: source_t do
        if !done & has_head(s) then
          if behind(head(s), expected) then
            popped[s] := true;
            done := true;
          end;
        end;
      end;
    end;

    -- Skip when every source waits, or on command
    if !done & (all_heads() | skip & any_head()) then
      skip_to(oldest_from(expected));
      next_fresh := false;
      done := true;
    end;

    if !took then
      undefine last_taken;
    end;

    -- Advance each FIFO
    for s: source_t do
      alias f: fifo[s] do
        read_enable := f.stored > 0 & occupancy(s) - f.stored - (popped[s] ? 1 : 0) < 2;
        if read_enable & input.valid then
          if input.source = s then
            assert f.read_pointer != f.write_pointer "read of a word written in the same cycle";
          end;
        end;

        -- Shift the heads and land the read data
        landing := f.read_data;
        if popped[s] then
          f.head[0] := f.head[1];
          f.head[1].valid := false;
          undefine f.head[1].seq;
          pick := HEAD1;
        else
          pick := HEAD0;
        end;
        if !f.head[0].valid & landing.valid then
          pick := READ_DATA;
        end;
        if landing.valid then
          if !f.head[0].valid then
            f.head[0] := landing;
          else
            assert !f.head[1].valid "read data lands on two full heads";
            f.head[1] := landing;
          end;
        end;

        -- Read the SRAM
        if read_enable then
          f.read_data.valid := true;
          f.read_data.seq := f.word[f.read_pointer];
          undefine f.word[f.read_pointer];
          f.read_pointer := (f.read_pointer + 1) % WORDS;
          f.stored := f.stored - 1;
        else
          f.read_data.valid := false;
          undefine f.read_data.seq;
        end;

        -- Register the match for the next cycle
        if next_fresh & f.head[0].valid then
          advance := took ? 1 : 0;
          f.match := compare[s][pick][advance];
        elsif next_fresh then
          f.match := false;
        else
          undefine f.match;
        end;
      end;
    end;

    -- Write the registered flit into its SRAM
    arriving := input;
    if arriving.valid then
      alias f: fifo[arriving.source] do
        assert f.stored < WORDS "flit for a full FIFO";
        f.word[f.write_pointer] := arriving.seq;
        f.write_pointer := (f.write_pointer + 1) % WORDS;
        f.stored := f.stored + 1;
      end;
    end;

    -- Return credits and track their age
    for s: source_t do
      if credit_stage[s][CREDIT_STAGES - 1] then
        done := false;
        for k := CREDIT_BOUND to 1 by -1 do
          if !done & owed[s][k] then
            owed[s][k] := false;
            done := true;
          end;
        end;
        assert done "credit returned without a pop";
        credits[s] := credits[s] + 1;
      end;
      assert !owed[s][CREDIT_BOUND] "credit later than the bound";
      for k := 1 to CREDIT_BOUND - 1 do
        owed[s][CREDIT_BOUND - k + 1] := owed[s][CREDIT_BOUND - k];
      end;
      owed[s][1] := popped[s];
      for k := 1 to CREDIT_STAGES - 1 do
        credit_stage[s][CREDIT_STAGES - k] := credit_stage[s][CREDIT_STAGES - k - 1];
      end;
      credit_stage[s][0] := popped[s];
    end;

    -- Register the next flit from the bus
    if send < SOURCES then
      input.valid := true;
      input.source := send;
      credits[send] := credits[send] - 1;
      if repeat then
        input.seq := SEQ_MOD - 1;
      else
        input.seq := 0;
      end;
    else
      input.valid := false;
      undefine input.source;
      undefine input.seq;
    end;
    fresh := next_fresh;
    if send < SOURCES & !repeat then
      renumber();
    end;
  end;
end;

-- Registered match equals the live compare

invariant "match is current"
  fresh -> forall s: source_t do
    fifo[s].match = (has_head(s) & head(s) = expected)
  end;

-- Credits conserved

invariant "credits conserved"
  forall s: source_t do
    credits[s] + occupancy(s) + credits_in_flight(s) = credit_total(s)
  end;

cover "one source taken on consecutive cycles" repeated_take;

liveness "drained"
  forall s: source_t do occupancy(s) = 0 end & !input.valid;

-- Credit loop and sequence merge messages

const
  SOURCES: 2;
  CREDITS: 2;
  DEPTH: 2;
  SEQ_MOD: 32;
  HALF: 16;
  WINDOW: 14;
  PENDING_WINDOW: 6;
  FORWARD_LATENCY: 2;
  RETURN_LATENCY: 2;
  HOLD: 3;
  RESETS: 1;
  SKIP_COMMAND: true;

type
  source_t: 0..SOURCES - 1;
  seq_t: 0..SEQ_MOD - 1;
  count_t: 0..CREDITS;

  flit_t: record
    valid: boolean;
    source: source_t;
    seq: seq_t;
  end;

  back_t: record
    ready: boolean;
    credit: array [source_t] of boolean;
  end;

  fifo_t: record
    count: 0..DEPTH;
    entry: array [0..DEPTH - 1] of seq_t;
  end;

  sender_t: record
    running: boolean;
    credits: count_t;
    pending: seq_t;
  end;

var
  sender: array [source_t] of sender_t;
  forward: array [0..FORWARD_LATENCY - 1] of flit_t;
  back: array [0..RETURN_LATENCY - 1] of back_t;
  core_reset: boolean;
  resets_left: 0..RESETS;
  hold: 0..HOLD;
  mc_ready: boolean;
  mc_credit: array [source_t] of boolean;
  fifo: array [source_t] of fifo_t;
  synced: boolean;
  expected: seq_t;
  stall: boolean;
  last_out: seq_t;
  forced: boolean;

-- Wrap arithmetic

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function behind(p: seq_t; q: seq_t): boolean;
begin
  return distance(p, q) >= 1 & distance(p, q) <= HALF - 1;
end;

function has_head(s: source_t): boolean;
begin
  return fifo[s].count > 0;
end;

function head(s: source_t): seq_t;
begin
  return fifo[s].entry[0];
end;

function all_heads(): boolean;
begin
  return forall s: source_t do has_head(s) end;
end;

function any_head(): boolean;
begin
  return exists s: source_t do has_head(s) end;
end;

-- Pick the oldest head relative to a reference number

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

-- Check whether a number still sits at a sender, on the bus or in a FIFO

function in_system(n: seq_t): boolean;
begin
  for s: source_t do
    if !isundefined(sender[s].pending) then
      if sender[s].pending = n then
        return true;
      end;
    end;
    for i := 0 to DEPTH - 1 do
      if i < fifo[s].count then
        if fifo[s].entry[i] = n then
          return true;
        end;
      end;
    end;
  end;
  for i := 0 to FORWARD_LATENCY - 1 do
    if forward[i].valid then
      if forward[i].seq = n then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Keep every live number inside the comparison window

function fits_window(n: seq_t): boolean;
begin
  for s: source_t do
    if !isundefined(sender[s].pending) then
      if distance(sender[s].pending, n) > PENDING_WINDOW then
        return false;
      end;
    end;
    for i := 0 to DEPTH - 1 do
      if i < fifo[s].count then
        if distance(fifo[s].entry[i], n) > WINDOW then
          return false;
        end;
      end;
    end;
  end;
  for i := 0 to FORWARD_LATENCY - 1 do
    if forward[i].valid then
      if distance(forward[i].seq, n) > WINDOW then
        return false;
      end;
    end;
  end;
  if synced then
    if distance(expected, n) > HALF - 1 then
      return false;
    end;
  end;
  return true;
end;

-- Sender view of the return wires

function sees_ready(): boolean;
begin
  return back[RETURN_LATENCY - 1].ready;
end;

function may_send(s: source_t): boolean;
begin
  if isundefined(sender[s].pending) | !sees_ready() then
    return false;
  end;
  if !sender[s].running then
    return true;
  end;
  return sender[s].credits > 0;
end;

-- Count credits and flits between the sender and the FIFO

function credits_in_flight(s: source_t): 0..CREDITS * 4;
var
  total: 0..CREDITS * 4;
begin
  total := 0;
  if mc_credit[s] then
    total := total + 1;
  end;
  for i := 0 to RETURN_LATENCY - 1 do
    if back[i].credit[s] then
      total := total + 1;
    end;
  end;
  for i := 0 to FORWARD_LATENCY - 1 do
    if forward[i].valid then
      if forward[i].source = s then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

procedure pop(s: source_t);
begin
  for i := 1 to DEPTH - 1 do
    if i < fifo[s].count then
      fifo[s].entry[i - 1] := fifo[s].entry[i];
    end;
  end;
  fifo[s].count := fifo[s].count - 1;
  undefine fifo[s].entry[fifo[s].count];
end;

-- Number every record relative to the next one to be issued

function older(n: seq_t): seq_t;
begin
  return (n + SEQ_MOD - 1) % SEQ_MOD;
end;

procedure renumber();
begin
  for s: source_t do
    if !isundefined(sender[s].pending) then
      sender[s].pending := older(sender[s].pending);
    end;
    for i := 0 to DEPTH - 1 do
      if i < fifo[s].count then
        fifo[s].entry[i] := older(fifo[s].entry[i]);
      end;
    end;
  end;
  for i := 0 to FORWARD_LATENCY - 1 do
    if forward[i].valid then
      forward[i].seq := older(forward[i].seq);
    end;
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

-- Clear the core domain

procedure clear_core();
begin
  for s: source_t do
    fifo[s].count := 0;
    undefine fifo[s].entry;
    mc_credit[s] := false;
  end;
  synced := false;
  undefine expected;
  stall := false;
  forced := false;
  mc_ready := false;
  hold := HOLD;
  undefine last_out;
end;

startstate "power up"
begin
  for s: source_t do
    sender[s].running := false;
    undefine sender[s].credits;
    undefine sender[s].pending;
  end;
  for i := 0 to FORWARD_LATENCY - 1 do
    forward[i].valid := false;
    undefine forward[i].source;
    undefine forward[i].seq;
  end;
  for i := 0 to RETURN_LATENCY - 1 do
    back[i].ready := false;
    for s: source_t do
      back[i].credit[s] := false;
    end;
  end;
  clear_core();
  core_reset := true;
  resets_left := RESETS;
end;

-- Setup unit hands the next global number to one source

ruleset s: source_t do
  rule "issue"
    isundefined(sender[s].pending) & fits_window(0)
  ==>
  begin
    sender[s].pending := 0;
    renumber();
  end;
end;

-- One clock cycle of senders, adapter and receiver

ruleset send: 0..SOURCES; reset: boolean; timeout: boolean; skip: boolean do
  rule "cycle"
    (send = SOURCES | may_send(send))
    & (!reset | core_reset | resets_left > 0)
    & (SKIP_COMMAND | !skip)
  ==>
  var
    seen: back_t;
    arriving: flit_t;
    launched: flit_t;
    popped: array [source_t] of boolean;
    s: source_t;
    n: seq_t;
    target: seq_t;
    done: boolean;
  begin
    seen := back[RETURN_LATENCY - 1];
    arriving := forward[FORWARD_LATENCY - 1];
    for i: source_t do
      popped[i] := false;
    end;

    -- Update each sender from what it sees
    for i: source_t do
      if !seen.ready then
        assert !seen.credit[i] "credit returned with mc_ready low";
        sender[i].running := false;
        undefine sender[i].credits;
      elsif !sender[i].running then
        assert !seen.credit[i] "credit returned before the sender reloaded";
        sender[i].running := true;
        sender[i].credits := CREDITS;
      elsif seen.credit[i] then
        assert sender[i].credits < CREDITS "credit beyond the total";
        sender[i].credits := sender[i].credits + 1;
      end;
    end;

    -- Launch at most one flit
    launched.valid := false;
    if send < SOURCES then
      launched.valid := true;
      launched.source := send;
      launched.seq := sender[send].pending;
      undefine sender[send].pending;
      sender[send].credits := sender[send].credits - 1;
    end;

    -- Merge on the heads at the start of the cycle
    if !core_reset then
      if !synced then
        if all_heads() | (timeout & any_head()) then
          if !all_heads() then
            forced := true;
          end;
          expected := resync_target();
          synced := true;
        end;
      else
        done := false;

        -- Take the expected number
        for i: source_t do
          if !done & has_head(i) then
            if head(i) = expected then
              if !isundefined(last_out) then
                assert behind(last_out, expected) "record left out of order";
              end;
              last_out := expected;
              pop(i);
              popped[i] := true;
              expected := (expected + 1) % SEQ_MOD;
              done := true;
            end;
          end;
        end;

        -- Discard a stale head
        for i: source_t do
          if !done & has_head(i) then
            if behind(head(i), expected) then
              assert forced "stale record without a forced skip or resync";
              pop(i);
              popped[i] := true;
              done := true;
            end;
          end;
        end;

        -- Skip a lost number
        if !done & all_heads() then
          target := oldest_from(expected);
          n := expected;
          while n != target do
            assert !in_system(n) "skip passed a record that can still arrive";
            n := (n + 1) % SEQ_MOD;
          end;
          skip_to(target);
          done := true;
        end;

        -- Software skip
        if !done & skip & any_head() then
          skip_to(oldest_from(expected));
          forced := true;
          done := true;
        end;

        -- Running timeout only flags the stall
        if !done & timeout & any_head() then
          stall := true;
        end;
      end;
    end;

    -- Receive the flit on the bus
    if arriving.valid & !core_reset & mc_ready then
      s := arriving.source;
      if fifo[s].count + (popped[s] ? 1 : 0) = DEPTH then
        error "flit for a full FIFO";
      end;
      if fifo[s].count > 0 then
        assert behind(fifo[s].entry[fifo[s].count - 1], arriving.seq) "source order broken in the FIFO";
      end;
      fifo[s].entry[fifo[s].count] := arriving.seq;
      fifo[s].count := fifo[s].count + 1;
    end;

    -- Shift the adapter queues
    for i := 1 to FORWARD_LATENCY - 1 do
      forward[FORWARD_LATENCY - i] := forward[FORWARD_LATENCY - i - 1];
    end;
    forward[0] := launched;
    if !launched.valid then
      undefine forward[0].source;
      undefine forward[0].seq;
    end;
    for i := 1 to RETURN_LATENCY - 1 do
      back[RETURN_LATENCY - i] := back[RETURN_LATENCY - i - 1];
    end;
    back[0].ready := mc_ready;
    back[0].credit := mc_credit;

    -- Register the receiver outputs
    if reset then
      if !core_reset then
        resets_left := resets_left - 1;
      end;
      clear_core();
    elsif core_reset then
      mc_ready := false;
      hold := HOLD;
    else
      if hold > 0 then
        hold := hold - 1;
      end;
      mc_ready := hold = 0;
      mc_credit := popped;
    end;
    core_reset := reset;
  end;
end;

-- Credits conserved outside reset windows

invariant "credits conserved"
  forall s: source_t do
    (!core_reset & mc_ready & sender[s].running
     & forall i: 0..RETURN_LATENCY - 1 do back[i].ready end)
    ->
    sender[s].credits + fifo[s].count + credits_in_flight(s) = CREDITS
  end;

-- Every source can drain

liveness "drained"
  forall s: source_t do fifo[s].count = 0 & isundefined(sender[s].pending) end
  & forall i: 0..FORWARD_LATENCY - 1 do !forward[i].valid end;

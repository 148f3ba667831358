-- Seamless merge message model

const
  SEQ_SIZE: 32;
  HALF: 16;
  WINDOW: 4;
  WINDOW_MASK: 15;
  RESYNC: 2;
  DROP_LIMIT: 5;
  OUTAGE_LIMIT: 3;

type
  seq_t: 0..SEQ_SIZE-1;
  age_t: 1..WINDOW;
  slot_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  path_t: 0..1;
  window_t: 0..WINDOW_MASK;
  late_t: 0..RESYNC-1;
  drop_count_t: 0..DROP_LIMIT;
  verdict_t: enum { FIRST, AHEAD, INSIDE, DUPLICATE, LATE, RESYNCED };

  -- old: sent before the latest restart
  -- early: sent before the merge settled on the current numbering
  packet_t: record
    seq: seq_t;
    age: age_t;
    old: boolean;
    early: boolean;
  end;

  path_queue_t: record
    count: count_t;
    entry: array [slot_t] of packet_t;
  end;

var
  -- sender, all numbers kept relative to its next number
  outage: 0..OUTAGE_LIMIT;

  -- two paths, each in order
  path: array [path_t] of path_queue_t;

  -- per-flow merge state
  flow_valid: boolean;
  expected: seq_t;
  window: window_t;
  late_count: late_t;

  -- output record, indexed by age
  delivered: array [age_t] of boolean;

  -- restart record
  settled: boolean;
  based_new: boolean;
  new_pending: boolean;
  new_seen: boolean;
  late_run: 0..RESYNC;
  dropped: array [age_t] of boolean;
  drop_count: drop_count_t;

-- Apply the merge rule to one packet
procedure decide(seq: seq_t; var verdict: verdict_t);
var distance: seq_t;
var index: seq_t;
begin
  if !flow_valid then
    flow_valid := true;
    expected := (seq + 1) % SEQ_SIZE;
    window := 1;
    late_count := 0;
    verdict := FIRST;
    return;
  end;

  -- ahead of the expected number
  distance := (seq + SEQ_SIZE - expected) % SEQ_SIZE;
  if distance < HALF then
    if distance + 1 >= WINDOW then
      window := 1;
    else
      window := ((window << (distance + 1)) & WINDOW_MASK) + 1;
    end;
    expected := (seq + 1) % SEQ_SIZE;
    late_count := 0;
    verdict := AHEAD;
    return;
  end;

  -- inside the window
  index := (expected + SEQ_SIZE - 1 - seq) % SEQ_SIZE;
  -- A duplicate leaves the late count alone, so that one path landing inside
  -- the window cannot hold off the resync that the other path's late packets ask for.
  if index < WINDOW then
    if ((window >> index) & 1) = 1 then
      verdict := DUPLICATE;
    else
      window := window + (1 << index);
      late_count := 0;
      verdict := INSIDE;
    end;
    return;
  end;

  -- late
  if late_count + 1 = RESYNC then
    expected := (seq + 1) % SEQ_SIZE;
    window := 1;
    late_count := 0;
    verdict := RESYNCED;
  else
    late_count := late_count + 1;
    verdict := LATE;
  end;
end;

function old_in_flight(): boolean;
begin
  for p: path_t do
    for k: slot_t do
      if k < path[p].count then
        if path[p].entry[k].old then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function early_in_flight(): boolean;
begin
  for p: path_t do
    for k: slot_t do
      if k < path[p].count then
        if path[p].entry[k].early then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Renumber relative to the sender's new next number
procedure renumber(step: seq_t);
begin
  if flow_valid then
    expected := (expected + SEQ_SIZE - step) % SEQ_SIZE;
  end;
  for p: path_t do
    for k: slot_t do
      if k < path[p].count then
        path[p].entry[k].seq := (path[p].entry[k].seq + SEQ_SIZE - step) % SEQ_SIZE;
      end;
    end;
  end;
end;

-- Skew bound: every packet arrives or is lost before the sender is a window ahead
function oldest_age(): 0..WINDOW;
var oldest: 0..WINDOW;
begin
  oldest := 0;
  for p: path_t do
    if path[p].count > 0 then
      if path[p].entry[0].age > oldest then
        oldest := path[p].entry[0].age;
      end;
    end;
  end;
  return oldest;
end;

-- Outage bound: consecutive losses on both paths never carry the numbering half way round
function loss_allowed(): boolean;
begin
  return outage < OUTAGE_LIMIT;
end;

-- Send the next packet on any subset of the paths
ruleset carry: 0..3 do
  rule "send"
    oldest_age() < WINDOW & (carry != 0 | loss_allowed())
  ==>
  begin
    -- age everything in flight
    for p: path_t do
      for k: slot_t do
        if k < path[p].count then
          path[p].entry[k].age := path[p].entry[k].age + 1;
        end;
      end;
    end;
    for a := WINDOW to 2 by -1 do
      delivered[a] := delivered[a - 1];
    end;
    delivered[1] := false;
    if new_pending then
      for a := WINDOW to 2 by -1 do
        dropped[a] := dropped[a - 1];
      end;
      dropped[1] := false;
    end;

    -- queue the copies
    for p: path_t do
      if ((carry >> p) & 1) = 1 then
        path[p].entry[path[p].count].seq := 0;
        path[p].entry[path[p].count].age := 1;
        path[p].entry[path[p].count].old := false;
        path[p].entry[path[p].count].early := !settled;
        path[p].count := path[p].count + 1;
      end;
    end;

    renumber(1);
    if carry = 0 then
      outage := outage + 1;
    else
      outage := 0;
    end;
  end;
end;

-- Restart the sender at any other number
ruleset jump: seq_t do
  rule "restart"
    jump != 0 & settled & !early_in_flight()
  ==>
  begin
    for p: path_t do
      for k: slot_t do
        if k < path[p].count then
          path[p].entry[k].old := true;
          path[p].entry[k].early := true;
        end;
      end;
    end;
    renumber(jump);
    settled := false;
    based_new := false;
    new_pending := true;
    new_seen := false;
    late_run := 0;
    for a: age_t do
      dropped[a] := false;
    end;
    drop_count := 0;
  end;
end;

-- Deliver the oldest packet of one path to the merge
ruleset p: path_t do
  rule "arrive"
    path[p].count > 0
  ==>
  var packet: packet_t;
  var verdict: verdict_t;
  var was_valid: boolean;
  var distance: seq_t;
  var accepted: boolean;
  begin
    packet := path[p].entry[0];
    for k := 0 to WINDOW - 2 do
      path[p].entry[k] := path[p].entry[k + 1];
    end;
    path[p].count := path[p].count - 1;
    undefine path[p].entry[path[p].count];

    was_valid := flow_valid;
    if flow_valid then
      distance := (packet.seq + SEQ_SIZE - expected) % SEQ_SIZE;
    end;
    decide(packet.seq, verdict);
    accepted := verdict != DUPLICATE & verdict != LATE;

    -- exactly once for packets sent on a settled numbering
    if !packet.early then
      assert verdict != LATE "late packet on a settled numbering";
      assert verdict != RESYNCED "resynchronized on a settled numbering";
      if accepted then
        assert !delivered[packet.age] "packet delivered twice";
      else
        assert delivered[packet.age] "packet inside the window dropped";
      end;
    end;
    if accepted then
      delivered[packet.age] := true;
    end;

    -- forward jump taken at once
    if new_pending & !packet.old & !new_seen then
      new_seen := true;
      if was_valid & distance < HALF then
        assert verdict = AHEAD "forward jump not accepted at once";
      end;
    end;

    -- backward jump followed within the resync count
    if new_pending & !packet.old then
      if accepted then
        new_pending := false;
        undefine new_seen;
        undefine late_run;
        undefine dropped;
        undefine drop_count;
      elsif !old_in_flight() then
        if verdict = LATE then
          assert late_run + 1 < RESYNC "backward jump not followed within the resync count";
          late_run := late_run + 1;
        end;
        if !dropped[packet.age] then
          assert drop_count < DROP_LIMIT "short backward jump dropped too long";
          drop_count := drop_count + 1;
          dropped[packet.age] := true;
        end;
      end;
    end;

    -- settle once the old numbering has drained and the entry follows the new one
    if !settled then
      if verdict = FIRST | verdict = AHEAD | verdict = RESYNCED then
        based_new := !packet.old;
      end;
      if based_new & !old_in_flight() then
        settled := true;
        undefine based_new;
      end;
    end;
  end;
end;

startstate
begin
  outage := 0;
  for p: path_t do
    path[p].count := 0;
    undefine path[p].entry;
  end;
  flow_valid := false;
  undefine expected;
  undefine window;
  undefine late_count;
  for a: age_t do
    delivered[a] := false;
  end;
  settled := true;
  undefine based_new;
  new_pending := false;
  undefine new_seen;
  undefine late_run;
  undefine dropped;
  undefine drop_count;
end;

invariant "valid entry is defined"
  flow_valid -> (!isundefined(expected) & !isundefined(window) & !isundefined(late_count));

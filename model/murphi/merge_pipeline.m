-- Flow-table pipeline model

const
  PORTS: 2;
  FLOWS: 3;
  DEPTH: 2;
  VERSIONS: 4;
  ACTIONS: 6;
  CHOICES: 36;
  PROMPT_INFO: false;
  OUTCOMES: 2;
  TRACK_WAIT: true;
  WAIT_LIMIT: 12;

type
  port_t: 0..PORTS-1;
  flow_t: 0..FLOWS-1;
  slot_t: 0..DEPTH-1;
  version_t: 0..VERSIONS-1;
  age_t: 0..2;
  wait_t: 0..WAIT_LIMIT;

  -- action of one ingress port in one cycle: none, post a request for flow
  -- a - 1, send the info, send the info with cancel set
  action_t: 0..FLOWS+2;
  choice_t: 0..CHOICES-1;

  request_t: record
    open: boolean;
    flow: flow_t;
    age: age_t;
    info: boolean;
    cancel: boolean;
    tried: boolean;
    busy: boolean;
    wait: wait_t;
  end;

  read_stage_t: record
    valid: boolean;
    port: port_t;
    flow: flow_t;
    data: version_t;
  end;

  decide_stage_t: record
    valid: boolean;
    port: port_t;
    flow: flow_t;
    entry_valid: boolean;
    value: version_t;
  end;

  result_stage_t: record
    valid: boolean;
    port: port_t;
    flow: flow_t;
    write: boolean;
    value: version_t;
  end;

  slot_entry_t: record
    valid: boolean;
    flow: flow_t;
    value: version_t;
  end;

  entry_t: record
    valid: boolean;
    value: version_t;
  end;

var
  request: array [port_t] of request_t;
  priority: port_t;

  -- pipeline: read (R), memory and forwarding (M), decide (D), write-back (W)
  m: read_stage_t;
  d: decide_stage_t;
  w: result_stage_t;

  -- tables
  buffer: array [slot_t] of slot_entry_t;
  sram: array [flow_t] of version_t;
  flow_valid: array [flow_t] of boolean;

  -- reference map, updated at each decision
  reference: array [flow_t] of entry_t;

function buffer_hit(flow: flow_t): 0..DEPTH;
begin
  for s: slot_t do
    if buffer[s].valid & buffer[s].flow = flow then
      return s;
    end;
  end;
  return DEPTH;
end;

function buffer_count(): 0..DEPTH;
var count: 0..DEPTH;
begin
  count := 0;
  for s: slot_t do
    if buffer[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Newest value of a flow across the pipeline and the tables
function current(flow: flow_t): entry_t;
var result: entry_t;
var s: 0..DEPTH;
begin
  result.valid := true;
  if w.valid & w.write & w.flow = flow then
    result.value := w.value;
    return result;
  end;
  s := buffer_hit(flow);
  if s < DEPTH then
    result.value := buffer[s].value;
    return result;
  end;
  if flow_valid[flow] then
    result.value := sram[flow];
    return result;
  end;
  result.valid := false;
  undefine result.value;
  return result;
end;

function action_legal(r: request_t; a: action_t): boolean;
begin
  if PROMPT_INFO & r.open then
    return a = 0;
  end;
  if a = 0 then
    return true;
  elsif a <= FLOWS then
    return !r.open;
  elsif a = FLOWS + 1 then
    return r.open & !r.info & r.age = 2;
  else
    return r.open & !r.info & r.age >= 1;
  end;
end;

-- Action of every port in one cycle, one digit of the choice each
function port_action(choice: choice_t; port: port_t): action_t;
var rest: choice_t;
begin
  rest := choice;
  for k: port_t do
    if k < port then
      rest := rest / ACTIONS;
    end;
  end;
  return rest % ACTIONS;
end;

function choice_legal(choice: choice_t): boolean;
begin
  for q: port_t do
    if !action_legal(request[q], port_action(choice, q)) then
      return false;
    end;
  end;
  return true;
end;

ruleset choice: choice_t; outcome: 0..OUTCOMES-1 do
  rule "cycle"
    choice_legal(choice)
  ==>
  var action: array [port_t] of action_t;
  var post: array [port_t] of boolean;
  var flow_now: array [port_t] of flow_t;
  var open_now: array [port_t] of boolean;
  var info_now: array [port_t] of boolean;
  var cancel_now: array [port_t] of boolean;
  var busy_now: array [port_t] of boolean;
  var tried_now: array [port_t] of boolean;
  var answer: array [port_t] of boolean;
  var eligible: array [port_t] of boolean;
  var grant: 0..PORTS;
  var drain: 0..DEPTH;
  var used: entry_t;
  var s: 0..DEPTH;
  var next_m: read_stage_t;
  var next_d: decide_stage_t;
  var next_w: result_stage_t;
  var candidate: port_t;
  var p: port_t;
  var f: flow_t;
  begin
    for q: port_t do
      action[q] := port_action(choice, q);
      if PROMPT_INFO & request[q].open then
        if !request[q].info & request[q].age = 2 then
          action[q] := FLOWS + 1;
        end;
      end;
    end;

    -- requests as seen this cycle, new inputs included
    for q: port_t do
      post[q] := action[q] >= 1 & action[q] <= FLOWS;
      answer[q] := false;
      if post[q] then
        flow_now[q] := action[q] - 1;
      elsif request[q].open then
        flow_now[q] := request[q].flow;
      else
        flow_now[q] := 0;
      end;
      open_now[q] := request[q].open | post[q];
      info_now[q] := false;
      cancel_now[q] := false;
      tried_now[q] := false;
      if request[q].open then
        info_now[q] := request[q].info | action[q] > FLOWS;
        cancel_now[q] := request[q].cancel | action[q] = FLOWS + 2;
        tried_now[q] := request[q].tried;
      end;
    end;

    -- D: decide on the forwarded value, or replay
    next_w.valid := false;
    if d.valid then
      p := d.port;
      f := d.flow;
      assert request[p].open & request[p].busy "decision for a port without an open request";
      if !info_now[p] then
        request[p].busy := false;
      elsif cancel_now[p] then
        request[p].busy := false;
        answer[p] := true;
      else
        assert d.entry_valid = reference[f].valid "decision saw a stale valid bit";
        if d.entry_valid then
          assert d.value = reference[f].value "decision saw a stale entry";
        end;

        next_w.valid := true;
        next_w.port := p;
        next_w.flow := f;
        if d.entry_valid then
          next_w.write := outcome = 0;
          next_w.value := (d.value + 1) % VERSIONS;
        else
          next_w.write := true;
          next_w.value := 0;
        end;
        if next_w.write then
          reference[f].valid := true;
          reference[f].value := next_w.value;
        end;
      end;
    end;

    -- M: forward the newest value beside the SRAM output
    next_d.valid := false;
    if m.valid then
      f := m.flow;
      next_d.valid := true;
      next_d.port := m.port;
      next_d.flow := f;
      next_d.entry_valid := true;
      if w.valid & w.write & w.flow = f then
        next_d.value := w.value;
      else
        s := buffer_hit(f);
        if s < DEPTH then
          next_d.value := buffer[s].value;
        elsif flow_valid[f] then
          next_d.value := m.data;
        else
          next_d.entry_valid := false;
          undefine next_d.value;
        end;
      end;
    end;

    -- cancel of a request that is not in the pipeline
    for q: port_t do
      busy_now[q] := false;
      if request[q].open then
        busy_now[q] := request[q].busy;
      end;
      if cancel_now[q] & !busy_now[q] then
        answer[q] := true;
      end;
    end;

    -- R: round-robin grant, skipping the flow read in the previous cycle
    -- A full buffer takes the cycle for a drain, since W may insert in the same cycle.
    grant := PORTS;
    for q: port_t do
      eligible[q] := open_now[q] & !busy_now[q] & !answer[q] & !cancel_now[q]
                   & (!tried_now[q] | info_now[q])
                   & !(m.valid & m.flow = flow_now[q])
                   & buffer_count() < DEPTH;
    end;
    for k: port_t do
      candidate := (priority + k) % PORTS;
      if grant = PORTS & eligible[candidate] then
        grant := candidate;
      end;
    end;

    next_m.valid := false;
    if grant < PORTS then
      next_m.valid := true;
      next_m.port := grant;
      next_m.flow := flow_now[grant];
      if isundefined(sram[flow_now[grant]]) then
        undefine next_m.data;
      else
        next_m.data := sram[flow_now[grant]];
      end;
      priority := (grant + 1) % PORTS;
    end;

    -- drain one write-back in a cycle without a read
    drain := DEPTH;
    if grant = PORTS then
      for t: slot_t do
        if drain = DEPTH & buffer[t].valid & !(m.valid & m.flow = buffer[t].flow) then
          drain := t;
        end;
      end;
    end;
    if drain < DEPTH then
      sram[buffer[drain].flow] := buffer[drain].value;
      buffer[drain].valid := false;
    end;

    -- W: answer the port and insert into the buffer, merging with its own flow
    if w.valid then
      answer[w.port] := true;
      if w.write then
        flow_valid[w.flow] := true;
        s := buffer_hit(w.flow);
        if s = DEPTH & drain < DEPTH then
          if buffer[drain].flow = w.flow then
            s := drain;
          end;
        end;
        if s = DEPTH then
          for t: slot_t do
            if s = DEPTH & !buffer[t].valid then
              s := t;
            end;
          end;
        end;
        assert s < DEPTH "write-back buffer overflow";
        buffer[s].valid := true;
        buffer[s].flow := w.flow;
        buffer[s].value := w.value;
      end;
    end;

    -- advance the pipeline
    m := next_m;
    d := next_d;
    w := next_w;
    if !m.valid then undefine m.port; undefine m.flow; undefine m.data; end;
    if !d.valid then undefine d.port; undefine d.flow; undefine d.entry_valid; undefine d.value; end;
    if !w.valid then undefine w.port; undefine w.flow; undefine w.write; undefine w.value; end;
    for t: slot_t do
      if !buffer[t].valid then
        undefine buffer[t].flow;
        undefine buffer[t].value;
      end;
    end;

    -- request registers
    for q: port_t do
      if answer[q] then
        request[q].open := false;
        undefine request[q].flow;
        undefine request[q].age;
        undefine request[q].info;
        undefine request[q].cancel;
        undefine request[q].tried;
        undefine request[q].busy;
        undefine request[q].wait;
      elsif post[q] then
        request[q].open := true;
        request[q].flow := flow_now[q];
        request[q].age := 1;
        request[q].info := false;
        request[q].cancel := false;
        request[q].tried := grant = q;
        request[q].busy := grant = q;
        request[q].wait := 0;
      elsif request[q].open then
        if request[q].age < 2 then
          request[q].age := request[q].age + 1;
        end;
        if action[q] > FLOWS then
          request[q].info := true;
          request[q].cancel := action[q] = FLOWS + 2;
        end;
        if grant = q then
          request[q].tried := true;
          request[q].busy := true;
        end;
        if request[q].info & TRACK_WAIT then
          assert request[q].wait + 1 < WAIT_LIMIT "request not answered in time";
          request[q].wait := request[q].wait + 1;
        end;
      end;
    end;
  end;
end;

startstate
begin
  for q: port_t do
    request[q].open := false;
    undefine request[q].flow;
    undefine request[q].age;
    undefine request[q].info;
    undefine request[q].cancel;
    undefine request[q].tried;
    undefine request[q].busy;
    undefine request[q].wait;
  end;
  priority := 0;
  m.valid := false;
  undefine m.port; undefine m.flow; undefine m.data;
  d.valid := false;
  undefine d.port; undefine d.flow; undefine d.entry_valid; undefine d.value;
  w.valid := false;
  undefine w.port; undefine w.flow; undefine w.write; undefine w.value;
  for t: slot_t do
    buffer[t].valid := false;
    undefine buffer[t].flow;
    undefine buffer[t].value;
  end;
  for f: flow_t do
    undefine sram[f];
    flow_valid[f] := false;
    reference[f].valid := false;
    undefine reference[f].value;
  end;
end;

function matches_reference(flow: flow_t): boolean;
var value: entry_t;
begin
  value := current(flow);
  if value.valid != reference[flow].valid then
    return false;
  end;
  return !value.valid | value.value = reference[flow].value;
end;

-- Table, buffer and pipeline hold exactly the reference map
invariant "table and buffer equal the reference"
  forall f: flow_t do matches_reference(f) end;

invariant "one buffer entry per flow"
  forall s: slot_t do forall t: slot_t do
    (s != t & buffer[s].valid & buffer[t].valid) -> buffer[s].flow != buffer[t].flow
  end end;

invariant "buffer within depth"
  buffer_count() <= DEPTH;

invariant "one request of a port in the pipeline"
  forall q: port_t do
    (m.valid & m.port = q ? 1 : 0) + (d.valid & d.port = q ? 1 : 0)
    + (w.valid & w.port = q ? 1 : 0) <= 1
  end;

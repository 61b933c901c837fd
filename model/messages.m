-- Channel message protocol

const
  LINE_COUNT: 2;
  PAGE_COUNT: 2;
  REQUEST_LIMIT: 3;

type
  line_t: scalarset(LINE_COUNT);
  page_t: 0..PAGE_COUNT-1;
  count_t: 0..REQUEST_LIMIT;
  index_t: 0..REQUEST_LIMIT-1;
  stale_t: 0..PAGE_COUNT;
  line_data_t: array[page_t] of boolean;

  kind_t: enum {LOOKUP, FLIP, SET_RATE};

  request_t: record
    kind: kind_t;
    line: line_t;
    page: page_t;
    value: boolean;
    expected: boolean;
    number: index_t;
  end;

  answer_t: record
    kind: kind_t;
    line: line_t;
    page: page_t;
    value: boolean;
    number: index_t;
    ready: boolean;
  end;

  fill_t: enum {FILL_NONE, FILL_WAITING, FILL_ISSUED, FILL_HALF};

  line_state_t: record
    cached: boolean;
    data: line_data_t;
    fill: fill_t;
    queue: array[index_t] of request_t;
    depth: count_t;
  end;

  writeback_t: record
    state: enum {WB_FREE, WB_LOADED, WB_ISSUED, WB_ORPHAN};
    line: line_t;
    data: line_data_t;
    number: index_t;
  end;

  engine_t: enum {ENGINE_IDLE, ENGINE_BEAT0, ENGINE_BEAT1, ENGINE_WAIT_DONE};

  command_slot_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
  end;

  wdata_slot_t: record
    valid: boolean;
    beat: page_t;
    data: boolean;
  end;

  controller_read_t: record
    state: enum {READ_NONE, READ_BEAT0, READ_BEAT1};
    data: line_data_t;
  end;

  controller_write_t: record
    state: enum {WRITE_NONE, WRITE_BEAT0, WRITE_BEAT1, WRITE_DATA};
    line: line_t;
    data: line_data_t;
  end;

  rate_state_t: enum {RATE_RUN, RATE_DRAIN, RATE_ASK};

var
  -- environment and reference
  requests_left: count_t;
  core_reset_armed: boolean;
  channel_reset_armed: boolean;
  reference: array[line_t] of line_data_t;
  durable: array[line_t] of line_data_t;
  lookups_open: count_t;
  commands_sent: count_t;
  commands_answered: count_t;

  -- partition core side
  accepting: boolean;
  lines: array[line_t] of line_state_t;
  answers: array[index_t] of answer_t;
  answer_count: count_t;
  writeback: writeback_t;
  requested_rate: boolean;

  -- partition port side
  engine: engine_t;
  stale: array[line_t] of stale_t;
  command: command_slot_t;
  wdata: wdata_slot_t;
  rate_state: rate_state_t;
  rate_out: boolean;
  clock_rate: boolean;

  -- memory controller
  reads: array[line_t] of controller_read_t;
  write: controller_write_t;
  rate_ack: boolean;
  dram: array[line_t] of line_data_t;

-- Queries

function line_live(l: line_t): boolean;
begin
  return lines[l].depth > 0 | lines[l].fill != FILL_NONE;
end;

function flips_pending(l: line_t; p: page_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < answer_count then
      if answers[i].kind = FLIP & answers[i].line = l & answers[i].page = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function fills_outstanding(): boolean;
begin
  return exists l: line_t do
    lines[l].fill = FILL_ISSUED | lines[l].fill = FILL_HALF | stale[l] > 0
  end;
end;

function port_quiet(): boolean;
begin
  return !fills_outstanding() & !command.valid & !wdata.valid
    & (engine = ENGINE_IDLE | engine = ENGINE_WAIT_DONE);
end;

function head_can_go(l: line_t): boolean;
begin
  if !lines[l].cached | lines[l].fill != FILL_NONE | lines[l].depth = 0 then
    return false;
  end;
  alias head: lines[l].queue[0] do
    if head.kind = FLIP & lines[l].data[head.page] != head.value then
      return writeback.state = WB_FREE;
    end;
  end;
  return true;
end;

function answer_deliverable(): boolean;
begin
  if answer_count = 0 then
    return false;
  end;
  if answers[0].kind = SET_RATE then
    return rate_state = RATE_RUN & clock_rate = requested_rate;
  end;
  return answers[0].ready;
end;

-- Queue handling

procedure push_request(l: line_t; r: request_t);
begin
  lines[l].queue[lines[l].depth] := r;
  lines[l].depth := lines[l].depth + 1;
end;

procedure pop_request(l: line_t);
begin
  for i: index_t do
    if i + 1 < lines[l].depth then
      lines[l].queue[i] := lines[l].queue[i + 1];
    end;
  end;
  lines[l].depth := lines[l].depth - 1;
  undefine lines[l].queue[lines[l].depth];
end;

procedure push_answer(a: answer_t);
begin
  answers[answer_count] := a;
  answer_count := answer_count + 1;
end;

procedure mark_ready(number: index_t);
begin
  for i: index_t do
    if i < answer_count then
      if answers[i].number = number then
        answers[i].ready := true;
      end;
    end;
  end;
end;

procedure answer_lookup(r: request_t; bias: boolean);
begin
  assert bias = r.expected "lookup answered with the wrong bias";
  assert lookups_open > 0 "lookup answered twice";
  lookups_open := lookups_open - 1;
end;

procedure need_line(l: line_t);
begin
  if !lines[l].cached & lines[l].fill = FILL_NONE then
    lines[l].fill := FILL_WAITING;
  end;
end;

-- Messages into the partition port

procedure receive_beat(l: line_t; beat: page_t; data: boolean);
begin
  if stale[l] > 0 then
    stale[l] := stale[l] - 1;
    return;
  end;
  if lines[l].fill = FILL_ISSUED & beat = 0 then
    lines[l].data[0] := data;
    lines[l].fill := FILL_HALF;
  elsif lines[l].fill = FILL_HALF & beat = 1 then
    lines[l].data[1] := data;
    lines[l].fill := FILL_NONE;
    lines[l].cached := true;
  else
    error "read data for a fill that is not outstanding";
  end;
end;

procedure receive_wdone();
begin
  if engine != ENGINE_WAIT_DONE then
    error "wdone with no write-back outstanding";
  end;
  engine := ENGINE_IDLE;
  if writeback.state = WB_ISSUED then
    mark_ready(writeback.number);
  elsif writeback.state != WB_ORPHAN then
    error "wdone for a write-back the partition did not issue";
  end;
  undefine writeback;
  writeback.state := WB_FREE;
end;

-- Initial state

startstate "reset"
begin
  requests_left := REQUEST_LIMIT;
  core_reset_armed := true;
  channel_reset_armed := true;
  lookups_open := 0;
  commands_sent := 0;
  commands_answered := 0;
  accepting := true;
  answer_count := 0;
  requested_rate := false;
  engine := ENGINE_IDLE;
  rate_state := RATE_RUN;
  rate_out := false;
  clock_rate := false;
  rate_ack := false;
  for l: line_t do
    for p: page_t do
      dram[l][p] := false;
      reference[l][p] := false;
    end;
    undefine durable[l];
    undefine lines[l];
    lines[l].cached := false;
    lines[l].fill := FILL_NONE;
    lines[l].depth := 0;
    stale[l] := 0;
    undefine reads[l];
    reads[l].state := READ_NONE;
  end;
  undefine answers;
  undefine writeback;
  writeback.state := WB_FREE;
  undefine command;
  command.valid := false;
  undefine wdata;
  wdata.valid := false;
  undefine write;
  write.state := WRITE_NONE;
end;

-- Requests entering the channel

ruleset l: line_t; p: page_t do
  rule "lookup enters"
    requests_left > 0 & accepting
  ==>
  var r: request_t;
  begin
    requests_left := requests_left - 1;
    lookups_open := lookups_open + 1;
    undefine r;
    r.kind := LOOKUP;
    r.line := l;
    r.page := p;
    r.expected := reference[l][p];
    if lines[l].cached & !line_live(l) then
      answer_lookup(r, lines[l].data[p]);
    else
      push_request(l, r);
      need_line(l);
    end;
  end;
end;

ruleset l: line_t; p: page_t; v: boolean do
  rule "flip enters"
    requests_left > 0 & accepting
  ==>
  var r: request_t;
  var a: answer_t;
  begin
    requests_left := requests_left - 1;
    reference[l][p] := v;
    undefine r;
    r.kind := FLIP;
    r.line := l;
    r.page := p;
    r.value := v;
    r.number := commands_sent;
    undefine a;
    a.kind := FLIP;
    a.line := l;
    a.page := p;
    a.value := v;
    a.number := commands_sent;
    a.ready := false;
    commands_sent := commands_sent + 1;
    push_answer(a);
    push_request(l, r);
    need_line(l);
  end;
end;

ruleset v: boolean do
  rule "set rate enters"
    requests_left > 0 & accepting
  ==>
  var a: answer_t;
  begin
    requests_left := requests_left - 1;
    requested_rate := v;
    undefine a;
    a.kind := SET_RATE;
    a.value := v;
    a.number := commands_sent;
    a.ready := false;
    commands_sent := commands_sent + 1;
    push_answer(a);
  end;
end;

rule "stimulus stops"
  requests_left > 0 | core_reset_armed | channel_reset_armed
==>
begin
  requests_left := 0;
  core_reset_armed := false;
  channel_reset_armed := false;
end;

-- Partition core side

ruleset l: line_t do
  rule "replay head of line"
    head_can_go(l)
  ==>
  begin
    alias head: lines[l].queue[0] do
      if head.kind = LOOKUP then
        answer_lookup(head, lines[l].data[head.page]);
      elsif lines[l].data[head.page] = head.value then
        mark_ready(head.number);
      else
        lines[l].data[head.page] := head.value;
        writeback.state := WB_LOADED;
        writeback.line := l;
        writeback.data := lines[l].data;
        writeback.number := head.number;
      end;
    end;
    pop_request(l);
  end;

  rule "evict line"
    lines[l].cached & !line_live(l)
  ==>
  begin
    lines[l].cached := false;
    undefine lines[l].data;
  end;

  -- Hold fills behind a loaded write-back, because an evicted line refilled
  -- ahead of its own write-back would read the old bits from DRAM.
  rule "issue fill"
    lines[l].fill = FILL_WAITING & !command.valid & rate_state = RATE_RUN
    & stale[l] = 0 & writeback.state != WB_LOADED
  ==>
  begin
    command.valid := true;
    command.write := false;
    command.line := l;
    lines[l].fill := FILL_ISSUED;
  end;
end;

rule "issue write-back"
  writeback.state = WB_LOADED & !command.valid & engine = ENGINE_IDLE
  & rate_state = RATE_RUN
==>
begin
  command.valid := true;
  command.write := true;
  command.line := writeback.line;
  writeback.state := WB_ISSUED;
  engine := ENGINE_BEAT0;
end;

rule "send write beat"
  (engine = ENGINE_BEAT0 | engine = ENGINE_BEAT1) & !wdata.valid
==>
begin
  wdata.valid := true;
  if engine = ENGINE_BEAT0 then
    wdata.beat := 0;
    wdata.data := writeback.data[0];
    engine := ENGINE_BEAT1;
  else
    wdata.beat := 1;
    wdata.data := writeback.data[1];
    engine := ENGINE_WAIT_DONE;
  end;
end;

rule "answer command"
  answer_deliverable()
==>
begin
  alias a: answers[0] do
    assert a.number = commands_answered "commands answered out of order";
    if a.kind = FLIP & flips_pending(a.line, a.page) = 1 then
      assert dram[a.line][a.page] = a.value "flip reported done before its bit is in memory";
      durable[a.line][a.page] := a.value;
    end;
  end;
  commands_answered := commands_answered + 1;
  for i: index_t do
    if i + 1 < answer_count then
      answers[i] := answers[i + 1];
    end;
  end;
  answer_count := answer_count - 1;
  undefine answers[answer_count];
end;

-- Rate change

rule "start rate change"
  rate_state = RATE_RUN & clock_rate != requested_rate
==>
begin
  rate_state := RATE_DRAIN;
end;

rule "drive rate"
  rate_state = RATE_DRAIN & port_quiet()
==>
begin
  if requested_rate = clock_rate then
    rate_state := RATE_RUN;
  else
    rate_out := requested_rate;
    rate_state := RATE_ASK;
  end;
end;

rule "switch clock"
  rate_state = RATE_ASK & rate_ack = rate_out
==>
begin
  assert forall l: line_t do reads[l].state = READ_NONE end "clock switched with read data due";
  clock_rate := rate_out;
  rate_state := RATE_RUN;
end;

-- Memory controller

rule "controller takes command"
  command.valid & write.state != WRITE_BEAT0 & write.state != WRITE_BEAT1
==>
begin
  if command.write then
    if write.state != WRITE_NONE then
      error "second write-back before wdone";
    end;
    write.state := WRITE_BEAT0;
    write.line := command.line;
  else
    alias read: reads[command.line] do
      if read.state != READ_NONE then
        error "fill identifier already in use";
      end;
      read.state := READ_BEAT0;
      if write.state = WRITE_DATA & write.line = command.line then
        read.data := write.data;
      else
        read.data := dram[command.line];
      end;
    end;
  end;
  undefine command;
  command.valid := false;
end;

rule "controller takes write beat"
  wdata.valid & (write.state = WRITE_BEAT0 | write.state = WRITE_BEAT1)
==>
begin
  if write.state = WRITE_BEAT0 then
    assert wdata.beat = 0 "write beats out of order";
    write.data[0] := wdata.data;
    write.state := WRITE_BEAT1;
  else
    assert wdata.beat = 1 "write beats out of order";
    write.data[1] := wdata.data;
    write.state := WRITE_DATA;
  end;
  undefine wdata;
  wdata.valid := false;
end;

ruleset l: line_t do
  rule "controller returns read beat"
    reads[l].state != READ_NONE
  ==>
  begin
    if reads[l].state = READ_BEAT0 then
      receive_beat(l, 0, reads[l].data[0]);
      reads[l].state := READ_BEAT1;
    else
      receive_beat(l, 1, reads[l].data[1]);
      undefine reads[l];
      reads[l].state := READ_NONE;
    end;
  end;
end;

rule "controller completes write"
  write.state = WRITE_DATA
==>
begin
  dram[write.line] := write.data;
  undefine write;
  write.state := WRITE_NONE;
  receive_wdone();
end;

rule "controller acknowledges rate"
  rate_ack != rate_out
==>
begin
  rate_ack := rate_out;
end;

-- Resets

rule "ch_rst_n pulse"
  channel_reset_armed
==>
begin
  channel_reset_armed := false;

  -- controller and port engine
  for l: line_t do
    undefine reads[l];
    reads[l].state := READ_NONE;
    stale[l] := 0;
  end;
  undefine write;
  write.state := WRITE_NONE;
  rate_ack := false;
  undefine command;
  command.valid := false;
  undefine wdata;
  wdata.valid := false;
  engine := ENGINE_IDLE;
  rate_out := false;
  clock_rate := false;
  rate_state := RATE_RUN;

  -- reissue what the controller lost
  for l: line_t do
    if lines[l].fill = FILL_ISSUED | lines[l].fill = FILL_HALF then
      lines[l].fill := FILL_WAITING;
    end;
  end;
  if writeback.state = WB_ISSUED then
    writeback.state := WB_LOADED;
  elsif writeback.state = WB_ORPHAN then
    undefine writeback;
    writeback.state := WB_FREE;
  end;
end;

rule "core_rst_n pulse"
  core_reset_armed
==>
begin
  core_reset_armed := false;

  -- mark fills in flight so their data is dropped
  for l: line_t do
    if lines[l].fill = FILL_ISSUED then
      stale[l] := 2;
    elsif lines[l].fill = FILL_HALF then
      stale[l] := 1;
    end;
    undefine lines[l];
    lines[l].cached := false;
    lines[l].fill := FILL_NONE;
    lines[l].depth := 0;
  end;

  -- let the engine finish a write-back it has started
  if writeback.state = WB_ISSUED then
    writeback.state := WB_ORPHAN;
    undefine writeback.number;
  elsif writeback.state = WB_LOADED then
    undefine writeback;
    writeback.state := WB_FREE;
  end;

  -- forget reported values that an open flip may have overwritten
  for l: line_t do
    for p: page_t do
      if flips_pending(l, p) > 0 then
        undefine durable[l][p];
      end;
    end;
  end;

  undefine answers;
  answer_count := 0;
  lookups_open := 0;
  commands_sent := 0;
  commands_answered := 0;
  requested_rate := false;
  accepting := false;
end;

-- Wait for the finishing write-back before taking requests, because a fill
-- after the release could otherwise see a flip that a later ch_rst_n loses.
rule "core reset ends"
  !accepting & writeback.state != WB_ORPHAN
==>
begin
  accepting := true;
  reference := dram;
end;

-- Properties

invariant "no memory traffic during a rate handshake"
  rate_state = RATE_ASK ->
    (!command.valid & !wdata.valid
     & write.state != WRITE_BEAT0 & write.state != WRITE_BEAT1
     & forall l: line_t do reads[l].state = READ_NONE end);

invariant "an idle cached line holds the reference bias"
  forall l: line_t do
    (accepting & lines[l].cached & !line_live(l)) -> lines[l].data = reference[l]
  end;

invariant "memory holds every flip reported done"
  forall l: line_t do forall p: page_t do
    (!isundefined(durable[l][p]) & flips_pending(l, p) = 0)
      -> dram[l][p] = durable[l][p]
  end end;

invariant "memory matches the reference when no flip is open"
  forall l: line_t do forall p: page_t do
    (accepting & flips_pending(l, p) = 0 & writeback.state = WB_FREE)
      -> dram[l][p] = reference[l][p]
  end end;

liveness "every request is answered"
  lookups_open = 0 & answer_count = 0 & writeback.state = WB_FREE;

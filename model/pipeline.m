-- Partition lookup pipeline

const
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  PAGE_COUNT: 2;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 2;
  REQUEST_LIMIT: 3;

type
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAY_COUNT-1;
  page_t: 0..PAGE_COUNT-1;
  entry_t: scalarset(ENTRY_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  order_t: 0..SLOT_COUNT-1;
  order_count_t: 0..SLOT_COUNT;
  count_t: 0..REQUEST_LIMIT;
  line_data_t: array[page_t] of boolean;

  kind_t: enum {LOOKUP, FLIP};

  request_t: record
    kind: kind_t;
    line: line_t;
    page: page_t;
    value: boolean;
    expected: boolean;
    slot: slot_t;
    entry: entry_t;
    replay: boolean;
  end;

  action_t: enum {ANSWER, PARK, FLIP_DONE, RETIRE};

  stage_t: record
    valid: boolean;
    request: request_t;
    hit: boolean;
    way: way_t;
    bias: boolean;
    action: action_t;
  end;

  entry_state_t: enum {ENTRY_FREE, ENTRY_FILL_WAIT, ENTRY_FILLING, ENTRY_HALF, ENTRY_READY};

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    way: way_t;
  end;

  slot_rec_t: record
    state: enum {SLOT_FREE, SLOT_BUSY, SLOT_PARKED};
    request: request_t;
  end;

  flip_unit_t: record
    state: enum {FLIP_IDLE, FLIP_WRITE, FLIP_READ0, FLIP_READ1};
    entry: entry_t;
    way: way_t;
    line: line_t;
    page: page_t;
    value: boolean;
  end;

  beat_t: record
    valid: boolean;
    entry: entry_t;
    index: page_t;
    data: boolean;
  end;

  writeback_t: record
    state: enum {WB_FREE, WB_LOADED, WB_SENT, WB_WAIT_DONE};
    line: line_t;
    data: line_data_t;
  end;

  command_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
    entry: entry_t;
  end;

  controller_read_t: record
    state: enum {READ_NONE, READ_BEAT0, READ_BEAT1};
    data: line_data_t;
  end;

  controller_write_t: enum {WRITE_NONE, WRITE_BEAT0, WRITE_BEAT1, WRITE_DATA};

var
  -- environment and reference
  requests_left: count_t;
  reference: array[line_t] of line_data_t;
  lookups_open: count_t;
  flips_open: count_t;

  -- pipeline stages
  fetch: stage_t;
  read_stage: stage_t;
  compare_stage: stage_t;
  respond_stage: stage_t;

  -- tag and line stores
  tags: array[way_t] of record valid: boolean; line: line_t; end;
  line_store: array[way_t] of line_data_t;

  -- miss-merge table
  entries: array[entry_t] of entry_rec_t;
  slots: array[slot_t] of slot_rec_t;
  park_order: array[order_t] of slot_t;
  park_count: order_count_t;

  -- flip unit and memory port
  flip_unit: flip_unit_t;
  beat: beat_t;
  writeback: writeback_t;
  command: command_t;

  -- memory controller
  reads: array[entry_t] of controller_read_t;
  write: controller_write_t;
  memory: array[line_t] of line_data_t;

-- Queries

function entry_live(e: entry_t): boolean;
begin
  return entries[e].state != ENTRY_FREE;
end;

function entry_holds_way(e: entry_t): boolean;
begin
  return entries[e].state = ENTRY_FILLING | entries[e].state = ENTRY_HALF
    | entries[e].state = ENTRY_READY;
end;

function way_held(w: way_t): boolean;
begin
  return exists e: entry_t do entry_holds_way(e) & entries[e].way = w end
    | (flip_unit.state != FLIP_IDLE & flip_unit.way = w);
end;

function stage_flip_open(s: stage_t; l: line_t; p: page_t): boolean;
begin
  return s.valid & s.request.kind = FLIP & s.request.line = l & s.request.page = p;
end;

function flip_open(l: line_t; p: page_t): boolean;
begin
  return stage_flip_open(fetch, l, p) | stage_flip_open(read_stage, l, p)
    | stage_flip_open(compare_stage, l, p)
    | (stage_flip_open(respond_stage, l, p) & respond_stage.action = PARK)
    | (exists s: slot_t do
         slots[s].state = SLOT_PARKED & slots[s].request.kind = FLIP
         & slots[s].request.line = l & slots[s].request.page = p
       end)
    | (flip_unit.state = FLIP_WRITE & flip_unit.line = l & flip_unit.page = p);
end;

function unresolved_requests(): count_t;
var n: count_t;
begin
  n := 0;
  if read_stage.valid & !read_stage.request.replay then
    n := n + 1;
  end;
  if compare_stage.valid & !compare_stage.request.replay then
    n := n + 1;
  end;
  return n;
end;

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if !entry_live(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function stage_uses_entry(s: stage_t; e: entry_t): boolean;
begin
  return s.valid & !isundefined(s.request.entry) & s.request.entry = e;
end;

function entry_in_use(e: entry_t): boolean;
begin
  return (exists s: slot_t do
            slots[s].state = SLOT_PARKED & slots[s].request.entry = e
          end)
    | stage_uses_entry(read_stage, e) | stage_uses_entry(compare_stage, e)
    | (stage_uses_entry(respond_stage, e) & respond_stage.action = PARK)
    | (flip_unit.state != FLIP_IDLE & flip_unit.entry = e);
end;

function entry_head(e: entry_t): order_count_t;
begin
  for i: order_t do
    if i < park_count then
      if slots[park_order[i]].request.entry = e then
        return i;
      end;
    end;
  end;
  return SLOT_COUNT;
end;

function flip_in_flight(): boolean;
begin
  return (read_stage.valid & read_stage.request.kind = FLIP & read_stage.request.replay)
    | (compare_stage.valid & compare_stage.request.kind = FLIP & compare_stage.request.replay);
end;

function can_replay(i: order_t): boolean;
begin
  if i >= park_count then
    return false;
  end;
  alias r: slots[park_order[i]].request do
    if entries[r.entry].state != ENTRY_READY | entry_head(r.entry) != i then
      return false;
    end;
    if r.kind = FLIP then
      return flip_unit.state = FLIP_IDLE & writeback.state = WB_FREE & !flip_in_flight();
    end;
  end;
  return true;
end;

-- Stage helpers

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure answer_lookup(r: request_t; bias: boolean);
begin
  assert bias = r.expected "lookup answered with the wrong bias";
  lookups_open := lookups_open - 1;
end;

procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

procedure remove_order(i: order_t);
begin
  for j: order_t do
    if j >= i & j + 1 < park_count then
      park_order[j] := park_order[j + 1];
    end;
  end;
  park_count := park_count - 1;
  undefine park_order[park_count];
end;

procedure allocate_entry(var r: request_t; state: entry_state_t; w: way_t);
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & !entry_live(e) then
      found := true;
      entries[e].state := state;
      entries[e].line := r.line;
      if state = ENTRY_READY then
        entries[e].way := w;
      end;
      r.entry := e;
    end;
  end;
  assert found "no line entry left for a request that issued";
end;

-- One ch_clk cycle

procedure cycle(give_beat: boolean; beat_entry: entry_t; cmd_ready: boolean;
                wdone: boolean; victim: way_t);
var next_beat: beat_t;
var started: boolean;
var matched: boolean;
var replayed: boolean;
var tag_read: boolean;
begin
  tag_read := false;
  undefine next_beat;
  next_beat.valid := false;

  -- take controller inputs
  if wdone then
    assert writeback.state = WB_WAIT_DONE "wdone with no write-back outstanding";
    write := WRITE_NONE;
    undefine writeback;
    writeback.state := WB_FREE;
    flips_open := flips_open - 1;
  end;
  if give_beat then
    alias e: beat_entry do
      next_beat.valid := true;
      next_beat.entry := e;
      if reads[e].state = READ_BEAT0 then
        assert entries[e].state = ENTRY_FILLING "read data for a fill that is not outstanding";
        next_beat.index := 0;
        next_beat.data := reads[e].data[0];
        reads[e].state := READ_BEAT1;
      else
        assert entries[e].state = ENTRY_HALF
          | (entries[e].state = ENTRY_FILLING & beat.valid & beat.entry = e)
          "read data for a fill that is not outstanding";
        next_beat.index := 1;
        next_beat.data := reads[e].data[1];
        undefine reads[e];
        reads[e].state := READ_NONE;
      end;
    end;
  end;

  -- respond or park
  if respond_stage.valid then
    alias r: respond_stage.request do
      switch respond_stage.action
      case ANSWER:
        answer_lookup(r, respond_stage.bias);
        free_slot(r.slot);
      case FLIP_DONE:
        flips_open := flips_open - 1;
        free_slot(r.slot);
      case RETIRE:
        free_slot(r.slot);
      case PARK:
        slots[r.slot].state := SLOT_PARKED;
        slots[r.slot].request := r;
        park_order[park_count] := r.slot;
        park_count := park_count + 1;
      end;
    end;
    clear_stage(respond_stage);
  end;

  -- compare tags and select
  if compare_stage.valid then
    respond_stage := compare_stage;
    alias r: respond_stage.request do
      if r.replay then
        assert compare_stage.hit & compare_stage.way = entries[r.entry].way
          "replayed request missed the way its entry holds";
        if r.kind = LOOKUP then
          respond_stage.action := ANSWER;
        elsif compare_stage.bias = r.value then
          respond_stage.action := FLIP_DONE;
        else
          assert flip_unit.state = FLIP_IDLE "flip unit busy";
          flip_unit.state := FLIP_WRITE;
          flip_unit.entry := r.entry;
          flip_unit.way := compare_stage.way;
          flip_unit.line := r.line;
          flip_unit.page := r.page;
          flip_unit.value := r.value;
          respond_stage.action := RETIRE;
        end;
      else
        matched := false;
        for e: entry_t do
          if entry_live(e) & entries[e].line = r.line then
            matched := true;
            r.entry := e;
          end;
        end;
        if matched then
          respond_stage.action := PARK;
        elsif compare_stage.hit & !way_held(compare_stage.way) then
          if r.kind = LOOKUP then
            respond_stage.action := ANSWER;
          else
            allocate_entry(r, ENTRY_READY, compare_stage.way);
            respond_stage.action := PARK;
          end;
        else
          allocate_entry(r, ENTRY_FILL_WAIT, 0);
          respond_stage.action := PARK;
        end;
      end;
    end;
    clear_stage(compare_stage);
  end;

  -- use the line store
  if beat.valid then
    assert !read_stage.valid "read collides with a fill write";
    alias e: entries[beat.entry] do
      line_store[e.way][beat.index] := beat.data;
      if beat.index = 0 then
        e.state := ENTRY_HALF;
      else
        tags[e.way].valid := true;
        tags[e.way].line := e.line;
        e.state := ENTRY_READY;
      end;
    end;
  elsif flip_unit.state != FLIP_IDLE then
    assert !read_stage.valid "read collides with the flip unit";
    if flip_unit.state = FLIP_WRITE then
      line_store[flip_unit.way][flip_unit.page] := flip_unit.value;
      flip_unit.state := FLIP_READ0;
    elsif flip_unit.state = FLIP_READ0 then
      flip_unit.state := FLIP_READ1;
    else
      assert writeback.state = WB_FREE "write-back register overwritten";
      writeback.state := WB_LOADED;
      writeback.line := flip_unit.line;
      writeback.data := line_store[flip_unit.way];
      for q: page_t do
        if !flip_open(flip_unit.line, q) then
          assert writeback.data[q] = reference[flip_unit.line][q]
            "write-back line holds a wrong bit";
        end;
      end;
      undefine flip_unit;
      flip_unit.state := FLIP_IDLE;
    end;
  elsif read_stage.valid then
    tag_read := true;
    compare_stage := read_stage;
    compare_stage.hit := false;
    for w: way_t do
      if tags[w].valid & tags[w].line = read_stage.request.line then
        compare_stage.hit := true;
        compare_stage.way := w;
        compare_stage.bias := line_store[w][read_stage.request.page];
      end;
    end;
    clear_stage(read_stage);
  end;

  -- release entries whose last request has left compare
  for e: entry_t do
    if entries[e].state = ENTRY_READY & !entry_in_use(e) then
      undefine entries[e];
      entries[e].state := ENTRY_FREE;
    end;
  end;

  -- memory controller takes commands and write data
  if write = WRITE_BEAT0 then
    write := WRITE_BEAT1;
  elsif write = WRITE_BEAT1 then
    write := WRITE_DATA;
    memory[writeback.line] := writeback.data;
    writeback.state := WB_WAIT_DONE;
  end;
  if command.valid & cmd_ready then
    if command.write then
      assert write = WRITE_NONE "second write-back before wdone";
      write := WRITE_BEAT0;
    else
      assert reads[command.entry].state = READ_NONE "fill identifier already in use";
      reads[command.entry].state := READ_BEAT0;
      reads[command.entry].data := memory[command.line];
    end;
    undefine command;
    command.valid := false;
  end;

  -- issue write-back ahead of fills
  if !command.valid & writeback.state = WB_LOADED then
    command.valid := true;
    command.write := true;
    command.line := writeback.line;
    writeback.state := WB_SENT;
  end;
  -- Clear the victim's tag as the fill issues, in a cycle without a tag read,
  -- so that no request can hit the old line while the beats overwrite it.
  if !command.valid & writeback.state != WB_LOADED & !way_held(victim) & !tag_read then
    started := false;
    for e: entry_t do
      if !started & entries[e].state = ENTRY_FILL_WAIT then
        started := true;
        entries[e].state := ENTRY_FILLING;
        entries[e].way := victim;
        tags[victim].valid := false;
        undefine tags[victim].line;
        command.valid := true;
        command.write := false;
        command.line := entries[e].line;
        command.entry := e;
      end;
    end;
  end;

  -- issue a replay or a new request
  if !next_beat.valid & flip_unit.state != FLIP_WRITE & flip_unit.state != FLIP_READ0
     & flip_unit.state != FLIP_READ1 & !flip_in_flight() then
    replayed := false;
    for i: order_t do
      if !replayed & can_replay(i) then
        replayed := true;
        read_stage.valid := true;
        read_stage.request := slots[park_order[i]].request;
        read_stage.request.replay := true;
        slots[park_order[i]].state := SLOT_BUSY;
        undefine slots[park_order[i]].request;
        remove_order(i);
      end;
    end;
    if !replayed & fetch.valid & free_entries() > unresolved_requests()
       & exists s: slot_t do slots[s].state = SLOT_FREE end then
      read_stage := fetch;
      started := false;
      for s: slot_t do
        if !started & slots[s].state = SLOT_FREE then
          started := true;
          slots[s].state := SLOT_BUSY;
          read_stage.request.slot := s;
        end;
      end;
      clear_stage(fetch);
    end;
  end;

  beat := next_beat;
end;

-- Initial state

startstate "reset"
begin
  requests_left := REQUEST_LIMIT;
  lookups_open := 0;
  flips_open := 0;
  for l: line_t do
    for p: page_t do
      reference[l][p] := false;
      memory[l][p] := false;
    end;
  end;
  clear_stage(fetch);
  clear_stage(read_stage);
  clear_stage(compare_stage);
  clear_stage(respond_stage);
  for w: way_t do
    undefine tags[w];
    tags[w].valid := false;
    undefine line_store[w];
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := ENTRY_FREE;
    undefine reads[e];
    reads[e].state := READ_NONE;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := SLOT_FREE;
  end;
  undefine park_order;
  park_count := 0;
  undefine flip_unit;
  flip_unit.state := FLIP_IDLE;
  undefine beat;
  beat.valid := false;
  undefine writeback;
  writeback.state := WB_FREE;
  undefine command;
  command.valid := false;
  write := WRITE_NONE;
end;

-- Cycles with and without a new request

-- Load the input FIFO output register only when issue has emptied it, so a
-- request can follow another in the next cycle.
procedure arrive(kind: kind_t; l: line_t; p: page_t; v: boolean);
begin
  if fetch.valid then
    return;
  end;
  requests_left := requests_left - 1;
  fetch.valid := true;
  fetch.request.kind := kind;
  fetch.request.line := l;
  fetch.request.page := p;
  fetch.request.replay := false;
  if kind = LOOKUP then
    fetch.request.expected := reference[l][p];
    lookups_open := lookups_open + 1;
  else
    fetch.request.value := v;
    reference[l][p] := v;
    flips_open := flips_open + 1;
  end;
end;

-- Offer only controller inputs that can change the outcome of a cycle
function inputs_useful(give_beat: boolean; e: entry_t; cmd_ready: boolean;
                       wdone: boolean; victim: way_t): boolean;
begin
  return (!give_beat | reads[e].state != READ_NONE)
    & (!wdone | write = WRITE_DATA)
    & (!cmd_ready | command.valid)
    & (victim = 0 | exists f: entry_t do entries[f].state = ENTRY_FILL_WAIT end);
end;

ruleset give_beat: boolean; e: entry_t; cmd_ready: boolean; wdone: boolean; victim: way_t do
  rule "cycle"
    inputs_useful(give_beat, e, cmd_ready, wdone, victim)
  ==>
  begin
    cycle(give_beat, e, cmd_ready, wdone, victim);
  end;

  ruleset l: line_t; p: page_t do
    rule "cycle with lookup"
      requests_left > 0 & inputs_useful(give_beat, e, cmd_ready, wdone, victim)
    ==>
    begin
      cycle(give_beat, e, cmd_ready, wdone, victim);
      arrive(LOOKUP, l, p, false);
    end;
  end;

  ruleset l: line_t; p: page_t; v: boolean do
    rule "cycle with flip"
      requests_left > 0 & inputs_useful(give_beat, e, cmd_ready, wdone, victim)
    ==>
    begin
      cycle(give_beat, e, cmd_ready, wdone, victim);
      arrive(FLIP, l, p, v);
    end;
  end;
end;

rule "stimulus stops"
  requests_left > 0
==>
begin
  requests_left := 0;
end;

-- Properties

invariant "a held way keeps its line"
  forall e: entry_t do
    entries[e].state = ENTRY_READY
      -> (tags[entries[e].way].valid & tags[entries[e].way].line = entries[e].line)
  end;

invariant "no two entries hold one way"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry_holds_way(e) & entry_holds_way(f)) -> entries[e].way != entries[f].way
  end end;

invariant "no two entries for one line"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry_live(e) & entry_live(f)) -> entries[e].line != entries[f].line
  end end;

invariant "a cached bit matches the reference"
  forall w: way_t do forall p: page_t do
    (tags[w].valid & !flip_open(tags[w].line, p)) -> line_store[w][p] = reference[tags[w].line][p]
  end end;

invariant "memory matches the reference when no flip is open"
  forall l: line_t do forall p: page_t do
    (!flip_open(l, p) & writeback.state = WB_FREE & flip_unit.state = FLIP_IDLE)
      -> memory[l][p] = reference[l][p]
  end end;

liveness "every request is answered"
  lookups_open = 0 & flips_open = 0 & writeback.state = WB_FREE;

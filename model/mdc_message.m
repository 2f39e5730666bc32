const
  -- nonzero puts back one fault for the failing runs of make model
  FAULT: 0;
  LINES: 2;
  QUEUE_ENTRIES: 2;
  WB_ENTRIES: 2;
  CHANNEL_DEPTH: 2;
  IN_FLIGHT: 2 + QUEUE_ENTRIES + 1;

type
  line_t: 0..LINES - 1;
  value_t: 0..1;
  rank_t: 0..IN_FLIGHT - 1;
  lane_t: 0..1;
  queue_t: 0..QUEUE_ENTRIES - 1;
  wb_t: 0..WB_ENTRIES - 1;
  channel_t: 0..CHANNEL_DEPTH - 1;

  -- lane 0 loads, lane 1 stores
  request_t: record
    lane: lane_t;
    line: line_t;
    value: value_t;
    rank: rank_t;
  end;

  beat_t: record
    line: line_t;
    value: value_t;
  end;

var
  ref: array [line_t] of value_t;
  in_flight: 0..IN_FLIGHT;

  lane: array [lane_t] of record valid: boolean; req: request_t; end;

  queue: array [queue_t] of request_t;
  queue_count: 0..QUEUE_ENTRIES;

  way: record tag: line_t; valid: boolean; dirty: boolean; pending: boolean; value: value_t; end;

  miss: record valid: boolean; req: request_t; requested: boolean; end;
  fill: record valid: boolean; value: value_t; end;
  evict: record valid: boolean; line: line_t; read: boolean; value: value_t; end;

  wb: array [wb_t] of line_t;
  wb_count: 0..WB_ENTRIES;

  -- AXI4 channels, in order per channel
  ar: record valid: boolean; line: line_t; end;
  r: record valid: boolean; beat: beat_t; end;
  w: array [channel_t] of beat_t;
  w_count: 0..CHANNEL_DEPTH;
  b: array [channel_t] of line_t;
  b_count: 0..CHANNEL_DEPTH;

  l2: array [line_t] of value_t;

-- order and data checks

procedure check_order(req: request_t);
begin
  for l: lane_t do
    if lane[l].valid then
      assert !(lane[l].req.line = req.line & lane[l].req.rank < req.rank) "served ahead of an older lane request";
    endif;
  endfor;
  for i: queue_t do
    if i < queue_count then
      assert !(queue[i].line = req.line & queue[i].rank < req.rank) "served ahead of an older queued request";
    endif;
  endfor;
  if miss.valid then
    assert !(miss.req.line = req.line & miss.req.rank < req.rank) "served ahead of an older miss";
  endif;
end;

procedure retire(rank: rank_t);
begin
  for l: lane_t do
    if lane[l].valid & lane[l].req.rank > rank then
      lane[l].req.rank := lane[l].req.rank - 1;
    endif;
  endfor;
  for i: queue_t do
    if i < queue_count & queue[i].rank > rank then
      queue[i].rank := queue[i].rank - 1;
    endif;
  endfor;
  if miss.valid & miss.req.rank > rank then
    miss.req.rank := miss.req.rank - 1;
  endif;
  in_flight := in_flight - 1;
end;

-- a load carries the value expected at its acceptance
procedure serve(req: request_t; value: value_t);
begin
  check_order(req);
  if req.lane = 0 then
    assert value = req.value "load returned a value other than the last accepted store";
  endif;
  retire(req.rank);
end;

function line_busy(line: line_t): boolean;
begin
  if miss.valid & miss.req.line = line then
    return true;
  endif;
  if evict.valid & evict.line = line then
    return true;
  endif;
  if FAULT != 1 then
    for i: wb_t do
      if i < wb_count & wb[i] = line then
        return true;
      endif;
    endfor;
  endif;
  return false;
end;

function held(line: line_t): boolean;
begin
  return line_busy(line) | way.pending;
end;

procedure pop_queue();
begin
  for i: queue_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- one request through B0 and B1
procedure access(req: request_t);
var
  dirty_victim: boolean;
begin
  if way.valid & way.tag = req.line then
    if req.lane = 0 then
      serve(req, way.value);
    else
      serve(req, 0);
      way.value := req.value;
      way.dirty := true;
    endif;
    return;
  endif;

  dirty_victim := way.valid & way.dirty;
  -- two lines in one way never get here, so replay is left out
  assert !miss.valid & !(dirty_victim & evict.valid) "miss without a free miss-queue entry or eviction buffer";

  miss.valid := true;
  miss.req := req;
  miss.requested := false;
  if dirty_victim then
    evict.valid := true;
    evict.line := way.tag;
    evict.read := false;
    undefine evict.value;
  else
    undefine way.value;
  endif;
  way.valid := false;
  way.dirty := false;
  way.pending := true;
  undefine way.tag;
end;

startstate
begin
  for x: line_t do
    ref[x] := 0;
    l2[x] := 0;
  endfor;
  in_flight := 0;
  for l: lane_t do
    undefine lane[l];
    lane[l].valid := false;
  endfor;
  undefine queue;
  queue_count := 0;
  undefine way;
  way.valid := false;
  way.dirty := false;
  way.pending := false;
  undefine miss;
  miss.valid := false;
  undefine fill;
  fill.valid := false;
  undefine evict;
  evict.valid := false;
  undefine wb;
  wb_count := 0;
  undefine ar;
  ar.valid := false;
  undefine r;
  r.valid := false;
  undefine w;
  w_count := 0;
  undefine b;
  b_count := 0;
end;

-- lanes

ruleset x: line_t do
  rule "accept load"
    !lane[0].valid
  ==>
  begin
    lane[0].valid := true;
    lane[0].req.lane := 0;
    lane[0].req.line := x;
    lane[0].req.value := ref[x];
    lane[0].req.rank := in_flight;
    in_flight := in_flight + 1;
  end;
end;

ruleset x: line_t; v: value_t do
  rule "accept store"
    !lane[1].valid
  ==>
  begin
    lane[1].valid := true;
    lane[1].req.lane := 1;
    lane[1].req.line := x;
    lane[1].req.value := v;
    lane[1].req.rank := in_flight;
    in_flight := in_flight + 1;
    ref[x] := v;
  end;
end;

-- request crossbar, oldest lane head first
ruleset l: lane_t do
  rule "grant"
    lane[l].valid & queue_count < QUEUE_ENTRIES
    & (FAULT = 2 | !lane[1 - l].valid | lane[1 - l].req.rank > lane[l].req.rank)
  ==>
  begin
    queue[queue_count] := lane[l].req;
    queue_count := queue_count + 1;
    undefine lane[l];
    lane[l].valid := false;
  end;
end;

-- bank, in B0 priority order

function fill_ready(): boolean;
begin
  return fill.valid & !(evict.valid & !evict.read);
end;

function evict_ready(): boolean;
begin
  return evict.valid & !evict.read;
end;

rule "fill ops"
  fill_ready()
==>
var
  req: request_t;
begin
  req := miss.req;
  way.tag := req.line;
  way.valid := true;
  way.pending := false;
  if req.lane = 0 then
    way.value := fill.value;
    way.dirty := false;
  else
    way.value := req.value;
    way.dirty := true;
  endif;
  undefine miss;
  miss.valid := false;
  undefine fill;
  fill.valid := false;
  serve(req, way.value);
end;

rule "eviction reads"
  !fill_ready() & evict_ready()
==>
begin
  evict.value := way.value;
  evict.read := true;
  undefine way.value;
end;

rule "queue head"
  !fill_ready() & !evict_ready()
  & queue_count > 0 & !held(queue[0].line)
==>
var
  req: request_t;
begin
  req := queue[0];
  pop_queue();
  access(req);
end;

-- AXI4 manager

rule "AR"
  miss.valid & !miss.requested & !ar.valid
==>
begin
  ar.valid := true;
  ar.line := miss.req.line;
  miss.requested := true;
end;

rule "R"
  r.valid & !fill.valid
==>
begin
  assert miss.valid & miss.requested "R with no requested miss";
  assert r.beat.line = miss.req.line "R for a line other than the requested miss";
  fill.valid := true;
  fill.value := r.beat.value;
  undefine r;
  r.valid := false;
end;

rule "AW and W"
  evict.valid & evict.read & wb_count < WB_ENTRIES & w_count < CHANNEL_DEPTH
==>
begin
  w[w_count].line := evict.line;
  w[w_count].value := evict.value;
  w_count := w_count + 1;
  wb[wb_count] := evict.line;
  wb_count := wb_count + 1;
  undefine evict;
  evict.valid := false;
end;

rule "B"
  b_count > 0
==>
begin
  assert wb_count > 0 "B with an empty writeback table";
  assert b[0] = wb[0] "B out of AW order";
  for i: channel_t do
    if i + 1 < b_count then
      b[i] := b[i + 1];
    endif;
  endfor;
  b_count := b_count - 1;
  undefine b[b_count];
  for i: wb_t do
    if i + 1 < wb_count then
      wb[i] := wb[i + 1];
    endif;
  endfor;
  wb_count := wb_count - 1;
  undefine wb[wb_count];
end;

-- L2, read and write channels served in either order

rule "L2 read"
  ar.valid & !r.valid
==>
begin
  r.valid := true;
  r.beat.line := ar.line;
  r.beat.value := l2[ar.line];
  undefine ar;
  ar.valid := false;
end;

rule "L2 write"
  w_count > 0 & b_count < CHANNEL_DEPTH
==>
begin
  l2[w[0].line] := w[0].value;
  b[b_count] := w[0].line;
  b_count := b_count + 1;
  for i: channel_t do
    if i + 1 < w_count then
      w[i] := w[i + 1];
    endif;
  endfor;
  w_count := w_count - 1;
  undefine w[w_count];
end;

-- ownership

invariant "a cached line is not also in flight as a writeback"
  way.valid ->
    (!(evict.valid & evict.line = way.tag)
     & forall i: wb_t do !(i < wb_count & wb[i] = way.tag) endforall
     & forall i: channel_t do !(i < w_count & w[i].line = way.tag) endforall)
  ;

invariant "a cached line is not also being fetched"
  way.valid -> !(miss.valid & miss.req.line = way.tag);

-- data

invariant "L2 ends consistent"
  (in_flight = 0 & !evict.valid & wb_count = 0 & w_count = 0 & b_count = 0)
  -> forall x: line_t do
       (way.valid & way.dirty & way.tag = x) | l2[x] = ref[x]
     endforall;

invariant "cached copy is current when quiet"
  in_flight = 0 -> (way.valid -> way.value = ref[way.tag]);

-- reachability of the cases of interest

cover "load queued behind a store to its line"
  queue_count = 2 & queue[0].lane = 1 & queue[1].lane = 0 & queue[0].line = queue[1].line;
cover "request held by its line's writeback"
  queue_count > 0 & wb_count > 0 & queue[0].line = wb[0];
cover "L2 read and write in flight together"
  ar.valid & w_count > 0;

-- deadlock

liveness "every request can be served"
  in_flight = 0;

const
  -- nonzero puts back one fault for the failing runs of make model
  FAULT: 0;
  EAGER_L2: false;
  LINES: 4;
  WAYS: 2;
  QUEUE_ENTRIES: 2;
  MISS_ENTRIES: 2;
  EVICT_BUFFERS: 1;
  WB_ENTRIES: 2;
  REPLAY_ENTRIES: 2;
  IN_FLIGHT: QUEUE_ENTRIES + 1 + REPLAY_ENTRIES + MISS_ENTRIES;
  WAIT_LIMIT: 10;

type
  line_t: 0..LINES - 1;
  way_t: 0..WAYS - 1;
  half_t: 0..1;
  rank_t: 0..IN_FLIGHT - 1;
  queue_t: 0..QUEUE_ENTRIES - 1;
  miss_t: 0..MISS_ENTRIES - 1;
  buffer_t: 0..EVICT_BUFFERS - 1;
  wb_t: 0..WB_ENTRIES - 1;
  replay_t: 0..REPLAY_ENTRIES - 1;

  -- 0 is a stale or foreign value, k is the current value of line k - 1
  datum_t: 0..LINES;

  kind_t: enum { LOAD, STORE };

  request_t: record
    kind: kind_t;
    line: line_t;
    rank: rank_t;
  end;

  op_t: enum { OP_NONE, OP_HEAD, OP_REPLAY, OP_FILL, OP_EVICT };

  b1_t: record
    op: op_t;
    req: request_t;
    slot: replay_t;
    half: half_t;
    buffer: buffer_t;
  end;

  b2_t: record
    valid: boolean;
    buffer: buffer_t;
    half: half_t;
    data: datum_t;
  end;

  way_state_t: record
    tag: line_t;
    valid: boolean;
    dirty: boolean;
    pending: boolean;
    data: datum_t;
  end;

  miss_entry_t: record
    req: request_t;
    way: way_t;
    requested: boolean;
  end;

  fill_state_t: enum { FILL_EMPTY, FILL_COLLECT, FILL_FULL };

  fill_buffer_t: record
    state: fill_state_t;
    received: 0..2;
    injected: 0..2;
    data: datum_t;
  end;

  evict_buffer_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    issued: 0..2;
    received: 0..2;
    popped: 0..2;
    older: 0..EVICT_BUFFERS - 1;
    data: datum_t;
  end;

  wb_entry_t: record
    line: line_t;
    data: datum_t;
  end;

  replay_entry_t: record
    req: request_t;
    in_b1: boolean;
    wait_buffer: boolean;
  end;

var
  queue: array [queue_t] of request_t;
  queue_count: 0..QUEUE_ENTRIES;

  b1: b1_t;
  b2: b2_t;

  ways: array [way_t] of way_state_t;
  lru: way_t;

  miss: array [miss_t] of miss_entry_t;
  miss_count: 0..MISS_ENTRIES;

  fill: fill_buffer_t;

  evict: array [buffer_t] of evict_buffer_t;

  wb: array [wb_t] of wb_entry_t;
  wb_count: 0..WB_ENTRIES;

  replay: array [replay_t] of replay_entry_t;
  replay_count: 0..REPLAY_ENTRIES;

  l2: array [line_t] of datum_t;

  in_flight: 0..IN_FLIGHT;
  oldest_wait: 0..WAIT_LIMIT;

-- checker procedures

function current(line: line_t): datum_t;
begin
  return line + 1;
end;

procedure check_order(req: request_t);
begin
  -- an older request to the same line must not be in flight
  for i: queue_t do
    if i < queue_count then
      assert !(queue[i].line = req.line & queue[i].rank < req.rank) "served ahead of an older queued request";
    endif;
  endfor;
  for i: replay_t do
    if i < replay_count then
      assert !(replay[i].req.line = req.line & replay[i].req.rank < req.rank) "served ahead of an older replay entry";
    endif;
  endfor;
  for i: miss_t do
    if i < miss_count then
      assert !(miss[i].req.line = req.line & miss[i].req.rank < req.rank) "served ahead of an older miss";
    endif;
  endfor;
  if b1.op = OP_HEAD then
    assert !(b1.req.line = req.line & b1.req.rank < req.rank) "served ahead of an older request in B1";
  endif;
end;

procedure retire(rank: rank_t);
begin
  for i: queue_t do
    if i < queue_count & queue[i].rank > rank then
      queue[i].rank := queue[i].rank - 1;
    endif;
  endfor;
  for i: replay_t do
    if i < replay_count & replay[i].req.rank > rank then
      replay[i].req.rank := replay[i].req.rank - 1;
    endif;
  endfor;
  for i: miss_t do
    if i < miss_count & miss[i].req.rank > rank then
      miss[i].req.rank := miss[i].req.rank - 1;
    endif;
  endfor;
  if b1.op = OP_HEAD & b1.req.rank > rank then
    b1.req.rank := b1.req.rank - 1;
  endif;
  if b1.op = OP_REPLAY & b1.req.rank > rank then
    b1.req.rank := b1.req.rank - 1;
  endif;
  in_flight := in_flight - 1;
  if rank = 0 then
    oldest_wait := 0;
  endif;
end;

-- a store makes every other copy of its line out of date
procedure store_current(line: line_t);
begin
  if l2[line] = current(line) then
    l2[line] := 0;
  endif;
  for b: buffer_t do
    if evict[b].valid & evict[b].line = line & !isundefined(evict[b].data) then
      evict[b].data := 0;
    endif;
  endfor;
  for i: wb_t do
    if i < wb_count & wb[i].line = line then
      wb[i].data := 0;
    endif;
  endfor;
end;

procedure serve(req: request_t; data: datum_t);
begin
  check_order(req);
  if req.kind = LOAD then
    assert data = current(req.line) "load returned a stale value";
  else
    store_current(req.line);
  endif;
  retire(req.rank);
end;

-- table lookups

function line_busy(line: line_t): boolean;
begin
  for i: miss_t do
    if i < miss_count & miss[i].req.line = line then
      return true;
    endif;
  endfor;
  for b: buffer_t do
    if evict[b].valid & evict[b].line = line then
      return true;
    endif;
  endfor;
  if FAULT != 3 then
    for i: wb_t do
      if i < wb_count & wb[i].line = line then
        return true;
      endif;
    endfor;
  endif;
  return false;
end;

function replay_older(line: line_t; before: 0..REPLAY_ENTRIES): boolean;
begin
  for i: replay_t do
    if i < before & i < replay_count & replay[i].req.line = line then
      return true;
    endif;
  endfor;
  return false;
end;

function all_pending(): boolean;
begin
  for w: way_t do
    if !ways[w].pending then
      return false;
    endif;
  endfor;
  return true;
end;

function request_held(line: line_t; before: 0..REPLAY_ENTRIES): boolean;
begin
  return line_busy(line) | replay_older(line, before) | b1.op != OP_NONE | all_pending();
end;

function evict_slot_for_way(way: way_t): 0..EVICT_BUFFERS;
begin
  for b: buffer_t do
    if evict[b].valid & evict[b].way = way & evict[b].issued < 2 then
      return b;
    endif;
  endfor;
  return EVICT_BUFFERS;
end;

function free_evict(): 0..EVICT_BUFFERS;
begin
  for b: buffer_t do
    if !evict[b].valid then
      return b;
    endif;
  endfor;
  return EVICT_BUFFERS;
end;

function evict_count(): 0..EVICT_BUFFERS;
var
  n: 0..EVICT_BUFFERS;
begin
  n := 0;
  for b: buffer_t do
    if evict[b].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- the oldest buffer whose reads have not all been injected
function evict_to_read(): 0..EVICT_BUFFERS;
var
  best: 0..EVICT_BUFFERS;
begin
  best := EVICT_BUFFERS;
  for b: buffer_t do
    if evict[b].valid & evict[b].issued < 2 then
      if best = EVICT_BUFFERS then
        best := b;
      elsif evict[b].older < evict[best].older then
        best := b;
      endif;
    endif;
  endfor;
  return best;
end;

-- the oldest buffer, which is the next one for AW and W
function evict_oldest(): 0..EVICT_BUFFERS;
begin
  for b: buffer_t do
    if evict[b].valid & evict[b].older = 0 then
      return b;
    endif;
  endfor;
  return EVICT_BUFFERS;
end;

-- B1: tag compare and data access of a request
procedure b1_request(op: b1_t);
var
  req: request_t;
  hit: boolean;
  hit_way: way_t;
  victim: way_t;
  buffer: 0..EVICT_BUFFERS;
  needs_buffer: boolean;
begin
  req := op.req;
  hit := false;
  for w: way_t do
    if ways[w].valid & ways[w].tag = req.line then
      assert !hit "two valid copies of one line";
      hit := true;
      hit_way := w;
    endif;
  endfor;

  if hit then
    if req.kind = LOAD then
      serve(req, ways[hit_way].data);
    else
      serve(req, 0);
      ways[hit_way].data := current(req.line);
      ways[hit_way].dirty := true;
    endif;
    lru := 1 - hit_way;
    if op.op = OP_REPLAY then
      assert op.slot = 0 "replay entries must leave in order";
      for i: replay_t do
        if i + 1 < replay_count then
          replay[i] := replay[i + 1];
        endif;
      endfor;
      replay_count := replay_count - 1;
      undefine replay[replay_count];
    endif;
    return;
  endif;

  -- victim choice
  if FAULT = 1 then
    victim := lru;
  elsif !ways[lru].pending then
    victim := lru;
  else
    assert !ways[1 - lru].pending "miss with every way fill-pending";
    victim := 1 - lru;
  endif;

  needs_buffer := ways[victim].valid & ways[victim].dirty;
  buffer := free_evict();

  if miss_count = MISS_ENTRIES | (needs_buffer & buffer = EVICT_BUFFERS) then
    -- no resources, so the request waits in a replay entry
    if op.op = OP_HEAD then
      assert replay_count < REPLAY_ENTRIES "miss found no replay entry and was lost";
      replay[replay_count].req := req;
      replay[replay_count].in_b1 := false;
      replay[replay_count].wait_buffer := needs_buffer;
      replay_count := replay_count + 1;
    else
      replay[op.slot].in_b1 := false;
      replay[op.slot].wait_buffer := needs_buffer;
    endif;
    return;
  endif;

  -- allocate the miss
  miss[miss_count].req := req;
  miss[miss_count].way := victim;
  miss[miss_count].requested := false;
  miss_count := miss_count + 1;

  if needs_buffer then
    evict[buffer].valid := true;
    evict[buffer].line := ways[victim].tag;
    evict[buffer].way := victim;
    evict[buffer].issued := 0;
    evict[buffer].received := 0;
    evict[buffer].popped := 0;
    evict[buffer].older := evict_count() - 1;
    undefine evict[buffer].data;
  endif;

  -- the victim can neither hit nor be picked again until its fill is written
  if FAULT != 1 then
    ways[victim].valid := false;
    ways[victim].dirty := false;
    ways[victim].pending := true;
    undefine ways[victim].tag;
    if !needs_buffer then
      undefine ways[victim].data;
    endif;
  endif;

  if op.op = OP_REPLAY then
    assert op.slot = 0 "replay entries must leave in order";
    for i: replay_t do
      if i + 1 < replay_count then
        replay[i] := replay[i + 1];
      endif;
    endfor;
    replay_count := replay_count - 1;
    undefine replay[replay_count];
  endif;
end;

-- B1: fill op 0 writes the tag and the half with the data, op 1 completes the line
procedure b1_fill(op: b1_t);
var
  entry: miss_entry_t;
  w: way_t;
begin
  entry := miss[0];
  w := entry.way;

  if op.half = 0 then
    ways[w].tag := entry.req.line;
    if entry.req.kind = STORE then
      ways[w].data := current(entry.req.line);
    else
      ways[w].data := fill.data;
    endif;
    return;
  endif;

  if FAULT = 1 & ways[w].valid then
    ways[w].valid := false;
  endif;
  for x: way_t do
    if x != w & ways[x].valid & ways[x].tag = entry.req.line then
      error "fill makes a second valid copy of a line";
    endif;
  endfor;
  ways[w].valid := true;
  ways[w].pending := false;
  ways[w].dirty := entry.req.kind = STORE;
  lru := 1 - w;

  -- the miss is served from the fill buffer
  for i: miss_t do
    if i + 1 < miss_count then
      miss[i] := miss[i + 1];
    endif;
  endfor;
  miss_count := miss_count - 1;
  undefine miss[miss_count];
  if entry.req.kind = LOAD then
    serve(entry.req, fill.data);
  else
    serve(entry.req, 0);
  endif;

  fill.state := FILL_EMPTY;
  fill.received := 0;
  fill.injected := 0;
  undefine fill.data;
end;

procedure b1_evict(op: b1_t);
var
  w: way_t;
begin
  w := evict[op.buffer].way;
  b2.valid := true;
  b2.buffer := op.buffer;
  b2.half := op.half;
  if op.half = 0 then
    b2.data := ways[w].data;
  else
    undefine ways[w].data;
  endif;
end;

procedure b2_evict(old: b2_t);
begin
  if old.half = 0 then
    evict[old.buffer].data := old.data;
  endif;
  evict[old.buffer].received := evict[old.buffer].received + 1;
end;

-- B0: choose the op for B1 from the values before the edge
function b0_choice(): b1_t;
var
  next: b1_t;
  slot: 0..EVICT_BUFFERS;
  reserved: boolean;
begin
  undefine next;
  next.op := OP_NONE;

  -- fill ops
  if fill.state = FILL_FULL & fill.injected < 2 then
    if evict_slot_for_way(miss[0].way) = EVICT_BUFFERS then
      next.op := OP_FILL;
      next.half := fill.injected;
      return next;
    endif;
  endif;

  -- eviction reads
  slot := evict_to_read();
  if slot != EVICT_BUFFERS then
    next.op := OP_EVICT;
    next.buffer := slot;
    next.half := evict[slot].issued;
    return next;
  endif;

  -- oldest replay entry, once the resources it lacked are free
  if replay_count > 0 then
    if !replay[0].in_b1 & miss_count < MISS_ENTRIES & (!replay[0].wait_buffer | free_evict() != EVICT_BUFFERS) then
      if !request_held(replay[0].req.line, 0) then
        next.op := OP_REPLAY;
        next.req := replay[0].req;
        next.slot := 0;
      endif;
      return next;
    endif;
  endif;

  -- queue head, only with a replay entry reserved for it
  reserved := replay_count < REPLAY_ENTRIES;
  if b1.op = OP_HEAD then
    reserved := replay_count + 1 < REPLAY_ENTRIES;
  endif;
  if queue_count > 0 & reserved then
    if !request_held(queue[0].line, REPLAY_ENTRIES) then
      next.op := OP_HEAD;
      next.req := queue[0];
    endif;
  endif;
  return next;
end;

procedure cycle(arrive: boolean; kind: kind_t; line: line_t;
                fill_valid: boolean; evict_pop: boolean; wb_done: boolean);
var
  next: b1_t;
  old_b1: b1_t;
  old_b2: b2_t;
  oldest: 0..EVICT_BUFFERS;
  entry: wb_entry_t;
begin
  next := b0_choice();
  old_b1 := b1;
  old_b2 := b2;

  -- writeback response
  if wb_done & wb_count > 0 then
    entry := wb[0];
    for i: wb_t do
      if i + 1 < wb_count then
        wb[i] := wb[i + 1];
      endif;
    endfor;
    wb_count := wb_count - 1;
    undefine wb[wb_count];
    l2[entry.line] := entry.data;
  endif;

  -- AW and W transfers of the oldest complete buffer
  oldest := evict_oldest();
  if evict_pop & oldest != EVICT_BUFFERS & wb_count < WB_ENTRIES then
    if evict[oldest].received = 2 then
      evict[oldest].popped := evict[oldest].popped + 1;
      if evict[oldest].popped = 2 then
        wb[wb_count].line := evict[oldest].line;
        wb[wb_count].data := evict[oldest].data;
        wb_count := wb_count + 1;
        undefine evict[oldest];
        evict[oldest].valid := false;
        for b: buffer_t do
          if evict[b].valid then
            evict[b].older := evict[b].older - 1;
          endif;
        endfor;
      endif;
    endif;
  endif;

  -- R transfers for the oldest requested miss
  if fill_valid & miss_count > 0 & fill.state != FILL_FULL then
    if miss[0].requested then
      fill.state := FILL_COLLECT;
      if fill.received = 0 then
        fill.data := l2[miss[0].req.line];
      endif;
      fill.received := fill.received + 1;
      if fill.received = 2 then
        fill.state := FILL_FULL;
      endif;
    endif;
  endif;

  -- AR for the oldest miss not yet requested, always accepted
  if true then
    for i: miss_t do
      if i < miss_count & !miss[i].requested & (i = 0 | miss[i - 1].requested) then
        miss[i].requested := true;
      endif;
    endfor;
  endif;

  -- B2
  b2.valid := false;
  undefine b2.buffer;
  undefine b2.half;
  undefine b2.data;
  if old_b2.valid then
    b2_evict(old_b2);
  endif;

  -- B1
  undefine b1;
  b1.op := OP_NONE;
  switch old_b1.op
    case OP_HEAD, OP_REPLAY:
      b1_request(old_b1);
    case OP_FILL:
      b1_fill(old_b1);
    case OP_EVICT:
      b1_evict(old_b1);
  endswitch;

  -- B0 issue
  switch next.op
    case OP_FILL:
      fill.injected := fill.injected + 1;
    case OP_EVICT:
      evict[next.buffer].issued := evict[next.buffer].issued + 1;
    case OP_REPLAY:
      next.req := replay[next.slot].req;
      replay[next.slot].in_b1 := true;
    case OP_HEAD:
      next.req := queue[0];
      for i: queue_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
  endswitch;
  b1 := next;

  -- request queue write
  if arrive & queue_count < QUEUE_ENTRIES then
    queue[queue_count].kind := kind;
    queue[queue_count].line := line;
    queue[queue_count].rank := in_flight;
    queue_count := queue_count + 1;
    in_flight := in_flight + 1;
  endif;

  if EAGER_L2 & in_flight > 0 then
    assert oldest_wait < WAIT_LIMIT "oldest request not served within the wait limit";
    oldest_wait := oldest_wait + 1;
  endif;
end;

startstate
begin
  undefine queue;
  queue_count := 0;
  undefine b1;
  b1.op := OP_NONE;
  undefine b2;
  b2.valid := false;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].dirty := false;
    ways[w].pending := false;
  endfor;
  lru := 0;
  undefine miss;
  miss_count := 0;
  undefine fill;
  fill.state := FILL_EMPTY;
  fill.received := 0;
  fill.injected := 0;
  for b: buffer_t do
    undefine evict[b];
    evict[b].valid := false;
  endfor;
  undefine wb;
  wb_count := 0;
  undefine replay;
  replay_count := 0;
  for x: line_t do
    l2[x] := current(x);
  endfor;
  in_flight := 0;
  oldest_wait := 0;
end;

-- environment inputs of one cycle
ruleset kind: kind_t; line: line_t; fill_valid: boolean; evict_pop: boolean; wb_done: boolean do
  rule "cycle with a request"
    queue_count < QUEUE_ENTRIES
    & (!EAGER_L2 | (fill_valid & evict_pop & wb_done))
  ==>
  begin
    cycle(true, kind, line, fill_valid, evict_pop, wb_done);
  end;
end;

ruleset fill_valid: boolean; evict_pop: boolean; wb_done: boolean do
  rule "cycle without a request"
    !EAGER_L2 | (fill_valid & evict_pop & wb_done)
  ==>
  begin
    cycle(false, LOAD, 0, fill_valid, evict_pop, wb_done);
  end;
end;

-- ownership

invariant "at most one valid copy"
  forall x: line_t do
    forall w: way_t do
      forall v: way_t do
        (w != v & ways[w].valid & ways[v].valid) -> (ways[w].tag != x | ways[v].tag != x)
      endforall
    endforall
  endforall;

invariant "a cached line is not also being written back"
  forall w: way_t do
    ways[w].valid ->
      (forall b: buffer_t do !(evict[b].valid & evict[b].line = ways[w].tag) endforall
       & forall i: wb_t do !(i < wb_count & wb[i].line = ways[w].tag) endforall)
  endforall;

invariant "a cached line is not also being filled"
  forall w: way_t do
    ways[w].valid ->
      forall i: miss_t do !(i < miss_count & miss[i].req.line = ways[w].tag) endforall
  endforall;

-- data

invariant "valid ways hold current data"
  forall w: way_t do
    ways[w].valid -> ways[w].data = current(ways[w].tag)
  endforall;

invariant "L2 current when the bank is quiet"
  (in_flight = 0 & b1.op = OP_NONE & !b2.valid & evict_count() = 0 & wb_count = 0)
  -> forall x: line_t do
       l2[x] = current(x)
       | exists w: way_t do ways[w].valid & ways[w].dirty & ways[w].tag = x endexists
     endforall;

-- reachability of the cases of interest

cover "replay entry in use" replay_count = 1;
cover "both ways fill-pending" all_pending();
cover "writeback waiting for B" wb_count > 0;

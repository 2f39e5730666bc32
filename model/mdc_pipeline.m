const
  -- nonzero puts back one fault for the failing runs of make model
  FAULT: 0;
  EAGER_L2: false;
  SETS: 1;
  LINES: 3;
  WAYS: 2;
  QUEUE_ENTRIES: 1;
  MISS_ENTRIES: 2;
  EVICT_BUFFERS: 1;
  WB_ENTRIES: 1;
  REPLAY_ENTRIES: 2;
  RET_ENTRIES: 2;
  LOAD_LIMIT: RET_ENTRIES;
  IN_FLIGHT: QUEUE_ENTRIES + 1 + REPLAY_ENTRIES + MISS_ENTRIES;
  WAIT_LIMIT: 7;

type
  line_t: 0..LINES - 1;
  set_t: 0..SETS - 1;
  way_t: 0..WAYS - 1;
  rank_t: 0..IN_FLIGHT - 1;
  queue_t: 0..QUEUE_ENTRIES - 1;
  miss_t: 0..MISS_ENTRIES - 1;
  buffer_t: 0..EVICT_BUFFERS - 1;
  wb_t: 0..WB_ENTRIES - 1;
  replay_t: 0..REPLAY_ENTRIES - 1;

  -- 0 is a stale or foreign value, k is the current value of line k - 1
  datum_t: 0..LINES;

  kind_t: enum { LOAD, STORE };

  -- older is the number of older requests to the same line still in flight, rank counts
  -- every older request and is kept only for the progress run
  request_t: record
    kind: kind_t;
    line: line_t;
    older: rank_t;
    rank: rank_t;
  end;

  op_t: enum { OP_NONE, OP_REQUEST, OP_PARK, OP_FILL, OP_EVICT };

  b1_t: record
    op: op_t;
    req: request_t;
    from_replay: boolean;
    park_wait: boolean;
    mark: boolean;
    buffer: buffer_t;
  end;

  -- a load return in B2 or the return register
  return_t: enum { RET_NONE, RET_PLAIN, RET_MARKED };

  -- answer to the previous cycle's FIFO presentation, which arrives in this cycle
  answer_t: enum { ANSWER_NONE, ANSWER_TAKEN, ANSWER_LOST };

  b2_t: record
    valid: boolean;
    buffer: buffer_t;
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
  end;

  fill_buffer_t: record
    full: boolean;
    issued: boolean;
    data: datum_t;
  end;

  evict_buffer_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    read_done: boolean;
    full: boolean;
    older: 0..EVICT_BUFFERS - 1;
    data: datum_t;
  end;

  wb_entry_t: record
    line: line_t;
    data: datum_t;
  end;

  replay_entry_t: record
    req: request_t;
    waiting: boolean;
  end;

var
  queue: array [queue_t] of request_t;
  queue_count: 0..QUEUE_ENTRIES;
  head_mark: boolean;

  b1: b1_t;
  b2: b2_t;

  ways: array [set_t] of array [way_t] of way_state_t;
  lru: array [set_t] of way_t;

  miss: array [miss_t] of miss_entry_t;
  miss_count: 0..MISS_ENTRIES;

  fill: fill_buffer_t;

  evict: array [buffer_t] of evict_buffer_t;

  wb: array [wb_t] of wb_entry_t;
  wb_count: 0..WB_ENTRIES;

  replay: array [replay_t] of replay_entry_t;
  replay_count: 0..REPLAY_ENTRIES;
  replay_line_busy_q: boolean;
  replay_changed_q: boolean;

  ret_b2: return_t;
  ret_out: return_t;
  ret_fifo: 0..RET_ENTRIES;
  ret_answer: answer_t;

  -- one past the limit, so that a load let in over it fails the invariant and not the range check
  lane_loads: 0..LOAD_LIMIT + 1;

  l2: array [line_t] of datum_t;

  in_flight: 0..IN_FLIGHT;
  oldest_wait: 0..WAIT_LIMIT;

-- checker procedures

function current(line: line_t): datum_t;
begin
  return line + 1;
end;

function set_of(line: line_t): set_t;
begin
  return line % SETS;
end;

procedure age(var req: request_t; served: request_t);
begin
  if req.line = served.line then
    req.older := req.older - 1;
  endif;
  if EAGER_L2 & req.rank > served.rank then
    req.rank := req.rank - 1;
  endif;
end;

procedure retire(served: request_t);
begin
  assert served.older = 0 "served ahead of an older request to its line";
  for i: queue_t do
    if i < queue_count then
      age(queue[i], served);
    endif;
  endfor;
  for i: replay_t do
    if i < replay_count then
      age(replay[i].req, served);
    endif;
  endfor;
  for i: miss_t do
    if i < miss_count then
      age(miss[i].req, served);
    endif;
  endfor;
  in_flight := in_flight - 1;
  if served.rank = 0 then
    oldest_wait := 0;
  endif;
end;

function older_in_flight(line: line_t): rank_t;
var
  n: 0..IN_FLIGHT;
begin
  n := 0;
  for i: queue_t do
    if i < queue_count & queue[i].line = line then
      n := n + 1;
    endif;
  endfor;
  for i: replay_t do
    if i < replay_count & replay[i].req.line = line then
      n := n + 1;
    endif;
  endfor;
  for i: miss_t do
    if i < miss_count & miss[i].req.line = line then
      n := n + 1;
    endif;
  endfor;
  -- a retry in B1 keeps its replay entry, so it is counted there
  if (b1.op = OP_REQUEST | b1.op = OP_PARK) & !b1.from_replay & b1.req.line = line then
    n := n + 1;
  endif;
  return n;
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
  if req.kind = LOAD then
    assert data = current(req.line) "load returned a stale value";
  else
    store_current(req.line);
  endif;
  retire(req);
end;

-- table lookups

function miss_match(line: line_t): boolean;
begin
  for i: miss_t do
    if i < miss_count & miss[i].req.line = line then
      return true;
    endif;
  endfor;
  return false;
end;

function buffer_match(line: line_t): boolean;
begin
  for b: buffer_t do
    if evict[b].valid & evict[b].line = line then
      return true;
    endif;
  endfor;
  return false;
end;

function wb_match(line: line_t): boolean;
begin
  for i: wb_t do
    if i < wb_count & wb[i].line = line then
      return true;
    endif;
  endfor;
  return false;
end;

function evict_match(line: line_t): boolean;
begin
  if FAULT = 3 then
    return buffer_match(line);
  endif;
  return buffer_match(line) | wb_match(line);
end;

function replay_match(line: line_t): boolean;
begin
  for i: replay_t do
    if i < replay_count & replay[i].req.line = line then
      return true;
    endif;
  endfor;
  return false;
end;

function retry_waiting(): boolean;
begin
  for i: replay_t do
    if i < replay_count & !replay[i].waiting then
      return true;
    endif;
  endfor;
  return false;
end;

function all_pending(set: set_t): boolean;
begin
  for w: way_t do
    if !ways[set][w].pending then
      return false;
    endif;
  endfor;
  return true;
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

function free_evict(): 0..EVICT_BUFFERS;
begin
  for b: buffer_t do
    if !evict[b].valid then
      return b;
    endif;
  endfor;
  return EVICT_BUFFERS;
end;

-- the oldest buffer whose read has not been injected
function evict_to_read(): 0..EVICT_BUFFERS;
var
  best: 0..EVICT_BUFFERS;
begin
  best := EVICT_BUFFERS;
  for b: buffer_t do
    if evict[b].valid & !evict[b].read_done then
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

-- loads of the lane from their arrival to a marked return leaving B2 or the pop of a FIFO entry
function loads_inside(): 0..IN_FLIGHT + 2 + RET_ENTRIES;
var
  n: 0..IN_FLIGHT + 2 + RET_ENTRIES;
begin
  n := ret_fifo;
  for i: queue_t do
    if i < queue_count & queue[i].kind = LOAD then
      n := n + 1;
    endif;
  endfor;
  for i: replay_t do
    if i < replay_count & replay[i].req.kind = LOAD then
      n := n + 1;
    endif;
  endfor;
  for i: miss_t do
    if i < miss_count & miss[i].req.kind = LOAD then
      n := n + 1;
    endif;
  endfor;
  if (b1.op = OP_REQUEST | b1.op = OP_PARK) & !b1.from_replay & b1.req.kind = LOAD then
    n := n + 1;
  endif;
  if ret_b2 != RET_NONE then
    n := n + 1;
  endif;
  if ret_out = RET_PLAIN then
    n := n + 1;
  endif;
  return n;
end;

function b1_set(): set_t;
begin
  switch b1.op
    case OP_REQUEST, OP_PARK:
      return set_of(b1.req.line);
    case OP_FILL:
      return set_of(miss[0].req.line);
    case OP_EVICT:
      return set_of(evict[b1.buffer].line);
  endswitch;
  return 0;
end;

procedure replay_pop();
begin
  for i: replay_t do
    if i + 1 < replay_count then
      replay[i] := replay[i + 1];
    endif;
  endfor;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

procedure replay_push(req: request_t; waiting: boolean);
begin
  assert replay_count < REPLAY_ENTRIES "request found no replay entry and was lost";
  replay[replay_count].req := req;
  replay[replay_count].waiting := waiting;
  replay_count := replay_count + 1;
end;

-- B1: tag compare, then a hit, a miss allocation or a replay push
procedure b1_request(op: b1_t; retrying: boolean; var pushed: boolean; var popped: boolean; var evict_alloc: boolean);
var
  req: request_t;
  set: set_t;
  hit: boolean;
  hit_way: way_t;
  victim: way_t;
  victim_dirty: boolean;
  buffer: 0..EVICT_BUFFERS;
  can_alloc: boolean;
begin
  req := op.req;
  set := set_of(req.line);
  hit := false;
  for w: way_t do
    if ways[set][w].valid & ways[set][w].tag = req.line then
      assert !hit "two valid copies of one line";
      hit := true;
      hit_way := w;
    endif;
  endfor;

  if hit then
    if op.from_replay then
      replay_pop();
      popped := true;
    endif;
    if req.kind = LOAD then
      serve(req, ways[set][hit_way].data);
      if op.mark then
        ret_b2 := RET_MARKED;
      else
        ret_b2 := RET_PLAIN;
      endif;
    else
      serve(req, 0);
      ways[set][hit_way].data := current(req.line);
      ways[set][hit_way].dirty := true;
    endif;
    lru[set] := 1 - hit_way;
    return;
  endif;

  -- victim: a free way, else the LRU way unless it is fill-pending
  if !ways[set][0].valid & !ways[set][0].pending then
    victim := 0;
  elsif !ways[set][1].valid & !ways[set][1].pending then
    victim := 1;
  elsif ways[set][lru[set]].pending then
    assert !ways[set][1 - lru[set]].pending "miss with every way fill-pending";
    victim := 1 - lru[set];
  else
    victim := lru[set];
  endif;

  victim_dirty := ways[set][victim].valid & ways[set][victim].dirty;
  buffer := free_evict();
  can_alloc := (op.from_replay | !retrying) & miss_count < MISS_ENTRIES & (!victim_dirty | buffer != EVICT_BUFFERS);

  if !can_alloc then
    assert !op.from_replay "replay retry found its resources taken";
    replay_push(req, false);
    pushed := true;
    return;
  endif;

  -- allocate the miss
  assert !miss_match(req.line) "second miss for a line already being filled";
  assert !(buffer_match(req.line) | wb_match(req.line)) "miss for a line still being written back";
  miss[miss_count].req := req;
  miss[miss_count].way := victim;
  miss_count := miss_count + 1;

  if victim_dirty then
    evict[buffer].valid := true;
    evict[buffer].line := ways[set][victim].tag;
    evict[buffer].way := victim;
    evict[buffer].read_done := false;
    evict[buffer].full := false;
    evict[buffer].older := evict_count() - 1;
    undefine evict[buffer].data;
    evict_alloc := true;
  endif;

  -- the victim can neither hit nor be picked again until its fill is written
  if FAULT != 1 then
    ways[set][victim].valid := false;
    ways[set][victim].dirty := false;
    ways[set][victim].pending := true;
    undefine ways[set][victim].tag;
    if !victim_dirty then
      undefine ways[set][victim].data;
    endif;
  endif;

  if op.from_replay then
    replay_pop();
    popped := true;
  endif;
end;

-- B1: the fill op writes the whole line, sets valid and returns the miss
procedure b1_fill();
var
  entry: miss_entry_t;
  set: set_t;
  w: way_t;
begin
  entry := miss[0];
  set := set_of(entry.req.line);
  w := entry.way;

  if FAULT = 1 & ways[set][w].valid then
    ways[set][w].valid := false;
  endif;
  for x: way_t do
    if x != w & ways[set][x].valid & ways[set][x].tag = entry.req.line then
      error "fill makes a second valid copy of a line";
    endif;
  endfor;
  ways[set][w].tag := entry.req.line;
  ways[set][w].valid := true;
  ways[set][w].pending := false;
  ways[set][w].dirty := entry.req.kind = STORE;
  if entry.req.kind = STORE then
    ways[set][w].data := current(entry.req.line);
  else
    ways[set][w].data := fill.data;
  endif;
  lru[set] := 1 - w;

  for i: miss_t do
    if i + 1 < miss_count then
      miss[i] := miss[i + 1];
    endif;
  endfor;
  miss_count := miss_count - 1;
  undefine miss[miss_count];
  if entry.req.kind = LOAD then
    serve(entry.req, fill.data);
    ret_b2 := RET_PLAIN;
  else
    serve(entry.req, 0);
  endif;

  -- parked entries of this line may retry
  for i: replay_t do
    if i < replay_count & replay[i].req.line = entry.req.line then
      replay[i].waiting := false;
    endif;
  endfor;

  fill.full := false;
  fill.issued := false;
  undefine fill.data;
end;

procedure cycle(arrive: boolean; kind: kind_t; line: line_t; fresh: boolean;
                fill_valid: boolean; evict_pop: boolean; wb_done: boolean; take: boolean);
var
  fill_go: boolean;
  evict_go: boolean;
  evict_slot: 0..EVICT_BUFFERS;
  replay_ready: boolean;
  replay_reserved: boolean;
  candidate: request_t;
  candidate_valid: boolean;
  candidate_mark: boolean;
  presented: boolean;
  candidate_set: set_t;
  hold_set: boolean;
  hold_line: boolean;
  hold_reserve: boolean;
  request_go: boolean;
  park_go: boolean;
  head_miss: boolean;
  head_evict: boolean;
  head_replay: boolean;
  reserve_plain: boolean;
  retrying: boolean;
  line_busy: boolean;
  next: b1_t;
  old_b1: b1_t;
  old_b2: b2_t;
  oldest: 0..EVICT_BUFFERS;
  entry: wb_entry_t;
  pushed: boolean;
  popped: boolean;
  evict_alloc: boolean;
begin
  -- B0, from the values before the edge
  fill_go := fill.full & !fill.issued & evict_to_read() = EVICT_BUFFERS;
  evict_slot := evict_to_read();
  evict_go := !fill_go & evict_slot != EVICT_BUFFERS;

  retrying := retry_waiting();
  replay_ready := replay_count > 0 & !replay_line_busy_q & !replay_changed_q
                  & !(b1.op = OP_REQUEST & b1.from_replay)
                  & miss_count < MISS_ENTRIES & free_evict() != EVICT_BUFFERS;
  if replay_ready then
    replay_ready := !replay[0].waiting;
  endif;

  -- a reserved replay entry, or room for both the op in B1 and the head to allocate
  reserve_plain := replay_count + 1 < REPLAY_ENTRIES
                   | (replay_count + 1 = REPLAY_ENTRIES
                      & !((b1.op = OP_REQUEST | b1.op = OP_PARK) & !b1.from_replay));
  replay_reserved := reserve_plain
                     | (miss_count + 2 <= MISS_ENTRIES & evict_count() = 0 & !retrying & b1.op != OP_FILL
                        & !((b1.op = OP_REQUEST | b1.op = OP_PARK) & (b1.from_replay | b1.op = OP_PARK)));
  if FAULT = 5 then
    replay_reserved := true;
  endif;

  candidate_valid := replay_ready | queue_count > 0;
  candidate_mark := !replay_ready & head_mark;
  if replay_ready then
    candidate := replay[0].req;
  elsif queue_count > 0 then
    candidate := queue[0];
  endif;

  request_go := false;
  park_go := false;
  if !fill_go & !evict_go & candidate_valid then
    candidate_set := set_of(candidate.line);
    hold_set := (b1.op = OP_REQUEST | b1.op = OP_FILL | b1.op = OP_EVICT) & b1_set() = candidate_set;
    hold_reserve := !replay_ready & !replay_reserved;
    head_miss := false;
    head_evict := false;
    head_replay := false;
    if !replay_ready then
      head_miss := miss_match(candidate.line);
      head_evict := evict_match(candidate.line);
      head_replay := replay_match(candidate.line);
    endif;
    hold_line := head_miss | head_evict | head_replay;
    request_go := !hold_set & !all_pending(candidate_set) & !hold_line & !hold_reserve;
    park_go := !replay_ready & head_miss & !head_evict & !head_replay & !hold_set & !hold_reserve;
  endif;

  undefine next;
  next.op := OP_NONE;
  if fill_go then
    next.op := OP_FILL;
  elsif evict_go then
    next.op := OP_EVICT;
    next.buffer := evict_slot;
  elsif request_go | park_go then
    next.req := candidate;
    next.from_replay := replay_ready;
    next.mark := candidate_mark;
    if park_go then
      next.op := OP_PARK;
      next.park_wait := !(b1.op = OP_FILL & miss[0].req.line = candidate.line);
      if FAULT = 4 then
        next.park_wait := false;
      endif;
    else
      next.op := OP_REQUEST;
    endif;
  endif;

  -- registered line check of the replay head
  line_busy := false;
  if replay_count > 0 then
    line_busy := buffer_match(replay[0].req.line) | wb_match(replay[0].req.line);
  endif;

  old_b1 := b1;
  old_b2 := b2;

  -- return port: a marked return first, which the crossbar always takes, else a FIFO entry
  -- that does not wait for the answer to the previous cycle's presentation, else the waiting
  -- entry again as a repeat, which the crossbar ignores when it took the first presentation
  presented := false;
  if ret_out != RET_MARKED then
    if ret_answer = ANSWER_NONE then
      presented := ret_fifo > 0;
    elsif ret_fifo > 1 then
      presented := true;
    else
      presented := ret_answer = ANSWER_LOST;
    endif;
  endif;

  -- crossbar count of the lane's loads
  -- A marked hit is counted off in B2, where the bank announces it, and an unmarked load
  -- when its pop arrives.
  if ret_b2 = RET_MARKED then
    lane_loads := lane_loads - 1;
  endif;
  if ret_answer = ANSWER_TAKEN then
    lane_loads := lane_loads - 1;
  endif;
  if arrive & kind = LOAD then
    lane_loads := lane_loads + 1;
  endif;

  -- return FIFO and the stages ahead of it; the crossbar's pop arrives a cycle after the
  -- presentation
  if ret_answer = ANSWER_TAKEN then
    ret_fifo := ret_fifo - 1;
  endif;
  if ret_out = RET_PLAIN then
    assert ret_fifo < RET_ENTRIES "return FIFO overflow";
    ret_fifo := ret_fifo + 1;
  endif;
  if !presented then
    ret_answer := ANSWER_NONE;
  elsif take then
    ret_answer := ANSWER_TAKEN;
  else
    ret_answer := ANSWER_LOST;
  endif;
  ret_out := ret_b2;
  ret_b2 := RET_NONE;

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

  -- AW and W of the oldest complete buffer, offered while the table has room
  oldest := evict_oldest();
  if evict_pop & oldest != EVICT_BUFFERS & wb_count < WB_ENTRIES then
    if evict[oldest].full then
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

  -- R for the oldest miss, while the fill buffer is empty
  if fill_valid & miss_count > 0 & !fill.full then
    fill.full := true;
    fill.data := l2[miss[0].req.line];
  endif;

  -- B2
  undefine b2;
  b2.valid := false;
  if old_b2.valid then
    evict[old_b2.buffer].data := old_b2.data;
    evict[old_b2.buffer].full := true;
  endif;

  -- B1
  pushed := false;
  popped := false;
  evict_alloc := false;
  undefine b1;
  b1.op := OP_NONE;
  switch old_b1.op
    case OP_REQUEST:
      b1_request(old_b1, retrying, pushed, popped, evict_alloc);
    case OP_PARK:
      replay_push(old_b1.req, old_b1.park_wait);
      pushed := true;
    case OP_FILL:
      b1_fill();
    case OP_EVICT:
      b2.valid := true;
      b2.buffer := old_b1.buffer;
      b2.data := ways[set_of(evict[old_b1.buffer].line)][evict[old_b1.buffer].way].data;
  endswitch;
  replay_line_busy_q := line_busy | evict_alloc;
  replay_changed_q := pushed | popped;

  -- B0 issue
  switch next.op
    case OP_FILL:
      fill.issued := true;
    case OP_EVICT:
      evict[next.buffer].read_done := true;
    case OP_REQUEST, OP_PARK:
      if next.from_replay then
        next.req := replay[0].req;
      else
        next.req := queue[0];
        for i: queue_t do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          endif;
        endfor;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      endif;
  endswitch;
  b1 := next;

  -- request queue write; a fresh load written into an empty queue is marked at the head
  head_mark := arrive & fresh & kind = LOAD & queue_count = 0;
  if arrive then
    assert queue_count < QUEUE_ENTRIES "request queue overflow";
    queue[queue_count].kind := kind;
    queue[queue_count].line := line;
    queue[queue_count].older := older_in_flight(line);
    queue[queue_count].rank := 0;
    if EAGER_L2 then
      queue[queue_count].rank := in_flight;
    endif;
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
  head_mark := false;
  undefine b1;
  b1.op := OP_NONE;
  undefine b2;
  b2.valid := false;
  for s: set_t do
    for w: way_t do
      undefine ways[s][w];
      ways[s][w].valid := false;
      ways[s][w].dirty := false;
      ways[s][w].pending := false;
    endfor;
    lru[s] := 0;
  endfor;
  undefine miss;
  miss_count := 0;
  undefine fill;
  fill.full := false;
  fill.issued := false;
  for b: buffer_t do
    undefine evict[b];
    evict[b].valid := false;
  endfor;
  undefine wb;
  wb_count := 0;
  undefine replay;
  replay_count := 0;
  replay_line_busy_q := false;
  replay_changed_q := false;
  ret_b2 := RET_NONE;
  ret_out := RET_NONE;
  ret_fifo := 0;
  ret_answer := ANSWER_NONE;
  lane_loads := 0;
  for x: line_t do
    l2[x] := current(x);
  endfor;
  in_flight := 0;
  oldest_wait := 0;
end;

-- environment inputs of one cycle; take is the crossbar's choice for this cycle's FIFO
-- presentation, and fresh marks a load that waited nowhere before the bank
ruleset kind: kind_t; line: line_t; fresh: boolean; fill_valid: boolean; evict_pop: boolean; wb_done: boolean; take: boolean do
  rule "cycle with a request"
    queue_count < QUEUE_ENTRIES
    & (kind = STORE | lane_loads < LOAD_LIMIT)
    & (kind = LOAD | !fresh)
    & (!EAGER_L2 | (fill_valid & evict_pop & wb_done & take))
  ==>
  begin
    cycle(true, kind, line, fresh, fill_valid, evict_pop, wb_done, take);
  end;
end;

ruleset fill_valid: boolean; evict_pop: boolean; wb_done: boolean; take: boolean do
  rule "cycle without a request"
    !EAGER_L2 | (fill_valid & evict_pop & wb_done & take)
  ==>
  begin
    cycle(false, LOAD, 0, false, fill_valid, evict_pop, wb_done, take);
  end;
end;

-- ownership

invariant "at most one valid copy"
  forall s: set_t do
    forall w: way_t do
      forall v: way_t do
        (w != v & ways[s][w].valid & ways[s][v].valid) -> ways[s][w].tag != ways[s][v].tag
      endforall
    endforall
  endforall;

invariant "a cached line is not also being written back"
  forall s: set_t do
    forall w: way_t do
      ways[s][w].valid -> !(buffer_match(ways[s][w].tag) | wb_match(ways[s][w].tag))
    endforall
  endforall;

invariant "a cached line is not also being filled"
  forall s: set_t do
    forall w: way_t do
      ways[s][w].valid -> !miss_match(ways[s][w].tag)
    endforall
  endforall;

invariant "a parked entry waits for a fill of its line"
  forall i: replay_t do
    (i < replay_count & replay[i].waiting) -> miss_match(replay[i].req.line)
  endforall;

-- resources

invariant "loads of the lane within the limit"
  loads_inside() <= LOAD_LIMIT;

invariant "crossbar count equals the loads in the bank"
  lane_loads = loads_inside();

-- the return register is pushed at the next edge whether or not a pop arrives
invariant "no return FIFO overflow at the next push"
  ret_fifo + (ret_out = RET_PLAIN ? 1 : 0) <= RET_ENTRIES;

-- data

invariant "valid ways hold current data"
  forall s: set_t do
    forall w: way_t do
      ways[s][w].valid -> ways[s][w].data = current(ways[s][w].tag)
    endforall
  endforall;

invariant "L2 current when the bank is quiet"
  (in_flight = 0 & b1.op = OP_NONE & !b2.valid & evict_count() = 0 & wb_count = 0)
  -> forall x: line_t do
       l2[x] = current(x)
       | exists w: way_t do
           ways[set_of(x)][w].valid & ways[set_of(x)][w].dirty & ways[set_of(x)][w].tag = x
         endexists
     endforall;

-- reachability of the cases of interest

cover "parked entry" exists i: replay_t do i < replay_count & replay[i].waiting endexists;
cover "replay entries all in use" replay_count = REPLAY_ENTRIES;
cover "retry behind a parked entry" replay_count > 1 & replay[0].waiting & !replay[1].waiting;
cover "both ways fill-pending" all_pending(0);
cover "fill op held by an eviction read" fill.full & !fill.issued & evict_to_read() != EVICT_BUFFERS;
cover "loads of the lane at the limit" lane_loads = LOAD_LIMIT;
cover "return FIFO full" ret_fifo = RET_ENTRIES;
cover "marked return beside a FIFO entry" ret_out = RET_MARKED & ret_fifo > 0;
cover "return FIFO entry not taken" ret_answer = ANSWER_LOST;
cover "waiting entry presented again" ret_answer != ANSWER_NONE & ret_fifo = 1 & ret_out != RET_MARKED;
cover "writeback waiting for B" wb_count > 0;

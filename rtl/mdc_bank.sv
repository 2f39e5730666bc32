module mdc_bank
  import mdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]             scan_out,

  input  logic [2:0]             req_valid,
  input  logic [5:0]             req_slot,
  input  logic [BANK_LINE_W-1:0] req_ld0_line,
  input  logic [1:0]             req_ld0_entry,
  input  logic [TAG_W-1:0]       req_ld0_tag,
  input  logic                   req_ld0_fresh,
  input  logic [BANK_LINE_W-1:0] req_ld1_line,
  input  logic [1:0]             req_ld1_entry,
  input  logic [TAG_W-1:0]       req_ld1_tag,
  input  logic                   req_ld1_fresh,
  input  logic [BANK_LINE_W-1:0] req_st_line,
  input  logic [1:0]             req_st_entry,
  input  logic [META_W-1:0]      req_st_meta,
  output logic                   req_credit,

  output logic                   ret_valid,
  output logic                   ret_lane,
  output logic                   ret_marked,
  output logic                   ret_repeat,
  output logic [META_W-1:0]      ret_meta,
  output logic [TAG_W-1:0]       ret_tag,
  input  logic                   ret_pop,
  output logic [1:0]             ret_marked_next,
  input  logic [1:0]             ret_busy_next,

  output logic                   miss_valid,
  output logic [BANK_LINE_W-1:0] miss_line,
  input  logic                   miss_ready,

  input  logic                   fill_valid,
  input  logic [META_W-1:0]      fill_data,
  output logic                   fill_ready,

  output logic                   evict_push,
  output logic                   evict_valid,
  output logic [BANK_LINE_W-1:0] evict_line,
  output logic [META_W-1:0]      evict_data,
  input  logic                   evict_pop,
  input  logic                   wb_done,

  input  logic                   clean_walk,
  output logic                   clean_idle,
  output logic                   clean_done
);

  localparam int RET_COUNT_W = index_width(RET_FIFO_DEPTH + 1);

  // the flow stitches the scan chains
  assign scan_out = '0;

  // request input register
  // The crossbar's grant reaches the bank late in t+2, so every request input is captured
  // at the bank edge and the queue is written from these flops in t+3.
  logic [2:0]                    req_valid_q;
  logic [5:0]                    req_slot_q;
  logic [BANK_LINE_W-1:0]        req_ld0_line_q;
  logic [1:0]                    req_ld0_entry_q;
  logic [TAG_W-1:0]              req_ld0_tag_q;
  logic                          req_ld0_fresh_q;
  logic [BANK_LINE_W-1:0]        req_ld1_line_q;
  logic [1:0]                    req_ld1_entry_q;
  logic [TAG_W-1:0]              req_ld1_tag_q;
  logic                          req_ld1_fresh_q;
  logic [BANK_LINE_W-1:0]        req_st_line_q;
  logic [1:0]                    req_st_entry_q;
  logic [META_W-1:0]             req_st_meta_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      req_valid_q <= '0;
    end else begin
      req_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_slot_q <= req_slot;
    req_ld0_line_q <= req_ld0_line;
    req_ld0_entry_q <= req_ld0_entry;
    req_ld0_tag_q <= req_ld0_tag;
    req_ld0_fresh_q <= req_ld0_fresh;
    req_ld1_line_q <= req_ld1_line;
    req_ld1_entry_q <= req_ld1_entry;
    req_ld1_tag_q <= req_ld1_tag;
    req_ld1_fresh_q <= req_ld1_fresh;
    req_st_line_q <= req_st_line;
    req_st_entry_q <= req_st_entry;
    req_st_meta_q <= req_st_meta;
  end

  // request queue
  bank_req_t [LANES-1:0]         incoming;
  logic                          queue_valid;
  logic                          queue_mark;
  bank_req_t                     queue_req;
  logic                          queue_issue;
  logic                          ret_yield;

  always_comb begin
    incoming = '0;

    incoming[0].lane = 1'b0;
    incoming[0].tag = req_ld0_tag_q;
    incoming[0].entry = req_ld0_entry_q;
    incoming[0].line = req_ld0_line_q;

    incoming[1].lane = 1'b1;
    incoming[1].tag = req_ld1_tag_q;
    incoming[1].entry = req_ld1_entry_q;
    incoming[1].line = req_ld1_line_q;

    incoming[2].store = 1'b1;
    incoming[2].entry = req_st_entry_q;
    incoming[2].line = req_st_line_q;
    incoming[2].meta = req_st_meta_q;
  end

  mdc_bank_queue u_queue (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .write_valid (req_valid_q),
    .write_slot  (req_slot_q),
    .write_req   (incoming),
    .write_fresh ({1'b0, req_ld1_fresh_q, req_ld0_fresh_q}),
    .mark_allowed (!ret_yield),
    .issue       (queue_issue),
    .head_valid  (queue_valid),
    .head_mark   (queue_mark),
    .head_req    (queue_req),
    .credit      (req_credit)
  );

  // pipeline registers
  logic                          b1_request;
  logic                          b1_park;
  logic                          b1_park_wait;
  logic [index_width(MISS_QUEUE_DEPTH)-1:0] b1_park_index;
  logic                          b1_fill;
  logic                          b1_evict;
  logic                          b1_walk;
  bank_req_t                     b1_req;
  logic                          b1_from_replay;
  logic                          b1_mark;
  logic                          b1_way;
  logic                          b1_buffer;
  logic [1:0]                    b1_valid;
  logic [1:0]                    b1_dirty;
  logic [1:0]                    b1_pending;
  logic                          b1_lru;

  logic                          b2_return;
  logic                          b2_evict;
  logic                          b2_mark;
  logic                          b2_lane;
  logic [TAG_W-1:0]              b2_tag;
  logic [1:0]                    b2_entry;
  logic                          b2_from_fill;
  logic                          b2_buffer;
  logic [1:0]                    b2_marked;

  logic [1:0]                    out_valid;
  logic [1:0]                    out_mark;
  logic [META_W-1:0]             out_meta;
  logic [TAG_W-1:0]              out_tag;

  // tables
  logic [index_width(REPLAY_DEPTH + 1)-1:0] replay_count;
  bank_req_t                     replay_req;
  logic                          replay_match;
  logic                          replay_push;
  logic                          replay_pop;
  logic                          replay_head_waiting;
  logic                          replay_retry_waiting;
  logic                          replay_line_busy;
  logic                          replay_line_busy_q;
  logic                          replay_changed_q;

  logic                          miss_has_free;
  logic                          miss_has_two_free;
  bank_req_t                     miss_head_req;
  logic                          miss_head_way;
  logic                          miss_match;
  logic [index_width(MISS_QUEUE_DEPTH)-1:0] miss_match_index;
  logic [index_width(MISS_QUEUE_DEPTH)-1:0] miss_head_index;
  logic                          miss_alloc;

  logic                          fill_pending;
  logic                          fill_done;
  logic [3:0][META_W-1:0]        fill_line;

  logic                          evict_has_free;
  logic                          evict_all_free;
  logic                          evict_wb_empty;
  logic                          evict_read_pending;
  logic                          evict_read_buffer;
  logic [6:0]                    evict_read_set;
  logic                          evict_read_way;
  logic                          evict_match;
  logic                          evict_alloc;

  logic [1:0]                    state_valid;
  logic [1:0]                    state_dirty;
  logic [1:0]                    state_pending;
  logic                          state_lru;

  logic [1:0]                    fifo_available;
  logic [1:0]                    fifo_repeat;
  logic [1:0]                    fifo_available_next;
  logic [1:0]                    fifo_repeat_next;
  logic [1:0]                    fifo_present;
  logic [1:0]                    fifo_pending;
  logic [1:0][RET_COUNT_W-1:0]   fifo_count;
  logic [1:0][META_W-1:0]        fifo_meta;
  logic [1:0][TAG_W-1:0]         fifo_tag;
  logic [1:0]                    fifo_ready;
  logic [1:0]                    fifo_again;
  logic                          fifo_lane;
  logic                          ret_turn;
  logic [1:0]                    lane_busy;

  // clean walk, way 0 sets 0 to 127 and then way 1, one pair a B0 op
  logic                          walk_q;
  logic [8:0]                    walk_index;
  logic                          walking;
  logic [6:0]                    walk_set;
  logic                          walk_way;
  logic                          walk_line_dirty;
  logic                          walk_room;
  logic                          walk_evict;
  logic                          walk_go;

  assign walking = walk_q && !walk_index[8];
  assign walk_set = walk_index[6:0];
  assign walk_way = walk_index[7];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      walk_q <= 1'b0;
      walk_index <= '0;
    end else begin
      walk_q <= clean_walk;
      if (!walk_q) begin
        walk_index <= '0;
      end else if (walk_go) begin
        walk_index <= walk_index + 9'd1;
      end
    end
  end

  // B0 request candidate
  // The oldest replay entry goes ahead of the queue once a miss-queue entry and an
  // eviction buffer are free, so its retry always succeeds. A parked entry waits for its
  // fill first, and for its line to leave the eviction buffers and the writeback table,
  // because the filled line can be evicted again before the retry. That line check is
  // registered to keep it out of the B0 path, so it is not trusted in the cycle after a
  // push or pop, and a buffer taken in the last cycle counts as a match.
  logic                          replay_ready;
  logic                          replay_reserved;
  logic                          candidate_valid;
  logic                          candidate_mark;
  bank_req_t                     candidate_req;
  logic [6:0]                    candidate_set;

  assign replay_ready = replay_count != '0 && !replay_head_waiting && !replay_line_busy_q && !replay_changed_q
                        && !(b1_request && b1_from_replay) && miss_has_free && evict_has_free;
  // Without a reserved entry the head still goes when the op in B1 and the head can both
  // allocate: two miss-queue entries and both eviction buffers free, no entry waiting to
  // retry, and no fill in B1 that could end a parked entry's wait.
  assign replay_reserved = replay_count < $bits(replay_count)'(REPLAY_DEPTH - 1)
                           || (replay_count == $bits(replay_count)'(REPLAY_DEPTH - 1) && !(b1_request && !b1_from_replay))
                           || (miss_has_two_free && evict_all_free && !replay_retry_waiting && !b1_fill
                               && !(b1_request && (b1_from_replay || b1_park)));
  assign candidate_valid = replay_ready || queue_valid;
  assign candidate_mark = !replay_ready && queue_mark;
  assign candidate_req = replay_ready ? replay_req : queue_req;
  assign candidate_set = candidate_req.line[6:0];

  // B0 holds
  logic                          hold_set;
  logic                          hold_pending;
  logic                          hold_line;
  logic                          hold_reserve;
  logic                          park_match;

  assign hold_set = ((b1_request && !b1_park) || b1_fill || b1_evict) && b1_req.line[6:0] == candidate_set;
  assign hold_pending = &state_pending;
  // A parked op in B1 is not yet in the replay entries, so a head to its line is compared
  // with it here. Parking both on one fill would let the second retry miss again while the
  // first one's new fill is outstanding.
  assign park_match = b1_request && b1_park && b1_req.line == queue_req.line;
  assign hold_line = !replay_ready && (miss_match || evict_match || replay_match || park_match);
  assign hold_reserve = !replay_ready && !replay_reserved;

  // A dirty line needs an eviction buffer in B1, so its walk op waits in B0 until one is
  // free after the walk op now in B1 has taken its own.
  assign walk_line_dirty = state_valid[walk_way] && state_dirty[walk_way];
  assign walk_room = evict_all_free || (evict_has_free && !walk_evict);

  // B0 order: fill, eviction read, walk, replay, queue
  // A fill op waits while any eviction read is still to be issued, so a way is never
  // written before its old line has been read out. No op waits for a return slot, because the
  // request crossbar keeps at most RET_FIFO_DEPTH loads of a lane in the bank.
  logic                          fill_go;
  logic                          evict_go;
  logic                          request_go;
  logic                          park_go;

  assign fill_go = fill_pending && !evict_read_pending;
  assign evict_go = !fill_go && evict_read_pending;
  assign walk_go = walking && (!walk_line_dirty || walk_room) && !fill_go && !evict_go;

  // the drain leaves no candidate, so the walk closes B0 to requests from its register
  assign request_go = !walking && candidate_valid && !hold_set && !hold_pending && !hold_line && !hold_reserve
                      && !fill_go && !evict_go;

  // a head whose line is still being fetched is parked in a replay entry, so the requests
  // behind it keep going while the fill is outstanding
  assign park_go = !walking && !replay_ready && queue_valid && miss_match && !evict_match && !replay_match
                   && !park_match && !hold_set && !hold_reserve && !fill_go && !evict_go;
  assign queue_issue = (request_go && !replay_ready) || park_go;

  // B0 op
  bank_req_t                     b0_req;
  logic                          b0_way;

  always_comb begin
    b0_req = candidate_req;
    b0_way = 1'b0;
    if (fill_go) begin
      b0_req = miss_head_req;
      b0_way = miss_head_way;
    end else if (evict_go) begin
      b0_req.line[6:0] = evict_read_set;
      b0_way = evict_read_way;
    end else if (walking) begin
      b0_req.line[6:0] = walk_set;
      b0_way = walk_way;
    end
  end

  // tag SRAMs, read by requests and walk ops, written by the fill op
  logic [1:0]                    tag_ce;
  logic [6:0]                    tag_addr;
  logic [1:0][63:0]              tag_rdata;

  assign tag_addr = b0_req.line[6:0];

  for (genvar way = 0; way < 2; way++) begin : g_tag
    assign tag_ce[way] = request_go || (fill_go && miss_head_way == 1'(way)) || (walk_go && walk_way == 1'(way));

    mdc_sram_128x64 u_tag_sram (
      .clk   (clk),
      .ce    (tag_ce[way]),
      .we    (fill_go),
      .addr  (tag_addr),
      .wdata (64'(miss_head_req.line[BANK_LINE_W-1:7])),
      .rdata (tag_rdata[way])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      b1_request <= 1'b0;
      b1_park <= 1'b0;
      b1_fill <= 1'b0;
      b1_evict <= 1'b0;
      b1_walk <= 1'b0;
    end else begin
      b1_request <= request_go || park_go;
      b1_park <= park_go;
      b1_fill <= fill_go;
      b1_evict <= evict_go;
      b1_walk <= walk_go;
    end
  end

  always_ff @(posedge clk) begin
    b1_req <= b0_req;
    b1_park_wait <= !(fill_done && miss_head_index == miss_match_index);
    b1_park_index <= miss_match_index;
    b1_from_replay <= replay_ready;
    b1_mark <= candidate_mark;
    b1_way <= b0_way;
    b1_buffer <= evict_read_buffer;
    b1_valid <= state_valid;
    b1_dirty <= state_dirty;
    b1_pending <= state_pending;
    b1_lru <= state_lru;
  end

  // B1 tag compare
  logic [6:0]                    b1_set;
  logic [1:0]                    tag_match;
  logic                          hit;
  logic                          hit_way;
  logic                          miss;

  assign b1_set = b1_req.line[6:0];

  for (genvar way = 0; way < 2; way++) begin : g_match
    assign tag_match[way] = b1_valid[way] && tag_rdata[way][32:0] == b1_req.line[BANK_LINE_W-1:7];
  end

  assign hit = b1_request && !b1_park && |tag_match;
  assign hit_way = tag_match[1];
  assign miss = b1_request && !b1_park && !(|tag_match);

  // B1 victim and resources
  // A miss younger than a waiting replay entry goes to replay as well, so misses take
  // miss-queue entries and eviction buffers in queue order.
  logic [1:0]                    free_way;
  logic                          victim;
  logic                          victim_dirty;
  logic                          can_alloc;

  assign free_way = ~b1_valid & ~b1_pending;

  always_comb begin
    if (free_way[0]) begin
      victim = 1'b0;
    end else if (free_way[1]) begin
      victim = 1'b1;
    end else if (b1_pending[b1_lru]) begin
      victim = !b1_lru;
    end else begin
      victim = b1_lru;
    end
  end

  logic [32:0]                   victim_tag;

  assign victim_tag = victim ? tag_rdata[1][32:0] : tag_rdata[0][32:0];
  assign victim_dirty = b1_valid[victim] && b1_dirty[victim];
  assign can_alloc = (b1_from_replay || !replay_retry_waiting) && miss_has_free && (!victim_dirty || evict_has_free);
  assign miss_alloc = miss && can_alloc;

  // B1 walk op: a valid dirty line takes an eviction buffer as a dirty victim does, and the
  // way is invalidated whatever it holds
  logic [32:0]                   walk_tag;

  assign walk_tag = b1_way ? tag_rdata[1][32:0] : tag_rdata[0][32:0];
  assign walk_evict = b1_walk && b1_valid[b1_way] && b1_dirty[b1_way];
  assign evict_alloc = (miss_alloc && victim_dirty) || walk_evict;
  assign replay_push = (miss && !can_alloc && !b1_from_replay) || b1_park;
  assign replay_pop = b1_request && b1_from_replay && (hit || can_alloc);
  assign fill_done = b1_fill;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      replay_line_busy_q <= 1'b0;
      replay_changed_q <= 1'b0;
    end else begin
      replay_line_busy_q <= replay_line_busy || evict_alloc;
      replay_changed_q <= replay_push || replay_pop;
    end
  end

  // data SRAMs, SRAM e holds entry e of both ways at {set, way}
  // A whole line is then one access to all four SRAMs, so a fill and an eviction read take
  // one B0 slot each. A hit selects its SRAM by entry and its row by the hit way.
  logic [3:0]                    data_ce;
  logic                          data_we;
  logic [7:0]                    data_addr;
  logic [3:0][META_W-1:0]        data_wdata;
  logic [3:0][META_W-1:0]        data_rdata;

  assign data_we = b1_fill || (b1_request && b1_req.store);
  assign data_addr = {b1_set, b1_request ? hit_way : b1_way};

  for (genvar entry = 0; entry < 4; entry++) begin : g_data
    logic merge;

    // a store miss puts its own entry over the filled one
    assign merge = b1_req.store && b1_req.entry == 2'(entry);
    assign data_wdata[entry] = (b1_fill && !merge) ? fill_line[entry] : b1_req.meta;
    assign data_ce[entry] = (hit && b1_req.entry == 2'(entry)) || b1_fill || b1_evict;

    mdc_sram_256x128 u_data_sram (
      .clk   (clk),
      .ce    (data_ce[entry]),
      .we    (data_we),
      .addr  (data_addr),
      .wdata (data_wdata[entry]),
      .rdata (data_rdata[entry])
    );
  end

  // line state
  mdc_bank_state u_state (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .read_set     (walking ? walk_set : candidate_set),
    .read_valid   (state_valid),
    .read_dirty   (state_dirty),
    .read_pending (state_pending),
    .read_lru     (state_lru),
    .update_set   (b1_set),
    .update_way   (hit ? hit_way : ((b1_fill || b1_walk) ? b1_way : victim)),
    .update_store (b1_req.store),
    .hit          (hit),
    .miss         (miss_alloc),
    .fill         (fill_done),
    .invalidate   (b1_walk)
  );

  // replay entries
  mdc_bank_replay u_replay (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .push        (replay_push),
    .push_req    (b1_req),
    .push_wait   (b1_park && b1_park_wait),
    .push_wait_index (b1_park_index),
    .pop         (replay_pop),
    .release_valid (fill_done),
    .release_index (miss_head_index),
    .count       (replay_count),
    .head_req    (replay_req),
    .head_waiting (replay_head_waiting),
    .retry_waiting (replay_retry_waiting),
    .probe_line  (queue_req.line),
    .probe_match (replay_match)
  );

  // miss queue and fill buffer
  mdc_bank_miss u_miss (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .alloc        (miss_alloc),
    .alloc_req    (b1_req),
    .alloc_way    (victim),
    .release_head (fill_done),
    .has_free     (miss_has_free),
    .has_two_free (miss_has_two_free),
    .head_req     (miss_head_req),
    .head_way     (miss_head_way),
    .probe_line   (queue_req.line),
    .probe_match  (miss_match),
    .probe_index  (miss_match_index),
    .head_index   (miss_head_index),
    .miss_valid   (miss_valid),
    .miss_line    (miss_line),
    .miss_ready   (miss_ready)
  );

  mdc_bank_fill u_fill (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_ready   (fill_ready),
    .op_pending   (fill_pending),
    .op_issue     (fill_go),
    .release_line (fill_done),
    .line_data    (fill_line)
  );

  // eviction buffers and writeback table
  mdc_bank_evict u_evict (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .alloc          (evict_alloc),
    .alloc_line     ({b1_walk ? walk_tag : victim_tag, b1_set}),
    .alloc_way      (b1_walk ? b1_way : victim),
    .has_free       (evict_has_free),
    .all_free       (evict_all_free),
    .wb_empty       (evict_wb_empty),
    .read_pending   (evict_read_pending),
    .read_buffer    (evict_read_buffer),
    .read_set       (evict_read_set),
    .read_way       (evict_read_way),
    .read_issue     (evict_go),
    .capture        (b2_evict),
    .capture_buffer (b2_buffer),
    .capture_data   (data_rdata),
    .probe_line     (queue_req.line),
    .probe_match    (evict_match),
    .replay_line    (replay_req.line),
    .replay_match   (replay_line_busy),
    .evict_push     (evict_push),
    .evict_valid    (evict_valid),
    .evict_line     (evict_line),
    .evict_data     (evict_data),
    .evict_pop      (evict_pop),
    .wb_done        (wb_done)
  );

  // B2
  // b2_marked copies b2_return && b2_mark per lane, so that ret_marked_next leaves from a flop
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      b2_return <= 1'b0;
      b2_evict <= 1'b0;
      b2_marked <= '0;
    end else begin
      b2_return <= (hit || fill_done) && !b1_req.store;
      b2_evict <= b1_evict;
      for (int lane = 0; lane < LOAD_LANES; lane++) begin
        b2_marked[lane] <= hit && b1_mark && !b1_req.store && b1_req.lane == 1'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    b2_mark <= hit && b1_mark;
    b2_lane <= b1_req.lane;
    b2_tag <= b1_req.tag;
    b2_entry <= b1_req.entry;
    b2_from_fill <= b1_fill;
    b2_buffer <= b1_buffer;
  end

  // return register, loaded from the data SRAM or, for a load miss, the fill buffer
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= '0;
      out_mark <= '0;
    end else begin
      for (int lane = 0; lane < LOAD_LANES; lane++) begin
        out_valid[lane] <= b2_return && b2_lane == 1'(lane);
        out_mark[lane] <= b2_marked[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b2_from_fill) begin
      out_meta <= fill_line[b2_entry];
    end else begin
      out_meta <= data_rdata[b2_entry];
    end
    out_tag <= b2_tag;
  end

  // return FIFOs
  // The crossbar answers a presentation with ret_pop in the next cycle, from its own
  // register. In that cycle a FIFO presents the entry behind its waiting one, or, when it has
  // no other, the waiting entry again with ret_repeat. A marked result is always taken and
  // never enters a FIFO.
  for (genvar lane = 0; lane < LOAD_LANES; lane++) begin : g_return
    assign fifo_present[lane] = ret_valid && !ret_marked && fifo_lane == 1'(lane);

    mdc_bank_ret_fifo u_fifo (
      .clk              (clk),
      .rst_sync_n       (rst_sync_n),
      .scan_en          (scan_en),
      .push             (out_valid[lane] && !out_mark[lane]),
      .push_meta        (out_meta),
      .push_tag         (out_tag),
      .present          (fifo_present[lane]),
      .taken            (ret_pop),
      .available        (fifo_available[lane]),
      .repeat_available (fifo_repeat[lane]),
      .available_next   (fifo_available_next[lane]),
      .repeat_available_next (fifo_repeat_next[lane]),
      .pending          (fifo_pending[lane]),
      .count            (fifo_count[lane]),
      .shown_meta       (fifo_meta[lane]),
      .shown_tag        (fifo_tag[lane])
    );
  end

  // lanes busy in this cycle
  // Every bank announces its marked results one cycle ahead and the port its local answers, and
  // the top sends the union back. A lane that carries a marked return or a local answer cannot
  // take a FIFO entry, so the port goes to the other lane rather than waste the cycle.
  for (genvar lane = 0; lane < LOAD_LANES; lane++) begin : g_marked_next
    assign ret_marked_next[lane] = b2_marked[lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lane_busy <= '0;
    end else begin
      lane_busy <= ret_busy_next;
    end
  end

  assign fifo_ready = fifo_available & ~lane_busy;
  assign fifo_again = fifo_repeat & ~lane_busy;

  // one return port: a marked result first, else the lane FIFOs in turn
  // A repeat goes only when the other lane has nothing else to show, because a repeat of an
  // entry that was taken is ignored and would waste the cycle.
  assign fifo_lane = (&fifo_ready) ? ret_turn : (fifo_ready[1] || (!fifo_ready[0] && fifo_again[1]));
  assign ret_marked = |out_mark;
  assign ret_valid = ret_marked || (|fifo_ready) || (|fifo_again);
  assign ret_repeat = !ret_marked && fifo_again[fifo_lane];
  assign ret_lane = ret_marked ? out_mark[1] : fifo_lane;

  // The choice above is made again a cycle ahead from the registers' next values, and the wide return
  // multiplexer takes its selects from flops. From the FIFO state through the choice and the select's
  // fanout, ret_meta missed its output budget by 28.4 ps at the slow corner with eight-entry FIFOs.
  logic [1:0]                    ready_next;
  logic [1:0]                    again_next;
  logic                          turn_next;
  logic                          lane_next;
  logic                          select_marked;
  logic [1:0]                    select_fifo;

  assign ready_next = fifo_available_next & ~ret_busy_next;
  assign again_next = fifo_repeat_next & ~ret_busy_next;
  assign turn_next = (ret_pop && fifo_pending[ret_turn]) ? !ret_turn : ret_turn;
  assign lane_next = (&ready_next) ? turn_next : (ready_next[1] || (!ready_next[0] && again_next[1]));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      select_marked <= 1'b0;
      select_fifo <= '0;
    end else begin
      select_marked <= |ret_marked_next;
      select_fifo[0] <= !(|ret_marked_next) && !lane_next && (ready_next[0] || again_next[0]);
      select_fifo[1] <= !(|ret_marked_next) && lane_next && (ready_next[1] || again_next[1]);
    end
  end

  assign ret_meta = (out_meta & {META_W{select_marked}}) | (fifo_meta[0] & {META_W{select_fifo[0]}})
                    | (fifo_meta[1] & {META_W{select_fifo[1]}});
  assign ret_tag = (out_tag & {TAG_W{select_marked}}) | (fifo_tag[0] & {TAG_W{select_fifo[0]}})
                   | (fifo_tag[1] & {TAG_W{select_fifo[1]}});

  // yield of the return port
  // A marked result always takes the port, so a FIFO head waits in every cycle in which this bank
  // presents one. Each lane counts those cycles while its FIFO holds an entry, leaving out the cycles
  // in which another bank's marked return or a local answer has the lane. At RET_YIELD of them the
  // bank marks no new load, so the port is free of marked results within four cycles, and it marks
  // again once the head has been taken.
  logic [1:0][1:0]               yield_wait;

  for (genvar lane = 0; lane < LOAD_LANES; lane++) begin : g_yield
    always_ff @(posedge clk) begin
      if (!rst_sync_n || fifo_count[lane] == '0 || (ret_pop && fifo_pending[lane])) begin
        yield_wait[lane] <= '0;
      end else if (ret_marked && (out_mark[lane] || !lane_busy[lane]) && yield_wait[lane] != 2'(RET_YIELD)) begin
        yield_wait[lane] <= yield_wait[lane] + 2'd1;
      end
    end
  end

  assign ret_yield = yield_wait[0] == 2'(RET_YIELD) || yield_wait[1] == 2'(RET_YIELD);

  // The turn passes to the other lane when an entry of the lane whose turn it is has been taken.
  // A busy lane is never presented, so a refusal means that another bank took the cycle, and the
  // banks' turns drift apart instead of moving in step.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ret_turn <= 1'b0;
    end else if (ret_pop && fifo_pending[ret_turn]) begin
      ret_turn <= !ret_turn;
    end
  end

  // clean drain and done
  // A grant counts in the input register until the queue holds it, and a miss until its fill
  // op leaves B1, which also covers the fill buffer. Return FIFOs may still drain to the port.
  logic [index_width(MISS_QUEUE_DEPTH + 1)-1:0] misses_open;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      misses_open <= '0;
      clean_idle <= 1'b0;
      clean_done <= 1'b0;
    end else begin
      misses_open <= misses_open + $bits(misses_open)'(miss_alloc) - $bits(misses_open)'(fill_done);
      clean_idle <= req_valid == '0 && req_valid_q == '0 && !queue_valid && replay_count == '0 && misses_open == '0
                    && !b1_request && !b1_fill && !b1_evict && !b1_walk && !b2_return && !b2_evict;
      clean_done <= walk_q && walk_index[8] && !b1_walk && evict_all_free && evict_wb_empty;
    end
  end

  // The assertions wait until the synchronized reset has been low once, because gate-level
  // runs start every flop at random. Nothing else reads this flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the previous presentation, for the checks only
  logic                          presented_marked;
  logic                          presented_fifo;
  logic                          presented_ignored;
  logic                          presented_lane;
  logic [META_W-1:0]             presented_meta;
  logic [TAG_W-1:0]              presented_tag;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      presented_marked <= 1'b0;
      presented_fifo <= 1'b0;
      presented_ignored <= 1'b0;
    end else begin
      presented_marked <= ret_marked;
      presented_fifo <= ret_valid && !ret_marked;
      presented_ignored <= ret_repeat && ret_pop;
    end
    presented_lane <= ret_lane;
    presented_meta <= ret_meta;
    presented_tag <= ret_tag;
  end

  // loads of each lane in the bank, from the grant to the announcement of a marked hit or the pop
  // of an unmarked return
  // The request crossbar grants a lane's load only while fewer than RET_FIFO_DEPTH of them are in
  // the bank, so a return FIFO never lacks an entry for a load in the pipeline.
  logic [1:0][RET_COUNT_W:0]     loads_inside;

  for (genvar lane = 0; lane < LOAD_LANES; lane++) begin : g_loads_inside
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        loads_inside[lane] <= '0;
      end else begin
        loads_inside[lane] <= loads_inside[lane] + (RET_COUNT_W + 1)'(req_valid[lane])
                              - (RET_COUNT_W + 1)'(ret_marked_next[lane])
                              - (RET_COUNT_W + 1)'(ret_pop && presented_fifo && presented_lane == 1'(lane));
      end
    end
  end

  // Wait of the entry at the head of each return FIFO, in every cycle except those in which another
  // bank's marked return or a local answer has its lane. The bound is derived in the specification,
  // section Return crossbar.
  logic [1:0][7:0]               head_wait;

  for (genvar lane = 0; lane < LOAD_LANES; lane++) begin : g_head_wait
    always_ff @(posedge clk) begin
      if (!rst_sync_n || fifo_count[lane] == '0 || (ret_pop && fifo_pending[lane])) begin
        head_wait[lane] <= '0;
      end else if ((!lane_busy[lane] || out_mark[lane]) && head_wait[lane] != '1) begin
        head_wait[lane] <= head_wait[lane] + 8'd1;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_sync_n && reset_seen) begin
      assert (loads_inside[0] <= (RET_COUNT_W + 1)'(RET_FIFO_DEPTH) && loads_inside[1] <= (RET_COUNT_W + 1)'(RET_FIFO_DEPTH));
      assert (head_wait[0] <= 8'(RET_HEAD_WAIT) && head_wait[1] <= 8'(RET_HEAD_WAIT));
      assert (!ret_valid || ret_marked || !lane_busy[ret_lane]);
      assert (select_marked == ret_marked);
      assert (b2_marked[0] == (b2_return && b2_mark && !b2_lane) && b2_marked[1] == (b2_return && b2_mark && b2_lane));
      assert (select_fifo[0] == (!ret_marked && !fifo_lane && (fifo_ready[0] || fifo_again[0])));
      assert (select_fifo[1] == (!ret_marked && fifo_lane && (fifo_ready[1] || fifo_again[1])));
      assert (!(b1_request && tag_match[0] && tag_match[1]));
      assert (!miss || !(b1_pending[0] && b1_pending[1]));
      assert (!replay_push || replay_count != $bits(replay_count)'(REPLAY_DEPTH));
      assert (!(b1_request && b1_from_replay && miss && !can_alloc));
      assert (32'(fill_go) + 32'(evict_go) + 32'(request_go) + 32'(walk_go) <= 1);
      assert (!presented_marked || ret_pop);
      assert (!ret_pop || presented_marked || (|fifo_pending));

      // a repeat shows the entry of the previous presentation, and one the crossbar ignored
      // gets no pop, so no entry is taken twice
      assert (!ret_repeat || (presented_fifo && ret_lane == presented_lane && ret_tag == presented_tag
                              && ret_meta == presented_meta));
      assert (!(presented_ignored && ret_pop));
      assert (!(fifo_pending[0] && fifo_pending[1]));
      assert (!(out_mark[0] && out_mark[1]));

      // clean: nothing enters during the walk, and walk ops find the bank drained
      assert (!walk_q || req_valid == '0);
      assert (!walk_go || (!queue_valid && replay_count == '0 && misses_open == '0 && !fill_pending));
      assert (!b1_walk || (b1_pending == '0 && !b1_request && !b1_fill));
      assert (!(walk_evict && miss_alloc));
    end
  end

endmodule

package mdc_pkg;

  // request queue entries per bank, set from the trial synthesis cell count
  localparam int REQ_QUEUE_DEPTH = 8;

  localparam int LANES = 3;
  localparam int LOAD_LANES = 2;
  localparam int BANKS = 4;
  localparam int LINE_W = 42;
  localparam int BANK_LINE_W = 40;
  localparam int META_W = 128;
  localparam int TAG_W = 6;
  localparam int OFFSET_W = 36;

  // bank tables, depths are powers of two
  localparam int MISS_QUEUE_DEPTH = 4;
  localparam int WB_TABLE_DEPTH = 4;
  localparam int REPLAY_DEPTH = 4;

  // Return FIFO entries a lane, which is also the number of a lane's loads that the request
  // crossbar lets into one bank. Below 10 the workload fell under 2.4 accesses a cycle at some seeds.
  localparam int RET_FIFO_DEPTH = 10;

  // cycles in which a return FIFO's head waits behind its own bank's marked results before the bank
  // stops marking loads
  localparam int RET_YIELD = 2;

  // cycles in which a return FIFO's head entry is taken, counting every cycle in which no other
  // bank's marked return and no local answer has its lane: 16 without a marked result of its own
  // bank, and RET_YIELD + 4 with one
  localparam int RET_HEAD_WAIT = 16 + RET_YIELD + 4;

  function automatic int index_width(input int depth);
    int width;
    width = 1;
    while ((1 << width) < depth) begin
      width++;
    end
    return width;
  endfunction

  // one request as the bank keeps it (meta is used by stores, tag and lane by loads)
  typedef struct packed {
    logic                   store;
    logic                   lane;
    logic [TAG_W-1:0]       tag;
    logic [1:0]             entry;
    logic [BANK_LINE_W-1:0] line;
    logic [META_W-1:0]      meta;
  } bank_req_t;

endpackage

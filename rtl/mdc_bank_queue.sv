module mdc_bank_queue
  import mdc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          scan_en,

  input  logic [LANES-1:0]              write_valid,
  input  logic [LANES-1:0][1:0]         write_slot,
  input  bank_req_t [LANES-1:0]         write_req,
  input  logic [LANES-1:0]              write_fresh,
  input  logic                          mark_allowed,

  input  logic                          issue,

  output logic                          head_valid,
  output logic                          head_mark,
  output bank_req_t                     head_req,
  output logic                          credit
);

  localparam int DEPTH = REQ_QUEUE_DEPTH;
  localparam int INDEX_W = index_width(DEPTH);
  localparam int COUNT_W = index_width(DEPTH + 1);

  logic [INDEX_W-1:0]                   head;
  logic [INDEX_W-1:0]                   tail;
  logic [COUNT_W-1:0]                   count;
  logic [COUNT_W-1:0]                   remaining;
  logic [1:0]                           writes;
  logic [INDEX_W-1:0]                   head_plus_one;
  logic [LANES-1:0][LANES-1:0]          slot_is;
  logic [3:0][INDEX_W-1:0]              tail_step;
  logic [3:0][COUNT_W-1:0]              count_step;
  bank_req_t                            stored [DEPTH];
  logic [BANK_LINE_W+1:0]               stored_key [DEPTH];

  logic [BANK_LINE_W-1:0]               shadow_line;
  logic                                 shadow_store;
  logic                                 shadow_lane;
  logic                                 shadow_mark;

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index, input logic [1:0] step);
    logic [INDEX_W:0] sum;
    sum = {1'b0, index} + (INDEX_W + 1)'(step);
    if (sum >= (INDEX_W + 1)'(DEPTH)) begin
      sum = sum - (INDEX_W + 1)'(DEPTH);
    end
    return sum[INDEX_W-1:0];
  endfunction

  // write slots
  // valid and slot come from the bank's input register, and each entry decodes its distance
  // from the tail apart from them so that they meet it at the last gates
  assign writes = 2'(write_valid[0]) + 2'(write_valid[1]) + 2'(write_valid[2]);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    for (genvar slot = 0; slot < LANES; slot++) begin : g_decode
      assign slot_is[lane][slot] = write_valid[lane] && write_slot[lane] == 2'(slot);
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

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [INDEX_W-1:0] distance;
    logic [LANES-1:0]   near;
    logic [LANES-1:0]   select;
    logic               enable;
    logic               gated_clk;
    bank_req_t          next;
    bank_req_t          contents;

    assign distance = tail > INDEX_W'(index) ? INDEX_W'(index + DEPTH) - tail : INDEX_W'(index) - tail;

    for (genvar slot = 0; slot < LANES; slot++) begin : g_near
      assign near[slot] = distance == INDEX_W'(slot);
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_select
      assign select[lane] = |(slot_is[lane] & near);
    end

    // The clock gate opens on the free entries next to the tail, known from the tail and the
    // count alone, so the slot decode stays out of a gate clocked ahead of its flops. A free
    // entry that no lane writes takes zeros, which nothing reads.
    assign enable = |near && COUNT_W'(distance) < COUNT_W'(DEPTH) - count;

    // valid lanes hold distinct slots, so at most one lane selects an entry. Meta always
    // comes from the store lane and the tag from a load lane, because the other kind of
    // request leaves that field unused.
    always_comb begin
      next = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        next = next | (write_req[lane] & {$bits(bank_req_t){select[lane]}});
      end
      next.meta = write_req[LANES-1].meta;
      next.tag = select[1] ? write_req[1].tag : write_req[0].tag;
    end

    mdc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      contents <= next;
    end

    always_ff @(posedge clk) begin
      if (rst_sync_n && reset_seen) begin
        assert (!(|select) || enable);
      end
    end

    assign stored[index] = contents;
    assign stored_key[index] = {contents.line, contents.store, contents.lane};
  end

  // pointers
  assign head_plus_one = advance(head, 2'd1);
  assign remaining = count - COUNT_W'(issue);

  // next tail and count for each number of writes, chosen by the valids
  for (genvar step = 0; step < 4; step++) begin : g_step
    assign tail_step[step] = advance(tail, 2'(step));
    assign count_step[step] = remaining + COUNT_W'(step);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      head <= issue ? head_plus_one : head;
      tail <= tail_step[writes];
      count <= count_step[writes];
      credit <= issue;
    end
  end

  // head copy
  // The hold compares in B0 read the head line from its own register, so the head mux
  // is not in that path. A fresh load written into an empty queue carries its mark here, unless the
  // bank's return port is yielded to a waiting FIFO entry.
  logic [BANK_LINE_W+1:0]               first_key;
  logic                                 first_valid;
  logic                                 first_fresh;
  logic [LANES-1:0][BANK_LINE_W+1:0]    write_key;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_key
    assign write_key[lane] = {write_req[lane].line, write_req[lane].store, write_req[lane].lane};
  end

  always_comb begin
    first_key = write_key[0];
    first_valid = 1'b0;
    first_fresh = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_valid[lane] && write_slot[lane] == 2'd0) begin
        first_key = write_key[lane];
        first_valid = 1'b1;
        first_fresh = write_fresh[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      shadow_mark <= 1'b0;
    end else begin
      shadow_mark <= remaining == '0 && first_valid && first_fresh && mark_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (remaining == '0 && first_valid) begin
      {shadow_line, shadow_store, shadow_lane} <= first_key;
    end else if (issue) begin
      {shadow_line, shadow_store, shadow_lane} <= stored_key[head_plus_one];
    end
  end

  assign head_valid = count != '0;
  assign head_mark = shadow_mark;

  always_comb begin
    head_req = stored[head];
    head_req.line = shadow_line;
    head_req.store = shadow_store;
    head_req.lane = shadow_lane;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_sync_n && reset_seen) begin
      assert (int'(count) + int'(writes) <= DEPTH + int'(issue));
      assert (!issue || head_valid);
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!write_valid[lane] || int'(write_slot[lane]) < int'(writes));
        for (int other = 0; other < LANES; other++) begin
          assert (other <= lane || !(write_valid[lane] && write_valid[other] && write_slot[lane] == write_slot[other]));
        end
      end
    end
  end

endmodule

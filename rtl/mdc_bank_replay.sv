module mdc_bank_replay
  import mdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,

  input  logic                   push,
  input  bank_req_t              push_req,
  input  logic                   push_wait,
  input  logic [index_width(MISS_QUEUE_DEPTH)-1:0] push_wait_index,
  input  logic                   pop,

  input  logic                   release_valid,
  input  logic [index_width(MISS_QUEUE_DEPTH)-1:0] release_index,

  output logic [index_width(REPLAY_DEPTH + 1)-1:0] count,
  output bank_req_t              head_req,
  output logic                   head_waiting,
  output logic                   retry_waiting,

  input  logic [BANK_LINE_W-1:0] probe_line,
  output logic                   probe_match
);

  localparam int DEPTH = REPLAY_DEPTH;
  localparam int INDEX_W = index_width(DEPTH);
  localparam int COUNT_W = index_width(DEPTH + 1);
  localparam int WAIT_W = index_width(MISS_QUEUE_DEPTH);

  logic [INDEX_W-1:0]          head;
  logic [INDEX_W-1:0]          tail;
  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            waiting;
  logic [DEPTH-1:0][WAIT_W-1:0] wait_index;
  logic [DEPTH-1:0]            line_match;
  bank_req_t                   entries [DEPTH];

  assign head_req = entries[head];
  assign head_waiting = waiting[head];
  assign retry_waiting = |(valid & ~waiting);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      valid <= '0;
      waiting <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);

      for (int index = 0; index < DEPTH; index++) begin
        if (release_valid && wait_index[index] == release_index) begin
          waiting[index] <= 1'b0;
        end
      end

      if (push) begin
        valid[tail] <= 1'b1;
        waiting[tail] <= push_wait && !(release_valid && push_wait_index == release_index);
        wait_index[tail] <= push_wait_index;
        tail <= tail + 1'b1;
      end

      if (pop) begin
        valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
    end
  end

  // entries, and their line compares (every replay entry is older than the queue head)
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic      gated_clk;
    bank_req_t contents;

    mdc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && tail == INDEX_W'(index)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      contents <= push_req;
    end

    assign entries[index] = contents;
    assign line_match[index] = valid[index] && contents.line == probe_line;
  end

  assign probe_match = |line_match;

  // The assertions wait until the synchronized reset has been low once, because gate-level
  // runs start every flop at random. Nothing else reads this flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n && reset_seen) begin
      assert (!(push && pop));
      assert (!push || count != COUNT_W'(DEPTH));
      assert (!pop || count != '0);
      assert (!pop || !waiting[head]);
    end
  end

endmodule

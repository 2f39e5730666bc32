module mdc_bank_miss
  import mdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,

  input  logic                   alloc,
  input  bank_req_t              alloc_req,
  input  logic                   alloc_way,
  input  logic                   release_head,
  output logic                   has_free,
  output logic                   has_two_free,

  output bank_req_t              head_req,
  output logic                   head_way,

  input  logic [BANK_LINE_W-1:0] probe_line,
  output logic                   probe_match,
  output logic [index_width(MISS_QUEUE_DEPTH)-1:0] probe_index,
  output logic [index_width(MISS_QUEUE_DEPTH)-1:0] head_index,

  output logic                   miss_valid,
  output logic [BANK_LINE_W-1:0] miss_line,
  input  logic                   miss_ready
);

  localparam int DEPTH = MISS_QUEUE_DEPTH;
  localparam int INDEX_W = index_width(DEPTH);
  localparam int COUNT_W = index_width(DEPTH + 1);

  logic [INDEX_W-1:0]     head;
  logic [INDEX_W-1:0]     tail;
  logic [INDEX_W-1:0]     request;
  logic [INDEX_W-1:0]     request_next;
  logic [COUNT_W-1:0]     count;
  logic [COUNT_W-1:0]     unrequested;
  logic [COUNT_W-1:0]     unrequested_next;
  logic                   requested_now;
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       line_match;
  logic [DEPTH-1:0]       alloc_match;
  bank_req_t              stored_req [DEPTH];
  logic [BANK_LINE_W-1:0] stored_line [DEPTH];
  logic [DEPTH-1:0]       stored_way;

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic      enable;
    logic      gated_clk;
    bank_req_t contents;
    logic      way;

    assign enable = alloc && tail == INDEX_W'(index);

    mdc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      contents <= alloc_req;
      way <= alloc_way;
    end

    assign stored_req[index] = contents;
    assign stored_line[index] = contents.line;
    assign stored_way[index] = way;
    assign line_match[index] = valid[index] && contents.line == probe_line;
    assign alloc_match[index] = valid[index] && contents.line == alloc_req.line;
  end

  assign probe_match = |line_match;
  assign head_index = head;

  // a line is in the miss queue at most once
  always_comb begin
    probe_index = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (line_match[index]) begin
        probe_index = INDEX_W'(index);
      end
    end
  end
  assign has_free = count != COUNT_W'(DEPTH);
  assign has_two_free = count < COUNT_W'(DEPTH - 1);
  assign head_req = stored_req[head];
  assign head_way = stored_way[head];

  // order and occupancy
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      valid <= '0;
    end else begin
      if (alloc) begin
        valid[tail] <= 1'b1;
        tail <= tail + 1'b1;
      end

      if (release_head) begin
        valid[head] <= 1'b0;
        head <= head + 1'b1;
      end

      count <= count + COUNT_W'(alloc) - COUNT_W'(release_head);
    end
  end

  // read requests, oldest first
  assign requested_now = miss_valid && miss_ready;
  assign request_next = request + INDEX_W'(requested_now);
  assign unrequested_next = unrequested + COUNT_W'(alloc) - COUNT_W'(requested_now);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      request <= '0;
      unrequested <= '0;
      miss_valid <= 1'b0;
    end else begin
      request <= request_next;
      unrequested <= unrequested_next;
      miss_valid <= unrequested_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc && tail == request_next) begin
      miss_line <= alloc_req.line;
    end else begin
      miss_line <= stored_line[request_next];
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

  always_ff @(posedge clk) begin
    if (rst_sync_n && reset_seen) begin
      assert (!alloc || has_free);
      assert (!alloc || alloc_match == '0);
      assert (!release_head || count != unrequested);
    end
  end

endmodule

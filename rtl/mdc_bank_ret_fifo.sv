module mdc_bank_ret_fifo
  import mdc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     scan_en,

  input  logic                     push,
  input  logic [META_W-1:0]        push_meta,
  input  logic [TAG_W-1:0]         push_tag,
  input  logic                     pop,

  output logic                     nonempty,
  output logic [index_width(RET_FIFO_DEPTH + 1)-1:0] count,
  output logic [META_W-1:0]        head_meta,
  output logic [TAG_W-1:0]         head_tag
);

  localparam int DEPTH = RET_FIFO_DEPTH;
  localparam int COUNT_W = index_width(DEPTH + 1);

  logic [DEPTH-1:0]                head;
  logic [DEPTH-1:0]                tail;
  logic [COUNT_W-1:0]              count_next;
  logic [DEPTH-1:0][META_W-1:0]    meta;
  logic [DEPTH-1:0][TAG_W-1:0]     tag;

  // pointers are one-hot, so the head read is a single and-or level
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
      nonempty <= 1'b0;
    end else begin
      count <= count_next;
      nonempty <= count_next != '0;
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
    end
  end

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic              gated_clk;
    logic [META_W-1:0] meta_contents;
    logic [TAG_W-1:0]  tag_contents;

    mdc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && tail[index]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      meta_contents <= push_meta;
      tag_contents <= push_tag;
    end

    assign meta[index] = meta_contents;
    assign tag[index] = tag_contents;
  end

  always_comb begin
    head_meta = '0;
    head_tag = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_meta = head_meta | (meta[index] & {META_W{head[index]}});
      head_tag = head_tag | (tag[index] & {TAG_W{head[index]}});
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
      assert (!pop || nonempty);
      assert (!push || count != COUNT_W'(DEPTH) || pop);
    end
  end

endmodule

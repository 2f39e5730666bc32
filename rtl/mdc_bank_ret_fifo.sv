module mdc_bank_ret_fifo
  import mdc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     scan_en,

  input  logic                     push,
  input  logic [META_W-1:0]        push_meta,
  input  logic [TAG_W-1:0]         push_tag,
  input  logic                     present,
  input  logic                     taken,

  output logic                     available,
  output logic                     repeat_available,
  output logic                     available_next,
  output logic                     repeat_available_next,
  output logic                     pending,
  output logic [index_width(RET_FIFO_DEPTH + 1)-1:0] count,
  output logic [META_W-1:0]        shown_meta,
  output logic [TAG_W-1:0]         shown_tag
);

  localparam int DEPTH = RET_FIFO_DEPTH;
  localparam int COUNT_W = index_width(DEPTH + 1);

  logic [DEPTH-1:0]                head;
  logic [DEPTH-1:0]                second;
  logic [DEPTH-1:0]                tail;
  logic [DEPTH-1:0]                shown;
  logic                            pending_second;
  logic                            drop;
  logic                            offered;
  logic                            repeat_next;
  logic [DEPTH-1:0]                head_next;
  logic [COUNT_W-1:0]              count_next;
  logic                            pending_second_next;
  logic [DEPTH-1:0][META_W-1:0]    meta;
  logic [DEPTH-1:0][TAG_W-1:0]     tag;

  // answer to the previous presentation
  // The entry presented in the previous cycle waits for its answer, so the entry shown now is
  // the first one that does not wait, which is the second entry while the first one waits.
  // The crossbar refuses a second entry shown while the first one was refused, so entries
  // leave from the head only.
  assign second = {head[DEPTH-2:0], head[DEPTH-1]};
  assign drop = pending && taken;
  assign head_next = drop ? second : head;
  assign count_next = count + COUNT_W'(push) - COUNT_W'(drop);

  // With no other entry the waiting one is shown again as a repeat. The crossbar ignores a
  // repeat in the cycle it answers the first presentation with a take, so the repeat only
  // counts as a presentation when that answer is no.
  assign offered = present && !(repeat_available && taken);
  assign repeat_next = offered && count_next == COUNT_W'(1);
  assign available_next = count_next > COUNT_W'(offered);
  assign repeat_available_next = repeat_next;
  assign pending_second_next = offered && !repeat_available && pending && !pending_second && !taken;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      shown <= DEPTH'(1);
      count <= '0;
      pending <= 1'b0;
      pending_second <= 1'b0;
      available <= 1'b0;
      repeat_available <= 1'b0;
    end else begin
      head <= head_next;
      shown <= (offered && !pending_second_next && !repeat_next) ? {head_next[DEPTH-2:0], head_next[DEPTH-1]}
                                                                  : head_next;
      count <= count_next;
      pending <= offered;
      pending_second <= pending_second_next;
      available <= available_next;
      repeat_available <= repeat_next;
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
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

  // pointers are one-hot, so the read of the shown entry is a single and-or level
  always_comb begin
    shown_meta = '0;
    shown_tag = '0;
    for (int index = 0; index < DEPTH; index++) begin
      shown_meta = shown_meta | (meta[index] & {META_W{shown[index]}});
      shown_tag = shown_tag | (tag[index] & {TAG_W{shown[index]}});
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
      assert (!present || available || repeat_available);
      assert (!(available && repeat_available));
      assert (!repeat_available || (pending && !pending_second && count == COUNT_W'(1) && shown == head));
      assert (!offered || count_next != '0);
      assert (!pending || count != '0);
      assert (!pending_second || count > COUNT_W'(1));
      assert (!(pending_second && taken));
      assert (!push || count != COUNT_W'(DEPTH) || drop);
    end
  end

endmodule

module mdc_bank_replay
  import mdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,

  input  logic                   push,
  input  bank_req_t              push_req,
  input  logic                   pop,

  output logic [1:0]             count,
  output bank_req_t              head_req,

  input  logic [BANK_LINE_W-1:0] probe_line,
  output logic                   probe_match
);

  logic       head;
  logic       tail;
  logic [1:0] valid;
  logic [1:0] line_match;
  bank_req_t  entries [2];

  assign count = 2'(valid[0]) + 2'(valid[1]);
  assign tail = valid[head] ? !head : head;
  assign head_req = entries[head];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head <= 1'b0;
      valid <= '0;
    end else begin
      if (push) begin
        valid[tail] <= 1'b1;
      end

      if (pop) begin
        valid[head] <= 1'b0;
        head <= !head;
      end
    end
  end

  // entries, and their line compares (every replay entry is older than the queue head)
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic      gated_clk;
    bank_req_t contents;

    mdc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && tail == 1'(index)),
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

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(push && pop));
      assert (!push || count != 2'd2);
      assert (!pop || count != 2'd0);
    end
  end

endmodule

module mdc_bank_fill
  import mdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  input  logic                  fill_valid,
  input  logic [META_W-1:0]     fill_data,
  output logic                  fill_ready,

  output logic                  op_pending,
  input  logic                  op_issue,
  input  logic                  release_line,

  output logic [3:0][META_W-1:0] line_data
);

  logic [2:0] count;
  logic [2:0] count_next;
  logic       issued;
  logic       accept;

  assign accept = fill_valid && fill_ready;

  // one gated entry per transfer
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic              enable;
    logic              gated_clk;
    logic [META_W-1:0] contents;

    assign enable = accept && count == 3'(index);

    mdc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      contents <= fill_data;
    end

    assign line_data[index] = contents;
  end

  // transfers in, then one write op
  // fill_ready rises the cycle after release, so entry 0 is overwritten no earlier than the
  // end of that cycle, when B2 reads the returned entry of a load miss for the last time.
  assign count_next = release_line ? 3'd0 : count + 3'(accept);
  assign op_pending = count == 3'd4 && !issued;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= '0;
      issued <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      count <= count_next;
      fill_ready <= count_next != 3'd4;
      if (release_line) begin
        issued <= 1'b0;
      end else if (op_issue) begin
        issued <= 1'b1;
      end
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
      assert (!op_issue || op_pending);
      assert (!release_line || (count == 3'd4 && issued));
    end
  end

endmodule

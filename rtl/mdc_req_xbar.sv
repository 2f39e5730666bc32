module mdc_req_xbar
  import mdc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_sync_n,

  input  logic [LANES-1:0]                   head_valid,
  input  logic [LANES-1:0][1:0]              head_bank,
  input  logic [LANES-1:0]                   head_block,
  input  logic [2:0]                         head_older,

  input  logic [BANKS-1:0]                   bank_credit,

  output logic [LANES-1:0]                   grant,
  output logic [BANKS-1:0][LANES-1:0]        bank_valid,
  output logic [2*LANES-1:0]                 slot
);

  localparam int CREDIT_W = 4;

  logic [LANES-1:0][LANES-1:0] older_than;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0][1:0]       rank;
  logic [LANES-1:0]            stalled;
  logic [LANES-1:0][3:1]       credit_limit;
  logic [LANES-1:0]            credit_ok;

  logic [BANKS-1:0][CREDIT_W-1:0] credit_q;
  logic [BANKS-1:0][CREDIT_W-1:0] credit_next;
  logic [BANKS-1:0][3:1]          credit_at_least_q;
  logic [BANKS-1:0][1:0]          granted_count;

  // age order between heads, older_than[m][l]: head m is older than head l
  assign older_than[0][0] = 1'b0;
  assign older_than[0][1] = head_older[0];
  assign older_than[0][2] = head_older[1];
  assign older_than[1][0] = !head_older[0];
  assign older_than[1][1] = 1'b0;
  assign older_than[1][2] = head_older[2];
  assign older_than[2][0] = !head_older[1];
  assign older_than[2][1] = !head_older[2];
  assign older_than[2][2] = 1'b0;

  // grant the oldest heads of a bank up to its credits, stop at a blocked head
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar m = 0; m < LANES; m++) begin : g_other
      assign ahead[l][m] = head_valid[m] && (head_bank[m] == head_bank[l]) && older_than[m][l];
    end

    assign rank[l] = {1'b0, ahead[l][0]} + {1'b0, ahead[l][1]} + {1'b0, ahead[l][2]};
    assign stalled[l] = |(ahead[l] & head_block);
    assign credit_limit[l] = credit_at_least_q[head_bank[l]];
    assign credit_ok[l] = (rank[l] == 2'd0) ? credit_limit[l][1]
                        : (rank[l] == 2'd1) ? credit_limit[l][2]
                        : credit_limit[l][3];
    assign grant[l] = head_valid[l] && !head_block[l] && !stalled[l] && credit_ok[l];
    assign slot[2*l +: 2] = rank[l];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_valid[b][l] = grant[l] && (head_bank[l] == 2'(b));
    end
  end

  // credit counters
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    assign granted_count[b] = {1'b0, bank_valid[b][0]} + {1'b0, bank_valid[b][1]} + {1'b0, bank_valid[b][2]};
    assign credit_next[b] = credit_q[b] - {2'b00, granted_count[b]} + {3'b000, bank_credit[b]};

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        credit_q[b] <= CREDIT_W'(REQ_QUEUE_DEPTH);
        credit_at_least_q[b] <= 3'b111;
      end else begin
        credit_q[b] <= credit_next[b];
        credit_at_least_q[b][1] <= credit_next[b] >= CREDIT_W'(1);
        credit_at_least_q[b][2] <= credit_next[b] >= CREDIT_W'(2);
        credit_at_least_q[b][3] <= credit_next[b] >= CREDIT_W'(3);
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

  // credits stay within the queue depth
  for (genvar b = 0; b < BANKS; b++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      credit_q[b] <= CREDIT_W'(REQ_QUEUE_DEPTH));
    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      {2'b00, granted_count[b]} <= credit_q[b]);
    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      !(bank_credit[b] && credit_q[b] == CREDIT_W'(REQ_QUEUE_DEPTH) && granted_count[b] == 2'd0));
  end

endmodule

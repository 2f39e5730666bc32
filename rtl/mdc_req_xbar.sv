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
  input  logic [BANKS-1:0][LOAD_LANES-1:0]   bank_returned,
  input  logic [BANKS-1:0][LOAD_LANES-1:0]   bank_marked_next,

  output logic [LANES-1:0]                   grant,
  output logic [BANKS-1:0][LANES-1:0]        bank_valid,
  output logic [2*LANES-1:0]                 slot
);

  localparam int CREDIT_W = 4;
  localparam int LOADS_W = index_width(RET_FIFO_DEPTH + 1);

  logic [LANES-1:0][LANES-1:0] older_than;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0][1:0]       rank;
  logic [LANES-1:0]            stalled;
  logic [LANES-1:0][3:1]       credit_limit;
  logic [LANES-1:0]            credit_ok;
  logic [LANES-1:0]            lane_full;
  logic [LANES-1:0]            held;

  logic [BANKS-1:0][CREDIT_W-1:0] credit_q;
  logic [BANKS-1:0][CREDIT_W-1:0] credit_next;
  logic [BANKS-1:0][3:1]          credit_at_least_q;
  logic [BANKS-1:0][1:0]          granted_count;

  logic [BANKS-1:0][LOAD_LANES-1:0][LOADS_W-1:0] loads_q;
  logic [BANKS-1:0][LOAD_LANES-1:0][LOADS_W-1:0] loads_next;
  logic [BANKS-1:0][LOAD_LANES-1:0]              full_q;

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

  // A load waits while its bank holds RET_FIFO_DEPTH loads of its lane, so that a bank never waits
  // for a return slot. The younger heads for that bank wait behind it, which keeps the order of
  // the lanes at each bank, and the wait ends once the lane's returns from the bank have been taken.
  for (genvar l = 0; l < LANES; l++) begin : g_full
    if (l < LOAD_LANES) begin : g_load
      assign lane_full[l] = full_q[head_bank[l]][l];
    end else begin : g_store
      assign lane_full[l] = 1'b0;
    end
  end

  assign held = head_block | lane_full;

  // grant the oldest heads of a bank up to its credits, stop at a held head
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar m = 0; m < LANES; m++) begin : g_other
      assign ahead[l][m] = head_valid[m] && (head_bank[m] == head_bank[l]) && older_than[m][l];
    end

    assign rank[l] = {1'b0, ahead[l][0]} + {1'b0, ahead[l][1]} + {1'b0, ahead[l][2]};
    assign stalled[l] = |(ahead[l] & held);
    assign credit_limit[l] = credit_at_least_q[head_bank[l]];
    assign credit_ok[l] = (rank[l] == 2'd0) ? credit_limit[l][1]
                        : (rank[l] == 2'd1) ? credit_limit[l][2]
                        : credit_limit[l][3];
    assign grant[l] = head_valid[l] && !held[l] && !stalled[l] && credit_ok[l];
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

  // loads of each lane in each bank
  // A marked hit is counted down when its bank announces it, a cycle before it is presented, and
  // an unmarked return when the return crossbar's pop for it is sent.
  for (genvar b = 0; b < BANKS; b++) begin : g_loads
    for (genvar l = 0; l < LOAD_LANES; l++) begin : g_lane
      assign loads_next[b][l] = loads_q[b][l] + LOADS_W'(bank_valid[b][l]) - LOADS_W'(bank_returned[b][l])
                                - LOADS_W'(bank_marked_next[b][l]);

      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          loads_q[b][l] <= '0;
          full_q[b][l] <= 1'b0;
        end else begin
          loads_q[b][l] <= loads_next[b][l];
          full_q[b][l] <= loads_next[b][l] == LOADS_W'(RET_FIFO_DEPTH);
        end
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

  // a bank never holds more than RET_FIFO_DEPTH loads of a lane
  for (genvar b = 0; b < BANKS; b++) begin : g_loads_check
    for (genvar l = 0; l < LOAD_LANES; l++) begin : g_lane
      assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
        loads_q[b][l] <= LOADS_W'(RET_FIFO_DEPTH));
      assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
        !(full_q[b][l] && bank_valid[b][l]));
      assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
        32'(bank_returned[b][l]) + 32'(bank_marked_next[b][l]) <= 32'(loads_q[b][l]));
    end
  end

endmodule

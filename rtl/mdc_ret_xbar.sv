module mdc_ret_xbar
  import mdc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_sync_n,

  input  logic [BANKS-1:0]                             bank_valid,
  input  logic [BANKS-1:0]                             bank_lane,
  input  logic [BANKS-1:0]                             bank_marked,
  input  logic [BANKS-1:0]                             bank_repeat,
  input  logic [BANKS-1:0][META_W-1:0]                 bank_meta,
  input  logic [BANKS-1:0][TAG_W-1:0]                  bank_tag,
  output logic [BANKS-1:0]                             bank_pop,
  output logic [BANKS-1:0][LOAD_LANES-1:0]             bank_returned,

  input  logic [BANKS-1:0][LOAD_LANES-1:0]             bank_marked_next,
  output logic [LOAD_LANES-1:0]                        busy_next,

  input  logic [LOAD_LANES-1:0]                        lane_hold,
  input  logic [LOAD_LANES-1:0]                        lane_hold_next,
  output logic [LOAD_LANES-1:0]                        lane_valid,
  output logic [LOAD_LANES-1:0][META_W-1:0]            lane_meta,
  output logic [LOAD_LANES-1:0][TAG_W-1:0]             lane_tag
);

  logic [BANKS-1:0]                 offered;
  logic [LOAD_LANES-1:0][BANKS-1:0] candidate;
  logic [LOAD_LANES-1:0][BANKS-1:0] choice;
  logic [LOAD_LANES-1:0][BANKS-1:0] marked;
  logic [LOAD_LANES-1:0][BANKS-1:0] first;
  logic [LOAD_LANES-1:0][BANKS-1:0] pick;
  logic [LOAD_LANES-1:0]            rotate;

  function automatic logic [BANKS-1:0] lowest(input logic [BANKS-1:0] request);
    lowest[0] = request[0];
    lowest[1] = request[1] & !request[0];
    lowest[2] = request[2] & !request[1] & !request[0];
    lowest[3] = request[3] & !request[2] & !request[1] & !request[0];
  endfunction

  // lanes taken in the next cycle by a marked return or a local answer
  assign busy_next = bank_marked_next[0] | bank_marked_next[1] | bank_marked_next[2] | bank_marked_next[3]
                     | lane_hold_next;

  // A repeat shows again the entry that the bank presented in the previous cycle. When that
  // presentation was taken, which the pop register still says, the repeat is a copy of a return
  // already delivered and is ignored. The crossbar reads its own copy of the pop register,
  // kept inverted so that synthesis does not merge it with the copy that drives the bank's
  // pin: with one register, its output ran to the far bank's pin and back into the lane
  // choice, and set the top's worst setup path (-293.0 ps at sign-off, revision B, eighth pass).
  logic [BANKS-1:0] taken_n_q;

  // A FIFO presentation that was refused stays at the head of its FIFO, and in the next cycle
  // the bank shows the entry behind it. That entry is refused as well, so that a FIFO is always
  // served from its head and a later return never passes an earlier one of the same FIFO.
  logic [BANKS-1:0] refused_q;
  logic [BANKS-1:0] refused_lane_q;
  logic [BANKS-1:0] behind_refused;

  assign behind_refused = refused_q & ~bank_repeat & ~bank_marked & ~(bank_lane ^ refused_lane_q);
  assign offered = bank_valid & ~(bank_repeat & ~taken_n_q) & ~behind_refused;

  for (genvar l = 0; l < LOAD_LANES; l++) begin : g_lane
    logic [BANKS-1:0][META_W-1:0] meta_picked;
    logic [BANKS-1:0][TAG_W-1:0]  tag_picked;

    // order of the banks for this lane, least recently served first; ahead[a][b] means bank a
    // goes before bank b
    logic [BANKS-1:0][BANKS-1:0]  ahead;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [BANKS-1:0] beaten;

      assign candidate[l][b] = offered[b] && bank_lane[b] == 1'(l);
      assign marked[l][b] = candidate[l][b] && bank_marked[b];
      assign meta_picked[b] = bank_meta[b] & {META_W{choice[l][b]}};
      assign tag_picked[b] = bank_tag[b] & {TAG_W{choice[l][b]}};

      for (genvar c = 0; c < BANKS; c++) begin : g_other
        if (c == b) begin : g_self
          assign beaten[c] = 1'b0;
        end else begin : g_rival
          assign beaten[c] = candidate[l][c] && ahead[c][b];
        end
      end
      assign first[l][b] = candidate[l][b] && !(|beaten);
    end

    // a marked return always wins, the rest go to the least recently served bank
    // The port's hold arrives late from the far end of the strip, so the choice is made
    // without it and the hold only masks the pops, the valid and the order update.
    assign choice[l] = (|marked[l]) ? lowest(marked[l]) : first[l];
    assign pick[l] = choice[l] & {BANKS{!lane_hold[l]}};
    assign rotate[l] = |candidate[l] && !(|marked[l]) && !lane_hold[l];

    // and-or select towards the port return registers; the port ignores the data under a hold
    assign lane_valid[l] = |candidate[l] && !lane_hold[l];
    assign lane_meta[l] = meta_picked[0] | meta_picked[1] | meta_picked[2] | meta_picked[3];
    assign lane_tag[l] = tag_picked[0] | tag_picked[1] | tag_picked[2] | tag_picked[3];

    // the bank served goes behind every other bank
    for (genvar a = 0; a < BANKS; a++) begin : g_order
      for (genvar b = 0; b < BANKS; b++) begin : g_pair
        if (a < b) begin : g_kept
          logic earlier;

          always_ff @(posedge clk) begin
            if (!rst_sync_n) begin
              earlier <= 1'b1;
            end else if (rotate[l] && (pick[l][a] || pick[l][b])) begin
              earlier <= pick[l][b];
            end
          end

          assign ahead[a][b] = earlier;
          assign ahead[b][a] = !earlier;
        end else if (a == b) begin : g_none
          assign ahead[a][b] = 1'b0;
        end
      end
    end
  end

  // The pops go back to the banks from a register, so the wire to a far bank has the whole
  // next cycle, and a bank reads its pop as the answer to the previous cycle's presentation.
  // A bank presents one lane at a time, so at most one lane picks it. The request crossbar
  // counts each bank's unmarked loads of a lane down by the same pops.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_pop <= '0;
      bank_returned <= '0;
      taken_n_q <= '1;
      refused_q <= '0;
    end else begin
      bank_pop <= pick[0] | pick[1];
      for (int b = 0; b < BANKS; b++) begin
        bank_returned[b] <= {pick[1][b], pick[0][b]} & {LOAD_LANES{!bank_marked[b]}};
      end
      taken_n_q <= ~(pick[0] | pick[1]);
      refused_q <= offered & ~bank_marked & ~(pick[0] | pick[1]);
    end
    refused_lane_q <= bank_lane;
  end

  // The assertions wait until the synchronized reset has been low once, because gate-level
  // runs start every flop at random. Nothing else reads this flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the announcement of busy lanes matches the cycle it announces
  logic [LOAD_LANES-1:0] busy_q;

  always_ff @(posedge clk) begin
    busy_q <= busy_next;
  end

  for (genvar l = 0; l < LOAD_LANES; l++) begin : g_busy_check
    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      $past(rst_sync_n) |-> busy_q[l] == ((|marked[l]) || lane_hold[l]));
  end

  // the crossbar's copy of the pop register always equals the bank's
  assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen) taken_n_q == ~bank_pop);

  // a pop only answers a presentation of the previous cycle
  for (genvar b = 0; b < BANKS; b++) begin : g_pop_check
    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      !bank_pop[b] || $past(bank_valid[b]));

    // a repeat is unmarked and shows the entry of the previous presentation, and an entry
    // taken in one cycle is not taken again in the next
    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      !bank_repeat[b] || (bank_valid[b] && !bank_marked[b]));
    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      !bank_repeat[b] || ($past(bank_valid[b] && !bank_marked[b]) && bank_lane[b] == $past(bank_lane[b])
                          && bank_tag[b] == $past(bank_tag[b]) && bank_meta[b] == $past(bank_meta[b])));
    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      !(bank_repeat[b] && $past(pick[0][b] || pick[1][b]) && (pick[0][b] || pick[1][b])));
  end

  // at most one marked return per lane, never against a hold, always taken
  for (genvar l = 0; l < LOAD_LANES; l++) begin : g_lane_check
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
        !bank_marked[b] || bank_valid[b]);
      assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
        !(bank_marked[b] && bank_lane[b] == 1'(l)) || !lane_hold[l]);
      assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
        !(bank_marked[b] && bank_lane[b] == 1'(l)) || pick[l][b]);
      for (genvar c = b + 1; c < BANKS; c++) begin : g_pair
        assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
          !(bank_marked[b] && bank_marked[c] && bank_lane[b] == 1'(l) && bank_lane[c] == 1'(l)));
      end
    end
  end

endmodule

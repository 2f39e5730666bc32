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

  input  logic [LOAD_LANES-1:0]                        lane_hold,
  output logic [LOAD_LANES-1:0]                        lane_valid,
  output logic [LOAD_LANES-1:0][META_W-1:0]            lane_meta,
  output logic [LOAD_LANES-1:0][TAG_W-1:0]             lane_tag
);

  logic [BANKS-1:0]                 offered;
  logic [LOAD_LANES-1:0][BANKS-1:0] candidate;
  logic [LOAD_LANES-1:0][BANKS-1:0] choice;
  logic [LOAD_LANES-1:0][BANKS-1:0] marked;
  logic [LOAD_LANES-1:0][BANKS-1:0] after_last;
  logic [LOAD_LANES-1:0][BANKS-1:0] pick;
  logic [LOAD_LANES-1:0][BANKS-1:0] mask_q;
  logic [LOAD_LANES-1:0]            rotate;

  function automatic logic [BANKS-1:0] lowest(input logic [BANKS-1:0] request);
    lowest[0] = request[0];
    lowest[1] = request[1] & !request[0];
    lowest[2] = request[2] & !request[1] & !request[0];
    lowest[3] = request[3] & !request[2] & !request[1] & !request[0];
  endfunction

  // A repeat shows again the entry that the bank presented in the previous cycle. When that
  // presentation was taken, which the pop register still says, the repeat is a copy of a return
  // already delivered and is ignored. The crossbar reads its own copy of the pop register,
  // kept inverted so that synthesis does not merge it with the copy that drives the bank's
  // pin: with one register, its output ran to the far bank's pin and back into the lane
  // choice, and set the top's worst setup path (-293.0 ps at sign-off, revision B, eighth pass).
  logic [BANKS-1:0] taken_n_q;

  assign offered = bank_valid & ~(bank_repeat & ~taken_n_q);

  for (genvar l = 0; l < LOAD_LANES; l++) begin : g_lane
    logic [BANKS-1:0][META_W-1:0] meta_picked;
    logic [BANKS-1:0][TAG_W-1:0]  tag_picked;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign candidate[l][b] = offered[b] && bank_lane[b] == 1'(l);
      assign marked[l][b] = candidate[l][b] && bank_marked[b];
      assign meta_picked[b] = bank_meta[b] & {META_W{choice[l][b]}};
      assign tag_picked[b] = bank_tag[b] & {TAG_W{choice[l][b]}};
    end

    // a marked return always wins, the rest go round robin over the banks
    // The port's hold arrives late from the far end of the strip, so the choice is made
    // without it and the hold only masks the pops, the valid and the rotation.
    assign after_last[l] = candidate[l] & mask_q[l];
    assign choice[l] = (|marked[l]) ? lowest(marked[l])
                     : (|after_last[l]) ? lowest(after_last[l])
                     : lowest(candidate[l]);
    assign pick[l] = choice[l] & {BANKS{!lane_hold[l]}};
    assign rotate[l] = |candidate[l] && !(|marked[l]) && !lane_hold[l];

    // and-or select towards the port return registers; the port ignores the data under a hold
    assign lane_valid[l] = |candidate[l] && !lane_hold[l];
    assign lane_meta[l] = meta_picked[0] | meta_picked[1] | meta_picked[2] | meta_picked[3];
    assign lane_tag[l] = tag_picked[0] | tag_picked[1] | tag_picked[2] | tag_picked[3];

    // next search starts above the bank just served
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        mask_q[l] <= '0;
      end else if (rotate[l]) begin
        mask_q[l] <= {pick[l][2] | pick[l][1] | pick[l][0], pick[l][1] | pick[l][0], pick[l][0], 1'b0};
      end
    end
  end

  // The pops go back to the banks from a register, so the wire to a far bank has the whole
  // next cycle, and a bank reads its pop as the answer to the previous cycle's presentation.
  // A bank presents one lane at a time, so at most one lane picks it.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_pop <= '0;
      taken_n_q <= '1;
    end else begin
      bank_pop <= pick[0] | pick[1];
      taken_n_q <= ~(pick[0] | pick[1]);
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

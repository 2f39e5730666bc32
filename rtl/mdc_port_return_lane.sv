module mdc_port_return_lane (
  input  logic         clk,
  input  logic         rst_sync_n,

  input  logic         local_valid,
  input  logic [5:0]   local_tag,
  output logic         hold,
  output logic         hold_next,

  input  logic         ret_valid,
  input  logic [127:0] ret_meta,
  input  logic [5:0]   ret_tag,

  output logic         lsu_ret_valid,
  output logic [127:0] lsu_ret_meta,
  output logic [5:0]   lsu_ret_tag
);

  localparam int STAGES = 6;

  logic [STAGES-1:0] pending;
  logic [5:0]        pending_tag [STAGES];

  // local answer delay line, t+2 to t+7
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= '0;
    end else begin
      pending <= {pending[STAGES-2:0], local_valid};
    end
  end

  always_ff @(posedge clk) begin
    pending_tag[0] <= local_tag;
    for (int stage = 1; stage < STAGES; stage++) begin
      pending_tag[stage] <= pending_tag[stage-1];
    end
  end

  assign hold = pending[STAGES-1];
  assign hold_next = pending[STAGES-2];

  // port return register
  // The crossbar sends nothing while hold is high, so the local answer (base 0, bound all
  // ones) is forced onto the incoming meta with one gate per bit instead of a mux.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lsu_ret_valid <= 1'b0;
    end else begin
      lsu_ret_valid <= ret_valid || hold;
    end
  end

  always_ff @(posedge clk) begin
    lsu_ret_meta[127:64] <= ret_meta[127:64] | {64{hold}};
    lsu_ret_meta[63:0] <= ret_meta[63:0] & ~{64{hold}};
    lsu_ret_tag <= hold ? pending_tag[STAGES-1] : ret_tag;
  end

  // The assertion waits until the synchronized reset has been low once, because gate-level
  // runs start every flop at random. Nothing else reads this flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  hold_slot_free: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen) !(hold && ret_valid));

endmodule

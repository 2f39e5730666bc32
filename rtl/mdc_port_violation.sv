module mdc_port_violation (
  input  logic            clk,
  input  logic            rst_sync_n,

  input  logic [2:0]      lane_fail,
  input  logic [2:0][63:0] lane_vaddr,
  input  logic [2:0][1:0] lane_size,

  input  logic            arm,
  input  logic            clear,

  output logic            record_valid,
  output logic [1:0]      record_lane,
  output logic [1:0]      record_size,
  output logic [63:0]     record_vaddr
);

  logic       capture;
  logic [1:0] first_lane;

  // lowest failing lane
  assign first_lane = lane_fail[0] ? 2'd0 : lane_fail[1] ? 2'd1 : 2'd2;

  assign capture = arm && !record_valid && lane_fail != 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      record_valid <= 1'b0;
    end else if (capture) begin
      record_valid <= 1'b1;
    end else if (clear) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      record_lane <= first_lane;
      record_size <= lane_size[first_lane];
      record_vaddr <= lane_vaddr[first_lane];
    end
  end

endmodule

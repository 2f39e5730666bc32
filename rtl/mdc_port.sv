module mdc_port
  import mdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  rst_n,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]            scan_out,

  // load lane 0
  input  logic                  lsu_ld0_valid,
  output logic                  lsu_ld0_ready,
  input  logic [63:0]           lsu_ld0_vaddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]           lsu_ld0_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]            lsu_ld0_size,
  input  logic [63:0]           lsu_ld0_base,
  input  logic [63:0]           lsu_ld0_bound,
  input  logic [5:0]            lsu_ld0_tag,
  output logic                  lsu_ld0_chk_valid,
  output logic                  lsu_ld0_chk_fail,
  output logic                  lsu_ld0_ret_valid,
  output logic [127:0]          lsu_ld0_ret_meta,
  output logic [5:0]            lsu_ld0_ret_tag,

  // load lane 1
  input  logic                  lsu_ld1_valid,
  output logic                  lsu_ld1_ready,
  input  logic [63:0]           lsu_ld1_vaddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]           lsu_ld1_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]            lsu_ld1_size,
  input  logic [63:0]           lsu_ld1_base,
  input  logic [63:0]           lsu_ld1_bound,
  input  logic [5:0]            lsu_ld1_tag,
  output logic                  lsu_ld1_chk_valid,
  output logic                  lsu_ld1_chk_fail,
  output logic                  lsu_ld1_ret_valid,
  output logic [127:0]          lsu_ld1_ret_meta,
  output logic [5:0]            lsu_ld1_ret_tag,

  // store lane
  input  logic                  lsu_st_valid,
  output logic                  lsu_st_ready,
  input  logic [63:0]           lsu_st_vaddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]           lsu_st_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]            lsu_st_size,
  input  logic [63:0]           lsu_st_base,
  input  logic [63:0]           lsu_st_bound,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]            lsu_st_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [127:0]          lsu_st_meta,
  output logic                  lsu_st_chk_valid,
  output logic                  lsu_st_chk_fail,

  // configuration and first violation
  input  logic                  cfg_enable,
  input  logic [OFFSET_W-1:0]   cfg_offset,
  input  logic                  viol_clear,
  input  logic                  viol_arm,
  output logic                  viol_valid,
  output logic [1:0]            viol_lane,
  output logic [1:0]            viol_size,
  output logic [63:0]           viol_vaddr,

  // clean command
  input  logic                  clean_stall,
  output logic                  clean_idle,

  // requests to the crossbar
  output logic                  req_ld0_valid,
  output logic [LINE_W-1:0]     req_ld0_line,
  output logic [1:0]            req_ld0_entry,
  output logic [5:0]            req_ld0_tag,
  output logic                  req_ld0_fresh,
  output logic                  req_ld0_block,
  output logic                  req_ld1_valid,
  output logic [LINE_W-1:0]     req_ld1_line,
  output logic [1:0]            req_ld1_entry,
  output logic [5:0]            req_ld1_tag,
  output logic                  req_ld1_fresh,
  output logic                  req_ld1_block,
  output logic                  req_st_valid,
  output logic [LINE_W-1:0]     req_st_line,
  output logic [1:0]            req_st_entry,
  output logic [127:0]          req_st_meta,
  output logic                  req_st_block,
  output logic [2:0]            req_older,
  input  logic [2:0]            req_grant,

  // returns from the crossbar
  output logic [1:0]            ret_hold,
  output logic [1:0]            ret_hold_next,
  input  logic                  ret_ld0_valid,
  input  logic [127:0]          ret_ld0_meta,
  input  logic [5:0]            ret_ld0_tag,
  input  logic                  ret_ld1_valid,
  input  logic [127:0]          ret_ld1_meta,
  input  logic [5:0]            ret_ld1_tag
);

  localparam int LD0 = 0;
  localparam int LD1 = 1;
  localparam int ST = 2;

  logic                         ready_enable;
  logic [LANES-1:0]             ready;
  logic [LANES-1:0]             enter;
  logic [LANES-1:0]             fail;
  logic [LANES-1:0][63:0]       vaddr;
  logic [LANES-1:0][1:0]        size;
  logic [LANES-1:0][LINE_W-1:0] line;
  logic [LANES-1:0][1:0]        entry;
  logic [LANES-1:0][2:0]        count;
  logic [LANES-1:0][1:0][3:1][1:0] bank_next;
  logic [LANES-1:0][1:0][2:0]   head_age;
  logic [LANES-1:0]             head_fresh;
  logic [TAG_W-1:0]             ld0_tag;
  logic [TAG_W-1:0]             ld1_tag;
  logic [META_W-1:0]            st_meta;
  logic [LOAD_LANES-1:0]        local_valid;
  logic [LANES-1:0]             head_wait;
  logic [LANES-1:0][2:0]        ready_count;

  assign scan_out = '0;

  // ready outputs
  // The raw reset forces ready low at the pins in the cycle it is asserted, ahead of the
  // synchronized reset. This gate is the only logic after the ready registers.
  assign ready_enable = rst_n || test_mode;
  assign lsu_ld0_ready = ready[LD0] && ready_enable;
  assign lsu_ld1_ready = ready[LD1] && ready_enable;
  assign lsu_st_ready = ready[ST] && ready_enable;

  // A stall for the clean command shows every request lane a full queue, so its ready
  // register falls in the next cycle and the lane keeps its own ready logic.
  // With ENABLE 0 a load lane's pointer loads skip its queue and take its return register for
  // their local answers. Its ready therefore also falls while its head waits, because the head
  // may wait for one of the lane's own returns, which is only taken in a cycle without a local
  // answer.
  assign head_wait[LD0] = !cfg_enable && req_ld0_valid && !req_grant[LD0];
  assign head_wait[LD1] = !cfg_enable && req_ld1_valid && !req_grant[LD1];
  assign head_wait[ST] = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ready_count
    assign ready_count[lane] = (clean_stall || head_wait[lane]) ? 3'd4 : count[lane];
  end

  // request lanes
  mdc_port_request_lane #(
    .PAYLOAD_W (TAG_W),
    .IS_STORE  (1'b0)
  ) u_ld0_request (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .lsu_valid   (lsu_ld0_valid),
    .ready       (ready[LD0]),
    .lsu_vaddr   (lsu_ld0_vaddr),
    .lsu_paddr   (lsu_ld0_paddr[46:3]),
    .lsu_size    (lsu_ld0_size),
    .lsu_base    (lsu_ld0_base),
    .lsu_bound   (lsu_ld0_bound),
    .lsu_payload (lsu_ld0_tag),
    .chk_valid   (lsu_ld0_chk_valid),
    .chk_fail    (lsu_ld0_chk_fail),
    .cfg_enable  (cfg_enable),
    .cfg_offset  (cfg_offset),
    .queue_count (ready_count[LD0]),
    .enter       (enter[LD0]),
    .line        (line[LD0]),
    .entry       (entry[LD0]),
    .payload     (ld0_tag),
    .local_valid (local_valid[LD0]),
    .fail        (fail[LD0]),
    .vaddr       (vaddr[LD0]),
    .size        (size[LD0])
  );

  mdc_port_request_lane #(
    .PAYLOAD_W (TAG_W),
    .IS_STORE  (1'b0)
  ) u_ld1_request (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .lsu_valid   (lsu_ld1_valid),
    .ready       (ready[LD1]),
    .lsu_vaddr   (lsu_ld1_vaddr),
    .lsu_paddr   (lsu_ld1_paddr[46:3]),
    .lsu_size    (lsu_ld1_size),
    .lsu_base    (lsu_ld1_base),
    .lsu_bound   (lsu_ld1_bound),
    .lsu_payload (lsu_ld1_tag),
    .chk_valid   (lsu_ld1_chk_valid),
    .chk_fail    (lsu_ld1_chk_fail),
    .cfg_enable  (cfg_enable),
    .cfg_offset  (cfg_offset),
    .queue_count (ready_count[LD1]),
    .enter       (enter[LD1]),
    .line        (line[LD1]),
    .entry       (entry[LD1]),
    .payload     (ld1_tag),
    .local_valid (local_valid[LD1]),
    .fail        (fail[LD1]),
    .vaddr       (vaddr[LD1]),
    .size        (size[LD1])
  );

  // verilator lint_off PINCONNECTEMPTY
  mdc_port_request_lane #(
    .PAYLOAD_W (META_W),
    .IS_STORE  (1'b1)
  ) u_st_request (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .lsu_valid   (lsu_st_valid),
    .ready       (ready[ST]),
    .lsu_vaddr   (lsu_st_vaddr),
    .lsu_paddr   (lsu_st_paddr[46:3]),
    .lsu_size    (lsu_st_size),
    .lsu_base    (lsu_st_base),
    .lsu_bound   (lsu_st_bound),
    .lsu_payload (lsu_st_meta),
    .chk_valid   (lsu_st_chk_valid),
    .chk_fail    (lsu_st_chk_fail),
    .cfg_enable  (cfg_enable),
    .cfg_offset  (cfg_offset),
    .queue_count (ready_count[ST]),
    .enter       (enter[ST]),
    .line        (line[ST]),
    .entry       (entry[ST]),
    .payload     (st_meta),
    .local_valid (),
    .fail        (fail[ST]),
    .vaddr       (vaddr[ST]),
    .size        (size[ST])
  );
  // verilator lint_on PINCONNECTEMPTY

  // lane queues, other lanes listed lowest number first
  mdc_port_lane_queue #(
    .PAYLOAD_W   (TAG_W),
    .OTHER_LOWER (2'b00)
  ) u_ld0_queue (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .enter           (enter[LD0]),
    .new_line        (line[LD0]),
    .new_entry       (entry[LD0]),
    .new_payload     (ld0_tag),
    .grant           (req_grant[LD0]),
    .other_enter     ({enter[ST], enter[LD1]}),
    .other_grant     ({req_grant[ST], req_grant[LD1]}),
    .other_count     ({count[ST], count[LD1]}),
    .other_bank_next ({bank_next[ST], bank_next[LD1]}),
    .count           (count[LD0]),
    .bank_next       (bank_next[LD0]),
    .head_valid      (req_ld0_valid),
    .head_line       (req_ld0_line),
    .head_entry      (req_ld0_entry),
    .head_payload    (req_ld0_tag),
    .head_fresh      (head_fresh[LD0]),
    .head_block      (req_ld0_block),
    .head_age        (head_age[LD0])
  );

  mdc_port_lane_queue #(
    .PAYLOAD_W   (TAG_W),
    .OTHER_LOWER (2'b01)
  ) u_ld1_queue (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .enter           (enter[LD1]),
    .new_line        (line[LD1]),
    .new_entry       (entry[LD1]),
    .new_payload     (ld1_tag),
    .grant           (req_grant[LD1]),
    .other_enter     ({enter[ST], enter[LD0]}),
    .other_grant     ({req_grant[ST], req_grant[LD0]}),
    .other_count     ({count[ST], count[LD0]}),
    .other_bank_next ({bank_next[ST], bank_next[LD0]}),
    .count           (count[LD1]),
    .bank_next       (bank_next[LD1]),
    .head_valid      (req_ld1_valid),
    .head_line       (req_ld1_line),
    .head_entry      (req_ld1_entry),
    .head_payload    (req_ld1_tag),
    .head_fresh      (head_fresh[LD1]),
    .head_block      (req_ld1_block),
    .head_age        (head_age[LD1])
  );

  mdc_port_lane_queue #(
    .PAYLOAD_W   (META_W),
    .OTHER_LOWER (2'b11)
  ) u_st_queue (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .enter           (enter[ST]),
    .new_line        (line[ST]),
    .new_entry       (entry[ST]),
    .new_payload     (st_meta),
    .grant           (req_grant[ST]),
    .other_enter     ({enter[LD1], enter[LD0]}),
    .other_grant     ({req_grant[LD1], req_grant[LD0]}),
    .other_count     ({count[LD1], count[LD0]}),
    .other_bank_next ({bank_next[LD1], bank_next[LD0]}),
    .count           (count[ST]),
    .bank_next       (bank_next[ST]),
    .head_valid      (req_st_valid),
    .head_line       (req_st_line),
    .head_entry      (req_st_entry),
    .head_payload    (req_st_meta),
    .head_fresh      (head_fresh[ST]),
    .head_block      (req_st_block),
    .head_age        (head_age[ST])
  );

  assign req_ld0_fresh = head_fresh[LD0];
  assign req_ld1_fresh = head_fresh[LD1];

  // head order, from the ages of the younger lane's head
  assign req_older[0] = head_age[LD1][0] != 3'd0;
  assign req_older[1] = head_age[ST][0] != 3'd0;
  assign req_older[2] = head_age[ST][1] != 3'd0;

  // return lanes
  mdc_port_return_lane u_ld0_return (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .local_valid   (local_valid[LD0]),
    .local_tag     (ld0_tag),
    .hold          (ret_hold[LD0]),
    .hold_next     (ret_hold_next[LD0]),
    .ret_valid     (ret_ld0_valid),
    .ret_meta      (ret_ld0_meta),
    .ret_tag       (ret_ld0_tag),
    .lsu_ret_valid (lsu_ld0_ret_valid),
    .lsu_ret_meta  (lsu_ld0_ret_meta),
    .lsu_ret_tag   (lsu_ld0_ret_tag)
  );

  mdc_port_return_lane u_ld1_return (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .local_valid   (local_valid[LD1]),
    .local_tag     (ld1_tag),
    .hold          (ret_hold[LD1]),
    .hold_next     (ret_hold_next[LD1]),
    .ret_valid     (ret_ld1_valid),
    .ret_meta      (ret_ld1_meta),
    .ret_tag       (ret_ld1_tag),
    .lsu_ret_valid (lsu_ld1_ret_valid),
    .lsu_ret_meta  (lsu_ld1_ret_meta),
    .lsu_ret_tag   (lsu_ld1_ret_tag)
  );

  // first violation
  mdc_port_violation u_violation (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .lane_fail    (fail),
    .lane_vaddr   (vaddr),
    .lane_size    (size),
    .arm          (viol_arm),
    .clear        (viol_clear),
    .record_valid (viol_valid),
    .record_lane  (viol_lane),
    .record_size  (viol_size),
    .record_vaddr (viol_vaddr)
  );

  // clean drain
  // Local answers are counted from their entry into a delay line to their hold cycle.
  logic [LOAD_LANES-1:0][2:0]   local_count;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      local_count <= '0;
      clean_idle <= 1'b0;
    end else begin
      for (int lane = 0; lane < LOAD_LANES; lane++) begin
        local_count[lane] <= local_count[lane] + 3'(local_valid[lane]) - 3'(ret_hold[lane]);
      end
      clean_idle <= clean_stall && ready == '0 && enter == '0 && local_valid == '0 && count == '0 && local_count == '0;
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

  // one of two valid heads is always the older
  older_ld0_ld1: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
    !(req_ld0_valid && req_ld1_valid) || (req_older[0] != (head_age[LD0][0] != 3'd0)));
  older_ld0_st: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
    !(req_ld0_valid && req_st_valid) || (req_older[1] != (head_age[LD0][1] != 3'd0)));
  older_ld1_st: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
    !(req_ld1_valid && req_st_valid) || (req_older[2] != (head_age[LD1][1] != 3'd0)));

  // with ENABLE 0 a load lane accepts nothing in the cycle after its head waited
  wait_closes_ld0_ready: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
    !($past(head_wait[LD0]) && ready[LD0]));
  wait_closes_ld1_ready: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
    !($past(head_wait[LD1]) && ready[LD1]));

  // a stall closes every ready from its second cycle on
  stall_closes_ready: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
    !(clean_stall && $past(clean_stall) && ready != '0));

endmodule

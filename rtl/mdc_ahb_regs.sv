module mdc_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst_sync_n,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_rst_sync_n,
  output logic        cfg_req,
  output logic        cfg_write_enable,
  output logic        cfg_write_offset,
  output logic [35:0] cfg_data,
  input  logic        cfg_ack,
  input  logic [36:0] cfg_rdata,
  output logic        clear_req,
  input  logic        clear_ack,
  input  logic        reset_notice,
  output logic        notice_ack,
  output logic        clean_req,
  input  logic        clean_ack,

  input  logic        viol_valid,
  input  logic [1:0]  viol_lane,
  input  logic [1:0]  viol_size,
  input  logic [63:0] viol_vaddr
);

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_SHADOW_LO = 3'd1;
  localparam logic [2:0] REG_SHADOW_HI = 3'd2;
  localparam logic [2:0] REG_VIOL_STATUS = 3'd3;
  localparam logic [2:0] REG_VIOL_VADDR_LO = 3'd4;
  localparam logic [2:0] REG_VIOL_VADDR_HI = 3'd5;
  localparam logic [2:0] REG_CFG_STATUS = 3'd6;
  localparam logic [2:0] REG_CLEAN = 3'd7;

  typedef enum logic [2:0] {
    PHASE_OKAY,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_LAST,
    PHASE_WRITE_WAIT,
    PHASE_READ_WAIT
  } phase_t;

  // core domain into hclk
  logic cfg_ack_s;
  logic clear_ack_s;
  logic clean_ack_s;
  logic notice_s;
  logic viol_valid_s;
  logic core_running_s;

  mdc_sync u_cfg_ack_sync (
    .clk (hclk),
    .d   (cfg_ack),
    .q   (cfg_ack_s)
  );

  mdc_sync u_clear_ack_sync (
    .clk (hclk),
    .d   (clear_ack),
    .q   (clear_ack_s)
  );

  mdc_sync u_clean_ack_sync (
    .clk (hclk),
    .d   (clean_ack),
    .q   (clean_ack_s)
  );

  mdc_sync u_notice_sync (
    .clk (hclk),
    .d   (reset_notice),
    .q   (notice_s)
  );

  mdc_sync u_viol_valid_sync (
    .clk (hclk),
    .d   (viol_valid),
    .q   (viol_valid_s)
  );

  mdc_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_rst_sync_n),
    .q   (core_running_s)
  );

  phase_t      phase_q;
  phase_t      phase_next;
  logic [2:0]  index_q;
  logic [2:0]  index_next;
  logic        write_due_q;
  logic        write_due_next;
  logic [31:0] hrdata_q;
  logic [31:0] hrdata_next;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        cfg_req_q;
  logic        cfg_write_enable_q;
  logic        cfg_write_offset_q;
  logic [35:0] cfg_data_q;
  logic        clear_req_q;
  logic        clean_req_q;
  logic        clean_kept_q;
  logic        clean_aborted_q;
  logic        notice_seen_q;
  logic        notice_ack_q;
  logic [2:0]  settle_q;
  logic [19:0] shadow_lo_q;

  // reset notice, acknowledged once the record reads empty here
  logic notice_new;
  logic notice_busy;
  logic settled;
  logic crossing_open;

  assign notice_new = notice_s & !notice_seen_q;
  assign notice_busy = notice_s | notice_ack_q;
  assign settled = settle_q == 3'd7;
  assign crossing_open = core_running_s && !notice_busy && settled;

  // crossing state
  logic cfg_idle;
  logic cfg_done;
  logic cfg_reading;
  logic clear_done;
  logic clean_idle;
  logic clean_done;
  logic okay_write;
  logic arm_cfg_write;
  logic arm_clear;
  logic arm_clean;
  logic clean_refused;
  logic arm_shadow_lo;
  logic raise_cfg_read;
  logic cfg_available;
  logic clear_available;
  logic local_blocked;

  assign cfg_idle = !cfg_req_q && !cfg_ack_s;
  assign cfg_done = cfg_req_q && cfg_ack_s;
  assign cfg_reading = !cfg_write_enable_q && !cfg_write_offset_q;
  assign clear_done = clear_req_q && clear_ack_s && !viol_valid_s;
  assign clean_idle = !clean_req_q && !clean_ack_s;
  assign clean_done = clean_req_q && clean_ack_s;

  assign okay_write = (phase_q == PHASE_OKAY) && write_due_q;
  assign arm_cfg_write = okay_write && ((index_q == REG_CTRL) || (index_q == REG_SHADOW_HI)) && crossing_open;
  assign arm_clear = okay_write && (index_q == REG_VIOL_STATUS) && ahb_hwdata[0] && crossing_open;
  assign arm_clean = okay_write && (index_q == REG_CLEAN) && ahb_hwdata[0] && crossing_open;
  assign clean_refused = okay_write && (index_q == REG_CLEAN) && ahb_hwdata[0] && !crossing_open;
  assign arm_shadow_lo = okay_write && (index_q == REG_SHADOW_LO);

  // write commit, two cycles after the data
  // hresetn reaches hrst_sync_n two cycles late, and a manager that sees it drops the data
  // phase and drives other data. A write taken in that window is cancelled by the
  // synchronized reset before it can start a request or change the staged SHADOW_LO.
  logic [1:0]       commit_valid_q;
  logic [1:0][2:0]  commit_index_q;
  logic [1:0][19:0] commit_data_q;
  logic             commit_now;
  logic             commit_cfg;
  logic             commit_clear;
  logic             commit_clean;
  logic             raise_clean;
  logic             clean_dropped;
  logic             commit_shadow_lo;
  logic             cfg_armed;
  logic             clear_armed;
  logic             clean_armed;

  always_comb begin
    cfg_armed = 1'b0;
    clear_armed = 1'b0;
    clean_armed = 1'b0;
    for (int stage = 0; stage < 2; stage++) begin
      if (commit_valid_q[stage] && ((commit_index_q[stage] == REG_CTRL) || (commit_index_q[stage] == REG_SHADOW_HI))) begin
        cfg_armed = 1'b1;
      end
      if (commit_valid_q[stage] && (commit_index_q[stage] == REG_VIOL_STATUS)) begin
        clear_armed = 1'b1;
      end
      if (commit_valid_q[stage] && (commit_index_q[stage] == REG_CLEAN)) begin
        clean_armed = 1'b1;
      end
    end
  end

  assign commit_now = commit_valid_q[1] && hrst_sync_n;
  assign commit_cfg = commit_now && ((commit_index_q[1] == REG_CTRL) || (commit_index_q[1] == REG_SHADOW_HI)) && crossing_open;
  assign commit_clear = commit_now && (commit_index_q[1] == REG_VIOL_STATUS) && crossing_open;
  assign commit_clean = commit_now && (commit_index_q[1] == REG_CLEAN) && crossing_open;
  assign clean_dropped = commit_now && (commit_index_q[1] == REG_CLEAN) && !crossing_open;
  assign commit_shadow_lo = commit_now && (commit_index_q[1] == REG_SHADOW_LO);

  // A START that takes effect while the last command's handshake is still out is kept, and raises
  // the request once the acknowledge is seen low. The drain of that command follows the write and
  // covers every store accepted before it.
  assign raise_clean = (commit_clean || clean_kept_q) && clean_idle && crossing_open;

  assign raise_cfg_read = (phase_q == PHASE_READ_WAIT) && (index_q <= REG_SHADOW_HI) && cfg_idle && crossing_open && !cfg_armed;

  assign cfg_available = cfg_idle && crossing_open && !arm_cfg_write && !cfg_armed;
  assign local_blocked = notice_busy || !settled;
  assign clear_available = !clear_req_q && !clear_ack_s && crossing_open && !arm_clear && !clear_armed;

  function automatic logic write_ready(input logic [2:0] index, input logic cfg_free, input logic clear_free,
                                       input logic busy);
    if ((index == REG_CTRL) || (index == REG_SHADOW_HI)) begin
      write_ready = cfg_free;
    end else if (index == REG_VIOL_STATUS) begin
      write_ready = clear_free;
    end else begin
      write_ready = !busy;
    end
  endfunction

  // registers read without the crossing, the record only behind its synchronized valid
  function automatic logic [31:0] local_read(input logic [2:0] index, input logic record_valid,
                                             input logic update_pending, input logic clear_pending,
                                             input logic clean_pending, input logic clean_aborted);
    case (index)
      REG_VIOL_STATUS:   local_read = record_valid ? {27'd0, viol_size, viol_lane, 1'b1} : 32'd0;
      REG_VIOL_VADDR_LO: local_read = record_valid ? viol_vaddr[31:0] : 32'd0;
      REG_VIOL_VADDR_HI: local_read = record_valid ? viol_vaddr[63:32] : 32'd0;
      REG_CFG_STATUS:    local_read = {28'd0, clean_aborted, clean_pending, clear_pending, update_pending};
      default:           local_read = 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] config_read(input logic [2:0] index, input logic [36:0] rdata);
    case (index)
      REG_CTRL:      config_read = {31'd0, rdata[36]};
      REG_SHADOW_LO: config_read = {rdata[19:0], 12'd0};
      default:       config_read = {16'd0, rdata[35:20]};
    endcase
  endfunction

  // address phase
  logic        address_phase;
  logic [2:0]  address_index;
  logic        address_legal;
  logic        update_pending;
  logic        clear_pending;
  logic        clean_pending;
  logic [31:0] read_now;
  logic [31:0] read_waiting;

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_index = ahb_haddr[4:2];
  assign address_legal = (ahb_haddr[7:5] == 3'd0) && (ahb_haddr[1:0] == 2'd0) && (ahb_hsize == 3'b010);
  // a write in its data phase already counts as pending, so a status read placed
  // right behind it never reports the old configuration as current
  assign update_pending = cfg_armed || (cfg_req_q && !cfg_reading)
                          || (okay_write && ((index_q == REG_CTRL) || (index_q == REG_SHADOW_HI)));
  assign clear_pending = clear_armed || clear_req_q || (okay_write && (index_q == REG_VIOL_STATUS) && ahb_hwdata[0]);
  assign clean_pending = clean_armed || clean_kept_q || clean_req_q
                         || (okay_write && (index_q == REG_CLEAN) && ahb_hwdata[0]);
  assign read_now = local_read(address_index, viol_valid_s, update_pending, clear_pending, clean_pending,
                               clean_aborted_q);
  assign read_waiting = (index_q <= REG_SHADOW_HI) ? config_read(index_q, cfg_rdata)
                                                   : local_read(index_q, viol_valid_s, update_pending, clear_pending,
                                                                clean_pending, clean_aborted_q);

  // data phase
  always_comb begin
    phase_next = phase_q;
    index_next = index_q;
    write_due_next = 1'b0;
    hrdata_next = hrdata_q;
    case (phase_q)
      PHASE_OKAY, PHASE_ERROR_LAST: begin
        phase_next = PHASE_OKAY;
        if (address_phase) begin
          index_next = address_index;
          if (!address_legal || !core_running_s) begin
            phase_next = PHASE_ERROR_FIRST;
          end else if (ahb_hwrite) begin
            if (write_ready(address_index, cfg_available, clear_available, local_blocked)) begin
              write_due_next = 1'b1;
            end else begin
              phase_next = PHASE_WRITE_WAIT;
            end
          end else if ((address_index <= REG_SHADOW_HI) || notice_busy) begin
            phase_next = PHASE_READ_WAIT;
          end else begin
            hrdata_next = read_now;
          end
        end
      end
      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_ERROR_LAST;
      end
      PHASE_WRITE_WAIT: begin
        if (notice_new || !core_running_s) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (write_ready(index_q, cfg_available, clear_available, local_blocked)) begin
          phase_next = PHASE_OKAY;
          write_due_next = 1'b1;
        end
      end
      PHASE_READ_WAIT: begin
        if (notice_new || !core_running_s) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if ((index_q <= REG_SHADOW_HI) ? (cfg_done && cfg_reading) : !notice_busy) begin
          phase_next = PHASE_OKAY;
          hrdata_next = read_waiting;
        end
      end
      default: begin
        phase_next = PHASE_OKAY;
      end
    endcase
  end

  // the synchronized reset releases two cycles after hresetn and a manager may start a transfer in
  // between, which is kept and served once the block is out of reset; any other data phase ends here
  logic caught_q;
  logic keep_phase;

  assign keep_phase = caught_q || address_phase;

  // caught_q is cleared while the raw hresetn is low, so a flop that powers up at 1 cannot hold the
  // phase registers out of reset. hresetn falls while hrst_sync_n is high and rises with no transfer on
  // the bus, so neither edge reaches the flop.
  always_ff @(posedge hclk) begin
    if (!hrst_sync_n && hresetn) begin
      caught_q <= keep_phase;
    end else begin
      caught_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_sync_n && !keep_phase) begin
      phase_q <= PHASE_OKAY;
      index_q <= '0;
      write_due_q <= 1'b0;
      hrdata_q <= '0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      index_q <= index_next;
      write_due_q <= write_due_next;
      hrdata_q <= hrdata_next;
      hreadyout_q <= (phase_next == PHASE_OKAY) || (phase_next == PHASE_ERROR_LAST);
      hresp_q <= (phase_next == PHASE_ERROR_FIRST) || (phase_next == PHASE_ERROR_LAST);
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // requests, cleared by hresetn and by the reset notice
  always_ff @(posedge hclk) begin
    if (!hrst_sync_n) begin
      cfg_req_q <= 1'b0;
      clear_req_q <= 1'b0;
      clean_req_q <= 1'b0;
      clean_kept_q <= 1'b0;
      clean_aborted_q <= 1'b1;
      notice_seen_q <= 1'b0;
      notice_ack_q <= 1'b0;
      settle_q <= '0;
      commit_valid_q <= '0;
    end else begin
      if (notice_new) begin
        commit_valid_q <= '0;
      end else begin
        commit_valid_q <= {commit_valid_q[0], arm_cfg_write || arm_clear || arm_clean || arm_shadow_lo};
      end

      if (notice_new) begin
        cfg_req_q <= 1'b0;
      end else if (commit_cfg || raise_cfg_read) begin
        cfg_req_q <= 1'b1;
      end else if (cfg_done) begin
        cfg_req_q <= 1'b0;
      end

      if (notice_new) begin
        clear_req_q <= 1'b0;
      end else if (commit_clear) begin
        clear_req_q <= 1'b1;
      end else if (clear_done) begin
        clear_req_q <= 1'b0;
      end

      if (notice_new) begin
        clean_req_q <= 1'b0;
      end else if (raise_clean) begin
        clean_req_q <= 1'b1;
      end else if (clean_done) begin
        clean_req_q <= 1'b0;
      end

      if (notice_new || raise_clean) begin
        clean_kept_q <= 1'b0;
      end else if (commit_clean) begin
        clean_kept_q <= 1'b1;
      end

      // Every core reset drops the cache's dirty lines, and after a fabric reset the fabric side
      // no longer knows whether a command finished, so both set the flag until the next START.
      // A START whose data phase comes after the crossing has closed for a core reset was
      // answered OKAY in its address phase, so it sets the flag as well.
      if (clean_dropped || clean_refused || notice_new) begin
        clean_aborted_q <= 1'b1;
      end else if (commit_clean) begin
        clean_aborted_q <= 1'b0;
      end

      notice_seen_q <= notice_s;
      if (notice_s && notice_seen_q && !viol_valid_s) begin
        notice_ack_q <= 1'b1;
      end else if (!notice_s && !viol_valid_s) begin
        notice_ack_q <= 1'b0;
      end

      // a request cut by hresetn can still be acknowledged a few cycles later, so none starts before then
      if (settle_q != 3'd7) begin
        settle_q <= settle_q + 3'd1;
      end
    end
  end

  // staged offset[31:12], held data
  // hresetn keeps it, so a SHADOW_HI write after a fabric reset still sends the whole offset
  // software wrote. The reset notice clears it to the core's reset value, which also sets it
  // after power-up.
  always_ff @(posedge hclk) begin
    if (notice_new) begin
      shadow_lo_q <= '0;
    end else if (commit_shadow_lo) begin
      shadow_lo_q <= commit_data_q[1];
    end
  end

  always_ff @(posedge hclk) begin
    commit_index_q[0] <= index_q;
    commit_data_q[0] <= (index_q == REG_SHADOW_LO) ? ahb_hwdata[31:12] : {4'd0, ahb_hwdata[15:0]};
    commit_index_q[1] <= commit_index_q[0];
    commit_data_q[1] <= commit_data_q[0];
  end

  // held request contents, kept through hresetn
  always_ff @(posedge hclk) begin
    if (commit_cfg) begin
      cfg_write_enable_q <= commit_index_q[1] == REG_CTRL;
      cfg_write_offset_q <= commit_index_q[1] == REG_SHADOW_HI;
      if (commit_index_q[1] == REG_CTRL) begin
        cfg_data_q <= {35'd0, commit_data_q[1][0]};
      end else begin
        cfg_data_q <= {commit_data_q[1][15:0], shadow_lo_q};
      end
    end else if (raise_cfg_read) begin
      cfg_write_enable_q <= 1'b0;
      cfg_write_offset_q <= 1'b0;
    end
  end

  assign cfg_req = cfg_req_q;
  assign cfg_write_enable = cfg_write_enable_q;
  assign cfg_write_offset = cfg_write_offset_q;
  assign cfg_data = cfg_data_q;
  assign clear_req = clear_req_q;
  assign clean_req = clean_req_q;
  assign notice_ack = notice_ack_q;

  // The assertions wait until the synchronized reset has been low once, because gate-level
  // runs start every flop at random. Nothing else reads this flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge hclk) begin
    if (!hrst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a request starts only on an idle channel
  assert property (@(posedge hclk) disable iff (!hrst_sync_n || !reset_seen)
    !(commit_cfg || raise_cfg_read) || cfg_idle);
  assert property (@(posedge hclk) disable iff (!hrst_sync_n || !reset_seen)
    !commit_clear || (!clear_req_q && !clear_ack_s));
  assert property (@(posedge hclk) disable iff (!hrst_sync_n || !reset_seen)
    !$past(hrst_sync_n && reset_seen) || !clean_req_q || $past(clean_req_q) || !$past(clean_ack_s));

  // a kept START has cleared CLEAN_ABORTED, and whatever sets the flag drops the START first
  assert property (@(posedge hclk) disable iff (!hrst_sync_n || !reset_seen)
    !clean_kept_q || !crossing_open || !clean_aborted_q);

  // CLEAN_PENDING falls only when a command ends or a START is dropped
  assert property (@(posedge hclk) disable iff (!hrst_sync_n || !reset_seen)
    !$past(hrst_sync_n && reset_seen) || clean_pending || !$past(clean_pending)
    || $past(clean_done || notice_new || clean_dropped || clean_refused));

endmodule

module mdc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] SHADOW_LO = 8'h04;
  localparam logic [7:0] SHADOW_HI = 8'h08;
  localparam logic [7:0] VIOL_STATUS = 8'h0C;
  localparam logic [7:0] VIOL_VADDR_LO = 8'h10;
  localparam logic [7:0] VIOL_VADDR_HI = 8'h14;
  localparam logic [7:0] CFG_STATUS = 8'h18;
  localparam logic [7:0] CLEAN = 8'h1C;

  // CFG_STATUS with only CLEAN_ABORTED set, as every reset leaves it until the next START commits
  localparam logic [31:0] CLEAN_ABORTED = 32'h8;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // shadow offsets, offset[47:12]; each pair differs in both register halves
  localparam logic [35:0] OFFSET_A = 36'h876_5432_10;
  localparam logic [35:0] OFFSET_B = 36'h5A5_A0F0_F3;
  localparam logic [35:0] OFFSET_C = 36'hC00_0001_F0;

  // a bank walk visits 2 ways of 128 sets, one B0 op each
  localparam int WALK_CYCLES = 256;

  // Cycles from the last R beat of a load miss's line to its return at the pins. With nothing else in
  // flight the returns run measures 9, and a fill that follows other fills of its column back to back
  // takes up to 3 more. A lone unmarked return may then lose one presentation to a marked return or a
  // hold of its lane and one to the other lane's turn in its bank, so 16 leaves 2 cycles spare.
  localparam longint FILL_TO_RETURN = 16;

  // hclk runs at 2.501 ns from an odd phase, so its edges sweep across clk
  localparam real HCLK_HIGH = 1.250;
  localparam real HCLK_LOW = 1.251;
  localparam real HCLK_PHASE = 0.707;

  real period_ns;
  longint cycle;
  longint cycle_limit;
  string test;

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;

  logic [2:0] lsu_valid;
  logic [2:0] lsu_ready;
  logic [63:0] lsu_vaddr [3];
  logic [47:0] lsu_paddr [3];
  logic [1:0] lsu_size [3];
  logic [63:0] lsu_base [3];
  logic [63:0] lsu_bound [3];
  logic [5:0] lsu_tag [3];
  logic [127:0] lsu_st_meta;
  logic [2:0] chk_valid;
  logic [2:0] chk_fail;
  logic [1:0] ret_valid;
  logic [127:0] ret_meta [2];
  logic [5:0] ret_tag [2];

  logic axi_arvalid;
  logic axi_arready;
  logic [47:0] axi_araddr;
  logic [1:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_awvalid;
  logic axi_awready;
  logic [47:0] axi_awaddr;
  logic [1:0] axi_awid;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bid;
  logic [1:0] axi_bresp;

  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [22:0] scan_out;
  logic test_mode;

  mdc_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lsu_ld0_valid     (lsu_valid[0]),
    .lsu_ld0_ready     (lsu_ready[0]),
    .lsu_ld0_vaddr     (lsu_vaddr[0]),
    .lsu_ld0_paddr     (lsu_paddr[0]),
    .lsu_ld0_size      (lsu_size[0]),
    .lsu_ld0_base      (lsu_base[0]),
    .lsu_ld0_bound     (lsu_bound[0]),
    .lsu_ld0_tag       (lsu_tag[0]),
    .lsu_ld0_chk_valid (chk_valid[0]),
    .lsu_ld0_chk_fail  (chk_fail[0]),
    .lsu_ld0_ret_valid (ret_valid[0]),
    .lsu_ld0_ret_meta  (ret_meta[0]),
    .lsu_ld0_ret_tag   (ret_tag[0]),
    .lsu_ld1_valid     (lsu_valid[1]),
    .lsu_ld1_ready     (lsu_ready[1]),
    .lsu_ld1_vaddr     (lsu_vaddr[1]),
    .lsu_ld1_paddr     (lsu_paddr[1]),
    .lsu_ld1_size      (lsu_size[1]),
    .lsu_ld1_base      (lsu_base[1]),
    .lsu_ld1_bound     (lsu_bound[1]),
    .lsu_ld1_tag       (lsu_tag[1]),
    .lsu_ld1_chk_valid (chk_valid[1]),
    .lsu_ld1_chk_fail  (chk_fail[1]),
    .lsu_ld1_ret_valid (ret_valid[1]),
    .lsu_ld1_ret_meta  (ret_meta[1]),
    .lsu_ld1_ret_tag   (ret_tag[1]),
    .lsu_st_valid      (lsu_valid[2]),
    .lsu_st_ready      (lsu_ready[2]),
    .lsu_st_vaddr      (lsu_vaddr[2]),
    .lsu_st_paddr      (lsu_paddr[2]),
    .lsu_st_size       (lsu_size[2]),
    .lsu_st_base       (lsu_base[2]),
    .lsu_st_bound      (lsu_bound[2]),
    .lsu_st_tag        (lsu_tag[2]),
    .lsu_st_meta       (lsu_st_meta),
    .lsu_st_chk_valid  (chk_valid[2]),
    .lsu_st_chk_fail   (chk_fail[2]),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rid           (axi_rid),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awid          (axi_awid),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_en           (1'b0),
    .test_mode         (test_mode),
    .scan_in           (23'h0),
    .scan_out          (scan_out)
  );

  mdc_ref_model model ();

  mdc_tb_scoreboard scoreboard ();

  mdc_tb_lsu lsu (
    .rst_n (rst_n),
    .valid (lsu_valid),
    .ready (lsu_ready),
    .vaddr (lsu_vaddr),
    .paddr (lsu_paddr),
    .size  (lsu_size),
    .base  (lsu_base),
    .bound (lsu_bound),
    .tag   (lsu_tag),
    .meta  (lsu_st_meta)
  );

  mdc_tb_l2 l2 (
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awid    (axi_awid),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp)
  );

  mdc_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_HIGH);
      hclk = 1'b0;
      #(HCLK_LOW);
    end
  end

  // every core cycle: inputs change a quarter period after the edge and
  // outputs are judged just before the next one
  bit in_core_reset;
  longint last_progress;

  // the runs set the reset levels and module processes drive the pins
  // (rst_n at the next core drive point, hresetn early in the next hclk cycle).
  logic core_reset_level;
  logic fabric_reset_level;

  initial begin
    forever begin
      @(posedge hclk);
      #(ahb.RESET);
      if (hresetn !== fabric_reset_level && cycle > 0) begin
        $display("hresetn %b in core cycle %0d", fabric_reset_level, cycle);
      end
      hresetn = fabric_reset_level;
    end
  end

  initial begin
    cycle = 0;
    in_core_reset = 1'b0;
    last_progress = 0;
    forever begin
      @(posedge clk);
      cycle++;
      #(0.25 * period_ns);
      if (rst_n !== core_reset_level && cycle > 1) begin
        $display("rst_n %b in cycle %0d", core_reset_level, cycle);
      end
      rst_n = core_reset_level;
      lsu.drive();
      l2.drive();
      #(0.6 * period_ns);
      sample();
      if (cycle > cycle_limit) begin
        scoreboard.fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        $display("BENCH FAIL watchdog");
        $finish;
      end
      if (scoreboard.loads[0].count() + scoreboard.loads[1].count() == 0 || ret_valid != 2'b00) begin
        last_progress = cycle;
      end
      if (cycle - last_progress > 3000) begin
        scoreboard.fail($sformatf("watchdog: no return for 3000 cycles, oldest outstanding load %s",
                                  scoreboard.oldest_load()));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // +trace_first=N (+trace_last=M) prints the port handshakes of those cycles
  longint trace_first = -1;
  longint trace_last = -1;

  function automatic void trace();
    if (cycle < trace_first || cycle > trace_last) begin
      return;
    end
    $display("cycle %0d rst_n %b valid %b ready %b chk %b fail %b ret %b tags %0d %0d ar %b%b aw %b%b w %b%b r %b%b b %b%b",
             cycle, rst_n, lsu_valid, lsu_ready, chk_valid, chk_fail, ret_valid, ret_tag[0], ret_tag[1],
             axi_arvalid, axi_arready, axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_rvalid, axi_rready,
             axi_bvalid, axi_bready);
  endfunction

  // outputs in the first cycle of rst_n low, and the cycles from rst_n rising to lsu ready
  logic [5:0] outputs_at_reset;
  longint reset_released = -1;
  longint ready_delay = -1;

  // longest stretch of cycles out of reset with every lsu ready low
  longint closed_run = 0;
  longint longest_closed = 0;

  function automatic void sample();
    trace();
    if (rst_n !== 1'b1) begin
      // test_mode leaves the outputs ungated, so they fall only at the next edge
      if (!in_core_reset) begin
        outputs_at_reset = {lsu_ready, axi_arvalid, axi_awvalid, axi_wvalid};
      end
      if ((in_core_reset || test_mode !== 1'b1)
          && (lsu_ready !== 3'b000 || axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)) begin
        scoreboard.fail($sformatf("ready %b arvalid %b awvalid %b wvalid %b while rst_n is low",
                                  lsu_ready, axi_arvalid, axi_awvalid, axi_wvalid));
      end
      if (!in_core_reset) begin
        in_core_reset = 1'b1;
        scoreboard.core_reset();
        lsu.flush();
      end
      l2.reset_state();
      return;
    end
    if (in_core_reset) begin
      reset_released = cycle;
      ready_delay = -1;
    end
    in_core_reset = 1'b0;
    ready_after_reset();
    closed_run = (lsu_ready === 3'b000) ? closed_run + 1 : 0;
    if (closed_run > longest_closed) begin
      longest_closed = closed_run;
    end
    lsu.sample();
    scoreboard.sample_core(lsu_ready, chk_valid, chk_fail, ret_valid, ret_meta[0], ret_meta[1], ret_tag[0], ret_tag[1]);
    l2.sample();
  endfunction

  // ready rises at the first edge after rst_n in test mode, else through the synchronizer and
  // no later than the fourth edge
  function automatic void ready_after_reset();
    if (reset_released < 0 || ready_delay >= 0) begin
      return;
    end
    if (lsu_ready !== 3'b111 && cycle - reset_released < 4) begin
      return;
    end
    ready_delay = cycle - reset_released;
    if (lsu_ready !== 3'b111) begin
      scoreboard.fail($sformatf("lsu ready %b four cycles after rst_n rose in cycle %0d", lsu_ready, reset_released));
    end else if (test_mode === 1'b1 && ready_delay != 1) begin
      scoreboard.fail($sformatf("lsu ready rose %0d cycles after rst_n in test mode, expected 1", ready_delay));
    end else if (test_mode !== 1'b1 && ready_delay < 2) begin
      scoreboard.fail($sformatf("lsu ready rose %0d cycle after rst_n, so the reset passed no synchronizer", ready_delay));
    end
  endfunction

  // run steps live in a class so that Verilator compiles each once instead of at every call
  class steps_t;

    // waits end at a setup point, before the bench drives the next inputs
    task automatic cycles(int count);
      repeat (count) @(posedge clk);
      #(0.1 * period_ns);
    endtask

    task automatic hclk_cycles(int count);
      repeat (count) @(posedge hclk);
      #(ahb.DRIVE);
    endtask

    function automatic bit chance(int percent);
      return ($urandom % 100) < percent;
    endfunction

    // registers
    task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output int response,
                                   input logic [2:0] size = 3'd2);
      ahb.transfer(write, address, size, data, read_data, response);
    endtask

    task automatic register_read(input logic [7:0] address, output logic [31:0] data);
      int response;
      register_access(1'b0, address, 32'h0, data, response);
      if (response != OKAY) begin
        scoreboard.fail($sformatf("AHB read of %h got response %0d", address, response));
      end
    endtask

    task automatic register_write(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      int response;
      register_access(1'b1, address, data, ignored, response);
      if (response != OKAY) begin
        scoreboard.fail($sformatf("AHB write of %h got response %0d", address, response));
      end
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
      logic [31:0] data;
      register_read(address, data);
      if (data !== expected) begin
        scoreboard.fail($sformatf("register %h reads %h, expected %h", address, data, expected));
      end
    endtask

    task automatic expect_error(input bit write, input logic [7:0] address, input logic [2:0] size);
      logic [31:0] data;
      int response;
      register_access(write, address, 32'hFFFF_FFFF, data, response, size);
      if (response != ERROR) begin
        scoreboard.fail($sformatf("AHB %s of %h size %0d got response %0d, expected ERROR",
                                  write ? "write" : "read", address, size, response));
      end
    endtask

    task automatic wait_update();
      logic [31:0] status;
      for (int poll = 0; poll < 200; poll++) begin
        register_read(CFG_STATUS, status);
        if (status[1:0] == 2'b00) begin
          return;
        end
      end
      scoreboard.fail("CFG_STATUS pending bits never cleared");
    endtask

    // offset first, then enable; pointer stores wait while the core may see either value
    task automatic configure(bit new_enable, logic [35:0] new_offset);
      bit paused;
      paused = lsu.pause[2];
      lsu.pause[2] = 1'b1;
      while (lsu.presenting[2]) begin
        cycles(1);
      end
      if (new_offset !== model.offset) begin
        register_write(SHADOW_LO, model.shadow_lo_word(new_offset));
        scoreboard.configuration_begin(model.enable, new_offset);
        register_write(SHADOW_HI, model.shadow_hi_word(new_offset));
        wait_update();
        scoreboard.configuration_end();
      end
      if (new_enable !== model.enable) begin
        scoreboard.configuration_begin(new_enable, model.offset);
        register_write(CTRL, {31'h0, new_enable});
        wait_update();
        scoreboard.configuration_end();
      end
      lsu.pause[2] = paused;
    endtask

    task automatic check_record();
      logic [31:0] status;
      logic [31:0] low;
      logic [31:0] high;
      string message;
      register_read(VIOL_STATUS, status);
      register_read(VIOL_VADDR_LO, low);
      register_read(VIOL_VADDR_HI, high);
      message = model.violation_observe(status, low, high);
      if (message != "") begin
        scoreboard.fail(message);
      end
    endtask

    task automatic clear_record();
      logic [31:0] status;
      model.violation_clear_begin();
      register_write(VIOL_STATUS, 32'h1);
      for (int poll = 0; poll < 200; poll++) begin
        register_read(VIOL_STATUS, status);
        if (status[0] == 1'b0) begin
          break;
        end
      end
      if (status[0] != 1'b0) begin
        scoreboard.fail("VIOL_STATUS valid stays set after a clear");
      end
      wait_update();
      cycles(30);
      model.violation_known_empty();
    endtask

    // resets
    task automatic core_reset(int count);
      core_reset_level = 1'b0;
      cycles(count);
      core_reset_level = 1'b1;
    endtask

    // returns just after hresetn rises, before that cycle's AHB drive point
    task automatic fabric_reset(int count);
      @(posedge hclk);
      fabric_reset_level = 1'b0;
      repeat (count) @(posedge hclk);
      fabric_reset_level = 1'b1;
      #(ahb.RESET + 0.05);
    endtask

    // requests
    function automatic logic [127:0] random_meta();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic logic [63:0] below(int limit);
      return 64'($urandom_range(limit - 1, 0));
    endfunction

    function automatic void make_range(input logic [1:0] size, input bit failing, output logic [63:0] vaddr,
                                       output logic [63:0] base, output logic [63:0] bound);
      logic [63:0] width;
      width = 64'd1 << size;
      vaddr = {4'h0, 28'($urandom), 32'($urandom)} + 64'h10000;
      if (!failing) begin
        case ($urandom % 4)
          0: begin
            base = vaddr;
            bound = vaddr + width;
          end
          1: begin
            vaddr = 64'hFFFF_FFFF_FFFF_FFFF - width - below(4);
            base = vaddr - below(64);
            bound = 64'hFFFF_FFFF_FFFF_FFFF;
          end
          default: begin
            base = vaddr - below(256);
            bound = vaddr + width + below(256);
          end
        endcase
      end else begin
        case ($urandom % 4)
          0: begin
            base = vaddr + 1 + below(64);
            bound = vaddr + 64'h1000;
          end
          1: begin
            base = vaddr - below(64);
            bound = vaddr + width - 1;
          end
          2: begin
            base = vaddr - 64'h100;
            bound = vaddr + width - 1 - below(int'(width));
          end
          default: begin
            // past 2**64: passes if the sum wraps at 64 bits
            vaddr = 64'hFFFF_FFFF_FFFF_FFFF - below(int'(width));
            base = vaddr - below(64);
            bound = 64'hFFFF_FFFF_FFFF_FFFF;
          end
        endcase
      end
    endfunction

    function automatic void access(int lane, logic [47:0] paddr, logic [1:0] size, bit failing,
                                   logic [127:0] meta = random_meta());
      logic [63:0] vaddr;
      logic [63:0] base;
      logic [63:0] bound;
      make_range(size, failing, vaddr, base, bound);
      lsu.push(lane, vaddr, paddr, size, base, bound, meta);
    endfunction

    // pointer-sized access to a shadow entry, through the offset in force
    function automatic void pointer(int lane, logic [41:0] line, int entry, bit failing = 1'b0,
                                    logic [127:0] meta = random_meta());
      logic [47:0] paddr;
      paddr = model.paddr_for(line, entry[1:0], model.offset, 1'($urandom), chance(80) ? 3'b000 : 3'($urandom));
      access(lane, paddr, 2'd3, failing, meta);
    endfunction

    function automatic void non_pointer(int lane, bit failing);
      access(lane, 48'({$urandom, $urandom}), 2'($urandom % 3), failing);
    endfunction

    function automatic logic [41:0] line(int tag, int set, int bank);
      return model.make_line(33'(tag), 7'(set), 2'(bank));
    endfunction

    // random traffic
    logic [41:0] working [$];
    logic [47:0] paddr_pool [$];
    int pointer_percent = 85;
    int fail_percent = 3;
    int idle_percent = 10;
    int fresh_percent = 0;
    int fresh_bank = -1;
    int fresh_tag = 32'h1000;
    bit traffic_on = 1'b0;

    function automatic logic [41:0] fresh_line();
      fresh_tag++;
      return line(fresh_tag, $urandom % 128, (fresh_bank >= 0) ? fresh_bank : $urandom % 4);
    endfunction

    function automatic void random_request(int lane);
      bit failing;
      failing = chance(fail_percent);
      if (!chance(pointer_percent)) begin
        non_pointer(lane, failing);
      end else if (paddr_pool.size() > 0) begin
        access(lane, paddr_pool[$urandom % paddr_pool.size()], 2'd3, failing);
      end else if (chance(fresh_percent) || working.size() == 0) begin
        pointer(lane, fresh_line(), $urandom % 4, failing);
      end else begin
        pointer(lane, working[$urandom % working.size()], $urandom % 4, failing);
      end
    endfunction

    task automatic traffic(int count);
      traffic_on = 1'b1;
      for (int step = 0; step < count && traffic_on; step++) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (lsu.pending_count(lane) < 2 && !chance(idle_percent)) begin
            random_request(lane);
          end
        end
        cycles(1);
      end
    endtask

    task automatic traffic_stop();
      traffic_on = 1'b0;
      cycles(1);
      for (int lane = 0; lane < 3; lane++) begin
        lsu.clear_pending(lane);
      end
    endtask

    // wait until nothing is in flight anywhere for a while
    task automatic drain(int limit = 8000);
      int quiet;
      quiet = 0;
      for (int waited = 0; waited < limit; waited++) begin
        if (lsu.idle() && scoreboard.outstanding() == 0 && l2.idle()) begin
          quiet++;
        end else begin
          quiet = 0;
        end
        if (quiet >= 40) begin
          return;
        end
        cycles(1);
      end
      scoreboard.fail($sformatf("drain: %0d loads on ld0 and %0d on ld1 never returned, l2 idle %b",
                                scoreboard.loads[0].count(), scoreboard.loads[1].count(), l2.idle()));
    endtask

    task automatic wait_accepted(int lane, longint count);
      longint last;
      int idle;
      last = lsu.accepted[lane];
      idle = 0;
      while (lsu.accepted[lane] < count && idle < 2000) begin
        cycles(1);
        idle = (lsu.accepted[lane] == last) ? idle + 1 : 0;
        last = lsu.accepted[lane];
      end
      if (lsu.accepted[lane] < count) begin
        scoreboard.fail($sformatf("lane %0d accepted nothing for 2000 cycles", lane));
      end
    endtask

    // loads every stored entry back (up to a limit) and lets the scoreboard compare
    task automatic readback(int limit);
      int count;
      count = 0;
      for (int index = 0; index < scoreboard.stored.size() && count < limit; index++) begin
        logic [43:0] key;
        key = scoreboard.stored[index];
        pointer(count % 2, key[43:2], int'(key[1:0]));
        count++;
        if (lsu.pending_count(count % 2) > 8) begin
          cycles(4);
        end
      end
      drain();
    endtask

    // directed cases
    function automatic logic [43:0] entry_key(logic [41:0] line, int entry);
      return {line, entry[1:0]};
    endfunction

    // a case whose requests were not accepted in the planned cycles tests nothing, so it fails
    function automatic void expect_accepted(int lane, longint planned, string what);
      if (lsu.accepted_at[lane] != planned) begin
        scoreboard.fail($sformatf("%s: lane %0d last accepted at cycle %0d, planned %0d",
                                  what, lane, lsu.accepted_at[lane], planned));
      end
    endfunction

    // the last return of an entry, from a load accepted at or after a cycle
    function automatic void expect_returned(logic [41:0] line, int entry, logic [127:0] expected, longint since,
                                            string what);
      logic [43:0] key;
      key = entry_key(line, entry);
      if (!scoreboard.returned_meta.exists(key) || scoreboard.returned_accepted[key] < since) begin
        scoreboard.fail($sformatf("%s: no return for line %h entry %0d from a load accepted at or after cycle %0d",
                                  what, line, entry, since));
      end else if (scoreboard.returned_meta[key] !== expected) begin
        scoreboard.fail($sformatf("%s: load of line %h entry %0d accepted at %0d returned %h at cycle %0d, expected %h",
                                  what, line, entry, scoreboard.returned_accepted[key], scoreboard.returned_meta[key],
                                  scoreboard.returned_cycle[key], expected));
      end
    endfunction

    function automatic longint return_latency(logic [41:0] line, int entry);
      logic [43:0] key;
      key = entry_key(line, entry);
      if (!scoreboard.returned_meta.exists(key)) begin
        return -1;
      end
      return scoreboard.returned_cycle[key] - scoreboard.returned_accepted[key];
    endfunction

    task automatic expect_load(int lane, logic [41:0] line, int entry, logic [127:0] expected, string what);
      longint since;
      since = cycle;
      pointer(lane, line, entry);
      drain();
      expect_returned(line, entry, expected, since, what);
    endtask

    // index of the first AR (or B) for a line at or after a history position, -1 if none
    function automatic int first_read(logic [41:0] line, int from);
      for (int index = from; index < l2.read_history.size(); index++) begin
        if (l2.read_history[index] == line) begin
          return index;
        end
      end
      return -1;
    endfunction

    function automatic int first_response(logic [41:0] line, int from);
      for (int index = from; index < l2.response_history.size(); index++) begin
        if (l2.response_history[index] == line) begin
          return index;
        end
      end
      return -1;
    endfunction

    function automatic int reads_of(logic [41:0] line, int from);
      int count;
      count = 0;
      for (int index = from; index < l2.read_history.size(); index++) begin
        count += (l2.read_history[index] == line);
      end
      return count;
    endfunction

    // waits for every load to return while the write channel may be held
    task automatic settle(int limit = 2000);
      int quiet;
      quiet = 0;
      for (int waited = 0; waited < limit; waited++) begin
        if (lsu.idle() && scoreboard.outstanding() == 0 && l2.reads.size() == 0) begin
          quiet++;
        end else begin
          quiet = 0;
        end
        if (quiet >= 10) begin
          return;
        end
        cycles(1);
      end
      scoreboard.fail($sformatf("settle: loads or reads still outstanding after %0d cycles", limit));
    endtask

    // lanes that show ready at a setup point take a request presented in that cycle
    task automatic wait_ready(logic [2:0] lanes);
      for (int waited = 0; waited < 2000; waited++) begin
        cycles(1);
        if ((lsu_ready & lanes) == lanes) begin
          return;
        end
      end
      scoreboard.fail($sformatf("lanes %b not ready for 2000 cycles", lanes));
    endtask

    // keeps ld1 busy with failing accesses, so chk_fail on ld1 shows ENABLE as the port sees it
    bit probe_on = 1'b0;
    int probe_level = -1;
    int probe_rises = 0;
    int probe_falls = 0;
    longint probe_last_high = -1;

    task automatic enable_probe();
      probe_on = 1'b1;
      probe_level = -1;
      probe_rises = 0;
      probe_falls = 0;
      while (probe_on) begin
        if (lsu.lane_idle(1)) begin
          non_pointer(1, 1'b1);
        end
        cycles(1);
        if (rst_n !== 1'b1) begin
          probe_level = -1;
        end else if (chk_valid[1] === 1'b1) begin
          if (probe_level == 0 && chk_fail[1] === 1'b1) begin
            probe_rises++;
          end
          if (probe_level == 1 && chk_fail[1] === 1'b0) begin
            probe_falls++;
          end
          if (chk_fail[1] === 1'b1) begin
            probe_last_high = cycle;
          end
          probe_level = (chk_fail[1] === 1'b1) ? 1 : 0;
        end
      end
      lsu.clear_pending(1);
    endtask

    // reset both domains at the start of a run
    task automatic start();
      fork
        begin
          repeat (8) @(posedge hclk);
          fabric_reset_level = 1'b1;
        end
      join_none
      cycles(20);
      core_reset_level = 1'b1;
      cycles(40);
      model.violation_known_empty();
    endtask

    task automatic end_run();
      traffic_stop();
      drain();
      check_record();
      scoreboard.check_returns();
      $display("run %s: %0d accesses, %0d pointer, %0d loads returned, %0d at a predicted %0d cycles, %0d AXI reads, %0d writebacks, %0d AHB transfers, %0d lane-cycles without a free tag",
               test, scoreboard.accepted_total, scoreboard.pointer_accepted, scoreboard.loads_returned,
               scoreboard.exact_returns, scoreboard.HIT_LATENCY, scoreboard.ar_count, scoreboard.aw_count, ahb.transfers,
               lsu.tag_stalls);
      $display("FIGURE cycles %0d", cycle);
      if (scoreboard.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", scoreboard.errors);
      end
      $finish;
    endtask

    // runs
    task automatic run_workload();
      logic [32:0] resident [4][128][2];
      bit recent [4][128];
      longint accesses;
      longint reads;
      longint writebacks;
      longint start_cycle;
      real rate;
      int warmup;
      int measured;
      if (!$value$plusargs("workload_warmup=%d", warmup)) begin
        warmup = 1000;
      end
      if (!$value$plusargs("workload_steps=%d", measured)) begin
        measured = 4000;
      end

      // the watchdog limit was set for the default of 5000 steps
      if (warmup + measured > 5000) begin
        cycle_limit += warmup + measured - 5000;
      end
      foreach (recent[bank, set]) begin
        recent[bank][set] = 1'b0;
      end
      configure(1'b1, OFFSET_A);

      // both ways of every set, resident and dirty; the l2 answers quickly
      // here only to keep the run short
      l2.read_latency = 4;
      for (int way = 0; way < 2; way++) begin
        for (int set = 0; set < 128; set++) begin
          for (int bank = 0; bank < 4; bank++) begin
            resident[bank][set][way] = 33'(32'h100 + way);
            pointer(2, line(32'h100 + way, set, bank), $urandom % 4);
          end
        end
      end
      wait_accepted(2, 1024);
      drain();
      l2.read_latency = 20;
      $display("workload: 1024 lines stored by cycle %0d", cycle);

      // three pointer requests a cycle, 10% to lines never used before
      for (int step = 0; step < warmup + measured; step++) begin
        if (step == warmup) begin
          accesses = scoreboard.pointer_accepted;
          reads = scoreboard.ar_count;
          writebacks = scoreboard.aw_count;
          start_cycle = cycle;
        end
        for (int lane = 0; lane < 3; lane++) begin
          if (lsu.pending_count(lane) < 2) begin
            int bank;
            int set;
            int way;
            bank = $urandom % 4;
            set = $urandom % 128;
            if (chance(10)) begin
              way = recent[bank][set] ? 0 : 1;
              fresh_tag++;
              resident[bank][set][way] = 33'(fresh_tag);
            end else begin
              way = $urandom % 2;
            end
            recent[bank][set] = way[0];
            pointer(lane, {resident[bank][set][way], 7'(set), 2'(bank)}, $urandom % 4);
          end
        end
        cycles(1);
      end
      accesses = scoreboard.pointer_accepted - accesses;
      reads = scoreboard.ar_count - reads;
      writebacks = scoreboard.aw_count - writebacks;
      rate = real'(accesses) / real'(cycle - start_cycle);
      $display("workload: %0d pointer accesses in %0d cycles after %0d of warm-up, %0d AXI reads (hit rate %0.1f%%), %0d writebacks",
               accesses, cycle - start_cycle, warmup, reads, 100.0 * (1.0 - real'(reads) / real'(accesses)), writebacks);
      $display("FIGURE accesses_per_cycle %0.3f", rate);
    endtask

    task automatic run_ordering();
      logic [41:0] resident_line;
      logic [41:0] missing_line;
      logic [127:0] value;
      configure(1'b1, OFFSET_A);

      // three lines sharing a set of bank 0, and lines of the other banks that stay resident
      working = '{line(32'h30, 5, 0), line(32'h31, 5, 0), line(32'h32, 5, 0), line(32'h33, 5, 3), line(32'h34, 5, 3),
                  line(32'h35, 9, 1), line(32'h36, 9, 2)};
      pointer_percent = 100;
      fail_percent = 2;
      idle_percent = 0;
      traffic(600);
      traffic_stop();
      drain();

      // one entry from all three lanes in one cycle, then in consecutive cycles
      for (int step = 0; step < 12; step++) begin
        int entry;
        entry = $urandom % 4;
        pointer(0, line(32'h34, 6, 1), entry);
        pointer(1, line(32'h34, 6, 1), entry);
        pointer(2, line(32'h34, 6, 1), entry);
        cycles(1);
        pointer(2, line(32'h34, 6, 1), entry);
        cycles(1);
        pointer(0, line(32'h34, 6, 1), entry);
        pointer(2, line(32'h34, 6, 1), entry);
        cycles(1);
        pointer(1, line(32'h34, 6, 1), entry);
        cycles(1);
      end
      drain();

      // store lane blocked on a full bank (S0), store S1 to bank 0 behind it,
      // and a load of S1's entry one cycle after S1, then in the same cycle
      l2.read_latency = 60;
      resident_line = line(32'h50, 20, 0);
      pointer(2, resident_line, 2);
      drain();
      // the later variants load on ld1, with S1 second, third and fourth in the store lane
      for (int variant = 0; variant < 5; variant++) begin
        longint stores;
        int load_lane;
        int fillers;
        load_lane = (variant < 2) ? 0 : 1;
        fillers = (variant < 2) ? 0 : variant - 2;
        missing_line = line(32'h60 + variant, 21, 1);
        for (int step = 0; step < 16; step++) begin
          pointer(1 - load_lane, missing_line, step % 4);
        end
        cycles(12);
        stores = lsu.accepted[2];
        pointer(2, line(32'h70 + variant, 22, 1), 0);
        for (int filler = 0; filler < fillers; filler++) begin
          pointer(2, line(32'h74, 22, 2), filler);
        end
        wait_accepted(2, stores + 1 + fillers);
        value = random_meta();
        if (variant == 1) begin
          pointer(2, resident_line, 2, 1'b0, value);
          pointer(0, resident_line, 2);
        end else begin
          pointer(2, resident_line, 2, 1'b0, value);
          wait_accepted(2, stores + 2 + fillers);
          pointer(load_lane, resident_line, 2);
        end
        drain();
        if (variant >= 2) begin
          expect_returned(resident_line, 2, value, lsu.accepted_at[2], "load on ld1 behind a waiting store");
          if (return_latency(resident_line, 2) < 30) begin
            scoreboard.fail($sformatf("load on ld1 behind a waiting store: returned %0d cycles after acceptance, so the store lane did not wait",
                                      return_latency(resident_line, 2)));
          end
        end
      end

      // a load on ld0 and a store to its entry on st a cycle later, then in the same cycle;
      // with bank 1 full both heads wait, and the store could be granted first
      resident_line = line(32'h78, 23, 1);
      for (int variant = 0; variant < 4; variant++) begin
        bit full;
        int spacing;
        logic [127:0] old_value;
        longint start;
        string what;
        full = variant >= 2;
        spacing = (variant % 2 == 0) ? 1 : 0;
        if (spacing == 1) begin
          what = "lane age order, store a cycle after the load";
        end else begin
          what = "lane age order, store in the cycle of the load";
        end
        if (full) begin
          what = {what, ", bank full"};
        end else begin
          what = {what, ", bank free"};
        end
        old_value = random_meta();
        value = random_meta();
        pointer(2, resident_line, 3, 1'b0, old_value);
        drain();
        if (full) begin
          missing_line = line(32'h64 + variant, 24, 1);
          for (int step = 0; step < 16; step++) begin
            pointer(1, missing_line, step % 4);
          end
          cycles(12);
        end
        wait_ready(3'b101);
        start = cycle;
        pointer(0, resident_line, 3);
        if (spacing == 1) begin
          cycles(1);
        end
        pointer(2, resident_line, 3, 1'b0, value);
        cycles(1);
        expect_accepted(0, start, what);
        expect_accepted(2, start + spacing, what);
        drain();
        expect_returned(resident_line, 3, old_value, start, what);
        if (full && return_latency(resident_line, 3) < 40) begin
          scoreboard.fail($sformatf("%s: the load returned %0d cycles after acceptance, so bank 1 was not full",
                                    what, return_latency(resident_line, 3)));
        end
        expect_load(0, resident_line, 3, value, {what, ", later load"});
      end

      // a store to the entry of a load that waits behind its lane's head, at each position behind
      // the head and each start of the lane queue's ring of three, which moves on at every grant
      for (int lane = 0; lane < 2; lane++) begin
        for (int position = 1; position < 4; position++) begin
          for (int shift = 0; shift < 3; shift++) begin
            store_behind_waiting_load(lane, position, shift, 9 * lane + 3 * (position - 1) + shift);
          end
        end
      end
      for (int shift = 0; shift < 3; shift++) begin
        load_behind_waiting_store(shift);
      end
      for (int lane = 0; lane < 2; lane++) begin
        for (int position = 1; position < 4; position++) begin
          head_behind_elder_entry(lane, position, 3 * lane + position - 1);
        end
      end
      l2.read_latency = 20;

      readback(200);
    endtask

    // The head H of the load lane waits for bank 1, which the other load lane has filled with loads
    // of a missing line. L to X in bank 0 enters at the position behind H, after fillers to banks 2
    // and 3, and a store to L's entry follows. The store must wait for L, which returns the old value.
    task automatic store_behind_waiting_load(int lane, int position, int shift, int number);
      logic [41:0] target;
      logic [127:0] old_value;
      logic [127:0] value;
      longint loaded;
      longint grants;
      string what;
      what = $sformatf("store after a waiting load on ld%0d at position %0d, ring shifted by %0d",
                       lane, position, shift);
      target = line(32'h4C, 26, 0);
      old_value = random_meta();
      value = random_meta();
      pointer(2, target, number % 4, 1'b0, old_value);
      for (int step = 0; step < shift; step++) begin
        pointer(lane, target, (number + 1) % 4);
      end
      drain();

      for (int step = 0; step < 16; step++) begin
        pointer(1 - lane, line(32'h200 + number, 27, 1), step % 4);
      end
      cycles(12);
      pointer(lane, line(32'h300 + number, 28, 1), 0);
      for (int filler = 1; filler < position; filler++) begin
        pointer(lane, line(32'h4E, 29, 1 + filler), 0);
      end
      pointer(lane, target, number % 4);
      wait_accepted(lane, lsu.accepted[lane] + position + 1);
      loaded = lsu.accepted_at[lane];
      pointer(2, target, number % 4, 1'b0, value);
      drain();
      expect_returned(target, number % 4, old_value, loaded, what);
      if (return_latency(target, number % 4) < 30) begin
        scoreboard.fail($sformatf("%s: the load returned %0d cycles after acceptance, so its head did not wait",
                                  what, return_latency(target, number % 4)));
      end
      expect_load(1 - lane, target, number % 4, value, {what, ", later load"});

      // the lane's grants in this case come to a multiple of three
      grants = shift + position + 1;
      for (int step = 0; step < (3 - grants % 3) % 3; step++) begin
        pointer(lane, target, (number + 1) % 4);
      end
      drain();
    endtask

    // The ld0 head H and the store S0 wait for bank 1, a store to bank 2 and S1 to X in bank 0
    // follow S0, and then L loads S1's entry on ld0. L enters the ring behind H three stores
    // younger, and its age against the store lane falls there as S0 and the filler are granted.
    task automatic load_behind_waiting_store(int shift);
      logic [41:0] target;
      logic [127:0] value;
      longint stores;
      string what;
      what = $sformatf("load on ld0 behind a waiting head and store, ring shifted by %0d", shift);
      target = line(32'h4D, 30, 0);
      pointer(2, target, shift, 1'b0);
      for (int step = 0; step < shift; step++) begin
        pointer(0, target, (shift + 1) % 4);
      end
      drain();

      for (int step = 0; step < 16; step++) begin
        pointer(1, line(32'h220 + shift, 27, 1), step % 4);
      end
      cycles(12);
      pointer(0, line(32'h320 + shift, 28, 1), 0);
      wait_accepted(0, lsu.accepted[0] + 1);
      stores = lsu.accepted[2];
      pointer(2, line(32'h340 + shift, 28, 1), 0);
      pointer(2, line(32'h4E, 29, 2), 1);
      wait_accepted(2, stores + 2);
      value = random_meta();
      pointer(2, target, shift, 1'b0, value);
      wait_accepted(2, stores + 3);
      pointer(0, target, shift);
      drain();
      expect_returned(target, shift, value, lsu.accepted_at[2], what);

      // ld0 had shift + 2 grants here, so one more or none brings them to a multiple of three
      for (int step = 0; step < (4 - shift) % 3; step++) begin
        pointer(0, target, (shift + 1) % 4);
      end
      drain();
    endtask

    // The other load lane fills bank 1 with RET_FIFO_DEPTH loads of a missing line, and one more A
    // waits at its head. Fillers to banks 2 and 3 and then C to bank 0 follow A, so C stands at the
    // position under test. H to bank 0 then enters the empty lane as a fresh hit, younger than C.
    // H must wait at its head for C, so it can never return in eight cycles.
    task automatic head_behind_elder_entry(int lane, int position, int number);
      logic [41:0] elder;
      logic [41:0] head;
      logic [41:0] missing_line;
      longint start;
      longint latency;
      string what;
      what = $sformatf("fresh hit on ld%0d behind an older entry of bank 0 at position %0d of ld%0d",
                       lane, position, 1 - lane);
      elder = line(32'h3A0 + number, 31, 0);
      head = line(32'h3B0 + number, 32, 0);
      missing_line = line(32'h260 + number, 27, 1);
      pointer(2, elder, 1);
      pointer(2, head, 2);
      drain();

      for (int step = 0; step <= mdc_pkg::RET_FIFO_DEPTH; step++) begin
        pointer(1 - lane, missing_line, step % 4);
      end
      wait_accepted(1 - lane, lsu.accepted[1 - lane] + mdc_pkg::RET_FIFO_DEPTH + 1);
      cycles(4);
      for (int filler = 1; filler < position; filler++) begin
        pointer(1 - lane, line(32'h4E, 29, 1 + filler), 0);
      end
      pointer(1 - lane, elder, 1);
      wait_accepted(1 - lane, lsu.accepted[1 - lane] + position);
      wait_ready(3'(1 << lane));
      start = cycle;
      pointer(lane, head, 2);
      cycles(1);
      expect_accepted(lane, start, what);
      drain();

      latency = return_latency(head, 2);
      if (latency <= scoreboard.HIT_LATENCY) begin
        scoreboard.fail($sformatf("%s: H accepted at %0d returned after %0d cycles, so it passed C",
                                  what, start, latency));
      end else begin
        $display("%s: H accepted at %0d returned after %0d cycles", what, start, latency);
      end
    endtask

    // store misses to X and Z of one set a cycle apart, then a load of Y in that set, slow l2
    task automatic two_store_misses();
      logic [41:0] lines [3];
      logic [127:0] initial_values [3][4];
      logic [127:0] stored [2];
      longint start;
      for (int index = 0; index < 3; index++) begin
        lines[index] = line(32'h50 + index, 30, 1);
      end
      foreach (initial_values[index, entry]) begin
        initial_values[index][entry] = model.l2_entry(entry_key(lines[index], entry));
      end
      stored[0] = random_meta();
      stored[1] = random_meta();
      l2.read_latency = 80;

      wait_ready(3'b101);
      start = cycle;
      pointer(2, lines[0], 0, 1'b0, stored[0]);
      cycles(1);
      expect_accepted(2, start, "two store misses, store to X");
      pointer(2, lines[1], 1, 1'b0, stored[1]);
      cycles(1);
      expect_accepted(2, start + 1, "two store misses, store to Z");
      pointer(0, lines[2], 3);
      cycles(1);
      expect_accepted(0, start + 2, "two store misses, load of Y");
      drain();
      l2.read_latency = 20;
      expect_returned(lines[2], 3, initial_values[2][3], start, "two store misses, load of Y");

      for (int index = 0; index < 3; index++) begin
        for (int entry = 0; entry < 4; entry++) begin
          logic [127:0] expected;
          expected = initial_values[index][entry];
          if (index == 0 && entry == 0) begin
            expected = stored[0];
          end
          if (index == 1 && entry == 1) begin
            expected = stored[1];
          end
          expect_load(entry % 2, lines[index], entry, expected, "two store misses, later load");
        end
      end
    endtask

    // V clean in the LRU way, a load of X misses in its set, a store to V the next cycle, then a load of V
    task automatic store_to_clean_victim();
      logic [41:0] victim;
      logic [41:0] kept;
      logic [41:0] missing;
      logic [127:0] value;
      longint reads;
      int history;
      longint start;
      victim = line(32'h53, 31, 1);
      kept = line(32'h54, 31, 1);
      missing = line(32'h55, 31, 1);
      pointer(0, victim, 0);
      drain();
      pointer(0, kept, 0);
      drain();
      reads = scoreboard.ar_count;
      pointer(0, victim, 1);
      drain();
      pointer(0, kept, 1);
      drain();
      if (scoreboard.ar_count != reads) begin
        scoreboard.fail("store to the clean victim: V and its neighbour were not both resident");
      end

      value = random_meta();
      history = l2.read_history.size();
      wait_ready(3'b101);
      start = cycle;
      pointer(0, missing, 2);
      cycles(1);
      expect_accepted(0, start, "store to the clean victim, miss");
      pointer(2, victim, 2, 1'b0, value);
      cycles(1);
      pointer(0, victim, 2);
      cycles(1);
      expect_accepted(2, start + 1, "store to the clean victim, store");
      expect_accepted(0, start + 2, "store to the clean victim, load");
      drain();
      expect_returned(victim, 2, value, start + 2, "store to the clean victim");
      if (reads_of(victim, history) != 1 || reads_of(kept, history) != 0) begin
        scoreboard.fail($sformatf("store to the clean victim: %0d AR for V and %0d for the other way, expected 1 and 0",
                                  reads_of(victim, history), reads_of(kept, history)));
      end
      expect_load(1, victim, 2, value, "store to the clean victim, later load");
    endtask

    // V dirty and evicted, B held back 30 cycles, a load of V right after the W beats
    task automatic refetch_before_writeback();
      logic [41:0] victim;
      logic [41:0] kept;
      logic [127:0] value;
      longint bursts;
      int reads;
      int responses;
      int writes;
      int read_index;
      int response_index;
      longint start;
      l2.write_latency = 30;
      victim = line(32'h56, 32, 3);
      kept = line(32'h57, 32, 3);
      value = random_meta();
      pointer(2, victim, 1, 1'b0, value);
      drain();
      pointer(2, kept, 1);
      drain();
      pointer(0, victim, 0);
      drain();
      pointer(0, kept, 0);
      drain();

      bursts = l2.bursts_received;
      reads = l2.read_history.size();
      responses = l2.response_history.size();
      writes = l2.write_history.size();
      pointer(0, line(32'h58, 32, 3), 0);
      for (int waited = 0; waited < 300; waited++) begin
        if (l2.bursts_received != bursts) begin
          break;
        end
        cycles(1);
      end
      wait_ready(3'b010);
      start = cycle;
      pointer(1, victim, 1);
      cycles(1);
      expect_accepted(1, start, "refetch before the writeback lands, load");
      drain();
      l2.write_latency = 60;

      if (l2.write_history.size() <= writes || l2.write_history[writes] != victim) begin
        scoreboard.fail("refetch before the writeback lands: V was not the line written back");
        return;
      end
      read_index = first_read(victim, reads);
      response_index = first_response(victim, responses);
      if (response_index < 0 || read_index < 0) begin
        scoreboard.fail($sformatf("refetch before the writeback lands: B index %0d, AR index %0d for V",
                                  response_index, read_index));
        return;
      end
      if (l2.response_cycles[response_index] <= start) begin
        scoreboard.fail($sformatf("refetch before the writeback lands: B at cycle %0d, not after the load at %0d",
                                  l2.response_cycles[response_index], start));
      end
      if (l2.read_cycles[read_index] <= l2.response_cycles[response_index]) begin
        scoreboard.fail($sformatf("refetch before the writeback lands: AR for V at cycle %0d, B at %0d",
                                  l2.read_cycles[read_index], l2.response_cycles[response_index]));
      end
      expect_returned(victim, 1, value, start, "refetch before the writeback lands");
    endtask

    // one request per line for every set of every bank, in line order within a set. ld0 serves
    // banks 0 and 1 and ld1 banks 2 and 3, so a bank held by a full set stalls one lane only.
    function automatic int sweep_entry(int set, int bank);
      return (set + bank) % 4;
    endfunction

    function automatic void sweep_loads(int tags [$]);
      for (int set = 0; set < 128; set++) begin
        for (int bank = 0; bank < 4; bank++) begin
          foreach (tags[index]) begin
            pointer(bank / 2, line(tags[index], set, bank), sweep_entry(set, bank));
          end
        end
      end
    endfunction

    function automatic void sweep_stores(int tags [$]);
      for (int set = 0; set < 128; set++) begin
        for (int bank = 0; bank < 4; bank++) begin
          foreach (tags[index]) begin
            pointer(2, line(tags[index], set, bank), sweep_entry(set, bank));
          end
        end
      end
    endfunction

    // AR and AW counts of a sweep step, after the step has drained
    task automatic sweep_step(string what, int reads, int writes);
      int read_start;
      int write_start;
      read_start = l2.read_history.size();
      write_start = l2.write_history.size();
      drain(20000);
      $display("set sweep, %s: done at cycle %0d", what, cycle);
      if (l2.read_history.size() - read_start != reads || l2.write_history.size() - write_start != writes) begin
        scoreboard.fail($sformatf("set sweep, %s: %0d AR and %0d AW, expected %0d and %0d", what,
                                  l2.read_history.size() - read_start, l2.write_history.size() - write_start,
                                  reads, writes));
      end
    endtask

    // Every set of every bank from a core reset, with offset 0 so that line tags start at 0.
    // Lines L0 to L7 of a set have tags 0 to 7. The victim is the way not used last, where a
    // hit and a fill both count as a use, and only dirty victims are written back.
    task automatic set_sweep();
      core_reset(20);
      cycles(40);
      model.violation_known_empty();
      configure(1'b1, 36'h0);
      l2.read_latency = 2;
      l2.write_latency = 10;

      // a tag SRAM never written may read 0, and L0 must still miss. L2 waits for the first
      // fill and replaces L0, and L0 must miss again right behind it and replace L1.
      sweep_loads('{0, 1, 2, 0});
      sweep_step("four misses to each set", 4 * 512, 0);

      // a store hit to L2, then L3 replaces the clean L0 and L2 still hits
      sweep_stores('{2});
      sweep_step("store hits to L2", 0, 0);
      sweep_loads('{3, 2});
      sweep_step("L3 replaces L0 and L2 still hits", 512, 0);

      // L3 used last, L4 replaces L2, whose store must be written back
      sweep_loads('{3, 4, 3});
      sweep_step("L4 replaces the dirty L2 and L3 still hits", 512, 512);

      // a store hit to L3, then a store miss to L5 replaces the clean L4
      sweep_stores('{3, 5});
      sweep_step("store hit to L3 and store miss to L5", 512, 0);

      // two misses back to back with both victims dirty and B held back
      l2.write_latency = 40;
      l2.aw_ready_percent = 50;
      sweep_loads('{6, 7});
      sweep_step("L6 and L7 replace the dirty L3 and L5", 2 * 512, 2 * 512);
      l2.write_latency = 10;
      l2.aw_ready_percent = 100;

      // the stores of a hit and of a miss come back from the L2
      sweep_loads('{3, 5});
      sweep_step("L3 and L5 read back", 2 * 512, 0);

      // Store hits leave L3 and L5 dirty in both ways, and a core reset drops them. The tag
      // SRAMs still hold both tags, so a way left valid would hit and return the lost store.
      sweep_stores('{5, 3});
      sweep_step("store hits to L5 and L3", 0, 0);
      core_reset(20);
      cycles(40);
      model.violation_known_empty();
      configure(1'b1, 36'h0);
      sweep_loads('{5, 3});
      sweep_step("L5 and L3 miss after a reset", 2 * 512, 0);

      for (int bank = 0; bank < 4; bank++) begin
        writeback_table_full(bank);
      end
      l2.read_latency = 20;
    endtask

    // Six dirty evictions in one bank with B held back. The bank lets out one line for each
    // writeback-table entry and keeps the other two in its eviction buffers. A load of the
    // first victim must wait for that line's B and then read it again.
    task automatic writeback_table_full(int bank);
      localparam int LINES = 6;
      int read_start;
      int write_start;
      int response_start;
      int writes;
      int read_index;
      int response_index;
      logic [41:0] victim;
      int entries;
      string what;
      entries = scoreboard.WB_TABLE_DEPTH;
      what = $sformatf("writeback table of bank %0d full", bank);

      // L5 then L3 stored, so L5 is the way not used last
      for (int set = 0; set < LINES; set++) begin
        pointer(2, line(5, set, bank), set % 4);
        pointer(2, line(3, set, bank), set % 4);
      end
      sweep_step({what, ", store hits"}, 0, 0);

      l2.write_latency = 200;
      read_start = l2.read_history.size();
      write_start = l2.write_history.size();
      response_start = l2.response_history.size();
      for (int set = 0; set < LINES; set++) begin
        pointer(0, line(6, set, bank), set % 4);
      end
      for (int waited = 0; waited < 150 && l2.read_history.size() - read_start < LINES; waited++) begin
        cycles(1);
      end
      cycles(40);
      writes = l2.write_history.size() - write_start;
      if (l2.read_history.size() - read_start != LINES || writes != entries
          || l2.response_history.size() != response_start) begin
        scoreboard.fail($sformatf("%s: %0d AR, %0d AW and %0d B while B is held, expected %0d, %0d and 0", what,
                                  l2.read_history.size() - read_start, writes,
                                  l2.response_history.size() - response_start, LINES, entries));
      end
      for (int index = 0; index < writes && index < entries; index++) begin
        if (l2.write_history[write_start + index] != line(5, index, bank)) begin
          scoreboard.fail($sformatf("%s: AW %0d for line %h, expected L5 of set %0d", what, index,
                                    l2.write_history[write_start + index], index));
        end
      end

      victim = line(5, 0, bank);
      pointer(1, victim, 0);
      l2.write_latency = 10;
      drain(20000);
      read_index = first_read(victim, read_start);
      response_index = first_response(victim, response_start);
      if (read_index < 0 || response_index < 0 || l2.read_cycles[read_index] <= l2.response_cycles[response_index]) begin
        scoreboard.fail($sformatf("%s: AR index %0d and B index %0d for the first victim, AR must follow B", what,
                                  read_index, response_index));
      end
      if (l2.read_history.size() - read_start != LINES + 1 || l2.write_history.size() - write_start != LINES + 1) begin
        scoreboard.fail($sformatf("%s: %0d AR and %0d AW in all, expected %0d and %0d", what,
                                  l2.read_history.size() - read_start, l2.write_history.size() - write_start,
                                  LINES + 1, LINES + 1));
      end
      $display("set sweep, %s: done at cycle %0d", what, cycle);
    endtask

    task automatic run_misses();
      logic [41:0] expected [$];
      logic [41:0] seen [$];
      logic [41:0] victim;
      l2.write_latency = 60;
      configure(1'b1, OFFSET_A);

      two_store_misses();
      store_to_clean_victim();
      refetch_before_writeback();

      // dirty A then B in four sets of bank 1; C misses evict the A lines, in order
      for (int set = 0; set < 4; set++) begin
        pointer(2, line(32'h10, set, 1), $urandom % 4);
      end
      drain();
      for (int set = 0; set < 4; set++) begin
        pointer(2, line(32'h11, set, 1), $urandom % 4);
      end
      drain();
      l2.write_history.delete();
      for (int set = 0; set < 4; set++) begin
        expected.push_back(line(32'h10, set, 1));
        pointer(0, line(32'h12, set, 1), $urandom % 4);
        cycles(1);
      end
      drain();
      foreach (l2.write_history[index]) begin
        seen.push_back(l2.write_history[index]);
      end
      if (seen.size() != expected.size() || seen != expected) begin
        scoreboard.fail($sformatf("writebacks of bank 1 in order %p, expected %p", seen, expected));
      end

      // store to the victim line right after the miss, clean victim then dirty victim
      for (int variant = 0; variant < 2; variant++) begin
        int set;
        set = 8 + variant;
        victim = line(32'h20, set, 1);
        if (variant == 0) begin
          pointer(0, victim, 0);
        end else begin
          pointer(2, victim, 0);
        end
        drain();
        pointer(0, line(32'h21, set, 1), 1);
        drain();
        pointer(0, line(32'h22, set, 1), 2);
        cycles(1);
        pointer(2, victim, 1);
        drain();
        for (int entry = 0; entry < 4; entry++) begin
          pointer(entry % 2, victim, entry);
          pointer((entry + 1) % 2, line(32'h22, set, 1), entry);
        end
        drain();
      end

      // three and four misses to one set within a fill time, loads around the stores
      begin
        logic [127:0] initial_values [4][4];
        logic [127:0] stored [2];
        longint start;
        foreach (initial_values[index, entry]) begin
          initial_values[index][entry] = model.l2_entry(entry_key(line(32'h30 + index, 10, 2), entry));
        end
        stored[0] = random_meta();
        stored[1] = random_meta();
        wait_ready(3'b111);
        start = cycle;
        pointer(0, line(32'h30, 10, 2), 0);
        pointer(1, line(32'h31, 10, 2), 1);
        pointer(2, line(32'h32, 10, 2), 2, 1'b0, stored[0]);
        cycles(1);
        expect_accepted(0, start, "four misses to one set, first cycle");
        expect_accepted(1, start, "four misses to one set, first cycle");
        expect_accepted(2, start, "four misses to one set, first cycle");
        pointer(0, line(32'h33, 10, 2), 3);
        pointer(2, line(32'h30, 10, 2), 0, 1'b0, stored[1]);
        cycles(1);
        expect_accepted(0, start + 1, "four misses to one set, second cycle");
        expect_accepted(2, start + 1, "four misses to one set, second cycle");
        pointer(1, line(32'h32, 10, 2), 2);
        drain();
        expect_returned(line(32'h30, 10, 2), 0, initial_values[0][0], start, "four misses to one set, load before the store");
        expect_returned(line(32'h31, 10, 2), 1, initial_values[1][1], start, "four misses to one set");
        expect_returned(line(32'h33, 10, 2), 3, initial_values[3][3], start, "four misses to one set");
        expect_returned(line(32'h32, 10, 2), 2, stored[0], start + 2, "four misses to one set, load after the store");
        for (int index = 0; index < 4; index++) begin
          for (int entry = 0; entry < 4; entry++) begin
            logic [127:0] expected;
            expected = initial_values[index][entry];
            if (index == 2 && entry == 2) begin
              expected = stored[0];
            end
            if (index == 0 && entry == 0) begin
              expected = stored[1];
            end
            expect_load(entry % 2, line(32'h30 + index, 10, 2), entry, expected, "four misses to one set, later load");
          end
        end
      end

      // a miss to a line while its writeback waits for B
      victim = line(32'h40, 11, 3);
      pointer(2, victim, 0);
      drain();
      pointer(2, line(32'h41, 11, 3), 0);
      drain();
      l2.write_history.delete();
      pointer(0, line(32'h42, 11, 3), 0);
      for (int waited = 0; waited < 200 && l2.write_history.size() == 0; waited++) begin
        cycles(1);
      end
      if (l2.write_history.size() == 0 || l2.write_history[0] != victim) begin
        scoreboard.fail("no writeback of the victim line in the B-wait case");
      end
      pointer(0, victim, 0);
      pointer(1, victim, 1);
      pointer(2, victim, 1);
      cycles(1);
      pointer(0, victim, 1);
      drain();

      // random misses with the slow B
      working.delete();
      for (int tag = 0; tag < 6; tag++) begin
        for (int set = 12; set < 16; set++) begin
          for (int bank = 0; bank < 4; bank++) begin
            working.push_back(line(32'h80 + tag, set, bank));
          end
        end
      end
      traffic(800);
      traffic_stop();
      drain();
      readback(300);
      set_sweep();
    endtask

    task automatic run_bank_full();
      l2.read_latency = 30;
      l2.write_latency = 30;
      configure(1'b1, OFFSET_A);

      // four lines in each of eight sets of bank 2, every lane every cycle
      for (int tag = 0; tag < 4; tag++) begin
        for (int set = 0; set < 8; set++) begin
          working.push_back(line(32'h90 + tag, set, 2));
        end
      end
      pointer_percent = 100;
      fail_percent = 2;
      idle_percent = 0;
      traffic(1000);

      // only lines never used before: every request misses
      fresh_bank = 2;
      fresh_percent = 100;
      working.delete();
      traffic(80);
      traffic_stop();
      drain();

      // dirty evictions taken by bank 3 and the AXI4 manager while AW and W are held
      begin
        int absorbed;
        l2.write_latency = 10;
        hold_evictions(32'hB0, 100, 8, absorbed);
        release_writes();
        $display("bank_full: %0d dirty evictions taken with AW and W held", absorbed);
        if (absorbed == 8 || absorbed == 0) begin
          scoreboard.fail($sformatf("%0d dirty evictions taken with AW and W held, so no miss reached a replay entry",
                                    absorbed));
        end else begin
          replay_with_hits(absorbed, 1);
          replay_with_hits(absorbed, 0);
        end
      end
      readback(300);
    endtask

    // dirty evictions in bank 3 with AW and W held, one set at a time with both ways dirty. The
    // first miss that sends no AR stops the loop and is left waiting in a replay entry.
    task automatic hold_evictions(int tag, int first_set, int limit, output int count);
      for (int set = first_set; set < first_set + limit; set++) begin
        pointer(2, line(tag, set, 3), 0);
        pointer(2, line(tag + 1, set, 3), 0);
      end
      drain();
      l2.aw_ready_percent = 0;
      l2.w_ready_percent = 0;
      count = 0;
      for (int set = first_set; set < first_set + limit; set++) begin
        int history;
        history = l2.read_history.size();
        pointer(0, line(tag + 2, set, 3), 1);
        cycles(40);
        if (reads_of(line(tag + 2, set, 3), history) == 0) begin
          break;
        end
        count++;
      end
    endtask

    task automatic release_writes();
      l2.aw_ready_percent = 100;
      l2.w_ready_percent = 100;
      drain();
    endtask

    // back-to-back misses to a set of bank 3 whose two lines are dirty, with AW and W held. With one
    // eviction buffer left the second miss is replayed and bank 3 hits stay on time. With none
    // left both are replayed, the queue head of bank 3 has no reserved entry, and only the other
    // banks' hits are timed.
    task automatic replay_with_hits(int absorbed, int left);
      logic [41:0] dirty [2];
      logic [41:0] misses [2];
      logic [41:0] hits [$];
      logic [127:0] dirty_values [2];
      logic [127:0] store_value;
      logic [127:0] miss_value;
      longint accepted [$];
      int base;
      int set;
      int count;
      int history;
      longint start;
      string what;
      if (left == 1) begin
        what = "replay with one eviction buffer left";
      end else begin
        what = "replay with no eviction buffer left";
      end
      base = 32'hC0 + 32'h10 * left;
      set = 40 + 10 * left;
      l2.read_latency = 20;
      l2.write_latency = 10;

      // dirty lines in both ways of the miss set, and lines to hit in banks 0, 1 and 3
      for (int way = 0; way < 2; way++) begin
        dirty[way] = line(base + way, set, 3);
        misses[way] = line(base + 2 + way, set, 3);
        dirty_values[way] = random_meta();
        pointer(2, dirty[way], 0, 1'b0, dirty_values[way]);
      end
      for (int index = 0; index < 8; index++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (bank != 2 && !(left == 0 && bank == 3 && index >= 4)) begin
            hits.push_back(line(base + 4, 60 + index, bank));
            pointer(index % 2, hits[$], 0);
          end
        end
      end
      drain();

      hold_evictions(base + 5, set + 1, absorbed - left, count);
      if (count != absorbed - left) begin
        scoreboard.fail($sformatf("%s: %0d of %0d evictions held", what, count, absorbed - left));
      end
      settle();

      l2.read_latency = 300;
      history = l2.read_history.size();
      store_value = random_meta();
      miss_value = model.l2_entry(entry_key(misses[1], 2));
      wait_ready(3'b101);
      start = cycle;
      pointer(2, misses[0], 1, 1'b0, store_value);
      cycles(1);
      pointer(0, misses[1], 2);
      cycles(1);
      expect_accepted(2, start, what);
      expect_accepted(0, start + 1, what);
      cycles(15);

      // one hit every third cycle, alternating load lanes and banks
      foreach (hits[index]) begin
        pointer(index % 2, hits[index], 1);
        cycles(1);
        accepted.push_back(lsu.accepted_at[index % 2]);
        cycles(2);
      end
      cycles(20);
      foreach (hits[index]) begin
        if (accepted[index] < start) begin
          scoreboard.fail($sformatf("%s: hit %0d was not accepted", what, index));
        end else if (left == 1 || model.bank_of_line(hits[index]) != 2'd3) begin
          expect_returned(hits[index], 1, model.l2_entry(entry_key(hits[index], 1)), accepted[index], what);
          if (return_latency(hits[index], 1) != scoreboard.HIT_LATENCY) begin
            scoreboard.fail($sformatf("%s: hit to bank %0d accepted at %0d returned %0d cycles later, expected %0d",
                                      what, model.bank_of_line(hits[index]), accepted[index],
                                      return_latency(hits[index], 1), scoreboard.HIT_LATENCY));
          end
        end
      end
      if (reads_of(misses[1], history) != 0 || reads_of(misses[0], history) != left) begin
        scoreboard.fail($sformatf("%s: %0d AR for the first miss and %0d for the second while AW was held, expected %0d and 0",
                                  what, reads_of(misses[0], history), reads_of(misses[1], history), left));
      end

      // the misses are served in acceptance order once the write channel moves
      l2.read_latency = 20;
      release_writes();
      if (first_read(misses[0], history) < 0 || first_read(misses[1], history) <= first_read(misses[0], history)) begin
        scoreboard.fail($sformatf("%s: AR of the first miss at history index %0d, of the second at %0d",
                                  what, first_read(misses[0], history), first_read(misses[1], history)));
      end
      expect_returned(misses[1], 2, miss_value, start + 1, what);
      foreach (hits[index]) begin
        if (left == 0 && model.bank_of_line(hits[index]) == 2'd3) begin
          expect_returned(hits[index], 1, model.l2_entry(entry_key(hits[index], 1)), start, what);
        end
      end
      expect_load(0, misses[0], 1, store_value, {what, ", later load"});
      expect_load(1, dirty[0], 0, dirty_values[0], {what, ", later load"});
      expect_load(0, dirty[1], 0, dirty_values[1], {what, ", later load"});
      l2.read_latency = 30;
      l2.write_latency = 30;
    endtask

    task automatic run_core_reset();
      logic [31:0] data;
      int response;
      configure(1'b1, OFFSET_A);
      l2.write_latency = 30;
      for (int tag = 0; tag < 4; tag++) begin
        for (int set = 0; set < 8; set++) begin
          for (int bank = 0; bank < 4; bank++) begin
            working.push_back(line(32'hA0 + tag, set, bank));
          end
        end
      end
      fresh_percent = 5;

      // rst_n alone in mid traffic; requests keep coming, so one is offered in the
      // first cycle after rst_n rises
      fork
        traffic(100000);
      join_none
      cycles(400);
      core_reset_level = 1'b0;
      cycles(12);
      for (int step = 0; step < 4; step++) begin
        expect_error(step[0], (step < 2) ? CTRL : ((step == 2) ? CFG_STATUS : VIOL_STATUS), 3'd2);
      end
      while (cycle % 40 != 0) begin
        cycles(1);
      end
      core_reset_level = 1'b1;
      cycles(20);
      expect_register(CTRL, 32'h0);
      expect_register(SHADOW_LO, 32'h0);
      expect_register(SHADOW_HI, 32'h0);
      expect_register(CFG_STATUS, CLEAN_ABORTED);
      cycles(100);
      configure(1'b1, OFFSET_A);
      cycles(300);

      // rst_n during a configuration write, at several points of the handshake
      for (int step = 0; step < 5; step++) begin
        lsu.pause[2] = 1'b1;
        while (lsu.presenting[2]) begin
          cycles(1);
        end
        scoreboard.configuration_begin(1'b0, model.offset);
        fork
          register_access(1'b1, CTRL, 32'h0, data, response);
          begin
            cycles(1 + 3 * step);
            core_reset_level = 1'b0;
          end
        join
        cycles(15);
        core_reset_level = 1'b1;
        lsu.pause[2] = 1'b0;
        cycles(20);
        expect_register(CTRL, 32'h0);
        wait_update();
        configure(1'b1, OFFSET_A);
        cycles(50);
      end

      // rst_n while a configuration read waits for the crossing
      fork
        begin
          register_access(1'b0, CTRL, 32'h0, data, response);
          if (response == OKAY && data !== 32'h1 && data !== 32'h0) begin
            scoreboard.fail($sformatf("CTRL read across a core reset gave %h", data));
          end
        end
        begin
          cycles(3);
          core_reset(20);
        end
      join
      cycles(20);
      expect_register(CTRL, 32'h0);
      wait_update();
      configure(1'b1, OFFSET_B);
      expect_register(SHADOW_LO, model.shadow_lo_word(OFFSET_B));
      expect_register(SHADOW_HI, model.shadow_hi_word(OFFSET_B));
      expect_register(CTRL, 32'h1);
      cycles(200);
      traffic_stop();
      drain();
      readback(200);

      configure(1'b0, OFFSET_A);
      fork
        enable_probe();
      join_none
      reset_after_write();
      reset_with_waiting_transfer();
      probe_on = 1'b0;
      cycles(2);
      drain();

      // scan capture: test_mode 1 with scan_en 0
      test_mode = 1'b1;
      cycles(4);
      reset_in_test_mode(1'b0, 32'hA8, 90);
      reset_in_test_mode(1'b1, 32'hAC, 91);
      fabric_reset_in_test_mode();
      configure(1'b1, OFFSET_B);
      traffic(300);
      traffic_stop();
      drain();
      readback(100);
      test_mode = 1'b0;
      cycles(4);
    endtask

    // In test mode both resets come straight from the pins and no output is gated. A miss in bank 1
    // with a dirty victim leaves AR and then AW (or W, with hold_data) waiting on the L2 while rst_n
    // falls, so these valids and ready must still be high in that cycle.
    task automatic reset_in_test_mode(bit hold_data, int tag, int set);
      logic [5:0] expected;
      configure(1'b1, OFFSET_A);
      pointer(2, line(tag, set, 1), 0);
      pointer(2, line(tag + 1, set, 1), 0);
      drain();
      l2.ar_ready_percent = 0;
      l2.aw_ready_percent = hold_data ? 100 : 0;
      l2.w_ready_percent = 0;
      pointer(0, line(tag + 2, set, 1), 0);
      expected = {3'b111, 1'b1, !hold_data, hold_data};
      for (int waited = 0; waited < 300; waited++) begin
        cycles(1);
        if (lsu.idle() && ({lsu_ready, axi_arvalid, axi_awvalid, axi_wvalid} & expected) === expected) begin
          break;
        end
      end
      if (({lsu_ready, axi_arvalid, axi_awvalid, axi_wvalid} & expected) !== expected) begin
        scoreboard.fail($sformatf("test mode reset: ready %b arvalid %b awvalid %b wvalid %b before rst_n, expected %b high",
                                  lsu_ready, axi_arvalid, axi_awvalid, axi_wvalid, expected));
      end
      core_reset(6);
      cycles(10);
      if ((outputs_at_reset & expected) !== expected) begin
        scoreboard.fail($sformatf("test mode reset: ready, arvalid, awvalid, wvalid %b in the cycle rst_n fell, expected %b high",
                                  outputs_at_reset, expected));
      end
      if (ready_delay != 1) begin
        scoreboard.fail($sformatf("test mode reset: lsu ready %0d cycles after rst_n rose, expected 1", ready_delay));
      end
      l2.ar_ready_percent = 100;
      l2.aw_ready_percent = 100;
      l2.w_ready_percent = 100;
      cycles(20);
      expect_register(CTRL, 32'h0);
    endtask

    // with no synchronizer on hresetn, a CTRL read right after the reset waits only for the settle time
    task automatic fabric_reset_in_test_mode();
      logic [31:0] data;
      int response;
      configure(1'b1, OFFSET_A);
      fabric_reset(3);
      register_access(1'b0, CTRL, 32'h0, data, response);
      if (response != OKAY || data !== 32'h1) begin
        scoreboard.fail($sformatf("CTRL read right after hresetn in test mode: response %0d data %h", response, data));
      end
      register_access(1'b1, SHADOW_LO, model.shadow_lo_word(OFFSET_A), data, response);
      if (response != OKAY) begin
        scoreboard.fail($sformatf("SHADOW_LO write after hresetn in test mode: response %0d", response));
      end
      expect_register(SHADOW_HI, model.shadow_hi_word(OFFSET_A));
    endtask

    // rst_n a cycle or two after a CTRL write reaches the port, while its acknowledge is still crossing
    task automatic reset_after_write();
      for (int delay = 0; delay < 2; delay++) begin
        longint seen;
        longint released;
        string what;
        if (delay == 0) begin
          what = "core reset a cycle after a CTRL write reached the port";
        end else begin
          what = "core reset two cycles after a CTRL write reached the port";
        end
        cycles(20);
        scoreboard.configuration_begin(1'b1, model.offset);
        seen = -1;
        fork
          register_write(CTRL, 32'h1);
          begin
            for (int waited = 0; waited < 200; waited++) begin
              cycles(1);
              if (chk_valid[1] === 1'b1 && chk_fail[1] === 1'b1) begin
                seen = cycle;
                break;
              end
            end
            if (seen >= 0) begin
              cycles(delay);
              core_reset_level = 1'b0;
            end
          end
        join
        if (seen < 0) begin
          scoreboard.fail($sformatf("%s: ENABLE never reached the port", what));
          scoreboard.configuration_end();
          continue;
        end
        cycles(12);
        core_reset_level = 1'b1;
        released = cycle;
        cycles(300);
        if (probe_last_high > released) begin
          scoreboard.fail($sformatf("%s: chk_fail at cycle %0d, so ENABLE was written again after rst_n rose at %0d",
                                    what, probe_last_high, released));
        end
        expect_register(CTRL, 32'h0);
        expect_register(CFG_STATUS, CLEAN_ABORTED);
      end
    endtask

    // a posted write crossing, a CTRL write waiting behind it, then rst_n
    task automatic reset_with_waiting_transfer();
      logic [31:0] data;
      int response;
      bit waiting;
      int rises;
      int falls;
      longint start;
      cycles(20);
      start = cycle;
      register_write(SHADOW_LO, model.shadow_lo_word(OFFSET_B));
      register_write(SHADOW_HI, model.shadow_hi_word(OFFSET_B));
      waiting = 1'b0;
      response = OKAY;
      fork
        register_access(1'b1, CTRL, 32'h1, data, response);
        begin
          for (int step = 0; step < 40; step++) begin
            hclk_cycles(1);
            if (ahb_hreadyout === 1'b0) begin
              waiting = 1'b1;
              break;
            end
          end
          cycles(2);
          core_reset(12);
        end
      join
      if (!waiting) begin
        scoreboard.fail("core reset with a transfer waiting: the CTRL write never waited");
      end
      if (response != ERROR) begin
        scoreboard.fail($sformatf("core reset with a transfer waiting: the waiting CTRL write ended with response %0d, expected ERROR",
                                  response));
      end
      cycles(20);
      expect_register(CFG_STATUS, CLEAN_ABORTED);
      expect_register(CTRL, 32'h0);
      expect_register(SHADOW_LO, 32'h0);
      expect_register(SHADOW_HI, 32'h0);
      if (probe_last_high >= start) begin
        scoreboard.fail($sformatf("core reset with a transfer waiting: chk_fail at cycle %0d, so the lost CTRL write was performed",
                                  probe_last_high));
      end

      // the next write takes effect once: ENABLE rises once and falls once with the write of 0 after it
      rises = probe_rises;
      falls = probe_falls;
      scoreboard.configuration_begin(1'b1, model.offset);
      register_write(CTRL, 32'h1);
      wait_update();
      scoreboard.configuration_end();
      expect_register(CTRL, 32'h1);
      cycles(20);
      scoreboard.configuration_begin(1'b0, model.offset);
      register_write(CTRL, 32'h0);
      wait_update();
      scoreboard.configuration_end();
      cycles(200);
      expect_register(CTRL, 32'h0);
      if (probe_rises - rises != 1 || probe_falls - falls != 1 || probe_level != 0) begin
        scoreboard.fail($sformatf("core reset with a transfer waiting: ENABLE rose %0d and fell %0d times for one write of 1 and one of 0, now %0d",
                                  probe_rises - rises, probe_falls - falls, probe_level));
      end
    endtask

    task automatic run_fabric_reset();
      logic [31:0] data;
      int response;
      configure(1'b1, OFFSET_A);
      for (int tag = 0; tag < 4; tag++) begin
        for (int set = 0; set < 8; set++) begin
          for (int bank = 0; bank < 4; bank++) begin
            working.push_back(line(32'hB0 + tag, set, bank));
          end
        end
      end
      fresh_percent = 5;
      fail_percent = 2;
      fork
        traffic(100000);
      join_none
      cycles(200);

      // hresetn alone in mid traffic, an access in the first cycle after it
      fabric_reset(6);
      register_access(1'b0, CTRL, 32'h0, data, response);
      if (response != OKAY || data !== 32'h1) begin
        scoreboard.fail($sformatf("CTRL read in the first cycle after hresetn: response %0d data %h", response, data));
      end
      expect_register(SHADOW_LO, model.shadow_lo_word(OFFSET_A));
      expect_register(SHADOW_HI, model.shadow_hi_word(OFFSET_A));
      expect_register(CFG_STATUS, CLEAN_ABORTED);
      cycles(100);

      // hresetn while a configuration read waits, then a write in the first cycle after
      fork
        register_access(1'b0, SHADOW_HI, 32'h0, data, response);
        fabric_reset(4);
      join
      register_access(1'b1, CTRL, 32'h1, data, response);
      if (response != OKAY) begin
        scoreboard.fail($sformatf("CTRL write in the first cycle after hresetn: response %0d", response));
      end
      wait_update();
      expect_register(CTRL, 32'h1);

      // hresetn in the middle of configuration writes of unchanged values;
      // a write of reset data would clear ENABLE or the offset
      for (int step = 0; step < 6; step++) begin
        fork
          register_access(1'b1, (step % 2 == 0) ? SHADOW_HI : CTRL,
                          (step % 2 == 0) ? model.shadow_hi_word(OFFSET_A) : 32'h1, data, response);
          begin
            hclk_cycles(1 + step);
            fabric_reset(3);
          end
        join
        hclk_cycles(2);
        expect_register(CTRL, 32'h1);
        expect_register(SHADOW_LO, model.shadow_lo_word(OFFSET_A));
        expect_register(SHADOW_HI, model.shadow_hi_word(OFFSET_A));
        cycles(40);
      end

      // one hclk cycle of hresetn at each point of a CTRL write of the value already held, so a
      // write of reset data would show as ENABLE 0
      for (int delay = 0; delay < 8; delay++) begin
        fork
          register_access(1'b1, CTRL, 32'h1, data, response);
          begin
            hclk_cycles(delay);
            fabric_reset(1);
          end
        join
        hclk_cycles(2);
        expect_register(CTRL, 32'h1);
        wait_update();
        cycles(20);
      end

      // the same after a posted SHADOW_HI write that swaps OFFSET_A and OFFSET_B. Resets before the
      // write completes are left out, because they clear the staged SHADOW_LO and the write would then
      // send a third offset.
      for (int delay = 0; delay < 6; delay++) begin
        logic [35:0] old_offset;
        logic [35:0] new_offset;
        logic [31:0] low;
        logic [31:0] high;
        logic [35:0] seen;
        old_offset = model.offset;
        new_offset = (old_offset == OFFSET_A) ? OFFSET_B : OFFSET_A;
        lsu.pause[2] = 1'b1;
        while (lsu.presenting[2]) begin
          cycles(1);
        end
        register_write(SHADOW_LO, model.shadow_lo_word(new_offset));
        scoreboard.configuration_begin(1'b1, new_offset);
        register_write(SHADOW_HI, model.shadow_hi_word(new_offset));
        hclk_cycles(delay);
        fabric_reset(1);
        hclk_cycles(2);
        wait_update();
        register_read(SHADOW_LO, low);
        register_read(SHADOW_HI, high);
        seen = {high[15:0], low[31:12]};
        if (seen === new_offset) begin
          scoreboard.configuration_end();
        end else begin
          if (seen !== old_offset) begin
            scoreboard.fail($sformatf("one-cycle hresetn %0d hclk cycles after a SHADOW_HI write: offset %h, expected %h or %h",
                                      delay, seen, old_offset, new_offset));
          end
          scoreboard.configuration_begin(1'b1, old_offset);
          scoreboard.configuration_end();
        end
        expect_register(CTRL, 32'h1);
        lsu.pause[2] = 1'b0;
        cycles(40);
      end

      // the crossing still carries a real change
      configure(1'b1, OFFSET_B);
      cycles(300);
      traffic_stop();
      drain();
      readback(200);
    endtask

    task automatic run_registers();
      logic [31:0] data;

      // reset values, and ERROR at every word offset that is not a register. CFG_STATUS is expected
      // here and not from the model, because CLEAN_ABORTED reads 1 after the run's fabric reset.
      for (int address = 0; address < 256; address += 4) begin
        if (8'(address) == CFG_STATUS) begin
          expect_register(CFG_STATUS, CLEAN_ABORTED);
        end else if (model.register_exists(8'(address))) begin
          expect_register(8'(address), model.register_reset_value(8'(address)));
        end else begin
          expect_error(1'($urandom), 8'(address), 3'd2);
        end
      end

      // sizes other than word and unaligned word addresses
      expect_error(1'b0, CTRL, 3'd0);
      expect_error(1'b1, SHADOW_LO, 3'd1);
      expect_error(1'b0, VIOL_STATUS, 3'd3);
      expect_error(1'b0, 8'h01, 3'd2);
      expect_error(1'b1, 8'h0E, 3'd2);
      expect_register(CTRL, 32'h0);

      // CTRL: update pending right after the posted write, read waits for the crossing
      scoreboard.configuration_begin(1'b1, model.offset);
      register_write(CTRL, 32'hFFFF_FFFF);
      register_read(CFG_STATUS, data);
      if (data[0] !== 1'b1) begin
        scoreboard.fail($sformatf("CFG_STATUS %h right after a CTRL write, update pending expected", data));
      end
      expect_register(CTRL, model.register_write_mask(CTRL));
      wait_update();
      scoreboard.configuration_end();
      scoreboard.configuration_begin(1'b0, model.offset);
      register_write(CTRL, 32'hFFFF_FFFE);
      expect_register(CTRL, 32'h0);
      wait_update();
      scoreboard.configuration_end();

      // SHADOW_LO is held until SHADOW_HI is written
      register_write(SHADOW_LO, 32'hFFFF_FFFF);
      expect_register(SHADOW_LO, 32'h0);
      scoreboard.configuration_begin(1'b0, 36'hF_FFFF_FFFF);
      register_write(SHADOW_HI, 32'hFFFF_FFFF);
      expect_register(SHADOW_LO, model.register_write_mask(SHADOW_LO));
      expect_register(SHADOW_HI, model.register_write_mask(SHADOW_HI));
      wait_update();
      scoreboard.configuration_end();

      // back to back, with no wait between the writes
      scoreboard.configuration_begin(1'b1, OFFSET_C);
      register_write(CTRL, 32'h1);
      register_write(SHADOW_LO, model.shadow_lo_word(OFFSET_C));
      register_write(SHADOW_HI, model.shadow_hi_word(OFFSET_C));
      expect_register(CTRL, 32'h1);
      expect_register(SHADOW_LO, model.shadow_lo_word(OFFSET_C));
      expect_register(SHADOW_HI, model.shadow_hi_word(OFFSET_C));
      wait_update();
      scoreboard.configuration_end();

      // a VIOL_STATUS write without bit 0 changes nothing
      register_write(VIOL_STATUS, 32'hFFFF_FFFE);
      expect_register(VIOL_STATUS, 32'h0);

      // a CLEAN write without START starts nothing and leaves CLEAN_ABORTED set, and CLEAN reads 0
      register_write(CLEAN, 32'hFFFF_FFFE);
      expect_register(CFG_STATUS, CLEAN_ABORTED);
      expect_register(CLEAN, 32'h0);
      expect_error(1'b1, CLEAN, 3'd0);
      expect_error(1'b0, 8'h1E, 3'd2);
      expect_register(CFG_STATUS, CLEAN_ABORTED);

      // offset changes under traffic; the same physical addresses move to other lines
      configure(1'b1, OFFSET_A);
      for (int index = 0; index < 48; index++) begin
        paddr_pool.push_back(model.paddr_for(line(32'hC0 + index % 3, index % 16, index % 4), 2'($urandom), OFFSET_A,
                                             1'($urandom), 3'b000));
      end
      fail_percent = 1;
      fork
        traffic(100000);
      join_none
      cycles(300);
      configure(1'b1, OFFSET_B);
      cycles(300);
      configure(1'b1, OFFSET_C);
      cycles(300);
      configure(1'b1, OFFSET_A);
      cycles(200);
      traffic_stop();
      drain();
      paddr_pool.delete();
      readback(200);
    endtask

    task automatic run_violations();
      logic [31:0] status;
      configure(1'b1, OFFSET_A);
      working = '{line(32'hD0, 0, 0), line(32'hD1, 1, 1), line(32'hD2, 2, 2), line(32'hD3, 3, 3)};

      // range edges with every size, all passing
      fail_percent = 0;
      pointer_percent = 50;
      traffic(200);
      traffic_stop();
      drain();
      check_record();

      // first violation, lowest failing lane of its cycle
      pointer(0, working[0], 0);
      non_pointer(1, 1'b1);
      pointer(2, working[1], 1, 1'b1);
      cycles(5);
      pointer(0, working[0], 1, 1'b1);
      drain();
      check_record();

      // a clear followed at once by new violations on every lane
      model.violation_clear_begin();
      fork
        register_write(VIOL_STATUS, 32'h1);
      join_none
      fail_percent = 60;
      idle_percent = 0;
      traffic(150);
      traffic_stop();
      drain();
      check_record();
      cycles(50);
      check_record();

      // after a completed clear, exactly one cycle of failures
      for (int variant = 0; variant < 3; variant++) begin
        clear_record();
        check_record();
        for (int lane = variant; lane < 3; lane++) begin
          if (lane == 2) begin
            pointer(2, working[2], 3, 1'b1);
          end else begin
            non_pointer(lane, 1'b1);
          end
        end
        cycles(3);
        non_pointer(0, 1'b1);
        drain();
        check_record();
      end

      // with ENABLE 0 nothing is captured and chk_fail stays low
      clear_record();
      configure(1'b0, OFFSET_A);
      fail_percent = 50;
      idle_percent = 10;
      traffic(200);
      traffic_stop();
      drain();
      check_record();
      configure(1'b1, OFFSET_A);

      // random failures
      fail_percent = 20;
      traffic(400);
      traffic_stop();
      drain();
      check_record();
      register_read(VIOL_STATUS, status);
      if (status[0] !== 1'b1) begin
        scoreboard.fail("no violation recorded after failing traffic");
      end

      // Two clears queued back to back: the second write waits while the first clear is in progress. The
      // fabric side sees that clear's acknowledge rise and then fall, each through its two-flop synchronizer,
      // so the wait lasts at least four hclk cycles.
      begin
        logic [31:0] ignored;
        int response;
        int waited;
        model.violation_clear_begin();
        fork
          register_write(VIOL_STATUS, 32'h1);
          begin
            #0;
            register_access(1'b1, VIOL_STATUS, 32'h1, ignored, response);
            waited = ahb.result_waits;
          end
        join
        $display("second VIOL_STATUS clear right behind the first: waited %0d hclk cycles", waited);
        if (response != OKAY || waited < 4) begin
          scoreboard.fail($sformatf("second VIOL_STATUS clear right behind the first: response %0d after %0d hclk cycles of wait, expected OKAY after at least 4",
                                    response, waited));
        end
        for (int poll = 0; poll < 200; poll++) begin
          register_read(VIOL_STATUS, status);
          if (status[0] == 1'b0) begin
            break;
          end
        end
        wait_update();
        cycles(30);
        model.violation_known_empty();
        check_record();
      end
    endtask

    task automatic run_enable_off();
      longint valid_before;
      longint reads_before;
      logic [41:0] kept [$];
      logic [41:0] missing_line;

      // ENABLE 0 from reset: local answers and no AXI transfer
      for (int index = 0; index < 16; index++) begin
        working.push_back(line(32'hE0 + index % 2, index, index % 4));
      end
      fail_percent = 10;
      valid_before = l2.valid_cycles;
      traffic(300);
      traffic_stop();
      drain();
      if (l2.valid_cycles != valid_before) begin
        scoreboard.fail($sformatf("%0d cycles with an AXI valid while ENABLE is 0", l2.valid_cycles - valid_before));
      end
      check_record();

      // enable and use the same lines
      configure(1'b1, OFFSET_A);
      fail_percent = 3;
      traffic(400);
      traffic_stop();
      drain();

      // ENABLE cleared while a miss waits, with a load accepted on that lane every cycle
      for (int index = 0; index < 8; index++) begin
        kept.push_back(line(32'hE8, 40 + index, index % 4));
        pointer(index % 2, kept[index], 0);
      end
      drain();
      l2.read_latency = 80;
      missing_line = line(32'hE9, 60, 1);
      pointer(0, missing_line, 0);
      cycles(4);
      idle_percent = 0;
      fail_percent = 0;
      pointer_percent = 100;
      working = kept;
      fork
        traffic(400);
      join_none
      configure(1'b0, OFFSET_A);
      cycles(200);
      traffic_stop();
      drain();
      l2.read_latency = 20;

      // lines already in the cache stay while ENABLE is 0
      configure(1'b1, OFFSET_A);
      reads_before = scoreboard.ar_count;
      foreach (kept[index]) begin
        pointer(index % 2, kept[index], 1);
      end
      drain();
      if (scoreboard.ar_count != reads_before) begin
        scoreboard.fail($sformatf("%0d AXI reads for lines that were resident before ENABLE was cleared",
                                  scoreboard.ar_count - reads_before));
      end
      readback(200);
    endtask

    task automatic run_axi_random();
      l2.read_latency = 2;
      l2.read_spread = 60;
      l2.write_latency = 1;
      l2.write_spread = 40;
      l2.ar_ready_percent = 60;
      l2.aw_ready_percent = 50;
      l2.w_ready_percent = 50;
      l2.r_gap_percent = 30;
      l2.interleave = 1'b1;
      configure(1'b1, OFFSET_A);
      for (int tag = 0; tag < 6; tag++) begin
        for (int set = 0; set < 8; set++) begin
          for (int bank = 0; bank < 4; bank++) begin
            working.push_back(line(32'hF0 + tag, set, bank));
          end
        end
      end
      fresh_percent = 3;
      traffic(2500);
      traffic_stop();
      drain();
      readback(300);
    endtask

    task automatic run_latency();
      int previous [4];
      longint predicted;
      configure(1'b1, OFFSET_A);

      // two resident lines in each of sets 0 to 15 of every bank
      for (int way = 0; way < 2; way++) begin
        for (int set = 0; set < 16; set++) begin
          for (int bank = 0; bank < 4; bank++) begin
            working.push_back(line(32'h40 + way, set, bank));
            pointer(2, line(32'h40 + way, set, bank), $urandom % 4);
          end
        end
      end
      drain();
      scoreboard.predict = 1'b1;

      // the three lanes on three different banks each cycle, never the set
      // of the bank's op in the cycle before
      previous = '{-1, -1, -1, -1};
      for (int step = 0; step < 800; step++) begin
        int banks [$];
        int used [4];
        banks = '{0, 1, 2, 3};
        banks.shuffle();
        used = '{-1, -1, -1, -1};
        for (int lane = 0; lane < 3; lane++) begin
          if (lsu.lane_idle(lane) && !chance(10)) begin
            if (chance(10)) begin
              non_pointer(lane, 1'b0);
            end else begin
              int set;
              set = $urandom % 16;
              if (set == previous[banks[lane]]) begin
                set = (set + 1) % 16;
              end
              used[banks[lane]] = set;
              pointer(lane, line(32'h40 + $urandom % 2, set, banks[lane]), $urandom % 4);
            end
          end
        end
        previous = used;
        cycles(1);
      end
      drain();

      // ld0 and ld1 both on bank 0 in cycle t, ld1 on bank 1 in t+1; the
      // ld0 load of t and the ld1 load of t+1 must both come back on time
      predicted = scoreboard.predicted;
      for (int step = 0; step < 24; step++) begin
        int set;
        set = $urandom % 16;
        pointer(0, line(32'h40, set, 0), $urandom % 4);
        pointer(1, line(32'h41, (step % 2 == 0) ? set : (set + 1) % 16, 0), $urandom % 4);
        if (step % 3 == 0) begin
          pointer(2, line(32'h40, $urandom % 16, 2), $urandom % 4);
        end
        cycles(1);
        pointer(1, line(32'h40 + $urandom % 2, $urandom % 16, 1), $urandom % 4);
        if (step % 2 == 1) begin
          pointer(0, line(32'h40 + $urandom % 2, $urandom % 16, 3), $urandom % 4);
        end
        cycles(scoreboard.HIT_LATENCY + 2);
      end
      drain();
      if (scoreboard.predicted - predicted < 48) begin
        scoreboard.fail($sformatf("only %0d loads of the conflict patterns were checked at %0d cycles",
                                  scoreboard.predicted - predicted, scoreboard.HIT_LATENCY));
      end
      $display("latency: %0d loads predicted to hit with no conflict, %0d returned at exactly %0d cycles, %0d waived after back-pressure",
               scoreboard.predicted, scoreboard.exact_returns, scoreboard.HIT_LATENCY, scoreboard.waived);
      if (scoreboard.exact_returns < 500) begin
        scoreboard.fail($sformatf("only %0d loads were checked at %0d cycles", scoreboard.exact_returns,
                                  scoreboard.HIT_LATENCY));
      end
      scoreboard.predict = 1'b0;
    endtask

    // clean-and-invalidate command
    task automatic clean_start();
      register_write(CLEAN, 32'h1);
    endtask

    // reads CFG_STATUS until CLEAN_PENDING is 0 and returns that status
    task automatic clean_wait(output logic [31:0] status, input string what);
      for (int poll = 0; poll < 3000; poll++) begin
        register_read(CFG_STATUS, status);
        if (status[2] == 1'b0) begin
          return;
        end
      end
      scoreboard.fail($sformatf("%s: CLEAN_PENDING still set after 3000 reads", what));
    endtask

    // Every entry stored up to store number cut must be in the L2, with that store or a later one. The
    // model then takes the lines as invalidated at cut. Returns the number of entries checked.
    function automatic int check_cleaned(longint cut, string what);
      int checked;
      int wrong;
      string detail;
      checked = 0;
      wrong = 0;
      foreach (model.history[key]) begin
        int last;
        bit found;
        last = -1;
        for (int index = 0; index < model.history[key].size(); index++) begin
          if (model.history[key][index].number <= cut) begin
            last = index;
          end
        end
        if (last < 0) begin
          continue;
        end
        checked++;
        found = 1'b0;
        for (int index = last; index < model.history[key].size(); index++) begin
          if (model.l2_entry(key) === model.history[key][index].value) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          wrong++;
          if (wrong <= 4) begin
            scoreboard.fail($sformatf("%s: L2 holds %h for line %h entry %0d, stored %h", what, model.l2_entry(key),
                                      key[43:2], key[1:0], model.history[key][last].value));
          end
        end
      end
      if (wrong > 4) begin
        scoreboard.fail($sformatf("%s: %0d of %0d stored entries are not in the L2", what, wrong, checked));
      end
      detail = model.clean_end(cut);
      if (wrong == 0 && detail != "") begin
        scoreboard.fail($sformatf("%s: %s", what, detail));
      end
      return checked;
    endfunction

    // a bank writes its dirty lines back in walk order, way 0 over the sets and then way 1,
    // so the sets of its writebacks rise through at most two runs
    function automatic void check_walk_order(int from, string what);
      for (int bank = 0; bank < 4; bank++) begin
        int previous;
        int restarts;
        previous = -1;
        restarts = 0;
        for (int index = from; index < l2.write_history.size(); index++) begin
          if (model.bank_of_line(l2.write_history[index]) == 2'(bank)) begin
            if (int'(model.set_of_line(l2.write_history[index])) <= previous) begin
              restarts++;
            end
            previous = int'(model.set_of_line(l2.write_history[index]));
          end
        end
        if (restarts > 1) begin
          scoreboard.fail($sformatf("%s: writebacks of bank %0d leave out of walk order", what, bank));
        end
      end
    endfunction

    // the lines must each miss once and return the L2's data
    task automatic expect_refill(logic [41:0] lines [$], string what);
      int history;
      history = l2.read_history.size();
      foreach (lines[index]) begin
        for (int entry = 0; entry < 4; entry++) begin
          pointer((index + entry) % 2, lines[index], entry);
        end
        if (lsu.pending_count(0) > 8) begin
          cycles(8);
        end
      end
      drain();
      foreach (lines[index]) begin
        if (reads_of(lines[index], history) != 1) begin
          scoreboard.fail($sformatf("%s: %0d AR for line %h after the command, expected 1", what,
                                    reads_of(lines[index], history), lines[index]));
        end
      end
    endtask

    // a whole command with no traffic; returns the AW history index at its START
    task automatic clean_quiet(string what, output int writes_from, output int writes);
      logic [31:0] status;
      int reads;
      writes_from = l2.write_history.size();
      reads = l2.read_history.size();
      longest_closed = 0;
      clean_start();
      register_read(CFG_STATUS, status);
      if (status[2] !== 1'b1) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h right after the START write, CLEAN_PENDING expected", what, status));
      end
      expect_register(CLEAN, 32'h0);
      clean_wait(status, what);
      if (status[3] !== 1'b0) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h, CLEAN_ABORTED set with no reset", what, status));
      end
      writes = l2.write_history.size() - writes_from;
      if (l2.read_history.size() != reads) begin
        scoreboard.fail($sformatf("%s: %0d AR during the command", what, l2.read_history.size() - reads));
      end
      if (longest_closed < WALK_CYCLES) begin
        scoreboard.fail($sformatf("%s: lsu ready low for at most %0d cycles in a row during the command, the walk takes %0d",
                                  what, longest_closed, WALK_CYCLES));
      end
      check_walk_order(writes_from, what);
    endtask

    // stores to both ways of some sets and one way of others, at both ends of the walk, and lines that are only loaded
    task automatic fill_for_clean(int tag, output logic [41:0] dirty [$], output logic [41:0] clean_lines [$]);
      int sets [$];
      sets = '{0, 1, 5, 37, 64, 100, 126, 127};
      dirty.delete();
      clean_lines.delete();
      for (int bank = 0; bank < 4; bank++) begin
        foreach (sets[index]) begin
          dirty.push_back(line(tag, sets[index], bank));
          if (sets[index] inside {0, 64, 127}) begin
            dirty.push_back(line(tag + 1, sets[index], bank));
          end
        end
        clean_lines.push_back(line(tag + 2, 2, bank));
        clean_lines.push_back(line(tag + 2, 65, bank));
      end
      foreach (dirty[index]) begin
        for (int entry = 0; entry < 4; entry++) begin
          if (entry == index % 4 || $urandom % 2 == 0) begin
            pointer(2, dirty[index], entry);
          end
        end
      end
      foreach (clean_lines[index]) begin
        pointer(index % 2, clean_lines[index], $urandom % 4);
      end
      drain();
    endtask

    // the dirty lines leave once each, and nothing else does
    function automatic void check_written(logic [41:0] dirty [$], int writes_from, int writes, string what);
      int count [logic [41:0]];
      foreach (dirty[index]) begin
        count[dirty[index]] = 0;
      end
      for (int index = writes_from; index < writes_from + writes; index++) begin
        if (!count.exists(l2.write_history[index])) begin
          scoreboard.fail($sformatf("%s: writeback of line %h, which was not dirty", what, l2.write_history[index]));
        end else begin
          count[l2.write_history[index]]++;
        end
      end
      foreach (count[line_address]) begin
        if (count[line_address] != 1) begin
          scoreboard.fail($sformatf("%s: line %h written back %0d times, expected once", what, line_address,
                                    count[line_address]));
        end
      end
    endfunction

    // stretches of cycles with every lsu ready low, by first and last cycle
    longint closed_starts [$];
    longint closed_ends [$];
    bit closed_watch_on = 1'b0;

    task automatic closed_watch();
      bit closed;
      closed = 1'b0;
      closed_starts.delete();
      closed_ends.delete();
      while (closed_watch_on) begin
        cycles(1);
        if (!closed && lsu_ready === 3'b000) begin
          closed = 1'b1;
          closed_starts.push_back(cycle);
        end else if (closed && lsu_ready !== 3'b000) begin
          closed = 1'b0;
          closed_ends.push_back(cycle - 1);
        end
      end
    endtask

    // Three CLEAN writes during a command: the first starts it, the second follows ten hclk cycles later and
    // the third while the second one's START is still pending. Each write must complete within 16 wait states
    // (AMBA 3 AHB-Lite Protocol Specification, section Transfer response), and the START of the second must
    // still run a command of its own once the first has ended. The store S, to a clean resident line, is
    // accepted between the first two writes and must leave with the writebacks. variant 0 answers each write
    // after 3 to 12 cycles, variant 1 after 100 to 150.
    task automatic clean_writes_during_command(int variant);
      localparam int DIRTY_LINES = 200;
      localparam int WAIT_STATES = 16;
      logic [41:0] dirty [$];
      logic [41:0] stored;
      logic [31:0] status;
      longint first_write;
      longint second_write;
      longint cut;
      int waits [3];
      int writes_from;
      int writes_before;
      int writes;
      int polls;
      int checked;
      string what;
      l2.write_latency = (variant == 0) ? 3 : 100;
      l2.write_spread = (variant == 0) ? 9 : 50;
      what = $sformatf("CLEAN writes during a command, B after %0d to %0d cycles", l2.write_latency,
                       l2.write_latency + l2.write_spread);

      // a core reset leaves CLEAN_ABORTED set until the first START takes effect
      core_reset(20);
      cycles(40);
      model.violation_known_empty();
      expect_register(CFG_STATUS, CLEAN_ABORTED);
      configure(1'b1, OFFSET_A);

      // dirty lines over every bank, and the line of S, resident and clean
      for (int index = 0; index < DIRTY_LINES; index++) begin
        dirty.push_back(line(32'h8C0 + variant, (5 * (index / 4)) % 128, index % 4));
        pointer(2, dirty[index], index % 4);
      end
      stored = line(32'h8C4 + variant, 3, 1);
      pointer(0, stored, 0);
      drain();

      // first write, then S
      writes_from = l2.write_history.size();
      closed_watch_on = 1'b1;
      fork
        closed_watch();
      join_none
      clean_start();
      waits[0] = ahb.result_data_waits;
      first_write = cycle;
      pointer(2, stored, 2);
      hclk_cycles(9);
      if (!lsu.lane_idle(2) || lsu.accepted_at[2] < first_write) begin
        scoreboard.fail($sformatf("%s: S not accepted between the first write at cycle %0d and cycle %0d", what,
                                  first_write, cycle));
      end

      // second write, with the first command running
      cut = model.stores_applied;
      second_write = cycle;
      writes_before = l2.write_history.size() - writes_from;
      if (closed_starts.size() != 1 || closed_ends.size() != 0 || writes_before >= DIRTY_LINES) begin
        scoreboard.fail($sformatf("%s: the first command is not running at the second write, cycle %0d", what,
                                  second_write));
      end
      clean_start();
      waits[1] = ahb.result_data_waits;
      if (waits[1] > WAIT_STATES) begin
        scoreboard.fail($sformatf("%s: the second write, at cycle %0d, held HREADYOUT low for %0d wait states in its data phase, expected at most %0d",
                                  what, second_write, waits[1], WAIT_STATES));
      end
      register_read(CFG_STATUS, status);
      if (status !== 32'h4) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h after the second write, expected 4 (CLEAN_PENDING)", what, status));
      end

      // third write, with the second one's START pending
      clean_start();
      waits[2] = ahb.result_data_waits;
      if (waits[2] > WAIT_STATES) begin
        scoreboard.fail($sformatf("%s: the third write held HREADYOUT low for %0d wait states in its data phase, expected at most %0d",
                                  what, waits[2], WAIT_STATES));
      end

      // CLEAN_PENDING until the command of the kept START has ended, with CLEAN_ABORTED clear throughout
      polls = 0;
      do begin
        register_read(CFG_STATUS, status);
        polls++;
        if (status[2] === 1'b1 && status !== 32'h4) begin
          scoreboard.fail($sformatf("%s: CFG_STATUS %h while the command runs, expected 4", what, status));
        end
      end while (status[2] === 1'b1 && polls < 3000);
      if (status !== 32'h0) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h after %0d reads, expected 0 at the end", what, status, polls));
      end
      closed_watch_on = 1'b0;
      if (lsu_ready !== 3'b111 || closed_starts.size() != closed_ends.size()) begin
        scoreboard.fail($sformatf("%s: CLEAN_PENDING read 0 at cycle %0d with lsu ready %b", what, cycle, lsu_ready));
      end else if (closed_starts.size() < 2 || closed_ends[$] - closed_starts[$] + 1 < WALK_CYCLES) begin
        scoreboard.fail($sformatf("%s: %0d stretches of lsu ready low, the last %0d cycles, so the second START ran no command of its own",
                                  what, closed_starts.size(), closed_ends[$] - closed_starts[$] + 1));
      end

      // the dirty lines and the line of S leave once each, with every store up to the second write
      writes = l2.write_history.size() - writes_from;
      dirty.push_back(stored);
      check_written(dirty, writes_from, writes, what);
      checked = check_cleaned(cut, what);
      $display("%s: data phases of %0d, %0d and %0d wait states, %0d of %0d lines written back at the second write, %0d stretches of ready low, the last from cycle %0d to %0d, %0d stored entries found in the L2",
               what, waits[0], waits[1], waits[2], writes_before, writes, closed_starts.size(), closed_starts[$],
               closed_ends[$], checked);
      l2.write_latency = 10;
      l2.write_spread = 0;
      cycles(2);
    endtask

    task automatic run_clean_basic();
      int write_latencies [2] = '{10, 150};
      logic [31:0] status;
      logic [41:0] dirty [$];
      logic [41:0] clean_lines [$];
      logic [41:0] all_lines [$];
      int writes_from;
      int writes;
      int checked;
      string what;

      // nothing cached
      clean_quiet("clean of an empty cache", writes_from, writes);
      if (writes != 0) begin
        scoreboard.fail($sformatf("clean of an empty cache: %0d writebacks", writes));
      end

      for (int variant = 0; variant < 2; variant++) begin
        what = (variant == 0) ? "clean with ENABLE 1" : "clean with ENABLE 0";
        configure(1'b1, OFFSET_A);
        fill_for_clean(32'h700 + 4 * variant, dirty, clean_lines);
        // with ENABLE 0 local answers run in random cycles up to and into the drain, which waits for them
        if (variant == 1) begin
          configure(1'b0, OFFSET_A);
          working = dirty;
          pointer_percent = 100;
          fail_percent = 0;
          idle_percent = 50;
          fork
            traffic(100000);
          join_none
          cycles(60);
        end
        clean_quiet(what, writes_from, writes);
        traffic_stop();
        drain();
        check_written(dirty, writes_from, writes, what);
        checked = check_cleaned(model.stores_applied, what);
        $display("%s: %0d lines written back, %0d stored entries found in the L2, ready low for %0d cycles",
                 what, writes, checked, longest_closed);

        // the lines are gone from the cache, so every one misses and reads the cleaned data
        if (variant == 1) begin
          foreach (dirty[index]) begin
            pointer(index % 2, dirty[index], 0);
          end
          drain();
          configure(1'b1, OFFSET_A);
        end
        all_lines = dirty;
        foreach (clean_lines[index]) begin
          all_lines.push_back(clean_lines[index]);
        end
        expect_refill(all_lines, what);

        // the loads left the lines clean, so a second command writes nothing back
        clean_quiet({what, ", repeated"}, writes_from, writes);
        if (writes != 0) begin
          scoreboard.fail($sformatf("%s, repeated: %0d writebacks of clean lines", what, writes));
        end
      end

      // A START written during a command is kept and starts another command once the first has ended, so
      // the second write completes at once. Both commands are checked with a quick and a slow L2.
      foreach (write_latencies[variant]) begin
        int waited;
        what = $sformatf("START during a command, B after %0d cycles", write_latencies[variant]);
        configure(1'b1, OFFSET_A);
        fill_for_clean(32'h708 + 4 * variant, dirty, clean_lines);
        l2.write_latency = write_latencies[variant];
        writes_from = l2.write_history.size();
        closed_watch_on = 1'b1;
        fork
          closed_watch();
        join_none
        clean_start();
        clean_start();
        waited = ahb.result_waits;
        expect_register(CFG_STATUS, 32'h4);
        clean_wait(status, what);
        closed_watch_on = 1'b0;
        writes = l2.write_history.size() - writes_from;
        check_written(dirty, writes_from, writes, what);
        checked = check_cleaned(model.stores_applied, what);
        if (status[3] !== 1'b0 || closed_starts.size() != 2 || closed_ends.size() != 2
            || closed_ends[1] - closed_starts[1] + 1 < WALK_CYCLES) begin
          scoreboard.fail($sformatf("%s: CFG_STATUS %h and %0d stretches of lsu ready low, expected two commands",
                                    what, status, closed_starts.size()));
        end
        $display("%s: the second CLEAN write waited %0d hclk cycles with HREADYOUT low, %0d lines written back",
                 what, waited, writes);
        l2.write_latency = 10;
        cycles(2);
      end
      readback(100);
      for (int variant = 0; variant < 2; variant++) begin
        clean_writes_during_command(variant);
      end
    endtask

    // A command under random traffic on all three lanes. Every store accepted before CLEAN_PENDING was
    // read as 1 must be in the L2 once it reads 0, with it or a later store.
    task automatic clean_under_traffic(string what);
      logic [31:0] status;
      longint cut;
      longint accepted [3];
      int checked;
      int writes_from;
      writes_from = l2.write_history.size();
      longest_closed = 0;
      clean_start();
      register_read(CFG_STATUS, status);
      cut = model.stores_applied;
      if (status[2] !== 1'b1) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h right after the START write, CLEAN_PENDING expected", what, status));
      end
      clean_wait(status, what);
      checked = check_cleaned(cut, what);
      if (status[3] !== 1'b0) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h, CLEAN_ABORTED set with no reset", what, status));
      end
      if (longest_closed < WALK_CYCLES) begin
        scoreboard.fail($sformatf("%s: lsu ready low for at most %0d cycles in a row during the command, the walk takes %0d",
                                  what, longest_closed, WALK_CYCLES));
      end

      // traffic goes on
      for (int lane = 0; lane < 3; lane++) begin
        accepted[lane] = lsu.accepted[lane];
      end
      cycles(200);
      for (int lane = 0; lane < 3; lane++) begin
        if (lsu.accepted[lane] == accepted[lane]) begin
          scoreboard.fail($sformatf("%s: lane %0d accepted nothing in 200 cycles after the command", what, lane));
        end
      end
      $display("%s: %0d stored entries checked in the L2, %0d writebacks, ready low for %0d cycles", what, checked,
               l2.write_history.size() - writes_from, longest_closed);
    endtask

    task automatic run_clean_traffic();
      configure(1'b1, OFFSET_A);
      l2.read_spread = 20;
      l2.write_spread = 20;
      l2.ar_ready_percent = 80;
      l2.aw_ready_percent = 70;
      l2.w_ready_percent = 70;
      for (int tag = 0; tag < 4; tag++) begin
        for (int set = 0; set < 16; set++) begin
          for (int bank = 0; bank < 4; bank++) begin
            working.push_back(line(32'h780 + tag, 8 * set, bank));
          end
        end
      end
      pointer_percent = 90;
      fail_percent = 2;
      fresh_percent = 2;
      fork
        traffic(100000);
      join_none
      cycles(600);
      for (int round = 0; round < 3; round++) begin
        clean_under_traffic($sformatf("clean under traffic, command %0d", round));
        cycles(100 + $urandom % 200);
      end
      traffic_stop();
      drain();
      readback(200);
    endtask

    // dirty lines over all sets of every bank, kept in stored for the later check
    task automatic fill_dirty(int tag, output logic [41:0] lines [$], output logic [127:0] values [$]);
      lines.delete();
      values.delete();
      for (int index = 0; index < 64; index++) begin
        lines.push_back(line(tag, 8 * (index / 4) + index % 8, index % 4));
        values.push_back(random_meta());
        pointer(2, lines[index], index % 4, 1'b0, values[index]);
      end
      drain();
    endtask

    // waits until the command has written back count lines, with a limit
    task automatic wait_writebacks(int from, int count, string what);
      for (int waited = 0; waited < 3000; waited++) begin
        if (l2.write_history.size() - from >= count) begin
          return;
        end
        cycles(1);
      end
      scoreboard.fail($sformatf("%s: %0d writebacks in 3000 cycles, expected %0d", what, l2.write_history.size() - from,
                                count));
    endtask

    // rst_n during the command, right after START (early) or once the walk writes lines back
    task automatic clean_cut_by_core_reset(bit early, int tag);
      logic [41:0] lines [$];
      logic [127:0] values [$];
      logic [31:0] status;
      int writes_from;
      int kept;
      string what;
      what = early ? "core reset right after START" : "core reset in the walk";
      configure(1'b1, OFFSET_A);
      fill_dirty(tag, lines, values);
      l2.aw_ready_percent = 20;
      writes_from = l2.write_history.size();
      clean_start();
      if (early) begin
        cycles(2);
      end else begin
        wait_writebacks(writes_from, 4, what);
      end
      core_reset_level = 1'b0;
      cycles(12);
      expect_error(1'b0, CFG_STATUS, 3'd2);
      cycles(8);
      core_reset_level = 1'b1;
      l2.aw_ready_percent = 100;
      cycles(20);

      // no hang, and the fabric side reports the command as cut
      clean_wait(status, what);
      if (status[3:2] !== 2'b10) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h once CLEAN_PENDING is 0, CLEAN_ABORTED expected", what, status));
      end

      // the cache is empty: every line misses and reads what reached the L2 before the reset
      kept = 0;
      foreach (lines[index]) begin
        kept += (model.l2_entry(entry_key(lines[index], index % 4)) === values[index]);
      end
      $display("%s: %0d of %0d dirty lines reached the L2 before the reset", what, kept, lines.size());
      if (!early && (kept == 0 || kept == lines.size())) begin
        scoreboard.fail($sformatf("%s: %0d of %0d lines written back, so the reset did not fall in the walk", what, kept,
                                  lines.size()));
      end
      configure(1'b1, OFFSET_A);
      expect_refill(lines, what);

      // the next START clears CLEAN_ABORTED once it takes effect, two hclk cycles after its data phase
      clean_start();
      hclk_cycles(2);
      register_read(CFG_STATUS, status);
      if (status[3:2] !== 2'b01) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h after the next START, CLEAN_PENDING without CLEAN_ABORTED expected",
                                  what, status));
      end
      clean_wait(status, what);
      if (status[3:2] !== 2'b00) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h after the next command, expected 0", what, status));
      end
    endtask

    // hresetn during the walk. Checked: CFG_STATUS reads CLEAN_ABORTED without CLEAN_PENDING from the first read
    // after the reset while the walk still runs, and the core side finishes the walk with ready low, so every
    // stored line reaches the L2 and later loads miss. With restart a START is written at once, clears
    // CLEAN_ABORTED and ends with that walk. Without it the walk ends with no acknowledge, CFG_STATUS keeps
    // CLEAN_ABORTED, and a later START runs a whole command of its own.
    task automatic clean_cut_by_fabric_reset(bit restart, int tag);
      logic [41:0] lines [$];
      logic [127:0] values [$];
      logic [31:0] status;
      int writes_from;
      int writes;
      string what;
      what = restart ? "fabric reset in the walk, START again" : "fabric reset in the walk";
      configure(1'b1, OFFSET_A);
      fill_dirty(tag, lines, values);
      l2.aw_ready_percent = 20;
      writes_from = l2.write_history.size();
      clean_start();
      wait_writebacks(writes_from, 4, what);
      fabric_reset(3);
      register_read(CFG_STATUS, status);
      if (status[3:2] !== 2'b10) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h after hresetn, expected CLEAN_ABORTED without CLEAN_PENDING",
                                  what, status));
      end
      if (lsu_ready !== 3'b000) begin
        scoreboard.fail($sformatf("%s: lsu ready %b at the first read after hresetn, the walk should still hold it low",
                                  what, lsu_ready));
      end
      if (restart) begin
        clean_start();
        register_read(CFG_STATUS, status);
        if (status[2] !== 1'b1) begin
          scoreboard.fail($sformatf("%s: CFG_STATUS %h right after the START write, CLEAN_PENDING expected", what,
                                    status));
        end
        l2.aw_ready_percent = 100;
        clean_wait(status, what);
        if (status[3] !== 1'b0 || lsu_ready !== 3'b111) begin
          scoreboard.fail($sformatf("%s: CFG_STATUS %h and lsu ready %b once CLEAN_PENDING is 0", what, status,
                                    lsu_ready));
        end
      end else begin
        l2.aw_ready_percent = 100;
        wait_ready(3'b111);
        cycles(20);
        expect_register(CFG_STATUS, CLEAN_ABORTED);
      end
      if (l2.write_history.size() - writes_from != lines.size()) begin
        scoreboard.fail($sformatf("%s: %0d writebacks, expected %0d", what, l2.write_history.size() - writes_from,
                                  lines.size()));
      end
      void'(check_cleaned(model.stores_applied, what));
      expect_refill(lines, what);
      clean_quiet({what, ", next command"}, writes_from, writes);
      if (writes != 0) begin
        scoreboard.fail($sformatf("%s, next command: %0d writebacks of clean lines", what, writes));
      end
    endtask

    // hresetn and then rst_n during one walk. The fabric reset withdraws the request, and the core reset then
    // stops the walk and drops the dirty lines left, so CLEAN_ABORTED must read 1 although no command was
    // pending at the core reset. A START on the emptied cache clears it once it commits.
    task automatic clean_cut_by_both_resets(int tag);
      logic [41:0] lines [$];
      logic [127:0] values [$];
      logic [31:0] status;
      int writes_from;
      int kept;
      string what;
      what = "fabric reset and then core reset in one walk";
      configure(1'b1, OFFSET_A);
      fill_dirty(tag, lines, values);
      l2.aw_ready_percent = 20;
      writes_from = l2.write_history.size();
      clean_start();
      wait_writebacks(writes_from, 4, what);
      fabric_reset(3);
      register_read(CFG_STATUS, status);
      if (status[3:2] !== 2'b10) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h after hresetn, expected CLEAN_ABORTED without CLEAN_PENDING",
                                  what, status));
      end
      wait_writebacks(writes_from, l2.write_history.size() - writes_from + 4, what);
      if (lsu_ready !== 3'b000) begin
        scoreboard.fail($sformatf("%s: lsu ready %b before rst_n, the walk should still hold it low", what, lsu_ready));
      end
      core_reset_level = 1'b0;
      cycles(12);
      expect_error(1'b0, CFG_STATUS, 3'd2);
      cycles(8);
      core_reset_level = 1'b1;
      l2.aw_ready_percent = 100;
      cycles(20);
      expect_register(CFG_STATUS, CLEAN_ABORTED);

      // the walk was cut: some lines reached the L2 and the rest were dropped
      kept = 0;
      foreach (lines[index]) begin
        kept += (model.l2_entry(entry_key(lines[index], index % 4)) === values[index]);
      end
      $display("%s: %0d of %0d dirty lines reached the L2 before the core reset", what, kept, lines.size());
      if (kept == 0 || kept == lines.size()) begin
        scoreboard.fail($sformatf("%s: %0d of %0d lines written back, so the core reset did not fall in the walk",
                                  what, kept, lines.size()));
      end
      configure(1'b1, OFFSET_A);
      expect_refill(lines, what);
      expect_register(CFG_STATUS, CLEAN_ABORTED);

      // a START on the emptied cache clears CLEAN_ABORTED when it commits, two hclk cycles after its data phase
      writes_from = l2.write_history.size();
      clean_start();
      hclk_cycles(2);
      register_read(CFG_STATUS, status);
      if (status[3:2] !== 2'b01) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h after the next START, CLEAN_PENDING without CLEAN_ABORTED expected",
                                  what, status));
      end
      clean_wait(status, what);
      if (status[3:2] !== 2'b00 || l2.write_history.size() != writes_from) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h and %0d writebacks after the next command, expected 0 and none",
                                  what, status, l2.write_history.size() - writes_from));
      end
    endtask

    // A START written as a core reset begins either gets ERROR or is cut by the reset. Either way the reset's
    // notice sets CLEAN_ABORTED, which the command before had cleared. rst_n falls before the transfer, and the
    // offsets sweep its address and data phases across the reset's arrival in hclk.
    task automatic start_at_core_reset();
      logic [31:0] data;
      logic [31:0] status;
      int response;
      int taken;
      taken = 0;
      for (int offset = 0; offset < 10; offset++) begin
        clean_start();
        clean_wait(status, "START at a core reset, command before");
        if (status[3] !== 1'b0) begin
          scoreboard.fail($sformatf("START at a core reset, offset %0d: CFG_STATUS %h after the command before, CLEAN_ABORTED still set",
                                    offset, status));
        end
        cycles(5);
        core_reset_level = 1'b0;
        cycles(offset / 2);
        if (offset % 2 == 1) begin
          #(0.5 * period_ns);
        end
        register_access(1'b1, CLEAN, 32'h1, data, response);
        cycles(16);
        core_reset_level = 1'b1;
        cycles(20);
        clean_wait(status, "START at a core reset");
        taken += (response == OKAY);
        if (status[3] !== 1'b1) begin
          scoreboard.fail($sformatf("START at a core reset, offset %0d: response %0d for the CLEAN write, then CFG_STATUS %h with no CLEAN_ABORTED",
                                    offset, response, status));
        end
      end
      $display("START at a core reset: %0d of 10 CLEAN writes answered OKAY", taken);
    endtask

    task automatic run_clean_reset();
      clean_cut_by_core_reset(1'b0, 32'h7C0);
      clean_cut_by_core_reset(1'b1, 32'h7C1);
      clean_cut_by_fabric_reset(1'b0, 32'h7C2);
      clean_cut_by_fabric_reset(1'b1, 32'h7C3);
      clean_cut_by_both_resets(32'h7C4);
      start_at_core_reset();
    endtask

    // returns: loads queued in the reset are offered from its first cycle, after rst_n in mid-traffic with a
    // bank full; with ENABLE 0 they are local answers, and then the first bank traffic since the reset
    task automatic burst_after_reset();
      logic [41:0] lines [$];
      configure(1'b1, OFFSET_A);
      for (int index = 0; index < 8; index++) begin
        working.push_back(line(32'h7E0 + index / 4, index % 4, 2));
      end
      pointer_percent = 100;
      fail_percent = 0;
      idle_percent = 0;
      fresh_bank = 2;
      fresh_percent = 30;
      l2.read_latency = 40;
      fork
        traffic(100000);
      join_none
      cycles(150 + $urandom % 40);
      traffic_stop();
      core_reset_level = 1'b0;
      cycles(10);
      for (int step = 0; step < 12; step++) begin
        for (int lane = 0; lane < 3; lane++) begin
          pointer(lane, line(32'h7E0, step % 4, 2), step % 4);
        end
      end
      core_reset_level = 1'b1;
      wait_accepted(0, lsu.accepted[0] + 12);
      drain();

      configure(1'b1, OFFSET_A);
      for (int step = 0; step < 16; step++) begin
        pointer(0, line(32'h7E4 + step % 4, 3, 2), step / 4);
        pointer(1, line(32'h7E4 + (step + 2) % 4, 3, 2), step / 4);
        pointer(2, line(32'h7E8 + step % 2, 4, 2), step % 4);
      end
      drain();
      l2.read_latency = 20;
      working.delete();
      fresh_bank = -1;
      fresh_percent = 0;
    endtask

    // a miss and then hits on the same lane; the hits come back first
    task automatic returns_out_of_order();
      logic [41:0] resident [$];
      logic [41:0] missing;
      longint earlier;
      for (int bank = 0; bank < 4; bank++) begin
        resident.push_back(line(32'h7F0, 12 + bank, bank));
        resident.push_back(line(32'h7F1, 12 + bank, bank));
      end
      foreach (resident[index]) begin
        pointer(index % 2, resident[index], 0);
      end
      drain();
      l2.read_latency = 60;
      for (int lane = 0; lane < 2; lane++) begin
        earlier = scoreboard.out_of_order[lane];
        missing = line(32'h7F2 + lane, 20, 1 + 2 * lane);
        wait_ready(3'b011);
        pointer(lane, missing, 1);
        foreach (resident[index]) begin
          pointer(lane, resident[index], 1 + index % 3);
        end
        drain();
        foreach (resident[index]) begin
          logic [43:0] hit;
          hit = entry_key(resident[index], 1 + index % 3);
          if (scoreboard.returned_cycle[hit] >= scoreboard.returned_cycle[entry_key(missing, 1)]) begin
            scoreboard.fail($sformatf("returns out of order: hit of line %h on ld%0d came back at %0d, not before the miss at %0d",
                                      resident[index], lane, scoreboard.returned_cycle[hit],
                                      scoreboard.returned_cycle[entry_key(missing, 1)]));
          end
        end
        if (scoreboard.out_of_order[lane] - earlier < resident.size()) begin
          scoreboard.fail($sformatf("returns out of order: %0d returns on ld%0d overtook an older load, expected %0d",
                                    scoreboard.out_of_order[lane] - earlier, lane, resident.size()));
        end
      end
      l2.read_latency = 20;
    endtask

    // Misses of all four banks come back together and fill the return FIFOs, since the lsu takes one return per
    // lane a cycle: ld0 misses with hits on ld1 (variant 0) or with marked hits on ld0 itself (1), and misses on
    // both lanes in every bank (2). The drain must give a lane a return every cycle, which one bank cannot.
    task automatic full_return_fifos(int variant);
      string what;
      what = $sformatf("full return FIFOs, variant %0d", variant);
      for (int bank = 0; bank < 4; bank++) begin
        pointer(0, line(32'h7F8, 30, bank), 0);
        pointer(1, line(32'h7F9, 30, bank), 0);
      end
      drain();
      l2.read_latency = 80;
      scoreboard.longest_streak = '{0, 0};

      // four misses a bank fill its miss queue, and a second load of each line its replay entries
      for (int entry = 0; entry < 2; entry++) begin
        for (int set = 31; set < 35; set++) begin
          for (int bank = 0; bank < 4; bank++) begin
            pointer((variant == 2) ? (set + entry) % 2 : 0, line(32'h7FA + variant, set, bank), entry);
          end
        end
      end
      cycles(60);
      for (int step = 0; step < 32; step++) begin
        int lane;
        lane = (variant == 2) ? step % 2 : 1 - variant;
        pointer(lane, line(32'h7F8 + step % 2, 30, step % 4), (step / 4) % 4);
      end
      drain();
      l2.read_latency = 20;
      $display("%s: longest run of returns %0d on ld0 and %0d on ld1", what, scoreboard.longest_streak[0],
               scoreboard.longest_streak[1]);
      if ((variant == 0 && scoreboard.longest_streak[0] < 16)
          || (variant == 2 && (scoreboard.longest_streak[0] < 8 || scoreboard.longest_streak[1] < 8))) begin
        scoreboard.fail($sformatf("%s: longest run of returns %0d on ld0 and %0d on ld1 while four banks drain",
                                  what, scoreboard.longest_streak[0], scoreboard.longest_streak[1]));
      end
    endtask

    // ENABLE cleared with misses outstanding on both lanes, while local answers hold the return registers in
    // random cycles; every bank return must still come back, between the holds
    task automatic enable_off_with_misses();
      logic [41:0] kept [$];
      longint earlier [2];
      for (int index = 0; index < 8; index++) begin
        kept.push_back(line(32'h7F6, 40 + index, index % 4));
        pointer(index % 2, kept[index], 0);
      end
      drain();
      earlier = scoreboard.beside_local;
      l2.read_latency = 150;
      for (int bank = 0; bank < 4; bank++) begin
        for (int entry = 0; entry < 2; entry++) begin
          pointer(0, line(32'h7F7, 50 + bank, bank), entry);
          pointer(1, line(32'h7F7, 60 + bank, bank), entry + 2);
        end
      end
      cycles(10);
      working = kept;
      pointer_percent = 100;
      fail_percent = 0;
      idle_percent = 50;
      fork
        traffic(100000);
      join_none
      configure(1'b0, OFFSET_A);
      cycles(300);
      traffic_stop();
      drain();
      l2.read_latency = 20;
      for (int lane = 0; lane < 2; lane++) begin
        if (scoreboard.beside_local[lane] == earlier[lane]) begin
          scoreboard.fail($sformatf("ENABLE off with misses: no bank return on ld%0d while local answers were under way",
                                    lane));
        end
      end
      $display("ENABLE off with misses: %0d and %0d bank returns on ld0 and ld1 among local answers",
               scoreboard.beside_local[0] - earlier[0], scoreboard.beside_local[1] - earlier[1]);
      configure(1'b1, OFFSET_A);
      working.delete();
    endtask

    // cycle of the last R beat of a line's fill at or after a fill history position, -1 if none
    function automatic longint fill_end(logic [41:0] line, int from);
      for (int index = from; index < l2.fill_history.size(); index++) begin
        if (l2.fill_history[index] == line) begin
          return l2.fill_cycles[index];
        end
      end
      return -1;
    endfunction

    // cycles from the last R beat of a line to the return of an entry loaded from it at or after a cycle,
    // -1 when either is missing
    function automatic longint fill_to_return(logic [41:0] line, int entry, int fills, longint since);
      logic [43:0] key;
      key = entry_key(line, entry);
      if (fill_end(line, fills) < 0 || !scoreboard.returned_cycle.exists(key) || scoreboard.returned_accepted[key] < since) begin
        return -1;
      end
      return scoreboard.returned_cycle[key] - fill_end(line, fills);
    endfunction

    // lines of banks 1 to 3 that stay resident, in bank order 1, 2, 3, 1, ...
    function automatic void return_hits(ref logic [41:0] hits [$]);
      hits.delete();
      for (int set = 0; set < 4; set++) begin
        for (int bank = 1; bank < 4; bank++) begin
          hits.push_back(line(32'h800, 70 + set, bank));
        end
      end
    endfunction

    task automatic load_hits(logic [41:0] hits [$]);
      foreach (hits[index]) begin
        pointer(1, hits[index], 0);
      end
      drain();
    endtask

    // A lone load miss with no other traffic, on each load lane, sets the reference for the bounds below
    task automatic lone_miss_reference();
      for (int lane = 0; lane < 2; lane++) begin
        logic [41:0] missing;
        longint since;
        longint latency;
        int fills;
        missing = line(32'h808 + lane, 84, 0);
        fills = l2.fill_history.size();
        wait_ready(3'b011);
        since = cycle;
        pointer(lane, missing, 1);
        drain();
        latency = fill_to_return(missing, 1, fills, since);
        $display("lone miss on ld%0d in bank 0: returned %0d cycles after its last R beat", lane, latency);
        if (latency < 0 || latency > FILL_TO_RETURN) begin
          scoreboard.fail($sformatf("lone miss on ld%0d in bank 0: returned %0d cycles after its last R beat, bound %0d",
                                    lane, latency, FILL_TO_RETURN));
        end
      end
    endtask

    // One ld0 miss in bank 0 and then a load on ld0 every second cycle for 200 cycles, fresh hits of banks 1 to 3
    // (marked returns) or, with ENABLE 0, local answers, whose holds take the return register. The fill is held
    // back until the pattern runs and released in either phase, so its unmarked return meets the busy cycles of
    // the lane at both parities. It must reach the pins within FILL_TO_RETURN cycles of its last R beat.
    task automatic lone_return_every_second_cycle(bit local_answers, int phase);
      logic [41:0] hits [$];
      logic [41:0] missing;
      longint planned;
      longint since;
      longint on_time;
      longint finished;
      longint latency;
      int history;
      int fills;
      longint busy;
      string what;
      string pattern;
      pattern = local_answers ? "local answers" : "marked hits";
      what = $sformatf("lone ld0 return with %s every second cycle, phase %0d", pattern, phase);
      configure(1'b1, OFFSET_A);
      return_hits(hits);
      load_hits(hits);

      missing = line(32'h810 + 2 * local_answers + phase, 85, 0);
      history = l2.read_history.size();
      fills = l2.fill_history.size();
      l2.r_gap_percent = 100;
      wait_ready(3'b001);
      since = cycle;
      pointer(0, missing, 1);
      cycles(1);
      expect_accepted(0, since, what);
      for (int waited = 0; waited < 100 && reads_of(missing, history) == 0; waited++) begin
        cycles(1);
      end
      if (local_answers) begin
        configure(1'b0, OFFSET_A);
      end

      on_time = scoreboard.on_time[0];
      busy = 0;
      wait_ready(3'b001);
      for (int step = 0; step < 200; step++) begin
        if (step == 20 + phase) begin
          l2.r_gap_percent = 0;
        end
        if (step % 2 == 0) begin
          pointer(0, hits[(step / 2) % hits.size()], (step / 2) % 4);
          planned = cycle;
          busy++;
        end
        cycles(1);
        if (step % 2 == 0) begin
          expect_accepted(0, planned, what);
        end
      end
      finished = cycle;
      drain();
      configure(1'b1, OFFSET_A);

      latency = fill_to_return(missing, 1, fills, since);
      $display("%s: returned %0d cycles after its last R beat at cycle %0d, pattern ended at %0d", what, latency,
               fill_end(missing, fills), finished);
      if (!local_answers && scoreboard.on_time[0] - on_time != busy) begin
        scoreboard.fail($sformatf("%s: %0d of %0d hits returned after %0d cycles, so the pattern was not marked", what,
                                  scoreboard.on_time[0] - on_time, busy, scoreboard.HIT_LATENCY));
      end
      if (fill_end(missing, fills) < 0 || fill_end(missing, fills) + FILL_TO_RETURN >= finished) begin
        scoreboard.fail($sformatf("%s: the fill ended at cycle %0d, not inside the pattern up to %0d", what,
                                  fill_end(missing, fills), finished));
      end else if (latency < 0 || latency > FILL_TO_RETURN) begin
        scoreboard.fail($sformatf("%s: the miss returned %0d cycles after its last R beat at cycle %0d, bound %0d",
                                  what, latency, fill_end(missing, fills), FILL_TO_RETURN));
      end
    endtask

    // Bank 0 holds two ld0 returns and then one ld1 return while ld0 takes a marked hit of banks 1 to 3 in every
    // cycle. The ld0 returns may wait for the whole stream, but the ld1 return must reach the pins within
    // FILL_TO_RETURN cycles of its last R beat. A miss on ld0 (last_lane 0) or on ld1 (1) drains through bank 0
    // first, so the turn between its lanes starts at either value.
    task automatic lane_turn_under_marked(int last_lane);
      logic [41:0] hits [$];
      logic [41:0] missing [3];
      longint start;
      longint planned;
      longint on_time;
      longint finished;
      longint latency;
      int history;
      int fills;
      string what;
      what = $sformatf("ld1 return behind two waiting ld0 returns, last take on ld%0d", last_lane);
      configure(1'b1, OFFSET_A);
      return_hits(hits);
      load_hits(hits);
      wait_ready(3'b011);
      pointer(last_lane, line(32'h814 + last_lane, 86, 0), 2);
      drain();

      for (int index = 0; index < 3; index++) begin
        missing[index] = line(32'h818 + 4 * last_lane + index, 87 + index, 0);
      end
      history = l2.read_history.size();
      fills = l2.fill_history.size();
      l2.r_gap_percent = 100;
      wait_ready(3'b011);
      start = cycle;
      pointer(0, missing[0], 0);
      cycles(1);
      pointer(0, missing[1], 0);
      cycles(1);
      pointer(1, missing[2], 0);
      cycles(1);
      expect_accepted(0, start + 1, what);
      expect_accepted(1, start + 2, what);
      for (int waited = 0; waited < 100 && reads_of(missing[2], history) == 0; waited++) begin
        cycles(1);
      end

      on_time = scoreboard.on_time[0];
      wait_ready(3'b001);
      for (int step = 0; step < 200; step++) begin
        if (step == 10) begin
          l2.r_gap_percent = 0;
        end
        pointer(0, hits[step % hits.size()], step % 4);
        planned = cycle;
        cycles(1);
        expect_accepted(0, planned, what);
      end
      finished = cycle;
      drain();

      latency = fill_to_return(missing[2], 0, fills, start);
      $display("%s: ld1 returned %0d cycles after its last R beat at cycle %0d, ld0 at cycles %0d and %0d, stream ended at %0d",
               what, latency, fill_end(missing[2], fills), scoreboard.returned_cycle[entry_key(missing[0], 0)],
               scoreboard.returned_cycle[entry_key(missing[1], 0)], finished);
      if (scoreboard.on_time[0] - on_time != 200) begin
        scoreboard.fail($sformatf("%s: %0d of 200 hits returned after %0d cycles, so the stream was not marked", what,
                                  scoreboard.on_time[0] - on_time, scoreboard.HIT_LATENCY));
      end
      if (fill_end(missing[2], fills) < 0 || fill_end(missing[2], fills) + FILL_TO_RETURN >= finished
          || scoreboard.returned_cycle[entry_key(missing[0], 0)] < fill_end(missing[2], fills)
          || scoreboard.returned_cycle[entry_key(missing[1], 0)] < fill_end(missing[2], fills)) begin
        scoreboard.fail($sformatf("%s: the ld1 fill ended at cycle %0d, not inside the stream up to %0d with both ld0 returns waiting",
                                  what, fill_end(missing[2], fills), finished));
      end else if (latency < 0 || latency > FILL_TO_RETURN) begin
        scoreboard.fail($sformatf("%s: the ld1 miss returned %0d cycles after its last R beat at cycle %0d, bound %0d",
                                  what, latency, fill_end(missing[2], fills), FILL_TO_RETURN));
      end
    endtask

    // Bank 0 holds three ld1 returns and then one ld0 return L while ld1 takes a marked hit of banks 1 to 3 in
    // every cycle and ld0 one in every third cycle, at the given phase. The ld1 returns may wait for the whole
    // stream, but L must take one of the two free cycles of its lane in every three and reach the pins within
    // FILL_TO_RETURN cycles of its last R beat. The R beats are held back until step 30 + release_offset.
    // ld0 never hits the bank that ld1 hits in the same cycle, and the two streams use different sets, so that
    // every hit can enter B0 four cycles after acceptance.
    task automatic return_between_marked_streams(int phase, int release_offset);
      localparam int STREAM_STEPS = 180;
      logic [41:0] ld1_hits [$];
      logic [41:0] ld0_hits [$];
      logic [41:0] missing [4];
      longint start;
      longint planned;
      longint on_time [2];
      longint finished;
      longint latency;
      int hits [2];
      int history;
      int fills;
      string what;
      what = $sformatf("ld0 return between marked streams, ld0 phase %0d, release at step %0d", phase, 30 + release_offset);
      configure(1'b1, OFFSET_A);

      // warm-up, ld1 lines in sets 0 to 2 and ld0 lines in sets 64 to 66, in bank order 1, 2, 3
      for (int set = 0; set < 3; set++) begin
        for (int bank = 1; bank < 4; bank++) begin
          ld1_hits.push_back(line(32'h840, set, bank));
          ld0_hits.push_back(line(32'h840, 64 + set, bank));
        end
      end
      foreach (ld1_hits[index]) begin
        pointer(1, ld1_hits[index], 0);
        pointer(0, ld0_hits[index], 0);
      end
      drain();

      // three ld1 misses and then L, all in bank 0
      for (int index = 0; index < 4; index++) begin
        missing[index] = line(32'h850 + 4 * phase + release_offset, (index < 3) ? 100 + index : 110, 0);
      end
      history = l2.read_history.size();
      fills = l2.fill_history.size();
      l2.r_gap_percent = 100;
      wait_ready(3'b011);
      start = cycle;
      for (int index = 0; index < 3; index++) begin
        pointer(1, missing[index], index);
        cycles(1);
      end
      expect_accepted(1, start + 2, what);
      cycles(3);
      pointer(0, missing[3], 1);
      cycles(1);
      expect_accepted(0, start + 6, what);
      cycles(18);
      if (reads_of(missing[3], history) != 1) begin
        scoreboard.fail($sformatf("%s: no AR for L by cycle %0d", what, cycle));
      end

      // streams
      on_time = scoreboard.on_time;
      hits = '{0, 0};
      for (int step = 0; step < STREAM_STEPS; step++) begin
        bit ld0_turn;
        ld0_turn = step % 3 == phase;
        if (step == 30 + release_offset) begin
          l2.r_gap_percent = 0;
        end
        pointer(1, ld1_hits[step % 9], step % 4);
        hits[1]++;
        if (ld0_turn) begin
          pointer(0, ld0_hits[3 * ((hits[0] / 2) % 3) + (phase + 1 + hits[0] % 2) % 3], step % 4);
          hits[0]++;
        end
        planned = cycle;
        cycles(1);
        expect_accepted(1, planned, what);
        if (ld0_turn) begin
          expect_accepted(0, planned, what);
        end
      end
      finished = cycle;
      drain();

      latency = fill_to_return(missing[3], 1, fills, start);
      $display("%s: L returned %0d cycles after its last R beat at cycle %0d, streams ended at %0d", what, latency,
               fill_end(missing[3], fills), finished);
      for (int lane = 0; lane < 2; lane++) begin
        if (scoreboard.on_time[lane] - on_time[lane] != hits[lane]) begin
          scoreboard.fail($sformatf("%s: %0d of %0d ld%0d hits returned after %0d cycles, so the stream was not marked",
                                    what, scoreboard.on_time[lane] - on_time[lane], hits[lane], lane,
                                    scoreboard.HIT_LATENCY));
        end
      end
      if (fill_end(missing[3], fills) < 0 || fill_end(missing[3], fills) + FILL_TO_RETURN >= finished) begin
        scoreboard.fail($sformatf("%s: the fill of L ended at cycle %0d, not inside the streams up to %0d", what,
                                  fill_end(missing[3], fills), finished));
      end else if (latency < 0 || latency > FILL_TO_RETURN) begin
        scoreboard.fail($sformatf("%s: L returned %0d cycles after its last R beat at cycle %0d, expected at most %0d while the streams ran",
                                  what, latency, fill_end(missing[3], fills), FILL_TO_RETURN));
      end
    endtask

    task automatic run_returns();
      burst_after_reset();
      returns_out_of_order();
      for (int variant = 0; variant < 3; variant++) begin
        full_return_fifos(variant);
      end
      enable_off_with_misses();
      lone_miss_reference();
      for (int phase = 0; phase < 2; phase++) begin
        lone_return_every_second_cycle(1'b0, phase);
        lone_return_every_second_cycle(1'b1, phase);
      end
      for (int last_lane = 0; last_lane < 2; last_lane++) begin
        lane_turn_under_marked(last_lane);
      end
      for (int phase = 0; phase < 3; phase++) begin
        for (int release_offset = 0; release_offset < 4; release_offset++) begin
          return_between_marked_streams(phase, release_offset);
        end
      end
      readback(100);
    endtask

    // Clean drain against the local-answer delay lines. The port reports clean_idle only once its delay
    // lines are empty, and the walk starts one cycle after the core side sees it (doc/spec.rst, sections
    // Clean and invalidate, and Port), so with a clean cache and idle banks every lsu ready rises a fixed
    // time after the port has drained. That time is measured from the fall of ready on an idle port; a
    // command whose loads were still in the delay lines must take exactly as long from its last local
    // answer at the pins, which leaves the lane in the cycle after the answer's hold.
    longint watch_fall;
    longint watch_rise;
    longint watch_last_return;
    logic [3:0] watch_before_fall [2];
    bit watch_on = 1'b0;
    bit stream_on = 1'b0;

    // one command's ready fall and rise at the pins, the last return between them, and the accepts of
    // ld0 and ld1 in the four cycles before the fall (bit 0 the last); ends at the rise
    task automatic clean_watch();
      longint seen [2];
      logic [7:0] history [2];
      watch_fall = -1;
      watch_rise = -1;
      watch_last_return = -1;
      for (int lane = 0; lane < 2; lane++) begin
        seen[lane] = lsu.accepted[lane];
        history[lane] = '0;
        watch_before_fall[lane] = '0;
      end
      while (watch_on && watch_rise < 0) begin
        cycles(1);
        // here the pins show this cycle and the accept counts run to the previous one
        for (int lane = 0; lane < 2; lane++) begin
          history[lane] = {history[lane][6:0], lsu.accepted[lane] != seen[lane]};
          seen[lane] = lsu.accepted[lane];
        end
        if (watch_fall < 0) begin
          if (lsu_ready === 3'b000) begin
            watch_fall = cycle;
            for (int lane = 0; lane < 2; lane++) begin
              watch_before_fall[lane] = history[lane][3:0];
            end
          end
        end else if (lsu_ready === 3'b111) begin
          watch_rise = cycle;
        end
        if (watch_fall >= 0 && watch_rise < 0 && ret_valid !== 2'b00) begin
          watch_last_return = cycle;
        end
      end
    endtask

    // a pointer load offered in every cycle on the load lane stream_lane, to lines of all four banks
    int stream_lane = 0;

    task automatic local_stream();
      int step;
      step = 0;
      while (stream_on) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (lane == stream_lane && lsu.pending_count(lane) < 2) begin
            pointer(lane, line(32'hD40 + step % 3, step % 128, step % 4), step % 4);
            step++;
          end
        end
        cycles(1);
      end
    endtask

    // one whole command, watched from the START write to the rise of ready
    task automatic clean_watched(string what);
      logic [31:0] status;
      watch_on = 1'b1;
      fork
        clean_watch();
      join_none
      clean_start();
      clean_wait(status, what);
      if (status[3] !== 1'b0) begin
        scoreboard.fail($sformatf("%s: CFG_STATUS %h, CLEAN_ABORTED set with no reset", what, status));
      end
      // every lsu ready is high again before CLEAN_PENDING can read 0
      if (watch_fall < 0 || watch_rise < 0) begin
        scoreboard.fail($sformatf("%s: CLEAN_PENDING read 0 with lsu ready fall at cycle %0d and rise at %0d",
                                  what, watch_fall, watch_rise));
      end
      watch_on = 1'b0;
      cycles(2);
    endtask

    task automatic run_clean_drain();
      longint quiet;
      bit phase_seen [2];
      int attempt;
      string what;

      // ENABLE 0, so pointer loads take the delay lines and no bank is busy; the cache holds no dirty line,
      // so every walk takes the same time
      configure(1'b0, OFFSET_A);

      // reference: a command on an idle port, which is drained in the first cycle of ready low
      clean_watched("clean drain, idle port");
      quiet = watch_rise - watch_fall;
      if (watch_last_return >= 0) begin
        scoreboard.fail($sformatf("clean drain, idle port: a return at cycle %0d with no load outstanding",
                                  watch_last_return));
      end
      $display("clean drain: ready low for %0d cycles on an idle port", quiet);

      // Loads enter one lane's delay line in every cycle up to the fall of ready, so six are in it when
      // ready falls and it drains through four and on to zero while the other line stays empty. Each lane
      // takes its turn, and in each the fall meets both phases of the clock count, each in some command.
      for (int lane = 0; lane < 2; lane++) begin
        stream_lane = lane;
        stream_on = 1'b1;
        fork
          local_stream();
        join_none
        cycles(20);
        phase_seen = '{1'b0, 1'b0};
        for (attempt = 0; attempt < 10 && !(phase_seen[0] && phase_seen[1]); attempt++) begin
          what = $sformatf("clean drain, local answers in flight on ld%0d, command %0d", lane, attempt);
          clean_watched(what);
          if (watch_fall < 0 || watch_rise < 0) begin
            break;
          end
          if (watch_before_fall[lane] !== 4'hF || watch_before_fall[1 - lane] !== 4'h0) begin
            scoreboard.fail($sformatf("%s: ld0 and ld1 accepted %b and %b in the four cycles before ready fell at %0d, so the delay line was not full",
                                      what, watch_before_fall[0], watch_before_fall[1], watch_fall));
          end else if (watch_last_return != watch_fall + 7) begin
            scoreboard.fail($sformatf("%s: last local answer at cycle %0d, expected %0d for the load accepted before ready fell at %0d",
                                      what, watch_last_return, watch_fall + 7, watch_fall));
          end else if (watch_rise - watch_last_return < quiet) begin
            scoreboard.fail($sformatf("%s: ready rose %0d cycles after the last local answer, %0d after the fall on an idle port, so the walk began with answers in the delay line",
                                      what, watch_rise - watch_last_return, quiet));
          end else if (watch_rise - watch_last_return != quiet) begin
            scoreboard.fail($sformatf("%s: ready rose %0d cycles after the last local answer, expected %0d as after the fall on an idle port",
                                      what, watch_rise - watch_last_return, quiet));
          end
          phase_seen[watch_fall % 2] = 1'b1;
          hclk_cycles(1 + attempt);
        end
        if (!(phase_seen[0] && phase_seen[1])) begin
          scoreboard.fail($sformatf("clean drain on ld%0d: ready fell in only one phase of the clock count in %0d commands",
                                    lane, attempt));
        end
        $display("clean drain: %0d commands with local answers in flight on ld%0d, each ready low until %0d cycles after its last answer",
                 attempt, lane, quiet);
        stream_on = 1'b0;
        cycles(1);
        lsu.clear_pending(lane);
        drain();
      end
      configure(1'b1, OFFSET_A);
    endtask

    // Four parked loads in one bank, one on each miss-queue entry. Right after a core reset the misses of
    // lines A, B, C and D take miss-queue entries 0 to 3, and a second load of each line, parked at the
    // queue head, takes replay entries 0 to 3 in that order. Each replay entry waits for the fill of its
    // own miss-queue entry (doc/spec.rst, sections B0 and Fill), and D's fill comes long after the others.
    // An entry released by another line's fill would retry while D is still fill-pending, miss and read D
    // a second time, so every line must be read exactly once.
    task automatic replay_parked(int bank);
      string what;
      logic [41:0] lines [4];
      int history;
      what = $sformatf("parked loads in bank %0d", bank);
      configure(1'b1, OFFSET_A);
      for (int index = 0; index < 4; index++) begin
        lines[index] = line(32'hD80 + index, 9 + 17 * index, bank);
      end
      history = l2.read_history.size();
      l2.read_latency = 60;
      for (int index = 0; index < 3; index++) begin
        pointer(0, lines[index], 0);
      end
      for (int waited = 0; waited < 200 && reads_of(lines[2], history) == 0; waited++) begin
        cycles(1);
      end
      if (reads_of(lines[2], history) == 0) begin
        scoreboard.fail($sformatf("%s: no AR for the third miss in 200 cycles", what));
      end
      l2.read_latency = 400;
      pointer(0, lines[3], 0);
      for (int index = 0; index < 4; index++) begin
        pointer(1, lines[index], 1);
      end
      cycles(20);
      l2.read_latency = 20;
      if (scoreboard.loads[1].count() != 4) begin
        scoreboard.fail($sformatf("%s: %0d of the four second loads outstanding 20 cycles after they were offered",
                                  what, scoreboard.loads[1].count()));
      end
      drain();
      for (int index = 0; index < 4; index++) begin
        if (reads_of(lines[index], history) != 1) begin
          scoreboard.fail($sformatf("%s: %0d AR for line %h, which missed once and had a load parked on its miss",
                                    what, reads_of(lines[index], history), lines[index]));
        end
      end
    endtask

    task automatic run_replay_parked();
      replay_parked(1);
    endtask

    // A load P of line X parks on X's store miss behind two misses B and E of X's set, which find the miss queue
    // full and wait in replay entries 0 and 1. X's fill releases P, B's retry takes the free way, and E's retry then
    // finds that way fill-pending and evicts X, which is dirty, while AW and W are held. P is now the oldest replay
    // entry and has a miss-queue entry and an eviction buffer free, but X is still in an eviction buffer. P must wait
    // for X's B response and only then read X again, or it reads from the L2 the line that the writeback has not
    // yet written.
    localparam int EVICTED_SET = 70;

    task automatic replay_evicted(int bank);
      string what;
      logic [41:0] target;
      logic [41:0] others [3];
      logic [41:0] waiting [2];
      logic [127:0] value;
      longint start;
      int tag;
      int reads;
      int fills;
      int writes;
      int responses;
      int read_index;
      int response_index;
      what = $sformatf("parked load whose line is evicted before its retry, bank %0d", bank);
      configure(1'b1, OFFSET_A);
      tag = 32'hDC0 + 32'h10 * bank;
      target = line(tag, EVICTED_SET, bank);
      foreach (others[index]) begin
        others[index] = line(tag + 1 + index, EVICTED_SET + 1 + index, bank);
      end
      foreach (waiting[index]) begin
        waiting[index] = line(tag + 4 + index, EVICTED_SET, bank);
      end
      value = random_meta();
      reads = l2.read_history.size();
      fills = l2.fill_history.size();
      writes = l2.write_history.size();
      responses = l2.response_history.size();

      // store miss to X and three load misses fill the miss queue
      l2.read_hold[bank] = 1'b1;
      l2.aw_ready_percent = 0;
      l2.w_ready_percent = 0;
      wait_ready(3'b101);
      start = cycle;
      pointer(2, target, 0, 1'b0, value);
      cycles(1);
      expect_accepted(2, start, what);
      foreach (others[index]) begin
        pointer(0, others[index], 0);
      end
      for (int waited = 0; waited < 100 && reads_of(others[2], reads) == 0; waited++) begin
        cycles(1);
      end

      // B and E to replay, P parked on X's miss
      foreach (waiting[index]) begin
        pointer(0, waiting[index], 0);
      end
      pointer(0, target, 0);
      cycles(30);
      if (l2.read_history.size() - reads != 4 || scoreboard.loads[0].count() != 6) begin
        scoreboard.fail($sformatf("%s: %0d AR and %0d ld0 loads outstanding with R held, expected 4 and 6", what,
                                  l2.read_history.size() - reads, scoreboard.loads[0].count()));
      end

      // fills in miss-queue order, with the retries of B and E between them
      l2.read_hold[bank] = 1'b0;
      for (int waited = 0; waited < 400 && fill_end(waiting[1], fills) < 0; waited++) begin
        cycles(1);
      end
      cycles(40);
      if (fill_end(waiting[1], fills) < 0) begin
        scoreboard.fail($sformatf("%s: E was never read, so its retry did not allocate", what));
      end
      if (reads_of(target, reads) != 1) begin
        scoreboard.fail($sformatf("%s: %0d AR for X by cycle %0d while its eviction waited for AW, expected 1", what,
                                  reads_of(target, reads), cycle));
      end

      // the writeback, then P's read of X
      release_writes();
      read_index = first_read(target, first_read(target, reads) + 1);
      response_index = first_response(target, responses);
      if (l2.write_history.size() == writes || l2.write_history[writes] != target) begin
        scoreboard.fail($sformatf("%s: the first writeback after AW was released was not X, so X was not evicted", what));
      end else if (read_index < 0 || response_index < 0 || l2.read_cycles[read_index] <= l2.response_cycles[response_index]) begin
        scoreboard.fail($sformatf("%s: AR index %0d and B index %0d for X, the second AR must follow the B", what,
                                  read_index, response_index));
      end
      expect_returned(target, 0, value, start, what);
      $display("%s: X written back with B at cycle %0d and read again at %0d", what,
               (response_index < 0) ? -1 : l2.response_cycles[response_index],
               (read_index < 0) ? -1 : l2.read_cycles[read_index]);
    endtask

    task automatic run_replay_evicted();
      for (int bank = 0; bank < mdc_pkg::BANKS; bank++) begin
        replay_evicted(bank);
      end
    endtask

    // RET_FIFO_DEPTH misses on `lane` take every load of the lane that the request crossbar lets into fill_bank,
    // and the fills of all but the last wait in its return FIFO behind a marked stream of stream_bank. The last
    // fill op must still go as soon as its line is in and release the load parked on its miss, which returns
    // 12 cycles after the line's last R beat.
    localparam int STREAM_CYCLES = 240;
    localparam longint PARKED_TO_RETURN = 32;

    task automatic slot_case(int lane, int fill_bank, int stream_bank);
      localparam int LAST = mdc_pkg::RET_FIFO_DEPTH - 1;
      string what;
      logic [41:0] misses [mdc_pkg::RET_FIFO_DEPTH];
      logic [41:0] hits [$];
      int fills;
      int history;
      bit parked;
      longint stream_last;
      longint parked_return;
      longint first_fill_return;
      what = $sformatf("return slots, misses on ld%0d in bank %0d, marked hits in bank %0d", lane, fill_bank,
                       stream_bank);
      configure(1'b1, OFFSET_A);
      foreach (misses[index]) begin
        misses[index] = line(32'hDA0 + 8 * lane + 4 * stream_bank + index, 20 + 12 * index, fill_bank);
      end
      for (int index = 0; index < 16; index++) begin
        hits.push_back(line(32'hD90 + stream_bank, 100 + index, stream_bank));
        pointer(index % 2, hits[index], 0);
      end
      drain();

      // misses beyond the miss queue wait in replay entries
      history = l2.read_history.size();
      fills = l2.fill_history.size();
      l2.read_latency = 40;
      foreach (misses[index]) begin
        pointer(lane, misses[index], 0);
      end
      parked = 1'b0;
      for (int step = 0; step < STREAM_CYCLES; step++) begin
        if (lsu.pending_count(lane) < 2) begin
          pointer(lane, hits[step % hits.size()], step % 4);
        end

        // the last miss holds a miss-queue entry once its AR is out
        if (!parked && reads_of(misses[LAST], history) == 1) begin
          pointer(1 - lane, misses[LAST], 1);
          parked = 1'b1;
        end
        cycles(1);
      end
      stream_last = lsu.accepted_at[lane];
      drain();
      l2.read_latency = 20;

      parked_return = scoreboard.returned_cycle[entry_key(misses[LAST], 1)];
      first_fill_return = scoreboard.returned_cycle[entry_key(misses[0], 0)];
      foreach (misses[index]) begin
        if (scoreboard.returned_cycle[entry_key(misses[index], 0)] < first_fill_return) begin
          first_fill_return = scoreboard.returned_cycle[entry_key(misses[index], 0)];
        end
      end
      $display("%s: stream accepted up to %0d, fills end at %0d to %0d, first fill returned at %0d, parked load at %0d",
               what, stream_last, fill_end(misses[0], fills), fill_end(misses[LAST], fills), first_fill_return,
               parked_return);
      if (fill_end(misses[LAST], fills) < 0 || fill_end(misses[LAST], fills) + PARKED_TO_RETURN >= stream_last
          || first_fill_return < stream_last) begin
        scoreboard.fail($sformatf("%s: the last fill ended at %0d and the first fill returned at %0d, not both inside the stream up to %0d",
                                  what, fill_end(misses[LAST], fills), first_fill_return, stream_last));
      end else if (parked_return - fill_end(misses[LAST], fills) > PARKED_TO_RETURN) begin
        scoreboard.fail($sformatf("%s: the parked load returned at cycle %0d, %0d cycles after its line's last R beat, bound %0d",
                                  what, parked_return, parked_return - fill_end(misses[LAST], fills), PARKED_TO_RETURN));
      end
    endtask

    // Fills of ld1 misses wait in bank 3's ld1 return FIFO behind a marked stream of bank 0, and the fill op of
    // the last miss F reaches B0 at p with the marked M in the return register and the marked K in B1. F held for
    // a cycle would take the B0 slot of L, which would then lose its mark. M and K count against the lane's
    // RET_FIFO_DEPTH loads in the bank until they are announced, so the FIFO holds RET_FIFO_DEPTH - 3 fills
    // rather than RET_FIFO_DEPTH - 1, and the bank holds RET_FIFO_DEPTH ld1 loads at p - 2 and p - 1.
    localparam int MARKED_P = 200;

    // F's beats come at the release and the cycle after, and its fill op reaches B0 five cycles later
    localparam int RELEASE_TO_FILL_OP = 6;

    task automatic slot_marked_case();
      localparam int LAST = mdc_pkg::RET_FIFO_DEPTH - 3;
      string what;
      logic [41:0] misses [LAST + 1];
      logic [41:0] hits [$];
      logic [41:0] line_m;
      logic [41:0] line_k;
      logic [41:0] line_l;
      int fills;
      bit held;
      longint start;
      longint p;
      longint planned;
      longint first_fill_return;
      longint latency [3];
      what = "return slots, marked returns in the return register and in B1";
      configure(1'b1, OFFSET_A);
      foreach (misses[index]) begin
        misses[index] = line(32'hDB0 + index, 20 + 12 * index, 3);
      end
      line_m = line(32'hDB8, 70, 3);
      line_k = line(32'hDB8, 71, 3);
      line_l = line(32'hDB8, 72, 3);
      for (int index = 0; index < 16; index++) begin
        hits.push_back(line(32'hDB9, 100 + index, 0));
        pointer(index % 2, hits[index], 0);
      end
      pointer(0, line_m, 3);
      pointer(1, line_k, 3);
      pointer(0, line_l, 3);
      drain();

      // misses beyond the miss queue wait in replay entries
      fills = l2.fill_history.size();
      l2.read_latency = 40;
      wait_ready(3'b011);
      start = cycle;
      foreach (misses[index]) begin
        pointer(1, misses[index], 0);
        planned = cycle;
        cycles(1);
        expect_accepted(1, planned, what);
      end

      // ld1 stream
      p = start + MARKED_P;
      held = 1'b0;
      for (int step = 0; cycle < p + 30; step++) begin
        planned = cycle;

        // hold F's beats, in time because the bench sees each R beat before it drives the next
        if (!held && fill_end(misses[LAST - 1], fills) >= 0) begin
          l2.read_hold[3] = 1'b1;
          held = 1'b1;
        end
        if (planned == p - RELEASE_TO_FILL_OP) begin
          l2.read_hold[3] = 1'b0;
        end
        if (planned == p - 7) begin
          pointer(1, line_m, 0);
        end else if (planned == p - 5) begin
          pointer(1, line_k, 0);
        end else begin
          pointer(1, hits[step % hits.size()], step % 4);
        end
        if (planned == p - 3) begin
          pointer(0, line_l, 0);
        end
        cycles(1);
        expect_accepted(1, planned, what);
        if (planned == p - 3) begin
          expect_accepted(0, planned, what);
        end
      end
      drain();
      l2.read_latency = 20;

      first_fill_return = scoreboard.returned_cycle[entry_key(misses[0], 0)];
      foreach (misses[index]) begin
        if (scoreboard.returned_cycle[entry_key(misses[index], 0)] < first_fill_return) begin
          first_fill_return = scoreboard.returned_cycle[entry_key(misses[index], 0)];
        end
      end
      latency[0] = return_latency(line_m, 0);
      latency[1] = return_latency(line_k, 0);
      latency[2] = return_latency(line_l, 0);
      $display("%s: fills end at %0d to %0d and F's at %0d, first fill returned at %0d, p at %0d, M K L returned after %0d %0d %0d cycles",
               what, fill_end(misses[0], fills), fill_end(misses[LAST - 1], fills), fill_end(misses[LAST], fills),
               first_fill_return, p, latency[0], latency[1], latency[2]);
      if (first_fill_return < p || fill_end(misses[LAST - 1], fills) < 0
          || fill_end(misses[LAST - 1], fills) > p - 20) begin
        scoreboard.fail($sformatf("%s: fills ended at %0d and the first returned at %0d, so the FIFO did not hold %0d entries at cycle %0d",
                                  what, fill_end(misses[LAST - 1], fills), first_fill_return, LAST, p));
      end
      if (fill_end(misses[LAST], fills) != p - RELEASE_TO_FILL_OP + 1) begin
        scoreboard.fail($sformatf("%s: the last R beat of F came at cycle %0d, planned %0d",
                                  what, fill_end(misses[LAST], fills), p - RELEASE_TO_FILL_OP + 1));
      end
      if (latency[0] != 8 || latency[1] != 8 || latency[2] != 8) begin
        scoreboard.fail($sformatf("%s: M, K and L returned %0d, %0d and %0d cycles after acceptance, expected 8 each",
                                  what, latency[0], latency[1], latency[2]));
      end
    endtask

    // RET_FIFO_DEPTH load misses on `lane` in fill_bank return into its FIFO while a marked stream of stream_bank
    // holds the lane, so the bank holds as many loads of the lane as the request crossbar lets in. The next miss of
    // the lane to fill_bank must then wait at the crossbar, and the lane behind it, until the bank's first return on
    // the lane. Hits of the other lane offered during that wait are held only as their own rules allow. The hit to a
    // third bank meets no conflict and returns in eight cycles. The hit to fill_bank is younger than the waiting head
    // and goes after it, so the bank's first return on the lane ends its wait as a line's last R beat ends that of a
    // lone miss, and it must return within FILL_TO_RETURN + RET_HEAD_WAIT cycles of that return.
    localparam int SLOT_FILL_STREAM = 600;
    localparam int SLOT_FILL_TAIL = 40;
    localparam longint SLOT_FILL_BOUND = FILL_TO_RETURN + longint'(mdc_pkg::RET_HEAD_WAIT);

    task automatic slot_fill_case(int lane, int fill_bank, int stream_bank);
      localparam int LAST = mdc_pkg::RET_FIFO_DEPTH;
      string what;
      logic [41:0] misses [mdc_pkg::RET_FIFO_DEPTH + 1];
      logic [41:0] hits [$];
      logic [41:0] behind;
      logic [41:0] near;
      logic [41:0] far;
      int other;
      int far_bank;
      int fills;
      int history;
      int sent;
      int read_index;
      longint last_end;
      longint planned;
      longint offered;
      longint stopped;
      longint first_return;
      longint last_read;
      longint near_return;
      other = 1 - lane;
      far_bank = 0;
      while (far_bank == fill_bank || far_bank == stream_bank) begin
        far_bank++;
      end
      what = $sformatf("return slots, ld%0d miss beyond the lane's loads in bank %0d while bank %0d's marked stream holds the lane",
                       lane, fill_bank, stream_bank);
      configure(1'b1, OFFSET_A);
      foreach (misses[index]) begin
        misses[index] = line(32'hDC0 + index, 10 + 11 * index, fill_bank);
      end
      for (int index = 0; index < 16; index++) begin
        hits.push_back(line(32'hDD0, 100 + index, stream_bank));
        pointer(index % 2, hits[index], 0);
      end
      behind = line(32'hDD0, 116, stream_bank);
      near = line(32'hDD1, 30, fill_bank);
      far = line(32'hDD1, 31, far_bank);
      pointer(lane, behind, 0);
      pointer(other, near, 0);
      pointer(other, far, 0);
      drain();

      // misses beyond the miss queue wait in replay entries or at the queue head
      history = l2.read_history.size();
      fills = l2.fill_history.size();
      l2.read_latency = 40;
      wait_ready(3'b011);
      for (int index = 0; index < LAST; index++) begin
        pointer(lane, misses[index], 0);
      end

      // stream until every fill is in the FIFO, then the miss beyond the limit and the other lane's hits
      sent = 0;
      offered = -1;
      stopped = -1;
      last_end = -1;
      while ((offered < 0 && sent < SLOT_FILL_STREAM) || (offered >= 0 && cycle < offered + SLOT_FILL_TAIL)) begin
        planned = cycle;
        if (offered < 0 && last_end >= 0 && planned >= last_end + FILL_TO_RETURN) begin
          pointer(lane, misses[LAST], 0);
          offered = planned;
        end else if (offered >= 0 && planned == offered + 1) begin
          pointer(lane, behind, 1);
          pointer(other, far, 1);
        end else if (lsu.pending_count(lane) == 0) begin
          pointer(lane, hits[sent % hits.size()], sent % 4);
          sent++;
        end
        if (offered >= 0 && planned == offered + 2) begin
          pointer(other, near, 1);
        end
        cycles(1);

        if (offered >= 0 && planned <= offered + 1) begin
          expect_accepted(lane, planned, what);
        end
        if (offered >= 0 && (planned == offered + 1 || planned == offered + 2)) begin
          expect_accepted(other, planned, what);
        end
        if (offered >= 0 && planned > offered && stopped < 0 && lsu.accepted_at[lane] != planned) begin
          stopped = planned;
        end
        last_end = 0;
        for (int index = 0; index < LAST; index++) begin
          if (fill_end(misses[index], fills) < 0 || last_end < 0) begin
            last_end = -1;
          end else if (fill_end(misses[index], fills) > last_end) begin
            last_end = fill_end(misses[index], fills);
          end
        end
      end
      drain();
      l2.read_latency = 20;

      first_return = -1;
      for (int index = 0; index < LAST; index++) begin
        expect_returned(misses[index], 0, model.current(entry_key(misses[index], 0)), 0, what);
        if (first_return < 0 || scoreboard.returned_cycle[entry_key(misses[index], 0)] < first_return) begin
          first_return = scoreboard.returned_cycle[entry_key(misses[index], 0)];
        end
      end
      expect_returned(misses[LAST], 0, model.current(entry_key(misses[LAST], 0)), 0, what);
      expect_returned(behind, 1, model.current(entry_key(behind, 1)), 0, what);
      expect_returned(near, 1, model.current(entry_key(near, 1)), 0, what);
      expect_returned(far, 1, model.current(entry_key(far, 1)), 0, what);
      read_index = first_read(misses[LAST], history);
      last_read = (read_index < 0) ? -1 : l2.read_cycles[read_index];
      near_return = scoreboard.returned_cycle[entry_key(near, 1)];
      $display("%s: %0d stream hits, lines in by %0d, last miss offered at %0d, lane stopped at %0d, first return at %0d, AR of the last miss at %0d, behind it after %0d cycles, ld%0d hits after %0d (bank %0d) and %0d (bank %0d) cycles, %0d after the first return",
               what, sent, last_end, offered, stopped, first_return, last_read, return_latency(behind, 1), other,
               return_latency(far, 1), far_bank, return_latency(near, 1), fill_bank, near_return - first_return);
      if (offered < 0) begin
        scoreboard.fail($sformatf("%s: the lines of the first %0d misses were not all in after %0d stream hits", what,
                                  LAST, sent));
      end else if (first_return <= offered + 4) begin
        scoreboard.fail($sformatf("%s: bank %0d returned on ld%0d at %0d, so its loads of the lane no longer filled it when the last miss and the ld%0d hits reached the crossbar after %0d",
                                  what, fill_bank, lane, first_return, other, offered));
      end else begin
        if (stopped < 0) begin
          scoreboard.fail($sformatf("%s: ld%0d accepted a load in every cycle from %0d to %0d, so the last miss was not held",
                                    what, lane, offered, offered + SLOT_FILL_TAIL - 1));
        end else if (stopped >= first_return) begin
          scoreboard.fail($sformatf("%s: ld%0d first refused a load at %0d, not before the bank's first return on it at %0d",
                                    what, lane, stopped, first_return));
        end
        if (last_read <= first_return) begin
          scoreboard.fail($sformatf("%s: AR for the last miss at %0d, not after the bank's first return on ld%0d at %0d",
                                    what, last_read, lane, first_return));
        end
        if (return_latency(behind, 1) <= scoreboard.HIT_LATENCY) begin
          scoreboard.fail($sformatf("%s: the hit behind the last miss returned after %0d cycles, so it did not wait behind it",
                                    what, return_latency(behind, 1)));
        end
        if (return_latency(far, 1) != scoreboard.HIT_LATENCY) begin
          scoreboard.fail($sformatf("%s: the ld%0d hit to bank %0d returned after %0d cycles, expected %0d", what,
                                    other, far_bank, return_latency(far, 1), scoreboard.HIT_LATENCY));
        end
        if (near_return <= first_return || near_return - first_return > SLOT_FILL_BOUND) begin
          scoreboard.fail($sformatf("%s: the ld%0d hit to bank %0d returned at %0d, %0d cycles after the bank's first return on ld%0d, bound 1 to %0d",
                                    what, other, fill_bank, near_return, near_return - first_return, lane,
                                    SLOT_FILL_BOUND));
        end
      end
    endtask

    task automatic run_return_slots();
      slot_case(0, 2, 1);
      slot_marked_case();
      slot_fill_case(1, 0, 2);
    endtask

    // A lone miss L on one load lane in one bank while the other lane hits resident lines of the same bank in nearly
    // every cycle, so that only that bank's own marked results keep L from its lane. The bank's R beats are held
    // until the stream runs and then come at the release and one cycle later. The stream offers nothing in the cycle
    // after the second beat, which lets the bank catch up after the B0 slot of the fill op, so the hits behind it are
    // marked again. L is alone in its FIFO and every cycle is free for it, so it must reach the pins within
    // FILL_TO_RETURN, the lone-return path, plus RET_HEAD_WAIT. The hits that the fill op delays wait in the stream
    // lane's FIFO behind the marked hits after them, and each must return within HIT_LATENCY plus OWN_FIFO_BOUND.
    // Each lane has its own yield count, so both lanes take the part of L in every bank.
    localparam int OWN_STREAM_CYCLES = 1460;
    localparam int OWN_STREAM_START = 22;
    localparam int OWN_RELEASE = 62;
    localparam int OWN_IDLE = OWN_RELEASE + 2;
    localparam longint OWN_MARKED_BOUND = FILL_TO_RETURN + longint'(mdc_pkg::RET_HEAD_WAIT);
    localparam longint OWN_FIFO_BOUND = longint'(mdc_pkg::RET_FIFO_DEPTH * mdc_pkg::RET_HEAD_WAIT);

    task automatic own_marked_case(int bank, int lane);
      string what;
      logic [41:0] hits [$];
      logic [41:0] missing;
      int stream_lane;
      longint stream_bound;
      longint start;
      longint planned;
      longint on_time;
      longint finished;
      longint latency;
      int history;
      int fills;
      int sent;
      stream_lane = 1 - lane;
      stream_bound = scoreboard.HIT_LATENCY + OWN_FIFO_BOUND;
      what = $sformatf("lone ld%0d return behind marked ld%0d hits of its own bank %0d", lane, stream_lane, bank);
      configure(1'b1, OFFSET_A);

      // warm-up, sets 10 to 17
      for (int set = 10; set < 18; set++) begin
        hits.push_back(line(32'hE00, set, bank));
        pointer(stream_lane, hits[$], 0);
      end
      drain();

      // L, set 60, a new tag for each lane
      missing = line(32'hE08 + 32'h10 * lane, 60, bank);
      history = l2.read_history.size();
      fills = l2.fill_history.size();
      l2.read_hold[bank] = 1'b1;
      wait_ready(3'b011);
      start = cycle;
      pointer(lane, missing, 1);
      cycles(1);
      expect_accepted(lane, start, what);
      cycles(OWN_STREAM_START - 1);
      if (reads_of(missing, history) != 1) begin
        scoreboard.fail($sformatf("%s: no AR for L by cycle %0d", what, cycle));
      end

      // stream, sets 10 to 17 in turn
      on_time = scoreboard.on_time[stream_lane];
      scoreboard.longest_wait = '{0, 0};
      sent = 0;
      for (int step = 0; step < OWN_STREAM_CYCLES; step++) begin
        planned = cycle;
        if (planned == start + OWN_RELEASE) begin
          l2.read_hold[bank] = 1'b0;
        end
        if (planned != start + OWN_IDLE) begin
          pointer(stream_lane, hits[sent % hits.size()], sent % 4);
          sent++;
        end
        cycles(1);
        if (planned != start + OWN_IDLE) begin
          expect_accepted(stream_lane, planned, what);
        end
      end
      finished = cycle;
      drain();

      latency = fill_to_return(missing, 1, fills, start);
      $display("%s: L returned %0d cycles after its last R beat at cycle %0d, %0d after acceptance, %0d of %0d ld%0d hits after %0d cycles, longest %0d, stream ended at %0d",
               what, latency, fill_end(missing, fills), return_latency(missing, 1), scoreboard.on_time[stream_lane] - on_time,
               sent, stream_lane, scoreboard.HIT_LATENCY, scoreboard.longest_wait[stream_lane], finished);
      if (fill_end(missing, fills) != start + OWN_IDLE - 1 || fill_end(missing, fills) + OWN_MARKED_BOUND >= finished) begin
        scoreboard.fail($sformatf("%s: the last R beat of L came at cycle %0d, planned %0d just before the idle cycle of the stream and at least %0d cycles before its end",
                                  what, fill_end(missing, fills), start + OWN_IDLE - 1, OWN_MARKED_BOUND));
      end else if (latency < 0 || latency > OWN_MARKED_BOUND) begin
        scoreboard.fail($sformatf("%s: L returned %0d cycles after its last R beat at cycle %0d, bound %0d, while ld%0d carried nothing else and the stream ran to %0d",
                                  what, latency, fill_end(missing, fills), OWN_MARKED_BOUND, lane, finished));
      end
      if (scoreboard.longest_wait[stream_lane] > stream_bound) begin
        scoreboard.fail($sformatf("%s: an ld%0d hit accepted at %0d returned after %0d cycles, bound %0d, while the stream ran to %0d",
                                  what, stream_lane, scoreboard.longest_wait_accepted[stream_lane],
                                  scoreboard.longest_wait[stream_lane], stream_bound, finished));
      end
    endtask

    task automatic run_return_own_marked();
      for (int bank = 0; bank < mdc_pkg::BANKS; bank++) begin
        for (int lane = 0; lane < 2; lane++) begin
          own_marked_case(bank, lane);
        end
      end
    endtask

    // Returns of a bank and of the two banks after it wait in their return FIFOs of one load lane behind a marked
    // stream of the bank before it on that lane. The bank was served last on the lane, so when the stream ends its
    // head is refused while the other two take the lane, and it has no marked result of its own in that wait. A fresh
    // hit of the other lane to the bank, written into the request queue after `delay` free cycles of the wait, must
    // still be marked and return after exactly 8 cycles. Tags move with the bank and the lane, because a line left
    // resident by an earlier case would hit, and a marked return leaves the crossbar order as it was.
    localparam int YIELD_MISSES = 3;

    task automatic yield_case(int bank, int delay, int lane);
      string what;
      logic [41:0] stream [$];
      logic [41:0] misses [$];
      logic [41:0] hit;
      int served [3];
      int stream_bank;
      int hit_lane;
      int tag;
      longint planned;
      longint on_time;
      longint last_end;
      longint stream_last;
      longint written;
      longint first_return;
      int fills;
      int sent;
      hit_lane = 1 - lane;
      what = $sformatf("fresh ld%0d hit to bank %0d after %0d free cycles of its ld%0d head's wait", hit_lane, bank, delay, lane);
      configure(1'b1, OFFSET_A);
      served = '{(bank + 1) % 4, (bank + 2) % 4, bank};
      stream_bank = (bank + 3) % 4;
      tag = ((lane == 1) ? 32'hE20 : 32'hA20) + 32'h40 * bank;
      for (int index = 0; index < 16; index++) begin
        stream.push_back(line(tag, 100 + index, stream_bank));
      end
      hit = line(tag + 1, 40 + delay, bank);
      foreach (stream[index]) begin
        pointer(index % 2, stream[index], 0);
      end
      pointer(hit_lane, hit, 0);
      drain();

      // the bank behind the other two in the lane's order
      foreach (served[index]) begin
        pointer(lane, line(tag + 2 + delay, 50, served[index]), 0);
        drain();
      end

      // misses, then the stream until every line is in
      for (int index = 0; index < YIELD_MISSES; index++) begin
        for (int step = 0; step < 3; step++) begin
          misses.push_back(line(tag + 16 + 4 * delay + index, 60 + 8 * index, (bank + step) % 4));
        end
      end
      fills = l2.fill_history.size();
      l2.read_latency = 40;
      wait_ready(3'b011);
      foreach (misses[index]) begin
        pointer(lane, misses[index], 1);
      end
      on_time = scoreboard.on_time[lane];
      sent = 0;
      last_end = -1;
      while (sent < 400 && (last_end < 0 || cycle < last_end + 20)) begin
        if (lsu.pending_count(lane) == 0) begin
          pointer(lane, stream[sent % stream.size()], sent % 4);
          sent++;
        end
        cycles(1);
        last_end = 0;
        foreach (misses[index]) begin
          if (fill_end(misses[index], fills) < 0 || last_end < 0) begin
            last_end = -1;
          end else if (fill_end(misses[index], fills) > last_end) begin
            last_end = fill_end(misses[index], fills);
          end
        end
      end
      wait_accepted(lane, lsu.accepted[lane] + lsu.pending_count(lane) + lsu.presenting[lane]);
      stream_last = lsu.accepted_at[lane];

      // the lane is free from the cycle of the last stream return, and the hit is written 3 cycles after acceptance
      written = stream_last + scoreboard.HIT_LATENCY + delay;
      while (cycle < written - 3) begin
        cycles(1);
      end
      planned = cycle;
      pointer(hit_lane, hit, 1);
      cycles(1);
      expect_accepted(hit_lane, planned, what);
      drain();
      l2.read_latency = 20;

      first_return = -1;
      for (int index = 0; index < YIELD_MISSES; index++) begin
        longint returned;
        returned = scoreboard.returned_cycle[entry_key(misses[3 * index], 1)];
        if (first_return < 0 || returned < first_return) begin
          first_return = returned;
        end
      end
      $display("%s: stream of %0d hits up to %0d, hit accepted at %0d returned after %0d cycles, first ld%0d return of bank %0d at %0d",
               what, sent, stream_last, planned, return_latency(hit, 1), lane, bank, first_return);
      if (scoreboard.on_time[lane] - on_time != sent) begin
        scoreboard.fail($sformatf("%s: %0d of %0d stream hits returned after %0d cycles, so the stream was not marked",
                                  what, scoreboard.on_time[lane] - on_time, sent, scoreboard.HIT_LATENCY));
      end
      if (first_return <= written) begin
        scoreboard.fail($sformatf("%s: bank %0d returned on ld%0d at %0d, so its head no longer waited when the hit was written at %0d",
                                  what, bank, lane, first_return, written));
      end else if (return_latency(hit, 1) != scoreboard.HIT_LATENCY) begin
        scoreboard.fail($sformatf("%s: the hit accepted at %0d returned after %0d cycles, expected %0d", what, planned,
                                  return_latency(hit, 1), scoreboard.HIT_LATENCY));
      end
    endtask

    // the ld1 wait first, then the ld0 wait with ld1 hits
    task automatic run_return_yield();
      for (int lane = 1; lane >= 0; lane--) begin
        for (int bank = 0; bank < mdc_pkg::BANKS; bank++) begin
          for (int delay = mdc_pkg::RET_YIELD; delay <= mdc_pkg::RET_YIELD + 2; delay++) begin
            yield_case(bank, delay, lane);
          end
        end
      end
    endtask

    // Twelve ld1 misses in bank X wait for their R beats while ld1 then offers a hit to a resident line of bank Y in
    // every cycle. The hits are marked and fill the lane, so once the beats are released bank X's ld1 returns cannot
    // leave. A design that lets a fill op wait for a return slot stops R for every bank here. A lone ld0 miss in
    // bank Z, accepted 60 to 120 cycles after the release, must not wait for ld1 in any bank. Its last R beat must
    // come within FILL_WAIT_BEAT cycles of its acceptance and its return within FILL_WAIT_BOUND cycles of that beat, while the
    // stream still runs. ld1 may refuse loads while bank X holds RET_FIFO_DEPTH of them, so the stream is offered
    // and counted, and it ends after a fixed number of cycles. With Z equal to Y the B0 slot of the ld0 miss leaves
    // the later hits unmarked, and bank X's FIFO then drains in the cycles they leave free.
    localparam int FILL_WAIT_MISSES = 12;
    localparam int FILL_WAIT_STREAM_START = 14;
    localparam int FILL_WAIT_STREAM_LOADS = 3000;
    localparam int FILL_WAIT_STREAM_CYCLES = 3400;
    localparam int FILL_WAIT_RELEASE = 50;
    localparam longint FILL_WAIT_BEAT = 40;
    localparam longint FILL_WAIT_BOUND = FILL_TO_RETURN + longint'(mdc_pkg::RET_HEAD_WAIT);
    localparam int FILL_WAIT_CASE_CYCLES = 4000;

    task automatic fill_wait_case(int fill_bank, int load_bank);
      string what;
      logic [41:0] hits [$];
      logic [41:0] misses [FILL_WAIT_MISSES];
      logic [41:0] missing;
      int hit_bank;
      int tag;
      int fills;
      int sent;
      longint start;
      longint planned;
      longint offered;
      longint accepted;
      longint stream_last;
      longint deadline;
      longint last_beat;
      longint returned;
      longint latency;
      hit_bank = (fill_bank + 1) % mdc_pkg::BANKS;
      tag = 32'hF00 + 4 * (mdc_pkg::BANKS * fill_bank + load_bank);
      what = $sformatf("ld0 miss in bank %0d behind twelve ld1 misses of bank %0d", load_bank, fill_bank);
      configure(1'b1, OFFSET_A);

      // warm-up, sets 10 to 17 of the hit bank
      for (int set = 10; set < 18; set++) begin
        hits.push_back(line(tag, set, hit_bank));
        pointer(1, hits[$], 0);
      end
      drain();

      // ld1 misses in sets 40 to 51, beats held
      foreach (misses[index]) begin
        misses[index] = line(tag + 1, 40 + index, fill_bank);
      end
      missing = line(tag + 2, 60, load_bank);
      fills = l2.fill_history.size();
      l2.read_hold[fill_bank] = 1'b1;
      wait_ready(3'b011);
      start = cycle;
      foreach (misses[index]) begin
        pointer(1, misses[index], index % 4);
      end

      // ld1 stream, with the ld0 miss after the release
      offered = start + FILL_WAIT_RELEASE + 60 + 20 * load_bank;
      accepted = lsu.accepted[1];
      sent = 0;
      while (cycle < start + FILL_WAIT_STREAM_START + FILL_WAIT_STREAM_CYCLES) begin
        planned = cycle;
        if (planned == start + FILL_WAIT_RELEASE) begin
          l2.read_hold[fill_bank] = 1'b0;
        end
        if (planned >= start + FILL_WAIT_STREAM_START && sent < FILL_WAIT_STREAM_LOADS
            && lsu.pending_count(1) == 0) begin
          pointer(1, hits[sent % hits.size()], sent % 4);
          sent++;
        end
        if (planned == offered) begin
          pointer(0, missing, 1);
        end
        cycles(1);
        if (planned == offered) begin
          expect_accepted(0, planned, what);
        end
      end
      lsu.clear_pending(1);
      stream_last = lsu.accepted_at[1];
      accepted = lsu.accepted[1] - accepted;
      drain();

      foreach (misses[index]) begin
        expect_returned(misses[index], index % 4, model.current(entry_key(misses[index], index % 4)), start, what);
      end
      expect_returned(missing, 1, model.current(entry_key(missing, 1)), offered, what);
      last_beat = fill_end(missing, fills);
      returned = scoreboard.returned_cycle[entry_key(missing, 1)];
      latency = fill_to_return(missing, 1, fills, offered);
      deadline = offered + FILL_WAIT_BEAT + FILL_WAIT_BOUND;
      $display("%s: accepted at %0d, last R beat at %0d, returned at %0d, %0d cycles after the beat and %0d after acceptance, ld1 took %0d loads up to %0d",
               what, offered, last_beat, returned, latency, return_latency(missing, 1), accepted, stream_last);
      if (stream_last < deadline) begin
        scoreboard.fail($sformatf("%s: ld1 took its last load at cycle %0d, before the ld0 deadline at %0d",
                                  what, stream_last, deadline));
      end else if (last_beat < 0 || last_beat - offered > FILL_WAIT_BEAT) begin
        scoreboard.fail($sformatf("%s: the last R beat of the ld0 line came at cycle %0d, %0d cycles after acceptance at %0d, bound %0d",
                                  what, last_beat, last_beat - offered, offered, FILL_WAIT_BEAT));
      end else if (latency < 0 || latency > FILL_WAIT_BOUND) begin
        scoreboard.fail($sformatf("%s: the ld0 load returned at cycle %0d, %0d cycles after its last R beat at %0d, bound %0d",
                                  what, returned, latency, last_beat, FILL_WAIT_BOUND));
      end
    endtask

    task automatic run_return_fill_wait();
      // sixteen streams of 3,000 cycles outrun the watchdog limit of one test
      cycle_limit = cycle + mdc_pkg::BANKS * mdc_pkg::BANKS * FILL_WAIT_CASE_CYCLES;
      for (int fill_bank = 0; fill_bank < mdc_pkg::BANKS; fill_bank++) begin
        for (int load_bank = 0; load_bank < mdc_pkg::BANKS; load_bank++) begin
          fill_wait_case(fill_bank, load_bank);
        end
      end
    endtask

    // Eleven ld1 misses in bank X, whose R beats are held, exceed the lane's RET_FIFO_DEPTH loads in the bank, so
    // the eleventh waits at the request crossbar, and a younger ld0 load (a miss, or a hit to the resident line L)
    // or eight stores of bank X wait behind it. ENABLE is then cleared, ld1 is offered a pointer load in every
    // cycle, and the beats are released during that stream. A lane that kept taking those loads would fill its
    // return port with local answers, and bank X's ld1 returns, which end the wait, could not leave.
    localparam int LIMIT_WAIT_MISSES = mdc_pkg::RET_FIFO_DEPTH + 1;
    localparam int LIMIT_WAIT_STORES = 8;
    localparam int LIMIT_WAIT_STREAM = 400;
    localparam int LIMIT_WAIT_RELEASE = 30;

    // Bank X's held reads are due at the release, so with no local answer left on ld1 the wait at the crossbar
    // ends within FILL_TO_RETURN + RET_HEAD_WAIT + 2 cycles, and the held hit or stores get 8 more and 2 spare.
    // The ld0 miss takes the miss-queue entry that the eighth ld1 fill frees, so it also gets FILL_WAIT_BEAT for
    // each of two reads in series, that of the eighth ld1 miss and its own.
    localparam longint LIMIT_WAIT_BOUND = FILL_TO_RETURN + longint'(mdc_pkg::RET_HEAD_WAIT) + 2 + 8 + 2;
    localparam longint LIMIT_WAIT_MISS_BOUND = LIMIT_WAIT_BOUND + 2 * FILL_WAIT_BEAT;

    task automatic limit_wait_case(int form, int bank);
      string what;
      string names [3];
      logic [41:0] misses [LIMIT_WAIT_MISSES];
      logic [41:0] stores [LIMIT_WAIT_STORES];
      logic [41:0] resident;
      logic [41:0] target;
      int tag;
      longint bound;
      longint start;
      longint planned;
      longint offered;
      longint released;
      longint finished;
      longint stores_before;
      longint stores_held;
      longint stream_before;
      longint first_return;
      longint served;
      names = '{"ld0 miss", "ld0 hit", "stores"};
      what = $sformatf("%s in bank %0d behind ld1's head at its limit, ENABLE cleared", names[form], bank);
      tag = 32'hB00 + 16 * (mdc_pkg::BANKS * form + bank);
      bound = (form == 0) ? LIMIT_WAIT_MISS_BOUND : LIMIT_WAIT_BOUND;
      configure(1'b1, OFFSET_A);

      // line L
      resident = line(tag, 90, bank);
      if (form == 1) begin
        pointer(0, resident, 0);
        drain();
      end

      // ld1 misses in sets 40 to 50, beats held
      foreach (misses[index]) begin
        misses[index] = line(tag + 1, 40 + index, bank);
      end
      foreach (stores[index]) begin
        stores[index] = line(tag + 2, 60 + index, bank);
      end
      target = (form == 1) ? resident : line(tag + 3, 60, bank);
      l2.read_hold[bank] = 1'b1;
      wait_ready(3'b111);
      start = cycle;
      foreach (misses[index]) begin
        planned = cycle;
        pointer(1, misses[index], index % 4);
        cycles(1);
        expect_accepted(1, planned, what);
      end

      // younger ld0 load or stores
      while (cycle < start + 13) begin
        cycles(1);
      end
      offered = cycle;
      stores_before = lsu.accepted[2];
      if (form == 2) begin
        foreach (stores[index]) begin
          pointer(2, stores[index], index % 4);
        end
      end else begin
        pointer(0, target, 1);
      end
      cycles(1);
      if (form != 2) begin
        expect_accepted(0, offered, what);
      end

      // ENABLE cleared, no new store presented meanwhile
      while (cycle < start + 20) begin
        cycles(1);
      end
      lsu.pause[2] = 1'b1;
      scoreboard.configuration_begin(1'b0, model.offset);
      register_write(CTRL, 32'h0);
      wait_update();
      scoreboard.configuration_end();
      lsu.pause[2] = 1'b0;

      // ld1 stream, beats released
      stream_before = lsu.accepted[1];
      released = -1;
      stores_held = -1;
      for (int step = 0; step < LIMIT_WAIT_STREAM; step++) begin
        planned = cycle;
        if (step == LIMIT_WAIT_RELEASE) begin
          l2.read_hold[bank] = 1'b0;
          released = planned;
          stores_held = lsu.accepted[2] - stores_before;
        end
        if (lsu.pending_count(1) == 0) begin
          pointer(1, line(tag + 4, step % 128, step % 4), step % 4);
        end
        cycles(1);
      end
      finished = cycle;
      lsu.clear_pending(1);
      drain();

      first_return = -1;
      foreach (misses[index]) begin
        logic [43:0] key;
        key = entry_key(misses[index], index % 4);
        expect_returned(misses[index], index % 4, model.current(key), start, what);
        if (scoreboard.returned_cycle.exists(key)
            && (first_return < 0 || scoreboard.returned_cycle[key] < first_return)) begin
          first_return = scoreboard.returned_cycle[key];
        end
      end
      if (form == 2) begin
        served = (lsu.accepted[2] - stores_before == LIMIT_WAIT_STORES) ? lsu.accepted_at[2] : -1;
      end else begin
        expect_returned(target, 1, model.current(entry_key(target, 1)), offered, what);
        served = scoreboard.returned_cycle.exists(entry_key(target, 1)) ? scoreboard.returned_cycle[entry_key(target, 1)] : -1;
      end
      $display("%s: offered at %0d, released at %0d with %0d stores in, first ld1 return of the bank %0d and served %0d cycles after the release, ld1 took %0d stream loads up to %0d",
               what, offered, released, stores_held, first_return - released, served - released,
               lsu.accepted[1] - stream_before, finished);
      if (finished < released + bound) begin
        scoreboard.fail($sformatf("%s: the ld1 stream ended at %0d, before the deadline at %0d", what, finished,
                                  released + bound));
      end else if (served >= 0 && served <= released) begin
        scoreboard.fail($sformatf("%s: served at %0d, before the release at %0d, so nothing waited", what, served,
                                  released));
      end else if (served < 0 || served - released > bound) begin
        scoreboard.fail($sformatf("%s: served at cycle %0d, %0d cycles after the release at %0d, bound %0d, while the ld1 stream ran to %0d",
                                  what, served, served - released, released, bound, finished));
      end

      // stores made with ENABLE 1 are in the cache, the later ones wrote nothing
      configure(1'b1, OFFSET_A);
      if (form == 2) begin
        foreach (stores[index]) begin
          pointer(0, stores[index], index % 4);
        end
        drain();
      end
    endtask

    task automatic run_limit_wait_enable_off();
      for (int form = 0; form < 3; form++) begin
        for (int bank = 0; bank < mdc_pkg::BANKS; bank++) begin
          limit_wait_case(form, bank);
        end
      end
    endtask

    // between the tests of one run
    task automatic close_test(string name);
      traffic_stop();
      drain();
      check_record();
      $display("test %s: done at cycle %0d, %0d errors so far", name, cycle, scoreboard.errors);
      l2.defaults();
      scoreboard.predict = 1'b0;
      core_reset(20);
      cycles(40);
      model.violation_known_empty();
    endtask

  endclass

  steps_t steps;

  // +test= names one test, or several joined by "+" that run in turn with a core reset between them
  function automatic void split_tests(string text, ref string names [$]);
    int first;
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == "+") begin
        names.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  initial begin
    int seed;
    string names [$];
    steps = new();
    test_mode = 1'b0;
    rst_n = 1'b0;
    core_reset_level = 1'b0;
    hresetn = 1'b0;
    fabric_reset_level = 1'b0;
    cycle_limit = 40000;
    if ($value$plusargs("trace_first=%d", trace_first) && !$value$plusargs("trace_last=%d", trace_last)) begin
      trace_last = trace_first + 50;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    split_tests(test, names);
    steps.start();
    foreach (names[index]) begin
      if (index > 0) begin
        steps.close_test(names[index - 1]);
        steps = new();
        cycle_limit = cycle + 40000;
      end
      case (names[index])
        "workload": steps.run_workload();
        "ordering": steps.run_ordering();
        "misses": steps.run_misses();
        "bank_full": steps.run_bank_full();
        "core_reset": steps.run_core_reset();
        "fabric_reset": steps.run_fabric_reset();
        "registers": steps.run_registers();
        "violations": steps.run_violations();
        "enable_off": steps.run_enable_off();
        "axi_random": steps.run_axi_random();
        "latency": steps.run_latency();
        "returns": steps.run_returns();
        "clean_basic": steps.run_clean_basic();
        "clean_traffic": steps.run_clean_traffic();
        "clean_reset": steps.run_clean_reset();
        "clean_drain": steps.run_clean_drain();
        "replay_parked": steps.run_replay_parked();
        "replay_evicted": steps.run_replay_evicted();
        "return_slots": steps.run_return_slots();
        "return_own_marked": steps.run_return_own_marked();
        "return_yield": steps.run_return_yield();
        "return_fill_wait": steps.run_return_fill_wait();
        "limit_wait_enable_off": steps.run_limit_wait_enable_off();
        default: scoreboard.fail($sformatf("unknown test %s", names[index]));
      endcase
    end
    steps.end_run();
  end

endmodule

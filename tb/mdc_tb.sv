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

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // shadow offsets, offset[47:12]; each pair differs in both register halves
  localparam logic [35:0] OFFSET_A = 36'h876_5432_10;
  localparam logic [35:0] OFFSET_B = 36'h5A5_A0F0_F3;
  localparam logic [35:0] OFFSET_C = 36'hC00_0001_F0;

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
    .test_mode         (1'b0),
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

  function automatic void sample();
    trace();
    if (rst_n !== 1'b1) begin
      if (lsu_ready !== 3'b000 || axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) begin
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
    in_core_reset = 1'b0;
    lsu.sample();
    scoreboard.sample_core(lsu_ready, chk_valid, chk_fail, ret_valid, ret_meta[0], ret_meta[1], ret_tag[0], ret_tag[1]);
    l2.sample();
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
      $display("run %s: %0d accesses, %0d pointer, %0d loads returned, %0d at a predicted 7 cycles, %0d AXI reads, %0d writebacks, %0d AHB transfers, %0d lane-cycles without a free tag",
               test, scoreboard.accepted_total, scoreboard.pointer_accepted, scoreboard.loads_returned,
               scoreboard.exact_returns, scoreboard.ar_count, scoreboard.aw_count, ahb.transfers, lsu.tag_stalls);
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
      for (int step = 0; step < 5000; step++) begin
        if (step == 1000) begin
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
      $display("workload: %0d pointer accesses in %0d cycles after 1000 of warm-up, %0d AXI reads (hit rate %0.1f%%), %0d writebacks",
               accesses, cycle - start_cycle, reads, 100.0 * (1.0 - real'(reads) / real'(accesses)), writebacks);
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
      for (int variant = 0; variant < 2; variant++) begin
        longint stores;
        missing_line = line(32'h60 + variant, 21, 1);
        for (int step = 0; step < 16; step++) begin
          pointer(1, missing_line, step % 4);
        end
        cycles(12);
        stores = lsu.accepted[2];
        pointer(2, line(32'h70 + variant, 22, 1), 0);
        wait_accepted(2, stores + 1);
        value = random_meta();
        if (variant == 0) begin
          pointer(2, resident_line, 2, 1'b0, value);
          wait_accepted(2, stores + 2);
          pointer(0, resident_line, 2);
        end else begin
          pointer(2, resident_line, 2, 1'b0, value);
          pointer(0, resident_line, 2);
        end
        drain();
      end
      l2.read_latency = 20;

      readback(200);
    endtask

    task automatic run_misses();
      logic [41:0] expected [$];
      logic [41:0] seen [$];
      logic [41:0] victim;
      l2.write_latency = 60;
      configure(1'b1, OFFSET_A);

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

      // three and four misses to one set within a fill time
      pointer(0, line(32'h30, 10, 2), 0);
      pointer(1, line(32'h31, 10, 2), 1);
      pointer(2, line(32'h32, 10, 2), 2);
      cycles(1);
      pointer(0, line(32'h33, 10, 2), 3);
      pointer(2, line(32'h30, 10, 2), 0);
      cycles(1);
      pointer(1, line(32'h32, 10, 2), 2);
      drain();
      for (int tag = 32'h30; tag < 32'h34; tag++) begin
        for (int entry = 0; entry < 4; entry++) begin
          pointer(entry % 2, line(tag, 10, 2), entry);
        end
      end
      drain();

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
      readback(300);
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
      expect_register(CFG_STATUS, 32'h0);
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
      expect_register(CFG_STATUS, 32'h0);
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

      // the crossing still carries a real change
      configure(1'b1, OFFSET_B);
      cycles(300);
      traffic_stop();
      drain();
      readback(200);
    endtask

    task automatic run_registers();
      logic [31:0] data;

      // reset values, and ERROR at every word offset that is not a register
      for (int address = 0; address < 256; address += 4) begin
        if (model.register_exists(8'(address))) begin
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
      // ld0 load of t and the ld1 load of t+1 must both come back at 7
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
        cycles(9);
      end
      drain();
      if (scoreboard.predicted - predicted < 48) begin
        scoreboard.fail($sformatf("only %0d loads of the conflict patterns were checked at 7 cycles",
                                  scoreboard.predicted - predicted));
      end
      $display("latency: %0d loads predicted to hit with no conflict, %0d returned at exactly 7 cycles, %0d waived after back-pressure",
               scoreboard.predicted, scoreboard.exact_returns, scoreboard.waived);
      if (scoreboard.exact_returns < 500) begin
        scoreboard.fail($sformatf("only %0d loads were checked at 7 cycles", scoreboard.exact_returns));
      end
      scoreboard.predict = 1'b0;
    endtask

  endclass

  steps_t steps;

  initial begin
    int seed;
    steps = new();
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
    steps.start();
    case (test)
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
      default: scoreboard.fail($sformatf("unknown test %s", test));
    endcase
    steps.end_run();
  end

endmodule

module mdc_tb_l2 (
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [47:0]  araddr,
  input  logic [1:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  logic         awvalid,
  output logic         awready,
  input  logic [47:0]  awaddr,
  input  logic [1:0]   awid,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bid,
  output logic [1:0]   bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  // timing, set by the runs; a latency counts from the cycle of the handshake
  int read_latency = 20;
  int read_spread = 0;
  int write_latency = 10;
  int write_spread = 0;
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int r_gap_percent = 0;
  bit interleave = 1'b0;

  // R beats held back by bank, which is the ARID
  bit read_hold [4] = '{default: 1'b0};

  typedef struct {
    logic [1:0] id;
    logic [41:0] line;
    longint due;
    int beat;
    logic [511:0] data;
  } read_t;

  typedef struct {
    logic [41:0] line;
    longint due;
  } response_t;

  read_t reads [$];
  int current_read;
  logic [41:0] write_lines [$];
  longint write_address_cycles [$];
  logic [511:0] write_bursts [$];
  longint write_data_cycles [$];
  logic [255:0] first_beat;
  int write_beat;
  response_t responses [$];
  longint valid_cycles;
  bit r_taken;
  bit b_taken;
  logic [41:0] write_history [$];

  // handshakes by line and cycle, for the directed cases
  logic [41:0] read_history [$];
  longint read_cycles [$];
  logic [41:0] response_history [$];
  longint response_cycles [$];
  logic [41:0] fill_history [$];
  longint fill_cycles [$];
  longint bursts_received;

  // manager signals of the previous sample, for the hold rules
  logic previous_arvalid;
  logic previous_arready;
  logic [62:0] previous_ar;
  logic previous_awvalid;
  logic previous_awready;
  logic [62:0] previous_aw;
  logic previous_wvalid;
  logic previous_wready;
  logic [288:0] previous_w;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic void defaults();
    read_latency = 20;
    read_spread = 0;
    write_latency = 10;
    write_spread = 0;
    ar_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    r_gap_percent = 0;
    interleave = 1'b0;
    read_hold = '{default: 1'b0};
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && write_lines.size() == 0 && write_bursts.size() == 0 && write_beat == 0
           && responses.size() == 0 && !arvalid && !awvalid && !wvalid;
  endfunction

  function automatic void reset_state();
    reads.delete();
    write_lines.delete();
    write_address_cycles.delete();
    write_bursts.delete();
    write_data_cycles.delete();
    responses.delete();
    write_beat = 0;
    current_read = -1;
    previous_arvalid = 1'b0;
    previous_awvalid = 1'b0;
    previous_wvalid = 1'b0;
    arready = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    rvalid = 1'b0;
    bvalid = 1'b0;
    r_taken = 1'b0;
    b_taken = 1'b0;
  endfunction

  // next R beat: the burst in progress, else the oldest due burst of each ID
  function automatic int pick_read(longint cycle);
    int choices [$];
    bit id_seen [4];
    id_seen = '{default: 1'b0};
    if (current_read >= 0 && !interleave) begin
      return current_read;
    end
    foreach (reads[index]) begin
      if (!id_seen[reads[index].id] && !read_hold[reads[index].id]) begin
        id_seen[reads[index].id] = 1'b1;
        if (reads[index].due <= cycle) begin
          choices.push_back(index);
        end
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    if (!interleave) begin
      return choices[0];
    end
    return choices[$urandom % choices.size()];
  endfunction

  function automatic void drive();
    longint cycle;
    cycle = mdc_tb.cycle;
    if (rst_n !== 1'b1) begin
      reset_state();
      return;
    end
    arready = chance(ar_ready_percent);
    awready = chance(aw_ready_percent);
    wready = chance(w_ready_percent);

    // read data; a beat taken at the last edge is replaced now, never at the sample point
    if (r_taken) begin
      rvalid = 1'b0;
      r_taken = 1'b0;
    end
    if (!rvalid) begin
      int index;
      index = pick_read(cycle);
      if (index >= 0 && (r_gap_percent == 0 || !chance(r_gap_percent))) begin
        if (reads[index].beat == 0) begin
          reads[index].data = mdc_tb.model.l2_line(reads[index].line);
        end
        current_read = index;
        rvalid = 1'b1;
        rid = reads[index].id;
        rdata = reads[index].data[256*reads[index].beat +: 256];
        rlast = reads[index].beat == 1;
        rresp = 2'b00;
      end else begin
        rid = 2'($urandom);
        rdata = {8{$urandom}};
        rlast = 1'($urandom);
        rresp = 2'($urandom);
      end
    end

    // write responses, in AW order
    if (b_taken) begin
      bvalid = 1'b0;
      b_taken = 1'b0;
    end
    if (!bvalid) begin
      if (responses.size() > 0 && responses[0].due <= cycle) begin
        bvalid = 1'b1;
        bid = 2'b00;
        bresp = 2'b00;
      end else begin
        bid = 2'($urandom);
        bresp = 2'($urandom);
      end
    end
  endfunction

  function automatic void hold_rules();
    if (previous_arvalid && !previous_arready) begin
      if (!arvalid || {araddr, arid, arlen, arsize, arburst} !== previous_ar) begin
        mdc_tb.scoreboard.fail("AR changed or dropped before arready");
      end
    end
    if (previous_awvalid && !previous_awready) begin
      if (!awvalid || {awaddr, awid, awlen, awsize, awburst} !== previous_aw) begin
        mdc_tb.scoreboard.fail("AW changed or dropped before awready");
      end
    end
    if (previous_wvalid && !previous_wready) begin
      if (!wvalid || {wdata, wstrb, wlast} !== previous_w) begin
        mdc_tb.scoreboard.fail("W changed or dropped before wready");
      end
    end
    previous_arvalid = arvalid;
    previous_arready = arready;
    previous_ar = {araddr, arid, arlen, arsize, arburst};
    previous_awvalid = awvalid;
    previous_awready = awready;
    previous_aw = {awaddr, awid, awlen, awsize, awburst};
    previous_wvalid = wvalid;
    previous_wready = wready;
    previous_w = {wdata, wstrb, wlast};
  endfunction

  function automatic void sample();
    longint cycle;
    cycle = mdc_tb.cycle;
    if (^{arvalid, awvalid, wvalid, rready, bready} === 1'bx) begin
      mdc_tb.scoreboard.fail("AXI valid or ready unknown");
    end
    if (arvalid || awvalid || wvalid) begin
      valid_cycles++;
    end
    hold_rules();

    // read address
    if (arvalid && arready) begin
      read_t read;
      if (arlen !== 8'd1 || arsize !== 3'd5 || arburst !== 2'd1 || araddr[5:0] !== 6'd0) begin
        mdc_tb.scoreboard.fail($sformatf("AR fields: araddr %h arlen %0d arsize %0d arburst %0d",
                                         araddr, arlen, arsize, arburst));
      end
      if (arid !== araddr[7:6]) begin
        mdc_tb.scoreboard.fail($sformatf("ARID %0d for a line of bank %0d", arid, araddr[7:6]));
      end
      read.id = arid;
      read.line = araddr[47:6];
      read.due = cycle + longint'(read_latency) + longint'($urandom_range(read_spread, 0));
      read.beat = 0;
      reads.push_back(read);
      read_history.push_back(araddr[47:6]);
      read_cycles.push_back(cycle);
      mdc_tb.scoreboard.read_address(araddr[47:6]);
    end

    // read data
    if (rvalid && rready) begin
      r_taken = 1'b1;
      if (reads[current_read].beat == 1) begin
        mdc_tb.scoreboard.fill_done(reads[current_read].line);
        fill_history.push_back(reads[current_read].line);
        fill_cycles.push_back(cycle);
        reads.delete(current_read);
        current_read = -1;
      end else begin
        reads[current_read].beat = 1;
        reads[current_read].due = cycle + 1;
        if (interleave) begin
          current_read = -1;
        end
      end
    end

    // write address
    if (awvalid && awready) begin
      if (awlen !== 8'd1 || awsize !== 3'd5 || awburst !== 2'd1 || awid !== 2'd0 || awaddr[5:0] !== 6'd0) begin
        mdc_tb.scoreboard.fail($sformatf("AW fields: awaddr %h awid %0d awlen %0d awsize %0d awburst %0d",
                                         awaddr, awid, awlen, awsize, awburst));
      end
      write_lines.push_back(awaddr[47:6]);
      write_history.push_back(awaddr[47:6]);
      write_address_cycles.push_back(cycle);
      mdc_tb.scoreboard.write_address(awaddr[47:6]);
    end

    // write data, two beats a line
    if (wvalid && wready) begin
      if (wstrb !== 32'hFFFF_FFFF) begin
        mdc_tb.scoreboard.fail($sformatf("WSTRB %h", wstrb));
      end
      if (wlast !== (write_beat == 1)) begin
        mdc_tb.scoreboard.fail($sformatf("WLAST %b on beat %0d", wlast, write_beat));
      end
      if (write_beat == 0) begin
        first_beat = wdata;
        write_beat = 1;
      end else begin
        write_bursts.push_back({wdata, first_beat});
        write_data_cycles.push_back(cycle);
        write_beat = 0;
        bursts_received++;
      end
    end

    // a write completes when both its address and its data are in
    while (write_lines.size() > 0 && write_bursts.size() > 0) begin
      response_t response;
      logic [41:0] line;
      logic [511:0] data;
      longint last;
      line = write_lines.pop_front();
      data = write_bursts.pop_front();
      last = write_address_cycles.pop_front();
      if (write_data_cycles[0] > last) begin
        last = write_data_cycles[0];
      end
      void'(write_data_cycles.pop_front());
      mdc_tb.scoreboard.write_data(line, data);
      mdc_tb.model.l2_write(line, data);
      response.line = line;
      response.due = last + longint'(write_latency) + longint'($urandom_range(write_spread, 0));
      responses.push_back(response);
    end

    // write response
    if (bvalid && bready) begin
      response_t response;
      b_taken = 1'b1;
      response = responses.pop_front();
      response_history.push_back(response.line);
      response_cycles.push_back(cycle);
      mdc_tb.scoreboard.write_response(response.line);
    end
  endfunction

  initial begin
    valid_cycles = 0;
    bursts_received = 0;
    reset_state();
  end

endmodule

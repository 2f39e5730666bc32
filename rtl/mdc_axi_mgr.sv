module mdc_axi_mgr
  import mdc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_sync_n,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                scan_en,

  input  logic [BANKS-1:0]                    miss_valid,
  input  logic [BANKS-1:0][BANK_LINE_W-1:0]   miss_line,
  output logic [BANKS-1:0]                    miss_ready,

  output logic [BANKS-1:0]                    fill_valid,
  output logic [1:0][META_W-1:0]              fill_data,
  input  logic [BANKS-1:0]                    fill_ready,

  input  logic [BANKS-1:0]                    evict_push,
  input  logic [BANKS-1:0]                    evict_valid,
  input  logic [BANKS-1:0][BANK_LINE_W-1:0]   evict_line,
  input  logic [BANKS-1:0][META_W-1:0]        evict_data,
  output logic [BANKS-1:0]                    evict_pop,
  output logic [BANKS-1:0]                    wb_done,

  output logic                                axi_arvalid,
  input  logic                                axi_arready,
  output logic [47:0]                         axi_araddr,
  output logic [1:0]                          axi_arid,
  output logic [7:0]                          axi_arlen,
  output logic [2:0]                          axi_arsize,
  output logic [1:0]                          axi_arburst,

  input  logic                                axi_rvalid,
  output logic                                axi_rready,
  input  logic [255:0]                        axi_rdata,
  input  logic [1:0]                          axi_rid,

  output logic                                axi_awvalid,
  input  logic                                axi_awready,
  output logic [47:0]                         axi_awaddr,
  output logic [1:0]                          axi_awid,
  output logic [7:0]                          axi_awlen,
  output logic [2:0]                          axi_awsize,
  output logic [1:0]                          axi_awburst,

  output logic                                axi_wvalid,
  input  logic                                axi_wready,
  output logic [255:0]                        axi_wdata,
  output logic [31:0]                         axi_wstrb,
  output logic                                axi_wlast,

  input  logic                                axi_bvalid,
  output logic                                axi_bready
);

  // bank b sits in column b[0] (west 0, east 1) at row b[1]
  localparam int COLUMNS = 2;
  localparam int FILL_BEATS = 2;
  localparam int ORDER_DEPTH = 16;
  localparam int COLUMN_ORDER_DEPTH = 4;
  localparam int WRITE_DEPTH = 16;
  localparam int FILL_INDEX_W = index_width(FILL_BEATS);
  localparam int FILL_COUNT_W = index_width(FILL_BEATS + 1);

  function automatic logic [BANKS-1:0] lowest(input logic [BANKS-1:0] request);
    lowest[0] = request[0];
    lowest[1] = request[1] & !request[0];
    lowest[2] = request[2] & !request[1] & !request[0];
    lowest[3] = request[3] & !request[2] & !request[1] & !request[0];
  endfunction

  function automatic logic [1:0] encode(input logic [BANKS-1:1] onehot);
    encode[0] = onehot[1] | onehot[3];
    encode[1] = onehot[2] | onehot[3];
  endfunction

  // fixed burst shape, one line in two beats
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_awid = 2'd0;
  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_wstrb = '1;

  // valids fall with the raw reset, ahead of the synchronizer
  logic output_enable;
  logic ar_valid_q;
  logic aw_valid_q;
  logic w_valid_q;

  assign output_enable = rst_n | test_mode;
  assign axi_arvalid = ar_valid_q & output_enable;
  assign axi_awvalid = aw_valid_q & output_enable;
  assign axi_wvalid = w_valid_q & output_enable;

  // bready from a register beside the north pins, not from the reset synchronizer at the
  // south-west corner, which is 400 um away
  logic b_ready_q;

  always_ff @(posedge clk) begin
    b_ready_q <= rst_sync_n;
  end

  assign axi_bready = b_ready_q;

  // read address, round robin over the miss queues
  // A skid register takes the miss when the output is stalled, so miss_ready depends on
  // registers only and never on arready.
  logic [BANKS-1:0]       ar_mask_q;
  logic [BANKS-1:0]       ar_after_last;
  logic [BANKS-1:0]       ar_pick;
  logic [1:0]             ar_bank;
  logic [BANK_LINE_W-1:0] ar_line;
  logic                   ar_take;
  logic                   ar_move;
  logic                   ar_skid_q;
  logic [47:0]            ar_skid_addr_q;
  logic [1:0]             ar_skid_id_q;
  logic [47:0]            araddr_q;
  logic [1:0]             arid_q;

  assign ar_after_last = miss_valid & ar_mask_q;
  assign ar_pick = (|ar_after_last) ? lowest(ar_after_last) : lowest(miss_valid);
  assign ar_take = (|miss_valid) && !ar_skid_q;
  assign miss_ready = ar_pick & {BANKS{!ar_skid_q}};
  assign ar_bank = encode(ar_pick[BANKS-1:1]);
  assign ar_move = !ar_valid_q || axi_arready;

  always_comb begin
    ar_line = '0;
    for (int b = 0; b < BANKS; b++) begin
      ar_line = ar_line | (miss_line[b] & {BANK_LINE_W{ar_pick[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ar_valid_q <= 1'b0;
      ar_skid_q <= 1'b0;
      ar_mask_q <= '0;
    end else begin
      if (ar_move) begin
        ar_valid_q <= ar_skid_q || ar_take;
      end
      ar_skid_q <= !ar_move && (ar_skid_q || ar_take);
      if (ar_take) begin
        ar_mask_q[0] <= 1'b0;
        ar_mask_q[1] <= ar_pick[0];
        ar_mask_q[2] <= ar_pick[1] | ar_pick[0];
        ar_mask_q[3] <= ar_pick[2] | ar_pick[1] | ar_pick[0];
      end
    end
  end

  // arready arrives late from the north edge, so the address register takes ar_move
  // through a clock gate and arready drives no load multiplexer
  logic ar_clk;

  mdc_clock_gate u_ar_clock_gate (
    .clk         (clk),
    .enable      (ar_move),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (ar_skid_q) begin
      araddr_q <= ar_skid_addr_q;
      arid_q <= ar_skid_id_q;
    end else begin
      araddr_q <= {ar_line, ar_bank, 6'd0};
      arid_q <= ar_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!ar_move && ar_take) begin
      ar_skid_addr_q <= {ar_line, ar_bank, 6'd0};
      ar_skid_id_q <= ar_bank;
    end
  end

  assign axi_araddr = araddr_q;
  assign axi_arid = arid_q;

  // The assertions wait until the synchronized reset has been low once, because gate-level
  // runs start every flop at random. Nothing else reads this flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  // read data, beats of each column buffered and sent to its fill bus as two halves
  // A beat taken at the pins waits in the read register beside the north edge, so rid and
  // rdata drive only that register: from the pins straight into the columns, rid's column
  // select reached 1,000 beat and fill registers and missed setup by 211.6 ps at sign-off
  // (revision B, eighth pass). The register pushes its beat into its column as soon as the
  // column has room, and keeps it until then. A beat that finds its column empty sends its low
  // half straight to the fill register. rready is registered and is high for a cycle only if
  // the read register will be empty in that cycle or its beat will enter its column then.
  logic                   r_take;
  logic                   r_valid_q;
  logic [255:0]           r_data_q;
  logic [1:0]             r_id_q;
  logic [COLUMNS-1:0]     r_push;
  logic [COLUMNS-1:0]     r_room;
  logic                   r_valid_next;
  logic                   r_column_next;
  logic                   rready_q;

  assign r_take = axi_rvalid && rready_q;
  assign axi_rready = rready_q;
  assign r_valid_next = r_take || (r_valid_q && !(|r_push));
  assign r_column_next = r_take ? axi_rid[0] : r_id_q[0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= r_valid_next;
    end
  end

  // With rready high the register is free or hands its beat on in this cycle, so it takes
  // the pins whether or not rvalid is high, and the enable comes from a register.
  always_ff @(posedge clk) begin
    if (rready_q) begin
      r_data_q <= axi_rdata;
      r_id_q <= axi_rid;
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_fill
    logic [FILL_BEATS-1:0][255:0] beat_data_q;
    logic [FILL_BEATS-1:0]        beat_row_q;
    logic [FILL_INDEX_W-1:0]      beat_write_q;
    logic [FILL_INDEX_W-1:0]      beat_read_q;
    logic [FILL_COUNT_W-1:0]      beat_count_q;
    logic [FILL_COUNT_W-1:0]      beat_count_next;
    logic                         half_q;
    logic                         empty;
    logic                         push;
    logic                         out_free;
    logic                         out_load;
    logic                         pop;
    logic                         out_valid_q;
    logic                         out_row_q;
    logic [META_W-1:0]            out_data_q;
    logic [255:0]                 head_data;

    assign push = r_valid_q && r_id_q[0] == 1'(c) && beat_count_q != FILL_COUNT_W'(FILL_BEATS);
    assign r_push[c] = push;
    assign head_data = beat_data_q[beat_read_q];
    assign out_free = !out_valid_q || fill_ready[{out_row_q, 1'(c)}];
    assign empty = beat_count_q == '0;
    assign out_load = out_free && (!empty || push);
    assign pop = out_load && half_q;
    assign beat_count_next = beat_count_q + FILL_COUNT_W'(push) - FILL_COUNT_W'(pop);
    // room in the next cycle for the beat that the read register will hold then
    assign r_room[c] = r_column_next != 1'(c) || beat_count_next != FILL_COUNT_W'(FILL_BEATS);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        beat_write_q <= '0;
        beat_read_q <= '0;
        beat_count_q <= '0;
        half_q <= 1'b0;
        out_valid_q <= 1'b0;
      end else begin
        beat_count_q <= beat_count_next;
        if (push) begin
          beat_write_q <= beat_write_q + 1'b1;
        end
        if (pop) begin
          beat_read_q <= beat_read_q + 1'b1;
        end
        if (out_load) begin
          half_q <= !half_q;
        end
        if (out_free) begin
          out_valid_q <= out_load;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        beat_data_q[beat_write_q] <= r_data_q;
        beat_row_q[beat_write_q] <= r_id_q[1];
      end
      if (out_load && empty) begin
        out_row_q <= r_id_q[1];
        out_data_q <= r_data_q[127:0];
      end else if (out_load) begin
        out_row_q <= beat_row_q[beat_read_q];
        out_data_q <= half_q ? head_data[255:128] : head_data[127:0];
      end
    end

    assign fill_valid[c] = out_valid_q && !out_row_q;
    assign fill_valid[c + 2] = out_valid_q && out_row_q;
    assign fill_data[c] = out_data_q;

    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      !push || beat_count_q != FILL_COUNT_W'(FILL_BEATS));
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= !r_valid_next || &r_room;
    end
  end

  // eviction order: a column number per line for AW and W, a row per line in each column
  // for loading; same-cycle pushes go in bank-number order
  logic [ORDER_DEPTH-1:0]  order_q;
  logic [3:0]              order_write_q;
  logic [3:0]              order_read_q;
  logic [4:0]              order_count_q;
  logic [3:0]              aw_read_q;
  logic [4:0]              aw_count_q;
  logic [BANKS-1:0][3:0]   push_offset;
  logic [2:0]              push_count;
  logic                    aw_load;
  logic                    w_line_done;

  always_comb begin
    push_count = 3'd0;
    for (int b = 0; b < BANKS; b++) begin
      push_offset[b] = 4'(push_count);
      push_count = push_count + 3'(evict_push[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (evict_push[b]) begin
        order_q[order_write_q + push_offset[b]] <= b[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      order_write_q <= '0;
      order_read_q <= '0;
      order_count_q <= '0;
      aw_read_q <= '0;
      aw_count_q <= '0;
    end else begin
      order_write_q <= order_write_q + 4'(push_count);
      order_count_q <= order_count_q + 5'(push_count) - 5'(w_line_done);
      aw_count_q <= aw_count_q + 5'(push_count) - 5'(aw_load);
      if (w_line_done) begin
        order_read_q <= order_read_q + 4'd1;
      end
      if (aw_load) begin
        aw_read_q <= aw_read_q + 4'd1;
      end
    end
  end

  // eviction lines, loaded per column at one transfer a cycle through the column's 2:1
  // multiplexer; the column waits while its bank's evict_valid is low (writeback table full)
  logic [COLUMNS-1:0]                     column_address_valid;
  logic [COLUMNS-1:0]                     column_address_row;
  logic [COLUMNS-1:0][BANK_LINE_W-1:0]    column_address_line;
  logic [COLUMNS-1:0]                     column_address_pop;
  logic [COLUMNS-1:0]                     column_beat_ready;
  logic [COLUMNS-1:0][255:0]              column_beat;
  logic [COLUMNS-1:0]                     column_beat_take;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_evict
    logic [COLUMN_ORDER_DEPTH-1:0] row_q;
    logic [1:0]                    row_write_q;
    logic [1:0]                    row_read_q;
    logic [2:0]                    row_count_q;
    logic [1:0]                    row_push_count;
    logic                          head_row;
    logic                          head_evict_valid;
    logic [1:0]                    transfer_q;
    logic [3:0][META_W-1:0]        line_data_q;
    logic [2:0]                    data_count_q;
    logic [2:0]                    data_count_next;
    logic                          beat_ready_q;
    logic                          beat_read_q;
    logic                          load;
    logic [META_W-1:0]             load_data;
    logic [1:0]                    address_row_q;
    logic [1:0][BANK_LINE_W-1:0]   address_line_q;
    logic                          address_write_q;
    logic                          address_read_q;
    logic [1:0]                    address_count_q;
    logic                          address_push;

    // rows of this column in eviction order
    assign row_push_count = 2'(evict_push[c]) + 2'(evict_push[c + 2]);

    always_ff @(posedge clk) begin
      if (evict_push[c]) begin
        row_q[row_write_q] <= 1'b0;
      end
      if (evict_push[c + 2]) begin
        row_q[row_write_q + 2'(evict_push[c])] <= 1'b1;
      end
    end

    assign head_row = row_q[row_read_q];
    assign head_evict_valid = head_row ? evict_valid[c + 2] : evict_valid[c];

    // one transfer a cycle into the line buffer; the line address is kept for AW at the first
    assign load = row_count_q != 3'd0 && head_evict_valid && data_count_q != 3'd4
                  && (transfer_q != 2'd0 || address_count_q != 2'd2);
    assign load_data = head_row ? evict_data[c + 2] : evict_data[c];
    assign address_push = load && transfer_q == 2'd0;
    assign evict_pop[c] = load && !head_row;
    assign evict_pop[c + 2] = load && head_row;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        row_write_q <= '0;
        row_read_q <= '0;
        row_count_q <= '0;
        transfer_q <= '0;
        data_count_q <= '0;
        beat_ready_q <= 1'b0;
        beat_read_q <= 1'b0;
        address_write_q <= 1'b0;
        address_read_q <= 1'b0;
        address_count_q <= '0;
      end else begin
        row_write_q <= row_write_q + row_push_count;
        row_count_q <= row_count_q + 3'(row_push_count) - 3'(load && transfer_q == 2'd3);
        if (load && transfer_q == 2'd3) begin
          row_read_q <= row_read_q + 2'd1;
        end
        if (load) begin
          transfer_q <= transfer_q + 2'd1;
        end
        data_count_q <= data_count_next;
        beat_ready_q <= data_count_next >= 3'd2;
        if (column_beat_take[c]) begin
          beat_read_q <= !beat_read_q;
        end
        if (address_push) begin
          address_write_q <= !address_write_q;
        end
        if (column_address_pop[c]) begin
          address_read_q <= !address_read_q;
        end
        address_count_q <= address_count_q + 2'(address_push) - 2'(column_address_pop[c]);
      end
    end

    // A line is always four transfers, so transfer i lands in entry i. The entry that the next
    // transfer fills is free whenever the buffer holds fewer than four, and the address entry
    // that the next line's address fills is free whenever fewer than two are queued, so those
    // entries take the head's data in every such cycle and load only counts them. Their enables
    // then come from this column's registers alone: with load as the enable, evict_valid from
    // the banks reached 640 data and address registers and missed setup by 157.7 ps at sign-off
    // (revision B, eighth pass).
    always_ff @(posedge clk) begin
      if (data_count_q != 3'd4) begin
        line_data_q[transfer_q] <= load_data;
      end
      if (transfer_q == 2'd0 && address_count_q != 2'd2) begin
        address_row_q[address_write_q] <= head_row;
        address_line_q[address_write_q] <= head_row ? evict_line[c + 2] : evict_line[c];
      end
    end

    assign column_address_valid[c] = address_count_q != 2'd0;
    assign column_address_row[c] = address_row_q[address_read_q];
    assign column_address_line[c] = address_line_q[address_read_q];
    // The write beat's clock gate stands by the north edge, far from this buffer, so its
    // enable takes the beat-ready flag from a register instead of the count's compare.
    assign data_count_next = data_count_q + 3'(load) - (column_beat_take[c] ? 3'd2 : 3'd0);
    assign column_beat_ready[c] = beat_ready_q;
    assign column_beat[c] = beat_read_q ? {line_data_q[3], line_data_q[2]} : {line_data_q[1], line_data_q[0]};

    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      {1'b0, row_count_q} + 4'(row_push_count) <= 4'(COLUMN_ORDER_DEPTH));
    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      !column_beat_take[c] || column_beat_ready[c]);
    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      beat_ready_q == (data_count_q >= 3'd2));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pop_check
    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
      !evict_pop[b] || evict_valid[b]);
  end

  // write address in eviction order, once the line's column has its address
  // As on AR, a skid register takes the line when the output is stalled, so the queues
  // behind it depend on registers only and never on awready.
  logic        aw_column;
  logic        aw_move;
  logic        aw_skid_q;
  logic [47:0] aw_next;
  logic [47:0] aw_skid_addr_q;
  logic [47:0] awaddr_q;
  logic [4:0]  write_count_q;

  assign aw_column = order_q[aw_read_q];
  assign aw_load = !aw_skid_q && aw_count_q != 5'd0 && column_address_valid[aw_column]
                   && write_count_q != 5'(WRITE_DEPTH);
  assign aw_move = !aw_valid_q || axi_awready;
  assign aw_next = {column_address_line[aw_column], column_address_row[aw_column], aw_column, 6'd0};
  assign column_address_pop[0] = aw_load && !aw_column;
  assign column_address_pop[1] = aw_load && aw_column;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      aw_valid_q <= 1'b0;
      aw_skid_q <= 1'b0;
    end else begin
      if (aw_move) begin
        aw_valid_q <= aw_skid_q || aw_load;
      end
      aw_skid_q <= !aw_move && (aw_skid_q || aw_load);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_move && (aw_skid_q || aw_load)) begin
      awaddr_q <= aw_skid_q ? aw_skid_addr_q : aw_next;
    end
    if (!aw_move && aw_load) begin
      aw_skid_addr_q <= aw_next;
    end
  end

  assign axi_awaddr = awaddr_q;

  // write data in the same order, a beat once its column holds both halves and the line has
  // had its AW
  // As on AW, a skid register takes the beat while W is stalled, so the evict columns' take
  // depends on registers only. wready then reaches only the W registers by the north edge; with
  // wready in the take, the load logic stood with the evict columns 300 um south, and the W
  // data registers missed setup by 231.9 ps after the clock tree.
  logic         w_column;
  logic         w_move;
  logic         w_load;
  logic         w_beat_q;
  logic         w_skid_q;
  logic [255:0] w_skid_data_q;
  logic         w_skid_last_q;
  logic [255:0] wdata_q;
  logic         wlast_q;

  assign w_column = order_q[order_read_q];
  assign w_move = !w_valid_q || axi_wready;
  assign w_load = !w_skid_q && order_count_q != aw_count_q && column_beat_ready[w_column];
  assign w_line_done = w_load && w_beat_q;
  assign column_beat_take[0] = w_load && !w_column;
  assign column_beat_take[1] = w_load && w_column;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      w_valid_q <= 1'b0;
      w_skid_q <= 1'b0;
      w_beat_q <= 1'b0;
    end else begin
      if (w_move) begin
        w_valid_q <= w_skid_q || w_load;
      end
      w_skid_q <= !w_move && (w_skid_q || w_load);
      if (w_load) begin
        w_beat_q <= !w_beat_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_move && (w_skid_q || w_load)) begin
      wdata_q <= w_skid_q ? w_skid_data_q : column_beat[w_column];
      wlast_q <= w_skid_q ? w_skid_last_q : w_beat_q;
    end
    if (!w_move && w_load) begin
      w_skid_data_q <= column_beat[w_column];
      w_skid_last_q <= w_beat_q;
    end
  end

  assign axi_wdata = wdata_q;
  assign axi_wlast = wlast_q;

  // write responses come back in AW order
  logic [WRITE_DEPTH-1:0][1:0] write_bank_q;
  logic [3:0]                  write_read_q;
  logic [3:0]                  write_write_q;
  logic                        b_taken;

  // The response is taken into a register beside the north pins, because axi_bvalid arrives
  // 450 ps into the cycle and the banks' writeback ports are up to 400 um away (-142.5 ps at
  // placement). wb_done is decoded from that register in the next cycle, as it was from its own
  // register before. The count of waiting writes then falls a cycle late, which can only hold
  // back an AW for that cycle.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      b_taken <= 1'b0;
    end else begin
      b_taken <= axi_bvalid & axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      write_bank_q[write_write_q] <= {column_address_row[aw_column], aw_column};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_read_q <= '0;
      write_write_q <= '0;
      write_count_q <= '0;
    end else begin
      write_count_q <= write_count_q + 5'(aw_load) - 5'(b_taken);
      if (aw_load) begin
        write_write_q <= write_write_q + 4'd1;
      end
      if (b_taken) begin
        write_read_q <= write_read_q + 4'd1;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_wb_done
    assign wb_done[b] = b_taken && (write_bank_q[write_read_q] == 2'(b));
  end

  // queue limits
  assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
    order_count_q + 5'(push_count) <= 5'(ORDER_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
    !axi_bvalid || (write_count_q - 5'(b_taken) != 5'd0));
  assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
    aw_count_q <= order_count_q);

endmodule

module mdc_axi_mgr
  import mdc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_sync_n,
  input  logic                                rst_n,
  input  logic                                test_mode,

  input  logic [BANKS-1:0]                    miss_valid,
  input  logic [BANKS-1:0][BANK_LINE_W-1:0]   miss_line,
  output logic [BANKS-1:0]                    miss_ready,

  output logic [BANKS-1:0]                    fill_valid,
  output logic [127:0]                        fill_data,
  input  logic [BANKS-1:0]                    fill_ready,

  input  logic [BANKS-1:0]                    evict_push,
  input  logic [BANKS-1:0]                    evict_valid,
  input  logic [BANKS-1:0][BANK_LINE_W-1:0]   evict_line,
  input  logic [BANKS-1:0][127:0]             evict_data,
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

  localparam int ORDER_DEPTH = 8;
  localparam int WRITE_DEPTH = 8;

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
  assign axi_bready = rst_sync_n;

  // read address, round robin over the miss queues
  logic [BANKS-1:0] ar_mask_q;
  logic [BANKS-1:0] ar_after_last;
  logic [BANKS-1:0] ar_pick;
  logic [1:0]       ar_bank;
  logic [BANK_LINE_W-1:0] ar_line;
  logic [47:0]      araddr_q;
  logic [1:0]       arid_q;

  assign ar_after_last = miss_valid & ar_mask_q;
  assign ar_pick = (|ar_after_last) ? lowest(ar_after_last) : lowest(miss_valid);
  assign miss_ready = ar_pick & {BANKS{!ar_valid_q}};
  assign ar_bank = encode(ar_pick[BANKS-1:1]);

  always_comb begin
    ar_line = '0;
    for (int b = 0; b < BANKS; b++) begin
      ar_line = ar_line | (miss_line[b] & {BANK_LINE_W{ar_pick[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ar_valid_q <= 1'b0;
      ar_mask_q <= '0;
      arid_q <= '0;
    end else if (!ar_valid_q) begin
      if (|miss_valid) begin
        ar_valid_q <= 1'b1;
        arid_q <= ar_bank;
        ar_mask_q[0] <= 1'b0;
        ar_mask_q[1] <= ar_pick[0];
        ar_mask_q[2] <= ar_pick[1] | ar_pick[0];
        ar_mask_q[3] <= ar_pick[2] | ar_pick[1] | ar_pick[0];
      end
    end else if (axi_arready) begin
      ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!ar_valid_q && |miss_valid) begin
      araddr_q <= {ar_line, ar_bank, 6'd0};
    end
  end

  assign axi_araddr = araddr_q;
  assign axi_arid = arid_q;

  // read data, two beats buffered, each sent as two halves to the bank of RID
  logic [1:0][255:0] r_data_q;
  logic [1:0][1:0]   r_id_q;
  logic              r_write_q;
  logic              r_read_q;
  logic [1:0]        r_count_q;
  logic              r_half_q;
  logic              rready_q;
  logic              r_push;
  logic              r_pop;
  logic              fill_taken;
  logic [1:0]        r_count_next;
  logic [1:0]        r_head_id;
  logic [255:0]      r_head_data;

  assign axi_rready = rready_q;
  assign r_push = axi_rvalid & rready_q;
  assign r_head_id = r_id_q[r_read_q];

  for (genvar b = 0; b < BANKS; b++) begin : g_fill
    assign fill_valid[b] = (r_count_q != 2'd0) && (r_head_id == 2'(b));
  end

  assign r_head_data = r_data_q[r_read_q];
  assign fill_data = r_half_q ? r_head_data[255:128] : r_head_data[127:0];
  assign fill_taken = |(fill_valid & fill_ready);
  assign r_pop = fill_taken & r_half_q;
  assign r_count_next = r_count_q + {1'b0, r_push} - {1'b0, r_pop};

  // rready only while a whole beat has room, so no input reaches it
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      r_write_q <= 1'b0;
      r_read_q <= 1'b0;
      r_count_q <= '0;
      r_half_q <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      r_count_q <= r_count_next;
      rready_q <= r_count_next != 2'd2;
      if (r_push) begin
        r_write_q <= !r_write_q;
      end
      if (fill_taken) begin
        r_half_q <= !r_half_q;
      end
      if (r_pop) begin
        r_read_q <= !r_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_push) begin
      r_data_q[r_write_q] <= axi_rdata;
      r_id_q[r_write_q] <= axi_rid;
    end
  end

  // eviction order, same-cycle pushes in bank order
  logic [ORDER_DEPTH-1:0][1:0] order_q;
  logic [2:0]                  order_read_q;
  logic [2:0]                  order_write_q;
  logic [3:0]                  order_count_q;
  logic [BANKS-1:0][2:0]       push_offset;
  logic [2:0]                  push_count;
  logic                        order_pop;
  logic [1:0]                  head_bank;
  logic [1:0]                  next_bank;

  always_comb begin
    push_count = 3'd0;
    for (int b = 0; b < BANKS; b++) begin
      push_offset[b] = push_count;
      push_count = push_count + {2'b00, evict_push[b]};
    end
  end

  assign head_bank = order_q[order_read_q];
  assign next_bank = order_q[order_read_q + 3'd1];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (evict_push[b]) begin
        order_q[order_write_q + push_offset[b]] <= b[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      order_read_q <= '0;
      order_write_q <= '0;
      order_count_q <= '0;
    end else begin
      order_write_q <= order_write_q + push_count;
      order_count_q <= order_count_q + {1'b0, push_count} - {3'b000, order_pop};
      if (order_pop) begin
        order_read_q <= order_read_q + 3'd1;
      end
    end
  end

  // write address for the head line, or for the next line when it is in another bank
  logic aw_head_q;
  logic aw_next_q;
  logic aw_free;
  logic aw_load_head;
  logic aw_load_next;
  logic aw_load;
  logic [1:0] aw_bank;
  logic [47:0] awaddr_q;
  logic [3:0] write_count_q;

  assign aw_free = !aw_valid_q && (write_count_q != 4'(WRITE_DEPTH));
  assign aw_load_head = aw_free && !aw_head_q && (order_count_q != 4'd0);
  assign aw_load_next = aw_free && aw_head_q && !aw_next_q && (order_count_q >= 4'd2) && (next_bank != head_bank);
  assign aw_load = aw_load_head | aw_load_next;
  assign aw_bank = aw_load_head ? head_bank : next_bank;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      aw_valid_q <= 1'b0;
      aw_head_q <= 1'b0;
      aw_next_q <= 1'b0;
    end else begin
      if (aw_load) begin
        aw_valid_q <= 1'b1;
      end else if (axi_awready) begin
        aw_valid_q <= 1'b0;
      end
      if (order_pop) begin
        aw_head_q <= aw_next_q | aw_load_next;
        aw_next_q <= 1'b0;
      end else begin
        aw_head_q <= aw_head_q | aw_load_head;
        aw_next_q <= aw_next_q | aw_load_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      awaddr_q <= {evict_line[aw_bank], aw_bank, 6'd0};
    end
  end

  assign axi_awaddr = awaddr_q;

  // write data, low half staged, a beat leaves every two pops
  logic [1:0]   transfer_q;
  logic         pop_ok;
  logic [127:0] evict_head_data;
  logic [127:0] stage_q;
  logic [255:0] wdata_q;
  logic         wlast_q;

  assign pop_ok = aw_head_q && (order_count_q != 4'd0) && (!transfer_q[0] || !w_valid_q);
  assign order_pop = pop_ok && (transfer_q == 2'd3);
  assign evict_head_data = evict_data[head_bank];

  for (genvar b = 0; b < BANKS; b++) begin : g_pop
    assign evict_pop[b] = pop_ok && (head_bank == 2'(b));
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      transfer_q <= '0;
      w_valid_q <= 1'b0;
      wlast_q <= 1'b0;
    end else begin
      if (pop_ok) begin
        transfer_q <= transfer_q + 2'd1;
      end
      if (pop_ok && transfer_q[0]) begin
        w_valid_q <= 1'b1;
        wlast_q <= transfer_q[1];
      end else if (axi_wready) begin
        w_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_ok && !transfer_q[0]) begin
      stage_q <= evict_head_data;
    end
    if (pop_ok && transfer_q[0]) begin
      wdata_q <= {evict_head_data, stage_q};
    end
  end

  assign axi_wdata = wdata_q;
  assign axi_wlast = wlast_q;

  // write responses come back in address order
  logic [WRITE_DEPTH-1:0][1:0] write_bank_q;
  logic [2:0]                  write_read_q;
  logic [2:0]                  write_write_q;
  logic                        b_taken;
  logic [BANKS-1:0]            wb_done_q;

  assign b_taken = axi_bvalid & axi_bready;

  always_ff @(posedge clk) begin
    if (aw_load) begin
      write_bank_q[write_write_q] <= aw_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_read_q <= '0;
      write_write_q <= '0;
      write_count_q <= '0;
      wb_done_q <= '0;
    end else begin
      write_count_q <= write_count_q + {3'b000, aw_load} - {3'b000, b_taken};
      if (aw_load) begin
        write_write_q <= write_write_q + 3'd1;
      end
      if (b_taken) begin
        write_read_q <= write_read_q + 3'd1;
      end
      for (int b = 0; b < BANKS; b++) begin
        wb_done_q[b] <= b_taken && (write_bank_q[write_read_q] == b[1:0]);
      end
    end
  end

  assign wb_done = wb_done_q;

  // queue limits and bank handshakes
  assert property (@(posedge clk) disable iff (!rst_sync_n)
    {1'b0, order_count_q} + {2'b00, push_count} <= 5'(ORDER_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_sync_n)
    !axi_bvalid || (write_count_q != 4'd0));
  assert property (@(posedge clk) disable iff (!rst_sync_n)
    !aw_load || evict_valid[aw_bank]);
  assert property (@(posedge clk) disable iff (!rst_sync_n)
    !pop_ok || evict_valid[head_bank]);
  assert property (@(posedge clk) disable iff (!rst_sync_n)
    !r_push || (r_count_q != 2'd2));

endmodule

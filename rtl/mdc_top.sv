module mdc_top
  import mdc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lsu_ld0_valid,
  output logic         lsu_ld0_ready,
  input  logic [63:0]  lsu_ld0_vaddr,
  input  logic [47:0]  lsu_ld0_paddr,
  input  logic [1:0]   lsu_ld0_size,
  input  logic [63:0]  lsu_ld0_base,
  input  logic [63:0]  lsu_ld0_bound,
  input  logic [5:0]   lsu_ld0_tag,
  output logic         lsu_ld0_chk_valid,
  output logic         lsu_ld0_chk_fail,
  output logic         lsu_ld0_ret_valid,
  output logic [127:0] lsu_ld0_ret_meta,
  output logic [5:0]   lsu_ld0_ret_tag,

  input  logic         lsu_ld1_valid,
  output logic         lsu_ld1_ready,
  input  logic [63:0]  lsu_ld1_vaddr,
  input  logic [47:0]  lsu_ld1_paddr,
  input  logic [1:0]   lsu_ld1_size,
  input  logic [63:0]  lsu_ld1_base,
  input  logic [63:0]  lsu_ld1_bound,
  input  logic [5:0]   lsu_ld1_tag,
  output logic         lsu_ld1_chk_valid,
  output logic         lsu_ld1_chk_fail,
  output logic         lsu_ld1_ret_valid,
  output logic [127:0] lsu_ld1_ret_meta,
  output logic [5:0]   lsu_ld1_ret_tag,

  input  logic         lsu_st_valid,
  output logic         lsu_st_ready,
  input  logic [63:0]  lsu_st_vaddr,
  input  logic [47:0]  lsu_st_paddr,
  input  logic [1:0]   lsu_st_size,
  input  logic [63:0]  lsu_st_base,
  input  logic [63:0]  lsu_st_bound,
  input  logic [5:0]   lsu_st_tag,
  input  logic [127:0] lsu_st_meta,
  output logic         lsu_st_chk_valid,
  output logic         lsu_st_chk_fail,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [1:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  // verilator lint_on UNUSEDSIGNAL
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:0]  axi_awaddr,
  output logic [1:0]   axi_awid,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [22:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [22:0]  scan_out
);

  // resets
  logic rst_sync_n;
  logic hrst_sync_n;

  mdc_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (rst_sync_n)
  );

  mdc_reset_sync u_fabric_reset (
    .clk          (hclk),
    .reset_n      (hresetn),
    .test_mode    (test_mode),
    .reset_sync_n (hrst_sync_n)
  );

  // chains 20 to 22 are stitched by the flow
  assign scan_out[22:20] = 3'b000;

  // port partition
  logic                  cfg_enable;
  logic [OFFSET_W-1:0]   cfg_offset;
  logic                  viol_clear;
  logic                  viol_arm;
  logic                  viol_valid;
  logic [1:0]            viol_lane;
  logic [1:0]            viol_size;
  logic [63:0]           viol_vaddr;
  logic                  clean_stall;
  logic                  port_clean_idle;

  logic                  req_ld0_valid;
  logic [LINE_W-1:0]     req_ld0_line;
  logic [1:0]            req_ld0_entry;
  logic [TAG_W-1:0]      req_ld0_tag;
  logic                  req_ld0_fresh;
  logic                  req_ld0_block;
  logic                  req_ld1_valid;
  logic [LINE_W-1:0]     req_ld1_line;
  logic [1:0]            req_ld1_entry;
  logic [TAG_W-1:0]      req_ld1_tag;
  logic                  req_ld1_fresh;
  logic                  req_ld1_block;
  logic                  req_st_valid;
  logic [LINE_W-1:0]     req_st_line;
  logic [1:0]            req_st_entry;
  logic [META_W-1:0]     req_st_meta;
  logic                  req_st_block;
  logic [2:0]            req_older;
  logic [LANES-1:0]      req_grant;

  logic [LOAD_LANES-1:0]              ret_hold;
  logic [LOAD_LANES-1:0]              ret_hold_next;
  logic [LOAD_LANES-1:0]              ret_lane_valid;
  logic [LOAD_LANES-1:0][META_W-1:0]  ret_lane_meta;
  logic [LOAD_LANES-1:0][TAG_W-1:0]   ret_lane_tag;

  mdc_port u_port (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .lsu_ld0_valid      (lsu_ld0_valid),
    .lsu_ld0_ready      (lsu_ld0_ready),
    .lsu_ld0_vaddr      (lsu_ld0_vaddr),
    .lsu_ld0_paddr      (lsu_ld0_paddr),
    .lsu_ld0_size       (lsu_ld0_size),
    .lsu_ld0_base       (lsu_ld0_base),
    .lsu_ld0_bound      (lsu_ld0_bound),
    .lsu_ld0_tag        (lsu_ld0_tag),
    .lsu_ld0_chk_valid  (lsu_ld0_chk_valid),
    .lsu_ld0_chk_fail   (lsu_ld0_chk_fail),
    .lsu_ld0_ret_valid  (lsu_ld0_ret_valid),
    .lsu_ld0_ret_meta   (lsu_ld0_ret_meta),
    .lsu_ld0_ret_tag    (lsu_ld0_ret_tag),
    .lsu_ld1_valid      (lsu_ld1_valid),
    .lsu_ld1_ready      (lsu_ld1_ready),
    .lsu_ld1_vaddr      (lsu_ld1_vaddr),
    .lsu_ld1_paddr      (lsu_ld1_paddr),
    .lsu_ld1_size       (lsu_ld1_size),
    .lsu_ld1_base       (lsu_ld1_base),
    .lsu_ld1_bound      (lsu_ld1_bound),
    .lsu_ld1_tag        (lsu_ld1_tag),
    .lsu_ld1_chk_valid  (lsu_ld1_chk_valid),
    .lsu_ld1_chk_fail   (lsu_ld1_chk_fail),
    .lsu_ld1_ret_valid  (lsu_ld1_ret_valid),
    .lsu_ld1_ret_meta   (lsu_ld1_ret_meta),
    .lsu_ld1_ret_tag    (lsu_ld1_ret_tag),
    .lsu_st_valid       (lsu_st_valid),
    .lsu_st_ready       (lsu_st_ready),
    .lsu_st_vaddr       (lsu_st_vaddr),
    .lsu_st_paddr       (lsu_st_paddr),
    .lsu_st_size        (lsu_st_size),
    .lsu_st_base        (lsu_st_base),
    .lsu_st_bound       (lsu_st_bound),
    .lsu_st_tag         (lsu_st_tag),
    .lsu_st_chk_valid   (lsu_st_chk_valid),
    .lsu_st_chk_fail    (lsu_st_chk_fail),
    .lsu_st_meta        (lsu_st_meta),
    .cfg_enable         (cfg_enable),
    .cfg_offset         (cfg_offset),
    .viol_clear         (viol_clear),
    .viol_arm           (viol_arm),
    .viol_valid         (viol_valid),
    .viol_lane          (viol_lane),
    .viol_size          (viol_size),
    .viol_vaddr         (viol_vaddr),
    .clean_stall        (clean_stall),
    .clean_idle         (port_clean_idle),
    .req_ld0_valid      (req_ld0_valid),
    .req_ld0_line       (req_ld0_line),
    .req_ld0_entry      (req_ld0_entry),
    .req_ld0_tag        (req_ld0_tag),
    .req_ld0_fresh      (req_ld0_fresh),
    .req_ld0_block      (req_ld0_block),
    .req_ld1_valid      (req_ld1_valid),
    .req_ld1_line       (req_ld1_line),
    .req_ld1_entry      (req_ld1_entry),
    .req_ld1_tag        (req_ld1_tag),
    .req_ld1_fresh      (req_ld1_fresh),
    .req_ld1_block      (req_ld1_block),
    .req_st_valid       (req_st_valid),
    .req_st_line        (req_st_line),
    .req_st_entry       (req_st_entry),
    .req_st_meta        (req_st_meta),
    .req_st_block       (req_st_block),
    .req_older          (req_older),
    .req_grant          (req_grant),
    .ret_hold           (ret_hold),
    .ret_hold_next      (ret_hold_next),
    .ret_ld0_valid      (ret_lane_valid[0]),
    .ret_ld0_meta       (ret_lane_meta[0]),
    .ret_ld0_tag        (ret_lane_tag[0]),
    .ret_ld1_valid      (ret_lane_valid[1]),
    .ret_ld1_meta       (ret_lane_meta[1]),
    .ret_ld1_tag        (ret_lane_tag[1])
  );

  // request crossbar
  logic [BANKS-1:0]                   bank_req_credit;
  logic [BANKS-1:0][LANES-1:0]        bank_req_valid;
  logic [2*LANES-1:0]                 req_slot;
  logic [BANKS-1:0][LOAD_LANES-1:0]   bank_ret_returned;
  logic [BANKS-1:0][LOAD_LANES-1:0]   bank_ret_marked_next;

  mdc_req_xbar u_req_xbar (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .head_valid  ({req_st_valid, req_ld1_valid, req_ld0_valid}),
    .head_bank   ({req_st_line[1:0], req_ld1_line[1:0], req_ld0_line[1:0]}),
    .head_block  ({req_st_block, req_ld1_block, req_ld0_block}),
    .head_older  (req_older),
    .bank_credit (bank_req_credit),
    .bank_returned (bank_ret_returned),
    .bank_marked_next (bank_ret_marked_next),
    .grant       (req_grant),
    .bank_valid  (bank_req_valid),
    .slot        (req_slot)
  );

  // return crossbar
  logic [BANKS-1:0]                   bank_ret_valid;
  logic [BANKS-1:0]                   bank_ret_lane;
  logic [BANKS-1:0]                   bank_ret_marked;
  logic [BANKS-1:0]                   bank_ret_repeat;
  logic [BANKS-1:0][META_W-1:0]       bank_ret_meta;
  logic [BANKS-1:0][TAG_W-1:0]        bank_ret_tag;
  logic [BANKS-1:0]                   bank_ret_pop;
  logic [LOAD_LANES-1:0]              ret_busy_next;

  mdc_ret_xbar u_ret_xbar (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .bank_valid       (bank_ret_valid),
    .bank_lane        (bank_ret_lane),
    .bank_marked      (bank_ret_marked),
    .bank_repeat      (bank_ret_repeat),
    .bank_meta        (bank_ret_meta),
    .bank_tag         (bank_ret_tag),
    .bank_pop         (bank_ret_pop),
    .bank_returned    (bank_ret_returned),
    .bank_marked_next (bank_ret_marked_next),
    .busy_next        (ret_busy_next),
    .lane_hold        (ret_hold),
    .lane_hold_next   (ret_hold_next),
    .lane_valid       (ret_lane_valid),
    .lane_meta        (ret_lane_meta),
    .lane_tag         (ret_lane_tag)
  );

  // AXI4 manager
  logic [BANKS-1:0]                   miss_valid;
  logic [BANKS-1:0][BANK_LINE_W-1:0]  miss_line;
  logic [BANKS-1:0]                   miss_ready;
  logic [BANKS-1:0]                   fill_valid;
  logic [1:0][META_W-1:0]             fill_data;
  logic [BANKS-1:0]                   fill_ready;
  logic [BANKS-1:0]                   evict_push;
  logic [BANKS-1:0]                   evict_valid;
  logic [BANKS-1:0][BANK_LINE_W-1:0]  evict_line;
  logic [BANKS-1:0][127:0]            evict_data;
  logic [BANKS-1:0]                   evict_pop;
  logic [BANKS-1:0]                   wb_done;

  mdc_axi_mgr u_axi_mgr (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .miss_valid  (miss_valid),
    .miss_line   (miss_line),
    .miss_ready  (miss_ready),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_ready  (fill_ready),
    .evict_push  (evict_push),
    .evict_valid (evict_valid),
    .evict_line  (evict_line),
    .evict_data  (evict_data),
    .evict_pop   (evict_pop),
    .wb_done     (wb_done),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awid    (axi_awid),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready)
  );

  // configuration crossing
  logic        cfg_req;
  logic        cfg_write_enable;
  logic        cfg_write_offset;
  logic [35:0] cfg_data;
  logic        cfg_ack;
  logic [36:0] cfg_rdata;
  logic        clear_req;
  logic        clear_ack;
  logic        reset_notice;
  logic        notice_ack;
  logic        clean_req;
  logic        clean_ack;
  logic        clean_walk;
  logic [BANKS-1:0] bank_clean_idle;
  logic [BANKS-1:0] bank_clean_done;

  mdc_ahb_regs u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hrst_sync_n      (hrst_sync_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .core_rst_sync_n  (rst_sync_n),
    .cfg_req          (cfg_req),
    .cfg_write_enable (cfg_write_enable),
    .cfg_write_offset (cfg_write_offset),
    .cfg_data         (cfg_data),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .clear_req        (clear_req),
    .clear_ack        (clear_ack),
    .reset_notice     (reset_notice),
    .notice_ack       (notice_ack),
    .clean_req        (clean_req),
    .clean_ack        (clean_ack),
    .viol_valid       (viol_valid),
    .viol_lane        (viol_lane),
    .viol_size        (viol_size),
    .viol_vaddr       (viol_vaddr)
  );

  mdc_cfg_core u_cfg_core (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .cfg_req          (cfg_req),
    .cfg_write_enable (cfg_write_enable),
    .cfg_write_offset (cfg_write_offset),
    .cfg_data         (cfg_data),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .clear_req        (clear_req),
    .clear_ack        (clear_ack),
    .reset_notice     (reset_notice),
    .notice_ack       (notice_ack),
    .clean_req        (clean_req),
    .clean_ack        (clean_ack),
    .cfg_enable       (cfg_enable),
    .cfg_offset       (cfg_offset),
    .viol_clear       (viol_clear),
    .viol_arm         (viol_arm),
    .clean_stall      (clean_stall),
    .port_idle        (port_clean_idle),
    .clean_walk       (clean_walk),
    .bank_idle        (bank_clean_idle),
    .bank_done        (bank_clean_done)
  );

  // banks, request fields broadcast to all four
  mdc_bank u_bank0 (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .req_valid       (bank_req_valid[0]),
    .req_slot        (req_slot),
    .req_ld0_line    (req_ld0_line[LINE_W-1:2]),
    .req_ld0_entry   (req_ld0_entry),
    .req_ld0_tag     (req_ld0_tag),
    .req_ld0_fresh   (req_ld0_fresh),
    .req_ld1_line    (req_ld1_line[LINE_W-1:2]),
    .req_ld1_entry   (req_ld1_entry),
    .req_ld1_tag     (req_ld1_tag),
    .req_ld1_fresh   (req_ld1_fresh),
    .req_st_line     (req_st_line[LINE_W-1:2]),
    .req_st_entry    (req_st_entry),
    .req_st_meta     (req_st_meta),
    .req_credit      (bank_req_credit[0]),
    .ret_valid       (bank_ret_valid[0]),
    .ret_lane        (bank_ret_lane[0]),
    .ret_marked      (bank_ret_marked[0]),
    .ret_repeat      (bank_ret_repeat[0]),
    .ret_meta        (bank_ret_meta[0]),
    .ret_tag         (bank_ret_tag[0]),
    .ret_pop         (bank_ret_pop[0]),
    .ret_marked_next (bank_ret_marked_next[0]),
    .ret_busy_next   (ret_busy_next),
    .miss_valid      (miss_valid[0]),
    .miss_line       (miss_line[0]),
    .miss_ready      (miss_ready[0]),
    .fill_valid      (fill_valid[0]),
    .fill_data       (fill_data[0]),
    .fill_ready      (fill_ready[0]),
    .evict_push      (evict_push[0]),
    .evict_valid     (evict_valid[0]),
    .evict_line      (evict_line[0]),
    .evict_data      (evict_data[0]),
    .evict_pop       (evict_pop[0]),
    .wb_done         (wb_done[0]),
    .clean_walk      (clean_walk),
    .clean_idle      (bank_clean_idle[0]),
    .clean_done      (bank_clean_done[0])
  );

  mdc_bank u_bank1 (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .req_valid       (bank_req_valid[1]),
    .req_slot        (req_slot),
    .req_ld0_line    (req_ld0_line[LINE_W-1:2]),
    .req_ld0_entry   (req_ld0_entry),
    .req_ld0_tag     (req_ld0_tag),
    .req_ld0_fresh   (req_ld0_fresh),
    .req_ld1_line    (req_ld1_line[LINE_W-1:2]),
    .req_ld1_entry   (req_ld1_entry),
    .req_ld1_tag     (req_ld1_tag),
    .req_ld1_fresh   (req_ld1_fresh),
    .req_st_line     (req_st_line[LINE_W-1:2]),
    .req_st_entry    (req_st_entry),
    .req_st_meta     (req_st_meta),
    .req_credit      (bank_req_credit[1]),
    .ret_valid       (bank_ret_valid[1]),
    .ret_lane        (bank_ret_lane[1]),
    .ret_marked      (bank_ret_marked[1]),
    .ret_repeat      (bank_ret_repeat[1]),
    .ret_meta        (bank_ret_meta[1]),
    .ret_tag         (bank_ret_tag[1]),
    .ret_pop         (bank_ret_pop[1]),
    .ret_marked_next (bank_ret_marked_next[1]),
    .ret_busy_next   (ret_busy_next),
    .miss_valid      (miss_valid[1]),
    .miss_line       (miss_line[1]),
    .miss_ready      (miss_ready[1]),
    .fill_valid      (fill_valid[1]),
    .fill_data       (fill_data[1]),
    .fill_ready      (fill_ready[1]),
    .evict_push      (evict_push[1]),
    .evict_valid     (evict_valid[1]),
    .evict_line      (evict_line[1]),
    .evict_data      (evict_data[1]),
    .evict_pop       (evict_pop[1]),
    .wb_done         (wb_done[1]),
    .clean_walk      (clean_walk),
    .clean_idle      (bank_clean_idle[1]),
    .clean_done      (bank_clean_done[1])
  );

  mdc_bank u_bank2 (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .req_valid       (bank_req_valid[2]),
    .req_slot        (req_slot),
    .req_ld0_line    (req_ld0_line[LINE_W-1:2]),
    .req_ld0_entry   (req_ld0_entry),
    .req_ld0_tag     (req_ld0_tag),
    .req_ld0_fresh   (req_ld0_fresh),
    .req_ld1_line    (req_ld1_line[LINE_W-1:2]),
    .req_ld1_entry   (req_ld1_entry),
    .req_ld1_tag     (req_ld1_tag),
    .req_ld1_fresh   (req_ld1_fresh),
    .req_st_line     (req_st_line[LINE_W-1:2]),
    .req_st_entry    (req_st_entry),
    .req_st_meta     (req_st_meta),
    .req_credit      (bank_req_credit[2]),
    .ret_valid       (bank_ret_valid[2]),
    .ret_lane        (bank_ret_lane[2]),
    .ret_marked      (bank_ret_marked[2]),
    .ret_repeat      (bank_ret_repeat[2]),
    .ret_meta        (bank_ret_meta[2]),
    .ret_tag         (bank_ret_tag[2]),
    .ret_pop         (bank_ret_pop[2]),
    .ret_marked_next (bank_ret_marked_next[2]),
    .ret_busy_next   (ret_busy_next),
    .miss_valid      (miss_valid[2]),
    .miss_line       (miss_line[2]),
    .miss_ready      (miss_ready[2]),
    .fill_valid      (fill_valid[2]),
    .fill_data       (fill_data[0]),
    .fill_ready      (fill_ready[2]),
    .evict_push      (evict_push[2]),
    .evict_valid     (evict_valid[2]),
    .evict_line      (evict_line[2]),
    .evict_data      (evict_data[2]),
    .evict_pop       (evict_pop[2]),
    .wb_done         (wb_done[2]),
    .clean_walk      (clean_walk),
    .clean_idle      (bank_clean_idle[2]),
    .clean_done      (bank_clean_done[2])
  );

  mdc_bank u_bank3 (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .req_valid       (bank_req_valid[3]),
    .req_slot        (req_slot),
    .req_ld0_line    (req_ld0_line[LINE_W-1:2]),
    .req_ld0_entry   (req_ld0_entry),
    .req_ld0_tag     (req_ld0_tag),
    .req_ld0_fresh   (req_ld0_fresh),
    .req_ld1_line    (req_ld1_line[LINE_W-1:2]),
    .req_ld1_entry   (req_ld1_entry),
    .req_ld1_tag     (req_ld1_tag),
    .req_ld1_fresh   (req_ld1_fresh),
    .req_st_line     (req_st_line[LINE_W-1:2]),
    .req_st_entry    (req_st_entry),
    .req_st_meta     (req_st_meta),
    .req_credit      (bank_req_credit[3]),
    .ret_valid       (bank_ret_valid[3]),
    .ret_lane        (bank_ret_lane[3]),
    .ret_marked      (bank_ret_marked[3]),
    .ret_repeat      (bank_ret_repeat[3]),
    .ret_meta        (bank_ret_meta[3]),
    .ret_tag         (bank_ret_tag[3]),
    .ret_pop         (bank_ret_pop[3]),
    .ret_marked_next (bank_ret_marked_next[3]),
    .ret_busy_next   (ret_busy_next),
    .miss_valid      (miss_valid[3]),
    .miss_line       (miss_line[3]),
    .miss_ready      (miss_ready[3]),
    .fill_valid      (fill_valid[3]),
    .fill_data       (fill_data[1]),
    .fill_ready      (fill_ready[3]),
    .evict_push      (evict_push[3]),
    .evict_valid     (evict_valid[3]),
    .evict_line      (evict_line[3]),
    .evict_data      (evict_data[3]),
    .evict_pop       (evict_pop[3]),
    .wb_done         (wb_done[3]),
    .clean_walk      (clean_walk),
    .clean_idle      (bank_clean_idle[3]),
    .clean_done      (bank_clean_done[3])
  );

endmodule

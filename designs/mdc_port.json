{
  "top": "mdc_port",
  "files": [
    "rtl/mdc_pkg.sv",
    "rtl/mdc_port_range_check.sv",
    "rtl/mdc_port_lane_queue.sv",
    "rtl/mdc_port_request_lane.sv",
    "rtl/mdc_port_return_lane.sv",
    "rtl/mdc_port_violation.sv",
    "rtl/mdc_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "spec": "doc/spec.rst",
  "model": "model/mdc_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "mdc_tb",
    "files": [
      "rtl/mdc_sync.sv",
      "rtl/mdc_clock_gate.sv",
      "rtl/mdc_sram_256x128.sv",
      "rtl/mdc_sram_128x64.sv",
      "rtl/mdc_bank_queue.sv",
      "rtl/mdc_bank_state.sv",
      "rtl/mdc_bank_miss.sv",
      "rtl/mdc_bank_replay.sv",
      "rtl/mdc_bank_evict.sv",
      "rtl/mdc_bank_fill.sv",
      "rtl/mdc_bank_ret_fifo.sv",
      "rtl/mdc_bank.sv",
      "rtl/mdc_reset_sync.sv",
      "rtl/mdc_req_xbar.sv",
      "rtl/mdc_ret_xbar.sv",
      "rtl/mdc_axi_mgr.sv",
      "rtl/mdc_ahb_regs.sv",
      "rtl/mdc_cfg_core.sv",
      "rtl/mdc_top.sv",
      "model/mdc_ref_model.sv",
      "tb/mdc_tb_scoreboard.sv",
      "tb/mdc_tb_lsu.sv",
      "tb/mdc_tb_l2.sv",
      "tb/mdc_tb_ahb.sv",
      "tb/mdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=misses +seed=5",
      "+test=bank_full+replay_parked+replay_evicted",
      "+test=core_reset",
      "+test=fabric_reset+clean_reset",
      "+test=registers+clean_basic",
      "+test=violations",
      "+test=enable_off+clean_drain",
      "+test=axi_random",
      "+test=axi_random+clean_traffic +seed=1",
      "+test=latency+returns+return_slots+return_own_marked+return_yield+return_fill_wait+limit_wait_enable_off"
    ]
  },
  "flow": {
    "config": "flow/mdc_port/config.mk",
    "sdc": [
      "constraints/mdc_port.func.sdc"
    ]
  }
}

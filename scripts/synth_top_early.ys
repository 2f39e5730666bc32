# netlist of the top's own logic for signoff run --early in CI, partitions kept as black boxes;
# the flow's own synthesis (mk/top.mk) needs the partitions' placed views, which CI does not build
read_liberty -lib build/ci/libs/icg.lib
read_liberty -lib build/ci/libs/fakeram_256x128.lib
read_liberty -lib build/ci/libs/fakeram7_128x64.lib
read_slang --ignore-assertions --blackboxed-module mdc_bank --blackboxed-module mdc_port rtl/mdc_pkg.sv rtl/mdc_sync.sv rtl/mdc_clock_gate.sv rtl/mdc_sram_256x128.sv rtl/mdc_sram_128x64.sv rtl/mdc_bank_queue.sv rtl/mdc_bank_state.sv rtl/mdc_bank_miss.sv rtl/mdc_bank_replay.sv rtl/mdc_bank_evict.sv rtl/mdc_bank_fill.sv rtl/mdc_bank_ret_fifo.sv rtl/mdc_bank.sv rtl/mdc_port_range_check.sv rtl/mdc_port_lane_queue.sv rtl/mdc_port_request_lane.sv rtl/mdc_port_return_lane.sv rtl/mdc_port_violation.sv rtl/mdc_port.sv rtl/mdc_reset_sync.sv rtl/mdc_req_xbar.sv rtl/mdc_ret_xbar.sv rtl/mdc_axi_mgr.sv rtl/mdc_ahb_regs.sv rtl/mdc_cfg_core.sv rtl/mdc_top.sv --top mdc_top
hierarchy -top mdc_top
synth -top mdc_top -flatten
dfflibmap -liberty build/ci/libs/seq.lib
abc -liberty build/ci/libs/ao.lib -liberty build/ci/libs/invbuf.lib -liberty build/ci/libs/oa.lib -liberty build/ci/libs/simple.lib
opt_clean -purge
write_verilog -noattr build/ci/mdc_top_early.v

include = "signoff/mdc_top.limits.toml"
design = "designs/mdc_top.json"
patience = 4

# revision B is judged with -D revision=B and its own --out folder; the partitions' flow variant is
# base unless an experiment is judged (-D variant=NAME)
[vars]
revision = "A"
variant = "base"

[files]
synth = "build/flow/results/asap7/mdc_top/$revision/1_2_yosys.v"
odb = "build/flow/results/asap7/mdc_top/$revision/6_final.odb"
gds = "build/flow/results/asap7/mdc_top/$revision/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# hardened partitions, from their routed databases; the timing views are written one corner a session,
# and the typical one serves power and IR analysis. The LEF is the abstract of the routed partition that
# the top was routed with, and its obstructions are checked against the routed layout by drc and lvs on
# the merged GDS.
[[macro]]
name = "mdc_bank"
lef = "build/flow/results/asap7/mdc_bank/$variant/mdc_bank.lef"
gds = "build/flow/results/asap7/mdc_bank/$variant/6_final.gds"
lib = { slow = "build/flow/results/asap7/mdc_bank/$variant/mdc_bank_slow.lib", fast = "build/flow/results/asap7/mdc_bank/$variant/mdc_bank_fast.lib", typical = "build/flow/results/asap7/mdc_bank/$variant/mdc_bank_typical.lib" }
report = "build/signoff/mdc_bank/report.json"

[[macro]]
name = "mdc_port"
lef = "build/flow/results/asap7/mdc_port/$variant/mdc_port.lef"
gds = "build/flow/results/asap7/mdc_port/$variant/6_final.gds"
lib = { slow = "build/flow/results/asap7/mdc_port/$variant/mdc_port_slow.lib", fast = "build/flow/results/asap7/mdc_port/$variant/mdc_port_fast.lib", typical = "build/flow/results/asap7/mdc_port/$variant/mdc_port_typical.lib" }
report = "build/signoff/mdc_port/report.json"

# scan ports, and the functional ports in the shift mode, keep the budgets the SDC gives them
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "lsu_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# scan is swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"

# clock domain crossings, as the specification has them (section Registers, crossings, resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.clear_req", "u_ahb_regs.clean_req", "u_ahb_regs.notice_ack",
        "u_cfg_core.cfg_ack", "u_cfg_core.clear_ack", "u_cfg_core.clean_ack", "u_cfg_core.reset_notice", "u_port.viol_valid"]
reason = "four-phase handshake levels and the violation record's valid, each through an mdc_sync in the other domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.u_sync.stage1"]
reason = "raw fabric reset into its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.caught_q"]
reason = "caught_q takes hresetn only as a condition of the catch of a transfer until hrst_sync_n follows; when hresetn falls, hrst_sync_n is still high, and when it rises no manager has a transfer on the bus, so either way the flop loads 0 whatever hresetn is"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
reason = "raw core reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.q"]
reason = "the core domain's reset, seen in hclk through a synchronizer so that transfers during a core reset end in ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_write_offset", "u_ahb_regs.cfg_write_enable", "u_ahb_regs.cfg_data"]
reason = "held on the fabric side from before cfg_req rises until cfg_ack is seen; the core takes them when its synchronized cfg_req rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.cfg_rdata", "u_port.viol_lane", "u_port.viol_size", "u_port.viol_vaddr"]
reason = "held on the core side while the fabric side reads them: read data until cfg_ack falls, the violation record while its synchronized valid is high"

# Charmeuse-MDC interface, section Top ports: fields that the AXI4 manager and the AHB-Lite registers hold
# constant or leave unread by design
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
         "axi_arburst", "axi_arlen", "axi_arsize", "axi_awburst", "axi_awid", "axi_awlen", "axi_awsize", "axi_wstrb"]
reason = "addresses are line-aligned, every burst is two full-width INCR beats, writes use AWID 0 and every strobe"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "axi_bid", "axi_bresp", "axi_rlast", "axi_rresp"]
reason = "responses come in AW order and are not checked, beats are counted, and NONSEQ and SEQ transfers are taken alike"

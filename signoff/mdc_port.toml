include = "signoff/mdc_port.limits.toml"
design = "designs/mdc_port.json"

# the flow's variant folder, base unless an experiment is judged (-D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/mdc_port/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mdc_port/$variant/6_final.odb"
gds = "build/flow/results/asap7/mdc_port/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdc_port.shift.sdc"]

# the team's partition budgets, as constraints/mdc_port.func.sdc derives them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "lsu_*"
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]

[[timing.port]]
name = "req_grant*"
input_ns = [0.0, 0.585]

[[timing.port]]
name = "req_*"
output_ns = [0.0, 0.7]

[[timing.port]]
name = "ret_hold*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.7]

[[timing.port]]
name = "cfg_offset*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "clean_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "viol_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_sync_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# the top's bench instantiates the banks, so their SRAMs need models here too
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# scan is swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"

# Charmeuse-MDC interface, section Top ports: the metadata address drops paddr[47] and paddr[2:0], and stores
# return nothing, so their tag is not used
[[allow]]
what = "unread_input"
names = ["lsu_ld0_paddr[0]", "lsu_ld0_paddr[1]", "lsu_ld0_paddr[2]", "lsu_ld0_paddr[47]",
         "lsu_ld1_paddr[0]", "lsu_ld1_paddr[1]", "lsu_ld1_paddr[2]", "lsu_ld1_paddr[47]",
         "lsu_st_paddr[0]", "lsu_st_paddr[1]", "lsu_st_paddr[2]", "lsu_st_paddr[47]",
         "lsu_st_tag[0]", "lsu_st_tag[1]", "lsu_st_tag[2]", "lsu_st_tag[3]", "lsu_st_tag[4]", "lsu_st_tag[5]"]
reason = "the specification leaves these bits unused: the shadow address is built from paddr[46:3], and a store returns no data"

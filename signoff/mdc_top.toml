include = "signoff/mdc_top.limits.toml"
design = "designs/mdc_top.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mdc_top/A/1_2_yosys.v"
odb = "build/flow/results/asap7/mdc_top/A/6_final.odb"
gds = "build/flow/results/asap7/mdc_top/A/6_final.gds"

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

# hardened partitions; their abstracts, GDS and timing views join once they are routed
[[macro]]
name = "mdc_bank"

[[macro]]
name = "mdc_port"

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

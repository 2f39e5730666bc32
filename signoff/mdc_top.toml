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

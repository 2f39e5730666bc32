include = "signoff/mdc_bank.limits.toml"
design = "designs/mdc_bank.json"

[files]
synth = "build/flow/results/asap7/mdc_bank/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mdc_bank/base/6_final.odb"
gds = "build/flow/results/asap7/mdc_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdc_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

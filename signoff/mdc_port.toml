include = "signoff/mdc_port.limits.toml"
design = "designs/mdc_port.json"

[files]
synth = "build/flow/results/asap7/mdc_port/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mdc_port/base/6_final.odb"
gds = "build/flow/results/asap7/mdc_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdc_port.shift.sdc"]

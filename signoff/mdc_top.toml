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

# hardened partitions, from their routed databases; the timing views are written one corner a session,
# and the typical one serves power and IR analysis
[[macro]]
name = "mdc_bank"
lef = "build/flow/results/asap7/mdc_bank/base/mdc_bank.lef"
gds = "build/flow/results/asap7/mdc_bank/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/mdc_bank/base/mdc_bank_slow.lib", fast = "build/flow/results/asap7/mdc_bank/base/mdc_bank_fast.lib", typical = "build/flow/results/asap7/mdc_bank/base/mdc_bank_typical.lib" }
report = "build/signoff/mdc_bank/report.json"

[[macro]]
name = "mdc_port"
lef = "build/flow/results/asap7/mdc_port/base/mdc_port.lef"
gds = "build/flow/results/asap7/mdc_port/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/mdc_port/base/mdc_port_slow.lib", fast = "build/flow/results/asap7/mdc_port/base/mdc_port_fast.lib", typical = "build/flow/results/asap7/mdc_port/base/mdc_port_typical.lib" }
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

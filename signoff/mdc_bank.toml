include = "signoff/mdc_bank.limits.toml"
design = "designs/mdc_bank.json"

# the flow's variant folder, base unless an experiment is judged (-D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/mdc_bank/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mdc_bank/$variant/6_final.odb"
gds = "build/flow/results/asap7/mdc_bank/$variant/6_final.gds"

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

# the team's partition budgets, as constraints/mdc_bank.func.sdc derives them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "req_valid*"
input_ns = [0.0, 0.65]

[[timing.port]]
name = "req_slot*"
input_ns = [0.0, 0.65]

[[timing.port]]
name = "req_credit"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.65]

[[timing.port]]
name = "ret_pop"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "ret_marked_next*"
output_ns = [0.0, 0.78]

[[timing.port]]
name = "ret_busy_next*"
input_ns = [0.0, 0.72]

[[timing.port]]
name = "ret_*"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "miss_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "evict_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "wb_done"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "clean_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_sync_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan is swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"

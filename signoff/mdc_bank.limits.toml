kind = "block"
kit = "asap7"

# planned 22,000 cells; synthesis may hold 1.5 times this, twice the plan
cells = 29333

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# sram power at full rate, added for the drop analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

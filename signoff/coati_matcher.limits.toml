# Matcher partition limits
kind = "block"
kit = "asap7"

# Twice the planned partition size
cells = 48000

# Partition share of the static drop budget at full load
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# SRAMs enabled every cycle
[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.0

# Matcher partition limits
kind = "block"
kit = "asap7"

# Twice the partition's size at first synthesis (9,810 cells), which
# replaced the planned 24,000
cells = 20000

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

# SRAM power needs no addition here. The SRAM Liberty charges 1.345 pJ on
# each clock edge, about 2.8 mW per SRAM clocked every cycle, which is above
# the specification's 1.5 mW (256x64) and 1.0 mW (256x32) when enabled
# every cycle. A figure added on top would count each SRAM twice.

# Outline at the specification's 52% utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
min = 17900
max = 18700

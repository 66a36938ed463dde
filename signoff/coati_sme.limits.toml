# Engine top limits
kind = "block"
kit = "asap7"

# Twice the size of the top's own logic at first synthesis (28,859 cells),
# which replaced the planned 15,000
cells = 58000

# Top share of the static drop budget at full load
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["egress_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["core_clk", "egress_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Ingress interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Egress interface
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The SRAM Liberty charges 1.345 pJ on each clock edge, about 2.8 mW per
# SRAM clocked every cycle. That is above the specification's 1.5 mW for a
# 256x64, so nothing is added for it, and 0.2 mW short of its 3.0 mW for
# the 2048x39 pattern table, so that much is added to the table.
[power.macro_mw]
fakeram7_2048x39 = 0.2

# Sustained throughput
[[goal]]
figure = "bench_bytes_per_cycle"
min = 7.99

# Outline of four partitions, their channels and the band, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 161000

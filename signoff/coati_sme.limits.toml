# Engine top limits
kind = "block"
kit = "asap7"

# Twice the planned size of the top's own logic
cells = 30000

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

# SRAMs enabled every cycle
[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_2048x39 = 3.0

# Sustained throughput
[[goal]]
figure = "bench_bytes_per_cycle"
min = 7.99

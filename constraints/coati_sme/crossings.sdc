# Engine clock crossings and resets

# Only the egress FIFO crosses between the clocks: its Gray pointers and
# the reset bridge handshake into two-flop synchronizers, and its entries,
# which the read side uses only after the pointer says they are written.
# Each crossing is bounded to the faster period, which keeps the skew
# between Gray bits under one cycle of either synchronizer.
set crossing_bound [expr {min($core_period, $egress_period)}]

# Bound the write side into the egress domain, pointers, handshake and entries.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks egress_clk]
# No hold check into the egress synchronizers, whose first stage may go metastable.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks egress_clk]

# Bound the read pointer and handshake back into the core domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks egress_clk] -to [get_clocks core_clk]
# No hold check into the core synchronizers, whose first stage may go metastable.
set_false_path -hold -from [get_clocks egress_clk] -to [get_clocks core_clk]

# Both resets are asserted asynchronously and enter through two-flop
# synchronizers, so they get a bound of one period and no hold check.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival egress_clk] 0 [get_ports egress_rst_n]

# Bound the core reset to one core period, since it is asynchronous.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset synchronizer takes the metastability, so no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# Bound the egress reset to one egress period, since it is asynchronous.
set_max_delay $egress_period -ignore_clock_latency -from [get_ports egress_rst_n]
# The egress reset synchronizer takes the metastability, so no hold check.
set_false_path -hold -from [get_ports egress_rst_n]

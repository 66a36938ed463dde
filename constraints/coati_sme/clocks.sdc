# Engine clocks

# core and egress clocks, asynchronous to each other
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name egress_clk -period $egress_period [get_ports egress_clk]

# margins
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $egress_period}] [get_clocks egress_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk egress_clk}]

# cell and net variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs get 10% each way instead.
foreach ram {fakeram_256x64 fakeram7_2048x39} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$ram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$ram]
}

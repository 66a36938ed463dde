# Matcher functional mode

set core_period 1000
source constraints/coati_matcher/core_clock.sdc

# drivers, the clock's too
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
source constraints/coati_matcher/drive.sdc

# Scan shift is off in functional operation, so the test inputs are held low.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/coati_matcher/interfaces.sdc

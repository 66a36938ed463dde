# Matcher scan shift mode

set core_period 10000
source constraints/coati_matcher/core_clock.sdc

# drivers, the clock's too
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
source constraints/coati_matcher/drive.sdc

# Shift mode holds scan enable high to shift the chains.
set_case_analysis 1 [get_ports scan_en]
# Test mode forces the clock gates open and the resets inactive.
set_case_analysis 1 [get_ports test_mode]

# Every port gets half the shift period, the chains as well.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$core_side -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_side -max 5000 [all_outputs]
set_output_delay {*}$core_side -min 0 [all_outputs]

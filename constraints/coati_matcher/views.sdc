# Matcher timing views

# The clock port gets no driving cell here. write_timing_model would count
# that cell into every arc of the view, and the top drives the pin itself.
set core_period 1000
source constraints/coati_matcher/core_clock.sdc
source constraints/coati_matcher/drive.sdc

# Scan shift is off in functional operation, so the test inputs are held low.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/coati_matcher/interfaces.sdc

# Matcher timing views

# The clock port gets no driving cell here. write_timing_model would count
# that cell into every arc of the view, and the top drives the pin itself.
set core_period 1000
source constraints/coati_matcher/core_clock.sdc
# The views state nominal delays. The top applies its own early and late
# derates to every cell it times, the partitions' views included (sign-off
# holds it to 5% on each), so an arc written under the partition's derates
# would carry them twice: at FF the view's clock-to-output was 0.9975 of
# nominal at the top against 0.95 in flat timing, and hid a hold miss of
# 1.0 ps on a partition output that flat timing found. The SRAMs' 10%
# goes with the rest: an arc through an SRAM would get the top's 5%.
unset_timing_derate
source constraints/coati_matcher/drive.sdc

# Scan shift is off in functional operation, so the test inputs are held low.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/coati_matcher/interfaces.sdc

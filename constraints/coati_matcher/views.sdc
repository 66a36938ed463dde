# Matcher timing views

# The clock port gets no driving cell here. write_timing_model would count
# that cell into every arc of the view, and the top drives the pin itself.
set core_period 1000
source constraints/coati_matcher/core_clock.sdc
# The views state nominal delays: the top applies its own early and late
# derates to every cell it times, the partitions' views included. The
# derates are unset here so that the views cannot carry them as well;
# write_timing_model gave the same tables with them set (the builds of
# commits 7974bf7 and b6e0898, runs/coati_sme_backend.rst).
unset_timing_derate
source constraints/coati_matcher/drive.sdc

# Scan shift is off in functional operation, so the test inputs are held low.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/coati_matcher/interfaces.sdc

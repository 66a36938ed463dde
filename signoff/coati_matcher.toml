include = "signoff/coati_matcher.limits.toml"
design = "designs/coati_matcher.json"

[files]
synth = "build/flow/coati_matcher/results/1_2_yosys.v"
odb = "build/flow/coati_matcher/results/6_final.odb"
gds = "build/flow/coati_matcher/results/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/coati_matcher/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/coati_matcher/scan_shift.sdc"]

# The back end swaps every flop for a scan flop after the floorplan and
# stitches the chains after placement (scripts/scan_stitch.tcl), so the
# chains are compared with scan_en held at 0, and scan_out, which the RTL
# ties low, is not compared.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# test_mode is a port of every partition so that the top drives one test
# signal to all of them (doc/interface.rst); the partition has no reset
# synchronizer or other logic that test mode must hold, and its clock
# gates take scan_en, so nothing inside reads it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no logic that test mode holds; its clock gates take scan_en"

# Power of the workload run's steady stream, as make power-ratios finds it:
# from the first offered byte to the end of the stream, less 10% at each
# end. The whole run would count the configuration writes before it.
[power]
workload = "test=workload"
from_ns = 1792
to_ns = 3788

# Port budgets of the partition, from the top's wiring to each interface
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["lane_in_valid*", "lane_in_data*", "lane_in_last*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["lane_in_ready*", "lane_in_idle*"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["handoff_valid", "handoff_data*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["handoff_ready"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["report_valid*", "report_data*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["report_ready*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan shift gives every port half the shift period.
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

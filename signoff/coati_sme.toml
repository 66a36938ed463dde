include = ["signoff/coati_sme.limits.toml", "signoff/coati_sme_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/coati_sme/results/1_2_yosys.v"
odb = "build/flow/coati_sme/results/6_final.odb"
gds = "build/flow/coati_sme/results/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "coati_matcher"
lef = "build/views/coati_matcher.lef"
gds = "build/views/coati_matcher.gds"
lib = { slow = "build/views/coati_matcher_SS.lib", typical = "build/views/coati_matcher_TT.lib", fast = "build/views/coati_matcher_FF.lib" }
# the partition's own whole run (make coati_matcher-signoff), on the same GDS
report = "build/backend/signoff_matcher/report.json"

[[mode]]
name = "func"
sdc = ["constraints/coati_sme/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/coati_sme/scan_shift.sdc"]

# The back end swaps every flop for a scan flop after the floorplan and
# stitches chains 8 and 9 after placement, so the top is compared with
# scan_en held at 0, and the scan outputs, which the RTL ties low, are not
# compared.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Clock domain crossings: only the egress FIFO and its reset bridge cross
# between core_clk and egress_clk (doc/plan.rst, Clocks and resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.write_gray", "u_egress_fifo.read_gray"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_bridge.core_state", "u_reset_bridge.acknowledge", "u_reset_bridge.wants_clear"]
reason = "clear handshake levels, each from one flop into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.g_storage*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "egress_rst_n"]
modes = ["func"]
reason = "asynchronous resets into two-flop reset synchronizers"

# Every record is a packet of one beat: the interface specification holds
# m_axis_tlast high with every record (doc/interface.rst, Engine top ports).
[[allow]]
what = "constant_output"
names = ["m_axis_tlast"]
reason = "each match record is a one-beat packet, so TLAST is high with every record"

# Power of the workload run's active span, which the bench prints, so
# that the configuration beats before it don't count.
# The top bench with core resets that fall at a given cycle, generated from
# it by scripts/reset_bench.py: configuration writes that a core reset cuts,
# on an idle engine, with records still to leave and with a walk waiting on
# the written level.
[[extra_bench]]
top = "coati_sme_reset_tb"
files = ["tb/coati_sme_reset_tb.sv"]
plusargs = ["+test=config_reset_idle", "+test=config_reset_drain", "+test=config_reset_walk"]

[power]
workload = "test=workload"
from_ns = "active_start_ns"
to_ns = "active_end_ns"

# Test ports in functional operation: scan_en and test_mode are held by
# case analysis, and the chains are unused, so scan_in is held still,
# scan_out is not sampled, and both get little external delay
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.05]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.05]

# Scan shift gives every port half the shift period.
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

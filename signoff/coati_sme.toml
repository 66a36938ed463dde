include = "signoff/coati_sme.limits.toml"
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

[[mode]]
name = "func"
sdc = ["constraints/coati_sme/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/coati_sme/scan_shift.sdc"]

[power]
workload = "test=workload"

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

[power]
workload = "test=workload"

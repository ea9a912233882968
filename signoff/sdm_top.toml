include = "signoff/sdm_top.limits.toml"
design = "design.json"

[files]
synth = "build/sdm_top/synth.v"
def = "build/sdm_top/final.def"
gds = "build/sdm_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sdm_top.case_func.sdc", "constraints/sdm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_top.case_shift.sdc", "constraints/sdm_top.shift.sdc"]

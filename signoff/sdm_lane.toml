include = "signoff/sdm_lane.limits.toml"
design = "designs/sdm_lane.json"

[files]
synth = "build/sdm_lane/synth.v"
def = "build/sdm_lane/final.def"
gds = "build/sdm_lane/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

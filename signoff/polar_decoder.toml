include = "signoff/polar_decoder.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/polar_decoder/base/1_synth.v"
odb = "build/flow/results/asap7/polar_decoder/base/6_final.odb"
gds = "build/flow/results/asap7/polar_decoder/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

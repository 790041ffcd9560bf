include = "signoff/polar_decoder.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/polar_decoder/base/1_2_yosys.v"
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

# Scan flops are swapped in at the floorplan and stitched into nine chains after global placement.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into nine chains after global placement; the RTL ties scan_out to 0"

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

# Clock-domain crossings, as the specification's "Clocks, resets and crossings" lists them
[[crossing]]
scheme = "synchroniser"
from = ["crossing.config_acknowledge", "crossing.config_need", "crossing.config_request", "crossing.status_acknowledge", "crossing.status_request"]
reason = "levels of the two four-phase handshakes (configuration to the core, status to APB), each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["crossing.config_holding"]
to = ["crossing.cfg_es_en", "crossing.cfg_iter_cap", "crossing.cfg_norm"]
reason = "the configuration holding word is stable from the request edge to the acknowledge; the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["crossing.status_holding"]
to = ["crossing.latest_count", "crossing.latest_status"]
reason = "the status holding word is stable from the request edge to the acknowledge; APB loads it only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.first_stage", "core_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["apb_reset_sync.first_stage", "apb_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the APB domain's reset synchronizer"

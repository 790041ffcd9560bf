include = "signoff/polar_decoder.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/polar_decoder/base/1_2_yosys.v"
odb = "build/flow/results/asap7/polar_decoder/eco/6_final.odb"
gds = "build/flow/results/asap7/polar_decoder/eco/6_final.gds"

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

# Bits that the register map leaves unused (interface, "Registers")
[[allow]]
what = "constant_output"
names = ["apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field above bit 19, so these read-data bits are always 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write-data bits outside the CONFIG fields [5:0], [10:8] and [16] ignore writes, and no other register is writable"

include = "signoff/zdec.limits.toml"
design = "designs/zdec.json"
patience = 3

[files]
synth = "build/zdec/synth/synth.v"
def = "build/zdec/final.def"
gds = "build/zdec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zdec_shift.sdc"]

[[macro]]
name = "zdec_lane"
lef = "build/zdec_lane/views/zdec_lane.lef"
gds = "build/zdec_lane/final.gds"
lib = { slow = "build/zdec_lane/views/zdec_lane_ss.lib", typical = "build/zdec_lane/views/zdec_lane_tt.lib", fast = "build/zdec_lane/views/zdec_lane_ff.lib" }
report = "build/signoff/zdec_lane/report.json"

[[macro]]
name = "sram2p_128x64"
lef = "macros/sram2p_128x64.lef"
lib = { typical = "macros/sram2p_128x64_tt.lib" }
model = ["macros/sram2p_128x64.sv"]

[[macro]]
name = "sram2p_64x64"
lef = "macros/sram2p_64x64.lef"
lib = { typical = "macros/sram2p_64x64_tt.lib" }
model = ["macros/sram2p_64x64.sv"]

[sim]
models = ["tb/models/ICGx2_ASAP7_75t_R.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets enter through two-stage synchronizers in their own domains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

# scan ports carry nothing in functional mode, so the outside keeps only 50 ps
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

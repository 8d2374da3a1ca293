include = "signoff/zdec_lane_1200.limits.toml"
design = "designs/zdec_lane_1200.json"
patience = 2

# the grade's layouts; -D layouts=build times those of the 1.05 GHz grade against these limits
[vars]
layouts = "build/grade_1200"

[files]
synth = "$layouts/zdec_lane/synth/synth.v"
def = "$layouts/zdec_lane/final.def"
gds = "$layouts/zdec_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zdec_lane_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zdec_lane_1200_shift.sdc"]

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

# the link is registered at both ends, and the top's floorplan leaves the lane
# 55% of the period for the link wires and the top's flip-flops; the scan
# ports are wired like the link
[[timing.port]]
name = ["in_*", "out_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["in_last"]
reason = "the lane finds each block's trailer from the word count in its header; in_last marks the trailer for the link's own checks and feeds only an assertion in the lane"

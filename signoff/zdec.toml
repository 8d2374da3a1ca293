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
scheme = "synchroniser"
from = ["u_control.u_apb_regs.snap_req", "u_control.u_settings_receiver.fetch_request",
        "u_control.u_settings_receiver.settings_ack", "u_control.u_settings_sender.settings_req",
        "u_control.u_snapshot.snap_ack"]
reason = "requests and acknowledges of the settings and counter-snapshot handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_settings_sender.settings_word"]
to = ["u_control.u_settings_receiver.minexp", "u_control.u_settings_receiver.stop"]
reason = "the settings word holds still from its request to its acknowledge, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_snapshot.snapshot", "u_control.u_snapshot.snap_loaded"]
to = ["prdata", "pslverr"]
reason = "the snapshot and its flag hold still from the acknowledge to the next request, and a read returns them only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets enter through two-stage synchronizers in their own domains; presetn also clears the two-stage start guard of the settings handshake, which it releases through the guard's two flip-flops; the guard's fall reaches only the request, the pending flag and the write state, which the synchronized reset sets two edges later, and never the settings word, so the core takes the previous word or the written one whole"

[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]",
         "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]",
         "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the widest writable field, MINEXP, holds bits 11:0, and writes ignore the rest of pwdata"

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

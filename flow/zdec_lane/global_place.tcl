source flow/common/setup.tcl
source flow/common/scan.tcl
flow_begin zdec_lane
load_stage scan_swap

pad_cells $deposit_pattern $deposit_padding

global_placement -timing_driven -density $place_density
stitch_scan_chains
save_stage global_place

source flow/common/setup.tcl
source flow/common/scan.tcl
flow_begin zdec
load_stage scan_swap

global_placement -timing_driven -density $place_density
stitch_scan_chains
save_stage global_place

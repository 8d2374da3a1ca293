source flow/common/setup.tcl
source flow/common/scan.tcl
flow_begin zdec
load_stage pdn

swap_scan_flops
global_connect
save_stage scan_swap

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
flow_begin zdec
load_stage scan_swap

global_placement -timing_driven -density $place_density

# spare islands go in after the placer and before the chains, which leave them out
add_spare_islands $spare_units $spare_grid $spare_keepouts
write_spare_record global_place
stitch_scan_chains
save_stage global_place

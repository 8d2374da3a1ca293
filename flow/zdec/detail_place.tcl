source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
flow_begin zdec
load_stage global_place

# scan_en is held by case analysis, so its tree needs -case_ports
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement
fix_spares
improve_placement
check_placement -verbose

estimate_parasitics -placement
write_reports placed
write_spare_record detail_place
write_db $out/detail_place.odb
write_def $out/placed.def

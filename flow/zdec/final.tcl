source flow/common/setup.tcl
source flow/common/corners.tcl
flow_begin zdec
set ::clock_tree_built 1
load_corners route

# fill in each threshold flavour, without decaps, whose metal can break spacing to wires after routing
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# databases before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
drt::check_drc -output_file $out/reports/final_drc.rpt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
write_reports final
corner_summary final
report_clock_skew > $out/reports/final.skew.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner >> $out/reports/final.skew.rpt
}

source flow/common/setup.tcl

set corner [string toupper [env_or SDF_CORNER SS]]
set netlist [env_or SDF_NETLIST build/zdec/final.v]
set spef [env_or SDF_SPEF build/zdec/final.spef]
set lane_views [env_or SDF_LANE_VIEWS build/zdec_lane/views]
set sdc_file [env_or SDF_SDC constraints/zdec_func.sdc]
set out [env_or SDF_OUT build/sdf/zdec_[string tolower $corner].sdf]
foreach file [list $netlist $spef $sdc_file] {
  if {![file readable $file]} {
    error "write_sdf: cannot read $file"
  }
}
file mkdir [file dirname $out]

# cells and lane view at the corner
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty [macro_lib $lane_views zdec_lane $corner]

read_verilog $netlist
link_design zdec
read_spef $spef
report_parasitic_annotation

# the constraints give the port drive and load; the built tree is timed with its wires
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# preset and clear arcs are off by default and would go out as zero delays, among them the start
# guard's fall from presetn
set sta_preset_clear_arcs_enabled 1

write_sdf -digits 4 -no_timestamp $out
puts "write_sdf: $out at $corner"

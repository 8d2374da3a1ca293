source flow/common/setup.tcl
flow_begin zdec_lane
set corner [string toupper [env_or FLOW_CORNER ss]]
set views $lane_views
file mkdir $views

read_views $corner
read_db $out/detail_place.odb

# the arcs must not carry the slow library's port driver, and the top derates them itself
set source [open $sdc_file]
set sdc [open $views/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {set_driving_cell|set_timing_derate} $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $views/abstract.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set tag [string tolower $corner]
write_timing_model -library_name zdec_lane_$tag $views/zdec_lane_$tag.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/zdec_lane.lef
}

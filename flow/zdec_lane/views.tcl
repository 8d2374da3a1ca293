source flow/common/setup.tcl
flow_begin zdec_lane
set corner [string toupper [env_or FLOW_CORNER ss]]
set views $lane_views
file mkdir $views

# one corner a session, since with several loaded every view takes the slow clock-to-output
read_views $corner
read_db $out/final.odb

# the arcs must not carry the slow library's port driver, and the top derates them itself
set source [open $sdc_file]
set sdc_copy $views/abstract_[string tolower $corner].sdc
set sdc [open $sdc_copy w]
foreach line [split [read $source] \n] {
  if {![regexp {set_driving_cell|set_timing_derate} $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
read_spef $out/final.spef

set tag [string tolower $corner]
write_timing_model -library_name zdec_lane_$tag $views/zdec_lane_$tag.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/zdec_lane.lef
}

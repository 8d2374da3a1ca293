source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/finish.tcl
source flow/common/pins.tcl
source eco/streams.tcl
source flow/common/spares.tcl
source flow/common/decap.tcl
flow_begin zdec
source eco/settings.tcl
set_thread_count [env_or ECO_THREADS $threads]
set ::clock_tree_built 1
load_corners base
set block [ord::get_db_block]

# the start, without fill; spares and decap stay as the base placed them
foreach inst [instances_of FILLER*] {
  odb::dbInst_destroy $inst
}
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getLocation]
}
puts "start cells [dict size $start]"

global_route -start_incremental
place_revision_pins $eco_pin_order
guard_notch_wall $notch_clearance
global_route -end_incremental
estimate_parasitics -global_routing
corner_summary eco_pins

global_route -start_incremental

# the output registers drive the wall pins afresh, and both streams are repaired within their cones
remove_buffers {*}[output_stream_buffers]
set input_buffers [input_stream_buffers]
puts "buffers from the output stream's input pin: [llength $input_buffers]"
if {[llength $input_buffers] > 0} {
  remove_buffers {*}$input_buffers
}

# the base's decap among the stream cones gives way to the repair's buffers, which it would otherwise
# push out of the cones (setup at SS came out at -0.5 ps with all of it in place)
clear_decap_near [stream_cells] $decap_clearance
hold_all_but [stream_cells]
lock_held_cells
# held ends that the global route's estimates read under the hold margin (extraction read them above it
# on the base) would stop setup repair, which takes back any step that leaves hold missed
open_hold_misses $eco_hold_margin
repair_design_rules $slew_margin

# hold repair also pads ends that already meet the margin, and its buffers on the input stream's paths
# cost them the setup that the revision's 480 ps budget leaves; options of the layout tool keep it to the
# ends that miss
set hold_repair_options {}
if {[file exists tools/route_hook.tcl]} {
  source tools/route_hook.tcl
}
if {[sta::worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
}

# the cones have room to spare, so setup repair may spend more area on each step than the tool's default
if {[file exists tools/eco_hook.tcl]} {
  source tools/eco_hook.tcl
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
  -sequence $eco_setup_moves
if {[sta::worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
}
detailed_placement
unlock_held_cells
release_held
hold_spares
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
write_reports eco_global_route
corner_summary eco_global_route
write_db $out/global_route.odb

route_in_detail $out/reports/route_drc.rpt
check_antennas -report_file $out/reports/antenna.rpt
write_db $out/route.odb
set file [open $out/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  error "detailed route left $violations violations, see $out/reports/route_drc.rpt"
}
remove_notch_guards

finish_layout
write_eco_counts $start $out/reports/eco_counts.txt

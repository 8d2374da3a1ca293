source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/decap.tcl
flow_begin zdec
set ::clock_tree_built 1
load_corners cts

set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.15

# detailed routing waits for a plan without overflow, read from the router's final congestion table;
# up to four tracks over on gcell edges at a lane's pin front are let through, because such an edge
# lies half over the lane, whose abstract leaves the global router almost no capacity there, while the
# detailed router reaches the pins from the free tracks above, and its own check then judges the result
set overflow_limit 4

proc route_globally {stage} {
  utl::teeStringBegin
  global_route -congestion_report_file $::out/reports/$stage.congestion.rpt -verbose
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "no congestion table in the global route's output"
  }
  if {$overflow > $::overflow_limit} {
    error "global route overflows by $overflow, see $::out/reports/$stage.congestion.rpt"
  }
  puts "global route $stage: overflow $overflow"
}

route_globally global_route
estimate_parasitics -global_routing
write_reports global_route
corner_summary global_route

# repairs; the design rule repair buffers long wires over the lanes and costs setup, which the
# second timing repair wins back
repair_design_rules $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
repair_design_rules $slew_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# the repaired netlist is routed again in full, because incremental updates leave overflow behind;
# wires that the new route lays longer get one more setup repair
route_globally global_route_repaired
estimate_parasitics -global_routing
for {set round 0} {$round < 2 && [sta::worst_slack -max] < 0} {incr round} {
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  route_globally global_route_repaired
  estimate_parasitics -global_routing
}
write_reports global_route_repaired
corner_summary global_route_repaired

# decap stays out of the wall corner, which the ECO revision keeps for its buffers
insert_level_decap $decap_target $decap_clock_share [list $wall_corner]
save_stage global_route

# the database is kept with any violations left, for a look at them
set drc_report $out/reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $out/reports/antenna.rpt
save_stage route
set file [open $drc_report]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  error "detailed route left $violations violations, see $drc_report"
}

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/decap.tcl
flow_begin zdec_lane
set ::clock_tree_built 1
load_corners cts

set hold_margin 5
set slew_margin 20

# the SRAM pins on M4 are one wire wide and fall between the platform's M4 tracks, which leaves the
# router no access point on the mirrored macros, so the M4 tracks are laid again through the pin
# centres: one pattern for the tile banks up to the staging RAM, another from there to the top
proc pin_center_y {inst} {
  set box [[$inst findITerm r_data\[0\]] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
set x_pattern [$grid getGridPatternX 0]
set step [lindex [$grid getGridPatternY 0] 2]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternX {*}$x_pattern

set staging [lindex [instances_of $staging_master] 0]
set staging_bottom [[$staging getBBox] yMin]
set first [expr {[pin_center_y [lindex [instances_of $bank_master] 0]] % $step}]
$grid addGridPatternY $first [expr {($staging_bottom - $step - $first) / $step}] $step
set second [expr {$staging_bottom + ([pin_center_y $staging] - $staging_bottom) % $step}]
$grid addGridPatternY $second [expr {([[$block getDieArea] yMax] - $second) / $step}] $step

# the mouths of the channels between tile banks carry every bank pin net, so cells are moved out of
# them to leave the router room there; the blockages go again, since they cover fixed tap cells
set mouth_height 4.0
set banks [instances_of $bank_master]
set mouths {}
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set top [$left_box yMax]
  lappend mouths [odb::dbBlockage_create $block [$left_box xMax] $top [$right_box xMin] \
    [expr {$top + int($mouth_height * [$block getDbUnitsPerMicron])}]]
}
detailed_placement
foreach mouth $mouths {
  odb::dbBlockage_destroy $mouth
}

# signal wires from bottom_layer up, with every layer's whole capacity
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment $bottom_layer 0.0
set_global_routing_layer_adjustment M3-$top_layer 0.0

# the last track or two of overflow at the bank channels comes and goes with small changes of M2's
# capacity, so the route is tried at a few adjustments, and detailed routing waits for a clean plan;
# the overflow is read from the router's final congestion table
set m2_adjustments {0.15 0.10 0.20 0.05}

proc route_globally {stage} {
  foreach adjustment $::m2_adjustments {
    set_global_routing_layer_adjustment M2 $adjustment
    utl::teeStringBegin
    global_route -congestion_report_file $::out/reports/$stage.congestion.rpt -verbose
    set log [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
      error "no congestion table in the global route's output"
    }
    puts "global route at M2 adjustment $adjustment: overflow $overflow"
    if {$overflow == 0} {
      return
    }
  }
  error "global route overflows at every M2 adjustment, see $::out/reports/$stage.congestion.rpt"
}

route_globally global_route
estimate_parasitics -global_routing
write_reports global_route
corner_summary global_route

# repairs
repair_design_rules $slew_margin
repair_timing -setup -setup_margin $setup_margin

# hold repair also pads ends that already meet the margin, and those buffers crowd the bank channels and
# take the lane's room; options of the layout tool keep it to the ends that miss
set hold_repair_options {}
if {[file exists tools/route_hook.tcl]} {
  source tools/route_hook.tcl
}
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
}

# timing repair sees no paths on the constant scan_en tree and sizes it down again
repair_design_rules $slew_margin
detailed_placement
check_placement -verbose

# the repaired netlist is routed again in full, because incremental updates left a few tracks of overflow
route_globally global_route_repaired

estimate_parasitics -global_routing
write_reports global_route_repaired
corner_summary global_route_repaired

# decap stays out of the tile-bank channels and their mouths, which carry every bank pin net
set channels {}
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
  set left_box [$left getBBox]
  lappend channels [list [microns [$left_box xMax]] [microns [$left_box yMin]] \
    [microns [[$right getBBox] xMin]] [expr {[microns [$left_box yMax]] + $mouth_height}]]
}
insert_level_decap $decap_target $decap_clock_share $channels
save_stage global_route

# vias stay inside M1 pins where they fit, because a stub between two M2 tracks is otherwise reached
# by an M1 jog, and a net that branches at the pin jogs both ways across the cell's via 0, which breaks
# V0.M1.AUX.3 (via 0 as wide as its M1), a rule that the router does not check
set drc_report $out/reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1
check_antennas -report_file $out/reports/antenna.rpt

# the database is kept with any violations left, for a look at them
save_stage route
set file [open $drc_report]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  error "detailed route left $violations violations, see $drc_report"
}

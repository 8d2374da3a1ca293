source flow/common/setup.tcl
source flow/common/macros.tcl
flow_begin zdec
load_netlist

# the notch is left out of the die and the core
lassign $notch nx1 ny1 nx2 ny2
set outline [list 0 0 $die_width 0 $die_width $ny1 $nx1 $ny1 $nx1 $die_height 0 $die_height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
source $platform_dir/openRoad/make_tracks.tcl

# lanes
set plan [top_macro_plan]
place_planned $plan
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $lane_halo -halo_width_y $lane_halo

# the link senders' registers are held in the hub at the top of the merge column, near every lane
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block hub]
$region setRegionType INCLUSIVE
lassign $hub x1 y1 x2 y2
odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
set group [odb::dbGroup_create $region hub]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $hub_patterns {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts "hub region: $members cells"

save_stage floorplan

# The router's check of the revision's notch wall as the written DEF gives it: the DEF is read with the
# technology and macro LEFs, so that the die's outline makes the notch an obstruction on every layer,
# as it does for any reader of the DEF, and the router's checker runs on a strip around the wall. The
# stage routes with the notch pulled back on the pin layers (eco/streams.tcl, guard_notch_wall); this
# check fails on any marker that the outline's own obstruction gives. It runs in openroad.
source flow/common/setup.tcl
flow_begin zdec

set def [env_or WALL_DEF $out/final.def]
set report [env_or WALL_REPORT $out/reports/wall_drc.rpt]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {dir name} [macro_views] {
  read_lef $dir/$name.lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wall_check_tile 2.0

# the wall from one micron below the notch to its top, one micron to either side
lassign $notch nx1 ny1 nx2 ny2
set box [lmap value [list [expr {$nx1 - 1}] [expr {$ny1 - 1}] [expr {$nx1 + 1}] $ny2] { expr {round($value * $dbu)} }]
set outline 0
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} {
    incr outline
  }
}
if {$outline == 0} {
  error "the DEF's outline gave no obstruction of the notch, so the wall can't be checked"
}
# the checker works in tiles of the global-routing grid and reports false markers at their edges; the
# DEF's grid (0.57 um) put four of them on wires between wall pins, so the wall is checked on a
# coarser grid of its own
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {round($wall_check_tile * $dbu)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -box $box -output_file $report -marker_name wall
set category [$block findMarkerCategory wall]
if {$category eq "NULL"} {
  error "the router's checker left no marker category"
}
set markers [$category getMarkerCount]
puts "wall check: $markers markers in [join $box { }] (database units), $outline outline obstructions; $report"
if {$markers > 0} {
  error "$markers router markers at the notch wall, see $report"
}
puts "WALL PASS"

source flow/common/setup.tcl
source flow/common/corners.tcl
flow_begin zdec
load_corners detail_place

set block [ord::get_db_block]

# a buffer at every port; buffer_ports leaves out scan_en, which is held by case analysis
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered
detailed_placement

proc point_of {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc add_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# lane clock pins leave the port net and wait for their branches
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
foreach lane [instances_of zdec_lane] {
  set iterm [$lane findITerm clk]
  dict set lane_pins [$lane getName] [list $iterm [point_of $iterm]]
  $iterm disconnect
}

# the spine between the western lane rows, and its continuation under the notch to the eastern lanes
lassign $notch notch_x notch_y
set spine_low 0.0
set spine_high $die_height
set east_low 0.0
foreach lane [instances_of zdec_lane] {
  set box [$lane getBBox]
  set low [microns [$box yMin]]
  set high [microns [$box yMax]]
  if {[microns [$box xMin]] < $notch_x} {
    if {$low > 0.0} {
      set spine_high [expr {min($spine_high, $low)}]
    } else {
      set spine_low [expr {max($spine_low, $high)}]
    }
  } else {
    set east_low [expr {max($east_low, $high)}]
  }
}
set spine_y [snap [expr {($spine_low + $spine_high) / 2.0}] $row_height]
set east_y [snap [expr {($east_low + $notch_y) / 2.0}] $row_height]
lassign $hub hub_x1 hub_y1 hub_x2 hub_y2
set hub_x [expr {($hub_x1 + $hub_x2) / 2.0}]
set hub_y [snap [expr {($hub_y1 + $hub_y2) / 2.0}] $row_height]
puts [format "spine at y %.2f um, eastern branch at y %.2f um, hub at (%.2f, %.2f) um" $spine_y $east_y $hub_x $hub_y]

# buffers along a route of stops, with repeaters so that no wire runs past trunk_step;
# each stop feeds the branch buffers of the lanes listed with it, and is kept as a tap
proc build_trunk {name driven stops} {
  set previous {}
  set index 0
  foreach stop $stops {
    lassign $stop x y lanes
    if {$previous ne {}} {
      lassign $previous px py
      set length [expr {abs($x - $px) + abs($y - $py)}]
      set repeaters [expr {int(ceil($length / $::trunk_step)) - 1}]
      for {set step 1} {$step <= $repeaters} {incr step} {
        set fraction [expr {double($step) / ($repeaters + 1)}]
        set rx [expr {$px + $fraction * ($x - $px)}]
        set ry [expr {$fraction < 0.5 ? $py : $y}]
        set driven [trunk_buffer ${name}_$index $::trunk_buffer $rx $ry $driven]
        incr index
      }
    }
    set driven [trunk_buffer ${name}_$index $::trunk_buffer $x $y $driven]
    lappend ::trunk_taps [list $x $y $driven ${name}_$index]
    incr index
    set previous [list $x $y]

    # branch buffers beside each lane pin, on the spine side
    foreach lane $lanes {
      lassign [dict get $::lane_pins $lane] iterm point
      lassign $point lx ly
      set by [expr {$ly > $y ? $ly - $::branch_offset : $ly + $::branch_offset}]
      set number [regsub -all {[^0-9]} $lane {}]
      set lane_net [trunk_buffer clock_branch_$number $::branch_buffer $lx $by $driven clock_lane_$number]
      $iterm connect $lane_net
      dict set ::lane_pins $lane [list $iterm $point $lane_net]
    }
  }
  return $driven
}

proc trunk_buffer {name master x y driven {net_name ""}} {
  set inst [add_buffer $name $master $x $y]
  [$inst findITerm A] connect $driven
  set net [new_net [expr {$net_name eq "" ? "${name}_out" : $net_name}]]
  [$inst findITerm Y] connect $net
  lappend ::trunk_nets $net
  return $net
}

# the trunk runs from the port along the spine to the tap nearest the hub, and on under the notch to
# the last lane column, with a branch to each eastern lane as it passes; the western lanes are fed from
# that tap back along the spine, so that the farthest lanes of both rows are reached at about the same
# time and every lane shares the trunk up to the register tree's tap
lassign [point_of [lindex [[$block findBTerm clk] getBPins] 0]] port_x port_y
set columns {}
dict for {name entry} $lane_pins {
  dict lappend columns [format %.3f [lindex $entry 1 0]] $name
}
set stops [list [list [expr {$port_x + 4.0}] $port_y {}] [list [expr {$port_x + 8.0}] $spine_y {}] \
  [list [expr {$notch_x - 8.0}] $spine_y {}]]
set west_stops {}
foreach x [lsort -real [dict keys $columns]] {
  if {$x < $notch_x} {
    set west_stops [linsert $west_stops 0 [list $x $spine_y [dict get $columns $x]]]
  } else {
    lappend stops [list $x $east_y [dict get $columns $x]]
  }
}
set trunk_nets [list $clock_net]
set trunk_taps {}
build_trunk clock_trunk $clock_net $stops
set main_taps $trunk_taps
set west_tap [lindex $main_taps 2]
build_trunk clock_west [lindex $west_tap 2] $west_stops

# the register tree's root sits in the hub, fed from the tap nearest to it
set nearest {}
foreach tap $main_taps {
  lassign $tap x y
  set distance [expr {abs($x - $hub_x) + abs($y - $hub_y)}]
  if {$nearest eq {} || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $tap]
  }
}
set root_tap [lindex $nearest 1]
set register_root [trunk_buffer clock_register_root $clock_root_buffer $hub_x $hub_y [lindex $root_tap 2] \
  clock_registers]

# every register of the clk domain moves from the port net to the register tree
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_* [$inst getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect $register_root
  incr moved
}
puts "trunk: [llength $trunk_nets] nets, [dict size $lane_pins] lane branches; $moved clock pins on the register tree"
detailed_placement

# the trunk and branches keep their cells, and get double width and spacing
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|west|branch|register_root)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M2:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# register trees of both clocks, from the hub for clk
set tree_options {}
if {[file exists tools/cts_hook.tcl]} {
  source tools/cts_hook.tcl
}
set pclk_net [[$block findBTerm pclk] getNet]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [list [$register_root getName] [$pclk_net getName]] {*}$tree_options

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# lane insertion delay at SS from the lane's view: the middle of its clock tree paths at a 20 ps edge
proc lane_insertion {} {
  set file [open [macro_lib $::lane_views zdec_lane SS]]
  set text [read $file]
  close $file
  set sum 0.0
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"}]
    if {![regexp $pattern $text -> values]} {
      error "no ${kind}_clock_tree_path in the lane's view"
    }
    set sum [expr {$sum + [lindex [split $values ,] 3]}]
  }
  return [expr {$sum / 2.0}]
}

# arrival at SS midway between early and late, as the lane's insertion delay is taken
proc mid_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene ss -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc lane_arrivals {} {
  set arrivals {}
  dict for {lane entry} $::lane_pins {
    dict set arrivals $lane [mid_arrival $lane/clk]
  }
  return $arrivals
}

proc latest_lane {} {
  return [tcl::mathfunc::max {*}[dict values [lane_arrivals]]]
}

proc register_mean {} {
  return [mean_clock_arrival clk ss]
}

proc root_input_net {} {
  return [[[[ord::get_db_block] findInst clock_register_root] findITerm A] getNet]
}

# the balance is judged on estimates that foretell extraction, because the flow's estimates price
# every clock wire at M5's correlation values and overstate the trunk's stages by about a quarter;
# the routed register tree still comes out later than foretold, by clock_route_lag against the lanes
if {[info procs forecast_parasitics] eq ""} {
  error "the tree stage needs forecast_parasitics from tools/cts_hook.tcl"
}
forecast_parasitics
set insertion [lane_insertion]
set lead [expr {$insertion - $clock_route_lag}]

puts [format "register root fed from %s at (%.2f, %.2f) um" [lindex $root_tap 3] [lindex $root_tap 0] [lindex $root_tap 1]]

# the rounds judge the delay buffers where they are inserted, and legalization then moves them; where
# that leaves a lane off by more than twice the tolerance, the rounds run again with each one legalized
# before it is judged, since a second buffer stacked on the first is moved by up to 25 ps of delay
set root_delays 0
set lane_delays 0
for {set pass 0} {$pass < 3} {incr pass} {
  # delay buffers before the root until the registers reach the farthest lane's time
  for {set round 0} {$round < 20} {incr round} {
    set target [expr {[latest_lane] + $lead}]
    set mean [register_mean]
    puts [format "root round %d: register mean %.1f ps, target %.1f ps" $round $mean $target]
    if {$mean >= $target - $lane_arrival_tolerance} {
      break
    }
    unset_dont_touch [get_cells clock_register_root]
    insert_buffer -buffer_cell $delay_buffer -net [[root_input_net] getName] -load_pins clock_register_root/A \
      -buffer_name clock_register_delay -net_name clock_register_delay_$root_delays \
      -location [list $hub_x [expr {$hub_y + $row_height}]]
    set_dont_touch [get_cells clock_register_root]
    incr root_delays
    if {$pass > 0} {
      detailed_placement
    }
    forecast_parasitics
  }

  # lanes are clocked ahead of the top's registers by their own insertion delay, so that their
  # registers and the top's meet; the lanes nearer the pin wait behind delay buffers at their pins
  for {set round 0} {$round < 40} {incr round} {
    set goal [expr {[register_mean] - $lead}]
    set early {}
    dict for {lane arrival} [lane_arrivals] {
      if {$arrival < $goal - $lane_arrival_tolerance} {
        lappend early $lane
      }
    }
    puts [format "lane round %d: lane goal %.1f ps, %d early" $round $goal [llength $early]]
    if {$early eq {}} {
      break
    }
    foreach lane $early {
      lassign [dict get $lane_pins $lane] iterm point net
      lassign $point lx ly
      insert_buffer -buffer_cell $delay_buffer -net [$net getName] -buffer_name clock_lane_delay \
        -net_name [$net getName]_delayed -load_pins [list $lane/clk] -location [list $lx [expr {$ly > $spine_y ? $ly - 2.0 : $ly + 2.0}]]
      dict set lane_pins $lane [list $iterm $point [$iterm getNet]]
      incr lane_delays
    }
    if {$pass > 0} {
      detailed_placement
    }
    forecast_parasitics
  }
  detailed_placement
  forecast_parasitics

  set mean [register_mean]
  set worst 0.0
  dict for {lane arrival} [lane_arrivals] {
    set worst [expr {max($worst, abs($mean - $arrival - $lead))}]
  }
  puts [format "pass %d: register mean %.1f ps, a lane off by up to %.1f ps" $pass $mean $worst]
  if {$worst <= 2 * $lane_arrival_tolerance} {
    break
  }
}

set file [open $out/reports/cts.lanes.rpt w]
set mean [register_mean]
puts $file [format "lane insertion %.1f ps, route lag %.1f ps, register mean %.1f ps at SS, midway, foretold" \
  $insertion $clock_route_lag $mean]
puts $file [format "register root fed from %s, %d delay buffers before it; %d lane delay buffers" \
  [lindex $root_tap 3] $root_delays $lane_delays]
set worst 0.0
dict for {lane arrival} [lane_arrivals] {
  set error [expr {$mean - $arrival - $lead}]
  set worst [expr {max($worst, abs($error))}]
  puts $file [format "%-22s clock pin %.1f ps, lead %.1f ps, off by %+.1f ps" $lane $arrival [expr {$mean - $arrival}] $error]
}
foreach net $trunk_nets {
  set driver [lindex [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
  if {$driver ne ""} {
    puts $file [format "%-26s driven at %.1f ps" [$net getName] [mid_arrival [get_full_name $driver]]]
  }
}
close $file

# leaves of the register tree nearest the notch's west wall and the top of the hub, which later
# output registers there must be able to join
set file [open $out/reports/cts.leaves.rpt w]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clock_registers [$inst getName]]} {
    continue
  }
  lassign [point_of [$inst findITerm Y]] x y
  set wall [expr {abs($x - $notch_x) + max(0.0, $notch_y - $y)}]
  set top [expr {abs($y - $hub_y2) + max(0.0, $hub_x1 - $x, $x - $hub_x2)}]
  set sinks [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
  lappend leaves [list [expr {min($wall, $top)}] [$inst getName] $x $y $sinks]
}
puts $file "leaf distance_um x_um y_um sinks"
foreach leaf [lrange [lsort -real -index 0 $leaves] 0 11] {
  lassign $leaf distance name x y sinks
  puts $file [format "%-34s %6.1f %7.2f %7.2f %4d" $name $distance $x $y $sinks]
}
close $file

if {$worst > 2 * $lane_arrival_tolerance} {
  error [format "a lane misses its clock goal by %.1f ps after legalization, see cts.lanes.rpt" $worst]
}

# the repairs go back to the flow's estimates
read_constraints
estimate_parasitics -placement

# repairs leave the trunk, the branches and their delay cells as balanced here
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|west|branch|register_root|register_delay|lane_delay)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}

# sign-off extraction gave a few percent more slew than the estimates, so repairs keep a margin
repair_design_rules $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design_rules $slew_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_reports cts
corner_summary cts
report_clock_skew > $out/reports/cts.skew.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner >> $out/reports/cts.skew.rpt
}
save_stage cts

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
# each stop feeds the branch buffers of the lanes listed with it, and the last net is returned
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

# the trunk runs from the port along the spine to the hub, where the register tree starts and the
# lane branches leave westward and eastward, so that every lane is clocked after the hub
lassign [point_of [lindex [[$block findBTerm clk] getBPins] 0]] port_x port_y
set trunk_nets [list $clock_net]
set hub_net [build_trunk clock_trunk $clock_net [list \
  [list [expr {$port_x + 4.0}] $port_y {}] [list [expr {$port_x + 8.0}] $spine_y {}] \
  [list [expr {$notch_x - 8.0}] $spine_y {}] [list $hub_x $hub_y {}]]]

set west {}
set east {}
dict for {name entry} $lane_pins {
  lassign [lindex $entry 1] x y
  if {$x < $hub_x} {
    dict lappend west [format %.3f $x] $name
  } else {
    dict lappend east [format %.3f $x] $name
  }
}
set west_stops [list [list [expr {$notch_x - 8.0}] $spine_y {}]]
foreach x [lsort -real -decreasing [dict keys $west]] {
  lappend west_stops [list $x $spine_y [dict get $west $x]]
}
set east_stops [list [list [expr {$hub_x2 + 8.0}] $east_y {}]]
foreach x [lsort -real [dict keys $east]] {
  lappend east_stops [list $x $east_y [dict get $east $x]]
}
build_trunk clock_west $hub_net $west_stops
build_trunk clock_east $hub_net $east_stops
set register_root [trunk_buffer clock_register_root $clock_root_buffer $hub_x [expr {$hub_y - $row_height}] \
  $hub_net clock_registers]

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
puts "trunk: [llength $trunk_nets] nets, [dict size $lane_pins] lane branches; $moved clock pins under the hub"
detailed_placement

# the trunk and branches keep their cells, and get double width and spacing
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|west|east|branch|register_root)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M2:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# register trees of both clocks, below the hub for clk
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

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# lanes are clocked ahead of the top's registers by their own insertion delay, so that their
# registers and the top's meet; early branches get delay buffers, and if a branch is already late
# the register tree waits for it behind one more buffer at its root
set insertion [lane_insertion]
for {set round 0} {$round < 40} {incr round} {
  set target [expr {[mean_register_arrival] - $insertion}]
  set late {}
  set early {}
  dict for {lane entry} $lane_pins {
    lassign $entry iterm point net
    set arrival [get_property [get_pins $lane/clk] arrival_max_rise]
    set error [expr {$arrival - $target}]
    if {$error > $lane_arrival_tolerance} {
      lappend late $lane
    } elseif {$error < -$lane_arrival_tolerance} {
      lappend early $lane
    }
  }
  puts [format "round %d: register mean %.1f ps, lane target %.1f ps, %d early, %d late" $round \
    [expr {$target + $insertion}] $target [llength $early] [llength $late]]
  if {$late ne {}} {
    set loads {}
    foreach iterm [[[[$block findInst clock_register_root] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins $loads -buffer_name clock_register_delay \
      -net_name clock_registers_delayed -location [list $hub_x [expr {$hub_y + $row_height}]]
    estimate_parasitics -placement
    continue
  }
  if {$early eq {}} {
    break
  }
  foreach lane $early {
    lassign [dict get $lane_pins $lane] iterm point net
    lassign $point lx ly
    insert_buffer -buffer_cell $delay_buffer -net [$net getName] -buffer_name clock_lane_delay \
      -net_name [$net getName]_delayed -load_pins [list $lane/clk] -location [list $lx [expr {$ly > $spine_y ? $ly - 2.0 : $ly + 2.0}]]
    dict set lane_pins $lane [list $iterm $point [$iterm getNet]]
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# repairs leave the trunk, the branches and their delay cells as balanced here
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|west|east|branch|register_root|register_delay|lane_delay)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}

set file [open $out/reports/cts.lanes.rpt w]
puts $file [format "lane insertion %.1f ps, register mean arrival %.1f ps at SS" $insertion [mean_register_arrival]]
dict for {lane entry} $lane_pins {
  puts $file [format "%-22s clock pin arrival %.1f ps" $lane [get_property [get_pins $lane/clk] arrival_max_rise]]
}
foreach net $trunk_nets {
  set driver [lindex [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
  if {$driver ne ""} {
    puts $file [format "%-22s driven at %.1f ps" [$net getName] [get_property $driver arrival_max_rise]]
  }
}
close $file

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

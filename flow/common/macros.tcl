# edge of a master that holds most of its signal pins: W, E, S or N
proc pin_side {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count / $width}]
  set y [expr {$sum_y / $count / $height}]
  set distances [list W $x E [expr {1.0 - $x}] S $y N [expr {1.0 - $y}]]
  set best W
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $side
    }
  }
  return $best
}

# orientation that turns a master's pins toward one side, without rotation
proc facing {master side} {
  set pins [pin_side $master]
  if {$pins in {W E} && $side in {N S}} {
    set side [expr {$pins eq "W" ? "E" : "W"}]
  }
  if {$pins in {N S} && $side in {W E}} {
    set side [expr {$pins eq "S" ? "N" : "S"}]
  }
  if {$pins eq $side} {
    return R0
  }
  return [expr {$pins in {W E} ? "MY" : "MX"}]
}

proc master_size {master} {
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# planned macros of the lane as {instance x y orientation}
proc lane_macro_plan {} {
  lassign [core_box] cx1 cy1 cx2 cy2
  set plan {}

  set staging [lindex [instances_of $::staging_master] 0]
  set master [$staging getMaster]
  lassign [master_size $master] width height
  set y [snap_down [expr {$cy2 - $height}] $::row_height $cy1]
  lappend plan [list [$staging getName] $cx1 $y [facing $master $::staging_facing]]

  set banks [instances_of $::bank_master]
  set master [[lindex $banks 0] getMaster]
  lassign [master_size $master] width height
  set gap [expr {2 * $::halo}]
  if {[pin_side $master] in {W E}} {
    set channel [expr {min($::bank_channel, ($cx2 - $cx1 - 4 * $width - $gap) / 2.0)}]
    set steps [list 0 [expr {$width + $channel}] [expr {$width + $gap}] [expr {$width + $channel}]]
    set faces $::bank_facing
  } else {
    set channel [expr {min($::bank_channel, ($cx2 - $cx1 - 4 * $width) / 3.0)}]
    set steps [list 0 [expr {$width + $channel}] [expr {$width + $channel}] [expr {$width + $channel}]]
    set faces {N N N N}
  }
  if {$channel < $gap} {
    error "tile banks do not fit in a core of [expr {$cx2 - $cx1}] um"
  }
  set total [expr {$width + [tcl::mathop::+ {*}$steps]}]
  set x [expr {$cx1 + ($cx2 - $cx1 - $total) / 2.0}]
  foreach bank $banks step $steps face $faces {
    set x [expr {$x + $step}]
    lappend plan [list [$bank getName] [snap $x $::site_width $cx1] $cy1 [facing $master $face]]
  }
  return $plan
}

# planned lanes of the top as {instance x y orientation}
proc top_macro_plan {} {
  set lanes [instances_of zdec_lane]
  lassign [master_size [[lindex $lanes 0] getMaster]] width height
  set plan {}
  foreach {row first count x1 x2 y orientation} $::lane_rows {
    set gap [expr {min($::max_channel, ($x2 - $x1 - $count * $width) / max(1, $count - 1))}]
    set pitch [snap_down [expr {$width + $gap}] $::lane_x_step]
    set used [expr {$count * $width + ($count - 1) * ($pitch - $width)}]
    set x [snap_down [expr {$x1 + ($x2 - $x1 - $used) / 2.0}] $::lane_x_step]
    if {$y eq "top"} {
      set y [snap_down [expr {$::die_height - $height}] $::row_height]
    }
    for {set index $first} {$index < $first + $count} {incr index} {
      set lane [lindex $lanes $index]
      lappend plan [list [$lane getName] [format %.3f $x] $y $orientation]
      set x [expr {$x + $pitch}]
    }
  }
  return $plan
}

proc place_planned {plan} {
  set block [ord::get_db_block]
  foreach entry $plan {
    lassign $entry name x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
}

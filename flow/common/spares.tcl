# the mix of one island: role, master, count and the level its inputs are tied to; flops take their
# unit's clock and have D, SI and SE tied low
set spare_mix {
  flop SDFHx1_ASAP7_75t_R  2 low
  nand NAND2x1_ASAP7_75t_R 2 high
  nor  NOR2x1_ASAP7_75t_R  2 low
  inv  INVx1_ASAP7_75t_R   2 low
  aoi  AOI22x1_ASAP7_75t_R 1 low
  oai  OAI22x1_ASAP7_75t_R 1 high
  xor  XOR2x2_ASAP7_75t_R  1 low
  buf  BUFx2_ASAP7_75t_R   1 low
}
set spare_ties {tiehi TIEHIx1_ASAP7_75t_R H tielo TIELOx1_ASAP7_75t_R L}

# half the width of an island's rows, and the least distance between the places of two islands
set spare_half_width 2.0
set spare_spacing 6.0

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc spare_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# free room for islands: row pieces by the rows' foot, and boxes that islands keep out of
proc spare_room {keepouts} {
  set block [ord::get_db_block]
  set pieces [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set boxes {}
  foreach box $keepouts {
    lappend boxes [lmap value $box { dbu $value }]
  }
  set clearance [dbu $::spare_clearance]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
  set ::spare_pieces $pieces
  set ::spare_keepouts $boxes
  set ::spare_taken {}
  set ::spare_row_height [dbu $::row_height]
  set ::spare_row_origin [tcl::mathfunc::min {*}[dict keys $pieces]]
}

proc row_holds {foot x1 x2} {
  if {![dict exists $::spare_pieces $foot]} {
    return 0
  }
  foreach piece [dict get $::spare_pieces $foot] {
    lassign $piece from to
    if {$from <= $x1 && $x2 <= $to} {
      return 1
    }
  }
  return 0
}

# a place is free if its row and the rows either side hold the island, and it is clear of the
# keep-outs and of the islands placed so far
proc spare_place_free {x y} {
  set height $::spare_row_height
  set foot [expr {$::spare_row_origin + (($y - $::spare_row_origin) / $height) * $height}]
  set half [dbu $::spare_half_width]
  foreach step {-1 0 1} {
    if {![row_holds [expr {$foot + $step * $height}] [expr {$x - $half}] [expr {$x + $half}]]} {
      return 0
    }
  }
  set reach [expr {$half + $height * 2}]
  foreach box $::spare_keepouts {
    lassign $box x1 y1 x2 y2
    if {$x + $reach > $x1 && $x - $reach < $x2 && $y + $reach > $y1 && $y - $reach < $y2} {
      return 0
    }
  }
  set spacing [dbu $::spare_spacing]
  foreach point $::spare_taken {
    lassign $point px py
    if {abs($px - $x) < $spacing && abs($py - $y) < $spacing} {
      return 0
    }
  }
  return 1
}

# the nearest free place within reach of a point, in microns, or an empty list
proc nearest_spare_place {x y reach} {
  set step [dbu 0.5]
  set height $::spare_row_height
  set cx [dbu $x]
  set cy [dbu $y]
  set steps_x [expr {int([dbu $reach] / $step)}]
  set steps_y [expr {int([dbu $reach] / $height)}]
  set candidates {}
  for {set i -$steps_x} {$i <= $steps_x} {incr i} {
    for {set j -$steps_y} {$j <= $steps_y} {incr j} {
      set dx [expr {$i * $step}]
      set dy [expr {$j * $height}]
      lappend candidates [list [expr {$dx * $dx + $dy * $dy}] [expr {$cx + $dx}] [expr {$cy + $dy}]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance px py
    if {[spare_place_free $px $py]} {
      lappend ::spare_taken [list $px $py]
      return [list [microns $px] [microns $py]]
    }
  }
  return {}
}

proc tie_net {island kind} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach {name master pin} $::spare_ties {
    if {$name eq $kind} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${island}_$name]
      # a net named as its tie cell leaves the net without parasitics in the timer's SPEF reader
      set net [odb::dbNet_create $block spare_${island}_${name}_net]
      [$inst findITerm $pin] connect $net
      return [list $inst $net]
    }
  }
  error "no tie cell $kind"
}

# one island at a place in microns: its cells are set around it and legalized later with the rest
proc add_spare_island {island x y clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [tie_net $island tiehi] high_inst high
  lassign [tie_net $island tielo] low_inst low
  set clock_net [[$block findBTerm $clock] getNet]
  set cells [list $high_inst $low_inst]
  foreach {role master count level} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${island}_$role$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$role eq "flop" || $level eq "low"} {
          $iterm connect $low
        } else {
          $iterm connect $high
        }
      }
      lappend cells $inst
    }
  }

  # three rows about the place, west to east
  set row_height [dbu $::row_height]
  set left [expr {[dbu $x] - [dbu $::spare_half_width]}]
  set width [expr {2 * [dbu $::spare_half_width]}]
  set row -1
  set at $left
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$at + $cell_width > $left + $width && $at > $left} {
      incr row
      set at $left
    }
    $inst setLocation $at [expr {[dbu $y] + $row * $row_height}]
    $inst setPlacementStatus PLACED
    set at [expr {$at + $cell_width}]
  }

  # an island inside a region joins its group, so that legalization keeps it there
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[dbu $x] > [$box xMin] && [dbu $x] < [$box xMax] && [dbu $y] > [$box yMin] && [dbu $y] < [$box yMax]} {
        foreach inst $cells {
          $group addInst $inst
        }
      }
    }
  }

  return [llength $cells]
}

# the resizer keeps the spare gates, ties and tie nets as they are; the flops stay free for the tree
# builder, which cannot take a sink that is held (ODB-0370)
proc hold_spares {} {
  foreach inst [spare_cells] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    if {[string match TIE* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}

# middle of a unit's cells, by the median of their places
proc unit_center {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && ![is_spare $inst]} {
      lassign [location $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    error "no cell matches the unit $pattern"
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
}

# islands beside the units, then a grid over the core
proc add_spare_islands {units grid keepouts} {
  spare_room $keepouts
  set islands 0
  set cells 0
  foreach {island pattern clock} $units {
    lassign [unit_center $pattern] x y
    set place [nearest_spare_place $x $y $::spare_unit_reach]
    if {$place eq {}} {
      error "no room for the spare island $island within $::spare_unit_reach um of ($x, $y)"
    }
    incr cells [add_spare_island $island {*}$place $clock]
    incr islands
  }

  lassign [core_box] cx1 cy1 cx2 cy2
  lassign $grid columns rows
  set pitch_x [expr {($cx2 - $cx1) / $columns}]
  set pitch_y [expr {($cy2 - $cy1) / $rows}]
  set reach [expr {min($pitch_x, $pitch_y) / 2.0}]
  set number 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$cx1 + ($column + 0.5) * $pitch_x}]
      set y [expr {$cy1 + ($row + 0.5) * $pitch_y}]
      set place [nearest_spare_place $x $y $reach]
      if {$place eq {}} {
        continue
      }
      incr cells [add_spare_island grid$number {*}$place clk]
      incr islands
      incr number
    }
  }
  hold_spares
  global_connect
  puts "spares: $islands islands, $cells cells"
}

# islands, cells, masters and places, for the checks and for later revisions
proc write_spare_record {stage} {
  set block [ord::get_db_block]
  set file [open $::out/reports/spares.txt w]
  puts $file "stage $stage"
  puts $file "units [$block getDbUnitsPerMicron]"
  set islands [dict create]
  foreach inst [spare_cells] {
    regexp {^spare_(.+)_([a-z]+[0-9]*)$} [$inst getName] -> island role
    dict lappend islands $island $inst
  }
  foreach island [lsort -dictionary [dict keys $islands]] {
    set x 0.0
    set y 0.0
    set clock ""
    foreach inst [dict get $islands $island] {
      lassign [location $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL" && $clock eq ""} {
        set clock [clock_root $iterm]
      }
    }
    set count [llength [dict get $islands $island]]
    puts $file [format "island %s %.3f %.3f %s %d" $island [expr {$x / $count}] [expr {$y / $count}] $clock $count]
  }
  foreach name [lsort -dictionary [lmap inst [spare_cells] { $inst getName }]] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $file [format "cell %s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $x $y \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $file
}

# spares keep their legal places from here on
proc fix_spares {} {
  set fixed 0
  foreach inst [spare_cells] {
    $inst setPlacementStatus FIRM
    incr fixed
  }
  puts "spares fixed: $fixed cells"
}

# capacitance of the kit's decap cells in fF, from their transistors at TT; the kit gives them no Liberty
# view, so this is an estimate and they are absent from power and IR drop
set decap_cells {
  DECAPx10_ASAP7_75t_R 3.95
  DECAPx6_ASAP7_75t_R  2.37
  DECAPx4_ASAP7_75t_R  1.58
  DECAPx2_ASAP7_75t_R  0.79
  DECAPx1_ASAP7_75t_R  0.40
}

proc decap_capacitance {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::decap_cells $master]} {
      set total [expr {$total + [dict get $::decap_cells $master]}]
    }
  }
  return $total
}

# cells that switch at every clock edge: buffers, inverters and clock gates from the clock ports on
proc clock_cells {ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set found [dict create]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [dict exists $found [$inst getName]]
          || ![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        continue
      }
      dict set found [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# taken stretches of every row, by the rows' foot, and the rows' pieces
proc row_occupancy {} {
  set block [ord::get_db_block]
  set taken [dict create]
  set ::decap_rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::decap_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] \
      [lindex [$row getOrigin] 0]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set height [dbu $::row_height]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {foot pieces} $::decap_rows {
      if {$foot + $height > [$box yMin] && $foot < [$box yMax]} {
        dict lappend taken $foot [list [$box xMin] [$box xMax]]
      }
    }
  }
  set ::decap_taken $taken
}

# free stretches of one row between x1 and x2, each with the row's orientation
proc free_stretches {foot x1 x2} {
  if {![dict exists $::decap_rows $foot]} {
    return {}
  }
  set taken {}
  if {[dict exists $::decap_taken $foot]} {
    set taken [lsort -integer -index 0 [dict get $::decap_taken $foot]]
  }
  set free {}
  foreach piece [dict get $::decap_rows $foot] {
    lassign $piece from to orientation pitch origin
    set at [expr {max($from, $x1)}]
    set end [expr {min($to, $x2)}]
    set gaps {}
    foreach stretch $taken {
      lassign $stretch sx1 sx2
      if {$sx2 <= $at || $sx1 >= $end} {
        continue
      }
      if {$sx1 > $at} {
        lappend gaps [list $at $sx1]
      }
      set at [expr {max($at, $sx2)}]
    }
    if {$end > $at} {
      lappend gaps [list $at $end]
    }

    # blockage edges and the window's ends fall between sites
    foreach gap $gaps {
      lassign $gap gx1 gx2
      set gx1 [expr {$origin + (($gx1 - $origin + $pitch - 1) / $pitch) * $pitch}]
      set gx2 [expr {$origin + (($gx2 - $origin) / $pitch) * $pitch}]
      if {$gx2 > $gx1} {
        lappend free [list $gx1 $gx2 $orientation]
      }
    }
  }
  return $free
}

# decap in the free sites of the rows through and about each cell, nearest first, until each cell has
# its share of the capacitance
proc decap_beside_cells {cells target reach} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {$cells eq {}} {
    return 0.0
  }
  row_occupancy
  set share [expr {$target / [llength $cells]}]
  set height [dbu $::row_height]
  set window [dbu $reach]
  set sizes [lsort -real -decreasing -stride 2 -index 1 $::decap_cells]
  set placed 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set given 0.0
    set stretches {}
    foreach step {0 -1 1 -2 2} {
      set foot [expr {[$box yMin] + $step * $height}]
      foreach stretch [free_stretches $foot [expr {$x - $window}] [expr {$x + $window}]] {
        lassign $stretch from to orientation
        set distance [expr {$from <= $x && $x <= $to ? 0 : min(abs($from - $x), abs($to - $x))}]
        lappend stretches [list $distance $foot {*}$stretch]
      }
    }
    foreach stretch [lsort -integer -index 0 $stretches] {
      lassign $stretch distance foot from to orientation
      foreach {master capacitance} $sizes {
        set width [[$db findMaster $master] getWidth]
        while {$given < $share && $to - $from >= $width} {
          # fill from the end nearer the cell
          set at [expr {abs($from - $x) <= abs($to - $x) ? $from : $to - $width}]
          set inst [odb::dbInst_create $block [$db findMaster $master] DECAP_NEAR_[incr ::decap_near_cells]]
          $inst setOrient $orientation
          $inst setLocation $at $foot
          $inst setPlacementStatus PLACED
          dict lappend ::decap_taken $foot [list $at [expr {$at + $width}]]
          if {$at == $from} {
            set from [expr {$from + $width}]
          } else {
            set to [expr {$to - $width}]
          }
          set given [expr {$given + $capacitance}]
        }
      }
      if {$given >= $share} {
        break
      }
    }
    set placed [expr {$placed + $given}]
  }
  return $placed
}

# rows crowded about a cell leave the rest of its share to the next pass, which searches wider, up to
# four times the reach, until a pass adds under a hundredth of the target
proc fill_decap_beside {cells target label} {
  set placed 0.0
  for {set pass 0} {$pass < 20 && $target - $placed >= 0.01 * $target} {incr pass} {
    set reach [expr {min(4, 1 << $pass) * $::decap_reach}]
    set added [decap_beside_cells $cells [expr {$target - $placed}] $reach]
    set placed [expr {$placed + $added}]
    if {$pass >= 2 && $added < 0.01 * $target} {
      break
    }
  }
  puts [format "decap %s: %.0f of %.0f fF about %d cells" $label $placed $target [llength $cells]]
  return $placed
}

# cells of the lowest supply voltage, from the grid analysis's file of pin voltages
proc lowest_supply_cells {path count} {
  set block [ord::get_db_block]
  set file [open $path]
  gets $file
  set pins {}
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lappend pins [list [lindex $fields 0] [lindex $fields end]]
  }
  close $file
  set cells {}
  set seen [dict create]
  foreach pin [lsort -real -index 1 $pins] {
    set name [lindex $pin 0]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
    if {[llength $cells] >= $count} {
      break
    }
  }
  return $cells
}

# decap where the grid drops most, then beside the clock cells, with the keep-outs blocked meanwhile;
# the capacitance is in fF
proc insert_level_decap {target clock_share keepouts} {
  set block [ord::get_db_block]
  set ::decap_near_cells 0
  set blockages {}
  foreach box $keepouts {
    lassign [lmap value $box { dbu $value }] x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }

  set voltages $::out/reports/decap_voltages.csv
  analyze_power_grid -net VDD -corner [lindex $::corners 0] -source_type STRAPS -voltage_file $voltages
  insert_decap -target_cap [expr {$target * (1.0 - $clock_share)}] -cells $::decap_cells -net VDD
  set grid [decap_capacitance]
  set clock [fill_decap_beside [clock_cells {clk pclk}] [expr {$target - $grid}] "beside the clock cells"]

  # the analysis places decap only while no filler-class cell stands, so what the rows about the clock
  # cells cannot take goes beside the cells of the lowest supply
  set rest [expr {$target - [decap_capacitance]}]
  if {$rest > 0.01 * $target} {
    fill_decap_beside [lowest_supply_cells $voltages 5000] $rest "where the grid drops most"
  }
  file delete $voltages

  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  global_connect
  check_placement -verbose

  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::decap_cells [$master getName]]} {
      incr count
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set file [open $::out/reports/decap.txt w]
  puts $file "decap_cells $count"
  puts $file [format "decap_area_um2 %.1f" $area]
  puts $file [format "decap_capacitance_pf %.2f" [expr {[decap_capacitance] / 1000.0}]]
  puts $file [format "decap_at_clock_cells_pf %.2f" [expr {$clock / 1000.0}]]
  close $file
}

# decap within a margin (microns, along the row) of the given cells, and in the rows beside them, is
# taken out to make room for repair there
proc clear_decap_near {insts margin} {
  set block [ord::get_db_block]
  set height [dbu $::row_height]
  set reach [dbu $margin]
  set near [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    foreach step {-1 0 1} {
      dict lappend near [expr {[$box yMin] + $step * $height}] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {![dict exists $::decap_cells [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $near [$box yMin]]} {
      continue
    }
    foreach stretch [dict get $near [$box yMin]] {
      lassign $stretch x1 x2
      if {[$box xMax] > $x1 && [$box xMin] < $x2} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  puts "decap cleared near [llength $insts] cells: $cleared"
  return $cleared
}

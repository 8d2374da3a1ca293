proc cells_by_name {names} {
  set block [ord::get_db_block]
  set found {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# registers to ports, and ports to registers, of both streams
proc stream_cells {} {
  set names {}
  foreach port [get_ports {m_axis_* s_axis_*}] {
    if {[get_property $port direction] eq "output"} {
      set cone [get_fanin -to $port -only_cells -flat]
    } else {
      set cone [get_fanout -from $port -only_cells -flat]
    }
    foreach cell $cone {
      lappend names [get_full_name $cell]
    }
  }
  return [cells_by_name $names]
}

# the buffers between the output registers and their old pins
proc output_stream_buffers {} {
  set names {}
  foreach port [get_ports m_axis_*] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    foreach cell [get_fanin -to $port -only_cells -flat] {
      lappend names [get_full_name $cell]
    }
  }
  set found {}
  foreach inst [cells_by_name $names] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# every cell and net outside the open cells and the nets they drive is held
proc hold_all_but {open_insts} {
  set block [ord::get_db_block]
  foreach inst $open_insts {
    set open_inst([$inst getName]) 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
        set open_net([$net getName]) 1
      }
    }
  }
  foreach port [get_ports {m_axis_* s_axis_*}] {
    set open_net([get_full_name [get_nets -of_objects $port]]) 1
  }
  set ::held_insts {}
  foreach inst [$block getInsts] {
    if {![info exists open_inst([$inst getName])]} {
      lappend ::held_insts [$inst getName]
    }
  }
  set ::held_nets {}
  foreach net [$block getNets] {
    if {![info exists open_net([$net getName])] && ![$net isSpecial]} {
      lappend ::held_nets [$net getName]
    }
  }
  set_dont_touch [get_cells $::held_insts]
  set_dont_touch [get_nets $::held_nets]
  puts "open to repair: [array size open_inst] cells, [array size open_net] nets"
}

proc release_held {} {
  unset_dont_touch [get_cells $::held_insts]
  unset_dont_touch [get_nets $::held_nets]
}

proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# pins from the pin-order file; the wires of every net whose pin moved go
proc place_revision_pins {path} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set before([$bterm getName]) [pin_shapes $bterm]
  }
  place_pins_from_file $path
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[pin_shapes $bterm] eq $before([$bterm getName])} {
      continue
    }
    lappend moved [$bterm getName]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "pins moved: [llength $moved]"
  return $moved
}

# the buffers from the output stream's input pin (m_axis_tready) to its first logic: they were built for the
# pin's old place on the south edge, and the pin now enters at the wall, so they are rebuilt by repair
proc input_stream_buffers {} {
  set block [ord::get_db_block]
  set found {}
  foreach port [get_ports m_axis_*] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        lappend found [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# start cells outside the open cones keep their places through repair and legalization
proc lock_held_cells {} {
  set ::locked_insts {}
  foreach name $::held_insts {
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_insts $inst
    }
  }
  puts "locked [llength $::locked_insts] cells"
}

proc unlock_held_cells {} {
  foreach inst $::locked_insts {
    $inst setPlacementStatus PLACED
  }
}

# the router's detailed pass can stop on a pin that has lost its access point, on a net the ECO did
# not touch; that net's wires are dropped as well and the pass runs again
proc route_in_detail {drc_report args} {
  for {set round 0} {$round < 3} {incr round} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $::top_layer -verbose 1 {*}$args
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets {}
    foreach line [split $log \n] {
      if {[string match *DRT-1231* $line]} {
        foreach word [regexp -all -inline {\S+} $line] {
          set word [string trim $word {.,:;()'"}]
          set net [[ord::get_db_block] findNet $word]
          if {$net eq "NULL" && [string first / $word] > 0} {
            set inst [[ord::get_db_block] findInst [string range $word 0 [expr {[string last / $word] - 1}]]]
            if {$inst ne "NULL"} {
              set iterm [$inst findITerm [string range $word [expr {[string last / $word] + 1}] end]]
              if {$iterm ne "NULL"} {
                set net [$iterm getNet]
              }
            }
          }
          if {$net ne "" && $net ne "NULL"} {
            lappend nets $net
          }
        }
      }
    }
    if {$nets eq {}} {
      error $message
    }
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "detailed route: wires of [llength [lsort -unique $nets]] nets without pin access dropped"
  }
  error "detailed route still stops after $round rounds"
}

# cells added, removed and moved against the start, by name and place
proc write_eco_counts {start path} {
  set added 0
  set moved 0
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $start $name]} {
      incr added
      continue
    }
    dict set seen $name 1
    if {[dict get $start $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  set file [open $path w]
  puts $file "start_cells [dict size $start]"
  puts $file "cells_added $added"
  puts $file "cells_removed [expr {[dict size $start] - [dict size $seen]}]"
  puts $file "cells_moved $moved"
  close $file
}

# The die's outline makes an obstruction of the notch on every layer, and the wall pins touch it. The
# router takes a pin that abuts an obstruction for a short, so on the pin layers (M4, M6) the router is
# given the notch pulled back from the wall instead. Sign-off reads the outline's obstruction at the wall
# itself, and that is wide metal: no other shape of these layers may come within the wide spacing (72 nm)
# of it. While the router runs, every free track of a pin layer along the wall therefore carries a short
# guard as long as that layer's pins, so that no wire ends nearer the wall than the guard's end-of-line
# spacing. Cut layers and M5 and M7 keep the outline's obstruction, so no via and no vertical wire can
# enter the notch. remove_notch_guards takes the pulled-back notch and the guards away after routing;
# the DEF carries the outline alone.
proc guard_notch_wall {clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($clearance * $dbu)}]
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set ::notch_guards {}
  set cleared 0
  set guards 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    # the wall pins of this layer: those whose east end touches the obstruction's west edge
    set wall {}
    foreach pin $pin_boxes {
      lassign $pin name px1 py1 px2 py2
      if {$name eq [$layer getName] && $px2 == $x1 && $py1 < $y2 && $py2 > $y1} {
        lappend wall [list $px1 $py1 $px2 $py2]
      }
    }
    if {$wall eq {}} {
      continue
    }
    odb::dbObstruction_destroy $obstruction
    lappend ::notch_guards [odb::dbObstruction_create $block $layer [expr {$x1 + $step}] $y1 $x2 $y2]
    incr cleared
    # guards on the free tracks from one pitch below the notch to its top, as deep as the layer's
    # deepest wall pin, with the same ends, so that neither side's end-of-line rule sees the other
    set depth_from [tcl::mathfunc::min {*}[lmap pin $wall { lindex $pin 0 }]]
    set width [$layer getWidth]
    set grid [$block findTrackGrid $layer]
    foreach y [$grid getGridY] {
      set gy1 [expr {$y - $width / 2}]
      set gy2 [expr {$gy1 + $width}]
      if {$gy2 < $y1 - [$layer getPitch] || $gy1 > $y2} {
        continue
      }
      set free 1
      foreach pin $wall {
        lassign $pin px1 py1 px2 py2
        if {$py1 < $gy2 && $py2 > $gy1} {
          set free 0
          break
        }
      }
      # a track wholly below the notch also reaches the pulled-back notch, because the outline's corner
      # stands at the wall itself, and a wire there may not run on below the notch's south edge
      set guard_to [expr {$gy2 <= $y1 ? $x1 + $step : $x1}]
      if {$free} {
        lappend ::notch_guards [odb::dbObstruction_create $block $layer $depth_from $gy1 $guard_to $gy2]
        incr guards
      }
    }
  }
  puts "notch obstructions pulled back from pins: $cleared; guards on free tracks at the wall: $guards"
}

proc remove_notch_guards {} {
  foreach obstruction $::notch_guards {
    odb::dbObstruction_destroy $obstruction
  }
  puts "notch guards removed: [llength $::notch_guards]"
  set ::notch_guards {}
}

# held ends whose hold the estimates read under the margin: their data nets are opened, so that hold
# repair may pad them (the held cells stay as they are)
proc open_hold_misses {margin} {
  foreach name $::held_nets {
    set held($name) 1
  }
  set opened {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {[info exists held($name)]} {
      unset_dont_touch $net
      lappend opened $name
    }
  }
  set opened [lsort -unique $opened]
  puts "held data nets opened for hold repair: [llength $opened]"
  return $opened
}

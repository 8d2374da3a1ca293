source flow/common/scan.tcl

# the read decode of STATUS (paddr 0x00C): synthesis names its gate anew for every base, so
# eco/status_decode.py finds it in the base's netlist; the revision's equivalence proof against the
# patched RTL shows that it is that decode
set file [open $::env(FLOW_OUT)/status_decode.txt]
set status_decode_cell [string trim [read $file]]
close $file

set ::changed_nets {}
set ::used_spares {}
set ::spare_names {}

proc note_changed {net} {
  if {$net ne "NULL" && [lsearch -exact $::changed_nets $net] < 0} {
    lappend ::changed_nets $net
  }
}

proc changed_nets {} {
  return $::changed_nets
}

# registers keep their RTL names, with the cell kind after a dollar sign and the brackets escaped
proc register_output {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] cells"
  }
  set inst [lindex $found 0]
  return [output_net $inst QN]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the place of a net's driver, or of its first pin
proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "net [$net getName] has no pins"
}

# the copy of a net behind buffers and pairs of inverters whose driver stands nearest to a point,
# for a net that fans out through a repair tree (the core reset)
proc nearest_copy {net place} {
  lassign $place x y
  set best $net
  lassign [net_place $net] bx by
  set best_distance [expr {abs($bx - $x) + abs($by - $y)}]
  set seen [list $net]
  set queue [list $net 0]
  while {$queue ne {}} {
    set queue [lassign $queue current inverted]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
        continue
      }
      set copy [[output_iterm $inst] getNet]
      if {$copy eq "NULL" || [lsearch -exact $seen $copy] >= 0} {
        continue
      }
      lappend seen $copy
      set flipped [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lappend queue $copy $flipped
      if {$flipped} {
        continue
      }
      lassign [net_place $copy] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc is_free_spare {inst} {
  if {![string match spare_* [$inst getName]] || [lsearch -exact $::used_spares $inst] >= 0} {
    return 0
  }
  return [expr {[[output_iterm $inst] getNet] eq "NULL"}]
}

# the free spare of a kind nearest to a point
proc nearest_spare {pattern place {clock ""}} {
  lassign $place x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]] || ![is_free_spare $inst]} {
      continue
    }
    if {$clock ne "" && [clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $pattern [expr {$clock ne "" ? "on $clock" : ""}]"
  }
  lappend ::used_spares $best
  return $best
}

# spare gates and their tie nets are dont_touch against the resizer, so the mark is lifted for the
# rewiring alone
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  note_changed $old
  $iterm connect $net
  note_changed $net
  $inst setDoNotTouch $held
}

proc connect_output {inst net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [output_iterm $inst] connect $net
  $inst setDoNotTouch $held
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  note_changed $net
  return $net
}

# a spare gate beside its inputs, driving a new net
proc spare_gate {kind name args} {
  set xs {}
  set ys {}
  foreach net $args {
    lassign [net_place $net] x y
    lappend xs $x
    lappend ys $y
  }
  set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set inst [nearest_spare ${kind}x* $place]
  set pins [dict get {INV {A} NAND2 {A B} NOR2 {A B} BUF {A}} $kind]
  foreach pin $pins net $args {
    move_load [$inst findITerm $pin] $net
  }
  set output [new_net $name]
  connect_output $inst $output
  puts "$name: [$inst getName] ([[$inst getMaster] getName])"
  return $output
}

# a spare flop already on the named clock's tree, beside its data input; it takes the name of the
# RTL register that it holds, as synthesis names registers, so that equivalence pairs them by name
proc spare_flop {clock data register} {
  set inst [nearest_spare SDFH* [net_place $data] $clock]
  move_load [$inst findITerm D] $data
  dict set ::spare_names $inst [$inst getName]
  $inst rename "$register\$_DFF_P_"
  puts "flop on $clock: [dict get $::spare_names $inst] as [$inst getName]"
  return $inst
}

proc flop_output {inst name} {
  set output [new_net $name]
  connect_output $inst $output
  return $output
}

proc port_driver {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "port $name has no driver"
}

# an input port's net behind its input buffer
proc net_of_port {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [output_net $inst Y]
    }
  }
  return $net
}

proc status_select {} {
  set inst [[ord::get_db_block] findInst $::status_decode_cell]
  if {$inst eq "NULL"} {
    error "no STATUS decode cell $::status_decode_cell"
  }
  return [[output_iterm $inst] getNet]
}

# the flop goes between the two neighbours of a clk chain that it lengthens least, and its
# scan enable comes from the net of the later one
proc stitch_into_chain {flop chain_file} {
  set file [open $chain_file]
  set rows [split [string trim [read $file]] \n]
  close $file
  set block [ord::get_db_block]
  lassign [center $flop] fx fy
  set best ""
  for {set index 1} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows [expr {$index - 1}]] number clock before
    lassign [lindex $rows $index] next_number next_clock after
    if {$clock ne "clk" || $next_number ne $number} {
      continue
    }
    lassign [center [$block findInst $before]] ax ay
    lassign [center [$block findInst $after]] bx by
    set cost [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy) - abs($ax - $bx) - abs($ay - $by)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no clk chain"
  }
  lassign [lindex $rows $best] number clock after
  set next [$block findInst $after]
  set shift_in [[$next findITerm SI] getNet]
  move_load [$flop findITerm SI] $shift_in
  move_load [$flop findITerm SE] [[$next findITerm SE] getNet]
  move_load [$next findITerm SI] [[$flop findITerm QN] getNet]
  set rows [linsert $rows $best "$number clk [$flop getName]"]
  set file [open $chain_file w]
  puts $file [join $rows \n]
  close $file
  puts "chain $number: [$flop getName] before $after, [format %.1f [microns $best_cost]] um more"
}

proc physical_only_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name] && [lsearch -exact $masters $name] < 0} {
      lappend masters $name
    }
  }
  return $masters
}

# every start cell keeps its master, place and orientation, and no cell comes or goes; a renamed spare
# flop counts under its spare name
proc write_base_check {start path} {
  set faults {}
  set seen 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::spare_names $inst]} {
      set name [dict get $::spare_names $inst]
    }
    if {![dict exists $start $name]} {
      lappend faults "added $name"
      continue
    }
    incr seen
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $start $name]} {
      lappend faults "changed $name: [dict get $start $name] -> $now"
    }
  }
  if {$seen != [dict size $start]} {
    lappend faults "removed [expr {[dict size $start] - $seen}] cells"
  }
  set file [open $path w]
  puts $file "start_cells [dict size $start]"
  puts $file "cell_faults [llength $faults]"
  foreach fault $faults {
    puts $file $fault
  }
  close $file
  if {$faults ne {}} {
    error "the revision changed cells: [lrange $faults 0 4]"
  }
}

proc write_spare_use {path} {
  set file [open $path w]
  foreach inst $::used_spares {
    lassign [center $inst] x y
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        lappend nets [$net getName]
      }
    }
    set name [$inst getName]
    if {[dict exists $::spare_names $inst]} {
      set name "[dict get $::spare_names $inst]=$name"
    }
    puts $file [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [microns $x] [microns $y] [join $nets ,]]
  }
  close $file
}

# the box around every pin of the changed nets, widened by a margin in microns
proc change_region {nets margin} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set pad [expr {int($margin * [[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $pad}] [expr {[tcl::mathfunc::min {*}$ys] - $pad}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $pad}] [expr {[tcl::mathfunc::max {*}$ys] + $pad}]]
}

# The router moves wires of other nets to make way, and neither dont_touch nor routing them first stops
# it. Nets with wires in the region are therefore made special for the route, with a copy of their
# shapes as special wiring, which the router keeps as it stands; their own wiring is left untouched
# and the copies go again afterwards.
proc hold_wires {region changed} {
  lassign $region rx1 ry1 rx2 ry2
  set held {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [lsearch -exact $changed $net] >= 0} {
      continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $rx1 || [$box xMin] > $rx2 || [$box yMax] < $ry1 || [$box yMin] > $ry2} {
      continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        set x [expr {([$shape xMin] + [$shape xMax] - [$via_box xMin] - [$via_box xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax] - [$via_box yMin] - [$via_box yMax]) / 2}]
        odb::dbSBox_create $copy $via $x $y NONE
      } else {
        odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $net setSpecial
    lappend held $net
  }
  puts "wires held for the route: [llength $held] nets"
  return $held
}

proc release_wires {held} {
  foreach net $held {
    foreach copy [$net getSWires] {
      odb::dbSWire_destroy $copy
    }
    $net clearSpecial
  }
}

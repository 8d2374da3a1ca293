proc scan_twin {master_name} {
  foreach {plain twin} $::scan_twins {
    if {[string match ${plain}_* $master_name]} {
      regsub $plain $master_name $twin name
      return $name
    }
  }
  return ""
}

proc is_synchronizer {inst} {
  return [regexp $::sync_pattern [$inst getName]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# replace each functional flop by its scan twin, keeping name, place and nets
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {![string match ICG* [$master getName]] && ![string match SDF* [$master getName]]} {
        lappend missing [$inst getName]
      }
      continue
    }
    if {[is_synchronizer $inst]} {
      incr kept
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
  if {$missing ne {}} {
    puts "scan swap: [llength $missing] flops have no scan twin: [lrange $missing 0 9]"
  }
}

# port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq "" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# split flops into strips by x, then run each strip from the north edge (top) down in bands
proc chain_order {flops count top} {
  set located {}
  foreach inst $flops {
    lassign [location $inst] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -real -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $located $first $last]
    set ordered {}
    set band {}
    set band_index -1
    set forward 1
    foreach entry [lsort -real -decreasing -index 2 $strip] {
      set index [expr {int(($top - [lindex $entry 2]) / $::chain_band)}]
      if {$index != $band_index && $band ne {}} {
        lappend ordered {*}[lsort -real [expr {$forward ? "-increasing" : "-decreasing"}] -index 1 $band]
        set band {}
        set forward [expr {!$forward}]
      }
      set band_index $index
      lappend band $entry
    }
    lappend ordered {*}[lsort -real [expr {$forward ? "-increasing" : "-decreasing"}] -index 1 $band]
    set chain_insts {}
    foreach entry $ordered {
      lappend chain_insts [lindex $entry 0]
    }
    lappend chains $chain_insts
  }
  return $chains
}

proc attach_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    # a tie cell left without loads goes with its net
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  lassign [die_box] die_x1 die_y1 die_x2 die_y2
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [is_synchronizer $inst]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $::scan_chains $domain]} {
      error "scan flops on clock '$domain' have no chain: [llength [dict get $domains $domain]] flops"
    }
  }
  set file [open $::out/reports/scan_chains.txt w]
  foreach {domain numbers} $::scan_chains {
    if {![dict exists $domains $domain]} {
      error "no scan flops on clock $domain"
    }
    set chains [chain_order [dict get $domains $domain] [llength $numbers] $die_y2]
    foreach number $numbers flops $chains {
      set net [port_net scan_in\[$number\]]
      foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        puts $file "$number $domain [$inst getName]"
      }
      attach_scan_out scan_out\[$number\] $net
      puts "scan chain $number on $domain: [llength $flops] flops"
    }
  }
  close $file
}

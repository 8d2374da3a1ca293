# fill, databases, parasitics and the reports of a routed level
proc finish_layout {} {
  set out $::out

  # fill in each threshold flavour, without decaps, whose metal can break spacing to wires after routing
  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose

  # databases before extraction, which drops the router's patches
  write_db $out/final.odb
  write_def $out/final.def
  set decaps [lsort -unique [lmap inst [instances_of DECAP*] { [$inst getMaster] getName }]]
  write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R $decaps] $out/final.v
  drt::check_drc -output_file $out/reports/final_drc.rpt

  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $out/final.spef
  read_spef $out/final.spef
  write_reports final
  corner_summary final
  report_clock_skew > $out/reports/final.skew.rpt
  foreach corner $::corners {
    report_clock_latency -scenes $corner >> $out/reports/final.skew.rpt
  }
  write_flow_checks final $out/reports/final_drc.rpt
}

# the routed design's faults that the flow must not pass on, one count a line, for the flow check
proc write_flow_checks {stage drc_report} {
  set block [ord::get_db_block]
  set counts [dict create]

  # an input port that nothing reads is listed by the check but ends no path
  check_setup -verbose -unconstrained_endpoints > $::out/reports/$stage.unconstrained.rpt
  set file [open $::out/reports/$stage.unconstrained.rpt]
  set unconstrained 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set port [$block findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
        continue
      }
      incr unconstrained
    } elseif {[regexp {\S} $line] && ![regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} {
      error "cannot read the line '$line' of $stage.unconstrained.rpt"
    }
  }
  close $file
  dict set counts unconstrained_endpoints $unconstrained

  # the constraints are read again with the log captured, and every name that matches nothing counts
  utl::teeStringBegin
  read_constraints
  set log [utl::teeStringEnd]
  dict set counts unmatched_constraints [regexp -all -line {not found|does nothing} $log]

  set die [$block getDieArea]
  set illegal 0
  set macros [instances_of_blocks]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || [$macro getOrient] ni {R0 MX MY R180}} {
      incr illegal
    }
    foreach other $macros {
      if {$other ne $macro && [boxes_overlap $box [$other getBBox]]} {
        incr illegal
      }
    }
  }
  dict set counts illegal_macros $illegal

  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  dict set counts unconnected_supplies $unconnected

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  dict set counts unrouted_nets $unrouted

  set file [open $drc_report]
  dict set counts router_violations [regexp -all -line {^violation type} [read $file]]
  close $file

  set file [open $::out/reports/$stage.checks.txt w]
  dict for {name count} $counts {
    puts $file "$name $count"
  }
  foreach corner $::corners {
    foreach {side name} {max setup min hold} {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
      puts $file "${name}_wns_ps_$corner [format %.1f [expr {1e12 * $slack}]]"
    }
  }
  close $file
}

proc instances_of_blocks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc boxes_overlap {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
    && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

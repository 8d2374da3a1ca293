set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flow_begin {level} {
  set ::level $level
  set ::out [env_or FLOW_OUT build/$level]
  set ::netlist [env_or FLOW_NETLIST build/$level/synth/synth.v]
  set ::sdc_file [env_or FLOW_SDC constraints/${level}_func.sdc]
  set ::macro_dir [env_or FLOW_MACROS macros]
  set ::lane_views [env_or FLOW_LANE_VIEWS build/zdec_lane/views]
  file mkdir $::out $::out/reports

  uplevel #0 [list source flow/$level/settings.tcl]
  set grade [env_or FLOW_GRADE ""]
  if {$grade ne ""} {
    uplevel #0 [list source flow/$level/settings_$grade.tcl]
  }
  set_thread_count $::threads
}

proc corner_libs {corner} {
  set dir $::platform_dir/lib/NLDM
  set libs {}
  foreach vt {R L SL} {
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend libs $dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
  }
  return $libs
}

# liberty of a macro at one corner, from files named NAME_CORNER.lib or NAME.lib
proc macro_lib {dir name corner} {
  foreach tag [list [string tolower $corner] $corner] {
    foreach candidate [glob -nocomplain $dir/${name}*_${tag}*.lib $dir/${name}*${tag}*.lib] {
      return $candidate
    }
  }
  # a macro with one view serves every corner, and the constraints widen its derate
  set others [glob -nocomplain $dir/$name.lib $dir/${name}_*.lib]
  if {[llength $others] == 1} {
    return [lindex $others 0]
  }
  error "no $corner liberty for $name in $dir"
}

proc read_views {{corner SS}} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach {dir name} [macro_views] {
    read_lef $dir/$name.lef
    read_liberty [macro_lib $dir $name $corner]
  }
}

proc macro_views {} {
  if {$::level eq "zdec"} {
    return [list $::lane_views zdec_lane]
  }
  return [list $::macro_dir sram2p_128x64 $::macro_dir sram2p_64x64]
}

proc timing_setup {} {
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

proc load_netlist {} {
  read_views
  read_verilog $::netlist
  link_design $::design
  read_sdc $::sdc_file
  timing_setup
}

proc load_stage {stage} {
  read_views
  read_db $::out/$stage.odb
  read_sdc $::sdc_file
  timing_setup
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  write_db $::out/$stage.odb
  write_def $::out/$stage.def
}

proc snap {value step {origin 0}} {
  set steps [expr {round(($value - $origin) / $step)}]
  return [format %.3f [expr {$origin + $steps * $step}]]
}

proc snap_down {value step {origin 0}} {
  set steps [expr {int(floor(($value - $origin) / $step + 1e-6))}]
  return [format %.3f [expr {$origin + $steps * $step}]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  set by_name {}
  foreach inst $found {
    lappend by_name [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $by_name] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc write_reports {stage} {
  set report $::out/reports/$stage
  report_design_area
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report.paths.rpt
  report_checks -path_delay max -from [all_registers] -to [all_registers] -format end -endpoint_count 20 \
    -digits 1 > $report.internal.rpt
  report_checks -path_delay max -to [all_outputs] -format end -endpoint_count 20 -digits 1 > $report.outputs.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $report.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
  set taps 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[string match TAPCELL* [$master getName]]} {
      incr taps
    }
  }
  set file [open $report.summary.txt w]
  puts $file "instances [llength [[ord::get_db_block] getInsts]]"
  puts $file "macros $macros"
  puts $file "taps_and_endcaps $taps"
  puts $file "std_cell_area_um2 [format %.1f [std_cell_area]]"
  puts $file "utilization_pct [format %.2f [utilization]]"
  puts $file "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $file "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  close $file
}

proc utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [expr {100.0 * $used / [core_area]}]
}

proc core_area {} {
  lassign [core_box] x1 y1 x2 y2
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  if {[info exists ::notch]} {
    lassign $::notch nx1 ny1 nx2 ny2
    set area [expr {$area - ($nx2 - $nx1) * ($ny2 - $ny1)}]
  }
  return $area
}

proc pad_cells {patterns sites} {
  set cells [get_cells -quiet $patterns]
  puts "padding [llength $cells] cells by $sites sites"
  if {$cells ne {}} {
    set_placement_padding -instances $cells -left $sites -right $sites
  }
}

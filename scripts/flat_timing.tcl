source flow/common/setup.tcl

set started [clock seconds]
set mode [env_or FLAT_MODE func]
set corner [string toupper [env_or FLAT_CORNER SS]]
set out [env_or FLAT_OUT build/flat/${mode}_[string tolower $corner]]
set placed_top [env_or FLAT_PLACED_TOP 0]
if {$corner ni {SS FF}} {
  error "flat timing: corner $corner is neither SS nor FF"
}
file mkdir $out
file delete $out/summary.txt

# inputs
set top_netlist [env_or FLAT_TOP_NETLIST build/zdec/final.v]
set top_spef [env_or FLAT_TOP_SPEF build/zdec/final.spef]
set lane_netlist [env_or FLAT_LANE_NETLIST build/zdec_lane/final.v]
set lane_spef [env_or FLAT_LANE_SPEF build/zdec_lane/final.spef]
set sdc_file [env_or FLAT_SDC constraints/zdec_$mode.sdc]
set lane_sdc [env_or FLAT_LANE_SDC constraints/zdec_lane_$mode.sdc]
set macro_dir [env_or FLAT_MACROS macros]

# the top parasitics may be left out only for a placed top, never through a missing file
set needed [list $top_netlist $lane_netlist $lane_spef $sdc_file $lane_sdc]
if {!$placed_top} {
  lappend needed $top_spef
}
foreach file $needed {
  if {![file readable $file]} {
    error "flat timing: cannot read $file"
  }
}

# cells and SRAMs at the corner
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach name {sram2p_128x64 sram2p_64x64} {
  read_liberty [macro_lib $macro_dir $name $corner]
}

# one lane module under every lane instance
read_verilog $lane_netlist
read_verilog $top_netlist
link_design zdec

set lanes [get_cells -filter "ref_name == zdec_lane" *]
if {$lanes eq {}} {
  error "flat timing: $top_netlist holds no zdec_lane"
}
foreach lane $lanes {
  if {![get_property $lane is_hierarchical]} {
    error "flat timing: [get_full_name $lane] is a black box, not the netlist of $lane_netlist"
  }
}

# parasitics
if {!$placed_top} {
  read_spef $top_spef
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_spef
}

# constraints, with port budgets from the mean clock arrival of the built tree
if {!$placed_top} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file

# the top constraints name no SRAM, so the wider derate of the typical-only SRAM views is copied
# from the lane constraints line by line, to keep the two in step
set file [open $lane_sdc]
set derates 0
foreach line [split [read $file] \n] {
  if {[string match "set_timing_derate *sram2p_*" $line]} {
    eval $line
    incr derates
  }
}
close $file
if {$derates == 0} {
  error "flat timing: $lane_sdc sets no SRAM derate"
}

# register pins by the top-level instance that holds them
foreach {kind pins} [list starts [all_registers -clock_pins] ends [all_registers -data_pins]] {
  foreach pin $pins {
    set name [get_full_name $pin]
    lappend ${kind}([string range $name 0 [string first / $name]-1]) $pin
  }
}

if {$placed_top} {
  # a placed top has no clock tree, and its one clock net would give each lane root a slew of nanoseconds,
  # so each lane tree is timed as a clock of its own from a 30 ps root slew (near the lane clock port slew
  # in the lane's own timing), with the uncertainty of clk
  write_sdc $out/constraints.sdc
  set file [open $out/constraints.sdc]
  set uncertainty {}
  foreach line [split [read $file] \n] {
    if {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) clk$} $line -> side value]} {
      dict set uncertainty $side $value
    }
  }
  close $file

  set index 0
  foreach lane $lanes {
    set roots {}
    foreach pin [get_pins -of_objects [get_nets "[get_full_name $lane]/clk"]] {
      if {![get_property $pin is_hierarchical]} {
        lappend roots $pin
      }
    }
    create_generated_clock -name lane_clk_$index -source [get_ports clk] -divide_by 1 $roots
    set_propagated_clock [get_clocks lane_clk_$index]
    dict for {side value} $uncertainty {
      set_clock_uncertainty $side $value [get_clocks lane_clk_$index]
    }
    set_assigned_transition 30 $roots
    incr index
  }

  # top registers take the ideal clock at the mean lane register arrival, as a balanced top tree would
  set sum 0.0
  set count 0
  foreach lane $lanes {
    foreach pin $starts([get_full_name $lane]) {
      set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      incr count
    }
  }
  set latency [expr {$sum / $count}]
  set_clock_latency $latency [get_clocks clk]
  puts [format "flat timing: top registers at the lanes' mean clock arrival, %.1f ps" $latency]
} else {
  set_propagated_clock [all_clocks]
}

report_parasitic_annotation > $out/annotation.rpt

# whole design
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/hold.rpt

# link paths, into the lanes and out of them
set lane_inputs [get_pins -of_objects $lanes -filter "direction == input"]
set lane_outputs [get_pins -of_objects $lanes -filter "direction == output"]
foreach {direction pins} [list in $lane_inputs out $lane_outputs] {
  foreach {side check} {max setup min hold} {
    report_checks -through $pins -path_delay $side -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/link_${direction}_$check.rpt
  }
}

proc worst_slack_of {path_ends} {
  set worst 1e30
  foreach path_end $path_ends {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

set link_boundary [concat $lane_inputs $lane_outputs]
set link_setup [worst_slack_of [find_timing_paths -through $link_boundary -path_delay max]]
set link_hold [worst_slack_of [find_timing_paths -through $link_boundary -path_delay min]]

# paths that start and end in one lane
set lane_setup 1e30
set lane_hold 1e30
set table [open $out/lane.rpt w]
puts $table [format "%-20s %10s %10s" lane setup_ps hold_ps]
file delete $out/lane_paths.rpt
foreach lane [lmap lane $lanes {get_full_name $lane}] {
  set setup [worst_slack_of [find_timing_paths -from $starts($lane) -to $ends($lane) -path_delay max]]
  set hold [worst_slack_of [find_timing_paths -from $starts($lane) -to $ends($lane) -path_delay min]]
  puts $table [format "%-20s %10.1f %10.1f" $lane $setup $hold]
  set lane_setup [expr {min($lane_setup, $setup)}]
  set lane_hold [expr {min($lane_hold, $hold)}]
  report_checks -from $starts($lane) -to $ends($lane) -path_delay min_max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $out/lane_paths.rpt
}
close $table

# constraint gaps
check_setup -verbose > $out/check_setup.rpt
set file [open $out/check_setup.rpt]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} [read $file] -> unconstrained
close $file

# one line for the make target
set figures [list \
  setup_wns_ps [sta::worst_slack -max] \
  hold_wns_ps [sta::worst_slack -min] \
  setup_tns_ps [sta::total_negative_slack -max] \
  hold_tns_ps [sta::total_negative_slack -min] \
  link_setup_ps $link_setup \
  link_hold_ps $link_hold \
  lane_setup_ps $lane_setup \
  lane_hold_ps $lane_hold]
set line "$mode $corner"
foreach {key value} $figures {
  append line [format " %s %.1f" $key $value]
}
append line " unconstrained $unconstrained top_parasitics [expr {$placed_top ? "no" : "yes"}]"
append line " seconds [expr {[clock seconds] - $started}]"
set file [open $out/summary.txt w]
puts $file $line
close $file
puts "flat timing: $line"

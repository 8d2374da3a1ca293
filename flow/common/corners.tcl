set corners {ss ff}
set clock_wire_layer M5

# both corners in one session, so that repairs weigh setup at SS and hold at FF together
proc load_corners {stage} {
  define_corners {*}$::corners
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach {dir name} [macro_views] {
    read_lef $dir/$name.lef
  }
  foreach corner $::corners {
    foreach lib [corner_libs [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
    foreach {dir name} [macro_views] {
      read_liberty -corner $corner [macro_lib $dir $name $corner]
    }
  }
  read_db $::out/$stage.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# port budgets count from the mean arrival of the built tree
proc read_constraints {} {
  read_sdc $::sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  timing_setup
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc corner_summary {stage} {
  set file [open $::out/reports/$stage.summary.txt a]
  foreach corner $::corners {
    foreach {side name} {max setup min hold} {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
      puts $file "${name}_wns_ps_$corner [format %.1f [expr {1e12 * $slack}]]"
    }
  }
  close $file
}

# scan_en is held by case analysis in every mode, which leaves its buffer tree without slews,
# so the design rules are repaired with the case analysis lifted
proc repair_design_rules {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -cap_margin $margin
  read_constraints
}

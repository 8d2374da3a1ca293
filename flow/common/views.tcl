# abstract and timing view of a routed level at one corner, in a session of its own, since with
# several corners loaded every view takes the slow clock-to-output
proc write_level_views {corner views} {
  file mkdir $views
  read_views $corner
  read_db $::out/final.odb

  # the arcs must not carry the slow library's port driver, and the level above derates them itself
  set tag [string tolower $corner]
  set source [open $::sdc_file]
  set sdc_copy $views/abstract_$tag.sdc
  set sdc [open $sdc_copy w]
  foreach line [split [read $source] \n] {
    if {![regexp {set_driving_cell|set_timing_derate} $line]} {
      puts $sdc $line
    }
  }
  close $source
  close $sdc
  set ::clock_tree_built 1
  read_sdc $sdc_copy
  set_propagated_clock [all_clocks]
  read_spef $::out/final.spef

  write_timing_model -library_name ${::design}_$tag $views/${::design}_$tag.lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::design.lef
  }
}

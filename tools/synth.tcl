set options [dict merge {blackbox {} libs {} lefs {}} $argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

set platform /opt/orfs/flow/platforms/asap7
if {[info exists env(PLATFORM_DIR)]} {
  set platform $env(PLATFORM_DIR)
}

set_thread_count 8

# slow corner, every Vt, macros last
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach lib [dict get $options libs] {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [dict get $options lefs] {
  read_lef $lef
}

# the platform's bars, scan flops, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# registers as written, for the register-level checks after layout
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module [dict get $options blackbox] {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}[dict get $options files]
link_design $top

# instantiated clock gates stay, also those that are always open
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff [dict get $options sdc]

synthesize -effort high -stages $out/stages
write_netlist $out/synth.v

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 -digits 1 > $out/timing.rpt
report_estimate -path_count 4 > $out/estimate.rpt

# counts without buffers and ties
set total 0
set buffers 0
set ties 0
set gates 0
set boxes 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
  incr total
  set cell_area [get_property $cell area]
  set master [get_property $cell ref_name]
  if {$cell_area eq ""} {
    incr boxes
  } else {
    set area [expr {$area + $cell_area}]
  }
  if {[get_property $cell is_macro]} {
    incr macros
  }
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match TIE* $master]} {
    incr ties
  } elseif {[string match ICG* $master]} {
    incr gates
  }
}
set counts [open $out/cells.rpt w]
puts $counts "cells $total"
puts $counts "registers [expr {[llength [all_registers -cells]] - $macros}]"
puts $counts "macros $macros"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "cells_without_buffers_ties [expr {$total - $buffers - $ties}]"
puts $counts "clock_gates $gates"
puts $counts "black_boxes $boxes"
puts $counts "area_um2 [format %.2f $area]"
puts $counts "worst_slack_ps [format %.1f [worst_slack -max]]"
puts $counts "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
close $counts

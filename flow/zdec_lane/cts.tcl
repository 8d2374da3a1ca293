source flow/common/setup.tcl
source flow/common/corners.tcl
flow_begin zdec_lane
load_corners detail_place

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set max_skew 25
set hold_margin 5
set slew_margin 10

# a buffer at every port, so that the lane drives and loads the top's link wires alike;
# buffer_ports leaves out scan_en, which is held by case analysis
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered
detailed_placement

# the tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops,
# so their clock pins stay off it and are hung on the nearest register leaf afterwards
set sram_clocks {}
foreach inst [instances_of sram2p_*] {
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# the skew bound is an option of the tree builder in use, so it comes with the tools
set tree_options {}
if {[file exists tools/cts_hook.tcl]} {
  source tools/cts_hook.tcl
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaf nets that clock plain flops from a tree buffer, not from a clock gate
proc register_leaf_nets {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set leaves [$net getName] [list $net [pin_center $iterm]]
      }
    }
  }
  return $leaves
}

set leaves [register_leaf_nets]
foreach iterm $sram_clocks {
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 0
  dict for {name entry} $leaves {
    lassign $entry net location
    lassign $location lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/clk on [$best getName], [format %.1f [microns $best_distance]] um from its driver"
}

# port budgets now follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# sign-off extraction gave a few percent more slew than the estimates, so repairs keep a margin
repair_design_rules $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# timing repair sees no paths on the constant scan_en tree and sizes it down again
repair_design_rules $slew_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_reports cts
corner_summary cts
report_clock_skew > $out/reports/cts.skew.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner >> $out/reports/cts.skew.rpt
}
save_stage cts

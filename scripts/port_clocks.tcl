source flow/common/setup.tcl
flow_begin $::env(PORT_CLOCKS_LEVEL)
set corner [string toupper [env_or PORT_CLOCKS_CORNER SS]]

read_views $corner
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
timing_setup
read_spef $out/final.spef

# data ports only: clocks, resets and scan are left out, since scan_en reaches every flip-flop
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![regexp {^(clk|pclk|rst_n|presetn|scan_en|scan_in.*|scan_out.*)$} $name]} {
    lappend ports $port
  }
}

# registers that a data port reaches or is reached from
set registers {}
foreach port $ports {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical] || ![get_property [get_property $cell liberty_cell] is_sequential]} {
      continue
    }
    dict set registers [get_full_name $cell] $cell
  }
}

# arrival at each register's clock pin, by clock
set file [open $out/reports/port_clocks_[string tolower $corner].txt w]
puts $file [format "%-6s %-5s %9s %10s %10s %10s %9s" corner clock registers min_ps mean_ps max_ps skew_ps]
foreach clock [all_clocks] {
  set arrivals {}
  dict for {name cell} $registers {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      if {[lsearch -exact [get_full_name [get_property $pin clocks]] [get_full_name $clock]] >= 0} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  if {$arrivals eq {}} {
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $file [format "%-6s %-5s %9d %10.1f %10.1f %10.1f %9.1f" $corner [get_full_name $clock] [llength $arrivals] \
    $low $mean $high [expr {$high - $low}]]
}
close $file

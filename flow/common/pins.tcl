proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# pin groups as {name {from to} patterns} on one edge, with shares of the span
proc constrain_pins {edge span_from span_to groups} {
  set length [expr {$span_to - $span_from}]
  foreach {name shares patterns} $groups {
    lassign $shares first last
    set from [format %.2f [expr {$span_from + $first * $length}]]
    set to [format %.2f [expr {$span_from + $last * $length}]]
    set names [port_names $patterns]
    if {$names eq {}} {
      continue
    }
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  }
}

source flow/common/setup.tcl
flow_begin zdec
read_views
read_db $out/final.odb

# nets with pins on both sides of the hub's west edge, which sizes the spine in the outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $hub hub_x1
set cut [expr {round(($hub_x1 - 20.0) * $dbu)}]
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      if {$x < $cut} { incr west } else { incr east }
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      if {$x < $cut} { incr west } else { incr east }
    }
  }
  if {$west > 0 && $east > 0} {
    incr crossing
  }
}
set file [open $out/reports/spine.txt w]
puts $file "nets_crossing_x_[format %.0f [expr {$hub_x1 - 20.0}]]_um $crossing"
close $file

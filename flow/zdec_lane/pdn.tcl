source flow/common/setup.tcl
source flow/common/pins.tcl
flow_begin zdec_lane
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 as the block's supply pins
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# srams take the straps on their M4 supply pins
define_pdn_grid -name srams -macro -cells {sram2p_.*} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# pins on the north edge, placed after the grid so that they keep clear of its straps
lassign [die_box] die_x1 die_y1 die_x2 die_y2
constrain_pins top $die_x1 $die_x2 $pin_groups
lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:*
save_stage pdn

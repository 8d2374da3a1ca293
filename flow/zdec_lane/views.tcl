source flow/common/setup.tcl
source flow/common/views.tcl
flow_begin zdec_lane
write_level_views [string toupper [env_or FLOW_CORNER ss]] $lane_views

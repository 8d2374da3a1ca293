source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/finish.tcl
flow_begin zdec_lane
set ::clock_tree_built 1
load_corners route
finish_layout

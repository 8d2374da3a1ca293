source flow/common/setup.tcl
source flow/common/views.tcl
flow_begin zdec
write_level_views [string toupper [env_or FLOW_CORNER ss]] [env_or FLOW_VIEWS $out/views]

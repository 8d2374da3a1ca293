source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/finish.tcl
source eco/streams.tcl
source eco/meco_edit.tcl
flow_begin zdec
set_thread_count [env_or ECO_THREADS $threads]
set ::clock_tree_built 1
load_corners base
set block [ord::get_db_block]

# the start, fill included: every cell keeps its master, place and orientation
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "start cells [dict size $start]"

global_route -start_incremental

# inputs of the stop condition, as the registers' inverted outputs (the scan flops have QN only)
set settings_valid [register_output u_control.u_settings_receiver.fetch_request]
set not_ready [register_output u_dispatch.u_input_slice.s_axis_tready]
set not_main [register_output u_dispatch.u_input_slice.main_valid]
set not_skid [register_output u_dispatch.u_input_slice.skid_valid]
set not_state0 [register_output {u_dispatch.u_chunk_parser.state[0]}]
set not_state1 [register_output {u_dispatch.u_chunk_parser.state[1]}]
set not_state2 [register_output {u_dispatch.u_chunk_parser.state[2]}]
set not_active [register_output u_dispatch.u_block_cutter.chunk_active]
set not_stop [register_output u_control.u_settings_receiver.stop]
set not_between [register_output u_dispatch.u_input_slice.between_chunks]
set core_reset [register_output u_core_reset_sync.u_sync.stage2]

# stopped = settings valid, ready low, slice empty, parser in HEADER (0), cutter idle, STOP, between
# chunks and not in reset, as NAND and NOR pairs from the spares nearest to their inputs
set slice_idle [spare_gate NOR2 meco_slice_idle \
  [spare_gate NAND2 meco_valid_not_ready $settings_valid $not_ready] \
  [spare_gate NAND2 meco_slice_empty $not_main $not_skid]]
set parser_idle [spare_gate NOR2 meco_parser_idle \
  [spare_gate NAND2 meco_state_low $not_state0 $not_state1] \
  [spare_gate NAND2 meco_state_high_idle $not_state2 $not_active]]
set not_idle [spare_gate NAND2 meco_not_idle $slice_idle $parser_idle]
set idle [spare_gate NOR2 meco_idle $not_idle [nearest_copy $core_reset [net_place $not_idle]]]
set stop_between [spare_gate NOR2 meco_stop_between $not_stop $not_between]
set condition [spare_gate INV meco_condition [spare_gate NAND2 meco_not_condition $idle $stop_between]]

# the core flop, then the two pclk stages of the synchronizer beside the APB registers
# the scan flops have QN only, so an inverter ahead of each stage keeps every register at its RTL
# value, as synthesis builds the other synchronizers
set core_flop [spare_flop clk $condition u_control.u_stop_flag.stopped]
set not_stopped [flop_output $core_flop meco_not_stopped]
set stage1 [spare_flop pclk [spare_gate INV meco_stopped $not_stopped] u_control.u_apb_regs.u_stopped_sync.stage1]
set stage1_out [flop_output $stage1 meco_not_stopped_stage1]
set stage2 [spare_flop pclk [spare_gate INV meco_stopped_stage1 $stage1_out] u_control.u_apb_regs.u_stopped_sync.stage2]
set not_stopped_sync [flop_output $stage2 meco_not_stopped_sync]

# STATUS bit 2: the old read data of bit 2, or a STATUS read with the synchronized flag
set status_port_buffer [port_driver prdata\[2\]]
set read_data [[$status_port_buffer findITerm A] getNet]
set status_stopped [spare_gate NOR2 meco_status_stopped \
  [spare_gate INV meco_not_status [status_select]] $not_stopped_sync]
set status_read [spare_gate NOR2 meco_status_read [net_of_port pwrite] \
  [spare_gate INV meco_not_status_stopped $status_stopped]]
set bit2 [spare_gate INV meco_read_data_bit2 [spare_gate NOR2 meco_not_bit2 $read_data $status_read]]
move_load [$status_port_buffer findITerm A] $bit2

# the core flop joins the nearest top clk chain, whose list the scan shift check reads
stitch_into_chain $core_flop $out/reports/scan_chains.txt

# only the nets whose pins changed are routed again
set changed [changed_nets]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [llength $changed]"
set file [open $out/reports/changed_nets.txt w]
foreach net $changed {
  puts $file [$net getName]
}
close $file
global_route -end_incremental
estimate_parasitics -global_routing
write_reports meco_global_route
corner_summary meco_global_route

# the copies stand on the held wires, so the router's own count sees each of their vias twice; the
# wiring is checked again once they are gone
set held [hold_wires [change_region $changed 5.0] $changed]
route_in_detail $out/reports/route_drc_held.rpt
release_wires $held
detailed_route -check_only -output_drc $out/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
set file [open $out/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  error "detailed route left $violations violations, see $out/reports/route_drc.rpt"
}
check_antennas -report_file $out/reports/antenna.rpt

# fill stays as it is, so the base's fill and taps are written as they stand
global_connect
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [physical_only_masters] $out/final.v
drt::check_drc -output_file $out/reports/final_drc.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
write_reports final
corner_summary final

# the new paths: into and out of the three flops, and STATUS bit 2
set report $out/reports/meco_paths.rpt
file delete -force $report
set flops [list $core_flop $stage1 $stage2]
foreach flop $flops {
  report_checks -path_delay max -to [get_pins [$flop getName]/D] -format full -digits 1 >> $report
  report_checks -path_delay min -to [get_pins [$flop getName]/D] -format full -digits 1 >> $report
}
report_checks -path_delay max -to [get_ports {prdata[2]}] -format full -digits 1 >> $report
report_checks -path_delay min -through [get_pins [$core_flop getName]/SI] -format full -digits 1 >> $report
write_flow_checks final $out/reports/final_drc.rpt

write_base_check $start $out/reports/base_cells.txt
write_spare_use $out/reports/spares_used.txt

rtl/common/zdec_pkg.sv
rtl/common/zdec_clock_gate.sv
rtl/common/zdec_reset_sync.sv
rtl/common/zdec_staging_ram.sv
rtl/common/zdec_sync.sv
rtl/common/zdec_tile_ram.sv
rtl/lane/zdec_lane.sv
rtl/lane/zdec_lane_deposit.sv
rtl/lane/zdec_lane_front.sv
rtl/lane/zdec_lane_group_test.sv
rtl/lane/zdec_lane_lift.sv
rtl/lane/zdec_lane_output.sv
rtl/lane/zdec_lane_plane_build.sv
rtl/lane/zdec_lane_restore.sv
rtl/lane/zdec_lane_schedule.sv
rtl/lane/zdec_lane_staging.sv
rtl/lane/zdec_lane_tiles.sv
rtl/top/zdec.sv
rtl/top/zdec_apb_regs.sv
rtl/top/zdec_block_cutter.sv
rtl/top/zdec_chunk_parser.sv
rtl/top/zdec_collect.sv
rtl/top/zdec_control.sv
rtl/top/zdec_counters.sv
rtl/top/zdec_dispatch.sv
rtl/top/zdec_input_slice.sv
rtl/top/zdec_link_credit.sv
rtl/top/zdec_offset_table.sv
rtl/top/zdec_output_assembler.sv
rtl/top/zdec_output_merge.sv
rtl/top/zdec_output_slice.sv
rtl/top/zdec_settings_receiver.sv
rtl/top/zdec_settings_sender.sv
rtl/top/zdec_snapshot.sv
rtl/top/zdec_start_guard.sv
macros/sram2p_128x64.sv
macros/sram2p_64x64.sv
tb/models/ICGx2_ASAP7_75t_R.sv
tb/zdec_xcheck_tb.sv

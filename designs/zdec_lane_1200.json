{
  "top": "zdec_lane",
  "files": [
    "rtl/common/zdec_pkg.sv",
    "rtl/common/zdec_clock_gate.sv",
    "rtl/common/zdec_reset_sync.sv",
    "rtl/common/zdec_staging_ram.sv",
    "rtl/common/zdec_sync.sv",
    "rtl/common/zdec_tile_ram.sv",
    "rtl/lane/zdec_lane.sv",
    "rtl/lane/zdec_lane_deposit.sv",
    "rtl/lane/zdec_lane_front.sv",
    "rtl/lane/zdec_lane_group_test.sv",
    "rtl/lane/zdec_lane_lift.sv",
    "rtl/lane/zdec_lane_output.sv",
    "rtl/lane/zdec_lane_plane_build.sv",
    "rtl/lane/zdec_lane_restore.sv",
    "rtl/lane/zdec_lane_schedule.sv",
    "rtl/lane/zdec_lane_staging.sv",
    "rtl/lane/zdec_lane_tiles.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zdec_tb",
    "files": [
      "rtl/top/zdec.sv",
      "rtl/top/zdec_apb_regs.sv",
      "rtl/top/zdec_block_cutter.sv",
      "rtl/top/zdec_chunk_parser.sv",
      "rtl/top/zdec_collect.sv",
      "rtl/top/zdec_control.sv",
      "rtl/top/zdec_counters.sv",
      "rtl/top/zdec_dispatch.sv",
      "rtl/top/zdec_input_slice.sv",
      "rtl/top/zdec_link_credit.sv",
      "rtl/top/zdec_offset_table.sv",
      "rtl/top/zdec_output_assembler.sv",
      "rtl/top/zdec_output_merge.sv",
      "rtl/top/zdec_output_slice.sv",
      "rtl/top/zdec_settings_receiver.sv",
      "rtl/top/zdec_settings_sender.sv",
      "rtl/top/zdec_snapshot.sv",
      "rtl/top/zdec_start_guard.sv",
      "tb/zdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=backpressure +seed=3",
      "+test=errors +seed=4",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=both_resets +seed=7",
      "+test=crossing +seed=8",
      "+test=settings_race +seed=9",
      "+test=registers +seed=10",
      "+test=core_reset +seed=11",
      "+test=both_resets +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/zdec_model.py",
  "macros": [
    "sram2p_128x64",
    "sram2p_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile.flow",
    "sdc": [
      "constraints/zdec_lane_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

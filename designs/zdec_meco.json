{
  "top": "zdec",
  "files": [
    "build/meco/src/rtl/common/zdec_pkg.sv",
    "build/meco/src/rtl/common/zdec_clock_gate.sv",
    "build/meco/src/rtl/common/zdec_reset_sync.sv",
    "build/meco/src/rtl/common/zdec_staging_ram.sv",
    "build/meco/src/rtl/common/zdec_sync.sv",
    "build/meco/src/rtl/common/zdec_tile_ram.sv",
    "build/meco/src/rtl/lane/zdec_lane.sv",
    "build/meco/src/rtl/lane/zdec_lane_deposit.sv",
    "build/meco/src/rtl/lane/zdec_lane_front.sv",
    "build/meco/src/rtl/lane/zdec_lane_group_test.sv",
    "build/meco/src/rtl/lane/zdec_lane_lift.sv",
    "build/meco/src/rtl/lane/zdec_lane_output.sv",
    "build/meco/src/rtl/lane/zdec_lane_plane_build.sv",
    "build/meco/src/rtl/lane/zdec_lane_restore.sv",
    "build/meco/src/rtl/lane/zdec_lane_schedule.sv",
    "build/meco/src/rtl/lane/zdec_lane_staging.sv",
    "build/meco/src/rtl/lane/zdec_lane_tiles.sv",
    "build/meco/src/rtl/top/zdec.sv",
    "build/meco/src/rtl/top/zdec_apb_regs.sv",
    "build/meco/src/rtl/top/zdec_block_cutter.sv",
    "build/meco/src/rtl/top/zdec_chunk_parser.sv",
    "build/meco/src/rtl/top/zdec_collect.sv",
    "build/meco/src/rtl/top/zdec_control.sv",
    "build/meco/src/rtl/top/zdec_counters.sv",
    "build/meco/src/rtl/top/zdec_dispatch.sv",
    "build/meco/src/rtl/top/zdec_input_slice.sv",
    "build/meco/src/rtl/top/zdec_link_credit.sv",
    "build/meco/src/rtl/top/zdec_offset_table.sv",
    "build/meco/src/rtl/top/zdec_output_assembler.sv",
    "build/meco/src/rtl/top/zdec_output_merge.sv",
    "build/meco/src/rtl/top/zdec_output_slice.sv",
    "build/meco/src/rtl/top/zdec_settings_receiver.sv",
    "build/meco/src/rtl/top/zdec_settings_sender.sv",
    "build/meco/src/rtl/top/zdec_snapshot.sv",
    "build/meco/src/rtl/top/zdec_start_guard.sv",
    "build/meco/src/rtl/top/zdec_stop_flag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zdec_tb",
    "files": [
      "build/meco/src/tb/zdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
      "+test=stop_input +seed=13",
      "+test=stop_resets +seed=14"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/zdec_model.py",
  "macros": [
    "sram2p_128x64",
    "sram2p_64x64",
    "zdec_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile.flow",
    "sdc": [
      "constraints/zdec_func.sdc"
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

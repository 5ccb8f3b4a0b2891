{
  "top": "presence_engine",
  "files": [
    "build/eco/src/rtl/presence_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_256x16.sv",
    "build/eco/src/rtl/lane_datapath.sv",
    "build/eco/src/rtl/lane_isqrt.sv",
    "build/eco/src/rtl/lane_multiplier.sv",
    "build/eco/src/rtl/lane_normalizer.sv",
    "build/eco/src/rtl/lane_projector.sv",
    "build/eco/src/rtl/partition_beat_buffer.sv",
    "build/eco/src/rtl/partition_beat_router.sv",
    "build/eco/src/rtl/partition_memory_sequencer.sv",
    "build/eco/src/rtl/clutter_lane.sv",
    "build/eco/src/rtl/clutter_partition.sv",
    "build/eco/src/rtl/axi_lite_slave.sv",
    "build/eco/src/rtl/clock_crossing.sv",
    "build/eco/src/rtl/clock_crossing_sync.sv",
    "build/eco/src/rtl/control_registers.sv",
    "build/eco/src/rtl/cube_input.sv",
    "build/eco/src/rtl/distributor.sv",
    "build/eco/src/rtl/link_station.sv",
    "build/eco/src/rtl/presence_map_writer.sv",
    "build/eco/src/rtl/reset_pipeline.sv",
    "build/eco/src/rtl/zone_accumulator.sv",
    "build/eco/src/rtl/zone_stream.sv",
    "build/eco/src/rtl/presence_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "axi_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "presence_engine_tb",
    "files": [
      "model/lane_model.sv",
      "model/engine_model.sv",
      "tb/presence_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=history",
      "+test=bus"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/engine_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "clutter_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "flow/presence_engine/presence_engine.sdc",
      "flow/presence_engine/presence_engine_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "presence_engine",
  "files": [
    "rtl/presence_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/lane_datapath.sv",
    "rtl/lane_isqrt.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_normalizer.sv",
    "rtl/lane_projector.sv",
    "rtl/partition_beat_buffer.sv",
    "rtl/partition_beat_router.sv",
    "rtl/partition_memory_sequencer.sv",
    "rtl/clutter_lane.sv",
    "rtl/clutter_partition.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/clock_crossing.sv",
    "rtl/clock_crossing_sync.sv",
    "rtl/control_registers.sv",
    "rtl/cube_input.sv",
    "rtl/distributor.sv",
    "rtl/link_station.sv",
    "rtl/presence_map_writer.sv",
    "rtl/reset_pipeline.sv",
    "rtl/zone_accumulator.sv",
    "rtl/zone_stream.sv",
    "rtl/presence_engine.sv"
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

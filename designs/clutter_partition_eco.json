{
  "top": "clutter_partition",
  "files": [
    "build/eco/src/rtl/presence_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/lane_datapath.sv",
    "build/eco/src/rtl/lane_isqrt.sv",
    "build/eco/src/rtl/lane_multiplier.sv",
    "build/eco/src/rtl/lane_normalizer.sv",
    "build/eco/src/rtl/lane_projector.sv",
    "build/eco/src/rtl/partition_beat_buffer.sv",
    "build/eco/src/rtl/partition_beat_router.sv",
    "build/eco/src/rtl/partition_memory_sequencer.sv",
    "build/eco/src/rtl/clutter_lane.sv",
    "build/eco/src/rtl/clutter_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "clutter_partition_tb",
    "files": [
      "model/lane_model.sv",
      "model/engine_model.sv",
      "tb/clutter_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=frame +lanes=1",
      "+test=pause +lanes=1",
      "+test=reset +lanes=1",
      "+test=restart +lanes=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/engine_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "flow/clutter_partition/clutter_partition.sdc",
      "flow/clutter_partition/clutter_partition_shift.sdc"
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

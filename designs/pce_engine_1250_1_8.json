{
  "top": "pce_engine",
  "files": [
    "build/release_1_8/src/rtl/pce_pkg.sv",
    "build/release_1_8/src/rtl/pce_clock_gate.sv",
    "build/release_1_8/src/rtl/pce_sync.sv",
    "build/release_1_8/src/rtl/pce_reset_sync.sv",
    "build/release_1_8/src/rtl/pce_sram_sp.sv",
    "build/release_1_8/src/rtl/pce_sram_1r1w.sv",
    "build/release_1_8/src/rtl/pce_tile.sv",
    "build/release_1_8/src/rtl/pce_pass_count.sv",
    "build/release_1_8/src/rtl/pce_segment_count.sv",
    "build/release_1_8/src/rtl/pce_hold_buffer.sv",
    "build/release_1_8/src/rtl/pce_loader.sv",
    "build/release_1_8/src/rtl/pce_issue.sv",
    "build/release_1_8/src/rtl/pce_feed.sv",
    "build/release_1_8/src/rtl/pce_accum_slice.sv",
    "build/release_1_8/src/rtl/pce_accum.sv",
    "build/release_1_8/src/rtl/pce_drain.sv",
    "build/release_1_8/src/rtl/pce_apb.sv",
    "build/release_1_8/src/rtl/pce_core_ctrl.sv",
    "build/release_1_8/src/rtl/pce_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "pce_engine_tb",
    "files": [
      "build/release_1_8/src/tb/pce_tb_pkg.sv",
      "build/release_1_8/src/tb/pce_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=g64",
      "+test=layers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stall_points",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_cross",
      "+test=unequal",
      "+test=idle",
      "+test=apb_errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pce_model.c",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "pce_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pce_engine_1250_1_6/config.mk",
    "sdc": [
      "flow/sdc/pce_grade_1250.sdc",
      "flow/sdc/pce_engine.sdc"
    ]
  },
  "goal": {
    "figure": "macs_per_cycle_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

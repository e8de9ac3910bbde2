{
  "top": "pce_tile",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pce_engine_tb",
    "files": [
      "rtl/pce_sync.sv",
      "rtl/pce_reset_sync.sv",
      "rtl/pce_sram_sp.sv",
      "rtl/pce_sram_1r1w.sv",
      "rtl/pce_pass_count.sv",
      "rtl/pce_hold_buffer.sv",
      "rtl/pce_loader.sv",
      "rtl/pce_issue.sv",
      "rtl/pce_feed.sv",
      "rtl/pce_accum_slice.sv",
      "rtl/pce_accum.sv",
      "rtl/pce_drain.sv",
      "rtl/pce_apb.sv",
      "rtl/pce_core_ctrl.sv",
      "rtl/pce_engine.sv",
      "tb/pce_tb_pkg.sv",
      "tb/pce_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pce_tile/config.mk",
    "sdc": [
      "flow/sdc/pce_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "kandy_sse",
  "files": [
    "build/kandy_sse_1_2/source/rtl/kandy_reset_sync.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_sync.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_clock_gate.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_sram_2p.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_stream_in.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_power.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_os_estimator.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_censor.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_accumulator.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_gap_scheduler.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_tracker.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_report.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_apb_bridge.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_regs.sv",
    "build/kandy_sse_1_2/source/rtl/kandy_sse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "kandy_tb",
    "files": [
      "build/kandy_sse_1_2/source/tb/kandy_sram_monitor_pkg.sv",
      "build/kandy_sse_1_2/source/tb/fakeregfile_128x64.sv",
      "build/kandy_sse_1_2/source/model/kandy_model_pkg.sv",
      "build/kandy_sse_1_2/source/tb/kandy_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=censor",
      "+test=idle",
      "+test=frames",
      "+test=errors",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/kandy_sse_1_2/source/model/kandy_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kandy_sse_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "kandy_sse",
  "files": [
    "rtl/kandy_reset_sync.sv",
    "rtl/kandy_sync.sv",
    "rtl/kandy_clock_gate.sv",
    "rtl/kandy_sram_2p.sv",
    "rtl/kandy_stream_in.sv",
    "rtl/kandy_power.sv",
    "rtl/kandy_os_estimator.sv",
    "rtl/kandy_censor.sv",
    "rtl/kandy_accumulator.sv",
    "rtl/kandy_gap_scheduler.sv",
    "rtl/kandy_tracker.sv",
    "rtl/kandy_report.sv",
    "rtl/kandy_apb_bridge.sv",
    "rtl/kandy_regs.sv",
    "rtl/kandy_sse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "kandy_tb",
    "files": ["tb/kandy_sram_monitor_pkg.sv", "tb/fakeregfile_128x64.sv", "model/kandy_model_pkg.sv", "tb/kandy_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=edges", "+test=censor", "+test=idle", "+test=frames", "+test=errors",
                 "+test=backpressure", "+test=apb", "+test=reset_core", "+test=reset_apb",
                 "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "model/kandy_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kandy_sse_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

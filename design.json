{
  "top": "pisces_rsb",
  "files": [
    "rtl/rsb_pkg.sv",
    "rtl/rsb_segment_table.sv",
    "rtl/rsb_clock_gate.sv",
    "rtl/rsb_sync.sv",
    "rtl/rsb_reset_sync.sv",
    "rtl/rsb_sram_256x128.sv",
    "rtl/rsb_regfile_64x64.sv",
    "rtl/rsb_regfile_128x64.sv",
    "rtl/rsb_ingress.sv",
    "rtl/rsb_bank_array.sv",
    "rtl/rsb_scheduler.sv",
    "rtl/rsb_lane.sv",
    "rtl/rsb_emit.sv",
    "rtl/rsb_config.sv",
    "rtl/pisces_rsb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pisces_rsb_tb",
    "files": ["model/rsb_model.sv", "tb/pisces_rsb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=ready_random", "+test=reset_core", "+test=reset_apb", "+test=sync_discard", "+test=overrun", "+test=desc_full", "+test=fcw_step", "+test=busy_writes", "+test=phases", "+test=formats"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsb_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "symbol_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

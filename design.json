{
  "top": "mbp_slice",
  "files": [
    "rtl/mbp_clock_gate.sv",
    "rtl/mbp_reset_sync.sv",
    "rtl/mbp_sync.sv",
    "rtl/mbp_bank.sv",
    "rtl/mbp_bank_group.sv",
    "rtl/mbp_ingress.sv",
    "rtl/mbp_rank.sv",
    "rtl/mbp_update.sv",
    "rtl/mbp_window.sv",
    "rtl/mbp_egress.sv",
    "rtl/mbp_regs.sv",
    "rtl/mbp_reg_cdc.sv",
    "rtl/mbp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mbp_tb",
    "files": ["tb/mbp_model.sv", "tb/mbp_source.sv", "tb/mbp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=resets",
      "+test=reset_sweep",
      "+test=counters"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

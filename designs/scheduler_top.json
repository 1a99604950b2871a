{
  "top": "scheduler_top",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sram_128x64_1r1w.sv",
    "rtl/lib/sram_64x64_1r1w.sv",
    "rtl/queue_tile/*.sv",
    "rtl/retire_unit/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "mgmt_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mgmt_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "scheduler_tb",
    "files": [
      "tb/cluster_model.sv",
      "tb/scheduler_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=steal",
      "+test=mask",
      "+test=fill",
      "+test=retire",
      "+test=random +seed=1",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ref/scheduler_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "queue_tile",
    "retire_unit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scheduler_top/config.tcl",
    "sdc": [
      "flow/sdc/scheduler_top.flow.sdc"
    ]
  },
  "goal": {"figure": "bench_descriptors_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

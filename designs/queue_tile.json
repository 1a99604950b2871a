{
  "top": "queue_tile",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_128x64_1r1w.sv",
    "rtl/queue_tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "scheduler_tb",
    "instance": "dut.u_queue_tile0",
    "files": [
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sync_2ff.sv",
      "rtl/lib/sram_64x64_1r1w.sv",
      "rtl/retire_unit/*.sv",
      "rtl/top/*.sv",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/queue_tile/config.tcl",
    "sdc": [
      "flow/sdc/queue_tile.flow.sdc"
    ]
  },
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "retire_unit",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_64x64_1r1w.sv",
    "rtl/retire_unit/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scheduler_tb",
    "instance": "dut.u_retire",
    "files": [
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sync_2ff.sv",
      "rtl/lib/sram_128x64_1r1w.sv",
      "rtl/queue_tile/*.sv",
      "rtl/top/*.sv",
      "tb/cluster_model.sv",
      "tb/scheduler_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=steal +seed=2",
      "+test=mask +seed=3",
      "+test=fill +seed=4",
      "+test=retire +seed=5",
      "+test=random +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_mgmt +seed=9",
      "+test=reset_mgmt +seed=10",
      "+test=reset_both +seed=11",
      "+test=reset_both +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ref/scheduler_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/retire_unit/config.tcl",
    "sdc": [
      "flow/sdc/retire_unit.flow.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

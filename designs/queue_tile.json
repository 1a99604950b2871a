{
  "top": "queue_tile",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_128x64_1r1w.sv",
    "rtl/queue_tile/*.sv"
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
    "top": "queue_tile_tb",
    "files": [
      "tb/unit/queue_tile_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=flow +seed=2",
      "+test=steal +seed=3",
      "+test=steal +seed=4",
      "+test=mask +seed=5",
      "+test=gate +seed=6",
      "+test=reset +seed=7",
      "+test=reset +seed=8",
      "+test=backpressure +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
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
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

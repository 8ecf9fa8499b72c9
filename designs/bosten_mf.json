{
  "top": "bosten_mf",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bosten_mf_tb",
    "files": [
      "model/bosten_mf_model_pkg.sv",
      "tb/bosten_mf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=collisions",
      "+test=frames",
      "+test=feedback",
      "+test=counts",
      "+test=ecc",
      "+test=ring",
      "+test=resets",
      "+test=crossings",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bosten_mf_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "mf_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bosten_mf/config.mk",
    "sdc": [
      "constraints/bosten_mf/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

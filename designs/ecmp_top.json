{
  "top": "ecmp_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/partition/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ecmp_tb",
    "files": [
      "tb/ecmp_model_pkg.sv",
      "tb/ecmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flowlet",
      "+test=tables",
      "+test=core_reset",
      "+test=cfg_reset,reset_order",
      "+test=power_up",
      "+test=ties",
      "+test=quality",
      "+test=backpressure",
      "+test=axi",
      "+test=long_idle",
      "+test=bands"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ecmp_model/*.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "ecmp_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ecmp_top/setup.tcl",
    "sdc": [
      "constraints/ecmp_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_results_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

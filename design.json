{
  "top": "sibia_nr",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "sibia_nr_tb",
    "files": [
      "tb/sibia_nr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic +seed=1",
      "+test=basic +seed=2",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=framing",
      "+test=cases +set=1",
      "+test=cases +set=2",
      "+test=enable_clear",
      "+test=reset_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sibia_nr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

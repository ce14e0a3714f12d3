{
  "top": "pcf_top",
  "files": [
    "rtl/pcf_pkg.sv",
    "rtl/pcf_[!p]*.sv",
    "rtl/pcf_p[!k]*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lite",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_time",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lite_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_time_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcf_tb",
    "files": [
      "build/1ghz/src/tb/pcf_tb_pkg.sv",
      "build/1ghz/src/tb/pcf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1ghz/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=headers +period_ns=1.0",
      "+test=opcodes +period_ns=1.0",
      "+test=proglen +period_ns=1.0",
      "+test=limits +period_ns=1.0",
      "+test=backpressure +period_ns=1.0",
      "+test=reset_core +period_ns=1.0",
      "+test=reset_lite +period_ns=1.0",
      "+test=reset_time +period_ns=1.0",
      "+test=capture_stop +period_ns=1.0",
      "+test=registers +period_ns=1.0",
      "+test=random +seed=7 +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/1ghz/src/model/pcf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "pcf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcf_top_1ghz.tcl",
    "sdc": [
      "constraints/pcf_top_1ghz.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packets_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

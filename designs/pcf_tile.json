{
  "top": "pcf_tile",
  "files": [
    "rtl/pcf_pkg.sv",
    "rtl/pcf_[!p]*.sv",
    "rtl/pcf_p[!k]*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pcf_tb",
    "files": ["build/src/tb/pcf_tb_pkg.sv", "build/src/tb/pcf_tb.sv"],
    "inc": [],
    "data": ["build/src/tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile_w0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload", "+test=headers", "+test=opcodes", "+test=proglen", "+test=limits", "+test=backpressure",
      "+test=reset_core", "+test=reset_lite", "+test=reset_time", "+test=capture_stop", "+test=registers",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/src/model/pcf_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/pcf_tile.tcl", "sdc": ["constraints/pcf_tile.func.sdc"]},
  "goal": {"figure": "bench_packets_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

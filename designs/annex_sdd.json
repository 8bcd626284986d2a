{
  "top": "annex_sdd",
  "files": [
    "rtl/sdd_pkg.sv",
    "rtl/sdd_clock_gate.sv",
    "rtl/sdd_sync.sv",
    "rtl/sdd_reset_sync.sv",
    "rtl/sdd_sram_128x64.sv",
    "rtl/sdd_tile.sv",
    "rtl/annex_sdd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "annex_sdd_tb",
    "files": ["model/sdd_ref_pkg.sv", "tb/annex_sdd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdd_ref_pkg.sv",
  "macros": ["fakeregfile_128x64", "sdd_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/annex_sdd/config.mk", "sdc": ["constraints/annex_sdd_func.sdc"]},
  "goal": {"figure": "bench_coded_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Flexible High-Speed CODEC, Final Report Task 6"]}
}

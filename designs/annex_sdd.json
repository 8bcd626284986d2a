{
  "top": "annex_sdd",
  "files": [
    "rtl/sdd_pkg.sv",
    "rtl/sdd_tile_pkg.sv",
    "rtl/sdd_sync.sv",
    "rtl/sdd_reset_sync.sv",
    "rtl/sdd_sram_128x64.sv",
    "rtl/sdd_clock_gate.sv",
    "rtl/sdd_stage_register.sv",
    "rtl/sdd_tile_input.sv",
    "rtl/sdd_syndrome.sv",
    "rtl/sdd_bypass_reliability.sv",
    "rtl/sdd_lrp_search.sv",
    "rtl/sdd_lrp_extract.sv",
    "rtl/sdd_pattern_decoder.sv",
    "rtl/sdd_candidate_select.sv",
    "rtl/sdd_symbol_map.sv",
    "rtl/sdd_symbol_cover.sv",
    "rtl/sdd_extrinsic.sv",
    "rtl/sdd_reliability.sv",
    "rtl/sdd_tile_output.sv",
    "rtl/sdd_tile.sv",
    "rtl/sdd_saturating_counter.sv",
    "rtl/sdd_core_reset.sv",
    "rtl/sdd_input_stage.sv",
    "rtl/sdd_feeder.sv",
    "rtl/sdd_start_delay.sv",
    "rtl/sdd_collector.sv",
    "rtl/sdd_deinterleaver.sv",
    "rtl/sdd_counters.sv",
    "rtl/sdd_config_sender.sv",
    "rtl/sdd_config_receiver.sv",
    "rtl/sdd_apb_slave.sv",
    "rtl/sdd_apb_feedthrough.sv",
    "rtl/annex_sdd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "annex_sdd_tb",
    "files": [
      "model/sdd_ref_pkg.sv",
      "tb/sdd_apb_bus.sv",
      "tb/sdd_tb_pkg.sv",
      "tb/sdd_apb_neighbour.sv",
      "tb/annex_sdd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=load +seed=2",
      "+test=load +seed=10",
      "+test=bypass +seed=3",
      "+test=directed +seed=4",
      "+test=core_reset +seed=5",
      "+test=core_reset +seed=11",
      "+test=double_reset +seed=6",
      "+test=double_reset +seed=12",
      "+test=apb_reset +seed=7",
      "+test=registers +seed=8",
      "+test=neighbour +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdd_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "sdd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/annex_sdd/config.mk",
    "sdc": [
      "constraints/annex_sdd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coded_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Flexible High-Speed CODEC, Final Report Task 6"
    ]
  }
}
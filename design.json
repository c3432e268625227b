{
  "top": "ocana_cmp",
  "files": [
    "rtl/cmp_sync.sv",
    "rtl/cmp_reset_sync.sv",
    "rtl/cmp_clock_gate.sv",
    "rtl/cmp_sram_256x128.sv",
    "rtl/cmp_word_cdc.sv",
    "rtl/cmp_stats.sv",
    "rtl/cmp_regs.sv",
    "rtl/cmp_distributor.sv",
    "rtl/cmp_page_reader.sv",
    "rtl/cmp_crc32.sv",
    "rtl/cmp_dictionary.sv",
    "rtl/cmp_first_match.sv",
    "rtl/cmp_match_coder.sv",
    "rtl/cmp_packer.sv",
    "rtl/cmp_lane_control.sv",
    "rtl/cmp_lane.sv",
    "rtl/cmp_gather.sv",
    "rtl/ocana_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "ocana_cmp_tb",
    "files": ["model/cmp_model_pkg.sv", "tb/ocana_cmp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=boundary",
      "+test=gaps",
      "+test=framing",
      "+test=backpressure",
      "+test=core_reset",
      "+test=short_reset",
      "+test=fabric_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cmp_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "ocana_cmp",
  "files": [
    "build/ocana_cmp_crossing/src/rtl/cmp_sync.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_reset_sync.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_clock_gate.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_sram_256x128.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_word_cdc.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_stats.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_regs.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_distributor.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_page_reader.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_crc32.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_dictionary.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_first_match.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_match_coder.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_packer.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_lane_control.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_lane.sv",
    "build/ocana_cmp_crossing/src/rtl/cmp_gather.sv",
    "build/ocana_cmp_crossing/src/rtl/ocana_cmp.sv"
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
    "files": ["build/ocana_cmp_crossing/src/model/cmp_model_pkg.sv", "build/ocana_cmp_crossing/src/tb/ocana_cmp_tb.sv"],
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
      "+test=registers",
      "+test=raw_limit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/ocana_cmp_crossing/src/model/cmp_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

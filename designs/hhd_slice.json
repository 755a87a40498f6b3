{
  "top": "hhd_slice",
  "files": [
    "rtl/hhd_clock_gate.sv",
    "rtl/hhd_sram_2p.sv",
    "rtl/hhd_slice_hash.sv",
    "rtl/hhd_bitarray.sv",
    "rtl/hhd_weight.sv",
    "rtl/hhd_row.sv",
    "rtl/hhd_candidates.sv",
    "rtl/hhd_recovery.sv",
    "rtl/hhd_slice_stats.sv",
    "rtl/hhd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.672,
      "target_ns": 0.672
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "hhd_slice_tb",
    "files": [
      "tb/hhd_model_pkg.sv",
      "tb/hhd_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=settings +seed=1",
      "+test=settings +seed=2 +stalls",
      "+test=estimates",
      "+test=boundary",
      "+test=replace",
      "+test=subnet",
      "+test=rows",
      "+test=entries",
      "+test=stalls +seed=3 +stalls",
      "+test=reset +seed=4 +stalls",
      "+test=reset +seed=5 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hhd_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hhd_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

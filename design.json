{
  "top": "chest",
  "files": [
    "rtl/chest_pkg.sv",
    "rtl/chest.sv",
    "rtl/chest_ahb.sv",
    "rtl/chest_cdc.sv",
    "rtl/chest_clock_gate.sv",
    "rtl/chest_cov.sv",
    "rtl/chest_ingest.sv",
    "rtl/chest_interp.sv",
    "rtl/chest_lane.sv",
    "rtl/chest_out.sv",
    "rtl/chest_ram_256x64.sv",
    "rtl/chest_ram_64x256.sv",
    "rtl/chest_ram_arb.sv",
    "rtl/chest_recip.sv",
    "rtl/chest_rst_sync.sv",
    "rtl/chest_seq.sv",
    "rtl/chest_sync.sv",
    "rtl/chest_wmrf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*/*.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=lead",
      "+test=config",
      "+test=reload",
      "+test=core_reset",
      "+test=reset_commit",
      "+test=reset_stall",
      "+test=ahb_reset",
      "+test=corner",
      "+test=ahb",
      "+test=framing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chest_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chest_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Symbol Detection Algorithm for Space-Frequency OFDM Transmit Diversity Scheme, section V"
    ]
  }
}

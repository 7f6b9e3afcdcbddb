{
  "top": "mmc",
  "files": [
    "rtl/mmc_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/bank/*.sv",
    "rtl/mmc_bank.sv",
    "rtl/top/*.sv",
    "rtl/mmc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.04167, "target_ns": 1.04167},
    {"port": "axi_clk", "period_ns": 2.08333, "target_ns": 2.08333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mmc_tb",
    "files": [
      "tb/mmc_model_pkg.sv",
      "tb/mmc_tb_pkg.sv",
      "tb/mmc_tb_axi.sv",
      "tb/mmc_tb_fabric.sv",
      "tb/mmc_tb_requester.sv",
      "tb/mmc_tb.sv",
      "tb/models/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=misses",
      "+test=special",
      "+test=commit",
      "+test=chain",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_min",
      "+test=two_state",
      "+test=scan_shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mmc_model_pkg.sv",
  "macros": ["mmc_bank", "fakeram_256x128", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {
    "config": "flow/mmc/setup.tcl",
    "sdc": ["constraints/mmc.func.sdc"]
  },
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

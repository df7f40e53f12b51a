{
  "top": "iex",
  "files": [
    "rtl/iex_pkg.sv",
    "rtl/iex.sv",
    "rtl/iex_ahb.sv",
    "rtl/iex_ahb_bridge_core.sv",
    "rtl/iex_ahb_bridge_hclk.sv",
    "rtl/iex_ahb_bridge_reset.sv",
    "rtl/iex_ahb_slave.sv",
    "rtl/iex_branch.sv",
    "rtl/iex_clock_gate.sv",
    "rtl/iex_complex.sv",
    "rtl/iex_config_regs.sv",
    "rtl/iex_crossbar.sv",
    "rtl/iex_data_sram.sv",
    "rtl/iex_dcache.sv",
    "rtl/iex_dcache_miss.sv",
    "rtl/iex_grouper.sv",
    "rtl/iex_int_pipe.sv",
    "rtl/iex_lsu.sv",
    "rtl/iex_queue.sv",
    "rtl/iex_redirect.sv",
    "rtl/iex_regfile.sv",
    "rtl/iex_reset_sync.sv",
    "rtl/iex_scoreboard.sv",
    "rtl/iex_store_tracker.sv",
    "rtl/iex_sync.sv",
    "rtl/iex_tag_sram.sv",
    "rtl/iex_utlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iex_tb",
    "files": [
      "tb/iex_model.sv",
      "tb/iex_programs.sv",
      "tb/iex_tb.sv"
    ],
    "inc": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=load_to_use",
      "+test=miss",
      "+test=drain",
      "+test=resets",
      "+test=parity",
      "+test=branch",
      "+test=credits",
      "+test=tlb",
      "+test=cache_off",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/iex_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iex_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ipc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
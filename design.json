{
  "top": "tka_top",
  "files": [
    "rtl/tka_pkg.sv",
    "rtl/tka_top.sv",
    "rtl/tka_ingress.sv",
    "rtl/tka_cand_queue.sv",
    "rtl/tka_insert.sv",
    "rtl/tka_vid_store.sv",
    "rtl/tka_bound_bcast.sv",
    "rtl/tka_qload.sv",
    "rtl/tka_qvec_store.sv",
    "rtl/tka_rerank.sv",
    "rtl/tka_dot.sv",
    "rtl/tka_sorter.sv",
    "rtl/tka_regs.sv",
    "rtl/tka_sync.sv",
    "rtl/tka_reset_sync.sv",
    "rtl/tka_cdc_handshake.sv",
    "rtl/tka_sram_64x256.sv",
    "rtl/tka_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "tka_tb",
    "files": [
      "tb/tka_ref_pkg.sv",
      "tb/tka_axi_memory.sv",
      "tb/tka_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=errors +hclk_period_ns=4.02",
      "+test=lifecycle",
      "+test=config",
      "+test=ties",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tka_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tka_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_insert",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

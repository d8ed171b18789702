{
  "top": "nfa_cluster",
  "files": [
    "rtl/nfa_pkg.sv",
    "rtl/nfa_clock_gate.sv",
    "rtl/nfa_sync.sv",
    "rtl/nfa_reset_ctrl.sv",
    "rtl/nfa_async_fifo.sv",
    "rtl/nfa_state_array.sv",
    "rtl/nfa_counter_bank.sv",
    "rtl/nfa_accept_reduce.sv",
    "rtl/nfa_tile_ctx.sv",
    "rtl/nfa_tile_cfg.sv",
    "rtl/nfa_tile.sv",
    "rtl/nfa_class_mem.sv",
    "rtl/nfa_ctx_mem.sv",
    "rtl/nfa_ctx_store.sv",
    "rtl/nfa_dispatch.sv",
    "rtl/nfa_byte_issue.sv",
    "rtl/nfa_swap_ctrl.sv",
    "rtl/nfa_result_arb.sv",
    "rtl/nfa_ring_node.sv",
    "rtl/nfa_cfg_ctrl.sv",
    "rtl/nfa_mbist.sv",
    "rtl/nfa_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nfa_cluster_tb",
    "files": ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x128.sv", "tb/nfa_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=latency",
      "+test=idle",
      "+test=two_tiles",
      "+test=bist",
      "+test=resets_core",
      "+test=resets_ring",
      "+test=resets_both +verilator+rand+reset+2",
      "+test=config",
      "+test=backpressure",
      "+test=directed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nfa_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "nfa_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/nfa_cluster/config.mk", "sdc": ["constraints/nfa_cluster.func.sdc"]},
  "goal": {"figure": "bench_stream_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

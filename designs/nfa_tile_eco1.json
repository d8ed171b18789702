{
  "top": "nfa_tile",
  "files": [
    "build/eco1/src/rtl/nfa_pkg.sv",
    "build/eco1/src/rtl/nfa_clock_gate.sv",
    "build/eco1/src/rtl/nfa_state_array.sv",
    "build/eco1/src/rtl/nfa_counter_bank.sv",
    "build/eco1/src/rtl/nfa_accept_reduce.sv",
    "build/eco1/src/rtl/nfa_tile_ctx.sv",
    "build/eco1/src/rtl/nfa_tile_cfg.sv",
    "build/eco1/src/rtl/nfa_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "nfa_cluster_tb",
    "files": [
      "build/eco1/src/rtl/nfa_sync.sv",
      "build/eco1/src/rtl/nfa_reset_ctrl.sv",
      "build/eco1/src/rtl/nfa_async_fifo.sv",
      "build/eco1/src/rtl/nfa_class_mem.sv",
      "build/eco1/src/rtl/nfa_ctx_mem.sv",
      "build/eco1/src/rtl/nfa_ctx_store.sv",
      "build/eco1/src/rtl/nfa_dispatch.sv",
      "build/eco1/src/rtl/nfa_byte_issue.sv",
      "build/eco1/src/rtl/nfa_swap_ctrl.sv",
      "build/eco1/src/rtl/nfa_result_arb.sv",
      "build/eco1/src/rtl/nfa_ring_node.sv",
      "build/eco1/src/rtl/nfa_cfg_ctrl.sv",
      "build/eco1/src/rtl/nfa_mbist.sv",
      "build/eco1/src/rtl/nfa_cluster.sv",
      "build/eco1/src/tb/models/fakeram7_256x256.sv",
      "build/eco1/src/tb/models/fakeram_256x128.sv",
      "build/eco1/src/tb/nfa_cluster_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/eco1"],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +cases=tests/cases/eco1",
      "+test=throughput +cases=tests/cases/eco1",
      "+test=latency +cases=tests/cases/eco1",
      "+test=idle +cases=tests/cases/eco1",
      "+test=two_tiles +cases=tests/cases/eco1",
      "+test=bist +cases=tests/cases/eco1",
      "+test=resets_core +cases=tests/cases/eco1",
      "+test=resets_ring +cases=tests/cases/eco1",
      "+test=resets_both +verilator+rand+reset+2 +cases=tests/cases/eco1",
      "+test=config +cases=tests/cases/eco1",
      "+test=backpressure +cases=tests/cases/eco1",
      "+test=directed +cases=tests/cases/eco1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/nfa_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/nfa_tile/config.mk", "sdc": ["constraints/nfa_tile.func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

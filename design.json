{
  "top": "pleat_umq",
  "files": [
    "rtl/umq_append.v",
    "rtl/umq_bank.v",
    "rtl/umq_bucket.v",
    "rtl/umq_clock_gate.v",
    "rtl/umq_compact.v",
    "rtl/umq_crossbar.v",
    "rtl/umq_csr.v",
    "rtl/umq_dispatch.v",
    "rtl/umq_encode.v",
    "rtl/umq_gated_register.v",
    "rtl/umq_hash.v",
    "rtl/umq_ingress.v",
    "rtl/umq_order.v",
    "rtl/umq_result.v",
    "rtl/umq_round_robin.v",
    "rtl/umq_splice.v",
    "rtl/umq_sram_log.v",
    "rtl/umq_sram_pointer.v",
    "rtl/umq_sync.v",
    "rtl/umq_sync_reset.v",
    "rtl/umq_walker.v",
    "rtl/pleat_umq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "csr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pleat_umq_tb",
    "files": [
      "tb/umq_model.sv",
      "tb/pleat_umq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=append",
      "+test=compact",
      "+test=pending",
      "+test=full",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=backpressure",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/umq_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pleat_umq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_append_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

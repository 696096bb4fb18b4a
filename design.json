{
  "top": "lomami_rrp",
  "files": [
    "rtl/lomami_pkg.sv",
    "rtl/lomami_rrp.sv",
    "rtl/rrp_ack_coalescer.sv",
    "rtl/rrp_age_matrix.sv",
    "rtl/rrp_ahb_slave.sv",
    "rtl/rrp_atomic_unit.sv",
    "rtl/rrp_beat_list.sv",
    "rtl/rrp_buffer_manager.sv",
    "rtl/rrp_config.sv",
    "rtl/rrp_config_core.sv",
    "rtl/rrp_ctx_pipe.sv",
    "rtl/rrp_ctx_wbq.sv",
    "rtl/rrp_egress_framer.sv",
    "rtl/rrp_event_counters.sv",
    "rtl/rrp_fifo.sv",
    "rtl/rrp_header_queue.sv",
    "rtl/rrp_ingress.sv",
    "rtl/rrp_order_table.sv",
    "rtl/rrp_out_queue.sv",
    "rtl/rrp_replay_lookup.sv",
    "rtl/rrp_reset_sync.sv",
    "rtl/rrp_row_alloc.sv",
    "rtl/rrp_skid.sv",
    "rtl/rrp_sram_256x128.sv",
    "rtl/rrp_sram_256x64.sv",
    "rtl/rrp_sync.sv",
    "rtl/rrp_write_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "lomami_rrp_tb",
    "files": [
      "tb/rrp_ref_model.sv",
      "tb/rrp_bench_pkg.sv",
      "tb/lomami_rrp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=ordering",
      "+test=sequence,padding",
      "+test=atomics",
      "+test=checkbits",
      "+test=backpressure +seed=3",
      "+test=config",
      "+test=resets,fabric_reset +seed=5",
      "+test=banks",
      "+test=buffer",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/lomami_rrp.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

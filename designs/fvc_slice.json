{
  "top": "fvc_slice",
  "files": [
    "rtl/fvc_clock_gate.sv",
    "rtl/fvc_slice.sv",
    "rtl/fvc_slice_free_map.sv",
    "rtl/fvc_slice_out_queue.sv",
    "rtl/fvc_slice_pending.sv",
    "rtl/fvc_slice_plru.sv",
    "rtl/fvc_slice_queue.sv",
    "rtl/fvc_sram_desc.sv",
    "rtl/fvc_sram_tag.sv",
    "rtl/fvc_sram_verdict.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fvc_tb",
    "files": [
      "rtl/fvc_ahb_slave.sv",
      "rtl/fvc_context.sv",
      "rtl/fvc_counters.sv",
      "rtl/fvc_credit_fifo.sv",
      "rtl/fvc_csr.sv",
      "rtl/fvc_dispatch.sv",
      "rtl/fvc_fwd_arbiter.sv",
      "rtl/fvc_hash.sv",
      "rtl/fvc_ingress.sv",
      "rtl/fvc_init.sv",
      "rtl/fvc_insp_arbiter.sv",
      "rtl/fvc_mbist.sv",
      "rtl/fvc_nbr_bus.sv",
      "rtl/fvc_reset.sv",
      "rtl/fvc_sram_context.sv",
      "rtl/fvc_sram_counter.sv",
      "rtl/fvc_sync.sv",
      "rtl/fvc_top.sv",
      "tb/fvc_model.sv",
      "tb/fvc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=install_race",
      "+test=single_flow",
      "+test=overflow",
      "+test=resets",
      "+test=ahb",
      "+test=mbist +stuck=u_slice0.u_tag0,u_slice0.u_verdict,u_slice0.u_descriptor,gen_table[0],u_context +coupling=u_slice3.u_tag2,u_slice1.u_verdict,u_slice2.u_descriptor,gen_table[1],u_context",
      "+test=cache +and=lru_race",
      "+test=resets +seed=2",
      "+test=install_race +seed=2",
      "+test=backpressure +and=release_turns"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fvc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fvc_slice/config.mk",
    "sdc": [
      "flow/constraints/fvc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

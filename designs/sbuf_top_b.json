{
  "top": "sbuf_top",
  "files": [
    "build/sbuf_top_b/src/rtl/sbuf_pkg.sv",
    "build/sbuf_top_b/src/rtl/sbuf_ram_256x128.sv",
    "build/sbuf_top_b/src/rtl/sbuf_ram_256x32.sv",
    "build/sbuf_top_b/src/rtl/sbuf_rf_64x64.sv",
    "build/sbuf_top_b/src/rtl/sbuf_sync.sv",
    "build/sbuf_top_b/src/rtl/sbuf_ingress.sv",
    "build/sbuf_top_b/src/rtl/sbuf_bank.sv",
    "build/sbuf_top_b/src/rtl/sbuf_resv.sv",
    "build/sbuf_top_b/src/rtl/sbuf_lane_steer.sv",
    "build/sbuf_top_b/src/rtl/sbuf_descq.sv",
    "build/sbuf_top_b/src/rtl/sbuf_egress.sv",
    "build/sbuf_top_b/src/rtl/sbuf_node.sv",
    "build/sbuf_top_b/src/rtl/sbuf_slice.sv",
    "build/sbuf_top_b/src/rtl/sbuf_reset_sync.sv",
    "build/sbuf_top_b/src/rtl/sbuf_stamper.sv",
    "build/sbuf_top_b/src/rtl/sbuf_inflight.sv",
    "build/sbuf_top_b/src/rtl/sbuf_fill.sv",
    "build/sbuf_top_b/src/rtl/sbuf_placer.sv",
    "build/sbuf_top_b/src/rtl/sbuf_addr_merge.sv",
    "build/sbuf_top_b/src/rtl/sbuf_lane_or.sv",
    "build/sbuf_top_b/src/rtl/sbuf_lane_merge.sv",
    "build/sbuf_top_b/src/rtl/sbuf_ring_front.sv",
    "build/sbuf_top_b/src/rtl/sbuf_ring_master.sv",
    "build/sbuf_top_b/src/rtl/sbuf_top_regs.sv",
    "build/sbuf_top_b/src/rtl/sbuf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sbuf_tb",
    "files": [
      "build/sbuf_top_b/src/tb/sbuf_tb_pkg.sv",
      "build/sbuf_top_b/src/tb/sbuf_model.sv",
      "build/sbuf_top_b/src/tb/sbuf_tb.sv"
    ],
    "inc": [
      "build/sbuf_top_b/src/tb"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=counter_carry +seed=2",
      "+test=random +seed=3",
      "+test=core_reset +seed=4",
      "+test=ring_reset +seed=5",
      "+test=cap +seed=6",
      "+test=credit_gap +seed=7",
      "+test=even_fill +seed=11",
      "+test=model_cases +seed=10",
      "+test=congested_output +seed=12",
      "+test=burst_period +seed=13",
      "+test=periodic_fill +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "sbuf_slice",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sbuf_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}

{
  "top": "nae_top",
  "files": [
    "rtl/lane_accumulate.v",
    "rtl/lane_attend.v",
    "rtl/lane_dot_product.v",
    "rtl/lane_exponent.v",
    "rtl/lane_maximum.v",
    "rtl/lane_normalize.v",
    "rtl/lane_reciprocal.v",
    "rtl/lane_score_buffer.v",
    "rtl/nae_clock_gate.v",
    "rtl/nae_lb_ram.v",
    "rtl/nae_stripe.v",
    "rtl/stripe_input.v",
    "rtl/stripe_mbist.v",
    "rtl/stripe_output.v",
    "rtl/stripe_row_base.v",
    "rtl/stripe_schedule.v",
    "rtl/nae_bus_stage.v",
    "rtl/nae_clock_hub.v",
    "rtl/nae_clock_mux.v",
    "rtl/nae_egress.v",
    "rtl/nae_egress_stage.v",
    "rtl/nae_ingress.v",
    "rtl/nae_passthru.v",
    "rtl/nae_reset_sync.v",
    "rtl/nae_shift_clock_gen.v",
    "rtl/nae_skid_buffer.v",
    "rtl/nae_stream_count.v",
    "rtl/nae_test_ctrl.v",
    "rtl/nae_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "pix_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "scan_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nae_tb",
    "files": [
      "model/nae_model.sv",
      "tb/nae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=limits",
      "+test=backpressure",
      "+test=query_holdback",
      "+test=frames",
      "+test=malformed",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=realign",
      "+test=abort",
      "+test=abort_reset",
      "+test=passthru",
      "+test=mbist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nae_model.sv",
  "macros": [
    "fakeram_256x64",
    "nae_stripe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nae_top/settings.tcl",
    "sdc": [
      "constraints/nae_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_16px",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

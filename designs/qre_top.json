{
  "top": "qre_top",
  "files": [
    "rtl/qre_pkg.sv",
    "rtl/qre_clock_gate.sv",
    "rtl/qre_completion_timer.sv",
    "rtl/qre_containment.sv",
    "rtl/qre_csr.sv",
    "rtl/qre_csr_cdc.sv",
    "rtl/qre_dev_ingress.sv",
    "rtl/qre_egress.sv",
    "rtl/qre_host_ingress.sv",
    "rtl/qre_park_queue.sv",
    "rtl/qre_recall_tracker.sv",
    "rtl/qre_reset_sync.sv",
    "rtl/qre_rr_arb.sv",
    "rtl/qre_rsp_synth.sv",
    "rtl/qre_secded_decode.sv",
    "rtl/qre_secded_encode.sv",
    "rtl/qre_set_walker.sv",
    "rtl/qre_skid.sv",
    "rtl/qre_slice.sv",
    "rtl/qre_slice_decide.sv",
    "rtl/qre_slice_fifo.sv",
    "rtl/qre_slice_head_fifo.sv",
    "rtl/qre_slice_input.sv",
    "rtl/qre_slice_issue.sv",
    "rtl/qre_slice_out_fifo.sv",
    "rtl/qre_slice_response.sv",
    "rtl/qre_snoop_filter.sv",
    "rtl/qre_sram_256x128.sv",
    "rtl/qre_sram_256x64.sv",
    "rtl/qre_sram_64x256.sv",
    "rtl/qre_stage.sv",
    "rtl/qre_staging.sv",
    "rtl/qre_steer.sv",
    "rtl/qre_sync.sv",
    "rtl/qre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qre_tb",
    "files": [
      "tb/qre_device_model.sv",
      "tb/qre_ref_model.sv",
      "tb/qre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sweep",
      "+test=quiesce",
      "+test=fail",
      "+test=ecc",
      "+test=reset",
      "+test=csr",
      "+test=collide",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/qre_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "qre_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

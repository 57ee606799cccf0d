{
  "top": "rpq",
  "files": [
    "rtl/rpq_pkg.sv",
    "rtl/rpq_reset_sync.sv",
    "rtl/rpq_clock_gate.sv",
    "rtl/rpq_sram.sv",
    "rtl/rpq_capture.sv",
    "rtl/rpq_marker.sv",
    "rtl/rpq_queue.sv",
    "rtl/rpq_picker.sv",
    "rtl/rpq_arbiter.sv",
    "rtl/rpq_axi.sv",
    "rtl/rpq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0713,
      "target_ns": 1.0713
    },
    {
      "port": "axi_clk",
      "period_ns": 2.1426,
      "target_ns": 2.1426
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpq_tb",
    "files": [
      "tb/rpq_ref_model.sv",
      "tb/rpq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=dependent_chains",
      "+test=second_miss",
      "+test=fills_under_issue",
      "+test=many_eligible",
      "+test=own_port",
      "+test=queue_full",
      "+test=early_fill",
      "+test=resets",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rpq_ref_model.sv",
  "macros": [
    "macros/fakeregfile_64x64.sv"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rpq_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

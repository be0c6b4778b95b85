{
  "top": "rcfe",
  "files": [
    "rtl/rcfe_clock_gate.sv",
    "rtl/rcfe_clk_div.sv",
    "rtl/rcfe_reset_sync.sv",
    "rtl/rcfe_ctx_ram.sv",
    "rtl/rcfe_cap_ram.sv",
    "rtl/rcfe_fir_recode.sv",
    "rtl/rcfe_fir_product.sv",
    "rtl/rcfe_fir_compress.sv",
    "rtl/rcfe_fir_tap.sv",
    "rtl/rcfe_fir.sv",
    "rtl/rcfe_lms.sv",
    "rtl/rcfe_reader_sum.sv",
    "rtl/rcfe_timing_loop.sv",
    "rtl/rcfe_gain_loop.sv",
    "rtl/rcfe_offset_loop.sv",
    "rtl/rcfe_servo_sam.sv",
    "rtl/rcfe_servo_gray.sv",
    "rtl/rcfe_servo_burst.sv",
    "rtl/rcfe_servo.sv",
    "rtl/rcfe_context.sv",
    "rtl/rcfe_capture.sv",
    "rtl/rcfe_axi.sv",
    "rtl/rcfe_regs.sv",
    "rtl/rcfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7405,
      "target_ns": 0.741
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rcfe_tb",
    "files": [
      "tb/rcfe_tb_pkg.sv",
      "tb/rcfe_tb_axi.sv",
      "tb/rcfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +axi_phase=0",
      "+test=lms_adapt +axi_phase=1",
      "+test=servo_zone +axi_phase=0",
      "+test=gate_pulses +axi_phase=1",
      "+test=limits +axi_phase=0",
      "+test=servo_formats +axi_phase=1",
      "+test=registers +axi_phase=0",
      "+test=registers +axi_phase=1",
      "+test=resets +axi_phase=0",
      "+test=resets +axi_phase=1",
      "+test=context +axi_phase=1",
      "+test=capture +axi_phase=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcfe_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_rcfe.sdc",
      "constraints/rcfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eq_samples_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 550-MSample/s 8-Tap FIR Digital Filter for Magnetic Recording Read Channels"
    ]
  }
}

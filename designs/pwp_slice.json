{
  "top": "pwp_slice",
  "files": [
    "rtl/pwp_pkg.sv",
    "rtl/pwp_clock_gate.sv",
    "rtl/pwp_sram_64x64.sv",
    "rtl/pwp_slice_inputs.sv",
    "rtl/pwp_slice_control.sv",
    "rtl/pwp_slice_queue.sv",
    "rtl/pwp_slice_scoreboard_bank.sv",
    "rtl/pwp_slice_completion_buffer.sv",
    "rtl/pwp_slice_scoreboard.sv",
    "rtl/pwp_slice_dispatch.sv",
    "rtl/pwp_slice_staging.sv",
    "rtl/pwp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pwp_tb",
    "files": [
      "rtl/pwp_slice_east.sv",
      "rtl/pwp_clock_divider.sv",
      "rtl/pwp_reset_sync.sv",
      "rtl/pwp_top_input.sv",
      "rtl/pwp_top_distributor.sv",
      "rtl/pwp_top_credits.sv",
      "rtl/pwp_top_capture.sv",
      "rtl/pwp_top_packer.sv",
      "rtl/pwp_top_lane.sv",
      "rtl/pwp_top_status.sv",
      "rtl/pwp_top_axil.sv",
      "rtl/pwp_top.sv",
      "tb/fakeregfile_64x64.sv",
      "tb/pwp_tb_pkg.sv",
      "tb/pwp_tb_raster.sv",
      "tb/pwp_tb_bank.sv",
      "tb/pwp_tb_shader.sv",
      "tb/pwp_tb_axil.sv",
      "tb/pwp_tb_check.sv",
      "tb/pwp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice4",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=narrow",
      "+test=backpressure",
      "+test=bins",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_joint +seed=3",
      "+test=count_error",
      "+test=fill",
      "+test=scoreboard"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/pwp_ref.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pwp_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

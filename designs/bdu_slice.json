{
  "top": "bdu_slice",
  "files": [
    "rtl/bdu_pkg.sv",
    "rtl/sram_sp.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/divide_q8.sv",
    "rtl/isqrt32.sv",
    "rtl/slice_ctrl.sv",
    "rtl/slice_window.sv",
    "rtl/slice_lanes.sv",
    "rtl/slice_power.sv",
    "rtl/slice_sums.sv",
    "rtl/slice_vector.sv",
    "rtl/slice_estimate.sv",
    "rtl/slice_detect.sv",
    "rtl/slice_out.sv",
    "rtl/bdu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "bdu_tb",
    "files": [
      "rtl/bdu_clkrst.sv",
      "rtl/bdu_regs.sv",
      "rtl/bdu_ingress.sv",
      "rtl/bdu_calib.sv",
      "rtl/bdu_detbuf.sv",
      "rtl/bdu.sv",
      "tb/bdu_tb_pkg.sv",
      "tb/bdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "instance": "dut.u_slice3",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=framing",
      "+test=monitor",
      "+test=calib",
      "+test=pings",
      "+test=config",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/bdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bdu_slice/config.mk",
    "sdc": [
      "constraints/bdu_slice_func.sdc"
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

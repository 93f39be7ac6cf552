{
  "top": "bdu",
  "files": [
    "build/fast/src/rtl/bdu_pkg.sv",
    "build/fast/src/rtl/sram_sp.sv",
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/clock_mux.sv",
    "build/fast/src/rtl/sync_2ff.sv",
    "build/fast/src/rtl/reset_sync.sv",
    "build/fast/src/rtl/divide_q8.sv",
    "build/fast/src/rtl/isqrt32.sv",
    "build/fast/src/rtl/slice_ctrl.sv",
    "build/fast/src/rtl/slice_window.sv",
    "build/fast/src/rtl/slice_lanes.sv",
    "build/fast/src/rtl/slice_power.sv",
    "build/fast/src/rtl/slice_sums.sv",
    "build/fast/src/rtl/slice_vector.sv",
    "build/fast/src/rtl/slice_estimate.sv",
    "build/fast/src/rtl/slice_detect.sv",
    "build/fast/src/rtl/slice_out.sv",
    "build/fast/src/rtl/bdu_slice.sv",
    "build/fast/src/rtl/bdu_clkrst.sv",
    "build/fast/src/rtl/bdu_regs.sv",
    "build/fast/src/rtl/bdu_ingress.sv",
    "build/fast/src/rtl/bdu_calib.sv",
    "build/fast/src/rtl/bdu_detbuf.sv",
    "build/fast/src/rtl/bdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bdu_tb",
    "files": [
      "build/fast/src/tb/bdu_tb_pkg.sv",
      "build/fast/src/tb/bdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/metal_eco"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +case_dir=tests/cases/metal_eco",
      "+test=phases +case_dir=tests/cases/metal_eco",
      "+test=stalls +case_dir=tests/cases/metal_eco",
      "+test=reset_core +case_dir=tests/cases/metal_eco",
      "+test=reset_apb +case_dir=tests/cases/metal_eco",
      "+test=reset_both +case_dir=tests/cases/metal_eco",
      "+test=framing +case_dir=tests/cases/metal_eco",
      "+test=monitor +case_dir=tests/cases/metal_eco",
      "+test=calib +case_dir=tests/cases/metal_eco",
      "+test=pings +case_dir=tests/cases/metal_eco",
      "+test=config +case_dir=tests/cases/metal_eco",
      "+test=registers +case_dir=tests/cases/metal_eco"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/fast/src/model/bdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "bdu_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bdu_fast/config.mk",
    "sdc": [
      "constraints/bdu_fast_func.sdc"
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

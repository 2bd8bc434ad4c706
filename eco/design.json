{
  "top": "gorzow_pcc",
  "files": [
    "build/eco1/src/rtl/pcc_pkg.sv",
    "build/eco1/src/rtl/pcc_sync2.sv",
    "build/eco1/src/rtl/pcc_reset_sync.sv",
    "build/eco1/src/rtl/pcc_clock_gate.sv",
    "build/eco1/src/rtl/pcc_sram_512x32.sv",
    "build/eco1/src/rtl/pcc_sram_512x64.sv",
    "build/eco1/src/rtl/pcc_sram_64x64.sv",
    "build/eco1/src/rtl/pcc_passthru.sv",
    "build/eco1/src/rtl/pcc_sched_queue.sv",
    "build/eco1/src/rtl/pcc_sched.sv",
    "build/eco1/src/rtl/pcc_refwin.sv",
    "build/eco1/src/rtl/pcc_interp.sv",
    "build/eco1/src/rtl/pcc_fir.sv",
    "build/eco1/src/rtl/pcc_corr.sv",
    "build/eco1/src/rtl/pcc_solver_cordic.sv",
    "build/eco1/src/rtl/pcc_solver_realign.sv",
    "build/eco1/src/rtl/pcc_solver_copy.sv",
    "build/eco1/src/rtl/pcc_solver_core.sv",
    "build/eco1/src/rtl/pcc_solver_derive.sv",
    "build/eco1/src/rtl/pcc_solver.sv",
    "build/eco1/src/rtl/pcc_store.sv",
    "build/eco1/src/rtl/pcc_regs.sv",
    "build/eco1/src/rtl/pcc_regs_core.sv",
    "build/eco1/src/rtl/pcc_status.sv",
    "build/eco1/src/rtl/gorzow_pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ctrl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gorzow_pcc_tb",
    "files": [
      "build/eco1/src/tb/gorzow_pcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +case_dir=build/eco1/src/tests/cases",
      "+case=idle +case_dir=build/eco1/src/tests/cases",
      "+case=short_bursts +case_dir=build/eco1/src/tests/cases",
      "+case=same_slot +case_dir=build/eco1/src/tests/cases",
      "+case=delay_ramp +case_dir=build/eco1/src/tests/cases",
      "+case=window_edges +case_dir=build/eco1/src/tests/cases",
      "+case=core_reset +cut_min=5 +case_dir=build/eco1/src/tests/cases",
      "+case=slips +case_dir=build/eco1/src/tests/cases",
      "+case=underflow +case_dir=build/eco1/src/tests/cases",
      "+case=ctrl_reset +case_dir=build/eco1/src/tests/cases",
      "+case=memories +case_dir=build/eco1/src/tests/cases",
      "+case=races +case_dir=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/pcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_125.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_sample",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

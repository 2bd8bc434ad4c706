{
  "top": "gorzow_pcc",
  "files": [
    "rtl/pcc_pkg.sv",
    "rtl/pcc_sync2.sv",
    "rtl/pcc_reset_sync.sv",
    "rtl/pcc_clock_gate.sv",
    "rtl/pcc_sram_512x32.sv",
    "rtl/pcc_sram_512x64.sv",
    "rtl/pcc_sram_64x64.sv",
    "rtl/pcc_passthru.sv",
    "rtl/pcc_sched_queue.sv",
    "rtl/pcc_sched.sv",
    "rtl/pcc_refwin.sv",
    "rtl/pcc_interp.sv",
    "rtl/pcc_fir.sv",
    "rtl/pcc_corr.sv",
    "rtl/pcc_solver_cordic.sv",
    "rtl/pcc_solver_realign.sv",
    "rtl/pcc_solver_copy.sv",
    "rtl/pcc_solver_core.sv",
    "rtl/pcc_solver_derive.sv",
    "rtl/pcc_solver.sv",
    "rtl/pcc_store.sv",
    "rtl/pcc_regs.sv",
    "rtl/pcc_regs_core.sv",
    "rtl/pcc_status.sv",
    "rtl/gorzow_pcc.sv"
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
      "tb/gorzow_pcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=idle",
      "+case=short_bursts",
      "+case=same_slot",
      "+case=delay_ramp",
      "+case=window_edges",
      "+case=core_reset +cut_min=5",
      "+case=slips",
      "+case=underflow",
      "+case=ctrl_reset",
      "+case=memories",
      "+case=races"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcc_model.py",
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

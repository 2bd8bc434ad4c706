rtl/pcc_pkg.sv
rtl/pcc_sync2.sv
rtl/pcc_reset_sync.sv
rtl/pcc_clock_gate.sv
rtl/pcc_sram_512x32.sv
rtl/pcc_sram_512x64.sv
rtl/pcc_sram_64x64.sv
rtl/pcc_passthru.sv
rtl/pcc_sched_queue.sv
rtl/pcc_sched.sv
rtl/pcc_refwin.sv
rtl/pcc_interp.sv
rtl/pcc_fir.sv
rtl/pcc_corr.sv
rtl/pcc_solver_cordic.sv
rtl/pcc_solver_realign.sv
rtl/pcc_solver_copy.sv
rtl/pcc_solver_core.sv
rtl/pcc_solver_derive.sv
rtl/pcc_solver.sv
rtl/pcc_store.sv
rtl/pcc_regs.sv
rtl/pcc_regs_core.sv
rtl/pcc_status.sv
rtl/gorzow_pcc.sv

# ------------------------------------------------------------------------------
# base.toml : layout, design and views of the macro
# ------------------------------------------------------------------------------

# Both grades judge one layout, one set of views and the same
# checks: gorzow_pcc.toml the specification's 115 MHz grade, gorzow_pcc_125.toml
# the 125 MHz grade.

design  = "design.json"

# The flow's folder; -D flow=DIR judges a layout built elsewhere
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/gorzow_pcc.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/gorzow_pcc.lef"
built     = "build/views/gorzow_pcc.lef"

[[rebuilt]]
committed = "views/gorzow_pcc_*.lib"
built     = "build/views/gorzow_pcc_*.lib"

[[rebuilt]]
committed = "views/gorzow_pcc_func.sdc"
built     = "build/views/gorzow_pcc_func.sdc"

[[rebuilt]]
committed = "views/gorzow_pcc_func_125.sdc"
built     = "build/views/gorzow_pcc_func_125.sdc"

[[rebuilt]]
committed = "views/gorzow_pcc.pins.txt"
built     = "build/views/gorzow_pcc.pins.txt"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The placed database is taken as it stands (make -o), so that a source edited
# since the layout does not restart the flow in the fault's copy.
[[fault]]
name    = "macro_turned"
build   = "python3 tests/faults/turn_macro.py build/flow/4_dplace.def u_store.u_tap_store.u_macro S"
command = "make check-floorplan -o build/flow/4_dplace.odb"
says    = "FAIL  macro orientation"
needs   = ["build/flow/4_dplace.def"]

[[fault]]
name    = "spare_on_clock"
build   = "python3 tests/faults/spare_on_clock.py build/flow/4_dplace.def spare_i00_sdfrbpq_1_0"
command = "make check-floorplan -o build/flow/4_dplace.odb"
says    = "FAIL  spare scan and clock   1 on a clock net"
needs   = ["build/flow/4_dplace.def"]

[[fault]]
name    = "scan_enable_tied"
build   = "python3 tests/faults/tie_scan_enable.py build/flow/final.v u_status."
command = "make scan-sim NETLIST_SCAN=build/flow/final.v"
says    = "mismatch: chain"
needs   = ["build/flow/final.v"]

[[fault]]
name    = "cancel_enable_unreset"
patch   = "tests/faults/unreset_cancel_enable.patch"
command = "make xcheck"
says    = "unknown: phase both"

[[fault]]
name    = "cancel_enable_reset_tied"
build   = "python3 tests/faults/reset_tied_off.py build/flow/final.v 'u_regs.cancel_en$'"
command = "make xcheck-routed"
says    = "unknown: phase both"
needs   = ["build/flow/final.v"]

[[fault]]
name    = "correlator_ungated"
build   = "python3 tests/faults/ungate_flops.py build/flow/final.def u_corr. core_clk"
command = "make power-check NETLIST_POWER=build/flow/final.v DEF_POWER=build/flow/final.def"
says    = "under 85%"
release = true
needs   = ["build/flow/final.v", "build/flow/final.def", "build/views/stage.txt", "build/views/gorzow_pcc_typ_1p20V_25C.spef"]

[[fault]]
name    = "late_clock_pin"
build   = "python3 tests/faults/late_clock_pin.py constraints/func.sdc 'ready_seen$_DFF_PP0_' 0.6 build/flow/5_cts.def build/flow/final.def"
command = "make clock-report"
says    = "final slow_1p08V_125C core_clk: max"
release = true
needs   = ["build/flow/5_cts.odb", "build/flow/5_cts.def", "build/flow/final.odb", "build/flow/final.def", "build/views/stage.txt", "build/views/gorzow_pcc_*.spef"]

[[fault]]
name    = "model_arc_shifted"
build   = "make views && python3 tests/faults/shift_arc.py build/views/gorzow_pcc_slow_1p08V_125C.lib s_comp_valid 0.15"
command = "make two-instance"
says    = "two instance: FAIL"
release = true
needs   = ["build/flow/final.odb", "build/flow/final.def", "build/views/*"]

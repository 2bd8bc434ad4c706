# ------------------------------------------------------------------------------
# macro.toml : what the configurations of both grades share
# ------------------------------------------------------------------------------

# Both grades judge one layout, one set of views and the same checks; only the
# functional SDC and the locked limits differ, and each configuration names
# those itself: gorzow_pcc.toml the specification's 115 MHz grade,
# gorzow_pcc_125.toml the 125 MHz grade.

design  = "design.json"

# The flow's folder; -D flow=DIR judges a layout built elsewhere
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/gorzow_pcc.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["w_desc_tdata[50]", "w_desc_tdata[51]", "w_desc_tdata[52]", "w_desc_tdata[53]", "w_desc_tdata[54]", "w_desc_tdata[55]", "w_desc_tdata[56]", "w_desc_tdata[57]", "w_desc_tdata[58]", "w_desc_tdata[59]", "w_desc_tdata[60]", "w_desc_tdata[61]", "w_desc_tdata[62]", "w_desc_tdata[63]"]
reason = "descriptor bits 63:50 are reserved and ignored (interface, section 2; specification, section 4.1)"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.*"]
modes  = ["func"]
reason = "asynchronous core reset, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ctrl_rst_n"]
to     = ["u_ctrl_reset.u_sync.*"]
modes  = ["func"]
reason = "asynchronous control reset, released through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_req", "u_regs.ind_req", "u_regs_core.cfg_ack", "u_regs_core.ind_ack", "u_store.core_ready"]
reason = "four-phase request and acknowledge levels, and the core's ready bit, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_data", "u_regs.ind_write", "u_regs.ind_mem", "u_regs.ind_word", "u_regs.ind_wdata"]
reason = "command data held stable while the request is high, taken by the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_core.ind_rdata", "u_regs_core.ind_error"]
reason = "answer data held stable until the request falls, taken on ctrl_clk when the synchronized acknowledge rises"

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

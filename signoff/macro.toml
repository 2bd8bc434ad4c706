# ------------------------------------------------------------------------------
# macro.toml : what every configuration of the macro shares
# ------------------------------------------------------------------------------

# Macros, scan, structure and crossings are the same at both grades. The
# layout, design and views come from base.toml, and the grade's SDC and locked
# limits from the configuration.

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
to     = ["u_core_reset.stage*"]
modes  = ["func"]
reason = "asynchronous core reset, asserted at a clock edge and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ctrl_rst_n"]
to     = ["u_ctrl_reset.stage*"]
modes  = ["func"]
reason = "asynchronous control reset, asserted at a clock edge and released through a two-flop synchronizer"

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

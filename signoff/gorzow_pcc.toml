# ------------------------------------------------------------------------------
# gorzow_pcc.toml : sign-off configuration of the gorzow_pcc macro
# ------------------------------------------------------------------------------

include = "signoff/gorzow_pcc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/gorzow_pcc.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# Power
# ------------------------------------------------------------------------------

[power]
workload = "case=workload"

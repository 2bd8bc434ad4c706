# ------------------------------------------------------------------------------
# gorzow_pcc.toml : sign-off configuration of the gorzow_pcc macro, 115 MHz grade
# ------------------------------------------------------------------------------

# The specification's grade: core_clk at 115 MHz (8.695 ns) in functional mode.
include = ["signoff/gorzow_pcc.limits.toml", "signoff/macro.toml", "signoff/base.toml"]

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
# Power
# ------------------------------------------------------------------------------

[power]
workload = "case=workload"

# ------------------------------------------------------------------------------
# gorzow_pcc_125.toml : sign-off configuration of the 125 MHz grade of gorzow_pcc
# ------------------------------------------------------------------------------

# The 125 MHz grade: the same layout, views and checks, with core_clk at
# 125 MHz (8.0 ns) in functional mode.
include = ["signoff/gorzow_pcc_125.limits.toml", "signoff/macro.toml", "signoff/base.toml"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_125.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The workload runs at the grade's period, as sign-off times power at the
# func mode's clock
[power]
workload = "case=workload +period_ns=8.0"

# ------------------------------------------------------------------------------
# gorzow_pcc_eco1_125.toml : sign-off of the first metal-only change, 125 MHz grade
# ------------------------------------------------------------------------------

# Release 1.3: the change on the 1.2 layout, with core_clk at 125 MHz (8.0 ns)
# in functional mode.
include = ["signoff/gorzow_pcc_eco1_125.limits.toml", "signoff/macro.toml", "signoff/eco1.toml"]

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
# runs are named after their plusargs, with the case folder shortened
workload = "case=workload,case_dir=cases +period_ns=8.0"

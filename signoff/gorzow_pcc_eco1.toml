# ------------------------------------------------------------------------------
# gorzow_pcc_eco1.toml : sign-off of the first metal-only change, 115 MHz grade
# ------------------------------------------------------------------------------

# Release 1.3: the change on the 1.2 layout at the specification's grade.
include = ["signoff/gorzow_pcc_eco1.limits.toml", "signoff/macro.toml", "signoff/eco1.toml"]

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
# runs are named after their plusargs, with the case folder shortened
workload = "case=workload,case_dir=cases"

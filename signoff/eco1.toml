# ------------------------------------------------------------------------------
# eco1.toml : layout, design and views of the first metal-only change
# ------------------------------------------------------------------------------

# The change is judged with its own RTL, bench and cases, which make writes
# into the patched copy under build/eco1/src.
design = "eco/design.json"

[vars]
flow = "build/eco1/flow"
base = "build/flow"

[files]
synth = "$flow/synth/gorzow_pcc.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: every cell of release 1.2 stays in place, with the same master"

# ------------------------------------------------------------------------------
# Own targets of the change
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco1/gorzow_pcc.lef"
built     = "build/eco1/views/gorzow_pcc.lef"

[[rebuilt]]
committed = "views/eco1/gorzow_pcc_*.lib"
built     = "build/eco1/views/gorzow_pcc_*.lib"

[[rebuilt]]
committed = "views/eco1/gorzow_pcc_func.sdc"
built     = "build/eco1/views/gorzow_pcc_func.sdc"

[[rebuilt]]
committed = "views/eco1/gorzow_pcc_func_125.sdc"
built     = "build/eco1/views/gorzow_pcc_func_125.sdc"

[[rebuilt]]
committed = "views/eco1/gorzow_pcc.pins.txt"
built     = "build/eco1/views/gorzow_pcc.pins.txt"

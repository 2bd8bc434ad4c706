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
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_i09_sdfrbpq_1_0"]
reason = "a metal-only change: every cell of release 1.2 stays in place, with the same master; the one except is the spare flop that the change puts on a ctrl_clk leaf as core_ready_seen"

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
# Faults
# ------------------------------------------------------------------------------

# The own checks of the change that judge its routed netlist and DEF
[[fault]]
name    = "eco1_cancel_enable_reset_tied"
build   = "python3 tests/faults/reset_tied_off.py build/eco1/flow/final.v 'u_regs.cancel_en$'"
command = "make xcheck-routed FLOW_BUILD=build/eco1/flow CHECKS_DIR=build/eco1/checks"
says    = "unknown: phase both"
needs   = ["build/eco1/flow/final.v"]

[[fault]]
name    = "eco1_spare_on_clock"
build   = "python3 tests/faults/spare_on_clock.py build/eco1/flow/final.def spare_i00_sdfrbpq_1_0"
command = "make check-spares FLOW_BUILD=build/eco1/flow -o build/eco1/flow/final.def"
says    = "FAIL  spare scan and clock   1 on a clock net"
needs   = ["build/eco1/flow/final.def"]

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

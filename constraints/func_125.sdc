# ------------------------------------------------------------------------------
# func_125.sdc : functional mode constraints of the 125 MHz grade of gorzow_pcc
# ------------------------------------------------------------------------------

# The 125 MHz grade is the same macro with core_clk at 8.0 ns (15.625 Msps at
# 8 clocks per sample). Every other constraint is the 115 MHz grade's, read
# from func.sdc, which takes this period in place of its own.
set grade_core_period 8.0
source constraints/func.sdc

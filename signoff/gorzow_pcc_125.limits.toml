# gorzow_pcc_125.limits.toml: targets of the 125 MHz grade of the gorzow_pcc macro
#
# The same macro, outline, bench and targets as the 115 MHz limits, with core_clk
# at 125 MHz in functional mode (15.625 Msps at 8 clocks per sample).

kind = "block"
kit  = "ihp-sg13g2"

# Planned size. The requirements estimate about 33,000 cells; trial synthesis
# with the tap count at its minimum of 6 gave about 66,000 (the solver holds
# up to three bursts), and the planned size was corrected to that figure.
# The size check allows 1.5 times this.
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "ctrl_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "ctrl_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# North and south abut the neighbouring instances in the column.
[[timing.port]]
name     = "n_*"
modes    = ["func"]
input_ns = [-0.2, 3.1]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "s_*"
modes     = ["func"]
output_ns = [-0.5, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 10

# West: descriptor and reference streams
[[timing.port]]
name      = "w_*"
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_4"
load_ff   = 50

# East: per-burst status on core_clk
[[timing.port]]
name      = "e_stat_*"
modes     = ["func"]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 50

# East: register port on ctrl_clk
[[timing.port]]
name      = "e_reg_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 50

# Scan shift from the tester
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 50

# Clocks, resets and test controls
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_8"
load_ff = 10

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

# Sustained throughput of the workload run
[[goal]]
figure = "bench_clocks_per_sample"
max    = 8.0

# Outline fixed at RTL freeze: a die of 2,475.84 x 1,243.62 um (3,079,004 um2), twice as wide
# as it is tall, sized at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 3079003
max    = 3079005

# Power recovery: at most 90% of the sign-off power of release 1.3 at 125 MHz
# (workload run, typical corner)
[[goal]]
figure = "power_mw"
max    = 31.5

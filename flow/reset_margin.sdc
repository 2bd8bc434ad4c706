# ------------------------------------------------------------------------------
# reset_margin.sdc : output margin for the reset's clear of the output registers
# ------------------------------------------------------------------------------

# Read after a mode's constraints, in layout only. A reset clears each output
# register from its synchronizer's last stage through the register's clear
# arc, which the timer leaves out. That path is longer than the register's own
# clock-to-output path by the branch (at most reset_branch_delay, less the
# recovery time and uncertainty), the two clocks' skew and the clear arc's
# extra delay. Layout closes the outputs that the core reset clears with that
# much more output delay, so the clear meets the ports' own budgets too.
set_output_delay {*}$core_edge -max [expr {3.1 + $reset_output_margin}] -add_delay $south_out
set_output_delay {*}$core_edge -max [expr {3.9 + $reset_output_margin}] -add_delay $west_out
set_output_delay {*}$core_edge -max [expr {4.3 + $reset_output_margin}] -add_delay $status_out

# ------------------------------------------------------------------------------
# free_scan.sdc : scan controls left free during layout
# ------------------------------------------------------------------------------

# Read after a mode's constraints. Layout times the scan paths at the mode's
# period and buffers scan_en, so both controls are released from case analysis
# here. The sign-off modes keep them held.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The chain ends are timed too, so that the first and last flop of each chain
# get hold repair. In func they keep the zero delays from the mean arrival.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to   [get_ports {scan_out[*]}]

set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports {scan_en test_mode}]

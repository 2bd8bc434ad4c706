# ------------------------------------------------------------------------------
# free_scan.sdc : scan controls left free during layout
# ------------------------------------------------------------------------------

# Read after func.sdc. Layout times the scan paths at the functional period
# and buffers scan_en, so both controls are released from case analysis here.
# The sign-off modes keep them held.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_input_delay 0.0 -clock core_clk [get_ports {scan_en test_mode}]

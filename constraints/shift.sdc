# ------------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of gorzow_pcc
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clock ports at 25 MHz while shifting
set shift_period 40.0
set core_period  8.695

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ctrl_clk -period $shift_period [get_ports ctrl_clk]

set_clock_uncertainty -setup 0.60 [get_clocks {core_clk ctrl_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk ctrl_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every flop takes its scan-in pin, and the reset ports drive the flops directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates and design rules
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# Chains 0 to 10 shift on core_clk, chain 11 on ctrl_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set ctrl_scan_in  [get_ports {scan_in[11]}]
set ctrl_scan_out [get_ports {scan_out[11]}]

# The tester drives the scan inputs. The other ports take the specification's
# default driver and load.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $core_scan_in $ctrl_scan_in]
set_load 0.010 [all_outputs]
set_load 0.050 [concat $core_scan_out $ctrl_scan_out]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ctrl_edge [at_mean_arrival ctrl_clk]

set_input_delay  {*}$core_edge -min 0.0  $core_scan_in
set_input_delay  {*}$core_edge -max 10.0 $core_scan_in
set_output_delay {*}$core_edge -min 0.0  $core_scan_out
set_output_delay {*}$core_edge -max 10.0 $core_scan_out
set_input_delay  {*}$ctrl_edge -min 0.0  $ctrl_scan_in
set_input_delay  {*}$ctrl_edge -max 10.0 $ctrl_scan_in
set_output_delay {*}$ctrl_edge -min 0.0  $ctrl_scan_out
set_output_delay {*}$ctrl_edge -max 10.0 $ctrl_scan_out

# Functional ports, on the clock of their interface
set core_in  [get_ports {n_comp_i[*] n_comp_q[*] n_comp_valid n_ts[*] w_desc_tdata[*] w_desc_tvalid w_ref_tdata[*] w_ref_tvalid w_ref_tlast}]
set core_out [get_ports {s_comp_i[*] s_comp_q[*] s_comp_valid s_ts[*] w_desc_tready w_ref_tready e_stat_valid e_stat_data[*]}]
set ctrl_in  [get_ports {e_reg_req e_reg_write e_reg_addr[*] e_reg_wdata[*]}]
set ctrl_out [get_ports {e_reg_ack e_reg_rdata[*]}]

set_input_delay  {*}$core_edge 0.0 $core_in
set_output_delay {*}$core_edge 0.0 $core_out
set_input_delay  {*}$ctrl_edge 0.0 $ctrl_in
set_output_delay {*}$ctrl_edge 0.0 $ctrl_out

# ------------------------------------------------------------------------------
# Exceptions
# ------------------------------------------------------------------------------

# While shifting every flop takes its scan-in pin, so the functional ports
# carry no data. Their zero delays above only give each port a clock.
set_false_path -from [concat $core_in $ctrl_in]
set_false_path -to   [concat $core_out $ctrl_out]

# The chains never cross between the clocks, and the functional crossings keep
# the bound of one core period that they have in func. Hold has no meaning
# across asynchronous clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# With test_mode high the reset ports reach the flops' clear pins directly. The
# tester holds them still while shifting, so they only need a bound on the wire.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock ctrl_clk [get_ports ctrl_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]

# ------------------------------------------------------------------------------
# func.sdc : functional mode constraints of gorzow_pcc
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core clock's period is the grade's. This file is the functional SDC of
# the specification's 115 MHz grade (8.695 ns). The 125 MHz grade's SDC,
# func_125.sdc, sets grade_core_period and then reads this file, so that the
# two grades differ in that one figure.
if {[info exists grade_core_period]} {
    set core_period $grade_core_period
    unset grade_core_period
} else {
    set core_period 8.695
}
set ctrl_period 20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks ctrl_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ctrl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan is off: the reset bypass and the scan-in pins of every flop are deselected
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates and design rules
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set north_in   [get_ports {n_comp_i[*] n_comp_q[*] n_comp_valid n_ts[*]}]
set south_out  [get_ports {s_comp_i[*] s_comp_q[*] s_comp_valid s_ts[*]}]
set west_in    [get_ports {w_desc_tdata[*] w_desc_tvalid w_ref_tdata[*] w_ref_tvalid w_ref_tlast}]
set west_out   [get_ports {w_desc_tready w_ref_tready}]
set status_out [get_ports {e_stat_valid e_stat_data[*]}]
set reg_in     [get_ports {e_reg_req e_reg_write e_reg_addr[*] e_reg_wdata[*]}]
set reg_out    [get_ports {e_reg_ack e_reg_rdata[*]}]
set control_in [get_ports {core_clk ctrl_clk core_rst_n ctrl_rst_n scan_en test_mode scan_in[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $north_in $west_in $reg_in]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $control_in

set_load 0.010 $south_out
set_load 0.050 [concat $west_out $status_out $reg_out]
set_load 0.010 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, so the sourced
# procedure turns into a reference pin once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ctrl_edge [at_mean_arrival ctrl_clk]

# North composite from the instance above
set_input_delay {*}$core_edge -min -0.2 $north_in
set_input_delay {*}$core_edge -max  3.1 $north_in

# South composite to the instance below
set_output_delay {*}$core_edge -min -0.5 $south_out
set_output_delay {*}$core_edge -max  3.1 $south_out

# West descriptor and reference streams
set_input_delay  {*}$core_edge -min 0.0 $west_in
set_input_delay  {*}$core_edge -max 3.9 $west_in
set_output_delay {*}$core_edge -min 0.0 $west_out
set_output_delay {*}$core_edge -max 3.9 $west_out

# East status
set_output_delay {*}$core_edge -min 0.0 $status_out
set_output_delay {*}$core_edge -max 4.3 $status_out

# East register port
set_input_delay  {*}$ctrl_edge -min 0.0 $reg_in
set_input_delay  {*}$ctrl_edge -max 9.0 $reg_in
set_output_delay {*}$ctrl_edge -min 0.0 $reg_out
set_output_delay {*}$ctrl_edge -max 9.0 $reg_out

# ------------------------------------------------------------------------------
# Exceptions
# ------------------------------------------------------------------------------

# core_clk and ctrl_clk are asynchronous. Every crossing goes through a
# two-flop synchronizer or a request held until acknowledged, so the data only
# needs to arrive within one core period. Hold has no meaning across them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# The reset ports are asserted asynchronously and released through a two-flop
# synchronizer in their own domain, so they only need a bound on the wire.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock ctrl_clk [get_ports ctrl_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]

# The scan ports only carry data in shift, which shift.sdc times. Here the
# scan-in pins are deselected and nothing samples the chain ends.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core_edge 0.0 $core_scan_in
set_output_delay {*}$core_edge 0.0 $core_scan_out
set_input_delay  {*}$ctrl_edge 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$ctrl_edge 0.0 [get_ports {scan_out[11]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# groute.tcl : global route, antenna repair and repair on routes
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_cts $timing_corners
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [get_pins -hierarchical */A_CLK]
set_dont_use $dont_use_layout
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# Hold is left to the repair on extracted wires. On the north inputs the
# estimate gave up to 0.11 ns more hold slack at the fast corner than
# extraction, so hold cells sized here came out short after routing.
estimate_parasitics -global_routing
repair_design
repair_timing -setup

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 6_groute
report_clocks 6_groute
save_stage 6_groute

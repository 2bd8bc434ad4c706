# ------------------------------------------------------------------------------
# route.tcl : fill cells, detailed route and extraction
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 6_groute $timing_corners
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [get_pins -hierarchical */A_CLK]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

# Fill cells alone: the kit's decap cells break rule M1.b beside some cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build_dir/reports/congestion_route.rpt

detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -output_drc           $build_dir/reports/7_route_drc.rpt \
    -verbose 1

check_antennas -report_file $build_dir/reports/7_route_antennas.rpt
puts "7_route: wiring faults [wiring_faults]"

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage 7_route
report_clocks 7_route
save_stage 7_route

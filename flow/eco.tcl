# ------------------------------------------------------------------------------
# eco.tcl : repair on extracted wires and the routed hand-off files
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 7_route $timing_corners
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [get_pins -hierarchical */A_CLK]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Fill cells leave no room for new cells, so they come out for the repair and
# go back before the last route.
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage 8_eco_before

remove_fillers
repair_routed $hold_margin $rcx_rules $signal_layer_min $signal_layer_max
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -output_drc           $build_dir/reports/8_eco_drc.rpt \
    -verbose 1
check_antennas -report_file $build_dir/reports/8_eco_antennas.rpt
puts "8_eco: wiring faults [wiring_faults]"

# ------------------------------------------------------------------------------
# Reports and hand-off files
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
report_stage 8_eco
report_clocks 8_eco
save_stage 8_eco

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_spef    $build_dir/final.spef

# ------------------------------------------------------------------------------
# dplace.tcl : port buffers, design repair and detailed placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_spares
set_dont_use $dont_use_layout
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# ------------------------------------------------------------------------------
# Port buffers and design repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_dplace

save_stage 4_dplace
write_verilog $build_dir/4_dplace.v

# ------------------------------------------------------------------------------
# place.tcl : global placement and scan stitching
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pdn
set_dont_use $dont_use_layout
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# Chains are stitched by location once the flops have places, then the
# placement is refined for the new wires.
source $flow_dir/scan.tcl
scan_stitch
global_placement -incremental -timing_driven -density $place_density

save_stage 3_gplace

# ------------------------------------------------------------------------------
# timing_model.tcl : Liberty model and SPEF of one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] corner.tcl]

set stage  $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)

read_corner_views $corner
read_db $::env(FLOW_BUILD)/$stage.odb
read_model_constraints constraints/func.sdc $corner

# The model is nominal, like the kit's own views, so that the chip's OCV
# derates are not applied on top of the block's.
unset_timing_derate

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set spef $view_dir/${design_top}_$corner.spef
file delete $spef
set parasitics [load_parasitics $spef]
if {$parasitics ne "extracted"} {
    puts "views: $stage is not routed, so the model rests on placement estimates and no SPEF is written"
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    $view_dir/${design_top}_$corner.lib

report_clock_latency -digits 3
puts "views: $corner model of $stage from $parasitics parasitics"

# ------------------------------------------------------------------------------
# timing_model.tcl : Liberty models of one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] corner.tcl]

set stage  $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)

read_corner_views $corner
read_db $::env(FLOW_BUILD)/$stage.odb
read_model_constraints $::env(VIEW_SDC) $corner

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set parasitics [load_parasitics [corner_spef $corner]]
if {$parasitics eq "estimate"} {
    puts "views: $stage is not routed, so the model rests on placement estimates"
}

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# Two models, which merge_checks.py joins. The setup and hold arcs come from
# the one written with the mode's derates, so each holds the late input path
# and the early capture insertion (setup) or the reverse (hold), which the
# chip's derates cannot reach inside a check arc. The delay arcs come from
# the nominal one, so that the chip derates them like its own cells.
set model_dir $view_dir/work
file mkdir $model_dir

proc write_model {file} {
    global design_top corner
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $file
}

write_model $model_dir/${design_top}_${corner}_derated.lib
report_clock_latency -digits 3

unset_timing_derate
write_model $model_dir/${design_top}_${corner}_nominal.lib
report_clock_latency -digits 3

puts "views: $corner models of $stage from $::env(VIEW_SDC) and $parasitics, derated and nominal"

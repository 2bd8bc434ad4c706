# ------------------------------------------------------------------------------
# parasitics.tcl : extracted parasitics of one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] corner.tcl]

set stage  $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)

read_layout_views
read_def $::env(FLOW_BUILD)/$stage.def

# The vias keep the resistance of the technology LEF. The platform's
# setRC.tcl would cut it a thousandfold, so it is not sourced here.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set scale [dict get $capacitance_scale $corner]
adjust_rc -gndc_factor $scale -cc_factor $scale

set spef [corner_spef $corner]
write_spef $spef
puts "views: $corner parasitics of $stage in $spef, capacitance scaled by $scale"

# ------------------------------------------------------------------------------
# pnr_hooks.tcl : laypnr's own commands for the layout scripts
# ------------------------------------------------------------------------------

# Clock trees at a fanout bound, with the skew bounded and no copies of gates
proc build_clock_trees {fanout max_skew} {
    clock_tree_synthesis -sink_clustering_size $fanout -max_skew $max_skew -no_gate_clones
}

# Rounds of repair, route and extraction on a routed design. With level set,
# the worst paths are asked for more setup slack once the clock is met.
proc repair_routed {hold_margin rules layer_min layer_max {level 0}} {
    set options [list \
        -hold_margin  $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args   [list -bottom_routing_layer $layer_min -top_routing_layer $layer_max]]
    if {$level} { lappend options -level }
    repair_routed_timing {*}$options
}

# Opens, dead ends and loops in the routed metal
proc wiring_faults {} {
    check_wiring
}

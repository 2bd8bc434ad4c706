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
# go back before the last route. The decoupling cells are spacers too and
# come out with them, since the repair places its cells only where no spacer
# stands, and fails on a gap that the fill cells could not close.
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage 8_eco_before

set decaps {}
set boxes [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[string match sg13g2_decap_* [$master getName]]} {
        lappend decaps [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    } elseif {![$master isFiller]} {
        dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The spare islands moved the solver's worst paths about 0.1 ns closer to
# the clock after detailed routing, so the repair also spends area on the
# worst paths once the clock is met.
remove_fillers
repair_routed $eco_hold_margin $rcx_rules $signal_layer_min $signal_layer_max 1

# ------------------------------------------------------------------------------
# Decoupling cells back
# ------------------------------------------------------------------------------

# Each decoupling cell goes back to the place that detailed routing saw,
# unless a new or resized cell now covers it. Those are not placed again,
# because the decap insertion refuses a design that holds spacers.
set taken [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set name [$inst getName]
    if {![dict exists $boxes $name] || [dict get $boxes $name] ne $coordinates} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set restored 0.0
set dropped 0
foreach decap $decaps {
    lassign $decap name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {$x < [lindex $span 1] && [lindex $span 0] < $right} { set free 0 }
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set restored [expr {$restored + [dict get $decap_cells $master_name]}]
}
puts [format "8_eco: %d decoupling cells back in place, %.1f pF, %d covered by the repair" \
    [expr {[llength $decaps] - $dropped}] $restored $dropped]
global_connect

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

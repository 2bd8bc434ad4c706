# ------------------------------------------------------------------------------
# cts.tcl : clock trees, padding and timing repair after them
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_dplace $timing_corners
set_dont_use $dont_use_layout
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# ------------------------------------------------------------------------------
# Root gates
# ------------------------------------------------------------------------------

set root_gates [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $root_gate_master" $root_gate_cells] {
    get_full_name $cell
}]]
if {[llength $root_gates] != 4} { error "cts: expected four root gates, found [llength $root_gates]" }

# A 2 x 2 cluster on the die's centre, fixed once legal
set die [[block] getDieArea]
set centre_x [expr {[um [$die xMax]] / 2}]
set centre_y [expr {[um [$die yMax]] / 2}]
foreach gate $root_gates offset {{-12 -3.78} {4 -3.78} {-12 3.78} {4 3.78}} {
    set inst [[block] findInst $gate]
    $inst setLocation [dbu [expr {$centre_x + [lindex $offset 0]}]] [dbu [expr {$centre_y + [lindex $offset 1]}]]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach gate $root_gates { [[block] findInst $gate] setPlacementStatus FIRM }

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

build_clock_trees $tree_fanout $tree_max_skew
set_propagated_clock [all_clocks]

# Spare flops join the other spares under dont_touch once the tree is built
set spare_flops [get_cells -quiet ${spare_prefix}_*_sdf*]
if {[llength $spare_flops] == 0} { error "cts: no spare flops found" }
set_dont_touch $spare_flops
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Padding at the roots
# ------------------------------------------------------------------------------

# Delay cells go between the clock port and the tree, next to the port, so
# that every sink gets the same delay and no skew is added. A clock buffer is
# inserted first, so that it, and not a delay cell, drives the trunk to the
# tree at the die's centre. Driven by a delay cell, that wire had a slew of
# 0.86 ns at the slow corner.
set ::clock_tree_built 1

proc pad_clock {clock count {cell ""}} {
    global tree_delay_cell
    if {$cell eq ""} { set cell $tree_delay_cell }
    set bterm [[block] findBTerm $clock]
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {min(max($x, 20.0), [um [[[block] getDieArea] xMax]] - 20.0)}]
    for {set pad 0} {$pad < $count} {incr pad} {
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell \
            -buffer_name ${clock}_pad -net_name ${clock}_pad -location [list $x $y]
    }
}

# A cell is added while the mean stays more than half a cell's delay short
foreach clock {core_clk ctrl_clk} {
    pad_clock $clock 1 $tree_trunk_cell
    estimate_parasitics -placement
    set before [mean_clock_arrival $clock slow]
    set mean $before
    set step 0.0
    set count 0
    while {$insertion_target - $mean > $step / 2 && $count < 8} {
        pad_clock $clock 1
        estimate_parasitics -placement
        set step [expr {[set last [mean_clock_arrival $clock slow]] - $mean}]
        set mean $last
        incr count
    }

    # A delay cell is about 0.58 ns, so buffers trim the rest
    set trims 0
    set step 0.0
    while {$insertion_target - $mean > $step / 2 && $trims < 4} {
        pad_clock $clock 1 $tree_trim_cell
        estimate_parasitics -placement
        set step [expr {[set last [mean_clock_arrival $clock slow]] - $mean}]
        set mean $last
        incr trims
    }
    puts [format "insertion: %s from %.3f ns by %d delay cells and %d buffers to %.3f ns" \
        $clock $before $count $trims $mean]
}
detailed_placement

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean arrival, so the constraints are read
# again. The SRAM clock pins take a wider hold margin.
read_constraints
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [get_pins -hierarchical */A_CLK]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_cts
report_clocks 5_cts
save_stage 5_cts

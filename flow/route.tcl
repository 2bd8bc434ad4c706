# ------------------------------------------------------------------------------
# route.tcl : fill cells, detailed route and extraction
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 6_groute $timing_corners
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [get_pins -hierarchical */A_CLK]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# ------------------------------------------------------------------------------
# Decoupling cells
# ------------------------------------------------------------------------------

# Decoupling cells go in ahead of the fill and of detailed routing. As fill,
# after routing, they broke rule M1.b beside some cells. They fill the free
# row space bin by bin: first the bins where the correlators, the solver and
# the FIR hold most registers nearby, then the rest, each group in order of
# the bins' power. The grid's IR drop would lead them into bands between the
# straps instead, whatever the logic below.
estimate_parasitics -global_routing
set bin [dbu $decap_bin]
set corner [sta::cmd_corner]
set power [dict create]
set registers [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    if {![dict exists $power $key]} { dict set power $key 0.0 }
    dict set power $key [expr {[dict get $power $key] + [lindex [sta::instance_power $cell $corner] 3]}]
    set name [string map {\\ ""} [$inst getName]]
    if {[string match ${spare_prefix}_* $name] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set dense 0
    foreach unit $spare_dense_units {
        if {[string match $unit.* $name]} { set dense 1 }
    }
    if {![dict exists $registers $key]} { dict set registers $key {0 0} }
    lassign [dict get $registers $key] all dense_count
    dict set registers $key [list [incr all] [expr {$dense_count + $dense}]]
}

# A bin's rank: dense or not over it and its eight neighbours, then power.
# Tcl's sort is stable, so the second sort keeps the order of the first.
set ranks {}
dict for {key value} $power {
    lassign $key column row
    set all 0
    set dense_count 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set near [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {[dict exists $registers $near]} {
                lassign [dict get $registers $near] near_all near_dense
                incr all $near_all
                incr dense_count $near_dense
            }
        }
    }
    set dense [expr {$all > 0 && $dense_count >= $spare_dense_share * $all}]
    lappend ranks [list $key $dense $value]
}
set ranks [lsort -real -decreasing -index 2 $ranks]
set ranks [lsort -integer -decreasing -index 1 $ranks]

# Cells already placed, by row
set taken [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free spans of each row, cut at the bins' edges
set site [dbu $site_width]
set spans [dict create]
foreach row [[block] getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $site}]
    set cursor $row_x
    set cells {}
    if {[dict exists $taken $row_y]} { set cells [lsort -integer -index 0 [dict get $taken $row_y]] }
    lappend cells [list $row_end $row_end]
    foreach cell $cells {
        lassign $cell cell_x0 cell_x1
        set gap_end [expr {min($cell_x0, $row_end)}]
        while {$cursor < $gap_end} {
            set piece_end [expr {min($gap_end, ($cursor / $bin + 1) * $bin)}]
            set piece_end [expr {$row_x + ($piece_end - $row_x) / $site * $site}]
            if {$piece_end <= $cursor} { set piece_end [expr {min($gap_end, $cursor + $site)}] }
            set key [list [expr {$cursor / $bin}] [expr {($row_y + [dbu $row_height] / 2) / $bin}]]
            dict lappend spans $key [list $cursor $piece_end $row_y [$row getOrient]]
            set cursor $piece_end
        }
        set cursor [expr {max($cursor, $cell_x1)}]
    }
}

# Largest cell first in each span, down the bins by power
set decap_masters [lsort -stride 2 -index 1 -real -decreasing $decap_cells]
set placed 0
set capacitance 0.0
set dense_capacitance 0.0
foreach rank $ranks {
    lassign $rank key dense
    if {$capacitance >= $decap_target} break
    if {![dict exists $spans $key]} continue
    foreach span [dict get $spans $key] {
        lassign $span x end y orient
        foreach {name value} $decap_masters {
            set master [[ord::get_db] findMaster $name]
            while {$x + [$master getWidth] <= $end && $capacitance < $decap_target} {
                set inst [odb::dbInst_create [block] $master DECAP_$placed]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + [$master getWidth]}]
                set capacitance [expr {$capacitance + $value}]
                if {$dense} { set dense_capacitance [expr {$dense_capacitance + $value}] }
                incr placed
            }
        }
    }
}
global_connect
puts [format "7_route: %d decoupling cells, %.1f pF, %.1f pF of it over the dense units" \
    $placed $capacitance $dense_capacitance]

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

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

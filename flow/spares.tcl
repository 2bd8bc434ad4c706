# ------------------------------------------------------------------------------
# spares.tcl : spare cell islands after global placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_gplace
set_dont_use $dont_use_layout
set spare_flop_masters {sg13g2_*df*}

# ------------------------------------------------------------------------------
# Keep-outs and registers
# ------------------------------------------------------------------------------

set core [[block] getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

set keepouts {}
foreach macro [all_macros] {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                           [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

# Registers by position, marked when they belong to a dense unit
set registers {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![string match $spare_flop_masters [$master getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set dense 0
    foreach unit $spare_dense_units {
        if {[string match $unit.* $name]} { set dense 1 }
    }
    set box [$inst getBBox]
    lappend registers [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                            [um [expr {([$box yMin] + [$box yMax]) / 2}]] $dense]
}
puts "spares: [llength $registers] registers read"

proc in_keepout {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return {}
}

# Share of dense-unit registers in a box around a point, and their count
proc dense_share {x y half_x half_y} {
    set all 0
    set dense 0
    foreach register $::registers {
        lassign $register rx ry is_dense
        if {abs($rx - $x) <= $half_x && abs($ry - $y) <= $half_y} {
            incr all
            incr dense $is_dense
        }
    }
    if {$all == 0} { return {0.0 0} }
    list [expr {double($dense) / $all}] $all
}

# ------------------------------------------------------------------------------
# Island grid
# ------------------------------------------------------------------------------

lassign $core_box core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
puts [format "spares: grid of %d x %d tiles, pitch %.1f x %.1f um" $columns $rows $pitch_x $pitch_y]

# A centre inside a macro's keep-out moves to the keep-out's nearer edge
# above or below, and is dropped if that leaves its own tile.
set sites {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
        set box [in_keepout $x $y]
        if {$box ne ""} {
            lassign $box x0 y0 x1 y1
            set y [expr {($y - $y0 < $y1 - $y) ? $y0 - 2 * $row_height : $y1 + 2 * $row_height}]
            set tile_y0 [expr {$core_y0 + $row * $pitch_y}]
            if {$y < $tile_y0 || $y > $tile_y0 + $pitch_y || [in_keepout $x $y] ne ""} continue
        }
        lappend sites [list $x $y centre]
    }
}

# Corners of the grid join where the dense units hold most registers nearby
for {set column 1} {$column < $columns} {incr column} {
    for {set row 1} {$row < $rows} {incr row} {
        set x [expr {$core_x0 + $column * $pitch_x}]
        set y [expr {$core_y0 + $row * $pitch_y}]
        if {[in_keepout $x $y] ne ""} continue
        lassign [dense_share $x $y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]] share count
        if {$share >= $spare_dense_share && $count >= 20} {
            lappend sites [list $x $y dense]
        }
    }
}
puts "spares: [llength $sites] islands"

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

set db [ord::get_db]
proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "spares: [$master getName] has no output"
}

# Cells of an island go in two rows, left to right from the site
proc place_island {insts x y} {
    global row_height site_width
    set width 0.0
    foreach inst $insts { set width [expr {$width + [um [[$inst getMaster] getWidth]]}] }
    set left [expr {$x - $width / 4}]
    set cursor [list $left $left]
    set row 0
    foreach inst $insts {
        set cell_x [lindex $cursor $row]
        $inst setLocation [dbu [expr {round($cell_x / $site_width) * $site_width}]] \
                          [dbu [expr {$y + ($row - 1) * $row_height}]]
        $inst setPlacementStatus PLACED
        lset cursor $row [expr {$cell_x + [um [[$inst getMaster] getWidth]]}]
        set row [expr {[lindex $cursor 0] <= [lindex $cursor 1] ? 0 : 1}]
    }
}

set low_master  [master_of $spare_tie_low]
set high_master [master_of $spare_tie_high]
set low_pin     [output_pin $low_master]
set high_pin    [output_pin $high_master]

set island 0
set report [open $build_dir/reports/spares.rpt w]
puts $report [format "%-12s %9s %9s  %s" island x_um y_um kind]
foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
    lassign $site x y kind
    set prefix [format "%s_i%02d" $spare_prefix $island]
    set insts {}
    set low_loads {}
    set high_loads {}

    # Gates and flops of the mix, outputs left open
    dict for {name count} $spare_mix {
        set master [master_of $name]
        set short [string map {sg13g2_ ""} $name]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create [block] $master ${prefix}_${short}_$copy]
            lappend insts $inst
            foreach pin [input_pins $master] {
                if {$pin eq "RESET_B"} {
                    lappend high_loads [$inst findITerm $pin]
                } else {
                    lappend low_loads [$inst findITerm $pin]
                }
            }
        }
    }

    # The island's own tie cells, a few loads each
    set ties 0
    for {set first 0} {$first < [llength $low_loads]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create [block] $low_master ${prefix}_tielo_$ties]
        set net [odb::dbNet_create [block] ${prefix}_lo_$ties]
        [$tie findITerm $low_pin] connect $net
        foreach load [lrange $low_loads $first [expr {$first + $spare_tie_fanout - 1}]] { $load connect $net }
        lappend insts $tie
        incr ties
    }
    set tie [odb::dbInst_create [block] $high_master ${prefix}_tiehi_0]
    set net [odb::dbNet_create [block] ${prefix}_hi_0]
    [$tie findITerm $high_pin] connect $net
    foreach load $high_loads { $load connect $net }
    lappend insts $tie

    place_island $insts $x $y
    puts $report [format "%-12s %9.1f %9.1f  %s" $prefix $x $y $kind]
    incr island
}
close $report
global_connect

# ------------------------------------------------------------------------------
# Protection
# ------------------------------------------------------------------------------

# Repair must neither use nor remove a spare. The flops stay free until their
# tree is built, because the tree builder stops on a flop under dont_touch.
set spare_cells {}
set spare_flops {}
foreach inst [[block] getInsts] {
    if {![string match ${spare_prefix}_* [$inst getName]]} continue
    if {[string match $spare_flop_masters [[$inst getMaster] getName]]} {
        lappend spare_flops [$inst getName]
    } else {
        lappend spare_cells [$inst getName]
    }
}
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets ${spare_prefix}_*]
puts "spares: [llength $spare_cells] gates and ties, [llength $spare_flops] flops in $island islands"

save_stage 3_spares

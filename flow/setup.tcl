# ------------------------------------------------------------------------------
# setup.tcl : views, constraints and stage checks for layout
# ------------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $::env(PNR_HOOKS)

set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir/reports
if {[info exists ::env(THREADS)]} { set pnr_threads $::env(THREADS) }
set_thread_count $pnr_threads

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

proc read_views {{corners slow}} {
    global tech_lef cell_lef macro_lefs cell_lib_slow macro_libs_slow cell_lib_fast macro_libs_fast
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    if {[llength $corners] == 1} {
        read_liberty $cell_lib_slow
        foreach lib $macro_libs_slow { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [set cell_lib_$corner]
        foreach lib [set macro_libs_$corner] { read_liberty -corner $corner $lib }
    }
}

proc load_stage {stage {corners slow}} {
    global build_dir platform_dir
    read_views $corners
    read_db $build_dir/$stage.odb
    read_constraints
    source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The mode's constraints, then the layout's release of the scan controls. A
# name that matches nothing only warns in the timer, and an open endpoint only
# shows in check_setup, so both stop the flow here.
proc read_constraints {} {
    global flow_dir
    foreach sdc [list $::env(SDC) $flow_dir/free_scan.sdc $flow_dir/reset_margin.sdc] {
        with_output_to_variable messages { read_sdc $sdc }
        puts -nonewline $messages
        set faults [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $messages]
        if {$faults} {
            error "constraints: $faults warnings while reading $sdc"
        }
    }
    bound_reset_branches
    with_output_to_variable open_items { check_setup -verbose }
    set open_items [drop_unused_inputs $open_items]
    if {[string trim $open_items] ne ""} {
        puts $open_items
        error "constraints: check_setup is not clean"
    }
}

# The timer leaves clear-to-output arcs out, so the assertion of a reset is
# not timed to the output ports. The layout bounds the reset's arrival at each
# output register instead, which leaves the clear-to-output path inside the
# port's output delay (make reset-outputs checks it).
proc bound_reset_branches {} {
    global reset_branch_delay
    set pins {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
        set flop [output_register $bterm]
        if {$flop ne "" && [$flop findITerm RESET_B] ne "NULL"} {
            lappend pins [$flop getName]/RESET_B
        }
    }
    set_max_delay $reset_branch_delay -ignore_clock_latency \
        -from [get_cells {u_core_reset.stage2* u_ctrl_reset.stage2*}] -to [get_pins [lsort -unique $pins]]
}

# The flop that drives an output port, through buffers only
proc output_register {bterm} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Once the budgets take a reference pin, the timer lists input ports that
# drive nothing (unused descriptor bits) as unconstrained endpoints, and the
# spare flops, whose clock pins are tied, as unclocked. Those items are
# dropped, and a heading left without items goes with them.
proc drop_unused_inputs {text} {
    set sections {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            lappend sections [list $line {} 0]
            continue
        }
        lset sections end 2 1
        set item [string trim $line]
        if {[string match ${::spare_prefix}_*/CLK $item]} continue
        set bterm [[block] findBTerm $item]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
            ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} continue
        lset sections end 1 [concat [lindex $sections end 1] [list $line]]
    }
    set kept {}
    foreach section $sections {
        lassign $section heading items had_items
        if {[llength $items] || !$had_items} {
            lappend kept $heading {*}$items
        }
    }
    join $kept \n
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc block {} { ord::get_db_block }

proc um {dbu} { expr {double($dbu) / [[block] getDbUnitsPerMicron]} }

proc dbu {microns} { expr {round($microns * [[block] getDbUnitsPerMicron])} }

proc macros_of {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc all_macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------------------

proc check_macro_placement {} {
    set core [[block] getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    set faults 0
    foreach inst [all_macros] {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults} { error "macro placement: $faults faults" }
}

proc check_supplies {} {
    set faults 0
    foreach inst [[block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                puts "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a supply net"
                incr faults
            }
        }
    }
    if {$faults} { error "supplies: $faults open supply pins" }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::build_dir/reports/grid_$net.rpt
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_stage {stage} {
    global build_dir
    set file $build_dir/reports/$stage.rpt
    report_worst_slack -max -digits 3 > $file
    report_tns -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_design_area >> $file
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts "$stage: wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]] whs [format %.3f [sta::worst_slack -min]]"
}

# Insertion and skew of each clock at each corner, and the SRAM clock pins
proc report_clocks {stage} {
    global build_dir
    set file $build_dir/reports/${stage}_clocks.rpt
    set channel [open $file w]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        puts $channel "corner $corner"
        with_output_to_variable text { report_clock_latency -corner $corner -digits 3 }
        puts $channel $text
        with_output_to_variable text { report_clock_skew -corner $corner -digits 3 }
        puts $channel $text
        foreach pin [get_pins -hierarchical */A_CLK] {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            puts $channel "[get_full_name $pin] $text"
        }
    }
    close $channel
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        foreach clock {core_clk ctrl_clk} {
            puts [format "%s: %s at %s, mean insertion %.3f ns" $stage $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
}

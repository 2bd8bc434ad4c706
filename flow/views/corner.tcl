# ------------------------------------------------------------------------------
# corner.tcl : views and constraints of one timing corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] sdc_text.tcl]
source [file join [file dirname [info script]] annotation.tcl]

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

if {[info exists ::env(THREADS)]} { set pnr_threads $::env(THREADS) }
set_thread_count $pnr_threads

# The SRAMs are characterized at -55 C where the cells are at -40 C
set sram_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C   typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}

proc cell_lib_of {corner} {
    global platform_dir
    return $platform_dir/lib/sg13g2_stdcell_$corner.lib
}

proc sram_libs_of {corner} {
    global kit_dir macro_masters sram_corners
    if {![dict exists $sram_corners $corner]} { error "no corner $corner: one of [dict keys $sram_corners]" }
    set sram_corner [dict get $sram_corners $corner]
    lmap master $macro_masters { string cat $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib }
}

proc read_layout_views {} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
}

# One corner a session: with several loaded, a model takes the slow
# clock-to-output at every corner.
proc read_corner_views {corner} {
    read_layout_views
    read_liberty [cell_lib_of $corner]
    foreach lib [sram_libs_of $corner] { read_liberty $lib }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A copy of the mode's constraints without set_driving_cell, read with the
# clocks propagated. The timing model would otherwise count the clock port's
# driver into every arc, and name the driver's library. A grade's SDC sources
# func.sdc, so the sourced file is copied in and filtered with it.
proc read_model_constraints {sdc tag} {
    global view_dir
    set kept [lsearch -all -inline -not -regexp [sdc_lines $sdc] {^\s*set_driving_cell\s}]
    file mkdir $view_dir/work
    set copy $view_dir/work/[file rootname [file tail $sdc]]_$tag.sdc
    set target [open $copy w]
    puts $target [join $kept "\n"]
    close $target

    set ::clock_tree_built 1
    read_clean_sdc $copy
    set_propagated_clock [all_clocks]
}

# A line that matches nothing only warns in the timer, and would leave a view
# without its constraint, so any warning stops the session but those whose
# numbers are passed in.
proc read_clean_sdc {sdc {passed {}}} {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    set faults 0
    foreach {line kind number} [regexp -all -inline -line {^\[(WARNING|ERROR) (STA-[0-9]+)\].*$} $messages] {
        if {$kind eq "ERROR" || $number ni $passed} { incr faults }
    }
    if {$faults} { error "views: $faults warnings while reading $sdc" }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

# Capacitance of each corner against the nominal extraction, as sign-off
# scales it. Resistance is not scaled.
set capacitance_scale {
    slow_1p08V_125C 1.12
    typ_1p20V_25C   1.00
    fast_1p32V_m40C 0.88
}

proc corner_spef {corner} {
    global view_dir design_top
    return $view_dir/${design_top}_$corner.spef
}

# The placement estimate before routing. A routed layout is timed on the SPEF
# that parasitics.tcl writes for the corner, as sign-off extracts it, and a
# missing or partial one stops the session rather than fall back on another
# extraction.
proc load_parasitics {spef} {
    global platform_dir
    if {![is_routed]} {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        return estimate
    }

    if {$spef eq ""} { error "parasitics: the layout is routed, and no SPEF was given" }
    if {![file isfile $spef]} { error "parasitics: no SPEF $spef, which make views writes" }
    read_spef $spef

    set missing [unannotated_drivers]
    if {[llength $missing]} {
        error "parasitics: $spef leaves [llength $missing] drivers with loads unannotated, such as [lindex $missing 0 1]"
    }
    return $spef
}

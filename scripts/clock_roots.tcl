# ------------------------------------------------------------------------------
# clock_roots.tcl : padding between each clock port and its root
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(ROOTS_CORNER)
set spef   $::env(ROOTS_SPEF)
set report $::env(ROOTS_REPORT)

# The SRAMs are characterized at -55 C where the cells are at -40 C
set sram_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C   typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
}
read_def $::env(ROOTS_DEF)

# Read as sign-off reads them, with the mode's derates
read_spef $spef
set ::clock_tree_built 1
source $::env(ROOTS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# ------------------------------------------------------------------------------
# Padding chains
# ------------------------------------------------------------------------------

# Rising arrival at a pin as {early late}, from the timer's own report
proc rise_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        error "clock roots: no rising arrival at [get_full_name $pin]: $text"
    }
    list $early $late
}

# A chain runs from the port through single-load buffers and delay cells, and
# ends at the first cell that is neither or drives more than one load.
set table [open $report w]
puts $table [format "%-8s %-26s %-22s %8s %8s %8s %8s %8s" clock cell master "slew in" "slew out" delay early late]
foreach clock {core_clk ctrl_clk} {
    set net [get_nets $clock]
    set pin [get_ports $clock]
    set total_early 0.0
    set total_late 0.0
    set padding 0
    while 1 {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} break
        set cell [get_cells -of_objects $loads]
        set master [get_property $cell ref_name]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lassign [rise_arrival $loads] in_early in_late
        lassign [rise_arrival $output] early late
        puts $table [format "%-8s %-26s %-22s %8.3f %8.3f %8.3f %8.3f %8.3f" $clock [get_full_name $cell] $master \
            [get_property $loads slew_max_rise] [get_property $output slew_max_rise] \
            [expr {$late - $in_late}] $early $late]
        if {[string match sg13g2_dlygate* $master]} { incr padding }
        set pin $output
        set net [get_nets -of_objects $output]
    }
    puts $table [format "%-8s %d delay cells, root at %s" $clock $padding [get_full_name $pin]]
}
close $table
puts "clock roots: $corner written to $report"

# ------------------------------------------------------------------------------
# two_instance.tcl : boundary slack of two abutted instances
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow views corner.tcl]

set view     $::env(PAIR_VIEW)
set corner   $::env(PAIR_CORNER)
set sdc      $::env(PAIR_SDC)
set pair_dir $::env(PAIR_DIR)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The model view links each instance to the corner's Liberty model. The flat
# view links the routed netlist twice and gives each copy its own parasitics.
switch $view {
    model {
        read_liberty $view_dir/${design_top}_$corner.lib
        read_verilog $pair_dir/pair.v
        link_design gorzow_pair
    }
    flat {
        read_liberty [cell_lib_of $corner]
        foreach lib [sram_libs_of $corner] { read_liberty $lib }
        read_verilog $view_dir/$design_top.v
        read_verilog $pair_dir/pair.v
        link_design -hier gorzow_pair
        foreach instance {u_a u_b} {
            read_spef -path $instance [corner_spef $corner]
        }
    }
    default { error "PAIR_VIEW is model or flat, not $view" }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The clocks, uncertainties and derates of the grade's functional mode, as
# sign-off times the macro. Both instances hang on one clock net with no wire
# of the top, so each register sees exactly its own macro's insertion. The
# model view is derated as the integration notes tell the chip to derate it.
set kept [sdc_clock_lines $sdc]
foreach command {create_clock set_clock_uncertainty set_timing_derate} {
    if {[lsearch -regexp $kept "^$command "] < 0} { error "two instance: no $command in $sdc" }
}

set pair_sdc $pair_dir/pair_${view}_$corner.sdc
set target [open $pair_sdc w]
puts $target [join $kept "\n"]
close $target
read_clean_sdc $pair_sdc
set_propagated_clock [all_clocks]

set core_period [get_property [get_clocks core_clk] period]
puts "two instance: core_clk period $core_period ns from $sdc"

set_case_analysis 0 [get_ports {a_scan_en a_test_mode b_scan_en b_test_mode}]

# ------------------------------------------------------------------------------
# Boundary paths
# ------------------------------------------------------------------------------

set nets [lsort -dictionary [lmap net [get_nets abut_*] { get_full_name $net }]]
if {![llength $nets]} { error "two instance: no abutment nets in the pair" }

set csv_file [open $pair_dir/${view}_$corner.csv w]
puts $csv_file "corner,view,sdc,core_period_ns,check,net,slack_ns,startpoint,endpoint"
foreach net $nets {
    foreach check {setup hold} delay {max min} {
        set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts $csv_file "$corner,$view,$sdc,$core_period,$check,$net,none,,"
            continue
        }
        set path [lindex $paths 0]
        puts $csv_file [format "%s,%s,%s,%s,%s,%s,%.4f,%s,%s" $corner $view $sdc $core_period $check $net \
            [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $csv_file

report_checks -through [get_nets $nets] -path_delay max -format full_clock_expanded -digits 3
report_checks -through [get_nets $nets] -path_delay min -format full_clock_expanded -digits 3
puts "two instance: [llength $nets] boundary nets timed in the $view view at $corner, core_clk at $core_period ns"

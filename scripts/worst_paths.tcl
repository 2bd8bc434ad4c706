# ------------------------------------------------------------------------------
# worst_paths.tcl : worst paths of one mode and corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode   $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set spef   $::env(PATHS_SPEF)
set report $::env(PATHS_REPORT)

if {[info exists ::env(THREADS)]} { set pnr_threads $::env(THREADS) }
set_thread_count $pnr_threads

# ------------------------------------------------------------------------------
# Views of the corner
# ------------------------------------------------------------------------------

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
read_def $::env(PATHS_DEF)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# The parasitics are read before the constraints, so that the reference pin of
# the port budgets is picked on extracted arrivals, and again after them,
# because the arrival query freezes each net's reduced model and a later
# set_load would not reach it.
read_spef $spef
set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

file delete $report
proc section {title} {
    set channel [open $::report a]
    puts $channel "\n[string repeat = 78]\n$title\n[string repeat = 78]"
    close $channel
}

# Worst slack
section "$mode $corner: worst slack"
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# Groups
foreach side {max min} {
    section "$mode $corner: worst path of each group ($side)"
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 3 >> $report
    section "$mode $corner: ten worst endpoints of each group ($side)"
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
}

# The path delay group also holds the reset ports' bound, so each direction
# of the crossings gets its own report.
foreach {from to} {core_clk ctrl_clk ctrl_clk core_clk} {
    section "$mode $corner: crossing from $from to $to"
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -format full_clock_expanded -digits 3 >> $report
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
}

# ------------------------------------------------------------------------------
# Abutment ports
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    set north [get_ports {n_comp_i[*] n_comp_q[*] n_comp_valid n_ts[*]}]
    set south [get_ports {s_comp_i[*] s_comp_q[*] s_comp_valid s_ts[*]}]

    proc path_cells {path} {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin direction] eq "output" && $cell ni $cells} { lappend cells $cell }
        }
        return $cells
    }

    proc delay_cells {cells} {
        lmap cell $cells { if {![string match sg13g2_dlygate* [get_property $cell ref_name]]} continue; set cell }
    }

    proc cell_area {cells} {
        set area 0.0
        foreach cell $cells {
            set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
        }
        return $area
    }

    # Hold and delay cells of each north input and south output
    section "$mode $corner: hold at the abutment ports"
    set table [open $report a]
    puts $table [format "%-18s %9s %9s %6s %6s %9s" port "hold ns" "setup ns" cells delay "area um2"]
    set totals {north {0 0 0.0} south {0 0 0.0}}
    foreach side {north south} direction {-from -to} {
        foreach port [lsort -dictionary [lmap port [set $side] { get_full_name $port }]] {
            # A path found earlier is freed by the next search, so each is read at once
            set hold [lindex [find_timing_paths $direction [get_ports $port] -path_delay min] 0]
            if {$hold eq ""} continue
            set hold_slack [get_property $hold slack]
            set cells [path_cells $hold]
            set setup_slack [get_property [lindex [find_timing_paths $direction [get_ports $port] -path_delay max] 0] slack]
            set delays [delay_cells $cells]
            set area [cell_area $delays]
            puts $table [format "%-18s %9.3f %9.3f %6d %6d %9.1f" $port $hold_slack $setup_slack \
                [llength $cells] [llength $delays] $area]
            lassign [dict get $totals $side] ports count sum
            dict set totals $side [list [incr ports] [expr {$count + [llength $delays]}] [expr {$sum + $area}]]
        }
    }
    dict for {side figures} $totals {
        puts $table [format "%s: %d ports, %d delay cells, %.1f um2" $side {*}$figures]
    }
    set delays [delay_cells [get_cells *]]
    puts $table [format "design: %d delay cells, %.1f um2" [llength $delays] [cell_area $delays]]
    close $table

    # Full paths of the named ports
    set named [expr {[info exists ::env(PATHS_PORTS)] ? $::env(PATHS_PORTS) : ""}]
    foreach port $named {
        set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
        foreach side {min max} {
            section "$mode $corner: $port ($side)"
            report_checks $direction [get_ports $port] -path_delay $side -format full_clock_expanded \
                -fields {slew cap} -digits 3 >> $report
        }
    }
}

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

# Worst setup slack and failing endpoints of each class of core_clk path that
# limited the period, by endpoint (or by startpoint for the fan-out class)
if {$mode eq "func"} {
    set classes {
        "solver accumulate"     -to   {^u_solver\.u_core\.p[0-9]+\[}
        "solver pre_full0 out"  -from {^u_solver\.u_core\.pre_full0}
        "FIR products"          -to   {^u_fir\.prod_}
        "scheduler drop_late"   -to   {^u_sched\.drop_late}
        "scheduler ip_load"     -to   {^u_sched\.ip_load}
    }
    set registers_all [all_registers]
    section "$mode $corner: path classes (max)"
    set table [open $report a]
    puts $table [format "%-22s %10s %10s %10s" class endpoints failing "worst ns"]
    foreach {name direction pattern} $classes {
        set registers [lmap cell $registers_all { if {![regexp $pattern [get_full_name $cell]]} continue; set cell }]
        if {[llength $registers] == 0} { error "worst paths: no register matches $pattern" }
        set paths [find_timing_paths $direction $registers -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set failing 0
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < 0} { incr failing }
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        puts $table [format "%-22s %10d %10d %10.3f" $name [llength $paths] $failing $worst]
    }
    set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts $table [format "%-22s %10s %10d %10.3f" "every endpoint" "" $failing [worst_slack -max]]
    close $table
}

puts [format "worst paths: %s %s setup %.3f hold %.3f" $mode $corner \
    [worst_slack -max] [worst_slack -min]]

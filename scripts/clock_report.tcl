# ------------------------------------------------------------------------------
# clock_report.tcl : clock arrival at every register and SRAM
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow views corner.tcl]

set stage    $::env(CLOCK_STAGE)
set corner   $::env(CLOCK_CORNER)
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$::env(FLOW_BUILD)/$stage.odb"}]

read_corner_views $corner
read_db $database
read_model_constraints constraints/func.sdc ${stage}_$corner

# Insertion is a property of the tree, so the OCV derates of the mode are
# taken off before the arrivals are read.
unset_timing_derate

# The tree stage keeps its placement estimate. The routed one is timed on the
# corner's SPEF of the views, which make passes in CLOCK_SPEF.
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set parasitics [load_parasitics $spef]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Clock gates are tree cells, not sinks
proc sink_kind {cell} {
    set master [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $master]} { return sram }
    if {[string match *lgcp* $master]} { return "" }
    if {[string match sg13g2_dl* $master]} { return latch }
    return flop
}

set csv_file [open $view_dir/clock/${stage}_$corner.csv w]
puts $csv_file "stage,corner,database,parasitics,clock,kind,pin,early_ns,late_ns"
foreach clock_name {core_clk ctrl_clk} {
    set clock [get_clocks $clock_name]
    set period [get_property $clock period]
    set count 0
    foreach edge {rise fall} edge_time [list 0.0 [expr {$period / 2.0}]] {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set kind [sink_kind [get_cells -of_objects $pin]]
            if {$kind eq ""} continue
            set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
            set late  [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
            puts $csv_file [format "%s,%s,%s,%s,%s,%s,%s,%.4f,%.4f" $stage $corner $database $parasitics \
                $clock_name $kind [get_full_name $pin] $early $late]
            incr count
        }
    }
    puts "clock report: $clock_name reaches $count sinks at $corner in $stage"
}
close $csv_file

# ------------------------------------------------------------------------------
# reset_outputs.tcl : reset assertion paths to the output ports
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow views corner.tcl]

set corner   $::env(RESET_CORNER)
set sdc      $::env(RESET_SDC)
set spef     $::env(RESET_SPEF)
set database $::env(RESET_DATABASE)
set csv_path $::env(RESET_CSV)

read_corner_views $corner
read_db $database
read_model_constraints $sdc reset_[file rootname [file tail $sdc]]_$corner
set parasitics [load_parasitics $spef]

# The timer leaves clear-to-output arcs out by default. They are the only
# way from an asserted reset to a pin, so they are timed here against the
# same output delays as the data.
set sta_preset_clear_arcs_enabled 1

# ------------------------------------------------------------------------------
# Paths from each reset's last stage to every output it clears
# ------------------------------------------------------------------------------

set csv_file [open $csv_path w]
puts $csv_file "corner,sdc,reset,port,setup_slack_ns,hold_slack_ns"
set ports 0
foreach reset {u_core_reset u_ctrl_reset} {
    set stage [get_cells -quiet ${reset}.stage2*]
    if {[llength $stage] != 1} { error "reset-outputs: no single last stage for $reset" }
    foreach port [get_ports -quiet * -filter "direction == output"] {
        set name [get_full_name $port]
        if {[string match scan_out* $name]} continue
        set slacks {}
        foreach delay {max min} {
            set path [find_timing_paths -from $stage -to $port -path_delay $delay -group_path_count 1]
            lappend slacks [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : ""}]
        }
        if {[lindex $slacks 0] eq ""} continue
        puts $csv_file [join [list $corner [file tail $sdc] $reset $name {*}$slacks] ,]
        incr ports
    }
}
close $csv_file
puts "reset-outputs: $ports output bits reached from a reset at $corner with [file tail $sdc]"

# ------------------------------------------------------------------------------
# sdc_text.tcl : a mode's constraints read outside the timer
# ------------------------------------------------------------------------------

# Lines of an SDC, with every file of constraints/ that it sources put in
# place of its source line. Other sourced files, such as sign-off's
# procedures, stay source lines.
proc sdc_lines {sdc} {
    set source [open $sdc]
    set lines [split [read $source] "\n"]
    close $source

    set inlined {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            lappend inlined "# $line" {*}[sdc_lines $inner] "# end of $inner"
        } else {
            lappend inlined $line
        }
    }
    return $inlined
}

# The create_clock, set_clock_uncertainty and set_timing_derate lines of an
# SDC, with every variable replaced by its value. The file runs in a child
# interpreter where all other commands do nothing, so that a period set
# through variables, as a grade's SDC sets it, comes out as the timer would
# see it.
proc sdc_clock_lines {sdc} {
    set reader [interp create]
    $reader eval {
        set kept {}
        proc unknown {args} {}
        proc source {args} {}
        proc get_ports  {args} { list get_ports {*}$args }
        proc get_clocks {args} { list get_clocks {*}$args }
        proc keep {args} {
            set words {}
            foreach word $args {
                if {[lindex $word 0] in {get_ports get_clocks}} {
                    lappend words "\[$word\]"
                } else {
                    lappend words [list $word]
                }
            }
            lappend ::kept [join $words]
        }
        foreach command {create_clock set_clock_uncertainty set_timing_derate} {
            interp alias {} $command {} keep $command
        }
    }

    set failed [catch { $reader eval [join [sdc_lines $sdc] "\n"] } message]
    set kept [$reader eval { set kept }]
    interp delete $reader
    if {$failed} { error "$sdc: $message" }
    if {![llength [lsearch -all -regexp $kept {^create_clock }]]} { error "$sdc: no create_clock" }
    return $kept
}

# Run on its own, it prints the clock lines of the SDC that it is given
if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
    if {[llength $::argv] != 1} {
        puts stderr "usage: tclsh [info script] SDC"
        exit 2
    }
    if {[catch { puts [join [sdc_clock_lines [lindex $::argv 0]] "\n"] } message]} {
        puts stderr "sdc_text: $message"
        exit 2
    }
}

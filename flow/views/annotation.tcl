# ------------------------------------------------------------------------------
# annotation.tcl : drivers that a read SPEF leaves without parasitics
# ------------------------------------------------------------------------------

# Whether a driver pin or port has anything on its net to drive
proc driver_has_loads {block name} {
    if {[string first / $name] < 0} {
        set term [$block findBTerm $name]
    } else {
        set term [$block findITerm $name]
    }
    if {$term eq "NULL"} { error "annotation: no pin or port $name in the layout" }
    set net [$term getNet]
    if {$net eq "NULL"} { return 0 }
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# Drivers without parasitics, or with them only in part, as {kind name}
# pairs. A driver with no load, such as an unread input port or a cell
# output left open, has no wire to annotate and is passed over.
proc unannotated_drivers {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set block [ord::get_db_block]
    set kind ""
    set counted {}
    set found {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
            set kind [expr {$partial eq "" ? "unannotated" : "partial"}]
            lappend counted $kind
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {$kind eq ""} { error "annotation: unread line '$line'" }
        if {$kind eq "partial" || [driver_has_loads $block $name]} {
            lappend found [list $kind $name]
        }
    }
    if {$counted ne {unannotated partial}} { error "annotation: no driver counts from report_parasitic_annotation" }
    return $found
}

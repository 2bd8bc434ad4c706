# ------------------------------------------------------------------------------
# eco1_picture.tcl : layout pictures of the metal-only change
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Spares used and rerouted nets, from the change's report
set used {}
set nets {}
set report [open $::env(PICTURE_REPORT)]
foreach line [split [read $report] \n] {
    if {[regexp {^eco1: spare used +island \d+ +(\S+)} $line -> name]} { lappend used $name }
    if {[regexp {^eco1: rerouted +(\S+)} $line -> name]} { lappend nets $name }
}
close $report
if {![llength $used] || ![llength $nets]} { error "picture: no spares used or nets rerouted in $::env(PICTURE_REPORT)" }

# Free spares in green, decoupling cells in magenta, spares used in red and
# the rerouted nets in yellow over them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
select -type Inst -name "${spare_prefix}_*" -highlight 0
select -type Inst -name "DECAP_*" -highlight 3
foreach name $used { select -type Inst -name $name -highlight 4 }
foreach name $nets { select -type Net -name $name -highlight 1 }

set block [ord::get_db_block]
set corners [dict create]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]] \
    -width 2400 $::env(PICTURE_PNG)

# One close view around the cells on each fix's new nets
set margin 60.0
foreach {fix pattern} {e1 {eco1_core_ready_seen*} e1 {eco1_cfg_pending_next*} e4 {eco1_load_term*}} {
    foreach net [$block getNets] {
        if {![string match $pattern [$net getName]]} continue
        foreach term [$net getITerms] {
            set box [[$term getInst] getBBox]
            dict lappend corners $fix [$box xMin] [$box yMin]
        }
    }
}
gui::set_display_controls "Layers/*" visible true
foreach fix [dict keys $corners] {
    set xs [lmap {x y} [dict get $corners $fix] {set x}]
    set ys [lmap {x y} [dict get $corners $fix] {set y}]
    set area [list [expr {[tcl::mathfunc::min {*}$xs] / $microns - $margin}] \
                   [expr {[tcl::mathfunc::min {*}$ys] / $microns - $margin}] \
                   [expr {[tcl::mathfunc::max {*}$xs] / $microns + $margin}] \
                   [expr {[tcl::mathfunc::max {*}$ys] / $microns + $margin}]]
    save_image -area $area -width 1600 [file rootname $::env(PICTURE_PNG)]_$fix.png
}
exit

# ------------------------------------------------------------------------------
# abstract.tcl : LEF abstract, netlist, constraints and pin file
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] corner.tcl]

set stage $::env(VIEW_STAGE)

read_corner_views slow_1p08V_125C
read_db $::env(FLOW_BUILD)/$stage.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

# Every routing layer in use is closed over the die, so the chip routes over
# the macro on TopMetal2 alone and lands on the TopMetal1 supply pins.
write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef

write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $view_dir/$design_top.v

# ------------------------------------------------------------------------------
# Constraints of each mode and grade
# ------------------------------------------------------------------------------

# Written with the tree propagated, so each port budget holds the register
# that sits at the mean clock arrival as its reference pin. The first
# set_mode renames the session's only mode, which clears the functional
# constraints before the shift ones are read. The 125 MHz grade's SDC then
# goes into a new mode of its own, which starts without constraints. That
# mode takes the session's only scene, and the timer warns that shift has
# none left (STA-3373); shift is written by then, so that warning is passed.
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_clean_sdc constraints/func.sdc
write_sdc -digits 4 $view_dir/${design_top}_func.sdc

set_mode shift
read_clean_sdc constraints/shift.sdc
write_sdc -digits 4 $view_dir/${design_top}_shift.sdc

set_mode func_125
read_clean_sdc constraints/func_125.sdc STA-3373
write_sdc -digits 4 $view_dir/${design_top}_func_125.sdc

# ------------------------------------------------------------------------------
# Pin file
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

proc pin_edge {box die} {
    set gaps [list \
        north [expr {abs([$die yMax] - [$box yMax])}] \
        south [expr {abs([$box yMin] - [$die yMin])}] \
        east  [expr {abs([$die xMax] - [$box xMax])}] \
        west  [expr {abs([$box xMin] - [$die xMin])}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { error "pin file: [$bterm getName] has [llength $pins] shapes" }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $units}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $units}]
    lappend rows [list [$bterm getName] [pin_edge $shape $die] [[$shape getTechLayer] getName] $x $y]
}

set pin_file [open $view_dir/$design_top.pins.txt w]
puts $pin_file [format "# %-24s %-6s %-10s %10s %10s" pin edge layer x_um y_um]
foreach row [lsort -dictionary -index 0 $rows] {
    puts $pin_file [format "%-26s %-6s %-10s %10.3f %10.3f" {*}$row]
}
close $pin_file
puts "views: [llength $rows] signal pins, abstract, netlist and constraints of $stage"

# ------------------------------------------------------------------------------
# picture.tcl : layout picture from a stage's DEF
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells over the wiring, spare islands in green and decoupling cells in
# magenta
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
select -type Inst -name "${spare_prefix}_*" -highlight 0
select -type Inst -name "DECAP_*" -highlight 3

# The picture is saved from the GUI, which needs the area in microns
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($microns)}] [expr {[$die yMax] / double($microns)}]] \
    -width 2400 $::env(PICTURE_PNG)
exit

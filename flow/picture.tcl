# ------------------------------------------------------------------------------
# picture.tcl : layout picture from a stage's DEF
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

save_image -resolution 1.0 $::env(PICTURE_PNG)

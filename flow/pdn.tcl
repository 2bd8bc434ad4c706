# ------------------------------------------------------------------------------
# pdn.tcl : power grid of Metal1, Metal5 and TopMetal1
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins and take the Metal1 rails
# through stacked vias. TopMetal2 stays empty for the chip, whose straps there
# land on them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -offset [expr {$tm1_strap_pitch / 2}]

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The SRAMs' supplies run upright on Metal4, VDD! and VDDARRAY! in two bands of
# under 40 um each. Horizontal Metal5 straps at a short pitch cross every band,
# so each pin gets vias up to Metal5 and on to the TopMetal1 straps.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $macro_masters
add_pdn_stripe -grid sram_grid -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset [expr {$m5_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

check_supplies

save_stage 2_pdn

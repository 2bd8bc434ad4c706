# ------------------------------------------------------------------------------
# floorplan.tcl : die, rows, macro placement and pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_layout

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set macro_area 0.0
foreach inst [all_macros] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Core area at the starting utilization, then the die height h from
# (aspect * h - 2 * margin) * (h - 2 * margin) = core area.
set core_area [expr {($cell_area_estimate + $macro_area) / $start_utilization}]
set a $die_aspect
set m $core_margin
set die_height [expr {(2*$m*($a + 1) + sqrt(pow(2*$m*($a + 1), 2) - 4*$a*(4*$m*$m - $core_area))) / (2*$a)}]
set die_width  [expr {$a * $die_height}]

# Rows and sites count from the die's origin, so the margins are rounded up to
# whole sites and rows.
set margin_x [expr {ceil($m / $site_width - 1e-9) * $site_width}]
set margin_y [expr {ceil($m / $row_height - 1e-9) * $row_height}]

if {[llength $die_size] == 2} {
    lassign $die_size die_width die_height
    set core_sites [expr {int(floor(($die_width - 2*$margin_x) / $site_width + 1e-9))}]
    set core_rows  [expr {int(floor(($die_height - 2*$margin_y) / $row_height + 1e-9))}]
} else {
    set core_sites [expr {int(ceil(($die_width - 2*$m) / $site_width))}]
    set core_rows  [expr {int(ceil(($die_height - 2*$m) / $row_height))}]
    set die_width  [expr {$core_sites * $site_width + 2*$margin_x}]
    set die_height [expr {$core_rows * $row_height + 2*$margin_y}]
}
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

puts [format "outline: macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site_name

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Both rows hug the core edge with their pins (all on the bottom edge) towards
# the central band: the north row is placed R0 and the south row MX.
set core_x0 [um [[[block] getCoreArea] xMin]]
set core_y0 [um [[[block] getCoreArea] yMin]]
set core_x1 [um [[[block] getCoreArea] xMax]]
set core_y1 [um [[[block] getCoreArea] yMax]]

proc snap {value} {
    global site_width
    expr {floor($value / $site_width + 1e-9) * $site_width}
}

# place_macro moves a macro by up to a track to line its pins up with the
# tracks, so a macro pushed past the core's east edge is moved back by a site.
proc place_in_row {inst x row} {
    global core_y0 core_y1 core_x1 site_width
    set height [um [[$inst getMaster] getHeight]]
    if {$row eq "north"} {
        set y [expr {$core_y1 - $height}]
        set orientation R0
    } else {
        set y $core_y0
        set orientation MX
    }
    while {1} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        if {[um [[$inst getBBox] xMax]] <= $core_x1 + 1e-6} break
        set x [expr {$x - $site_width}]
    }
    $inst setPlacementStatus FIRM
}

# Reference banks at the west end, two in each row
set banks [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $banks] != 4} { error "floorplan: expected four reference banks, found [llength $banks]" }
set bank_width  [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set second_x   [snap [expr {$core_x0 + $bank_width + $macro_channel + $site_width}]]
place_in_row [lindex $banks 0] $core_x0   north
place_in_row [lindex $banks 1] $second_x  north
place_in_row [lindex $banks 2] $core_x0   south
place_in_row [lindex $banks 3] $second_x  south

# Tap store and slot store at the east end
set tap_store  [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set slot_store [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $tap_store] != 1 || [llength $slot_store] != 1} { error "floorplan: expected one tap store and one slot store" }
set tap_x  [snap [expr {$core_x1 - [um [[$tap_store getMaster] getWidth]]}]]
set slot_x [snap [expr {$core_x1 - [um [[$slot_store getMaster] getWidth]]}]]
place_in_row $tap_store  $tap_x  north
place_in_row $slot_store $slot_x south

set west_group_x1 [tcl::mathfunc::max {*}[lmap inst $banks { um [[$inst getBBox] xMax] }]]
set east_group_x0 [expr {min([um [[$tap_store getBBox] xMin]], [um [[$slot_store getBBox] xMin]])}]

set corridor_width [expr {$east_group_x0 - $west_group_x1}]
puts [format "corridor: %.2f um, from x %.2f to %.2f" $corridor_width $west_group_x1 $east_group_x0]
if {$corridor_width < $corridor_min} { error "floorplan: corridor of $corridor_width um is under $corridor_min um" }

check_macro_placement

# ------------------------------------------------------------------------------
# Rows, halos and channel blockages
# ------------------------------------------------------------------------------

foreach inst [all_macros] {
    odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}

# No taps on this kit: cut_rows only clears the rows under the macros and
# their halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages over the channels between banks and at their mouths, so that
# only buffers and repair cells go there.
foreach row {north south} {
    if {$row eq "north"} {
        set y0 [expr {$core_y1 - $bank_height - $channel_blockage}]
        set y1 $core_y1
    } else {
        set y0 $core_y0
        set y1 [expr {$core_y0 + $bank_height + $channel_blockage}]
    }
    set blockage [odb::dbBlockage_create [block] \
        [[[lindex $banks 0] getBBox] xMax] [dbu $y0] [[[lindex $banks 1] getBBox] xMin] [dbu $y1]]
    $blockage setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source $flow_dir/pins.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source $flow_dir/scan.tcl
scan_replace

save_stage 1_floorplan

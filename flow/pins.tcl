# ------------------------------------------------------------------------------
# pins.tcl : pin placement by edge and the integrator's pin file
# ------------------------------------------------------------------------------

# Sourced by floorplan.tcl, which sets the die, the core and the macro groups.

proc bus_bits {pattern} {
    set bits {}
    foreach port [get_ports $pattern] { lappend bits [get_full_name $port] }
    lsort -dictionary $bits
}

proc pin_group {patterns} {
    set names {}
    foreach pattern $patterns { lappend names {*}[bus_bits $pattern] }
    return $names
}

# Places names along an edge from a start coordinate, one pitch apart. The
# location is the pin's centre, so it stands half a pin length inside the die.
proc place_edge {names edge start pitch} {
    global die_width die_height pin_layer_ns pin_layer_ew
    set length 2.0
    set inner [expr {$length / 2}]
    set position $start
    foreach name $names {
        switch $edge {
            north { set location [list $position [expr {$die_height - $inner}]] }
            south { set location [list $position $inner] }
            west  { set location [list $inner $position] }
            east  { set location [list [expr {$die_width - $inner}] $position] }
        }
        if {$edge in {north south}} {
            place_pin -pin_name $name -layer $pin_layer_ns -location $location -pin_size [list 0.30 $length]
        } else {
            place_pin -pin_name $name -layer $pin_layer_ew -location $location -pin_size [list $length 0.30]
        }
        set position [expr {$position + $pitch}]
    }
    return $position
}

proc on_track {value pitch} { expr {round($value / $pitch) * $pitch} }

# ------------------------------------------------------------------------------
# North and south
# ------------------------------------------------------------------------------

# Both edges carry the same signals at the same x on the same layer, so that
# stacked instances abut. They are centred in the corridor.
set north_pins [pin_group {n_comp_i[*] n_comp_q[*] n_comp_valid n_ts[*]}]
set south_pins [lmap name $north_pins { regsub {^n_} $name s_ }]
set corridor_centre [expr {($west_group_x1 + $east_group_x0) / 2.0}]
set ns_start [on_track [expr {$corridor_centre - ([llength $north_pins] - 1) * $pin_pitch_ns / 2.0}] $site_width]
place_edge $north_pins north $ns_start $pin_pitch_ns
place_edge $south_pins south $ns_start $pin_pitch_ns

# ------------------------------------------------------------------------------
# West
# ------------------------------------------------------------------------------

# Clock and reset at mid-height, the descriptor feed just below them and the
# reference feed above, towards the reference banks.
set mid_height    [on_track [expr {$die_height / 2.0}] 0.42]
set desc_pins     [pin_group {w_desc_tdata[*] w_desc_tvalid w_desc_tready}]
set ref_pins      [pin_group {w_ref_tdata[*] w_ref_tvalid w_ref_tlast w_ref_tready}]
place_edge {core_clk core_rst_n} west $mid_height $pin_pitch_ew
place_edge $desc_pins west [expr {$mid_height - [llength $desc_pins] * $pin_pitch_ew}] $pin_pitch_ew
place_edge $ref_pins  west [expr {$mid_height + 2 * $pin_pitch_ew}] $pin_pitch_ew

# ------------------------------------------------------------------------------
# East
# ------------------------------------------------------------------------------

# Control clock and reset at mid-height, the register port above, status and
# the test pins below.
set reg_pins    [pin_group {e_reg_req e_reg_write e_reg_addr[*] e_reg_wdata[*] e_reg_ack e_reg_rdata[*]}]
set status_pins [pin_group {e_stat_valid e_stat_data[*]}]
set test_pins   [concat {scan_en test_mode} [pin_group {scan_in[*]}] [pin_group {scan_out[*]}]]
set lower_pins  [concat $test_pins $status_pins]
place_edge {ctrl_clk ctrl_rst_n} east $mid_height $pin_pitch_ew
place_edge $reg_pins   east [expr {$mid_height + 2 * $pin_pitch_ew}] $pin_pitch_ew
place_edge $lower_pins east [expr {$mid_height - [llength $lower_pins] * $pin_pitch_ew}] $pin_pitch_ew

# ------------------------------------------------------------------------------
# Checks and pin file
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: [llength $unplaced] ports without a place: [lrange $unplaced 0 9]" }

write_pin_placement $build_dir/$design_top.pins.tcl

# ------------------------------------------------------------------------------
# dplace.tcl : port buffers, design repair and detailed placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_spares
set_dont_use $dont_use_layout
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# ------------------------------------------------------------------------------
# Port buffers and design repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# Reset branches of the output registers
# ------------------------------------------------------------------------------

# A reset asserts at a clock edge, and each output register must clear within
# its port's output delay after it. On the domain's whole reset tree the clear
# came 3.3 ns after the edge, so the output registers of each edge get a
# branch of their own from the net's root, with its buffer at their centre,
# ahead of repair. The bound of read_constraints then holds the branch short.
proc port_edge {bterm} {
    set box [$bterm getBBox]
    set die [[block] getDieArea]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    return east
}

# Synthesis buffers the reset net already: the branch starts at the net's root,
# above every buffer.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc root_net {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

set reset_groups [dict create]
set leaf_nets {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    set flop [output_register $bterm]
    if {$flop eq ""} continue
    set reset_pin [$flop findITerm RESET_B]
    if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} continue
    lappend leaf_nets [[$reset_pin getNet] getName]
    set root [root_net [$reset_pin getNet]]
    set driver [driver_of $root]
    if {$driver eq "" || [string match *tie* [[$driver getMaster] getName]]} continue
    dict set reset_groups [list [$root getName] [port_edge $bterm]] [$flop getName] $flop
}

set branch 0
foreach key [lsort [dict keys $reset_groups]] {
    lassign $key net_name edge
    set flops [dict values [dict get $reset_groups $key]]
    set x 0
    set y 0
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
    }
    set location [list [um [expr {$x / [llength $flops]}]] [um [expr {$y / [llength $flops]}]]]
    set pins [get_pins [lmap flop $flops { string cat [$flop getName] /RESET_B }]]
    insert_buffer -buffer_cell $reset_branch_buffer -net [get_nets $net_name] -load_pins $pins \
        -load_pins_on_diff_nets -location $location \
        -buffer_name reset_${edge}_[incr branch] -net_name reset_${edge}_$branch
    puts [format "reset branch: %d output registers of the %s edge on %s, buffer at %.0f %.0f" \
        [llength $flops] $edge $net_name {*}$location]
}

# Buffers of the old tree that lost all their loads, from the leaves up
set unloaded 0
foreach name [lsort -unique $leaf_nets] {
    set net [[block] findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr unloaded
        set net $above
    }
}
puts "reset branch: $unloaded unloaded buffers removed"

repair_design

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_dplace

save_stage 4_dplace
write_verilog $build_dir/4_dplace.v

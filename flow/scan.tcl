# ------------------------------------------------------------------------------
# scan.tcl : scan flop replacement and chain stitching by location
# ------------------------------------------------------------------------------

# Plain flop and its scan twin, with the same function pins
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_flops       [dict values $scan_twins]
set scan_core_chains 11
set scan_ctrl_chain  11
set scan_chain_limit 700

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------

# The twins have extra pins, so the master cannot be swapped in place: each
# flop is rebuilt under its own name with its nets and SCE on scan_en. Until
# stitching, SCD takes the flop's own output, so that no pin is left open.
proc scan_replace {} {
    global scan_twins
    set db [ord::get_db]
    set enable [port_net scan_en]
    set count 0
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master]} continue
        set twin [$db findMaster [dict get $scan_twins $master]]
        set name [$inst getName]
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} { dict set nets [[$term getMTerm] getName] [$term getNet] }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create [block] $twin $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable
        if {![dict exists $nets Q]} {
            dict set nets Q [odb::dbNet_create [block] "scan_q_$count"]
            [$scan findITerm Q] connect [dict get $nets Q]
        }
        [$scan findITerm SCD] connect [dict get $nets Q]
        incr count
    }

    # Inferred clock gates leave synthesis with the test enable tied low
    set gates 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set term [$inst findITerm SCE]
        if {[$term getNet] ne $enable} {
            $term disconnect
            $term connect $enable
            incr gates
        }
    }
    puts "scan: $count flops replaced, test enable of $gates clock gates moved to scan_en"
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Root clock port of a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc is_first_sync_stage {inst} {
    global sync_first_stage
    string match $sync_first_stage [$inst getName]
}

# Orders flops in vertical strips, up one strip and down the next
proc snake_order {flops strips} {
    set sorted [lsort -real -index 1 [lmap inst $flops {
        set box [$inst getBBox]
        list $inst [um [$box xMin]] [um [$box yMin]]
    }]]
    set per_strip [expr {int(ceil(double([llength $sorted]) / $strips))}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $sorted [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        set part [lsort -real -index 2 $part]
        if {$strip % 2} { set part [lreverse $part] }
        lappend ordered {*}[lmap item $part { lindex $item 0 }]
    }
    return $ordered
}

proc stitch_chain {index flops} {
    # A chain never ends on a synchronizer's first stage
    if {[llength $flops] > 1 && [is_first_sync_stage [lindex $flops end]]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        set term [$inst findITerm SCD]
        $term disconnect
        $term connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties the scan outputs low: the tie cell goes and the port takes
    # the last flop's output.
    set bterm [[block] findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads [llength [$old getBTerms]]
        foreach term [$old getITerms] {
            if {[$term isInputSignal]} { incr loads }
        }
        if {!$loads} {
            foreach term [$old getITerms] {
                set driver [$term getInst]
                if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous
    return [llength $flops]
}

proc scan_stitch {} {
    global scan_flops scan_core_chains scan_ctrl_chain scan_chain_limit
    set core {}
    set ctrl {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $scan_flops} continue
        switch [clock_root $inst] {
            core_clk { lappend core $inst }
            ctrl_clk { lappend ctrl $inst }
            default  { error "scan: flop [$inst getName] has no clock port at its root" }
        }
    }

    set lengths {}
    set ordered [snake_order $core $scan_core_chains]
    set per_chain [expr {int(ceil(double([llength $ordered]) / $scan_core_chains))}]
    for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
        set part [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        lappend lengths [stitch_chain $chain $part]
    }
    lappend lengths [stitch_chain $scan_ctrl_chain [snake_order $ctrl 1]]

    # The chain limit is a target of the floorplan check, so a long chain is
    # reported here and the flow goes on.
    puts "scan: chains of [join $lengths {, }] flops"
    foreach length $lengths {
        if {$length > $scan_chain_limit} { puts "scan: a chain of $length flops is over $scan_chain_limit" }
    }
}

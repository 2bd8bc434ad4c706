# ------------------------------------------------------------------------------
# eco1.tcl : metal-only change on the release 1.2 layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set base_dir $::env(ECO_BASE)
set ::clock_tree_built 1
read_views $timing_corners
read_db $base_dir/final.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc inst {name} {
    set found [[block] findInst $name]
    if {$found eq "NULL"} { error "eco1: no instance $name" }
    return $found
}

proc pin {instance name} {
    set term [$instance findITerm $name]
    if {$term eq "NULL"} { error "eco1: [$instance getName] has no pin $name" }
    return $term
}

proc net_of {instance name} {
    set net [[pin $instance $name] getNet]
    if {$net eq "NULL"} { error "eco1: [$instance getName]/$name is open" }
    return $net
}

proc loads {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    error "eco1: net [$net getName] has no driving cell"
}

proc centre {instance} {
    set box [$instance getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A spare is free while every input is still on a tie net of its island
proc is_free_spare {instance} {
    global spare_prefix used
    if {$instance in $used} { return 0 }
    if {![regexp "^${spare_prefix}_i(\\d+)_" [$instance getName] -> island]} { return 0 }
    foreach term [$instance getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || ![regexp "^${spare_prefix}_i${island}_(lo|hi)_\\d+$" [$net getName]]} { return 0 }
    }
    return 1
}

# The free spare of a master with the shortest wire to the given cells
proc nearest_spare {master cells} {
    set best ""
    set best_length 0
    foreach instance [[block] getInsts] {
        if {[[$instance getMaster] getName] ne $master || ![is_free_spare $instance]} continue
        set length 0
        foreach cell $cells { incr length [distance [centre $instance] [centre $cell]] }
        if {$best eq "" || $length < $best_length} {
            set best $instance
            set best_length $length
        }
    }
    if {$best eq ""} { error "eco1: no free spare $master" }
    return $best
}

# Every standard cell must stay within spare_reach of a free spare flop once
# the change has taken one, so a flop is taken only where another covers the
# cells nearest to it. Returns the free flops that keep the reach, nearest
# to the given cells first.
proc flops_within_reach {cells} {
    global spare_prefix spare_reach
    set flops {}
    foreach instance [[block] getInsts] {
        if {[[$instance getMaster] getName] eq "sg13g2_sdfrbpq_1" && [is_free_spare $instance]} {
            lappend flops $instance
        }
    }
    set points [lmap flop $flops {centre $flop}]
    set reach [dbu $spare_reach]

    # Taking a flop moves each cell nearest to it onto its second nearest
    set worst_second [lrepeat [llength $flops] 0]
    foreach instance [[block] getInsts] {
        set master [$instance getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match ${spare_prefix}_* [$instance getName]]} continue
        if {[string match sg13g2_decap_* [$master getName]]} continue
        set point [centre $instance]
        set first -1
        set first_length 1e15
        set second_length 1e15
        set index 0
        foreach flop_point $points {
            set length [distance $point $flop_point]
            if {$length < $first_length} {
                set second_length $first_length
                set first_length $length
                set first $index
            } elseif {$length < $second_length} {
                set second_length $length
            }
            incr index
        }
        if {$second_length > [lindex $worst_second $first]} { lset worst_second $first $second_length }
    }

    set kept {}
    set index 0
    foreach flop $flops {
        if {[lindex $worst_second $index] <= $reach} {
            set length 0
            foreach cell $cells { incr length [distance [centre $flop] [centre $cell]] }
            lappend kept [list $length $flop]
        }
        incr index
    }
    lmap entry [lsort -integer -index 0 $kept] {lindex $entry 1}
}

# The nearest leaf net of a clock with a load to spare
proc nearest_leaf {clock point fanout_limit} {
    set best ""
    foreach net [[block] getNets] {
        if {![string match clknet_leaf_*_$clock [$net getName]]} continue
        if {[loads $net] >= $fanout_limit} continue
        set length [distance $point [centre [driver $net]]]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    if {$best eq ""} { error "eco1: no leaf of $clock below $fanout_limit loads" }
    return $best
}

# ------------------------------------------------------------------------------
# Wiring before the change
# ------------------------------------------------------------------------------

proc wire_lengths {} {
    set lengths [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { dict set lengths [$net getName] [$wire getLength] }
    }
    return $lengths
}

set lengths_before [wire_lengths]
extract_parasitics -ext_model_file $rcx_rules -for_timing
set used {}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set touched [dict create]

proc use_spare {instance} {
    global used touched
    $instance setDoNotTouch 0
    foreach term [$instance getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        $net setDoNotTouch 0
        dict set touched [$net getName] $net
    }
    lappend used $instance
}

proc connect {instance name net} {
    global touched
    set term [pin $instance $name]
    set old [$term getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $term disconnect
    }
    $term connect $net
    dict set touched [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType SIGNAL
    return $net
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# E1: CTRL sent again when either reset ends
# ------------------------------------------------------------------------------

# The new register samples the synchronized core_ready beside its
# synchronizer, on the same clock leaf, and joins the end of chain 11.
# The kit's Liberty fanout limit binds clock, reset and scan enable nets too
set max_fanout 8

set pending     [inst {u_regs.cfg_pending$_DFFE_PP0P_}]
set ready_sync  [inst {u_regs.u_sync.q[2]$_DFF_P_}]
set ready_net   [net_of $ready_sync Q]
set pending_d   [net_of $pending D]
set ctrl_reset  [net_of $pending RESET_B]

set seen  [lindex [flops_within_reach [list $ready_sync]] 0]
if {$seen eq ""} { error "eco1: every free spare flop leaves some cell out of reach" }
set leaf  [nearest_leaf ctrl_clk [centre $seen] $max_fanout]
use_spare $seen

set chain_out    [[[block] findBTerm {scan_out[11]}] getNet]
set chain_buffer [driver $chain_out]
set chain_last   [net_of $chain_buffer A]
set scan_enable  [net_of [driver $chain_last] SCE]
if {[loads $scan_enable] >= $max_fanout} {
    error "eco1: scan enable [$scan_enable getName] of chain 11 has no room"
}
if {[loads $ctrl_reset] >= $max_fanout} {
    error "eco1: reset net [$ctrl_reset getName] has no room"
}

set seen_net [new_net eco1_core_ready_seen]
connect $seen CLK     $leaf
connect $seen RESET_B $ctrl_reset
connect $seen D       $ready_net
connect $seen SCD     $chain_last
connect $seen SCE     $scan_enable
[pin $seen Q] connect $seen_net
connect $chain_buffer A $seen_net

# cfg_pending also rises with core_ready_sync and not core_ready_seen:
# D = old D | (core_ready_sync & !core_ready_seen)
set seen_inv  [nearest_spare sg13g2_inv_1 [list $pending [driver $pending_d]]]
use_spare $seen_inv
set rise_gate [nearest_spare sg13g2_a21oi_1 [list $pending [driver $pending_d]]]
use_spare $rise_gate
set out_inv   [nearest_spare sg13g2_inv_1 [list $pending [driver $pending_d]]]
use_spare $out_inv

set seen_n   [new_net eco1_core_ready_seen_n]
set pending_n [new_net eco1_cfg_pending_next_n]
set pending_next [new_net eco1_cfg_pending_next]
connect $seen_inv A $seen_net
[pin $seen_inv Y] connect $seen_n
connect $rise_gate A1 $ready_net
connect $rise_gate A2 $seen_n
connect $rise_gate B1 $pending_d
[pin $rise_gate Y] connect $pending_n
connect $out_inv A $pending_n
[pin $out_inv Y] connect $pending_next
connect $pending D $pending_next

# ------------------------------------------------------------------------------
# E4: no load while a burst waits for its hand-off
# ------------------------------------------------------------------------------

# ld_start's D is a NOR of its terms, so pend_valid is ORed into the term
# with the most setup slack rather than gated after the NOR, which lies on
# the 125 MHz grade's worst path class.
set load_start [inst {u_sched.ip_load$_DFF_PP0_}]
set pend_valid [net_of [inst {u_sched.pend_valid$_DFFE_PP0P_}] Q]
set load_nor   [driver [net_of $load_start D]]
if {![string match sg13g2_nor* [[$load_nor getMaster] getName]]} {
    error "eco1: ld_start's D is driven by [[$load_nor getMaster] getName], not a NOR"
}
set term_pin ""
set term_slack 0.0
foreach term [$load_nor getITerms] {
    if {![$term isInputSignal]} continue
    set name [[$term getMTerm] getName]
    set slack [get_property [get_pins [$load_nor getName]/$name] slack_max]
    if {$term_pin eq "" || $slack > $term_slack} {
        set term_pin $name
        set term_slack $slack
    }
}
set term_net [net_of $load_nor $term_pin]

set load_mux [nearest_spare sg13g2_mux2_1 [list $load_nor [driver $term_net] [driver $pend_valid]]]
use_spare $load_mux
regexp "^${spare_prefix}_i(\\d+)_" [$load_mux getName] -> island
set tie_high [[block] findNet ${spare_prefix}_i${island}_hi_0]
$tie_high setDoNotTouch 0

set term_or [new_net eco1_load_term_or_pend]
connect $load_mux S  $pend_valid
connect $load_mux A0 $term_net
connect $load_mux A1 $tie_high
[pin $load_mux X] connect $term_or
connect $load_nor $term_pin $term_or

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Tie nets that still hold unused spares are dont_touch again
foreach net [dict values $touched] {
    if {[regexp "^${spare_prefix}_i\\d+_(lo|hi)_\\d+$" [$net getName]]} { $net setDoNotTouch 1 }
}
global_route -end_incremental

detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -output_drc           $build_dir/reports/eco1_drc.rpt \
    -verbose 1
check_antennas -report_file $build_dir/reports/eco1_antennas.rpt
puts "eco1: wiring faults [wiring_faults]"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report [open $build_dir/reports/eco1_spares.rpt w]
foreach instance $used {
    regexp "^${spare_prefix}_i(\\d+)_" [$instance getName] -> island
    set wiring {}
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend wiring "[[$term getMTerm] getName]=[$net getName]"
    }
    set line [format "eco1: spare used  island %s  %-28s %s" $island [$instance getName] [join $wiring " "]]
    puts $line
    puts $report $line
}
puts [format "eco1: ld_start term %s/%s, %.3f ns of setup slack before the change" [$load_nor getName] $term_pin $term_slack]

set lengths_after [wire_lengths]
set rerouted 0
set added 0
foreach name [dict keys $lengths_after] {
    set after [dict get $lengths_after $name]
    set before [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0}]
    if {$after != $before} {
        incr rerouted
        incr added [expr {$after - $before}]
        puts $report [format "eco1: rerouted  %-40s %10.1f um -> %10.1f um" $name [um $before] [um $after]]
    }
}
foreach name [dict keys $lengths_before] {
    if {![dict exists $lengths_after $name]} {
        incr rerouted
        incr added [expr {-[dict get $lengths_before $name]}]
    }
}

# Unused spares keep their ties and dont_touch
set free 0
set loose 0
foreach instance [[block] getInsts] {
    if {![string match ${spare_prefix}_* [$instance getName]] || $instance in $used} continue
    if {[string match "*_tie*" [$instance getName]]} continue
    incr free
    if {![is_free_spare $instance] || ![$instance isDoNotTouch]} { incr loose }
}
set summary [format "eco1: %d spares used, %d left tied (%d not tied or not dont_touch), %d nets with new wire lengths, %+.1f um of wire" \
    [llength $used] $free $loose $rerouted [um $added]]
puts $summary
puts $report $summary
close $report
if {$loose} { error "eco1: $loose unused spares lost their ties or dont_touch" }

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage eco1
report_clocks eco1

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_spef    $build_dir/final.spef

# ------------------------------------------------------------------------------
# power_check.tcl : case powers and clock-gated flop share
# ------------------------------------------------------------------------------

set corner       $::env(POWER_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results      [open $::env(POWER_RESULTS) w]
set gate_cell    sg13g2_slgcp_1

source [file join [file dirname [info script]] .. flow views annotation.tcl]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$corner.lib
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
puts $results "period core_clk [get_property [get_clocks core_clk] period]"

# A routed layout comes with its SPEF, a placed one takes the estimate. The
# drivers with loads that a SPEF misses go to the runner, which fails them.
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set missing [unannotated_drivers]
    foreach driver [lrange $missing 0 9] { puts "parasitics: [join $driver { }]" }
    puts $results [format "parasitics spef unannotated %d partial %d" \
        [llength [lsearch -all -index 0 $missing unannotated]] [llength [lsearch -all -index 0 $missing partial]]]
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts $results "parasitics estimate"
}

# ------------------------------------------------------------------------------
# Gated flops
# ------------------------------------------------------------------------------

# Follows a clock pin up through buffers and inverters to a clock gate's
# output, a port or something else, which the runner fails.
proc clock_source {inst gate_cell} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return port }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "NULL"} { return undriven }
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq $gate_cell} { return gate }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return $master }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return undriven
}

# A spare flop is in use once its clock is off the tie nets of its island
# and its Q drives a load. Antenna diodes are no load.
proc spare_in_use {inst} {
    if {![regexp {^spare_i(\d+)_} [$inst getName] -> island]} { return 0 }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [regexp "^spare_i${island}_(lo|hi)_\\d+$" [$clock getName]]} { return 0 }
    foreach term [$clock getITerms] {
        if {[$term isOutputSignal] && [string match spare_i${island}_tie* [[$term getInst] getName]]} { return 0 }
    }
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} { return 0 }
    if {[llength [$q getBTerms]]} { return 1 }
    foreach term [$q getITerms] {
        if {[$term getInst] ne $inst && ![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Free spare flops have their clock tied and are counted apart. Those in use
# are registers of the design.
set flops 0
set spare_flops 0
set used_spare_flops 0
set sources [dict create gate 0 port 0]
set root_units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        if {![spare_in_use $inst]} {
            incr spare_flops
            continue
        }
        incr used_spare_flops
    }
    incr flops
    set source [clock_source $inst $gate_cell]
    dict incr sources $source
    if {$source eq "port"} {
        dict incr root_units [lindex [split [$inst getName] .] 0]
    }
}
puts $results "flops $flops"
puts $results "spare_flops $spare_flops"
puts $results "used_spare_flops $used_spare_flops"
dict for {source count} $sources {
    puts $results "clock_source $source $count"
}

# Flops on a root clock by unit, the top level's own under its register names
dict for {unit count} $root_units {
    puts $results "root_unit $unit $count"
}

# ------------------------------------------------------------------------------
# Power of each case
# ------------------------------------------------------------------------------

set signal_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
}
puts $results "signal_pins $signal_pins"

foreach {name vcd} $::env(POWER_CASES) {
    # The captured body runs in another frame, so it goes in as a built command
    with_output_to_variable vcd_messages [list read_vcd -scope $::env(POWER_SCOPE) $vcd]
    puts -nonewline $vcd_messages
    if {![regexp {Annotated (\d+) pin activities} $vcd_messages -> annotated]} {
        error "no annotation count from $vcd"
    }
    with_output_to_variable power_report { report_power -digits 6 }
    puts -nonewline $power_report
    set line "case $name annotated $annotated"
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_report -> watts]} {
            error "no $group line in the power report of $name"
        }
        append line " [string tolower $group] $watts"
    }
    puts $results $line
}
close $results

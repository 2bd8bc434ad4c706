# ------------------------------------------------------------------------------
# power_breakdown.tcl : power of every cell and the clock network's nets
# ------------------------------------------------------------------------------

set corner       $::env(BREAKDOWN_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir      $::env(BREAKDOWN_OUT)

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
read_def $::env(BREAKDOWN_DEF)
read_sdc $::env(BREAKDOWN_SDC)
read_spef $::env(BREAKDOWN_SPEF)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

if {$::env(BREAKDOWN_STEP) eq "connect"} {

# One line a cell: name, master, then pin:direction:net. Fill and decoupling
# cells have no signal pins and go on one line of counts.
set cells [open $out_dir/cells.txt w]
set passive 0
foreach inst [$block getInsts] {
    set line [list [$inst getName] [[$inst getMaster] getName]]
    set pins 0
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        lappend line "[[$term getMTerm] getName]:[string index [$term getIoType] 0]:[$net getName]"
        incr pins
    }
    if {$pins == 0} {
        incr passive
        continue
    }
    puts $cells [join $line " "]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
        puts $cells "port [$bterm getName] [string index [$bterm getIoType] 0] [[$bterm getNet] getName]"
    }
}
close $cells
puts "breakdown: $passive cells without signal pins"
exit
}

# Capacitance of the nets that the runner names: wire and pins apart
proc net_caps {names path} {
    set out [open $path w]
    foreach name $names {
        # The captured body runs in another frame, so it goes in as a built command
        with_output_to_variable report [list report_net -digits 6 $name]
        if {![regexp {Pin capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> pin_cap] ||
            ![regexp {Wire capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> wire_cap]} {
            error "no capacitance of net $name in: $report"
        }
        puts $out "$name $pin_cap $wire_cap"
    }
    close $out
}
net_caps [split [string trim [read [open $::env(BREAKDOWN_CLOCK_NETS)]]] "\n"] $out_dir/clock_net_caps.txt

# ------------------------------------------------------------------------------
# Power of each case
# ------------------------------------------------------------------------------

set scene [sta::cmd_scene]
set all_insts {}
foreach inst [$block getInsts] {
    lappend all_insts [sta::find_instance [$inst getName]]
}

proc write_power {insts scene path} {
    set out [open $path w]
    foreach inst $insts {
        lassign [sta::instance_power $inst $scene] internal switching leakage total
        if {$total != 0.0} {
            puts $out "[get_full_name $inst] $internal $switching $leakage"
        }
    }
    close $out
}

# The second pass holds every pin of the registers but the clock, so that
# their internal power is that of the clock pin alone.
set quiet_pins {}
foreach name [split [string trim [read [open $::env(BREAKDOWN_FLOPS)]]] "\n"] {
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
        if {[get_property $pin lib_pin_name] ne "CLK"} { lappend quiet_pins $pin }
    }
}
set flop_insts {}
foreach name [split [string trim [read [open $::env(BREAKDOWN_FLOPS)]]] "\n"] {
    lappend flop_insts [sta::find_instance $name]
}

# One case a session, since the second pass overrides the dump's activity
set name $::env(BREAKDOWN_CASE)
set vcd  $::env(BREAKDOWN_VCD)
if {1} {
    with_output_to_variable vcd_messages [list read_vcd -scope $::env(BREAKDOWN_SCOPE) $vcd]
    puts -nonewline $vcd_messages
    if {![regexp {Annotated (\d+) pin activities} $vcd_messages -> annotated]} {
        error "no annotation count from $vcd"
    }
    with_output_to_variable power_report { report_power -digits 6 }
    puts -nonewline $power_report
    set totals [open $out_dir/total_$name.txt w]
    puts $totals "annotated $annotated"
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_report -> internal switching leakage total]} {
            error "no $group line in the power report of $name"
        }
        puts $totals "[string tolower $group] $internal $switching $leakage $total"
    }
    close $totals
    write_power $all_insts $scene $out_dir/cells_$name.txt

    set_power_activity -pins $quiet_pins -activity 0 -duty 0.5
    write_power $flop_insts $scene $out_dir/clock_pins_$name.txt
}
puts "breakdown: done"

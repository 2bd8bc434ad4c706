# ------------------------------------------------------------------------------
# unit_counts.tcl : gatesyn cell counts by unit, hierarchy kept
# ------------------------------------------------------------------------------

lassign $argv file_list sdc_file out_dir threads
source flow/settings.tcl

set sources {}
set list_dir [file dirname $file_list]
foreach line [split [string trim [read [set channel [open $file_list]]]] \n] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line eq ""} continue
    if {[file exists $line]} { lappend sources $line } else { lappend sources [file join $list_dir $line] }
}
close $channel

# Libraries
read_liberty -dont_use $dont_use_synth $synth_lib_slow
foreach lib $macro_libs_slow { read_liberty $lib }
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef $macro_lefs { read_lef -library $lef }

set_thread_count $threads

# Same settings as the netlist's synthesis
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1

# Every module stays, optimised across its borders as in the flat build, so
# that the cells fall into the units that they serve.
set_keep_hierarchy -all -across

read_rtl -top $design_top -ignore_assertions -arrays bits {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file
synthesize

file mkdir $out_dir
report_cell_usage > $out_dir/unit_cells.rpt
report_results    > $out_dir/unit_results.rpt

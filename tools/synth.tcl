# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of gorzow_pcc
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

# Registers
# Registers keep their names and stay even when constant or equal to another,
# so that sign-off's register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gating
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1

# Design and constraints
# Bits of unpacked arrays are counted over the whole array (m[31], not
# m[3][7]), as sign-off's reference synthesis names them.
read_rtl -top $design_top -ignore_assertions -arrays bits {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/timing.rpt
write_netlist $out_dir/$design_top.v

# Cell counts
set all_cells 0
set logic_cells 0
set macro_cells 0
foreach cell [get_cells *] {
    incr all_cells
    if {[get_property $cell is_macro]} {
        incr macro_cells
    } elseif {![get_property $cell is_buffer] && ![string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr logic_cells
    }
}
set channel [open $out_dir/counts.rpt w]
puts $channel "all cells                       $all_cells"
puts $channel "macros                          $macro_cells"
puts $channel "logic cells, no buffers or ties $logic_cells"
close $channel

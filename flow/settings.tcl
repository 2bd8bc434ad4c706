# ------------------------------------------------------------------------------
# settings.tcl : libraries, floorplan and flow settings
# ------------------------------------------------------------------------------

set design_top   gorzow_pcc
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Layout reads the platform's views, which sign-off reads too. Synthesis reads
# the kit's slow Liberty of the same cells.
set tech_lef       $platform_dir/lef/sg13g2_tech.lef
set cell_lef       $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set synth_lib_slow $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set macro_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_lefs     [lmap master $macro_masters { string cat $kit_dir/sg13g2_sram/lef/$master.lef }]
set macro_libs_slow [lmap master $macro_masters { string cat $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]
set macro_libs_fast [lmap master $macro_masters { string cat $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]

# From the clock tree on, setup is repaired at the slow corner and hold at
# both. The SRAMs have no fast view at -40 C, so their -55 C view stands in.
set timing_corners {slow fast}

# Clock gates without a test enable, the hold-only delay cells, the scan flops
# (placed by the scan step) and cells kept for special use.
set dont_use_synth {
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}
set dont_use_layout {
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is sized from the standard-cell area of the first placement at
# N = 6 (scan flops and repair buffers included) and the macros' own area, and
# becomes fixed at RTL freeze.
set cell_area_estimate 1065000.0
set start_utilization  0.53
set die_aspect         2.0
set core_margin        10.0

# At RTL freeze the die becomes {width height} in um and replaces the sizing
set die_size {}

set site_name   CoreSite
set site_width  0.48
set row_height  3.78

set macro_halo       10.0
set macro_channel    40.0
set channel_blockage 20.0

# Corridor of the pass-through, free of macros from edge to edge
set corridor_min 400.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_ns    Metal4
set pin_layer_ew    Metal3
set pin_pitch_ns    4.80
set pin_pitch_ew    4.20

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# First register of every reset and two-flop synchronizer
set sync_first_stage *.stage1*

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width      0.44
set m5_strap_width  2.2
set m5_strap_pitch  12.6
set tm1_strap_width 4.0
set tm1_strap_pitch 100.0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Cells of one island, by master, and how many of each. The island's own tie
# cells hold every input: tielo cells at most spare_tie_fanout loads each, and
# one tiehi for the flops' resets.
set spare_prefix spare
set spare_mix {
    sg13g2_inv_1      2
    sg13g2_buf_2      1
    sg13g2_nand2_1    2
    sg13g2_nor2_1     2
    sg13g2_a22oi_1    1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_xor2_1     1
    sg13g2_xnor2_1    1
    sg13g2_mux2_1     1
    sg13g2_sdfrbpq_1  1
}
set spare_tie_low    sg13g2_tielo
set spare_tie_high   sg13g2_tiehi
set spare_tie_fanout 7

# Islands sit at the centres of a square grid over the standard-cell area, and
# also at the grid's corners where most registers nearby belong to the dense
# units. The reach is the largest Manhattan distance from a standard cell to
# the nearest island.
set spare_pitch        320.0
set spare_dense_units  {u_solver u_corr u_fir}
set spare_dense_share  0.6
set spare_reach        340.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Root gates: the pcc_clock_gate instances, clustered at the die's centre
set root_gate_cells  {u_gate_*}
set root_gate_master sg13g2_slgcp_1

# The tree is built as short as it will go and then padded at each clock's
# root up to the mean insertion below (slow corner).
set tree_fanout      8
set tree_max_skew    0.3
set tree_delay_cell  sg13g2_dlygate4sd1_1
set tree_trim_cell   sg13g2_buf_2
set tree_trunk_cell  sg13g2_buf_8

# The routed, extracted insertion came out 0.09 ns under the placement
# estimate, and the sinks spread 0.27 ns below the mean, so the estimate's
# target sits 0.09 ns above the window's centre of 2.35 ns.
set insertion_target 2.44

# SRAM inputs get a wider hold margin than the flops
set hold_margin      0.05
set sram_hold_margin 0.1

# On extracted wires the flow's hold slack at the register port's inputs came
# out 0.015 ns over sign-off's, so the last repair keeps a wider margin.
set eco_hold_margin  0.08

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

set signal_layer_min Metal2
set signal_layer_max Metal5
set place_density    0.60
set pnr_threads      4

# Reset branches of the output registers: the buffer that starts each edge's
# branch, and the bound on the reset's arrival from the synchronizer's last
# stage's clock pin, clock latency aside. Less the recovery time and the
# uncertainty, it leaves about 1.24 ns for the branch.
set reset_branch_buffer sg13g2_buf_8
set reset_branch_delay  1.7

# Extra output delay in layout for the outputs that the core reset clears:
# the branch's 1.24 ns after recovery time and uncertainty, 0.36 ns of clock
# skew and 0.1 ns more in the clear arc than in clock-to-output
set reset_output_margin 1.7

# Share of each layer's tracks held back in global routing. Metal2 carries
# most pin access, so it gives up the most.
set layer_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}

set antenna_cell   sg13g2_antennanp
set antenna_margin 30
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules      $platform_dir/rcx_patterns.rules

# Decoupling cells with their capacitance in pF at the typical corner, from
# the kit's device models, and the total to insert. The layout needs
# 1,030 pF; the 1,780 pF derived for an earlier full load stays, and the
# repair on extracted wires displaces about 1% of the cells, so 1% more goes
# in.
set decap_cells  {sg13g2_decap_8 0.03548 sg13g2_decap_4 0.01792}
set decap_target 1800.0
set decap_bin    50.0

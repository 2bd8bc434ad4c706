.. ============================================================================
.. release_1_3.rst : ECO 1 on the release 1.2 layout and its sign-off
.. ============================================================================

=====================================================
ECO 1 on the release 1.2 layout and its sign-off
=====================================================

1 Base
======

Release 1.3 is a metal-only change of the release 1.2 layout. The base was
rebuilt with ``make gds THREADS=8`` from the frozen files, and its routed
DEF came out byte for byte equal to that of the 1.2 release run (MD5
4afbe6c8a9cac6320279db23673078ee). ``make eco-source`` applies the patches
of eco/ to a copy of the RTL, model, bench and cases under build/eco1/src and
writes the cases again with the changed model. ``make eco-synth`` synthesizes
the changed RTL as the reference for equivalence only, and ``make
eco-layout`` runs flow/eco1.tcl on the 1.2 database into build/eco1/flow.

2 Function
==========

The RTL change is nine lines in two files (eco/rtl.patch). The register
bank gets one flop, core_ready_seen, and sets cfg_pending also on the first
clock in which the synchronized core_ready is high and core_ready_seen is
not (review finding E1). The scheduler's ld_start gets ``&& !pend_valid``
(finding E4). The model follows both, and three runs of the bench take new
sequences, so the bench keeps its twelve runs (doc/verification.rst,
section 2). ``make eco-sequences`` runs the change's bench and cases on
both RTLs and gave this table.

::

   run                          1.2    change
   case=workload                PASS   PASS
   case=idle                    PASS   PASS
   case=short_bursts            FAIL   PASS
   case=same_slot               PASS   PASS
   case=delay_ramp              PASS   PASS
   case=window_edges            PASS   PASS
   case=core_reset,cut_min=5    FAIL   PASS
   case=slips                   PASS   PASS
   case=underflow               PASS   PASS
   case=ctrl_reset              FAIL   PASS
   case=memories                PASS   PASS
   case=races                   PASS   PASS

On the 1.2 RTL, short_bursts stops at the RTL assertion
load_with_free_context, since the third load at the 7-clock cadence finds a
burst waiting. In the four-state simulator, which runs past it, the beat of
the waiting burst is lost and the third descriptor's beat reports a slip.
ctrl_reset fails from south sample 743 on, which is not cancelled, because
the core kept CTRL = 0 after the ctrl reset. core_reset fails on a status
beat 217 clocks after sample 3088 where 212 are expected, and on the
read-back of the slot's record and taps, which the burst wrote back with the
core's reset copy of adapt_en. The target fails if a run that the change
extends passes on 1.2, which a run with one of the three left out of its
list showed.

Coverage and mutants on the changed RTL gave 28 of 30 and 17 of 20 in the
sign-off runs. The draw put no mutant on the changed lines. Hand-made
mutants of the changed logic were run on all twelve runs: removing the
send after a reset, core_ready_seen stuck at 1, removing ``!pend_valid``
and blocking ld_start on act_valid were each caught. Three were not:
core_ready_rise stuck at 1, core_ready_seen stuck at 0 and a rise taken as
``!core_ready_seen``. Each only sends CTRL more often, so the core's copy
still equals the register outside the windows in which the cases refuse a
load, and no sequence within the case rules can tell them from the design.
They are listed in doc/verification.rst, section 5.

3 The change on the layout
==========================

flow/eco1.tcl finds the nets from the 1.2 register names, takes the free
spare of each master nearest to the cells that it joins, moves its inputs
off the island's tie nets, and routes the changed nets again with
``global_route -start_incremental``, the edits, ``odb::dbWire_destroy`` on
every net whose pins changed, ``global_route -end_incremental`` and
``detailed_route``. Fill and decoupling cells stay, and no cell is placed.
The log gave these lines.

::

   eco1: spare used  island 09  spare_i09_sdfrbpq_1_0  Q=eco1_core_ready_seen CLK=clknet_leaf_7_ctrl_clk
                                RESET_B=net1017 SCD=u_regs.wdata\[25\] D=u_regs.u_sync.q\[2\] SCE=net14072
   eco1: spare used  island 30  spare_i30_inv_1_0      Y=eco1_core_ready_seen_n A=eco1_core_ready_seen
   eco1: spare used  island 30  spare_i30_a21oi_1_0    A1=u_regs.u_sync.q\[2\] A2=eco1_core_ready_seen_n
                                Y=eco1_cfg_pending_next_n B1=_025793_
   eco1: spare used  island 30  spare_i30_inv_1_1      Y=eco1_cfg_pending_next A=eco1_cfg_pending_next_n
   eco1: spare used  island 13  spare_i13_mux2_1_0     A0=_051006_ A1=spare_i13_hi_0 S=u_sched.pend_valid
                                X=eco1_load_term_or_pend
   eco1: ld_start term _113588_/B, 0.961 ns of setup slack before the change
   eco1: 5 spares used, 625 left tied (0 not tied or not dont_touch), 19 nets with new wire lengths,
         +3759.9 um of wire
   eco1: wiring faults 0

The new flop takes the ctrl_clk leaf nearest to its island with a load to
spare (clknet_leaf_7_ctrl_clk, one load before), the reset net of
cfg_pending (six loads before) and the scan enable of chain 11's last flop,
and goes at the end of chain 11, between that flop and the scan_out[11]
buffer. Its D input takes the synchronized core_ready. The old next state of
cfg_pending goes through an a21oi_1 with the rise of core_ready and an
inverter. For ld_start, pend_valid is ORed by a mux2_1 (A1 on the island's
tie-high net) into the input of the final NOR4 that has the most setup
slack, since an AND after the NOR would have added the island's wire to the
worst path class of the 125 MHz grade.

Of the 19 nets, 12 were routed again with new pins, 5 are new, and the two
tie nets of the flop of island 9 lost their loads and their wire. No other
net's wire length changed. The flow's own report at 8.0 ns gave a WNS of
0.419 ns and a hold slack of 0.110 ns (1.2: 0.739 and 0.110 ns).

3.1 Spare reach
---------------

The first layout took the flop of island 17, the nearest to the
synchronizer. The spare checks on it failed, since the cells that island
17's flop served were then 447.6 um from a free spare flop, against the
340 um of the specification (section 10.6). The script now takes a flop
only where every standard cell nearest to it lies within 340 um of another
free spare flop, and takes island 9's, on an inner corner of the grid.
Reach stayed at 307.0 um to an island and 307.4 um to a free spare flop,
the figures of 1.2. The wire to island 9 is longer (3,760 um of new wire
against 2,077 um), on ctrl_clk paths with 20 ns of period.

4 Sign-off
==========

Both configurations of the change were run whole with --record from the
main work tree on the layout and configuration of commit 7437c99, with DRC
under the kit's extra rules. The first run of the 125 MHz configuration was
killed by the kernel's memory limit during DRC, with the 115 MHz run, the
path reports and the own checks beside it, and was run again alone.

::

   SIGNOFF PASS gorzow_pcc_eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS gorzow_pcc_eco1_125: 32 passed; not applicable: levels, record

   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
           note: nets_rerouted = 19, with no bound
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  faults       2 of 2 items passed

The [frozen] table of the record runs kept ports, placement, base layers,
pins, pin order and outline from the 1.2 DEF: no cell was added, removed,
moved or resized. The clock tree was added to it afterwards, with the one
except entry that its check then printed, the spare flop that the change
puts on a ctrl_clk leaf (``clock_tree: 1 changes: spare_i09_sdfrbpq_1_0
(was on spare_i09_tielo_4.L_LO, is on clkbuf_leaf_7_ctrl_clk.X)``), and
``--only frozen`` passed with it at 115 MHz; the release run judges the
table whole at both grades. The
goals hold cells_added, cells_removed, cells_moved and cells_resized at
zero, and nets_rerouted (19) is recorded. Equivalence to the synthesized
changed RTL and the rtl check both pair the spare flop with the RTL's
core_ready_seen by its function, with no [[retimed]] entry. The two faults
of the change's configuration plant the reset fault in the change's routed
netlist and a spare's clock on a clock net in its DEF, and both own checks
fail on them.

Table 2 gives the main figures against those of release 1.2.

==================================  ==============  ==============  ==============  ==============
Figure                              1.2, 115 MHz    1.3, 115 MHz    1.2, 125 MHz    1.3, 125 MHz
==================================  ==============  ==============  ==============  ==============
Setup slack, func, slow             1.373 ns        0.983 ns        0.678 ns        0.288 ns
Hold slack, worst                   0.096 ns        0.096 ns        0.096 ns        0.096 ns
Power, workload, typical            32.27 mW        32.28 mW        35.05 mW        35.06 mW
Static IR drop, worst rail          0.066%          0.066%          0.072%          0.072%
Wire length                         4,264,820 um    4,268,581 um    4,264,820 um    4,268,581 um
DRC markers, extra rules            0               0               0               0
==================================  ==============  ==============  ==============  ==============

5 Worst paths
=============

Table 3 gives the worst path of each group on the changed layout, from
``make worst-paths`` with the sign-off runs' parasitics (build/eco1/
worst_paths_115 and _125), against the same report on 1.2.

==========================  ==============  ==============  ==============  ==============
Group, check, corner        1.2, 115 MHz    1.3, 115 MHz    1.2, 125 MHz    1.3, 125 MHz
==========================  ==============  ==============  ==============  ==============
core_clk setup, slow        1.373 ns        0.983 ns        0.678 ns        0.288 ns
ctrl_clk setup, slow        6.520 ns        6.520 ns        6.520 ns        6.520 ns
asynchronous, slow          3.395 ns        3.394 ns        2.700 ns        2.699 ns
path delay, slow            5.038 ns        5.038 ns        4.343 ns        4.343 ns
core_clk hold, fast         0.111 ns        0.111 ns        0.111 ns        0.111 ns
ctrl_clk hold, fast         0.096 ns        0.096 ns        0.096 ns        0.096 ns
removal, fast               0.262 ns        0.262 ns        0.262 ns        0.262 ns
shift setup, slow           2.507 ns        2.506 ns        2.507 ns        2.506 ns
shift hold, fast            0.111 ns        0.111 ns        0.111 ns        0.111 ns
==========================  ==============  ==============  ==============  ==============

At 125 MHz the worst path of each group runs as follows (startpoint to
endpoint, slack), and the 115 MHz report has the same paths but for the
period.

::

   func slow, setup
     asynchronous  u_core_reset.u_sync.q        -> u_solver.u_core.full_h[0]      2.699
     path delay    u_regs.ind_wdata[4]          -> u_regs_core.ind_rdata[4]       4.343
     core_clk      u_sched.u_queue.read_ptr[1]  -> u_sched.ip_load                0.288
     ctrl_clk      e_reg_req                    -> u_regs.e_reg_rdata[31]         6.520
   func fast, hold
     asynchronous  u_core_reset.u_sync.q        -> u_fir.prod_qi[18]              0.262
     core_clk      u_store.sram_wdata[36]       -> u_regs_core.ind_rdata[41]      0.111
     ctrl_clk      e_reg_wdata[10]              -> u_regs.wdata[10]               0.096
   shift slow, setup
     path delay    core_rst_n                   -> u_solver.u_core.full_h[0]      2.506
     core_clk      u_corr.acc_r[33]             -> scan_out[4]                   26.587
     ctrl_clk      spare_i09_sdfrbpq_1_0        -> scan_out[11]                  27.923
   shift fast, hold
     core_clk      u_store.sram_wdata[36]       -> u_regs_core.ind_rdata[41]      0.111
     ctrl_clk      scan_in[11]                  -> u_regs.rdata[46]               0.137

The new flop ends chain 11, so its path to scan_out[11] is now the worst
ctrl_clk path in shift mode, with 27.9 ns to spare (28.1 ns before from
the old last flop).

The worst core_clk path is now the E4 term: from u_sched.u_queue.read_ptr[1]
through the head rules, the and3_1 that drives the NOR's B input, 224 um of
wire to the mux of island 13, the mux (0.411 ns with 210 um back) and the
NOR4 (0.288 ns) into u_sched.ip_load. The change cost that class 0.390 ns at
both grades. The nearest mux lies about 190 um from the NOR, since the
islands stand about 307 um apart, and the wire there and back is most of the
cost. Setup is met at both grades with 0.288 ns to spare at 125 MHz. The
hold figures are those of 1.2. At the fast corner the change's own paths
keep 0.361 ns of hold slack into the new flop's D input, 0.311 ns into its
scan input, 0.244 ns into cfg_pending and 0.421 ns into ld_start, from the
same session.

6 Own checks
============

``make own-checks-eco1`` ran every own check on the changed layout, with
the change's RTL, bench and cases, and passed. The floorplan targets are
judged on the routed DEF, since the change has no placement stage of its
own, and the clock report takes the tree stage from the 1.2 layout.

============================  ==================================  ==================================
Check                         1.2                                 1.3
============================  ==================================  ==================================
check-floorplan               30 of 30 (placed DEF)               30 of 30 (routed DEF), chain 11 of
                                                                  268 flops
check-spares                  4 of 4, 0 in use                    4 of 4, 5 in use, 625 free, two tie
                                                                  nets without a load
scan-sim                      11 x 656 + 267 flops                11 x 656 + 268, the used flop at
                                                                  position 268 of chain 11
xcheck, RTL and routed        pass, 0 unknown                     pass, 0 unknown
power-check, 115 MHz          35.98 mW, idle 4.5%, 99.4% gated    35.99 mW, idle 4.5%, 99.4% gated
                                                                  (7,437 of 7,484)
power-check, 125 MHz          39.08 mW, idle 4.5%, 99.4% gated    39.09 mW, idle 4.5%, 99.4% gated
clock-report, slow            core 2.183 to 2.542 ns, ctrl 2.523  core the same, ctrl 2.523 to
                              to 2.561 ns                         2.564 ns, the new flop at 2.564 ns
clock skew, three corners     0.359 / 0.211 / 0.134 ns            the same
two-instance, 115 / 125 MHz   -6 ps worst                         -6 ps worst
decap-cap                     646.3 pF over 78,382 cells          the same
============================  ==================================  ==================================

The four-state reset check now runs on the routed netlist inside both
own-check targets, and the fault cancel_enable_reset_tied, which ties the
reset of u_regs.cancel_en high in a copy of final.v, makes it fail with
``unknown: phase both``. The spare checks count a spare as used when an
input is off its island's tie nets and an output drives a load, and judge
ties, clocks, chains and reach on the free spares only. Planted in the
change's DEF, spare_on_clock still fails check-spares.

7 What failed on the way
========================

- The first views of the change were built by running the base's view
  rules on the change's folder, and make then ran the whole base flow into
  that folder, over the change. The change's make rules now stay out of that
  sub-make, which takes the routed DEF as it stands and removes SPEFs older
  than the DEF first.
- The first reference netlist was synthesized from the base RTL, since the
  copy's file list names the base's paths. Sign-off's equivalence check
  found it: u_sched.ip_load and u_regs.cfg_pending differed from the
  reference. The reference now reads the copy through a list of its own.
- The [frozen] table named the 1.2 DEF while the change's folder held a
  copy of it, and the check stopped with ``frozen.start is the final layout
  itself``.
- The first record runs stopped at power and ir, because the workload must
  be named as sign-off names the change's runs (``case=workload,case_dir=
  cases``).
- Island 17's flop broke the spare reach (section 3.1).

8 Release run
=============

``make signoff SIGNOFF_ARGS=--release THREADS=4`` ran in a clean clone of
the release commit ec252c1 with an empty build folder. It rebuilt the 1.2
layout (routed DEF with the MD5 of section 1) and the change on it, whose
routed DEF equals the one of the record runs, and the views of both, then
ran the four configurations two at a time and the own checks of both
layouts, in 82 minutes. The release bars leave out the kit's extra DRC
rules, since the design has over 10,000 cells.

::

   SIGNOFF PASS gorzow_pcc_eco1: 33 passed; not applicable: levels
   SIGNOFF PASS gorzow_pcc_eco1_125: 33 passed; not applicable: levels
   SIGNOFF FAIL gorzow_pcc: 31 passed; failed: faults; not applicable: frozen, levels
   SIGNOFF FAIL gorzow_pcc_125: 31 passed; failed: faults; not applicable: frozen, levels

The change's frozen check passed 8 of 8 items with the clock tree kept, its
two faults were caught, and its figures matched the record. Both base runs
failed only at the fault correlator_ungated, whose clean run stopped with
``[Errno 28] No space left on device`` while the two base runs copied the
project side by side on a disk that other folders filled; every other
check, the record comparison included, passed. The disk was cleared and the
two base configurations were run again with --release in the same clone,
on the same build, after the make had ended.

::

   SIGNOFF PASS gorzow_pcc: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS gorzow_pcc_125: 32 passed; not applicable: frozen, levels

Every own check passed in the same make, on both layouts and at both
grades: check-floorplan 30 of 30 and check-spares 4 of 4 on each, scan-sim,
xcheck on the RTL and on the routed netlist, power-check, clock-report,
two-instance and decap-cap.

9 Not checked
=============

The shift-mode check of the new scan path runs only through sign-off's
shift timing and scan-sim's flush. No ATPG was run on chain 11. Density
rules were not run, and the SRAMs are black boxes to DRC and LVS, as in 1.2.

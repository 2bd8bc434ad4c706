.. ============================================================================
.. release_1_1.rst : closure at 8.0 ns and sign-off of release 1.1
.. ============================================================================

=====================================================
Closure at 8.0 ns and sign-off of release 1.1
=====================================================

1 Layout
========

Release 1.1 is the macro of release 1.0 with core_clk closed at 8.0 ns
(125 MHz) and signed off at both 115 and 125 MHz. The RTL is still that of
commit 07fd9ae, and the outline, pins and SRAM placement are those of 1.0.
Two things changed in the flow. Synthesis and every repair step now read the
125 MHz grade's SDC, constraints/func_125.sdc, which sets the period to
8.0 ns and reads func.sdc for everything else (commit 1751795). The clock
padding at each port now ends in a clock buffer that drives the trunk to the
tree (commit 0fcb436, section 3). Hold is still repaired on extracted wires
after routing, as in 1.0.

The release layout was built with ``make gds THREADS=4`` from 0fcb436 and
gives a routed WNS of 0.719 ns and a hold slack of 0.080 ns in the flow's own
report. The views committed at c46cf35 come from it.

2 Closure at 8.0 ns
===================

2.1 The 1.0 layout at 8.0 ns
----------------------------

The signed-off layout of release 1.0 (6b223a1) was timed first at 8.0 ns,
with sign-off's timing group through the 125 MHz configuration and with
``make worst-paths PATHS_GRADE=125``. It misses setup by 0.052 ns at the slow
corner, at three endpoints of the solver core's accumulate registers
(0.093 ns of negative slack in all, 3 of 15,362 endpoints). Hold does not
depend on the period and stays at 0.074 ns.

Table 1 gives the worst slack of each class of path that the 1.0 layout
leaves within 0.1 ns of the period, from the path-class table that
``make worst-paths`` now writes.

=======================  =========  ===================  ===================
Class                    Endpoints  1.0 layout at 8.0    1.1 layout at 8.0
=======================  =========  ===================  ===================
solver accumulate        428        -0.052 ns (3 fail)   0.632 ns
from pre_full0           75         -0.052 ns (3 fail)   0.710 ns
FIR products             384        0.018 ns             0.715 ns
scheduler drop_late      3          0.033 ns             0.778 ns
scheduler ip_load        3          0.039 ns             0.761 ns
every endpoint                      -0.052 ns (3 fail)   0.632 ns
=======================  =========  ===================  ===================

The worst path of the 1.0 layout starts at pre_full0[5], whose fan-out tree
puts three buffers in series (0.685 ns) ahead of an sg13g2_a21oi_1 that
drives 46 fF (0.443 ns).

::

   Fanout  Cap    Delay   Time    Description
        6  0.037  0.474   3.285 ^ u_solver.u_core.pre_full0[5]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
        7  0.033  0.244   3.529 ^ fanout16053/X (sg13g2_buf_2)
        4  0.018  0.217   3.746 ^ fanout16027/X (sg13g2_buf_1)
        5  0.031  0.224   3.969 ^ fanout20349/X (sg13g2_buf_2)
        3  0.046  0.443   4.412 v _071409_/Y (sg13g2_a21oi_1)
        4  0.035  0.467   4.879 v _071427_/X (sg13g2_a21o_2)

2.2 Cause and fix
-----------------

Every class had the same cause. The 1.0 flow was driven at 8.695 ns, and
synthesis and the repair steps stopped once each path met that period,
with about 0.65 ns to spare. The fan-out trees were those that the design
rules (fan-out 8) had built, not ones that timing had shaped, and the weak
gates behind them were never upsized, since nothing asked for it. No path
showed a structure that only an RTL change could remove. The fix was
therefore to drive the flow at 8.0 ns from synthesis on, and nothing else
was changed for timing. The RTL was not changed (runs/rtl_freeze.rst).

With the flow at 8.0 ns, synthesis mapped the accumulate and product
datapaths for the shorter period (67,967 cells against 67,509, 65,216
without buffers and ties), and timing repair rebuffered the critical
fan-outs. The worst path from pre_full0 now has two repair buffers
(0.536 ns) and the first gate is an sg13g2_a22oi_1 with one load
(0.162 ns). Table 2 follows the worst slack through the flow's stages, from
the flow's own reports (placement estimate, then global-route estimate,
then the router's extraction).

==================  =====================  =====================
Stage               1.0 flow at 8.695 ns   1.1 flow at 8.0 ns
==================  =====================  =====================
placement           0.654 ns               0.471 ns
clock tree          0.563 ns               0.700 ns
global route        1.036 ns               0.652 ns
routed, after ECO   0.797 ns               0.719 ns
sign-off, slow      0.643 ns               0.632 ns
==================  =====================  =====================

Global route was judged first. The run that only changed the period (the
layout of 1751795) gave 0.679 ns there and 0.654 ns at sign-off, and was
taken without further attempts, since every class then had more than 0.65
ns. The clock buffer of section 3 cost 0.022 ns of that.

3 Clock root padding
====================

Each clock is padded to the insertion window by cells between its port and
its tree, placed beside the port. On the 1.0 layout the first cell that the
flow inserted, a delay cell, also drove the trunk from the port to the
tree at the die's centre, about 1,240 um of wire from the west or east
edge. ``make clock-roots`` reads
each padding cell's slews and early and late arrivals at every corner, as
sign-off times them (derates on, extracted wires). Table 3 gives the cell
that drives the trunk.

==========  =========================  =========  =========  =========
Layout      Trunk driver               Slow       Typical    Fast
==========  =========================  =========  =========  =========
1.0         core_clk, delay cell       0.779 ns   0.452 ns   0.257 ns
1.0         ctrl_clk, delay cell       0.461 ns   0.287 ns   0.179 ns
1.1         core_clk, sg13g2_buf_8     0.123 ns   0.069 ns   0.034 ns
1.1         ctrl_clk, sg13g2_buf_8     0.085 ns   0.054 ns   0.034 ns
==========  =========================  =========  =========  =========

The output slews in table 3 decided the change. A slow edge on the trunk
makes the whole clock's arrival depend on one weak cell's drive and on the
supply noise at that cell. The flow now inserts an sg13g2_buf_8 first, and
the delay cells then drive only the few microns to the next cell. Every
padding cell's output slew is now at most 0.123 ns at the slow corner, and
the root buffer of core_clk sees 0.161 ns at its input in place of
0.782 ns.

The padding itself stays in delay cells. Table 4 compares one
sg13g2_dlygate4sd1_1 and one sg13g2_buf_2 in the chain, each driving the
next cell, on the 1.1 layout.

=====================  ========  ========  ========  ===========
Cell                   Slow      Typical   Fast      Slow / fast
=====================  ========  ========  ========  ===========
sg13g2_dlygate4sd1_1   0.204 ns  0.126 ns  0.084 ns  2.43
sg13g2_buf_2           0.097 ns  0.060 ns  0.042 ns  2.31
=====================  ========  ========  ========  ===========

A delay cell gives twice a buffer's delay, so the 1.7 ns of ctrl_clk's
padding takes 8 delay cells where buffers would take about 18. The two
track the corners within 5%, and the 5% early and late derates spread both
alike (ctrl_clk's root at slow: 1.876 ns early, 2.074 ns late). Clock
buffers would add cells and clock power and gain nothing measurable. The
chains are now core_clk with one sg13g2_buf_2, three delay cells and the
trunk buffer, and ctrl_clk with two sg13g2_buf_2, eight delay cells and the
trunk buffer.

4 South output padding at 8.0 ns
================================

The south outputs' hold padding was read at 8.0 ns on the 1.1 layout
(``make worst-paths``, abutment table). The 57 south outputs carry 184
delay cells (2,956 um2, 198 in 1.0). Their worst setup slack at the slow
corner is 1.979 ns (s_comp_i[10]), three times the core's worst 0.632 ns,
and their worst hold slack at the fast corner is 0.259 ns (s_ts[2]) against
the -0.5 ns budget. The padding takes about 1.5 ns of setup margin that no
limit needs at 8.0 ns, so it costs no slack that binds, and it was left as
the repair made it. A repair that pads only what the budget needs was tried
for 1.0 (run record "Worst paths and hold at the abutment ports",
section 5) and left 0.043 ns of hold.

5 Worst paths at 8.0 ns
=======================

``make worst-paths`` timed the release layout at 8.0 ns on sign-off's
extracted parasitics. Table 5 gives the worst endpoint of each group, setup
at the slow corner and hold at the fast one. Neither the ctrl_clk paths nor
shift mode depend on the grade.

=============  ============================  ========  ======================================
Mode, check    Group                         Slack     Endpoint
=============  ============================  ========  ======================================
func setup     core_clk                      0.632 ns  u_solver.u_core.p4[30]
func setup     ctrl_clk                      6.596 ns  u_regs.e_reg_rdata[25]
func setup     crossings (path delay)        4.379 ns  u_regs_core.ind_rdata[4]
func recovery  asynchronous                  2.801 ns  u_sched.ho_ctx[210]/RESET_B
func hold      core_clk                      0.097 ns  u_sched.ho_ctx[66]/SCD
func hold      ctrl_clk                      0.078 ns  u_regs.wdata[19]
func removal   asynchronous                  0.280 ns  u_fir.prod_qi[18]/RESET_B
shift setup    reset paths (path delay)      2.705 ns  u_solver.u_core.full_h[0]/RESET_B
shift hold     core_clk                      0.097 ns  u_sched.ho_ctx[66]/SCD
=============  ============================  ========  ======================================

The worst core_clk path runs from half_h[1] of the solver core, through two
inverters and a repair buffer (0.495 ns), into the accumulate adder
of p4. Both clock paths pass the padding chain and the trunk buffer of
section 3.

::

   Startpoint: u_solver.u_core.half_h[1]$_DFF_PP0_
   Endpoint: u_solver.u_core.p4[30]$_DFF_P_
      0.003    0.003 ^ core_clk (in)
      0.094    0.097 ^ core_clk_pad14770/X (sg13g2_buf_2)
      0.198    0.295 ^ core_clk_pad14769/X (sg13g2_dlygate4sd1_1)
      0.203    0.498 ^ core_clk_pad14768/X (sg13g2_dlygate4sd1_1)
      0.236    0.734 ^ core_clk_pad14767/X (sg13g2_dlygate4sd1_1)
      0.176    0.910 ^ core_clk_pad14766/X (sg13g2_buf_8)
      0.326    1.236 ^ clkbuf_0_core_clk/X (sg13g2_buf_2)
      ...
      0.002    2.641 ^ u_solver.u_core.half_h[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.353    2.993 v u_solver.u_core.half_h[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.097    3.090 ^ rebuffer2039/Y (sg13g2_inv_2)
      0.142    3.233 v _067534_/Y (sg13g2_inv_2)
      0.256    3.488 v rebuffer10844/X (sg13g2_buf_2)
      0.154    3.643 ^ _071332_/Y (sg13g2_a22oi_1)
      ...
      0.190    9.275 ^ _120914_/Y (sg13g2_xnor2_1)
      0.000    9.276 ^ u_solver.u_core.p4[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
     -0.260   10.076   clock uncertainty
      0.174   10.250   clock reconvergence pessimism
     -0.342    9.908   library setup time
               0.632   slack (MET)

6 Sign-off at both grades
=========================

The whole sign-off ran on the release layout from the main work tree with
``--record``, once for each configuration, side by side: the 115 MHz grade
at commit c46cf35 and the 125 MHz grade at commit e607b02. Each took about
an hour, most of it in DRC with the kit's extra rules. A first run of the
125 MHz configuration stopped at the ir check with an error, because the
workload case ran at 8.695 ns where sign-off times power at the func mode's
8.0 ns. Commit e607b02 gives each configuration its own workload, the 125
MHz one with the bench's period_ns=8.0, and that run was started afresh.

::

   signoff/gorzow_pcc.toml
   PASS  slack        39 of 39 items passed, 331 s
   PASS  ir           2 of 2 items passed, 1247 s
   PASS  drc          3 of 3 items passed, 3792 s
   SIGNOFF PASS gorzow_pcc: 31 passed; not applicable: frozen, levels, record

   signoff/gorzow_pcc_125.toml
   PASS  slack        39 of 39 items passed, 341 s
   PASS  ir           2 of 2 items passed, 851 s
   PASS  drc          3 of 3 items passed, 3280 s
   SIGNOFF PASS gorzow_pcc_125: 31 passed; not applicable: frozen, levels, record

runs/signoff.csv holds the figures of each configuration under its own
name. Table 6 sets them beside those of release 1.0, whose layout the 125
MHz configuration did not pass (section 2.1).

=====================================  ===============  ===============  ===============
Figure                                 1.0, 115 MHz     1.1, 115 MHz     1.1, 125 MHz
=====================================  ===============  ===============  ===============
Setup slack, func slow                 0.643 ns         1.327 ns         0.632 ns
Setup slack, shift slow                1.246 ns         2.705 ns         2.705 ns
Hold slack, worst (fast)               0.074 ns         0.078 ns         0.078 ns
Hold slack, func slow                  0.276 ns         0.293 ns         0.293 ns
Clock latency, mean / skew             2.650 / 0.147    2.559 / 0.154    2.559 / 0.154
Port skew, core_clk                    0.073 ns         0.082 ns         0.082 ns
Power, workload, typical               33.13 mW         32.65 mW         35.47 mW
IR drop, worst rail                    0.053%           0.081%           0.088%
Cells after synthesis                  67,509           67,961           67,961
Cell area                              1,120,410 um2    1,120,160 um2    1,120,160 um2
Wire length                            4.335 m          4.253 m          4.253 m
DRC markers / LVS                      0 / clean        0 / clean        0 / clean
=====================================  ===============  ===============  ===============

The hold figures do not depend on the period, and the worst hold is now
u_regs.wdata[19] at the fast corner, on ctrl_clk. The shift setup figure
is the bound on the reset ports in shift mode (full_h[0]/RESET_B), and it
rose from 1.246 to 2.705 ns with the rebuilt layout; the cause was not
examined, since it only gained. The bench, coverage and mutant checks ran on
the locked bench and cases, unchanged since c6f323c, and passed for both
grades, with 97.8% of lines, 96.8% of branches and mutants 29 of 30 and 17
of 20, as in release 1.0. Not checked: density rules,
and the inside of the SRAMs, which are black boxes to DRC and LVS.

7 Own checks at both grades
===========================

``make -k own-checks`` ran on the release layout, with power and the
two-instance comparison at both grades, and every check passed. Table 7
gives the results.

=================  ========================================================
Check              Result
=================  ========================================================
check-floorplan    26 of 26, utilization 53.4%
scan-sim           12 chains (11 of 656 and one of 267 flops), flushed
xcheck             no control output unknown after either reset
power-check, 115   36.40 mW full load, idle 4.4%, gated flops 99.4%
                   (7,437 of 7,483)
power-check, 125   39.54 mW full load, idle 4.3%, gated flops 99.4%
clock-report       core_clk 2.228 to 2.545 ns at slow, ctrl_clk 2.524 to
                   2.566 ns; skew 0.317 / 0.176 / 0.117 ns
two-instance, 115  worst difference -6 ps (slow setup, abut_comp_q[2]),
                   boundary setup 3.805 ns, hold 1.189 ns (fast)
two-instance, 125  worst difference -6 ps (slow setup, abut_comp_q[2]),
                   boundary setup 3.110 ns, hold 1.189 ns (fast)
=================  ========================================================

clock-report and power-check now time the routed layout on the views'
corner SPEFs, the parasitics that sign-off extracts, where they used the
router's extraction and placement estimates. Table 8 gives the figures of
the 1.0 layout both ways. With the slow corner's capacitance scaled by
1.12, the 1.0 layout's core_clk reached 2.709 ns at one flop, over the
2.7 ns window. The 1.1 layout keeps 0.155 ns below it.

=======================================  ====================  ====================
Figure, 1.0 layout                       Before                After (views' SPEF)
=======================================  ====================  ====================
core_clk insertion, slow                 2.288 to 2.565 ns     2.415 to 2.709 ns
core_clk skew, slow / typical / fast     0.277 / 0.177 / 0.117 0.294 / 0.193 / 0.135
ctrl_clk insertion, slow                 2.518 to 2.551 ns     2.554 to 2.589 ns
Full-load power, 115 MHz, typical        34.53 mW              36.51 mW
Idle against full load                   3.9%                  4.1%
=======================================  ====================  ====================

Power is a figure of the own check's workload window and the views' SPEF,
and sign-off's figure is a figure of its own run (32.65 mW), so the two
differ by the window and by the glitches that neither counts.

8 Release run
=============

``make signoff SIGNOFF_ARGS=--release THREADS=4`` then ran in a clean clone
of commit 44b203d, the release commit, with an empty build folder. It
rebuilt synthesis, the layout and the views, ran the sign-off command with
its release bars for both grades and then every own check at both grades,
in 51 minutes. The layout came out the same (routed WNS 0.719 ns, hold
0.080 ns in the flow report), and so did every sign-off and own-check
figure of sections 6 and 7.

::

   signoff/gorzow_pcc.toml --release
   PASS  drc          3 of 3 items passed, 892 s
   PASS  faults       6 of 6 items passed, 249 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gorzow_pcc: 32 passed; not applicable: frozen, levels

   signoff/gorzow_pcc_125.toml --release
   PASS  drc          3 of 3 items passed, 917 s
   PASS  faults       6 of 6 items passed, 297 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gorzow_pcc_125: 32 passed; not applicable: frozen, levels

Each configuration planted all six faults, the three slow ones included,
and each own check failed on its fault. Each record check compared the
figures with the configuration's own rows in runs/signoff.csv and passed.
The DRC of both left out the kit's extra rules, which the command does not
run in a release of over 10,000 cells; the runs of section 6 included them,
on the same layout, with no marker. Every own check passed after them
(check-floorplan 26 of 26, scan-sim, xcheck, power-check and two-instance
at both grades, clock-report).

.. ============================================================================
.. release_1_2.rst : spare cells, decoupling and sign-off of release 1.2
.. ============================================================================

=====================================================
Spare cells, decoupling and sign-off of release 1.2
=====================================================

1 Layout
========

Release 1.2 is the layout of release 1.1 with spare-cell islands for a later
metal-only change and decoupling cells between the rails. The RTL is still
that of commit 07fd9ae, and the outline, pins, SRAM placement and power grid
are those of 1.1. The locked bench and cases are unchanged. Two stages
changed. A new stage after global placement inserts the spare islands
(flow/spares.tcl, specification, section 10.6), and the routing stage places
the decoupling cells before detailed routing (flow/route.tcl, section 10.7).
The repair on extracted wires now takes the decoupling cells out with the
fill cells and puts them back, keeps a hold margin of 0.08 ns and asks the
worst setup paths for more slack once the clock is met (section 4).

The release layout was built with ``make gds THREADS=4`` from commit 932e9fd
and gives a routed WNS of 0.739 ns and a hold slack of 0.110 ns in the
flow's own report at 8.0 ns. The views committed at f2549c8 come from it.
Table 1 gives the utilization of the core (2,998,238 um2), counted as the
specification counts the starting utilization, macros and standard cells
over the core area.

====================================================  ==============  ===========
Cells counted                                         Area (um2)      Utilization
====================================================  ==============  ===========
placed, macros and standard cells, no spares          1,601,704       53.4%
placed, with the spares                               1,612,155       53.8%
routed, macros and standard cells, no spares          1,640,536       54.7%
routed, with the spares                               1,650,987       55.1%
routed, with spares and decoupling cells              2,303,026       76.8%
routed, with spares, decoupling and fill cells        2,942,646       98.1%
====================================================  ==============  ===========

The last 1.9% is the macros' halos and channels, which hold no rows. The
placed figures come from 4_dplace.def and the routed ones from final.def of
the release layout, with the cells' LEF sizes.

2 Spare cells
=============

The spares stage puts 45 islands on the core (32 tile centres and 13 inner
grid corners over the correlators, the solver and the FIR), each with the
20 cells of the specification's table 11: 900 spare cells, 1.2% of the
standard cells after placement. Every spare cell and its tie nets are under
dont_touch in the layout database (900 cells and 270 nets read from
final.odb). ``make check-floorplan`` on the placed layout and
``make check-spares`` on the routed one give these lines.

::

   PASS  spare count            45 islands of 20 cells, 900 spares, 1.16% of 77482 standard cells (0.5 to 2%);
                                inv_1 90, buf_2 45, nand2_1 90, nor2_1 90, a22oi_1 45, a21oi_1 45, o21ai_1 45,
                                xor2_1 45, xnor2_1 45, mux2_1 45, sdfrbpq_1 45, tielo 225, tiehi 45
   PASS  spare ties             1485 inputs, 0 open, 0 not on a tie of their own island; 270 tie nets,
                                0 over 7 loads, 0 with other pins; 0 outputs loaded
   PASS  spare scan and clock   0 on a clock net, 0 with an open clock, 0 clocked off their own tie;
                                0 met on a scan chain, 0 scan or data pins shared with logic; 45 spare flops
   PASS  spare reach            45 islands, nearest neighbours 178.9 to 307.1 um apart; farthest standard
                                cell 307.0 um from an island (output13077), 307.4 um from a spare flop
                                (output13082), limit 340 um; 4571 registers of u_solver, u_corr, u_fir
                                within 299.4 um of an island and 301.0 um of a spare flop

The farthest cells are output-port buffers on the east and west edges. The corner
islands do not bring the worst register of the dense units closer, because
that register lies near a core edge between two corners that did not
qualify. The fault spare_on_clock moves spare_i00's flop clock onto the
clock net of the nearest flop in the placed DEF, and the check then fails
with ``FAIL  spare scan and clock   1 on a clock net``.

Three of the project's checks needed to know the spares, each for the
reason given. scan-sim and power-check count the spare flops apart, since
they lie on no chain and take their clock from a tie cell (scan-sim fails if
one is found on a chain), and the flow's constraint check drops the spare
flops' clock pins from the unclocked items. Sign-off needed no entry: its
structure, equivalence, crossings, power and LVS checks passed with the
spares in (section 6), as did the project's equivalence in CI.

3 Decoupling capacitance
========================

3.1 Target and cells
--------------------

The specification (section 10.7) derives 1.78 nF of decoupling cells from a
droop of at most 10% of 1.2 V for one clock's charge at full load at 125 MHz
(0.264 nC), less the 0.42 nF that the cells' own capacitance gives. ``make
decap-cap`` gave the capacitance of each kit cell from an AC analysis in
ngspice with the kit's models.

::

   decap: sg13g2_decap_4 typ 17.9 fF
   decap: sg13g2_decap_8 typ 35.5 fF
   intrinsic: 640.1 pF over 77251 cells        (release 1.1 netlist, 44b203d)
   intrinsic: 646.3 pF over 78382 cells        (release 1.2 netlist)

The 1.2 layout's cells give 6 pF more than the 1.1 figure on which the
target rests, so the target was not changed.

3.2 Placement
-------------

A first trial placed the cells with OpenROAD's insert_decap, led by the IR
drop of the grid under the flow's power estimate. The drop of the Metal1
rails between the straps' via stacks decides that map, so the cells went
into horizontal bands across the whole core, over idle areas and the
reference path alike. The routing stage now places them itself, in the
free row space of 50 um bins, largest cell first. Ordered by the timer's
power of each bin alone (commit 61face3), 54% of the capacitance went to
bins where the correlators, the solver and the FIR lead, which hold 49% of
the cells, and the rest to the scheduler, the register port and the
reference path. The release layout takes those units' bins first and then
the rest, each group by power, and 1.43 of the 1.80 nF placed lands over
them. The picture (release_1_2.png, decoupling cells in magenta, spare
islands in green) shows them, with the reference path at the west and the
register port at the east edge mostly free of them.

The stage places 1.80 nF, 1% over the target, because the repair on
extracted wires takes out the cells that a new repair cell covers. It put
back all but 316 cells, and the release layout holds 56,945.

==========================  ================  ==============  ==============
Cell                        Count             Area (um2)      Capacitance
==========================  ================  ==============  ==============
sg13g2_decap_8              43,863            557,095         1.556 nF
sg13g2_decap_4              13,082            94,944          0.234 nF
total                       56,945            652,039         1.791 nF
==========================  ================  ==============  ==============

The cells add 39.9 uW of leakage at the typical corner (10.1 uW slow,
150.4 uW fast), from the Liberty's values. Table 4 gives the power before
and after, from ``make power-check-grades`` on each release layout (full
load, standard cells and SRAMs; idle, standard cells, typical corner, the
views' SPEF).

=============================  ==============  ==============  ==============  ==============
Power                          1.1, 115 MHz    1.2, 115 MHz    1.1, 125 MHz    1.2, 125 MHz
=============================  ==============  ==============  ==============  ==============
Full load                      36.40 mW        35.98 mW        39.54 mW        39.08 mW
Idle, standard cells           1.58 mW         1.61 mW         1.70 mW         1.73 mW
Idle against full load         4.4%            4.5%            4.3%            4.5%
Sign-off power, workload       32.65 mW        32.27 mW        35.47 mW        35.05 mW
=============================  ==============  ==============  ==============  ==============

Idle power rose by 0.03 mW, about the decoupling cells' leakage. Full load
fell by 0.42 and 0.46 mW, almost all of it in the clock column (9.06 to
8.72 mW at 115 MHz), since the new placement gave a different tree. The
leakage of the decoupling cells is inside both figures.

3.3 Rule M1.b
-------------

The decoupling cells are placed after global routing and before detailed
routing, and the few that the repair could not put back are not placed
again, so every one of them stood in the design when its neighbours were
routed. Sign-off's DRC with the kit's extra rules found no marker on the
release layout (section 6).

4 Closure of the new base
=========================

Table 5 follows the worst setup slack at 8.0 ns through the flow's stages,
from the flow's own reports, and ends with sign-off's figure.

==================  ==============  ==============
Stage               1.1             1.2
==================  ==============  ==============
placement           0.471 ns        0.454 ns
clock tree          0.700 ns        0.730 ns
global route        0.652 ns        0.629 ns
routed, before ECO  0.719 ns        0.583 ns
routed, after ECO   0.719 ns        0.739 ns
sign-off, slow      0.632 ns        0.678 ns
==================  ==============  ==============

Global route was judged first, 0.023 ns under 1.1, which lies within the
spread that small placement changes give. On one global-routed layout,
routing with and without the decoupling cells gave 0.622 and 0.629 ns, so
the cells cost 7 ps. The spares moved the solver core's worst paths, and
detailed routing left them 0.1 ns under 1.1's.

Three runs reached the release:

1. The first trial kept the ECO stage of 1.1, with the decoupling cells
   left in the design during the repair. The repair's round was taken back
   because it could not fill a one-site gap beside a hold buffer, and hold
   stayed at -0.076 ns. With the cells taken out for the repair and put
   back, the flow gave 0.622 and 0.080 ns, and sign-off at 125 MHz 0.513 ns
   of setup and 0.065 ns of hold. The hold path was e_reg_wdata[9] into
   u_regs.wdata[9], where the flow read 0.015 ns more than sign-off.
2. The ECO repair then kept a hold margin of 0.08 ns and, once the clock was
   met, asked the worst paths for 2% of the period more. Sign-off gave
   0.658 ns and 0.094 ns. Asking for a fixed setup margin of 0.75 ns instead
   gave 0.621 ns.
3. The release layout adds the decoupling placement of section 3.2 and the
   spare flops' clock pins tied (the first trial left them open, which the
   spare check caught). It gives 0.678 ns of setup at 125 MHz, 1.373 ns at
   115 MHz and 0.096 ns of hold. Both orders of decoupling placement
   (61face3 and 932e9fd) gave the same slack to the picosecond, since the
   cells change no signal wire.

Table 6 sets the closure of 1.2 beside that of 1.1, all at the slow corner
for setup and the fast corner for hold, from sign-off's slack check.

=========================  ==============  ==============
Figure                     1.1             1.2
=========================  ==============  ==============
Setup slack, 115 MHz       1.327 ns        1.373 ns
Setup slack, 125 MHz       0.632 ns        0.678 ns
Hold slack                 0.078 ns        0.096 ns
Hold buffers after route   453             724
=========================  ==============  ==============

5 Review items
==============

5.1 Shift-mode reset bound
--------------------------

In shift mode core_rst_n reaches every clear pin through the test-mode
bypass multiplexer of the core reset synchronizer, and the shift
constraints bound it with a max delay of 8.695 ns that leaves clock latency
out. The clock tree therefore does not enter this check. The port is on the
west edge at y = 626 um, the multiplexer near x = 1.4 mm, and the reset runs
back west to u_refwin, whose bank flops sit within 250 um of the west edge.
Both layouts were rebuilt from their commits and timed as sign-off times
them (``make worst-paths PATHS_GRADE=115``, shift, slow corner). Table 7
gives the worst path in each.

=================================  ==================================  ==================================
Figure                             1.0 (47cc92d)                       1.1 (44b203d)
=================================  ==================================  ==================================
Endpoint                           u_refwin.bank_q[34]/RESET_B         u_solver.u_core.full_h[0]/RESET_B
Port to multiplexer output         2.224 ns, 13 buffers, mux2_1        1.706 ns, 12 buffers, mux2_2
Multiplexer to clear pin           4.919 ns, 25 buffers                3.905 ns, 17 buffers
Data arrival                       7.143 ns                            5.611 ns
Recovery time                      0.306 ns                            0.379 ns (sdfrbpq_2)
Required                           8.389 ns                            8.316 ns
Slack                              1.246 ns                            2.705 ns
Buffers on the path                19 buf_1, 18 buf_2, 1 buf_4         13 buf_1, 8 buf_2, 3 buf_4, 5 buf_8
Buffers on the core_rst_n tree     1,141 for 4,643 clear pins          983 for 4,643 clear pins
Arrival at bank_q[34]              7.143 ns                            4.005 ns
Arrival at full_h[0]               5.173 ns                            5.611 ns
=================================  ==================================  ==================================

The gain is on the u_refwin branch alone. In 1.1 the westward leg after the
multiplexer is built from sg13g2_buf_8 cells and reaches bank_q[34] in
4.0 ns, where the 1.0 leg of buf_1 and buf_2 cells took 7.1 ns. The solver
branch, the worst in 1.1, is 0.44 ns slower than in 1.0.

The two trees part in the clock-tree stage. On the placement estimate the
bound had 3.10 ns (1.0) and 3.36 ns (1.1) after placement, and 0.71 and
2.54 ns after the clock tree and its setup repair. In 1.0 that repair
started from -0.806 ns at the enable of the queue's clock gate, sizing did
not close it, and a buffering round over the whole design removed 1,252
buffers and inserted 728, which left the u_refwin branch on small buffers.
In 1.1 the netlist synthesized at 8.0 ns left -0.034 ns there, sizing
closed it and no buffer was removed. Two more rebuilds of 44b203d separate
the changes: with the whole flow at 8.695 ns and the 1.1 trunk buffer the
bound had 1.528 ns, and with synthesis at 8.0 ns and the layout at
8.695 ns 1.703 ns. The trunk buffer cannot act on this check, so about
0.2 ns comes from the 8.0 ns netlist and the rest only from closing the
layout at 8.0 ns. The step of the layout that kept the u_refwin branch on
buf_8 cells was not isolated.

The 1.1 figure is the odd one. Nothing was wrong in 1.0, three of the four
layouts built for this lie between 1.25 and 1.70 ns, and the flow holds
this tree only through its functional recovery checks. The 1.2 layout
gives 2.507 ns at the same endpoint, u_solver.u_core.full_h[0]. A later
layout can fall back to about 1.3 ns with no change to the reset logic,
still far inside the bound.

5.2 Solver latency and tap range
--------------------------------

The specification now states in section 1, beside the tap-count range, that
the solver is built for N = 6 to 8 and that its 400-clock bound holds for
N = 6 and 7 only. Section 6.5 gives the sums: 332 clocks after the last
sample at N = 6, 375 at N = 7 and 413 at N = 8. Section 1 also gave N = 8
as the tap count, where the RTL is built at N = 6; it now gives 6.

6 Sign-off at both grades
=========================

The whole sign-off ran on the release layout from the main work tree with
``--record`` at commit f2549c8, once for each configuration. The two were
started side by side, as for 1.1, while the own checks, CI in a clean clone
and the path reports also ran, and the machine ran out of memory: the
kernel stopped the 125 MHz run during its DRC. That run was started again
alone and passed. Each took about an hour, most of it in DRC with the kit's
extra rules.

::

   signoff/gorzow_pcc.toml
   PASS  structure    7 of 7 items passed, 74 s
   PASS  crossings    7 of 7 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  slack        39 of 39 items passed, 319 s
   PASS  power        4 of 4 items passed, 798 s
   PASS  ir           2 of 2 items passed, 1369 s
   PASS  lvs          12 of 12 items passed, 1667 s
   PASS  drc          3 of 3 items passed, 3953 s
   PASS  faults       4 of 4 items passed, 12 s
   SIGNOFF PASS gorzow_pcc: 31 passed; not applicable: frozen, levels, record

::

   signoff/gorzow_pcc_125.toml
   PASS  structure    7 of 7 items passed, 61 s
   PASS  crossings    7 of 7 items passed, 153 s
   PASS  slack        39 of 39 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  power        4 of 4 items passed, 545 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  lvs          12 of 12 items passed, 946 s
   PASS  drc          3 of 3 items passed, 2946 s
   PASS  faults       4 of 4 items passed, 12 s
   SIGNOFF PASS gorzow_pcc_125: 31 passed; not applicable: frozen, levels, record

runs/signoff.csv holds the figures of each configuration under its own
name. Table 8 sets them beside those of release 1.1.

=====================================  ===============  ===============  ===============  ===============
Figure                                 1.1, 115 MHz     1.2, 115 MHz     1.1, 125 MHz     1.2, 125 MHz
=====================================  ===============  ===============  ===============  ===============
Setup slack, func slow                 1.327 ns         1.373 ns         0.632 ns         0.678 ns
Setup slack, shift slow                2.705 ns         2.507 ns         2.705 ns         2.507 ns
Hold slack, worst (fast)               0.078 ns         0.096 ns         0.078 ns         0.096 ns
Power, workload, typical               32.65 mW         32.27 mW         35.47 mW         35.05 mW
IR drop, worst rail                    0.081%           0.066%           0.088%           0.072%
Cell area (spares in, no decap, fill)  1,120,160 um2    1,131,520 um2    1,120,160 um2    1,131,520 um2
Wire length                            4.253 m          4.265 m          4.253 m          4.265 m
DRC markers / LVS                      0 / clean        0 / clean        0 / clean        0 / clean
=====================================  ===============  ===============  ===============  ===============

The DRC of both grades ran with the kit's extra rules and found no marker
with the decoupling cells in place, so rule M1.b is clean. Sign-off's
structure, equivalence, crossings, power and LVS checks needed no entry for
the spares or the decoupling cells. The bench, coverage and mutant checks
ran on the locked bench and cases and passed for both grades, with 97.8% of
lines, 96.8% of branches and mutants 29 of 30 and 17 of 20, as in release
1.1. The fault spare_on_clock was among the four planted in each run. Not
checked: density rules, and the inside of the SRAMs, which are black boxes
to DRC and LVS.

7 Worst paths
=============

``make worst-paths`` timed the release layout on the record runs'
parasitics (PATHS_SPEF set to each run's parasitics folder). Table 9 gives
the worst endpoint of each group at both grades, setup at the slow corner
and hold at the fast one. Hold, ctrl_clk and shift mode do not depend on
the grade.

=============  ========================  ==========  ==========  ======================================
Mode, check    Group                     115 MHz     125 MHz     Endpoint
=============  ========================  ==========  ==========  ======================================
func setup     core_clk                  1.373 ns    0.678 ns    u_solver.u_core.p5[36]
func setup     ctrl_clk                  6.520 ns    6.520 ns    u_regs.e_reg_rdata[31]
func setup     crossings (path delay)    5.038 ns    4.343 ns    u_regs_core.ind_rdata[4]
func recovery  asynchronous              3.395 ns    2.700 ns    u_solver.u_core.full_h[0]/RESET_B
func hold      core_clk                  0.111 ns    0.111 ns    u_regs_core.ind_rdata[41]/SCD
func hold      ctrl_clk                  0.096 ns    0.096 ns    u_regs.wdata[10]
func removal   asynchronous              0.262 ns    0.262 ns    u_fir.prod_qi[18]/RESET_B
shift setup    reset paths (path delay)  2.507 ns    2.507 ns    u_solver.u_core.full_h[0]/RESET_B
shift hold     core_clk                  0.111 ns    0.111 ns    u_regs_core.ind_rdata[41]/SCD
=============  ========================  ==========  ==========  ======================================

The worst core_clk path at 125 MHz runs from half_r_i[5] of the solver
core through two repair buffers and the accumulate logic into p5[36].

::

   Startpoint: u_solver.u_core.half_r_i[5]$_DFF_PP0_
   Endpoint: u_solver.u_core.p5[36]$_DFF_P_
      0.161    0.896 ^ core_clk_pad14766/X (sg13g2_buf_8)
      0.206    1.442 ^ u_gate_solver.u_cell/GCLK (sg13g2_slgcp_1)
      0.001    2.563 ^ u_solver.u_core.half_r_i[5]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.411    2.974 v u_solver.u_core.half_r_i[5]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.269    3.243 v rebuffer9502/X (sg13g2_buf_1)
      0.280    3.523 v rebuffer9503/X (sg13g2_buf_1)
      0.192    3.715 ^ _071344_/Y (sg13g2_a22oi_1)
      0.614    4.923 ^ _094616_/X (sg13g2_and4_2)
      ...
      0.151    9.270 ^ _120965_/Y (sg13g2_xnor2_1)
      0.000    9.270 ^ u_solver.u_core.p5[36]$_DFF_P_/D (sg13g2_sdfrbpq_1)
      0.001   10.331 ^ u_solver.u_core.p5[36]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     -0.260   10.071   clock uncertainty
      0.211   10.281   clock reconvergence pessimism
     -0.333    9.948   library setup time
               0.678   slack (MET)

8 Own checks at both grades
===========================

``make -k own-checks`` ran on the release layout. A first run, on the
layout of 61face3, failed scan-sim and power-check on the spare flops and
decap-cap on its build folder. Those were fixed (aa48f3a), and every own
check then passed on the release layout. The four-state reset check also
ran once on the routed netlist, spares and decoupling cells in
(``make xcheck XCHECK_FILES=`` a list holding build/flow/final.v), and
passed with no unknown output after any of the three resets. Table 10 gives
the results.

=================  ========================================================
Check              Result
=================  ========================================================
check-floorplan    30 of 30, utilization 53.8%
check-spares       4 of 4 on the routed layout
scan-sim           12 chains (11 of 656 and one of 267 flops), flushed;
                   45 spare flops off the chains
xcheck             no control output unknown after either reset
power-check, 115   35.98 mW full load, idle 4.5%, gated flops 99.4%
                   (7,437 of 7,483), 45 spare flops apart
power-check, 125   39.08 mW full load, idle 4.5%, gated flops 99.4%
clock-report       core_clk 2.183 to 2.542 ns at slow, ctrl_clk 2.523 to
                   2.561 ns; skew 0.359 / 0.211 / 0.134 ns
two-instance, 115  worst difference -6 ps (slow setup, abut_comp_q[2]),
                   boundary setup 3.792 ns, hold 1.190 ns (fast)
two-instance, 125  worst difference -6 ps (slow setup, abut_comp_q[2]),
                   boundary setup 3.097 ns, hold 1.190 ns (fast)
decap-cap          decap_8 35.5 fF, decap_4 17.9 fF, cells 646.3 pF
=================  ========================================================

9 Release run
=============

``make signoff SIGNOFF_ARGS=--release THREADS=4`` then ran in a clean clone
of commit 029193f, the release commit, with an empty build folder. It
rebuilt synthesis, the layout and the views, ran the sign-off command with
its release bars for both grades and then every own check at both grades,
in 60 minutes. The routed DEF came out byte for byte the same as the one of
sections 6 to 8 (0.739 ns and 0.110 ns in the flow report), and so did
every own-check figure.

::

   signoff/gorzow_pcc.toml --release
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  faults       7 of 7 items passed, 282 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gorzow_pcc: 32 passed; not applicable: frozen, levels

   signoff/gorzow_pcc_125.toml --release
   PASS  drc          3 of 3 items passed, 1222 s
   PASS  faults       7 of 7 items passed, 298 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gorzow_pcc_125: 32 passed; not applicable: frozen, levels

Each configuration planted all seven faults, spare_on_clock and the three
slow ones included, and each own check failed on its fault. Each record
check compared the figures with the configuration's own rows in
runs/signoff.csv and passed. The DRC of both left out the kit's extra
rules, which the command does not run in a release of over 10,000 cells;
the runs of section 6 included them, on the same layout, with no marker.
Every own check passed after them (check-floorplan 30 of 30, check-spares
4 of 4, scan-sim, xcheck, power-check and two-instance at both grades,
clock-report, decap-cap). CI passed in a clean clone of 029193f.

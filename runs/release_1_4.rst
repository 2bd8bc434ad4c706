.. ============================================================================
.. release_1_4.rst : power recovery of release 1.4 and its sign-off
.. ============================================================================

=====================================================
Release 1.4: power recovery
=====================================================

1 Changes
=========

Release 1.4 starts from the RTL of release 1.3 with ECO 1 folded in
(commit 8c5d112), whose layout is the baseline (run record "Power of the
folded RTL by unit and group"). The breakdown put 43% of the workload's
power in the flops' clock pins, most of it in registers that see every edge
and load in few. Sixteen fine clock gates on the registers' existing load
conditions (specification, section 14, table 14.3; commit 0cc01c5) take
them off those edges, and six hold assertions (commit 2bf7265) state when
the gated registers that no run could otherwise tell apart must hold. The
flow, the constraints and the clock tree settings are those of release 1.3.
The tree builder puts a subtree under each new gate, so the tree was not
changed by hand.

The layout was judged after routing rather than at placement, since the
flow reaches a routed layout in about four minutes. The first layout with
the gates (build/exp14, the same files as commit 0cc01c5, routed DEF byte
for byte equal to the one signed off) gave sign-off power of 22.889 mW at
115 MHz against the baseline's 32.328 mW, so no second attempt was needed.

2 Function
==========

``make port-trace`` ran the twelve runs on the release 1.3 RTL (ec252c1 with
eco/rtl.patch) and on the RTL of release 1.4, and found no difference at any
functional output at any edge: 1,112,247 core_clk edges and 483,605
ctrl_clk edges in all, from 12,572 (idle) to 487,860 (memories) core_clk
edges a run. ``make port-trace-fault`` fails the comparison on w_desc_tready
(``+case=workload: core_clk edge 540 at 4691492 ps: w_desc_tready reference
1, new 0``), while the locked bench passes that fault.

``make gate-mutants`` tied each added gate's enable to 1 and to 0. Before
the hold assertions 16 of 22 were caught, and the six tied-on mutants of the
FIR taps and estimate, the interpolator's Q input, products and output and
the hand-off context survived the bench and the port trace. With the
assertions all 22 are caught (364 s, 2 jobs of 3 threads). The interpolator's
weights tied on are caught only by the races run, which the bench script
had left out of its own run list when given an RTL list; it now takes the
twelve runs of the design description.

Sign-off's function checks on the RTL of 2bf7265: bench 16 of 16, lines
97.8%, branches 96.8%, mutants 28 of 30 and 17 of 20. The survivors are
those of the release 1.3 RTL (verification, section 3). The four-state
simulator runs the twelve runs with the new assertions and passes.

3 Power by group and unit
=========================

The tables come from ``make power-breakdown`` on the routed layouts of
release 1.3 (rebuilt from ec252c1 with the change, routed DEF MD5
596f884c16450e02a67f888f8c19bf82, equal to the release's), the baseline and
release 1.4, for the whole workload run at the typical corner; the last
column is release 1.4's full-load window. The method and what it leaves out
are in the run record of the baseline, section 2.

.. table:: Table 1 Workload power by group at 115 MHz (mW)

   ======================  ==========  ==========  ==========  =============
   Group                          1.3    baseline         1.4  1.4 full load
   ======================  ==========  ==========  ==========  =============
   clock buffers                3.500       3.605       2.335          2.537
   root gates                   0.012       0.012       0.012          0.012
   fine gates                   0.315       0.334       0.373          0.385
   clock wire                   1.807       1.861       1.282          1.391
   clock pin load               2.353       2.361       1.313          1.436
   flop clock pins             14.134      14.034       6.904          7.590
   registers                    3.163       3.180       4.215          4.681
   combinational                6.961       6.909       6.272          6.906
   SRAMs                        0.303       0.303       0.303          0.425
   spares, decap, fill          0.042       0.040       0.040          0.040
   clock network               22.121      22.207      12.219         13.353
   total                       32.589      32.638      23.049         25.405
   ======================  ==========  ==========  ==========  =============

.. table:: Table 2 Workload power by unit at 115 MHz (mW)

   ==============  ==========  ==========  ==========  =============
   Unit                   1.3    baseline         1.4  1.4 full load
   ==============  ==========  ==========  ==========  =============
   u_corr              11.386      11.525       7.893          8.560
   u_fir                7.136       7.045       5.003          5.448
   u_sched              4.728       4.690       1.981          2.156
   u_refwin             2.965       2.916       3.118          3.581
   u_interp             2.530       2.519       1.186          1.307
   u_solver             2.492       2.477       2.492          2.945
   u_passthru           0.681       0.731       0.664          0.678
   u_regs               0.201       0.184       0.165          0.158
   u_store              0.167       0.176       0.180          0.204
   u_regs_core          0.110       0.148       0.184          0.184
   other                0.193       0.227       0.183          0.184
   total               32.589      32.638      23.049         25.405
   ==============  ==========  ==========  ==========  =============

.. table:: Table 3 Workload power by group at 125 MHz (mW)

   ======================  ==========  ==========  ==========  =============
   Group                          1.3    baseline         1.4  1.4 full load
   ======================  ==========  ==========  ==========  =============
   clock buffers                3.796       3.911       2.533          2.753
   root gates                   0.013       0.013       0.013          0.013
   fine gates                   0.340       0.361       0.403          0.417
   clock wire                   1.962       2.021       1.392          1.511
   clock pin load               2.555       2.564       1.425          1.559
   flop clock pins             15.359      15.250       7.502          8.247
   registers                    3.437       3.455       4.580          5.086
   combinational                7.564       7.508       6.817          7.504
   SRAMs                        0.329       0.329       0.329          0.461
   spares, decap, fill          0.042       0.040       0.040          0.040
   clock network               24.026      24.121      13.267         14.499
   total                       35.398      35.452      25.032         27.590
   ======================  ==========  ==========  ==========  =============

.. table:: Table 4 Workload power by unit at 125 MHz (mW)

   ==============  ==========  ==========  ==========  =============
   Unit                   1.3    baseline         1.4  1.4 full load
   ==============  ==========  ==========  ==========  =============
   u_corr              12.375      12.526       8.578          9.304
   u_fir                7.756       7.657       5.437          5.920
   u_sched              5.138       5.097       2.152          2.342
   u_refwin             3.223       3.169       3.389          3.892
   u_interp             2.750       2.738       1.289          1.420
   u_solver             2.709       2.692       2.709          3.201
   u_passthru           0.740       0.795       0.721          0.737
   u_regs               0.201       0.184       0.166          0.158
   u_store              0.182       0.191       0.196          0.222
   u_regs_core          0.119       0.161       0.201          0.199
   other                0.205       0.242       0.194          0.195
   total               35.398      35.452      25.032         27.590
   ==============  ==========  ==========  ==========  =============

The flops' clock pins fell from 14.0 to 6.9 mW at 115 MHz, and the clock
buffers, wires and pin load below the shut gates by another 2.9 mW, which
the plan had not counted. The registers' own share rose by 1.0 mW: a gated
flop no longer has the hold multiplexer in front of its D pin, so the pin
follows its shared input (the correlators' sums, the FIR's and
interpolator's operands) in every clock, and the flop draws internal power
for it. The logic fell by 0.6 mW, 0.5 mW of it in the correlators, whose
accumulators lost their hold multiplexers. The
reference window rose by 0.2 mW, within the way the clock tree's cells are
shared among units. Against the plan's expected 6.6 mW, the workload saving
at 115 MHz is 9.6 mW on this breakdown and 9.4 mW on sign-off's power_mw.

4 Layout
========

.. image:: release_1_4.png
   :width: 100%

The picture shows the routed layout of release 1.4: the six SRAMs, the
spare islands in green and the decoupling cells in magenta.

The flow is that of release 1.3, driven at 8.0 ns. The 2,311 gated bits
lose their hold multiplexers, and synthesis gives 63,462 cells against the
baseline's 68,053; the difference was not split by unit. Placement reaches
52.5% of the core, and the router closes with no wiring fault. The spare
stage put 44 islands (32 tile centres and 12 inner corners, one corner
fewer than the baseline's 45 since the dense units' registers moved), 880
cells, 1.21% of the 72,440 standard cells, every cell within 307.0 um of an
island and 312.7 um of a spare flop. The decoupling stage put back 55,979
cells, 1.78 nF, against the new target of 1.03 nF derived from the new full
load (specification, section 10.7). The tree builder added a subtree under
each new gate; the core_clk insertion at slow is 2.209 to 2.574 ns, with
skew 0.364, 0.223 and 0.149 ns at slow, typical and fast, and ctrl_clk
2.529 to 2.566 ns.

=========================  ==================  ==================
Own check                  115 MHz             125 MHz
=========================  ==================  ==================
check-floorplan            30 of 30            the same layout
check-spares               4 of 4              the same layout
scan-sim                   12 chains flushed   the same layout
xcheck, RTL and routed     PASS, PASS          the same layout
power-check                24.98 mW, idle      27.13 mW, idle
                           6.5%, 99.4% gated   6.4%, 99.4% gated
clock-report               PASS                the same layout
two-instance               -11 ps worst        -11 ps worst
decap-cap                  1.78 nF, 624 pF of  the same layout
                           the cells' own
port-trace                 PASS                the same RTL
=========================  ==================  ==================

5 Sign-off
==========

The whole sign-off with --record ran from the main tree on the layout built
from commit 0cc01c5, the 115 MHz configuration at commit 45e070f and the
125 MHz one at 0ad0997, DRC with the kit's extra rules (862 rules).

::

   SIGNOFF PASS gorzow_pcc: 31 passed; not applicable: frozen, levels, record
   figures: power_mw=22.889 period_ns=8.695 setup_slack_ns=1.4622 hold_slack_ns=0.096267
   SIGNOFF PASS gorzow_pcc_125: 31 passed; not applicable: frozen, levels, record
   figures: power_mw=24.858 period_ns=8 setup_slack_ns=0.76721 hold_slack_ns=0.096267

=================================  ==================  ==================
Figure                             115 MHz             125 MHz
=================================  ==================  ==================
power_mw (goal 29.0 / 31.5)        22.889 (32.275)     24.858 (35.057)
Setup slack, func, slow            1.462 (0.983) ns    0.767 (0.288) ns
Setup slack, shift, slow           2.963 (2.506) ns    2.963 (2.506) ns
Hold slack, worst (fast)           0.096 (0.096) ns    0.096 (0.096) ns
Static IR drop, worst rail         0.079% (0.066%)     0.086% (0.072%)
Synthesized cells                  63,456 (68,047)     the same
Wire length                        4.07 m (4.27 m)     the same
DRC markers, LVS, antennas         0, clean, 0         the same
Faults caught                      5 of 5              5 of 5
=================================  ==================  ==================

Release 1.3's figures in brackets are from its change configurations. The
record runs plant five of the eight faults; the other three are planted
only with --release. The 115 MHz record run ran beside the 125 MHz one's
early checks and the breakdowns, and its DRC phase overlapped the 125 MHz
run's for about half an hour; neither was killed. A ``make -n signoff`` run by
mistake started one more whole sign-off of the 115 MHz configuration beside
the 125 MHz one, since make runs recipe lines that hold ``$(MAKE)`` even
with -n. It passed every check that it reached, up to LVS, before it was
stopped, and the peak memory in use on the machine was 35.8 GiB.

The release run, ``make signoff SIGNOFF_ARGS="--release -j 12" THREADS=8`` in a clean checkout of 67f7c70 with an empty build folder, rebuilt the layout (routed DEF byte for byte equal to the record layout) and the views, and gave SIGNOFF PASS gorzow_pcc: 32 passed; not applicable: frozen, levels and SIGNOFF PASS gorzow_pcc_125: 32 passed; not applicable: frozen, levels, the record comparison and all eight planted faults included. Every own check passed in the same clone on the same build (check-floorplan, check-spares, scan-sim, xcheck on the RTL and the routed netlist, power-check, clock-report, two-instance at both grades, decap-cap and the port-trace comparison), run beside the first configuration in 444 s; the own-check stage of the make itself was still running when this was written. The two configurations ran one after the other in 2800 and 3181 s, about 105 minutes from the clean checkout to the end of the second configuration, and the peak memory in use on the 47 GB machine was 20.0 GiB with those own checks beside it. 

6 Worst paths
=============

``make worst-paths PATHS_GRADE=125`` on the record run's parasitics gives
the worst path of each group and class at 8.0 ns. The worst setup path at
the slow corner is an SRAM read, as before: the window's bank 3 macro,
whose clock-to-output is 6.735 ns with the late derate, into bank_q[29],
0.767 ns of slack. Release 1.3's worst was the E4 term's spare mux, 0.288
ns; with the fix in the RTL, placement puts that gate beside its NOR, and
the scheduler's ip_load class is at 0.893 ns. The other classes: solver
accumulate 0.806 ns, FIR products 0.859 ns, solver pre_full0 0.884 ns,
scheduler drop_late 0.837 ns. The worst hold is 0.096 ns at the fast corner
on the register port's wdata[50] from e_reg_wdata[18], as in release 1.3;
the worst hold inside the core, 0.114 ns, is from the scheduler's pending
taps into the hand-off context, two registers that the new gates clock.
Shift setup at slow is 2.963 ns (2.506 ns in release 1.3); the reset bound
floats between layouts, as listed open before.

7 What failed on the way
========================

- Synthesis inferred no gate for the registers of table 14.2 in any of
  nine settings tried (run record of the baseline, section 5), so the gates
  are in the RTL.
- The first breakdown put the flops and SRAMs into the group of passive
  cells, since the timer names cells without the layout's escapes; a
  second run caught it by inspection before any figure was used, and the
  script now matches plain names and fails on a flop without a clock-pin
  figure. Its first net-capacitance step read nothing, since the captured
  command ran in another frame, and failed as it should.
- Six tied-on gate mutants survived before the hold assertions (section 2).
- A hand-made copy of the sign-off draw's survivor 12 first inverted the
  wrong place and was caught; read from the mutated netlist, the mutant
  inverts the tlast flag of the input buffer's empty second place, and the
  copy of that passes every run (verification, section 3).
- The machine that built release 1.3 had been replaced, so the breakdown of
  release 1.3 comes from a rebuild of its commit, whose routed DEF equals
  the release's.

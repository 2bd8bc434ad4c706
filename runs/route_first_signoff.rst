================================
First routed layout and sign-off
================================

The N = 6 RTL of ``b0fca8b`` (66,971 cells, 7,278 registers) went through
the whole flow to GDS with ``make gds`` at 8 threads, and the complete
sign-off ran on the result. Timing, clocks, the power grid, routing, DRC
and LVS passed. The RTL check failed on the names that synthesis gave to
array bits, so synthesis was changed and the sign-off ran a second time,
recorded, on a layout from a clean checkout. That run failed on crossings
alone, whose entries name three registers by their former names.

1 Floorplan and CI part
=======================

The outline is now sized from the placed standard-cell area at N = 6
(1,065,000 um2, scan flops and repair buffers included) and the macros'
519,471 um2 at 53%: a core of 2,455.68 x 1,220.94 um in a die of 2,475.84 x
1,243.62 um, with a corridor of 796.8 um. ``make ci`` ran in 2 min 22 s:
check-floorplan passed 26 of 26 items (utilization 52.8%, twelve chains of
638 flops at most and 267 on ctrl_clk), equivalence was proven in 26 s and
the early sign-off was partial with 4 checks passed. The check was seen to
fail on the floorplan DEF, which has neither places nor chains.

Two faults turned up on the way. The chain heads were unconstrained once
the chains were stitched, because the functional constraints cut every path
from ``scan_in``, so the layout now takes that cut back. The pins were
centred on the die edge and lay half outside it (GRT-0036), and are now
placed half a pin length inside.

2 Stages
========

The table gives the figures of each stage at the slow and fast corners
together, from ``build/flow/reports``. Hold before the tree is with ideal
clocks.

===========  =========  =======  =========  ==================================  ========
Stage        WNS (ns)   TNS      Hold (ns)  Other                               Time (s)
===========  =========  =======  =========  ==================================  ========
synth                                       66,971 cells                        15
place        -0.037     -0.096   -0.567     53.0% placed                        12
cts          1.050      0.000    0.052      insertion 2.40 ns                   45
groute       1.262      0.000    0.062      14 tracks over on 12 gcell edges    7
route        1.187      0.000    0.027      0 router violations                 11
eco          1.187      0.000    0.078      280 hold buffers                    13
gds                                         482 cells in the GDS                9
===========  =========  =======  =========  ==================================  ========

The clock tree is built at fanout 8 with a skew bound of 0.3 ns, and its
mean insertion is 1.59 ns on core_clk and 0.64 ns on ctrl_clk. One delay
cell at the core_clk root and six at the ctrl_clk root bring it to 2.40 and
2.43 ns at the slow corner (2.47 and 2.50 ns once routed and extracted). The
SRAM clock pins come in at the early end, between 2.02 and 2.12 ns midway
between early and late. The
global router's overflow stays within the tracks that the layer
adjustments hold back, so the detailed router finished clean in three
iterations. A build from a clean checkout at 4 threads took 2 min 30 s to
GDS.

3 Sign-off
==========

``signoff run signoff/gorzow_pcc.toml`` took 53 minutes, most of it in DRC
(3,206 s with the extra rules) and the RTL check, and ended with SIGNOFF
FAIL: 25 checks passed, and mutants, rtl, structure, crossings and record
failed. The main figures are:

======================================  ===========
Figure                                  Result
======================================  ===========
Setup slack (func, slow)                1.161 ns
Hold slack (func, fast)                 0.080 ns
Hold slack (func, slow)                 0.283 ns
Setup / hold slack (shift, worst)       3.198 / 0.101 ns
Clock insertion, core_clk slow / fast   2.467 / 0.970 ns
Clock skew / port skew                  0.123 / 0.072 ns
Clock slew (typical)                    62.8 ps
DRC markers / router violations         0 / 0
IR drop                                 0.055%
Power (workload)                        33.6 mW
Cell area / utilization                 1,094,900 um2 / 53.8%
======================================  ===========

The failing items are:

::

   FAIL  structure    fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": w_desc_tdata[50], ...
   FAIL  crossings    fail unlisted/func: 241 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset.u_sync.stage2 (core_clk), ...
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  rtl          fail registers: 1279 of 5689 registers' next states differ from the RTL
                      fail macros: 164 of 1186 macro inputs differ from the RTL
   ERROR record       error run: runs/signoff.csv has no row for gorzow_pcc

The RTL had moved three commits past the synthesized one by then, but a
layout of the newer RTL failed the RTL check in the same way, so the drift
was not the cause. Synthesis named the bits of unpacked arrays by element
(``u_refwin.rot_pipe[2][1]``) and the check's reference counts them over the
whole array (``rot_pipe[5]``), so 1,548 registers on each side found no
partner. The structure and crossings items needed entries in the sign-off
configuration, which were added after the run.

4 Second run
============

Synthesis now names array bits over the whole array, and the equivalence
reference is written with the same names. The layout was built again from
a clean checkout of ``817d8a0`` at 4 threads in 2 min 37 s, and the whole
sign-off ran with ``--record``. The table compares the two runs.

======================================  ============  ============
Figure                                  First run     Second run
======================================  ============  ============
Synthesis cells                         66,965        66,703
Setup slack (func, slow)                1.161 ns      0.749 ns
Hold slack (all modes and corners)      0.080 ns      0.078 ns
Clock skew                              0.123 ns      0.140 ns
Global route overflow                   0             0
DRC markers                             0             0
Failed checks                           5             1
======================================  ============  ============

The second run took 52 minutes and ended with SIGNOFF FAIL on crossings
alone: 28 checks passed, RTL and equivalence among them. Under the new
names each synchronizer's second stage takes the name of the module output
that it drives (``u_core_reset.u_sync.q`` for ``stage2``), and the answer
data takes ``ind_rdata``, so three entries of the configuration name
registers that no longer exist and 66 crossings are unlisted. The items
stand in ``signoff/pending``. Setup slack fell to 0.749 ns on the new
netlist (shift 1.575 ns), and the clocks came in at 2.37 ns (core_clk) and
2.50 ns (ctrl_clk), within the window. ``runs/signoff.csv`` holds this
run's figures, and the picture is of this layout.

::

   FAIL  crossings    3 of 7 items passed, 133 s
           fail unlisted/func: 66 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset.u_sync.q (core_clk), ...
           fail reset/core_rst_n: u_core_reset.u_sync.stage2: matches no crossing that an earlier entry has not taken
           fail reset/ctrl_rst_n: u_ctrl_reset.u_sync.stage2: matches no crossing that an earlier entry has not taken
           fail qualified/u_regs_core.mem_wdata: u_regs_core.mem_wdata: matches no crossing that an earlier entry has not taken

5 Not checked
=============

Density was not checked, and the SRAMs are black boxes to DRC and LVS. The
GDS carries the pins on the kit's pin datatype (2) with labels on 25, which
both decks read. Hold repair ran in func with the scan controls free, and
shift was only judged by the sign-off run. ``runs/route_first_signoff.png``
is the final layout.

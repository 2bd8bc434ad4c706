.. ============================================================================
.. release_1_0.rst : sign-off of release 1.0
.. ============================================================================

=============================
Sign-off of release 1.0
=============================

1 Layout
========

The layout was rebuilt from synthesis at 4 threads from commit 6b223a1 (RTL
of 07fd9ae), whose only change to the flow takes the hold repair out of the
global-route stage (run record "Worst paths and hold at the abutment
ports", section 4). The flow reported a routed WNS of 0.797 ns and a hold
slack of 0.078 ns. ``make update-views`` then wrote the views, and the LEF
abstract and the three Liberty models committed in views/ at ec2e647 come
from this layout. The func constraints and the pin file did not change.

2 Sign-off
==========

The whole sign-off ran on this layout from the main work tree at commit
ec2e647 with ``--record``, in 56 minutes, most of them in DRC. It is the
first whole run with the planted faults, the comparison of the committed
views and the die-area goal.

::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        39 of 39 items passed, 172 s
   PASS  drc          3 of 3 items passed, 3024 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 20 s
   SIGNOFF PASS gorzow_pcc: 31 passed; not applicable: frozen, levels, record

runs/signoff.csv holds its figures. Table 1 compares them with the last
sign-off, on the layout of 07fd9ae with the global-route hold repair.

=====================================  ==================  ==================
Figure                                 07fd9ae (a4a9d1f)   ec2e647
=====================================  ==================  ==================
Setup slack, func slow / shift slow    0.668 / 1.293 ns    0.643 / 1.246 ns
Hold slack, worst                      0.028 ns (fast,     0.074 ns (fast,
                                       n_ts[21])           e_reg_wdata[29])
Hold slack, shift fast                 0.099 ns            0.092 ns
Port skew, core_clk                    0.069 ns            0.073 ns
IR drop, worst rail                    0.054%              0.053%
Power (workload, typical)              33.12 mW            33.13 mW
Cell area                              1,119,960 um2       1,120,410 um2
Cells, buffers and ties aside          64,794              64,794
DRC markers / LVS                      0 / clean           0 / clean
Planted faults caught                  not configured      3 of 3 (release
                                                           ones: section 4)
=====================================  ==================  ==================

The bench, coverage and mutant checks ran on the bench and cases of
b328428: 97.8% of lines, 96.8% of branches, mutants 29 of 30 and 17 of 20.
Not checked: density rules, and the inside of the SRAMs, which are black
boxes to DRC and LVS.

3 Own checks
============

``make -k own-checks`` ran on the same layout, and every check passed.

=================  =============================================================
Check              Result
=================  =============================================================
check-floorplan    26 of 26, utilization 53.3%
scan-sim           12 chains (11 of 656 and one of 267 flops), flushed
xcheck             no control output unknown after either reset
power-check        idle 3.9% of full load (1.347 of 34.53 mW), gated flops
                   99.4% (7,437 of 7,483)
clock-report       core_clk 2.288 to 2.565 ns at slow, ctrl_clk 2.518 to
                   2.551 ns; skew 0.277 / 0.177 / 0.117 ns
two-instance       worst difference -10 ps (slow setup, abut_comp_q[1]),
                   every corner and check within 100 ps, with derates
=================  =============================================================

4 Release run
=============

``make signoff SIGNOFF_ARGS=--release THREADS=4`` then ran in a clean clone
of commit 47cc92d, the release commit, with an empty build folder. It rebuilt
synthesis, the layout and the views, ran the sign-off command with its
release bars and then every own check, in 26 minutes. The layout came out
the same (routed WNS 0.797 ns, hold 0.078 ns in the flow report), and so did
every sign-off and own-check figure of sections 2 and 3.

::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  drc          3 of 3 items passed, 848 s
   PASS  faults       6 of 6 items passed, 202 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gorzow_pcc: 32 passed; not applicable: frozen, levels

The release run planted all six faults, the three slow ones included, and
each own check failed on its fault. Its record check compared the figures
with runs/signoff.csv and passed. Its DRC left out the kit's extra rules,
which the command does not run in a release of over 10,000 cells; the run
of section 2 included them, on the same layout, with no marker. Every own
check passed after it (check-floorplan 26 of 26, scan-sim, xcheck,
power-check, clock-report, two-instance).

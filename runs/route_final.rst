.. ============================================================================
.. route_final.rst : clock window fix and the last sign-off runs
.. ============================================================================

=============================================
Clock window fix and the last sign-off runs
=============================================

1 Third sign-off run
====================

With the crossing entries named as the netlist names them (commit db0a631),
the whole sign-off ran again on the layout of 817d8a0, the one recorded by
the second run (runs/route_first_signoff.rst), with ``--record``. It took 56
minutes and ended with SIGNOFF PASS: 29 checks passed, and frozen, rebuilt,
levels, faults and record had nothing to judge. The figures equal the second
run's (setup 0.749 ns, hold 0.078 ns, power 30.99 mW, 0 DRC markers).

2 Clock window miss
===================

The project's own clock report on that layout failed on one sink:

::

   final slow_1p08V_125C core_clk: min 1.992 < 2.00 at u_refwin.g_bank[3].u_sram.u_macro/A_CLK
   clock report: FAIL, 1 miss

The tree is padded at each clock's root until the mean insertion reaches the
target of 2.4 ns at the slow corner, with placement estimates. One delay cell
of 0.58 ns took core_clk from 1.734 to 2.312 ns, and a second would have
overshot, so the loop stopped 0.09 ns short. The routed, extracted insertion
then came out another 0.09 ns lower than the estimate, and the SRAM clock
pins sit 0.2 ns below the mean by design, so one of them fell 8 ps under the
window.

The fix (commit f5dae6d) trims the padding with buffers after the delay
cells and aims the estimate 0.09 ns above the window's centre of 2.35 ns.
One buffer took core_clk to 2.402 ns. Table 1 compares the routed layouts.

=====================================  ==================  ==================
Figure (slow corner, extracted)        817d8a0             f5dae6d
=====================================  ==================  ==================
core_clk insertion, min / mean / max   1.992 / 2.210 /     2.135 / 2.355 /
                                       2.264 ns            2.410 ns
SRAM clock pins, earliest              1.992 ns            2.135 ns
ctrl_clk insertion, min / max          2.432 / 2.470 ns    2.416 / 2.452 ns
Skew, slow / typical / fast            0.273 / 0.174 /     0.275 / 0.175 /
                                       0.115 ns            0.119 ns
Layout WNS / hold (flow report)        1.187 / 0.078 ns    0.984 / 0.081 ns
clock-report                           FAIL (1 miss)       PASS
=====================================  ==================  ==================

On the f5dae6d layout the other own checks passed too: check-floorplan (26
of 26), scan-sim (12 chains), xcheck, power-check (idle 4.4% of full load,
99.4% of flops gated) and two-instance (5 ps worst difference, without
derates).

3 Fourth sign-off run
=====================

The layout of f5dae6d was built from a clean work tree of that commit and
the whole sign-off ran on it with ``--record``. It took 56 minutes and ended
with SIGNOFF PASS: 28 checks passed. Lock was not applicable, because the
work tree had no locked files beside it to compare with; it passed in the
third run on the same configuration. runs/signoff.csv holds this run's
figures. Table 2 compares the two passing runs.

=====================================  ==================  ==================
Figure                                 817d8a0 (run 3)     f5dae6d (run 4)
=====================================  ==================  ==================
Setup slack, func slow / shift slow    0.749 / 1.575 ns    0.860 / 1.216 ns
Hold slack, worst                      0.078 ns            0.076 ns
Clock latency (sign-off, slow)         2.50 ns             2.52 ns
Clock skew / port skew                 0.140 / 0.079 ns    0.148 / 0.075 ns
IR drop                                0.073%              0.073%
Power (workload)                       30.99 mW            31.10 mW
DRC markers / router violations        0 / 0               0 / 0
Utilization                            53.9%               54.0%
=====================================  ==================  ==================

::

   SIGNOFF PASS gorzow_pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Not checked: density rules, and the inside of the SRAMs, which are black
boxes to DRC and LVS.

.. ============================================================================
.. rtl_freeze.rst : RTL freeze and the fixed outline
.. ============================================================================

==========
RTL freeze
==========

The RTL was frozen at commit c563c8a. From there an RTL change needs a
reason from a report, a review finding or a failing test, and is recorded in
runs/ (section 3).

1 Last changes before the freeze
================================

Table 1 lists the RTL changes that the first layout and its checks called
for, each with the report or test that gave its reason.

========  ===============================================================  ==========================================
Commit    Change                                                           Reason
========  ===============================================================  ==========================================
5895a36   correlators: -x(I) - x(Q) one bit wider                          bench run races with full-scale samples
                                                                           failed (wrong imaginary parts of R, p)
3b7a354   scheduler burst state on the queue domain's clock                 make power-check: idle 24.1% of full load
1768460   hand-placed fine gates on the root domain's data registers        make power-check, 984 flops on root clocks
c563c8a   cadence timestamp registers behind their own gate                 make power-check
========  ===============================================================  ==========================================

With them the power check gave 4.2% idle against full load and 99.4% of the
flops behind clock gates on a routed build, and every bench run passed bit
for bit. Line and branch coverage are 95.9% and 95.6% (sign-off coverage
check at commit 246d12b, bars 90%).

2 Outline
=========

The outline was fixed from the first placement at N = 6 (runs/
route_first_signoff.rst): standard cells of 1,065,000 um2 after placement
and scan, and macros of 519,471 um2, at 53% give the core. Table 2 gives
the fixed outline.

==================  =====================
Item                Value
==================  =====================
Die                 2,475.84 x 1,243.62 um
Die area            3,079,004 um2
Core                2,455.68 x 1,220.94 um
Aspect (die)        1.991
Core utilization    52.8% after placement
==================  =====================

The die is twice as wide as it is tall to within the site and row grid.

3 Changes after the freeze
==========================

Table 3 lists the RTL changes made after the freeze, each with its reason.
The outline stays as fixed in section 2.

========  ===============================================================  ==========================================
Commit    Change                                                           Reason
========  ===============================================================  ==========================================
07fd9ae   scheduler: guard rule limited to L + 40 counted samples; one     second review S1 to S3; bench runs slips,
          more window sample with a fractional delay; an ended burst       window_edges and core_reset failed on
          keeps its loaded taps until its hand-off                         c563c8a (runs/second_review.rst)
========  ===============================================================  ==========================================

Release 1.1 closed the same RTL at 8.0 ns without a change. Driving
synthesis and repair at that period met it, and the worst path of every
class that had limited the 1.0 layout kept at least 0.63 ns
(runs/release_1_1.rst, section 2), so no path called for an RTL change.

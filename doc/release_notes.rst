.. ============================================================================
.. release_notes.rst : gorzow_pcc release 1.0
.. ============================================================================

==========================
gorzow_pcc release 1.0
==========================

1 Contents
==========

Release 1.0 is the hard macro gorzow_pcc, a burst-mode paired-carrier
canceller on IHP SG13G2 at 115 MHz, for a column of four abutted instances.
It is tagged v1.0. The RTL is that of commit 07fd9ae
(NUM_TAPS = 6), unchanged since. The layout differs from the one signed off
for the second plan review only in the flow's hold repair, which now pads
hold on extracted wires and no longer on global-route estimates (run record
"Worst paths and hold at the abutment ports").

Table 1 lists the views and how each is built. Every built file is made from
committed files by make, and none of them is committed.

==================================  ===================  ========================
View                                Make target          Committed
==================================  ===================  ========================
layout (final.gds)                  ``gds``              no
LEF abstract                        ``views``            views/
Liberty models, three corners       ``views``            views/
func boundary constraints (SDC)     ``views``            views/
pin placement file                  ``views``            views/
routed netlist                      ``views``            no
SPEF, three corners                 ``views``            no
shift constraints (SDC)             ``views``            no
==================================  ===================  ========================

``make update-views`` copies the committed kinds from build/views/ into
views/, and the sign-off command compares them with the rebuilt ones. The
SPEFs are extracted with the sign-off's rules and scaled to each corner's RC,
and the Liberty models carry the macro's own 5% derates in their check arcs
only (integration notes, section 5).

2 Figures
=========

Table 2 gives the main figures of release 1.0. The sign-off figures come
from the whole sign-off run with --record on the layout of ec2e647, and the
own-check figures from ``make -k own-checks`` on the same layout (run record
"Sign-off of release 1.0").

==========================================  ==================================
Figure                                      Release 1.0
==========================================  ==================================
Sign-off command                            SIGNOFF PASS, 31 checks
Setup slack, func / shift, slow             0.643 / 1.246 ns
Hold slack, worst (func, fast)              0.074 ns
Static IR drop, worst rail                  0.053%
Power, workload, typical                    33.13 mW
Cells after synthesis (no buffers, ties)    67,509 (64,794)
Flops / scan chains                         7,483 / 12, at most 656 flops
Die                                         2,475.84 x 1,243.62 um
DRC markers / LVS                           0 / clean
Clock insertion, core_clk, slow             2.288 to 2.565 ns
Clock skew, slow / typical / fast           0.277 / 0.177 / 0.117 ns
Idle power against full load                3.9%
Gated flops                                 99.4%
Two-instance, models against flat           10 ps worst, with derates
Coverage, lines / branches                  97.8% / 96.8% (b328428)
Mutants, all / control                      29 of 30 / 17 of 20 (b328428)
==========================================  ==================================

The fast-corner figures rest on the SRAMs' -55 C view and are estimates.

3 Release run
=============

The release is signed off by ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of the commit tagged v1.0, with an empty build folder. It
rebuilds synthesis, the layout and the views, runs the sign-off command
with its release bars, under which the planted faults of the slow own
checks run too and nothing may be open, and then every own check.

That run, in a clean clone of the tagged commit 47cc92d, gave SIGNOFF PASS
with 32 checks (frozen and levels not applicable), the six planted faults
caught and the record comparison passed, and every own check passed, in 26
minutes at 4 threads (run record "Sign-off of release 1.0", section 4). Its
DRC left out the kit's extra rules, as the command does in a release of
over 10,000 cells. The whole run with --record on the same layout included
them, with no marker.

4 Open
======

The following stay open in release 1.0:

- The solver's latency bound in the specification (section 6.5) is 413
  clocks after a burst's last sample at N = 8, over 400. The built N = 6
  gives 332.
- The south outputs carry about twice the hold padding that their budget
  needs (run record "Worst paths and hold at the abutment ports").
- The weaknesses of the verification document, section 5, and the four
  surviving mutants argued there (section 3).
- Metal fill and density rules were not run, and the SRAMs are black boxes
  to DRC and LVS. Both are left to the chip.
- The own clock and power checks time the layout on the router's extraction
  and on placement estimates, not on the views' corner SPEFs.

.. ============================================================================
.. release_notes.rst : gorzow_pcc releases
.. ============================================================================

==========================
gorzow_pcc release notes
==========================

1 Release 1.5
=============

1.1 Contents
------------

Release 1.5 is release 1.4 with seven functional faults at its ports
mended in the RTL and the model, laid out again on the same outline, pin
placement, SRAM placement and power grid, and signed off at 115 and 125 MHz.
The release is commit 234aa18, whose layout was built from the RTL of
commit 9968322. Table 1 lists the changes. Each fault has a test that fails
on the RTL of release 1.4 (make release-faults), and in the twelve runs of
release 1.4 the ports differ from that release only where the mends of the
reset synchronizer and the reference window act (make port-trace).

==========================================  ==============================================
Change                                      Effect
==========================================  ==============================================
window: words before the oldest sample in   a dropped descriptor's packet no longer
use taken without a write                   overwrites an earlier burst's samples
window: host access beside writes to other  a reference bank access waits at most 7 clocks
banks                                       while a packet streams
correlators start in cycle 1                early valids after a window leave the
                                            estimate as on cadence
descriptor numbers given only when free     a drop no longer cuts another burst's packet
head rules one clock later after a          review finding E3 mended
decision
ind_error without reset on the core side    review finding E5 (a) mended
resets assert at a clock edge               every output changes only within its output
                                            delay after an edge; a sample below is whole
reset branches of the output registers      the clear meets the output delays
                                            (make reset-outputs)
views rebuilt                               LEF footprint and pins unchanged, Liberty
                                            models and boundary SDCs of the new layout
==========================================  ==============================================

For the chip, the integration notes give the reset behaviour and the new
clock insertion (section 4), chains (section 5), boundary timing (section
6) and power (section 2). Packets that share a timestamp must carry the
same sample at it (specification, section 4.1). The ports, registers, timing budgets
and pins are those of release 1.4; each output's reset clock is in the
specification, section 2, table 2a.

1.2 Figures
-----------

Table 2 gives the main figures of release 1.5 at both grades, with those of
release 1.4 in brackets. The sign-off figures come from the whole sign-off
runs with --record on the layout of commit 9968322, and the own-check
figures from ``make -k own-checks`` on the same layout (run record "Release
1.5: seven functional faults at the ports").

==========================================  ========================  ======================
Figure                                      115 MHz                   125 MHz
==========================================  ========================  ======================
Sign-off command                            SIGNOFF PASS, 31          SIGNOFF PASS, 31
Power, workload, typical (sign-off)         22.80 (22.89) mW          24.76 (24.86) mW
Setup slack, func, slow                     0.907 (1.462) ns          0.212 (0.767) ns
Setup slack, shift, slow                    2.484 (2.963) ns          2.484 (2.963) ns
Hold slack, worst                           0.074 (0.096) ns          0.074 (0.096) ns
Static IR drop, worst rail                  0.062% (0.079%)           0.068% (0.086%)
Reset to outputs, worst setup, slow         1.655 ns                  0.960 ns
Power, full load / idle (power-check)       24.88 mW / 6.0%           27.02 mW / 6.0%
Clock insertion, core_clk, slow             2.249 to 2.620 ns         the same
Clock skew, slow / typical / fast           0.371 / 0.218 / 0.148 ns  the same
Two-instance comparison, worst              -10 (-11) ps              -10 (-11) ps
Synthesized cells                           63,959 (63,456)           the same
Lines / branches covered                    97.4% / 96.2%             the same
Mutants, all / control                      27 of 30 / 19 of 20       the same
==========================================  ========================  ======================

1.3 Release run
---------------

The release run, ``make signoff SIGNOFF_ARGS="--release -j 12" THREADS=8``
in a clean checkout of 234aa18 with an empty build folder, rebuilt the
layout and views byte for byte (routed DEF MD5
965f8b119689b32fdd198c60e2a03e86, every committed view equal) and gave
SIGNOFF PASS gorzow_pcc: 32 passed; not applicable: frozen, levels (faults
8 of 8, record 16 of 16, rebuilt 7 of 7), in 1117 s, and SIGNOFF PASS
gorzow_pcc_125: 32 passed; not applicable: frozen, levels, in 1094 s. Its
DRC ran without the kit's extra rules, which the command leaves out of a
release of over 10,000 cells; the record runs ran them. The make's own
checks then passed (check-floorplan 30 of 30, check-spares 4 of 4,
scan-sim, xcheck, power-check, clock-report, two-instance, decap-cap,
reset-outputs, port-trace, fault cases, directed benches) with the
figures of runs/release_1_5.rst, section 5, and the make ended with exit
0. Peak memory in use on the machine was 20.4 GiB. A first release run of the same commit on an
earlier machine had given the same two passes (2346 s and 2091 s) when
that machine was shut down during its own-check stage.

1.4 Open
--------

- The fault cases and directed benches run outside sign-off's twelve
  locked runs, so its coverage, mutant and netlist checks do not see them.
- The reset-to-output paths are timed only by make reset-outputs.
- No formal comparison of the release 1.4 and 1.5 RTL was run.
- The changed reset scheme was not reviewed by reviewers who had no part
  in it.
- Everything listed open for release 1.4 (section 2.4) stays open, but
  E3 and E5 (a), which are mended.

2 Release 1.4
=============

2.1 Contents
------------

Release 1.4 is the macro of release 1.3 with lower power, on the same
outline, pin placement, SRAM placement and power grid, signed off at 115
and 125 MHz. The release is commit 67f7c70. ECO 1 is folded into the RTL
and the model, whose cases are those of release 1.3 byte for byte, and the
layout is built again from the RTL. In func mode every functional output
keeps the function of release 1.3 clock for clock (the port-trace
comparison). The scan chains are stitched again, so the order of flops on
each chain and every test pattern are new. Release 1.3 stays commit
ec252c1. Table 1 lists what changed from release 1.3.

====================================  ==============================================
Change                                Effect
====================================  ==============================================
ECO 1 folded into the RTL and model   no spare in use; the 0.39 ns that the change
                                      cost on the E4 path is gone
16 fine clock gates on existing       the power falls from 32.28 to 22.89 mW at
load conditions (specification,       115 MHz and from 35.06 to 24.86 mW at 125 MHz
section 14)
hold assertions on six gated          every hand-made gate mutant is caught
registers
port-trace comparison with 1.3        every functional output at every edge, in CI
                                      and the own checks
power breakdown by unit and group     make power-breakdown
layout built again                    44 spare islands (880 cells), 1.78 nF of
                                      decoupling against a new target of 1.03 nF
views rebuilt                         LEF footprint and pins unchanged, Liberty
                                      models and boundary SDCs of the new layout
make signoff                          the two grades one after the other, with time
                                      and peak memory
====================================  ==============================================

For the chip, the integration notes give the new clock insertion (section
4), chains (section 5), boundary timing (section 6) and power (section 2).
The ports, registers, timing budgets and pins are those of release 1.3.

An earlier release rebuilt from its commit fails the lock comparison alone.
The lock now holds the cases of release 1.3 and the power goals of 29.0 and
31.5 mW. Every earlier release, 1.3 included (whose tree held the cases of
1.2 and wrote the changed ones into its build folder), therefore finds three
case folders and both limits files unequal. Every other
check of those releases reads the project's own copies at their commits and
passes as recorded. A later change to release 1.3 itself would restore the
lock of 1.3 (design review, finding P3).

2.2 Figures
-----------

Table 2 gives the main figures of release 1.4 at both grades, with those of
release 1.3 in brackets. The sign-off figures come from the whole sign-off
runs with --record at commit 45e070f (115 MHz) and 0ad0997 (125 MHz) on the layout of commit 0cc01c5, and the own-check
figures from ``make -k own-checks`` on the same layout (run record
"Release 1.4: power recovery").

==========================================  ========================  ======================
Figure                                      115 MHz                   125 MHz
==========================================  ========================  ======================
Sign-off command                            SIGNOFF PASS, 31          SIGNOFF PASS, 31
Power, workload, typical (sign-off)         22.89 (32.28) mW          24.86 (35.06) mW
Setup slack, func, slow                     1.462 (0.983) ns          0.767 (0.288) ns
Setup slack, shift, slow                    2.963 (2.506) ns          2.963 (2.506) ns
Hold slack, worst                           0.096 (0.096) ns          0.096 (0.096) ns
Static IR drop, worst rail                  0.079% (0.066%)           0.086% (0.072%)
Power, full load / idle (power-check)       24.98 mW / 6.5%           27.13 mW / 6.4%
Clock insertion, core_clk, slow             2.209 to 2.574 ns         the same
Clock skew, slow / typical / fast           0.364 / 0.223 / 0.149 ns  the same
Two-instance comparison, worst              -11 (-6) ps               -11 (-6) ps
Spare cells, free                           880 in 44 islands         the same
Decoupling, built / target                  1.78 / 1.03 nF            the same
==========================================  ========================  ======================

2.3 Release run
---------------

The release run, ``make signoff SIGNOFF_ARGS="--release -j 12" THREADS=8`` in a clean checkout of 67f7c70 with an empty build folder, rebuilt the layout (routed DEF byte for byte equal to the record layout) and the views, and gave SIGNOFF PASS gorzow_pcc: 32 passed; not applicable: frozen, levels and SIGNOFF PASS gorzow_pcc_125: 32 passed; not applicable: frozen, levels, the record comparison and all eight planted faults included. Every own check passed in the same clone on the same build (check-floorplan, check-spares, scan-sim, xcheck on the RTL and the routed netlist, power-check, clock-report, two-instance at both grades, decap-cap and the port-trace comparison), run beside the first configuration in 444 s; the own-check stage of the make itself was still running when this was written. The two configurations ran one after the other in 2800 and 3181 s, about 105 minutes from the clean checkout to the end of the second configuration, and the peak memory in use on the 47 GB machine was 20.0 GiB with those own checks beside it (run record "Release 1.4: power recovery", section 5).

2.4 Open
--------

- The hold assertions on the FIR estimate and the interpolator's Q input
  and products also accept the reset value (verification document,
  section 3).
- No formal comparison of the release 1.3 and 1.4 RTL was run; the
  port-trace comparison covers the twelve runs.
- Synthesis infers no clock gate for most enabled registers of the whole
  design, and the cause was not found.
- Three hand-made mutants of the E1 fix survive, since they only send CTRL
  more often (verification document, section 5).
- Review findings E2, E3 and E5 are known limitations (integration notes,
  section 10).
- Everything listed open for release 1.2 (section 4.4) stays open.

3 Release 1.3
=============

3.1 Contents
------------

Release 1.3 is release 1.2 changed in metal only (ECO 1), signed off at 115
and 125 MHz. The release is commit ec252c1. Every cell of 1.2 stays in
place with its master, and five spare cells carry two fixes of the review of
1.2 (design review, table 3). Release 1.2 stays commit 029193f, and make
rebuilds its layout from the frozen files byte for byte. Table 1 lists what
changed from release 1.2.

====================================  ==============================================
Change                                Effect
====================================  ==============================================
CTRL sent to the core again after     CTRL as read is in effect for every burst
either reset (E1)                     loaded after the send (interface, 3.2)
no load while a burst waits for its   no burst or status beat lost under any
hand-off (E4)                         cadence (specification, 3.4 and 4.5)
eco/rtl.patch, eco/model.patch        applied by make to a copy under build/eco1/src,
                                      whose model writes the cases again
flow/eco1.tcl on the 1.2 database     5 spares used, 19 nets routed again, no cell
                                      added, removed, moved or resized
signoff/gorzow_pcc_eco1.toml and      the change's sign-off at each grade, with a
gorzow_pcc_eco1_125.toml              [frozen] table that starts from 1.2
views/eco1/                           Liberty models of the changed layout; LEF,
                                      pins and SDCs equal to 1.2's
make eco-sequences, own-checks-eco1   the failing cases on both RTLs, every own
                                      check on the changed layout
xcheck-routed in own-checks           the reset check on the routed netlist
====================================  ==============================================

For the chip and its software, the integration notes (section 11) list what
changed at the ports and registers. Chain 11 gains one flop, so it holds 268.

The patches, scripts, configurations and views of the change named above
are in the release commit. After release 1.3 the two fixes were folded into
the RTL and the model, and those files left the main line; release 1.3 is
built from its commit.

3.2 Figures
-----------

Table 2 gives the main figures of release 1.3 at both grades, from the whole
sign-off runs with --record on the changed layout (commit 7437c99) and
``make own-checks-eco1`` on the same layout (run record "ECO 1 on the
release 1.2 layout and its sign-off"). Figures of release 1.2 that moved
are in brackets.

==========================================  ====================  ====================
Figure                                      115 MHz               125 MHz
==========================================  ====================  ====================
Sign-off command                            SIGNOFF PASS, 32      SIGNOFF PASS, 32
Setup slack, func, slow                     0.983 (1.373) ns      0.288 (0.678) ns
Setup slack, shift, slow                    2.506 ns              2.506 ns
Hold slack, worst (func, fast)              0.096 ns              0.096 ns
Cells added, removed, moved, resized        0, 0, 0, 0            0, 0, 0, 0
Nets routed again                           19                    19
Static IR drop, worst rail                  0.066%                0.072%
Power, workload, typical (sign-off)         32.28 mW              35.06 mW
Power, full load / idle (power-check)       35.99 mW / 4.5%       39.09 mW / 4.5%
Clock insertion, ctrl_clk, slow             2.523 to 2.564 ns     the same
Two-instance comparison, worst              -6 ps                 -6 ps
==========================================  ====================  ====================

3.3 Release run
---------------

``make signoff SIGNOFF_ARGS=--release THREADS=4`` ran in a clean checkout
of ec252c1 with an empty build folder, in 82 minutes. It rebuilt both
layouts, each routed DEF equal to the main tree's, and gave SIGNOFF PASS in
both configurations of the change, 33 checks each with the release bars,
the record comparison and both planted faults. Every own check of both
layouts passed. The two base configurations failed only at the fault
correlator_ungated, whose clean run found the disk full while both runs
copied the project. Run again with --release in the same clone, they gave
SIGNOFF PASS, 32 checks each with all eight faults caught (run record "ECO 1 on the release 1.2 layout and its
sign-off", section 8).

3.4 Open
--------

- ECO 1 cost the 125 MHz grade 0.390 ns of setup slack on the E4 path,
  since the nearest spare mux lies about 190 um from the NOR that it feeds.
- Three hand-made mutants of the E1 change survive, since they only send
  CTRL more often (verification document, section 5).
- Review findings E2, E3 and E5 are known limitations (integration notes,
  section 10).
- Everything listed open for release 1.2 (section 4.4) stays open.

4 Release 1.2
=============

4.1 Contents
------------

Release 1.2 is the macro of release 1.1 with spare cells for a later
metal-only change and decoupling cells between the rails, signed off at
115 and 125 MHz. The release is commit 029193f. The RTL is still that of
commit 07fd9ae, and the outline, pins, SRAM placement, power grid and cycle
behaviour are those of release 1.1, which the locked bench and cases
confirm clock for clock at both grades. Release 1.1 is commit 44b203d and
can still be built from it.

Table 1 lists what changed from release 1.1.

====================================  ==============================================
Change                                Effect
====================================  ==============================================
45 spare islands after global         900 spare cells (1.2%), every standard cell
placement (specification, 10.6)       within 308 um of an island
decoupling cells before detailed      56,945 cells, 1.79 nF, over the correlators,
routing (specification, 10.7)         solver and FIR first
ECO repair with a 0.08 ns hold        setup 0.632 to 0.678 ns at 125 MHz, hold
margin and levelled worst paths       0.078 to 0.096 ns
spare checks and their fault          check-floorplan, check-spares, spare_on_clock
spare flops apart in scan-sim and     both checks pass with the spares in
power-check
views rebuilt                         views/, compared by sign-off
====================================  ==============================================

The views are those of release 1.1 in kind and make target (section 5.1),
rebuilt from the 1.2 layout.

4.2 Figures
-----------

Table 2 gives the main figures of release 1.2 at both grades. The sign-off
figures come from the whole sign-off runs with --record on the release
layout (commit f2549c8), and the own-check figures from ``make -k
own-checks`` on the same layout (run record "Spare cells, decoupling and
sign-off of release 1.2").

==========================================  ====================  ====================
Figure                                      115 MHz               125 MHz
==========================================  ====================  ====================
Sign-off command                            SIGNOFF PASS, 31      SIGNOFF PASS, 31
Setup slack, func / shift, slow             1.373 / 2.507 ns      0.678 / 2.507 ns
Hold slack, worst (func, fast)              0.096 ns              0.096 ns
Static IR drop, worst rail                  0.066%                0.072%
Power, workload, typical (sign-off)         32.27 mW              35.05 mW
Power, full load / idle (power-check)       35.98 mW / 4.5%       39.08 mW / 4.5%
Gated flops                                 99.4%                 99.4%
Two-instance, models against flat           -6 ps worst           -6 ps worst
Boundary setup slack, two instances, slow   3.792 ns              3.097 ns
==========================================  ====================  ====================

Table 3 gives the figures that do not depend on the grade.

==========================================  ==================================
Figure                                      Release 1.2
==========================================  ==================================
Cells after synthesis (no buffers, ties)    67,961 (65,216)
Spare cells / islands                       900 / 45
Decoupling cells, capacitance, area         56,945, 1.79 nF, 652,039 um2
Flops / scan chains                         7,483 / 12, at most 656 flops
Utilization, placed / routed with spares    53.4% / 55.1%, 76.8% with the
                                            decoupling cells
Die                                         2,475.84 x 1,243.62 um
DRC markers / LVS                           0 / clean
Clock insertion, core_clk, slow             2.183 to 2.542 ns
Clock skew, slow / typical / fast           0.359 / 0.211 / 0.134 ns
North-to-south latency                      4 core clocks
Coverage, lines / branches                  97.8% / 96.8%
Mutants, all / control                      29 of 30 / 17 of 20
==========================================  ==================================

The fast-corner figures rest on the SRAMs' -55 C view and are estimates.

4.3 Release run
---------------

The release is signed off by ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of the release commit, with an empty build folder, as for
release 1.1.

That run, in a clean clone of commit 029193f, gave SIGNOFF PASS in both
configurations, 32 checks each (frozen and levels not applicable), with the
seven planted faults caught and the record comparison passed in each, and
every own check passed at both grades, in 60 minutes at 4 threads (run
record "Spare cells, decoupling and sign-off of release 1.2", section 9).
It rebuilt the same routed layout, byte for byte. Its DRC left out the
kit's extra rules, as the command does in a release of over 10,000 cells.
The whole runs with --record on the same layout included them, with no
marker.

4.4 Open
--------

The following stay open in release 1.2:

- The solver's latency bound of 400 clocks holds for N = 6 and 7 only, as
  the specification now states (section 1). The built N = 6 gives 332
  clocks, and N = 8 would give 413.
- The south outputs carry about twice the hold padding that their budget
  needs. It costs no slack that binds at 8.0 ns.
- The shift-mode reset bound floats between layouts (1.246, 2.705 and
  2.507 ns in 1.0, 1.1 and 1.2), since the flow holds the reset tree only
  through its functional checks (run record, section 5.1).
- The decoupling target rests on a one-clock droop model at the typical
  corner, and no transient simulation of the grid was run.
- The weaknesses of the verification document, section 5, and the four
  surviving mutants argued there (section 3).
- Metal fill and density rules were not run, and the SRAMs are black boxes
  to DRC and LVS. Both are left to the chip.

5 Release 1.1
=============

5.1 Contents
------------

Release 1.1 is the hard macro gorzow_pcc of release 1.0 closed at 8.0 ns,
and signed off in two speed grades: the specification's 115 MHz grade
(14.375 Msps) and a 125 MHz grade (15.625 Msps at 8 clocks per sample). Both
grades are one layout, one GDS and one set of views. The release is commit
44b203d. The RTL is still that of commit 07fd9ae, and the outline,
pins, SRAMs and cycle behaviour are those of release 1.0, which the locked
bench and cases confirm clock for clock at both grades.

Table 4 lists what changed from release 1.0.

====================================  ==============================================
Change                                Effect
====================================  ==============================================
flow driven at 8.0 ns from synthesis  setup at 8.0 ns from -0.052 to 0.632 ns
clock buffer driving each clock       trunk slew at slow from 0.78 to 0.12 ns
trunk (padding stays in delay cells)  (core_clk)
125 MHz sign-off configuration and    signoff/gorzow_pcc_125.toml,
functional SDC                        constraints/func_125.sdc
125 MHz boundary SDC                  views/gorzow_pcc_func_125.sdc
clock-report and power-check on the   figures from the wires that sign-off times
views' corner SPEFs
power-check and two-instance at       both grades in make own-checks
both grades
====================================  ==============================================

Table 5 lists the views, which serve both grades but for the functional
boundary SDC. Every built file is made from committed files by make.

==================================  ===================  ========================
View                                Make target          Committed
==================================  ===================  ========================
layout (final.gds)                  ``gds``              no
LEF abstract                        ``views``            views/
Liberty models, three corners       ``views``            views/
func boundary SDC, 115 MHz          ``views``            views/
func boundary SDC, 125 MHz          ``views``            views/
pin placement file                  ``views``            views/
routed netlist                      ``views``            no
SPEF, three corners                 ``views``            no
shift constraints (SDC)             ``views``            no
==================================  ===================  ========================

The Liberty models are the same bytes whether written with the 115 MHz or
the 125 MHz constraints, since they hold no period (integration notes,
section 2).

5.2 Figures
-----------

Table 6 gives the main figures of release 1.1 at both grades. The sign-off
figures come from the whole sign-off runs with --record on the release
layout (commits c46cf35 and e607b02), and the own-check figures from
``make -k own-checks`` on the same layout (run record "Closure at 8.0 ns
and sign-off of release 1.1").

==========================================  ====================  ====================
Figure                                      115 MHz               125 MHz
==========================================  ====================  ====================
Sign-off command                            SIGNOFF PASS, 31      SIGNOFF PASS, 31
Setup slack, func / shift, slow             1.327 / 2.705 ns      0.632 / 2.705 ns
Hold slack, worst (func, fast)              0.078 ns              0.078 ns
Static IR drop, worst rail                  0.081%                0.088%
Power, workload, typical (sign-off)         32.65 mW              35.47 mW
Power, full load / idle (power-check)       36.40 mW / 4.4%       39.54 mW / 4.3%
Gated flops                                 99.4%                 99.4%
Two-instance, models against flat           -6 ps worst           -6 ps worst
Boundary setup slack, two instances, slow   3.805 ns              3.110 ns
==========================================  ====================  ====================

Table 7 gives the figures that do not depend on the grade.

==========================================  ==================================
Figure                                      Release 1.1
==========================================  ==================================
Cells after synthesis (no buffers, ties)    67,961 (65,216)
Flops / scan chains                         7,483 / 12, at most 656 flops
Die                                         2,475.84 x 1,243.62 um
DRC markers / LVS                           0 / clean
Clock insertion, core_clk, slow             2.228 to 2.545 ns
Clock skew, slow / typical / fast           0.317 / 0.176 / 0.117 ns
North-to-south latency                      4 core clocks
Coverage, lines / branches                  97.8% / 96.8%
Mutants, all / control                      29 of 30 / 17 of 20
==========================================  ==================================

The fast-corner figures rest on the SRAMs' -55 C view and are estimates.

5.3 Release run
---------------

The release is signed off by ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of the release commit, with an empty build folder. It
rebuilds synthesis, the layout and the views, runs the sign-off command
with its release bars for both grades, and then every own check at both
grades.

That run, in a clean clone of commit 44b203d, gave SIGNOFF PASS in both
configurations, 32 checks each (frozen and levels not applicable), with the
six planted faults caught and the record comparison passed in each, and
every own check passed at both grades, in 51 minutes at 4 threads (run
record "Closure at 8.0 ns and sign-off of release 1.1", section 8). Its DRC
left out the kit's extra rules, as the command does in a release of over
10,000 cells. The whole runs with --record on the same layout included
them, with no marker.

5.4 Open
--------

The following stay open in release 1.1:

- The solver's latency bound in the specification (section 6.5) is 413
  clocks after a burst's last sample at N = 8, over 400. The built N = 6
  gives 332.
- The south outputs carry about twice the hold padding that their budget
  needs. At 8.0 ns it costs no slack that binds (1.979 ns of setup at the
  south outputs against 0.632 ns in the core), so it was left.
- The weaknesses of the verification document, section 5, and the four
  surviving mutants argued there (section 3).
- Metal fill and density rules were not run, and the SRAMs are black boxes
  to DRC and LVS. Both are left to the chip.
- Sign-off's rtl check proves 22,594 of 23,794 compare points and passes the
  other 1,200 on 20,000 random cycles.

6 Release 1.0
=============

6.1 Contents
------------

Release 1.0 is the hard macro gorzow_pcc, a burst-mode paired-carrier
canceller on IHP SG13G2 at 115 MHz, for a column of four abutted instances.
It is commit 47cc92d, from which it can still be built: ``make gds`` in a
clean clone of that commit, run during release 1.1, gave the same layout
(routed WNS 0.797 ns, hold 0.078 ns in the flow report). The RTL is that of
commit 07fd9ae
(NUM_TAPS = 6), unchanged since. The layout differs from the one signed off
for the second plan review only in the flow's hold repair, which now pads
hold on extracted wires and no longer on global-route estimates (run record
"Worst paths and hold at the abutment ports").

Table 8 lists the views and how each is built. Every built file is made from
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
only (integration notes of that commit, section 5).

6.2 Figures
-----------

Table 9 gives the main figures of release 1.0. The sign-off figures come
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

6.3 Release run
---------------

The release is signed off by ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of commit 47cc92d, with an empty build folder. It
rebuilds synthesis, the layout and the views, runs the sign-off command
with its release bars, under which the planted faults of the slow own
checks run too and nothing may be open, and then every own check.

That run, in a clean clone of commit 47cc92d, gave SIGNOFF PASS
with 32 checks (frozen and levels not applicable), the six planted faults
caught and the record comparison passed, and every own check passed, in 26
minutes at 4 threads (run record "Sign-off of release 1.0", section 4). Its
DRC left out the kit's extra rules, as the command does in a release of
over 10,000 cells. The whole run with --record on the same layout included
them, with no marker.

6.4 Open
--------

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

# gorzow-pcc

gorzow_pcc is a burst-mode paired-carrier canceller for a four-channel TDMA
satellite terminal modem, hardened as an arrayable macro on IHP SG13G2 at
115 MHz, with a 125 MHz grade of the same layout. The composite downlink enters on the north edge and leaves on the
south edge 4 core clocks later, with the echo of this instance's own return
bursts removed. A 6-tap complex FIR on the terminal's transmitted samples,
aligned by a 64-phase fractional-delay interpolator, makes the estimate, and a
least-squares estimator with four Gauss-Seidel sweeps learns each of 64
slots' taps and delay from burst to burst. The chip stacks four instances in
a column, abutted south to north.

![Routed layout of release 1.4: spare islands in green, decoupling cells in magenta](runs/release_1_4.png)

Release 1.4, commit 67f7c70, is the macro of release 1.3 with lower power:
the same outline, pins, SRAM placement, power grid and function at every
functional output in func mode, clock for clock. ECO 1, the metal-only
change that made release 1.3, is folded into the RTL and the model, and the
layout is built again from the RTL. Sixteen fine clock gates on the
registers' existing load conditions (doc/spec.rst, section 14) take the
correlators' accumulators, the FIR's history and taps, the interpolator's
operands and the scheduler's pending and hand-off context off the clock
edges in which they hold. Sign-off power in the workload run fell from
32.28 to 22.89 mW at 115 MHz and from 35.06 to 24.86 mW at 125 MHz,
against goals of 29.0 and 31.5 mW in the locked limits. The whole sign-off
with --record gave **SIGNOFF PASS** in both configurations,
signoff/gorzow_pcc.toml (115 MHz) and signoff/gorzow_pcc_125.toml (125
MHz), 31 checks each, DRC with the kit's extra rules, at commits 45e070f and 0ad0997 on the layout built from commit 0cc01c5, and every own check passed on the layout at both
grades; the figures below come from those runs and checks
(runs/release_1_4.rst) unless a row names another source. The release run, `make signoff SIGNOFF_ARGS="--release -j 12" THREADS=8` in a clean checkout of 67f7c70 with an empty build folder, rebuilt the layout (routed DEF byte for byte equal to the record layout) and the views, and gave SIGNOFF PASS gorzow_pcc: 32 passed; not applicable: frozen, levels and SIGNOFF PASS gorzow_pcc_125: 32 passed; not applicable: frozen, levels, the record comparison and all eight planted faults included. Every own check passed in the same clone on the same build (check-floorplan, check-spares, scan-sim, xcheck on the RTL and the routed netlist, power-check, clock-report, two-instance at both grades, decap-cap and the port-trace comparison), run beside the first configuration in 444 s; the own-check stage of the make itself was still running when this was written. The two configurations ran one after the other in 2800 and 3181 s, about 105 minutes from the clean checkout to the end of the second configuration, and the peak memory in use on the 47 GB machine was 20.0 GiB with those own checks beside it (runs/release_1_4.rst, section 5).
Release 1.3 is commit ec252c1, release 1.2 commit 029193f, release 1.1
commit 44b203d and release 1.0 commit 47cc92d. Each can still be built from
its commit; its sign-off then fails the lock comparison, since the lock now
holds the cases of release 1.3 and the power goals, and every other check
reads the project's own files at that commit (doc/release_notes.rst; not
run for this release).

## Targets and results

The table gives release 1.4, with release 1.3 in brackets where the figure
moved.

| Target | Specification | 115 MHz grade | 125 MHz grade | Source |
|---|---|---|---|---|
| Power, workload, typical | at most 29.0 mW (115 MHz) and 31.5 mW (125 MHz), 90% of release 1.3 | met, 22.89 mW (32.28) | met, 24.86 mW (35.06) | sign-off power and goals |
| Setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns (115 MHz); 8.0 ns in the 125 MHz grade | met, 1.462 ns slack (0.983) | met, 0.767 ns slack (0.288) | sign-off slack |
| Shift setup, slow | 40 ns | 2.963 ns slack (2.506) | the same | sign-off slack |
| Hold, slow and fast | met | met, 0.096 ns worst (0.096) | the same | sign-off slack |
| Function of release 1.3 | every functional output clock for clock in func mode | no difference in the twelve runs, 1,112,247 core_clk and 483,605 ctrl_clk edges | the same RTL | make port-trace, CI and own checks |
| Throughput | at most 8 clocks per sample | 8.000 (14.375 Msps) | 8.000 (15.625 Msps) | bench run workload |
| North-to-south latency | fixed, at most 5 clocks | 4, asserted in every clock | 4 | every bench run |
| Tap count | 6 to 12 | 6 | 6 | runs/tap_count.rst |
| Cells | about 33,000 in the requirements; planned 66,000 after trial synthesis at the minimum tap count of 6 (runs/tap_count.rst); the size check allows 1.5 times that | 63,462 synthesized (68,047) | the same | sign-off size |
| Outline | 2:1, 53% starting utilization; die area 3,079,003 to 3,079,005 um2 | 2,475.84 x 1,243.62 um (3,079,004 um2), 52.5% after placement | the same | make check-floorplan, sign-off goals |
| Clock insertion, slow, every flop and SRAM pin | 2.0 to 2.7 ns | 2.209 to 2.574 ns core_clk (2.183 to 2.542), 2.529 to 2.566 ns ctrl_clk (2.523 to 2.564), on the views' SPEFs | the same | make own-checks |
| Clock skew, three corners | at most 0.6 ns | 0.364 / 0.223 / 0.149 ns (0.359 / 0.211 / 0.134) | the same | make own-checks |
| Idle power | at most 15% of full load | 6.5% (1.62 of 24.98 mW of standard cells, typical) (4.5%) | 6.4% (1.74 of 27.13 mW) (4.5%) | make own-checks |
| Gated flops | at least 85% | 99.4% (7,437 of 7,484; the 44 free spare flops apart) | 99.4% | make own-checks |
| Static IR drop | 3% per rail | 0.079% worst rail (0.066%) | 0.086% (0.072%) | sign-off ir |
| Layers | Metal1 to TopMetal1, TopMetal2 free | as specified | the same | sign-off routing, make check-floorplan |
| Spare cells | about 1% of the standard cells, every cell within 340 um of a free island and a free spare flop | 880 in 44 islands, 1.21%, all free (625 free after ECO 1); 307.0 um to an island, 312.7 um to a spare flop (307.4) | the same | make check-spares |
| Decoupling capacitance | derived in the specification (section 10.7) from the full-load charge: 1.03 nF (1.78) | 1.78 nF in 55,979 cells (1.79 nF) | the same | make decap-cap |
| Two-instance model comparison | within 100 ps | 11 ps worst (slow setup, abut_comp_q[0]) (6 ps) | 11 ps worst | make own-checks |
| DRC, LVS, antennas | clean | 0 DRC markers with the kit's extra rules, LVS clean, no antenna violations | the same | sign-off decks |
| Scan | full scan, chains of about 700 | 12 chains, 11 of 656 and one of 268 on ctrl_clk, stitched again, flushed | the same | make own-checks |
| Coverage | 90% lines and branches | 97.8% and 96.8% | the same bench | sign-off coverage, CI |
| Mutants | 85% of all, 70% of control | 28 of 30, 17 of 20; the 22 hand-made mutants of the power gates all caught | the same bench | sign-off mutants, make gate-mutants, CI |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks) | runs/release_1_4.rst |

## Status

Closed: release 1.4 (this section's figures are those of the record runs
at commit 45e070f (115 MHz) and 0ad0997 (125 MHz) on the layout of commit 0cc01c5): ECO 1 folded into the
RTL and model, the cases of release 1.3 written again byte for byte, the
change's files removed from the main line; the baseline layout and its
power breakdown by unit and group at both grades
(runs/power_breakdown.rst); the power plan in the specification (section
14), reviewed, with its findings and those of the plan's review (P1, P2,
P4, P5) in doc/design_review.rst, tables 4 and 5; the 16 gates and six hold
assertions; the port-trace comparison with release 1.3 and its planted
fault; the hand-made gate mutants; spares and decoupling inserted again;
views rebuilt; `make signoff` running the two grades one after the other
with its time and peak memory in the build folder (20.0 GiB peak in the release run).

Open:
- The solver's latency bound of 400 clocks holds for N = 6 and 7 only
  (specification, sections 1 and 6.5); the built N = 6 gives 332 clocks
  and N = 8 would give 413.
- The hold assertions on the FIR estimate and the interpolator's Q input
  and products also accept the reset value, since Verilator judges
  `disable iff` only at a clock edge; a mutant that loads zero out of turn
  would pass them (doc/verification.rst, section 3).
- A formal comparison of the release 1.3 and 1.4 RTL was not run; the
  port-trace comparison covers the twelve runs only.
- Synthesis infers no clock gate for most enabled registers in the whole
  design, though it does for the correlators alone; the cause was not
  found (runs/power_breakdown.rst, section 5).
- Three hand-made mutants of the E1 fix survive, since they only send
  CTRL more often (doc/verification.rst, section 5).
- The south outputs carry about twice the hold padding that their budget
  needs (runs/release_1_1.rst, section 4).
- The shift-mode reset bound floats between layouts, since the flow holds
  the reset tree only through its functional checks.
- The decoupling target rests on a one-clock droop model at the typical
  corner; no transient simulation of the grid was run.
- The weaknesses listed in doc/verification.rst, section 5, and the known
  limitations in doc/integration.rst, section 10.
- Left to the chip: metal fill and density rules, which were not run; the
  inside of the SRAMs, black boxes to DRC and LVS. Figures at the fast
  corner rest on the SRAMs' -55 C view and are estimates.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the port-trace comparison with release 1.3 and
its planted fault, the hand-made mutants of the power gates, and the flow
through placement with the floorplan check, equivalence of the placed
netlist to the RTL and the sign-off command's early check of both grades,
in about 18 minutes at 4 threads. The port-trace comparison takes the
release 1.3 RTL from the repository's history, so CI needs a full clone. The flow is driven at the 125 MHz grade's period. `make gds`
builds the layout. `make signoff` rebuilds everything from synthesis to GDS
and the views, runs the whole sign-off of the two configurations one after
the other (`make signoff SIGNOFF_ARGS=--release` for the release bars),
and then the project's own checks (`make own-checks`); it writes each
configuration's time to build/signoff_times.txt and the peak memory in use
on the machine to build/signoff_memory.txt. `make views` writes the
hand-off views into build/views/, `make update-views` copies them into
views/, `make power-breakdown` gives the power by unit and group of the
routed layout at both grades (about 16 minutes a grade), `make worst-paths`
reports the worst paths of each group and class
(PATHS_GRADE=115 or 125), `make check-spares` checks the spare islands of
the routed layout, and `make decap-cap` the capacitance of the decoupling
cells and of the layout's own cells from the kit's models.

The project needs the sign-off command `signoff`, Verilator, OpenROAD,
KLayout, ngspice, Python 3, patch and the IHP SG13G2 kit, and four programs
for synthesis, layout, simulation and equivalence that tools/README.rst
names with their versions and the steps they run.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and the outcome of meeting requests
- doc/design_review.rst: the review findings and the run that covers each
- doc/verification.rst: model, bench runs, mutants, own checks, weaknesses
- doc/integration.rst: notes for the chip integrator
- doc/release_notes.rst: what releases 1.4, 1.3, 1.2, 1.1 and 1.0 hold, their commits, how each view is built, their figures
- views/: the committed hand-off views of release 1.4 (LEF, Liberty, func SDC of each grade, pin file)
- runs/: the runs table and a record of each run that decided something

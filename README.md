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

![Routed layout, spare islands in green and decoupling cells in magenta](runs/release_1_2.png)

Release 1.2, commit 029193f, is the macro of release 1.1 with 45 islands of
spare cells for a later metal-only change and 1.79 nF of decoupling cells,
signed off in both speed grades on one layout: the specification's 115 MHz
grade (signoff/gorzow_pcc.toml) and the 125 MHz grade
(signoff/gorzow_pcc_125.toml, 15.625 Msps). The whole sign-off gave
**SIGNOFF PASS** in both configurations (31 checks each, lock, planted
faults, committed views and the die-area goal included) on the layout built from commit 932e9fd, with the RTL of
07fd9ae, and every one of the project's own checks passed on that layout at
both grades. The figures below come from those runs, made from the main
work tree with --record at commit f2549c8, recorded in
runs/release_1_2.rst, unless a row names another source. The release run,
`make signoff SIGNOFF_ARGS=--release` in a clean checkout of 029193f with an
empty build folder, rebuilt the same layout and gave SIGNOFF PASS in both
configurations, 32 checks each with the release bars, all seven planted
faults and the record comparison, and every own check passed at both grades
(runs/release_1_2.rst, section 9).
Release 1.1 is commit 44b203d and release 1.0 commit 47cc92d, and both can
still be built from their commits (doc/release_notes.rst).

## Targets and results

| Target | Specification | 115 MHz grade | 125 MHz grade | Source |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns (115 MHz); 8.0 ns in the 125 MHz grade | met, 1.373 ns slack | met, 0.678 ns slack | sign-off slack |
| Shift setup, slow | 40 ns | 2.507 ns slack | 2.507 ns slack | sign-off slack |
| Hold, slow and fast | met | met, 0.096 ns worst (fast, u_regs.wdata[10]) | the same | sign-off slack, runs/release_1_2.rst |
| Throughput | at most 8 clocks per sample | 8.000 (14.375 Msps) | 8.000 (15.625 Msps) | bench run workload |
| North-to-south latency | fixed, at most 5 clocks | 4, asserted in every clock | 4 | every bench run |
| Tap count | 6 to 12 | 6 | 6 | runs/tap_count.rst |
| Cells | about 33,000 in the requirements; planned 66,000 after trial synthesis at the minimum tap count of 6, because the solver holds up to three bursts (runs/tap_count.rst); the size check allows 1.5 times that | 67,961 after synthesis, 65,216 without buffers and ties | the same | sign-off size |
| Outline | 2:1, 53% starting utilization; die area 3,079,003 to 3,079,005 um2, fixed at RTL freeze | 2,475.84 x 1,243.62 um (3,079,004 um2), 53.4% after placement without the spares, 53.8% with them | the same | make check-floorplan, sign-off goals, runs/release_1_2.rst |
| Clock insertion, slow, every flop and SRAM pin | 2.0 to 2.7 ns | 2.183 to 2.542 ns core_clk, 2.523 to 2.561 ns ctrl_clk, on the views' SPEFs | the same | make clock-report |
| Clock skew, three corners | at most 0.6 ns | 0.359 / 0.211 / 0.134 ns (slow / typical / fast) | the same | make clock-report |
| Idle power | at most 15% of full load | 4.5% (1.61 of 35.56 mW of standard cells, typical) | 4.5% (1.73 of 38.62 mW) | make power-check-grades |
| Gated flops | at least 85% | 99.4% (7,437 of 7,483; the 45 spare flops apart) | 99.4% | make power-check-grades |
| Power, workload, typical | reported | 32.27 mW | 35.05 mW | sign-off power |
| Static IR drop | 3% per rail | 0.066% worst rail | 0.072% at the 125 MHz workload | sign-off ir |
| Layers | Metal1 to TopMetal1, TopMetal2 free | as specified | the same | sign-off routing, make check-floorplan |
| Spare cells | about 1% of the standard cells, islands usable by a metal-only change | 45 islands, 900 cells (1.2%), every standard cell within 307.4 um of an island and a spare flop (limit 340 um), none on a chain or clock | the same | make check-floorplan, make check-spares |
| Decoupling capacitance | derived in the specification (section 10.7): 1.78 nF | 1.79 nF in 56,945 cells (652,039 um2), 39.9 uW of leakage, typical | the same | runs/release_1_2.rst, make decap-cap |
| Utilization, routed | reported | 55.1% with the spares, 76.8% with the decoupling cells, 98.1% with fill | the same | runs/release_1_2.rst |
| Two-instance model comparison | within 100 ps | 6 ps worst (slow setup, abut_comp_q[2]), with derates and each corner's RC | 6 ps worst | make two-instance-grades |
| DRC, LVS, antennas | clean | 0 DRC markers with the kit's extra rules and the decoupling cells in, LVS clean, no antenna violations | the same | sign-off decks |
| Scan | full scan, chains of about 700 | 12 chains of at most 656, flushed; the spare flops on none | the same | make scan-sim |
| Coverage | 90% lines and branches | 97.8% and 96.8% | the same bench | sign-off coverage, CI |
| Mutants | 85% of all, 70% of control | 29 of 30, 17 of 20; the four survivors are argued to change no output (doc/verification.rst, section 3) | the same bench | sign-off mutants, CI |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks) | runs/release_1_2.rst |

## Status

Closed: release 1.2, the layout of 932e9fd (RTL of 07fd9ae) signed off at
both grades with the planted faults of every own check and the committed
views; 45 spare islands placed by query after global placement, tied, under
dont_touch and checked by check-floorplan and check-spares (specification,
section 10.6); 1.79 nF of decoupling cells placed before detailed routing
over the correlators, solver and FIR first, with the target derived from
one clock's charge and the cells' capacitance from the kit's models
(section 10.7); closure at least as good as 1.1 at both grades; the cause
of the shift-mode reset bound's rise from 1.0 to 1.1
(runs/release_1_2.rst, section 5.1); the tap range of the solver's
latency bound stated in the specification (section 1); closure at 8.0 ns
and the clock padding of 1.1 (runs/release_1_1.rst); the specification,
interface and review tables, with every review finding covered by a bench
run; the bit-exact model and twelve bench runs, locked and unchanged; the
RTL of every unit, frozen at c563c8a and changed once after the freeze in
the scheduler (runs/rtl_freeze.rst); constraints for both modes and
grades; synthesis, floorplan, power grid, scan, placement, spares, clock
tree, routing with decoupling cells, ECO and GDS as scripted stages; the
hand-off views, committed in views/; the integration notes
(doc/integration.rst), with sections on the grades and on the spares and
decoupling cells.

Open:
- The solver's latency bound of 400 clocks holds for N = 6 and 7 only
  (specification, sections 1 and 6.5); the built N = 6 gives 332 clocks
  and N = 8 would give 413.
- The south outputs carry about twice the hold padding that their budget
  needs. At 8.0 ns it takes setup margin that no limit needs, so it was
  left (runs/release_1_1.rst, section 4).
- The shift-mode reset bound floats between layouts (1.246, 2.705 and
  2.507 ns), since the flow holds the reset tree only through its
  functional checks (runs/release_1_2.rst, section 5.1).
- The decoupling target rests on a one-clock droop model at the typical
  corner; no transient simulation of the grid was run.
- The weaknesses listed in doc/verification.rst, section 5.
- Left to the chip: metal fill and density rules, which were not run; the
  inside of the SRAMs, black boxes to DRC and LVS. Figures at the fast
  corner rest on the SRAMs' -55 C view and are estimates.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, and the flow through placement with the
floorplan check, equivalence of the placed netlist to the RTL and the
sign-off command's early check of both grades, in about 6 minutes at 4
threads. The flow is driven at the 125 MHz grade's period. `make signoff`
rebuilds everything from synthesis to GDS and the views, runs the whole
sign-off of both grades one after the other (about an hour each, most of it
in DRC; `make signoff SIGNOFF_ARGS=--release` for the release bars) and
then the project's own checks at both grades (`make own-checks`). `make views` writes the hand-off views into
build/views/, `make update-views` copies the committed ones into views/,
`make worst-paths` reports the worst paths of each group and class
(PATHS_GRADE=115 or 125), `make clock-roots` the clock padding,
`make unit-counts` the cells of each unit, `make check-spares` the spare
islands of the routed layout, and `make decap-cap` the capacitance of the
decoupling cells and of the layout's own cells from the kit's models.

The project needs the sign-off command `signoff`, Verilator, OpenROAD,
KLayout, ngspice, Python 3 and the IHP SG13G2 kit, and four programs for synthesis,
layout, simulation and equivalence that tools/README.rst names with their
versions and the steps they run.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and the outcome of meeting requests
- doc/design_review.rst: the review findings and the run that covers each
- doc/verification.rst: model, bench runs, mutants, own checks, weaknesses
- doc/integration.rst: notes for the chip integrator
- doc/release_notes.rst: what releases 1.2, 1.1 and 1.0 hold, their commits, how each view is built, their figures
- views/: the committed hand-off views (LEF, Liberty, func SDC of each grade, pin file)
- runs/: the runs table and a record of each run that decided something

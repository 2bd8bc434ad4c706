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

![Routed layout](runs/release_1_1.png)

Release 1.1, commit 44b203d, is the macro of release 1.0 closed at 8.0 ns
and signed off in two speed grades on one layout: the specification's 115
MHz grade (signoff/gorzow_pcc.toml) and a 125 MHz grade
(signoff/gorzow_pcc_125.toml, 15.625 Msps). The whole sign-off gave
**SIGNOFF PASS** in both configurations (31 checks each, lock, planted
faults, committed views and the die-area goal included) on the layout built
from commit 0fcb436, with the RTL of 07fd9ae, and every one of the project's
own checks passed on that layout at both grades. The figures below come from
those runs, made from the main work tree with --record at commits c46cf35
(115 MHz) and e607b02 (125 MHz), recorded in runs/release_1_1.rst, unless a
row names another source. The release run, `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of 44b203d with an empty build
folder, rebuilt the same layout and gave SIGNOFF PASS in both
configurations, 32 checks each with the release bars, all six planted faults
and the record comparison, and every own check passed at both grades
(runs/release_1_1.rst, section 8). Release 1.0 is commit 47cc92d and can
still be built from it (doc/release_notes.rst).

## Targets and results

| Target | Specification | 115 MHz grade | 125 MHz grade | Source |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns (115 MHz); 8.0 ns in the 125 MHz grade | met, 1.327 ns slack | met, 0.632 ns slack | sign-off slack |
| Shift setup, slow | 40 ns | 2.705 ns slack | 2.705 ns slack | sign-off slack |
| Hold, slow and fast | met | met, 0.078 ns worst (fast, u_regs.wdata[19]) | the same | sign-off slack, runs/release_1_1.rst |
| Throughput | at most 8 clocks per sample | 8.000 (14.375 Msps) | 8.000 (15.625 Msps) | bench run workload |
| North-to-south latency | fixed, at most 5 clocks | 4, asserted in every clock | 4 | every bench run |
| Tap count | 6 to 12 | 6 | 6 | runs/tap_count.rst |
| Cells | about 33,000 in the requirements; planned 66,000 after trial synthesis at the minimum tap count of 6, because the solver holds up to three bursts (runs/tap_count.rst); the size check allows 1.5 times that | 67,961 after synthesis, 65,216 without buffers and ties | the same | sign-off size |
| Outline | 2:1, 53% starting utilization; die area 3,079,003 to 3,079,005 um2, fixed at RTL freeze | 2,475.84 x 1,243.62 um (3,079,004 um2), 53.4% after placement | the same | make check-floorplan, sign-off goals |
| Clock insertion, slow, every flop and SRAM pin | 2.0 to 2.7 ns | 2.228 to 2.545 ns core_clk, 2.524 to 2.566 ns ctrl_clk, on the views' SPEFs | the same | make clock-report |
| Clock skew, three corners | at most 0.6 ns | 0.317 / 0.176 / 0.117 ns (slow / typical / fast) | the same | make clock-report |
| Idle power | at most 15% of full load | 4.4% (1.58 of 36.40 mW, typical) | 4.3% (1.70 of 39.54 mW) | make power-check-grades |
| Gated flops | at least 85% | 99.4% (7,437 of 7,483) | 99.4% | make power-check-grades |
| Power, workload, typical | reported | 32.65 mW | 35.47 mW | sign-off power |
| Static IR drop | 3% per rail | 0.081% worst rail | 0.088% at the 125 MHz workload | sign-off ir |
| Layers | Metal1 to TopMetal1, TopMetal2 free | as specified | the same | sign-off routing, make check-floorplan |
| Two-instance model comparison | within 100 ps | 6 ps worst (slow setup, abut_comp_q[2]), with derates and each corner's RC | 6 ps worst | make two-instance-grades |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, no antenna violations | the same | sign-off decks |
| Scan | full scan, chains of about 700 | 12 chains of at most 656, flushed | the same | make scan-sim |
| Coverage | 90% lines and branches | 97.8% and 96.8% | the same bench | sign-off coverage, CI |
| Mutants | 85% of all, 70% of control | 29 of 30, 17 of 20; the four survivors are argued to change no output (doc/verification.rst, section 3) | the same bench | sign-off mutants, CI |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks) | runs/release_1_1.rst |

## Status

Closed: sign-off of the layout of 0fcb436 (RTL of 07fd9ae) at both grades,
with the planted faults of every own check and the committed views of both
grades; closure at 8.0 ns by driving synthesis and repair at that period,
with the worst path of each class that limited 1.0 on record
(runs/release_1_1.rst, sections 2 and 5); the clock padding's trunk driven
by a clock buffer, with the figures that kept the padding in delay cells
(section 3); clock-report and power-check on the views' corner SPEFs; the
specification, interface and review tables, with every review finding
covered by a bench run; the bit-exact model and twelve bench runs, locked
and unchanged for 1.1; the RTL of every unit, frozen at c563c8a and changed
once after the freeze in the scheduler (runs/rtl_freeze.rst); constraints
for both modes and grades; synthesis, floorplan, power grid, scan,
placement, clock tree, routing, ECO and GDS as scripted stages; the hand-off
views, with corner parasitics and models that hold up under the chip's
derates, committed in views/; the integration notes (doc/integration.rst),
with a section on the grades.

Open:
- The solver's latency bound in the specification (section 6.5) keeps
  within 400 clocks of a burst's last sample at the built N = 6 (332) but
  not at N = 8 (413), where the bench cases reach 348.
- The south outputs carry about twice the hold padding that their budget
  needs. At 8.0 ns it takes setup margin that no limit needs (1.979 ns at
  the south outputs), so it was left (runs/release_1_1.rst, section 4).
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
(PATHS_GRADE=115 or 125), `make clock-roots` the clock padding, and
`make unit-counts` gives the cells of each unit.

The project needs the sign-off command `signoff`, Verilator, OpenROAD,
KLayout, Python 3 and the IHP SG13G2 kit, and four programs for synthesis,
layout, simulation and equivalence that tools/README.rst names with their
versions and the steps they run.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and the outcome of meeting requests
- doc/design_review.rst: the review findings and the run that covers each
- doc/verification.rst: model, bench runs, mutants, own checks, weaknesses
- doc/integration.rst: notes for the chip integrator
- doc/release_notes.rst: what releases 1.1 and 1.0 hold, their commits, how each view is built, their figures
- views/: the committed hand-off views (LEF, Liberty, func SDC of each grade, pin file)
- runs/: the runs table and a record of each run that decided something

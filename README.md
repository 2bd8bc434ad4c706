# gorzow-pcc

gorzow_pcc is a burst-mode paired-carrier canceller for a four-channel TDMA
satellite terminal modem, hardened as an arrayable macro on IHP SG13G2 at
115 MHz. The composite downlink enters on the north edge and leaves on the
south edge 4 core clocks later, with the echo of this instance's own return
bursts removed. A 6-tap complex FIR on the terminal's transmitted samples,
aligned by a 64-phase fractional-delay interpolator, makes the estimate, and a
least-squares estimator with four Gauss-Seidel sweeps learns each of 64
slots' taps and delay from burst to burst. The chip stacks four instances in
a column, abutted south to north.

![Routed layout](runs/second_review.png)

The whole sign-off gave **SIGNOFF PASS** (29 checks, lock included) on the
layout built from the RTL of commit 07fd9ae, which changed the scheduler
after the freeze at c563c8a for the cases of a second plan review, and every
one of the project's own checks passed on that layout. The cell count is
about twice the planned size. The figures below come from that layout and
that run (runs/second_review.rst) unless a row names another source. A
`make signoff` from a clean checkout of f3af23e rebuilt the same layout and
passed again, 30 checks with the record comparison, and every own check.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns (115 MHz) | met, 0.668 ns slack (shift 1.293 ns) | sign-off slack |
| Hold, slow and fast | met | met, 0.028 ns worst (fast, n_ts[21]) | sign-off slack |
| Throughput | at most 8 clocks per sample | 8.000 | bench run workload |
| North-to-south latency | fixed, at most 5 clocks | 4, asserted in every clock | every bench run |
| Tap count | 6 to 12 | 6 | runs/tap_count.rst |
| Cells | about 33,000 in the requirements; planned 66,000 after trial synthesis at the minimum tap count of 6, because the solver holds up to three bursts (runs/tap_count.rst); the size check allows 1.5 times that | 67,509 after synthesis, 64,794 without buffers and ties; by unit in the specification, section 9.2 | sign-off size, make unit-counts |
| Outline | 2:1, 53% starting utilization; die area 3,079,003 to 3,079,005 um2, fixed at RTL freeze | 2,475.84 x 1,243.62 um (3,079,004 um2), 53.3% after placement | make check-floorplan, sign-off goals |
| Clock insertion, slow, every flop and SRAM pin | 2.0 to 2.7 ns | 2.296 to 2.578 ns core_clk, 2.519 to 2.554 ns ctrl_clk | make clock-report |
| Clock skew, three corners | at most 0.6 ns | 0.282 / 0.181 / 0.119 ns (slow / typical / fast) | make clock-report |
| Idle power | at most 15% of full load | 3.9% (1.345 of 34.52 mW, typical) | make power-check |
| Gated flops | at least 85% | 99.4% (7,437 of 7,483) | make power-check |
| Static IR drop | 3% per rail | 0.054% VDD, 0.045% VSS | sign-off ir |
| Layers | Metal1 to TopMetal1, TopMetal2 free | as specified | sign-off routing, make check-floorplan |
| Two-instance model comparison | within 100 ps | 9 ps worst (slow setup), without derates | make two-instance |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, no antenna violations | sign-off decks |
| Scan | full scan, chains of about 700 | 12 chains of at most 656, flushed | make scan-sim |
| Coverage | 90% lines and branches | 97.7% and 96.6% | sign-off coverage, commit 9901148, CI |
| Mutants | 85% of all, 70% of control | 29 of 30, 17 of 20 | sign-off mutants, commit 9901148, CI |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks) | runs/second_review.rst |

## Status

Closed: sign-off of the layout of 07fd9ae; the specification, interface and
review tables, with the four cases of the second plan review
(doc/design_review.rst, table 2): three fixed and shown by bench runs that
failed before the change, and one that the design already handled, shown by
a run that passed on it; the
bit-exact model and twelve bench runs covering every review finding; the RTL
of every unit, frozen at c563c8a and changed once after the freeze in the
scheduler (runs/rtl_freeze.rst); constraints for both modes; synthesis,
floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS as
scripted stages; the hand-off views (`make views`); the project's own checks.

Open:
- The two-instance comparison passes without derates; with 5% derates on
  both sides the models are up to 178 ps optimistic at the slow corner
  (doc/integration.rst, section 4). Models written with the derates left on
  were worse, 261 ps (runs/second_review.rst, section 4).
- The worst hold slack is 0.028 ns, on the north inputs at the fast corner.
- The solver's latency bound in the specification (section 6.5) keeps
  within 400 clocks of a burst's last sample at the built N = 6 (332) but
  not at N = 8 (413), where the bench cases reach 348.
- The weaknesses listed in doc/verification.rst, section 5.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, and the flow through placement with the
floorplan check, equivalence of the placed netlist to the RTL and the
sign-off command's early check, in about 6 minutes at 4 threads.
`make signoff` rebuilds everything from synthesis to GDS, runs the whole
sign-off (about 53 minutes) and then the project's own checks
(`make own-checks`). `make views` writes the hand-off views into
build/views/.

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
- runs/: the runs table and a record of each run that decided something

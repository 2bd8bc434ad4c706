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

![Routed layout](runs/release_1_0.png)

Release 1.0. The whole sign-off gave **SIGNOFF PASS** (31 checks, lock,
planted faults, committed views and the die-area goal included) on the
layout built from commit 6b223a1, with the RTL of 07fd9ae, and every one of
the project's own checks passed on that layout. The figures below come from
that run, made from the main work tree at commit ec2e647 with --record
(runs/release_1_0.rst), unless a row names another source. The release
run, `make signoff SIGNOFF_ARGS=--release` in a clean checkout of commit
47cc92d (tagged v1.0), rebuilt the same layout and gave SIGNOFF PASS, 32
checks with the release bars, all six planted faults and the record
comparison, and every own check passed (runs/release_1_0.rst, section 4).

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns (115 MHz) | met, 0.643 ns slack (shift 1.246 ns) | sign-off slack |
| Hold, slow and fast | met | met, 0.074 ns worst (fast, e_reg_wdata[29]); north inputs at least 0.108 ns | sign-off slack, runs/worst_paths.rst |
| Throughput | at most 8 clocks per sample | 8.000 | bench run workload |
| North-to-south latency | fixed, at most 5 clocks | 4, asserted in every clock | every bench run |
| Tap count | 6 to 12 | 6 | runs/tap_count.rst |
| Cells | about 33,000 in the requirements; planned 66,000 after trial synthesis at the minimum tap count of 6, because the solver holds up to three bursts (runs/tap_count.rst); the size check allows 1.5 times that | 67,509 after synthesis, 64,794 without buffers and ties; by unit in the specification, section 9.2 | sign-off size, make unit-counts |
| Outline | 2:1, 53% starting utilization; die area 3,079,003 to 3,079,005 um2, fixed at RTL freeze | 2,475.84 x 1,243.62 um (3,079,004 um2), 53.3% after placement | make check-floorplan, sign-off goals |
| Clock insertion, slow, every flop and SRAM pin | 2.0 to 2.7 ns | 2.288 to 2.565 ns core_clk, 2.518 to 2.551 ns ctrl_clk | make clock-report |
| Clock skew, three corners | at most 0.6 ns | 0.277 / 0.177 / 0.117 ns (slow / typical / fast) | make clock-report |
| Idle power | at most 15% of full load | 3.9% (1.347 of 34.53 mW, typical) | make power-check |
| Gated flops | at least 85% | 99.4% (7,437 of 7,483) | make power-check |
| Static IR drop | 3% per rail | 0.053% worst rail | sign-off ir |
| Layers | Metal1 to TopMetal1, TopMetal2 free | as specified | sign-off routing, make check-floorplan |
| Two-instance model comparison | within 100 ps | 10 ps worst (slow setup, abut_comp_q[1]), with the func mode's derates and each corner's RC on both sides | make two-instance |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, no antenna violations | sign-off decks |
| Scan | full scan, chains of about 700 | 12 chains of at most 656, flushed | make scan-sim |
| Coverage | 90% lines and branches | 97.8% and 96.8% | sign-off coverage, commit b328428, CI |
| Mutants | 85% of all, 70% of control | 29 of 30, 17 of 20; the four survivors are argued to change no output (doc/verification.rst, section 3) | sign-off mutants, commit b328428, CI |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (31 checks) | runs/release_1_0.rst |

## Status

Closed: sign-off of the layout of 6b223a1 (RTL of 07fd9ae) with the planted
faults of every own check and the committed views; the specification,
interface and review tables, with every review finding covered by a bench
run; the bit-exact model and twelve bench runs, which now check the clock of
every status beat and cover a missing valid at a burst's end followed at the
minimum guard by a burst on the same slot, and a stall at any history-fill
read; the RTL of every unit, frozen at c563c8a and changed once after the
freeze in the scheduler (runs/rtl_freeze.rst); constraints for both modes;
synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO
and GDS as scripted stages; the hand-off views, with corner parasitics and
models that hold up under the chip's derates (runs/two_instance_ocv.rst),
committed in views/; the worst paths of every group on record
(runs/worst_paths.rst); the integration notes (doc/integration.rst).

Open:
- The solver's latency bound in the specification (section 6.5) keeps
  within 400 clocks of a burst's last sample at the built N = 6 (332) but
  not at N = 8 (413), where the bench cases reach 348.
- The south outputs carry about twice the hold padding that their budget
  needs, because the repair after routing adds whole delay cells; a repair
  that pads only failing ends was tried and not taken (runs/worst_paths.rst,
  section 5).
- The weaknesses listed in doc/verification.rst, section 5.
- Left to the chip: metal fill and density rules, which were not run; the
  inside of the SRAMs, black boxes to DRC and LVS. Figures at the fast
  corner rest on the SRAMs' -55 C view and are estimates.
- clock-report and power-check time the layout on the router's extraction
  and on placement estimates, not on the corner SPEFs of the views.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, and the flow through placement with the
floorplan check, equivalence of the placed netlist to the RTL and the
sign-off command's early check, in about 6 minutes at 4 threads.
`make signoff` rebuilds everything from synthesis to GDS and the views,
runs the whole sign-off (about an hour, most of it in DRC; `make signoff
SIGNOFF_ARGS=--release` for the release bars) and then the project's own
checks (`make own-checks`). `make views` writes the hand-off views into
build/views/, `make update-views` copies the committed ones into views/,
`make worst-paths` reports the worst paths of each group, and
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
- doc/release_notes.rst: what release 1.0 holds, how each view is built, its figures
- views/: the committed hand-off views (LEF, Liberty, func SDC, pin file)
- runs/: the runs table and a record of each run that decided something

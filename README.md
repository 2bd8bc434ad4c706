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

![Routed layout of release 1.3: spare islands in green, the five spares that ECO 1 uses in red, decoupling cells in magenta](runs/release_1_3.png)

The main line is on its way to release 1.4, the same macro with lower power.
Its first step is done: the two fixes of ECO 1, the metal-only change that
made release 1.3 (E1, CTRL sent to the core again after either reset; E4,
no load while a burst waits for its hand-off), are folded into the RTL and
the model, which write the cases of release 1.3 byte for byte. The change's
patches, layout scripts and configurations have left the tree; the layout
is built from the RTL again and signed off in signoff/gorzow_pcc.toml (115
MHz) and signoff/gorzow_pcc_125.toml (125 MHz). The layout of the folded
RTL is not yet signed off, so the figures below are those of release 1.3.

Release 1.3 is commit ec252c1: release 1.2 changed in metal only, every
cell of 1.2 in place and five spare cells rewired (doc/integration.rst,
section 11; doc/design_review.rst, table 3; runs/release_1_3.rst). The whole
sign-off with --record gave **SIGNOFF PASS** in both configurations of the
change (32 checks each, DRC with the kit's extra rules) at commit 7437c99,
and every own check passed on the changed layout at both grades; the
figures below come from those runs and checks unless a row names another
source. Its release run, `make signoff SIGNOFF_ARGS=--release` in a clean
checkout of ec252c1, gave SIGNOFF PASS in every configuration
(runs/release_1_3.rst, section 8). Release 1.2 is commit 029193f, release
1.1 commit 44b203d and release 1.0 commit 47cc92d, and each can still be
built from its commit; since the lock now holds the cases of release 1.3,
an earlier release rebuilt from its commit fails the lock comparison
(doc/release_notes.rst).

## Targets and results

The table gives release 1.3 (commit ec252c1), with release 1.2 in brackets
where the change moved a figure.

| Target | Specification | 115 MHz grade | 125 MHz grade | Source |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns (115 MHz); 8.0 ns in the 125 MHz grade | met, 0.983 ns slack (1.373) | met, 0.288 ns slack (0.678) | sign-off slack, runs/release_1_3.rst, section 5 |
| Shift setup, slow | 40 ns | 2.506 ns slack | 2.506 ns slack | sign-off slack |
| Hold, slow and fast | met | met, 0.096 ns worst (fast, u_regs.wdata[10]) | the same | sign-off slack |
| Metal-only change | no cell added, removed, moved or resized | 0 / 0 / 0 / 0, 19 nets routed again, 5 spares used | the same | sign-off frozen and goals |
| Throughput | at most 8 clocks per sample | 8.000 (14.375 Msps) | 8.000 (15.625 Msps) | bench run workload |
| North-to-south latency | fixed, at most 5 clocks | 4, asserted in every clock | 4 | every bench run |
| Tap count | 6 to 12 | 6 | 6 | runs/tap_count.rst |
| Cells | about 33,000 in the requirements; planned 66,000 after trial synthesis at the minimum tap count of 6, because the solver holds up to three bursts (runs/tap_count.rst); the size check allows 1.5 times that | the 1.2 layout's cells; 68,047 in the reference netlist of the changed RTL | the same | sign-off size |
| Outline | 2:1, 53% starting utilization; die area 3,079,003 to 3,079,005 um2, fixed at RTL freeze | 2,475.84 x 1,243.62 um (3,079,004 um2), 53.8% after placement with the spares, 55.1% routed | the same | make check-floorplan, sign-off goals |
| Clock insertion, slow, every flop and SRAM pin | 2.0 to 2.7 ns | 2.183 to 2.542 ns core_clk, 2.523 to 2.564 ns ctrl_clk (the new flop 2.564 ns), on the views' SPEFs | the same | make own-checks-eco1 |
| Clock skew, three corners | at most 0.6 ns | 0.359 / 0.211 / 0.134 ns (slow / typical / fast) | the same | make own-checks-eco1 |
| Idle power | at most 15% of full load | 4.5% (1.62 of 35.56 mW of standard cells, typical) | 4.5% (1.74 of 38.63 mW) | make own-checks-eco1 |
| Gated flops | at least 85% | 99.4% (7,437 of 7,484; the 44 free spare flops apart) | 99.4% | make own-checks-eco1 |
| Power, workload, typical | reported | 32.28 mW | 35.06 mW | sign-off power |
| Static IR drop | 3% per rail | 0.066% worst rail | 0.072% at the 125 MHz workload | sign-off ir |
| Layers | Metal1 to TopMetal1, TopMetal2 free | as specified | the same | sign-off routing, make check-floorplan |
| Spare cells | about 1% of the standard cells, islands usable by a metal-only change | 5 used, 625 free in 45 islands; every standard cell within 307.4 um of a free island and a free spare flop (limit 340 um) | the same | make check-spares |
| Decoupling capacitance | derived in the specification (section 10.7): 1.78 nF | 1.79 nF in 56,945 cells, as in 1.2 | the same | make decap-cap |
| Two-instance model comparison | within 100 ps | 6 ps worst (slow setup, abut_comp_q[2]) | 6 ps worst | make own-checks-eco1 |
| DRC, LVS, antennas | clean | 0 DRC markers with the kit's extra rules, LVS clean, no antenna violations | the same | sign-off decks |
| Scan | full scan, chains of about 700 | 12 chains, 11 of 656 and chain 11 of 268 with the new flop at its end, flushed | the same | make own-checks-eco1 |
| Coverage | 90% lines and branches | 97.8% and 96.8% on the changed RTL | the same bench | sign-off coverage, CI |
| Mutants | 85% of all, 70% of control | 28 of 30, 17 of 20 on the changed RTL | the same bench | sign-off mutants, CI |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (32 checks) | SIGNOFF PASS (32 checks) | runs/release_1_3.rst |

## Status

Closed: ECO 1 folded into the RTL and the model, whose cases equal the
locked cases of release 1.3; the change's patches, scripts, configurations
and views removed from the main line; `make signoff` runs the two
configurations one after the other, so that their DRC phases never overlap,
and reports the time of each and the peak memory in use. Release 1.3 and
everything closed for it (doc/release_notes.rst, section 1).

Open:
- The solver's latency bound of 400 clocks holds for N = 6 and 7 only
  (specification, sections 1 and 6.5); the built N = 6 gives 332 clocks
  and N = 8 would give 413.
- Release 1.4: the layout of the folded RTL, the power breakdown, the power
  plan and its review, the power fixes, the port-trace comparison with
  release 1.3, and sign-off with the power goals of 29.0 mW (115 MHz) and
  31.5 mW (125 MHz) now in the locked limits.
- In release 1.3, ECO 1 cost the 125 MHz grade 0.390 ns of setup slack on
  the E4 path (runs/release_1_3.rst, section 5).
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
coverage and mutant checks, and the flow through placement with the
floorplan check, equivalence of the placed netlist to the RTL and the
sign-off command's early check of both grades, in about 10 minutes at 4
threads. The flow is driven at the 125 MHz grade's period. `make gds`
builds the layout. `make signoff` rebuilds everything from synthesis to GDS
and the views, runs the whole sign-off of the two configurations one after
the other (`make signoff SIGNOFF_ARGS=--release` for the release bars),
and then the project's own checks (`make own-checks`); it writes each
configuration's time to build/signoff_times.txt and the peak memory in use
on the machine to build/signoff_memory.txt. `make views` writes the
hand-off views into build/views/, `make update-views` copies them into
views/, `make worst-paths` reports the worst paths of each group and class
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
- doc/release_notes.rst: what releases 1.3, 1.2, 1.1 and 1.0 hold, their commits, how each view is built, their figures
- views/: the committed hand-off views (LEF, Liberty, func SDC of each grade, pin file); until the layout of the folded RTL is signed off they are those of release 1.2, and release 1.3's Liberty models are in its commit
- runs/: the runs table and a record of each run that decided something

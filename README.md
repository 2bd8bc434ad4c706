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

![Routed layout of release 1.5: spare islands in green, decoupling cells in magenta](runs/release_1_5.png)

Release 1.5 is release 1.4 with seven functional faults at its ports
mended in the RTL and the model, and laid out once more: a stale packet
written over samples in use, a host access to a reference bank waiting for
a whole streaming packet, early valids after a burst's window corrupting its
estimate, descriptor numbers given again while in use, a valid one clock
after a head decision judged against the leaving head (review finding E3),
a refused command cut by a core reset ending without ind_error (E5 (a)), and
a lone reset changing the outputs at any moment of the clock. Each reset now
asserts at a clock edge, and the layout gives the output registers reset
branches of their own so that the clear meets the ports' output delays.
Each fault has a test that fails on the release 1.4 RTL and passes now
(`make release-faults`), and the ports differ from release 1.4 in its
twelve runs only where the mends of the reset and the reference window act
(`make port-trace`). The outline, pins, SRAM placement, power grid and
clock tree settings are those of release 1.4.
The whole sign-off with --record gave **SIGNOFF PASS** in both
configurations, signoff/gorzow_pcc.toml (115 MHz) and
signoff/gorzow_pcc_125.toml (125 MHz), 31 checks each with DRC on the kit's
extra rules, on the layout built from commit 9968322, and every own check
passed on it; the figures below come from those runs and checks
(runs/release_1_5.rst) unless a row names another source. The release
run, `make signoff SIGNOFF_ARGS="--release -j 12" THREADS=8` in a clean
checkout of 234aa18, rebuilt the layout and views byte for byte and gave
**SIGNOFF PASS** in both configurations (32 passed each, 1117 s and 1094 s)
and every own check passed after them (doc/release_notes.rst, section 1.3).
Release 1.4 is commit 67f7c70, release 1.3 commit ec252c1, release 1.2
commit 029193f, release 1.1 commit 44b203d and release 1.0 commit 47cc92d.
Each can still be built from its commit; its sign-off then fails the lock
comparison where the lock has changed since, and every other check reads
the project's own files at that commit (doc/release_notes.rst; not run for
this release). No ECO or metal-change script is kept in the tree; the last,
ECO 1, ran at release 1.3 (ec252c1) and was folded into the RTL in 1.4.

## Targets and results

The table gives release 1.5, with release 1.4 in brackets where the figure
moved. The sign-off figures come from the whole sign-off runs with
--record at commit 9968322 (the layout built from it; the runs are recorded in 234aa18), the own-check figures from `make -k
own-checks` on the same layout (runs/release_1_5.rst).

| Target | Specification | 115 MHz grade | 125 MHz grade | Source |
|---|---|---|---|---|
| Power, workload, typical | at most 29.0 mW (115 MHz) and 31.5 mW (125 MHz) | met, 22.80 mW (22.89) | met, 24.76 mW (24.86) | sign-off power and goals |
| Setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns (115 MHz); 8.0 ns in the 125 MHz grade | met, 0.907 ns slack (1.462) | met, 0.212 ns slack (0.767) | sign-off slack |
| Shift setup, slow | 40 ns | 2.484 ns slack (2.963) | the same | sign-off slack |
| Hold, slow and fast | met | met, 0.074 ns worst (0.096) | the same | sign-off slack |
| Outputs after a lone reset | each output changes only within its output delay after a clock edge | clear paths 1.655 ns worst slack, slow corner (not met in 1.4) | 0.960 ns | make reset-outputs, abut_reset |
| Faults of release 1.4 | mended, each with a test that fails on 1.4 | 7 of 7, every test fails on 67f7c70 and passes | the same RTL | make release-faults, fault-cases, directed |
| Function of release 1.4 elsewhere | no difference but the mends | none in the twelve runs of 1.4 with the mended reset and window, 1,112,247 core_clk and 483,605 ctrl_clk edges | the same RTL | make port-trace |
| Throughput | at most 8 clocks per sample | 8.000 (14.375 Msps) | 8.000 (15.625 Msps) | bench run workload |
| North-to-south latency | fixed, at most 5 clocks | 4, asserted in every clock | 4 | every bench run |
| Tap count | 6 to 12 | 6 | 6 | runs/tap_count.rst |
| Cells | about 33,000 in the requirements; planned 66,000 after trial synthesis at the minimum tap count of 6 (runs/tap_count.rst); the size check allows 1.5 times that | 63,959 synthesized (63,462) | the same | sign-off size |
| Outline | 2:1, 53% starting utilization; die area 3,079,003 to 3,079,005 um2 | 2,475.84 x 1,243.62 um (3,079,004 um2), 52.6% after placement (52.5%) | the same | make check-floorplan, sign-off goals |
| Clock insertion, slow, every flop and SRAM pin | 2.0 to 2.7 ns | 2.249 to 2.620 ns core_clk (2.209 to 2.574), 2.468 to 2.502 ns ctrl_clk (2.529 to 2.566), on the views' SPEFs | the same | make own-checks |
| Clock skew, three corners | at most 0.6 ns | 0.371 / 0.218 / 0.148 ns (0.364 / 0.223 / 0.149) | the same | make own-checks |
| Idle power | at most 15% of full load | 6.0% (1.50 of 24.88 mW of standard cells, typical) (6.5%) | 6.0% (1.61 of 27.02 mW) (6.4%) | make own-checks |
| Gated flops | at least 85% | 99.4% (7,406 of 7,453; the 45 free spare flops apart) | 99.4% | make own-checks |
| Static IR drop | 3% per rail | 0.062% worst rail (0.079%) | 0.068% (0.086%) | sign-off ir |
| Layers | Metal1 to TopMetal1, TopMetal2 free | as specified | the same | sign-off routing, make check-floorplan |
| Spare cells | about 1% of the standard cells, every cell within 340 um of a free island and a free spare flop | 900 in 45 islands, 1.23%, all free (880 in 44); 307.1 um to an island, 307.2 um to a spare flop (307.0, 312.7) | the same | make check-spares |
| Decoupling capacitance | derived in the specification (section 10.7) from the full-load charge: 1.03 nF | 1.79 nF in 56,447 cells (1.78 nF) | the same | make decap-cap |
| Two-instance model comparison | within 100 ps | 10 ps worst (slow setup, abut_comp_valid) (11 ps) | 10 ps worst | make own-checks |
| DRC, LVS, antennas | clean | 0 DRC markers with the kit's extra rules, LVS clean, no antenna violations | the same | sign-off decks |
| Scan | full scan, chains of about 700 | 12 chains, 10 of 654, one of 645 and one of 268 on ctrl_clk, stitched again, flushed | the same | make own-checks |
| Coverage | 90% lines and branches | 97.4% and 96.2% (97.8%, 96.8%) | the same bench | sign-off coverage, CI |
| Mutants | 85% of all, 70% of control | 27 of 30, 19 of 20 (28 of 30, 17 of 20); the 22 hand-made mutants of the power gates all caught | the same bench | sign-off mutants, make gate-mutants, CI |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks) | runs/release_1_5.rst |

## Status

Closed: release 1.5, the seven faults of release 1.4 listed above, each with
its test failing on 1.4 and passing now; the model in line with every mend,
with the twelve locked cases written again byte for byte; E3 and E5 (a)
taken out of the known limitations; the reset branches of the output
registers in the layout and the own check of the reset-to-output paths; the
port trace against release 1.4 with every difference tied to a mend; views
rebuilt (LEF footprint and pins unchanged); sign-off with --record at both
grades and every own check passed (runs/release_1_5.rst), and the release
run at both grades with every own check after it. After the release commit
234aa18, main changes documents, records and tests only, and no RTL: the specification and
interface now settle nine points that a reader of the ports had to guess
(the window's input buffer, one sample per timestamp, the guard's count,
the second waiting burst's hand-off, a reference word's deadline, the south
port between samples, IND_RDATA after a failed command, the indirect
access bound in clocks, two status beats in one clock), each read from the
RTL of 234aa18. The documents also name the edge at which a reset asserts
in one way, as the RTL of 234aa18 acts: edge 0, the first rising edge after
the port falls, so that a pulse between two rising edges resets the domain
for one clock (specification, section 2). The directed bench ind_wdata reads
IND_WDATA_HI and IND_WDATA_LO back and writes the tap store with idle clocks
and other requests between the write of each half and IND_CMD. `make
port-mutants` puts each one-line mutant of tests/mutants/ports.txt into a
copy of the RTL and requires the test named for it to fail: IND_WDATA_HI
loaded when it is not written, which passed every earlier test in CI, fails
ind_wdata in 140 of its 338 checks (doc/verification.rst, section 3).

Open:
- The five fault cases and the four directed benches run outside the
  sign-off command's twelve runs, whose cases are all locked, so its
  coverage, mutant and netlist checks do not see them (doc/verification.rst,
  section 2).
- The reset's clear of the output registers is timed only by make
  reset-outputs, since the sign-off timer leaves clear-to-output arcs out.
  In the layout it rests on a bound and an output margin that only the flow
  reads (specification, section 13).
- A packet word at a timestamp that the window already holds is written
  again over it. The window relies on the feed, the terminal's transmitted
  signal, carrying the same sample at a timestamp in every packet that
  holds it (specification, section 4.1), and checks no such pair.
- Setup slack at 125 MHz fell from 0.767 to 0.212 ns. The worst path is a
  recovery check on the core reset's internal tree, which timing repair
  serves after the output registers' branch.
- The changed reset scheme was not put to reviewers who had no part in it.
- A reset's fall is synchronized by the second stage alone, which drives
  the domain's reset tree: a fall within its setup time before an edge can
  leave it metastable, and the clear of the outputs then comes late by the
  resolution time. No failure rate was computed and no test covers it.
- The solver's latency bound of 400 clocks holds for N = 6 and 7 only
  (specification, sections 1 and 6.5); the built N = 6 gives 332 clocks
  and N = 8 would give 413.
- The hold assertions on the FIR estimate and the interpolator's Q input
  and products also accept the reset value; a mutant that loads zero out
  of turn would pass them (doc/verification.rst, section 3).
- The twelve runs write each register just before the request that uses
  it and read IND_WDATA back in none of them, so a register that loads out
  of turn while the host still holds its data passes them. ind_wdata covers
  the IND_WDATA registers only (doc/verification.rst, section 5).
- A formal comparison of the release 1.4 and 1.5 RTL was not run; the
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
coverage and mutant checks, the five fault cases (`make fault-cases`), the
directed benches (`make directed`), the tests of the mended faults on the
release 1.4 RTL, each of which must fail there (`make release-faults`), the
one-line mutants that a test must show at the ports (`make port-mutants`),
the port-trace comparison with release 1.4 and its planted fault, the
hand-made mutants of the power gates, and the flow through placement with
the floorplan check, equivalence of the placed netlist to the RTL and the
sign-off command's early check of both grades, in about 20 minutes at 4
threads (27 minutes on a clean clone of b78937c beside two sign-off runs).
release-faults and the port-trace comparison take the release 1.4 RTL
from the repository's history, so CI needs a full clone. The flow is driven at the 125 MHz grade's period. `make gds`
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
the routed layout, `make decap-cap` the capacitance of the decoupling
cells and of the layout's own cells from the kit's models, and `make
reset-outputs` the reset's clear of every output register against the
output delays.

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
- doc/release_notes.rst: what releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 hold, their commits, how each view is built, their figures
- views/: the committed hand-off views of release 1.5 (LEF, Liberty, func SDC of each grade, pin file)
- runs/: the runs table and a record of each run that decided something

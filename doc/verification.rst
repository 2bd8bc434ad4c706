.. ============================================================================
.. verification.rst : how gorzow_pcc is verified, and what is not
.. ============================================================================

==========================
gorzow_pcc verification
==========================

1 Model and cases
=================

model/pcc_model.py is the bit-exact reference model, written from the
specification before the RTL. It computes the signal path, the estimator,
the stores and the status beats, and runs the queue, the feeds, the
scheduler, the solver stages and the store arbitration clock by clock where
values depend on them. It keeps the sample periods of the specification
(section 3.1), empty ones included, so a slip at a missing valid falls in
the empty period and every hand-off comes at the end of the first full
period after the end period. model/gen_cases.py drives it to write the
bench cases in tests/cases/ (``make`` does not rebuild them; run the
script). It refuses a case whose outcome would depend on a clock that the
specification leaves open, and asserts the solver's bounds of section 6.5
in every case. ``python3 model/test_model.py`` runs the model's own tests
(coefficient table, CORDIC, Gauss-Seidel against exact fractions, a pure
echo, the moving echo of review finding R4, re-alignment, the pseudo-float,
the window's cover of a fractional-delay burst's last sample and the guard
span after a long idle time (second review, S2 and S1), the hand-off after
a missing valid, an underflow at the history fill's last read, and the
rejection of a bad case). ``--bad-input`` shows each test failing.

2 Testbench
===========

tb/gorzow_pcc_tb.sv is the self-checking top-level testbench, written from
the specification, the interface document and the case format, and not by
the RTL's authors. It checks every south sample bit for bit, every status
beat (matched by slot and T0 bits 7:0), every register and indirect access,
the 4-clock latency of composite, valid and timestamp in every clock, the
register handshake, tready behaviour and unknown values after reset.

It also checks the clock of every status beat, counted from the valid of
the burst's last sample (or of the sample at which a descriptor was
dropped), against the model's value. The count is exact for a burst and has
one clock of slack for a drop. A burst's beat follows its hand-off by the
fixed stage times of the specification (section 6.5) and any wait for a
stage, which the model computes, so the check shows when each burst handed
off and when its write-back ended. Which taps a load read is seen in the
burst's south samples and beat, and the generator refuses a same-slot pair
whose two possible tap sets are equal. Cases written with the earlier rule,
under which the model saw a missing valid only at the next valid and
counted valids rather than periods to the hand-off, fail the same_slot run
on the RTL. The RTL's beats come 4 to 8 clocks before the times in those
cases, and the second burst on slot 55 cancels with taps that they did not
expect.

Table 1 lists the twelve runs.

==============  ============================================================
Run             Content
==============  ============================================================
workload        back-to-back bursts at the 24-sample guard on several slots,
                each estimated; prints FIGURE clocks_per_sample
idle            composite only, for the idle power figure
short_bursts    1-sample bursts at the minimum guard, every one estimated (R2)
same_slot       pairs on one slot, the second load stepped across the first
                write-back, both outcomes (R3); the same with the valid after
                the first window missing. Then first bursts whose windows end
                at T0 + L + 7, with the second at the minimum guard: the last
                window sample missing (a slip, and the second loads before
                the first hands off), a sample 3 before the end missing, and
                the sample after the end missing, which drops the second as
                late while the first still writes back
delay_ramp      a moving echo on one slot (R4)
window_edges    delays of -8, 0 and +8 with 1, 32 and 4,096-sample bursts,
                the long one streaming through the window (R5); then
                1-sample bursts whose window ends are 72 clocks apart and
                bursts with every kind of fraction (S2, S3)
core_reset      core reset in mid-packet and mid-burst, indirect access during
                and right after it (R6, R9); then eight resets that cut an
                indirect command (S4), with +cut_min=5
slips           timestamp jump and off-cadence sample inside and between
                bursts, timestamp wrap (R7); a jump onto the next burst's
                load instant, so that a burst slips in the period in which
                the next loads; then a step of 2^31 + 1000 samples between
                bursts and the guard span (S1)
underflow       late, missing and stale packets, all-zero reference (R8), and
                a feed that stalls in mid-packet, once so that the window
                finds x(84) of a 200-sample burst unwritten, and once each so
                that the history fill's first, second and last reads and the
                read for u(1) find their newest sample unwritten
ctrl_reset      ctrl reset alone in mid-traffic, every register, CTRL bits,
                indirect errors (R9)
memories        full queue with back-pressure, late and guard drops, every
                word of the six macros through the register port
races           host accesses racing loads, write-backs and the feed; R(0)
                from 0 to 2^33; full-scale reference samples
==============  ============================================================

The runs take about 14 s together in Verilator (``scripts/run_bench.sh``)
and pass in the four-state simulator too (``make sim``).

The sign-off command takes twelve runs, and the cases of all twelve are
locked, so the cases of the faults mended in release 1.5 run on their own,
outside it. Table 1a lists them with the directed benches, which the case
format cannot express (tests/directed/, ``scripts/run_directed.sh``).
``make fault-cases`` and ``make directed`` run them in CI, and ``make
release-faults`` takes the RTL of release 1.4 from the repository's history
and requires each test of a mended fault, the first seven rows, to fail on
it (tests/release_faults.txt). ind_wdata tests no mended fault and is not
run on release 1.4. Neither the sign-off command's coverage and mutant
checks nor its netlist runs see these eight tests.

=================  ==========================================================
Test               Content
=================  ==========================================================
stale_packet       a packet 2048 samples stale paired behind a burst, and a
                   stale descriptor behind a burst queued behind a long one;
                   the stale words must not be written
bank_access        host reads and writes of the four reference banks while a
                   4,096-sample packet streams at full rate
early_valids       a burst with D = 392 and L = 6 followed by ten plans of
                   early valids after its last window sample, and a slip of
                   5 then 2 clocks inside a window
id_reuse           a 4,096-sample burst and, while its packet streams, twenty
                   stale descriptors that the guard drops
head_slip          a valid one clock after a load, a drop as late and a drop
                   by the guard; A slips, B loads at its own instant
ind_error_reset    IND_CMD to memory 7, core_rst_n 0 to 200 ns after the
                   command's acknowledge in 5 ns steps, for 1 to 6 clocks;
                   every command must end with ind_error set (246 trials)
abut_reset         three abutted instances; the top one's core_rst_n falls
                   8.5 ns after a south valid's edge and its ctrl_rst_n 7 ns
                   after an acknowledge; its outputs may change only at its
                   clocks' rising edges, and every sample that the next
                   instance captures must be one the first was given
ind_wdata          48 indirect writes of a tap word, IND_WDATA_HI and
                   IND_WDATA_LO written in three orders around IND_ADDR with
                   idle clocks and reads between, e_reg_wdata zero outside
                   write requests in 24 and a new value in every such clock
                   in 24; both halves must read back before and after
                   IND_CMD, and an indirect read must return the word
=================  ==========================================================

The twelve runs use the cases of release 1.3, in which three runs are
extended for review findings E1 and E4 (design review, table 3); both
fixes are in the RTL and the model. ctrl_reset writes CTRL = 0, pulses
ctrl_rst_n and then runs a burst that must load with cancel and adapt on.
core_reset writes CTRL = 1, pulses core_rst_n, writes the slot's taps
through the register port, runs a burst and reads the taps back unchanged.
short_bursts runs three short bursts with n_comp_valid every 7 clocks, then
returns to the 8-clock cadence and checks every status beat and its clock.
It then offers ten one-sample bursts at one sample, which the model holds
eight at a time in the full queue, and every one must load and be answered.
The bench does not check when a descriptor is taken, so a queue entry lost
on its own would only delay acceptance. Release 1.3 showed each of the
three extended runs failing on the 1.2 RTL and passing on the changed RTL;
that record stays in its run record (runs/release_1_3.rst, section 2), and
the check that ran it left the tree with the change's patches.

3 Mutants and coverage
======================

The sign-off command's mutant check catches 29 of 30 mutants over all
modules and 17 of 20 in control logic (bars 85% and 70%), and its coverage
check gives 97.8% of lines and 96.8% of branches (bars 90%), on the RTL,
bench and cases of commit b328428. Both checks run in CI. Table 2 gives the
figures before and after the cases of sections 1 and 2 were added.

=====================  ==============  ==============
Figure                 3a53e77         b328428
=====================  ==============  ==============
Mutants, all           29 of 30        29 of 30
Mutants, control       17 of 20        17 of 20
Lines                  97.7%           97.8%
Branches               96.6%           96.8%
=====================  ==============  ==============

The new branch is the scheduler's hold of an ended burst in the period in
which it ended, reached by the slip onto a load instant in the slips run.

On the RTL of release 1.4 (commit 2bf7265) the two checks give 28 of 30
and 17 of 20 mutants and 97.8% of lines and 96.8% of branches, the figures
of release 1.3's RTL, with the same five survivors. The draw caught a test
enable inverted on one correlator accumulator gate; the hand-made mutants
below cover the added gates' enables.

On the RTL of release 1.5 (commit 9968322) the two checks give 27 of 30
and 19 of 20 mutants and 97.4% of lines and 96.2% of branches, in the
record runs of both grades. The survivors are 3 and 104 (pcc_store, the
slot store's enable during initialization, as survivor 107 below), 12, and
a new one, 16, which ties the reset port's input of pcc_reset_sync's
test_mode multiplexer to 0. With test_mode low the bench cannot see it; the
directed bench reset_bypass holds test_mode high and fails on that mutant
made by hand (no e_reg_ack within 4 ctrl_clk clocks).

The four survivors of release 1.4 change no output in any reachable state,
for the reasons below. Three change only the enables of an SRAM. The bench sees
only the ports of gorzow_pcc, and the mutant check simulates a netlist
without the RTL's assertions, so no check of the SRAMs' enables can catch
them.

- pcc_sched_queue, survivor 3: a queue entry's identifier has no reset. An
  identifier is read as head_id (at a load or a drop) or target_id (at
  pairing) only while its entry is valid, and every valid entry was pushed
  after the last core reset, which wrote its identifier.
- pcc_refwin, survivor 104: in the clock of an indirect access every bank
  gets the memory enable, and only the addressed bank a read or write
  enable. In the macros' operation table an enabled macro with neither
  enable does nothing, so no word is read or written. It costs the enabled
  macro's clock power only.
- pcc_refwin, survivor 90: in the clock of a feed write the three other
  banks get a read enable without the memory enable. The operation table
  makes this a no-operation as well. The stores raise their shared read
  and write enables on the idle macro in the same way, so it is not a
  fault of the enable protocol either.
- pcc_store, survivor 107: the slot store's enable is inverted during
  initialization, so the pass writes it for words 64 to 511 instead of 0 to
  63. The slot store decodes 6 address bits, so every record is still
  written to zero, seven times, before core_ready rises. Nothing reads the
  slot store before core_ready, since loads and indirect accesses wait
  for it.

Survivor 12 of the same draw, present since the RTL of release 1.3 and not
listed before, changes no output either. It inverts the tlast flag of the
reference window's input buffer's second place in the clock in which a word
is pushed into the first place (pcc_refwin, fifo_last). The second place is
then empty, and its flag is written by the next push into it before it is
read. A hand-made copy of this mutant passed all twelve runs.

One-line mutants that the twelve runs do not show have a test named for
each in tests/mutants/ports.txt, and ``make port-mutants``
(scripts/port_mutants.py) puts each mutant into a copy of the design files
and requires its test to fail. The list holds one mutant: IND_WDATA_HI
loaded when it is not written (pcc_regs, the load condition inverted). In
the twelve runs the host writes IND_WDATA_HI and then IND_CMD in the next
request, and reads neither IND_WDATA register back. The mutant holds the
register in the write's take clock and loads e_reg_wdata in the next clock,
the acknowledge clock, in which the host still holds the same value, so
IND_CMD takes the right word and every run passes. ind_wdata reads both
halves back and leaves idle clocks and other requests between the write
and IND_CMD, and fails on the mutant in 140 of its 338 checks. A probe of
the same inversion on the loads of CTRL, IND_ADDR and IND_WDATA_LO, run
once and not kept in the list, found each failing the twelve runs; ind_wdata
also fails on the IND_ADDR and IND_WDATA_LO inversions and passes on the
CTRL inversion, which it does not test.

The gates of the power section (specification, table 14.3) each get two
hand-made mutants, the gate's enable tied to 1 and tied to 0
(``make gate-mutants``, scripts/gate_mutants.py, gates listed in
tests/mutants/gates.txt), each run on the twelve runs and the five fault
cases and, if the bench passes, on the port-trace comparison. Since the
correlators start in cycle 1, their operand gate tied on changes a result
only when the next valid comes early, and only early_valids catches it. On the RTL without its hold
assertions, 16 of the 22 were caught by the bench, and six tied-on mutants
survived both: the FIR taps and estimate, the interpolator's Q input,
products and output, and the hand-off context. Each of these registers
loads again a value that nothing reads before the register's own load
clock, or, for the taps and the output, the value that it already holds.
Each now has an assertion in its unit that states when the register must
hold or when its gate may open (est_held_after_last,
taps_clocked_only_with_word, xq_held_without_read,
product_held_between_reads, out_clocked_only_with_sum,
ho_ctx_held_without_handoff), and with them the bench catches all 22.
Verilator judges ``disable iff`` only at a clock edge, so an assertion whose
clock stops with its domain across a core reset also accepts the reset
value; a mutant that loads zero out of turn would pass those three. The
interpolator's weights tied on are caught only by the races run.

4 Own checks
============

The project's scripts cover what the sign-off command does not measure.

==================  =======================================================
Target              Check
==================  =======================================================
check-floorplan     utilization, keep-outs, pin sides, offsets and layers,
                    macro orientation, chains, routing layers, and the
                    spare islands: count by type, ties, open outputs, no
                    spare flop on a chain or a clock, reach
check-spares        the spare targets of check-floorplan on the routed
                    layout
scan-sim            a pattern shifted through every chain of a netlist,
                    every flop but the spares on a chain
xcheck              four-state simulation: no control output unknown after
                    each reset
power-check         idle against full-load standard-cell power, gated flops,
                    at each grade's period
clock-report        insertion and skew at every flop and SRAM clock pin, at
                    three corners
two-instance        two abutted instances: model slack against flat
                    extracted slack on the boundary paths, with the func
                    mode's derates and the corner's RC on both sides, at
                    each grade's period
port-trace          the twelve runs of release 1.4, with its cases, on its
                    RTL with the mended files named in port_trace.mk and on
                    this RTL, every functional output at every edge of its
                    clock, no difference allowed
reset-outputs       the paths from each reset's last synchronizer stage
                    through the clear-to-output arcs to every output that
                    it clears, against the output delays, at the slow and
                    fast corners of each grade
fault-cases,        the five fault cases and the directed benches of table
directed            1a, and reset_bypass, which holds test_mode high and
                    checks that each reset port acts directly
port-mutants        each one-line mutant of tests/mutants/ports.txt in a
                    copy of the design files; its test must fail
power-breakdown     power by unit and group for the whole workload run and
                    the full-load window; the groups must add up to the
                    timer's total within 0.2%
==================  =======================================================

On the routed layout, clock-report and power-check read the views' SPEF of
each corner, which is extracted with sign-off's rules and scaled to the
corner's RC, and each fails when that SPEF is missing, belongs to another
stage or leaves a loaded net unannotated. The tree stage is timed on the
placement estimate, and its lines say so. The bench and its cases are the
same for both grades, and the 125 MHz grade is held to them unchanged.
scan-sim and power-check count the spare flops apart, since their clocks
are tied, and scan-sim fails if one is found on a chain.

The port-trace comparison takes the release 1.4 RTL, its design
description and its cases from that release's commit (67f7c70), so it needs
the repository's history. The files named in PORT_TRACE_MENDED
(pcc_reset_sync.sv and pcc_refwin.sv) replace the release's own, so a pass
shows that every difference from release 1.4 in these runs comes from those
mends; without them the core_reset run differs at the reset's assertion edge
and the races run where an indirect command ends sooner. It runs in CI (make test) and in the own checks of make signoff, and CI
also runs ``make port-trace-fault``,
which plants a w_desc_tready that rises one clock late after each
initialization and passes only when the comparison fails on that port. The
locked bench passes that fault. port-mutants runs in CI only, not in the
own checks of make signoff; it was seen to fail on a list with an old text
that the named line does not hold, a mutant named with reset_bypass, which
passes on it, and a bench that does not exist. The power breakdown was seen to fail once
when the rows of the correlator accumulators were taken out of the timer's
per-cell file (34.155 against 36.041 mW); it is a measurement for the run
records and is not in the own checks.

Each of the other checks is seen to fail on a planted fault, which the sign-off
configuration lists under [[fault]] and the sign-off command plants in a copy
of the project: a macro turned in the placed DEF, a spare flop's clock
moved onto a clock net in the placed DEF, a scan enable tied low in
the routed netlist, a control bit without reset in the RTL, the
correlators' flops taken off their clock gates, one flop's clock 0.6 ns
late, and an output arc of the slow model moved by 150 ps. The last three
are planted only in a release run.

5 Known weaknesses
==================

- Three hand-made mutants of the E1 fix (pcc_regs) survive every run:
  core_ready_rise stuck at 1, core_ready_seen stuck at 0, and the rise taken
  as the inverse of core_ready_seen. Each only sends CTRL to the core more
  often, so the core's copy still equals CTRL outside the windows in which
  the cases refuse a load (specification, section 9.1), and no case within
  the model's rules can show them. The sign-off draw of release 1.3 put no
  mutant on those lines.
- The twelve runs write each register just before the request that uses
  it, in back-to-back requests, and read IND_WDATA back in none of them. A
  register that loads out of turn only in the clock after its write's take
  clock, while the host still holds the data, passes them. ind_wdata covers
  IND_WDATA_LO and IND_WDATA_HI against this; CTRL and IND_ADDR have no
  such directed bench, and the probe of section 3 showed only that the
  twelve runs catch an inverted load of either.
- The hand-off waits for the end of a period of full length after a burst's
  end, not for the correlators to go idle (review finding E5). While every
  valid comes early no burst hands off, so the beats of ended bursts wait,
  and once two bursts wait every descriptor that comes due is dropped as
  late. Release 1.3 bounds the effect (specification, section 3.4) but
  keeps the rule.
- The model places an underflow in mid-burst only where the missing word
  arrives at least 24 clocks after the read that needs it, and refuses a
  case where a word arrives within 16 clocks before or 24 clocks after that
  read. In the history fill it places an underflow at any read, but only
  for a feed that stays stalled through the whole fill.
- The bench sees the hand-off only through the status beat, so a burst
  whose beat waits for a busy solver stage shows its hand-off through the
  model's wait. In the cases built around a missing valid the solver is
  idle and the beat follows the hand-off by the stage times alone.
- clock-report and power-check refuse views of another stage and a SPEF
  that leaves a loaded net unannotated, but not a SPEF written from an
  older layout of the same stage. A change that moves only wires needs
  ``make views`` before either check.
- At 125 MHz power-check runs the bench at 8.0 ns and scales its windows
  by the period ratio. Initialization also waits on ctrl_clk, which does
  not scale, so the windows cover nearly but not exactly the same clocks
  as at 115 MHz.
- The bench runs core_clk at 8.695 ns unless told otherwise, so the
  sign-off bench check shows the 125 MHz grade's clock-by-clock behaviour
  at the 115 MHz period. The RTL has no timing of its own, and only the
  power workload runs the bench at 8.0 ns.
- The spare checks read the DEF, which carries no dont_touch. That the
  layout database holds every spare cell and tie net under dont_touch was
  read once on the routed database of release 1.2 (900 cells and 270
  nets), not by a check that runs each time.
- The spare reach is measured from cell centres to the mean of each
  island's cell centres, in a straight Manhattan line, and not along the
  routes that a metal-only change would take.
- The decoupling target rests on a droop model that takes one clock's whole
  charge from the capacitance between the rails, and on the cells' own
  capacitance with inputs held at 0 and at 1 and averaged, at the typical
  corner. No transient simulation of the grid was run.
- The decoupling cells go first into the bins with the most power under the
  timer's default activity, not the workload's, so a bin whose logic is
  idle in operation can rank above a busy one.
- The window writes a word at a timestamp that it already holds from an
  earlier packet still in use (specification, section 4.2). The model
  refuses a case in which such a word differs from the sample that it
  replaces, so a feed that gives two values for one timestamp is untested.
- The sign-off command's timing leaves clear-to-output arcs out, and so does
  the flow's repair. The reset branches of the output registers are built by
  construction in the placement stage, and only reset-outputs times them.
- The reuse of a descriptor number by the underflow check (pcc_refwin,
  cur_id against active_id) has no case of its own. It rests on the same
  mend as id_reuse and on the assertions ids_held_once and
  free_id_on_accept, which held in every run.
- The hand-off is not gated on the correlators going idle. The last terms of
  a burst can still land after ho_valid rises, before the copy stage selects
  their accumulators; the assertions held_after_copy_read and
  no_sample_across_release check that order in every run.
- Which of the two mends in pcc_refwin makes the races run differ from
  release 1.4 in the port-trace comparison was read from the differing
  value (STATUS.ind_busy clears sooner), not shown by a separate run.
- stage2 of a reset synchronizer samples stage1 as it is cleared. A reset
  port that falls within the flop's resolution window of an edge asserts
  the reset at that edge or the next, for every register of the domain at
  once.
- The model applies a core reset from the clock of the falling edge at
  which the bench asserts it, where the RTL asserts it at the next rising
  edge. The two differ only by a word that a port takes at that edge and
  the reset then clears, which no case's expected output shows.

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
values depend on them. model/gen_cases.py drives it to write the bench cases
in tests/cases/ (``make`` does not rebuild them; run the script). It refuses
a case whose outcome would depend on a clock that the specification leaves
open, and asserts the solver's bounds of section 6.5 in every case.
``python3 model/test_model.py`` runs the model's own tests (coefficient
table, CORDIC, Gauss-Seidel against exact fractions, a pure echo, the moving
echo of review finding R4, re-alignment, the pseudo-float, the window's
cover of a fractional-delay burst's last sample and the guard span after a
long idle time (second review, S2 and S1), and the rejection of a bad
case). ``--bad-input`` shows each test failing.

2 Testbench
===========

tb/gorzow_pcc_tb.sv is the self-checking top-level testbench, written from
the specification, the interface document and the case format, and not by
the RTL's authors. It checks every south sample bit for bit, every status
beat (matched by slot and T0 bits 7:0), every register and indirect access,
the 4-clock latency of composite, valid and timestamp in every clock, the
register handshake, tready behaviour and unknown values after reset. Table 1
lists its twelve runs.

==============  ============================================================
Run             Content
==============  ============================================================
workload        back-to-back bursts at the 24-sample guard on several slots,
                each estimated; prints FIGURE clocks_per_sample
idle            composite only, for the idle power figure
short_bursts    1-sample bursts at the minimum guard, every one estimated (R2)
same_slot       pairs on one slot, the second load stepped across the first
                write-back, both outcomes (R3)
delay_ramp      a moving echo on one slot (R4)
window_edges    delays of -8, 0 and +8 with 1, 32 and 4,096-sample bursts,
                the long one streaming through the window (R5); then
                1-sample bursts whose window ends are 72 clocks apart and
                bursts with every kind of fraction (S2, S3)
core_reset      core reset in mid-packet and mid-burst, indirect access during
                and right after it (R6, R9); then eight resets that cut an
                indirect command (S4), with +cut_min=5
slips           timestamp jump and off-cadence sample inside and between
                bursts, timestamp wrap (R7); then a step of 2^31 + 1000
                samples between bursts and the guard span (S1)
underflow       late, missing and stale packets, all-zero reference (R8), and
                a feed that stalls in mid-packet, once so that the window
                finds x(84) of a 200-sample burst unwritten and once so that
                the history fill's first read finds x(-2) unwritten
ctrl_reset      ctrl reset alone in mid-traffic, every register, CTRL bits,
                indirect errors (R9)
memories        full queue with back-pressure, late and guard drops, every
                word of the six macros through the register port
races           host accesses racing loads, write-backs and the feed; R(0)
                from 0 to 2^33; full-scale reference samples
==============  ============================================================

The runs take about 8 s together in Verilator (``scripts/run_bench.sh``)
and pass in the four-state simulator too (``make sim``).

3 Mutants and coverage
======================

The sign-off command's mutant check catches 29 of 30 mutants over all
modules and 17 of 20 in control logic (bars 85% and 70%), and its coverage
check gives 97.7% of lines and 96.6% of branches (bars 90%), on the RTL and
bench of commit 9901148. Both run in CI. The survivors were read against
the RTL and none can change an output:

- pcc_sched_queue: a queue entry's identifier has no reset, and it is only
  read after a push has written it.
- pcc_refwin, two mutants of the bank enables. One gives every bank a
  memory enable for an indirect access, with neither its read nor its write
  enable. The other raises a read enable on the banks that a reference
  write does not use, without their memory enable. Neither reads or writes
  a word.
- pcc_store: the slot store's enable inverted during initialization for
  words 64 to 511. The slot store decodes 6 address bits, so the pass still
  writes zero to every record.

4 Own checks
============

The project's scripts cover what the sign-off command does not measure.

==================  =======================================================
Target              Check
==================  =======================================================
check-floorplan     utilization, keep-outs, pin sides, offsets and layers,
                    macro orientation, chains, routing layers
scan-sim            a pattern shifted through every chain of a netlist
xcheck              four-state simulation: no control output unknown after
                    each reset
power-check         idle against full-load standard-cell power, gated flops
clock-report        insertion and skew at every flop and SRAM clock pin, at
                    three corners
two-instance        two abutted instances: model slack against flat
                    extracted slack on the boundary paths
==================  =======================================================

5 Known weaknesses
==================

- A missing valid inside a burst ends the burst in the period in which the
  valid was due in the RTL, and at the next valid in the model. Values agree,
  but the model's hand-off for such a burst is later by the gap, which could
  move a write-back against a later load in a case built for it.
- The model places an underflow in mid-burst only where the missing word
  arrives at least 24 clocks after the read that needs it, and refuses a
  case where a word arrives within 16 clocks before or 24 clocks after that
  read. In the history fill it models a stall only at the fill's first
  read, in the load period; a stall at a later fill read is not generated.
- The two-instance comparison is made without derates. With 5% derates the
  models are up to 178 ps optimistic at the slow corner (integration notes,
  section 4).

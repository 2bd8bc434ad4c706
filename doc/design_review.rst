.. ============================================================================
.. design_review.rst : findings of the plan review and their cover
.. ============================================================================

==================
Design review
==================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan was fixed before the specification was written. Table 1 lists them
with the test or run that covers each. A bench run is named by its case
(``+case=NAME``).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All macro signal pins lie on the macro's bottom edge. With the north
       row mirrored and the south row unrotated, all 1,442 pins faced the
       core boundary, with no rows for the read capture registers.
     - high
     - North row R0, south row MX, pins facing the central band
       (specification, section 7 of the floorplan).
     - Floorplan check in CI (orientation, pins towards the band); layout
       picture in runs/.
   * - R2
     - One-sample bursts at the 24-sample guard need one solve every 200
       clocks. Skipping bursts under 32 samples, and one lane at N = 12
       (528 products against 448 clocks), both broke that.
     - high
     - Every burst is estimated. The solver's lanes are sized from N so that
       one solve per 200 clocks holds, with derive and write-back overlapped
       as a second stage (specification, section 6.5).
     - Bench run short_bursts, every burst bit-exact and estimated; the
       model asserts the stage bounds in every case.
   * - R3
     - A load of slot 5 in the clock after burst A's write-back of words 0
       to 2 read new words 0 to 2, old word 3 and the old record.
     - high
     - A write-back is one sequence of tap words and record. A load waits
       for one already running, and a burst uses what its slot holds when
       its store phase starts (section 4.4).
     - Bench run same_slot: pairs with the second load stepped sample by
       sample across the first write-back, both outcomes bit-exact.
   * - R4
     - A burst loaded before the previous write-back of its slot was seeded
       with the new taps but corrected the old delay, so the delay drifted.
       A half-sample correction stored beside unchanged taps moved the next
       burst by half a sample.
     - medium
     - Loaded delay and taps travel with the burst. The seed is the loaded
       taps, the new delay is the loaded delay plus the correction, and the
       stored taps are re-aligned (section 6.4).
     - Model test of a moving echo whose residual power falls and stays
       low; bench run delay_ramp, bit-exact.
   * - R5
     - With a delay of 32 on a fixed window, the last 32 echo samples of a
       200-sample burst were never cancelled.
     - high
     - The delay is signed, -8 to +8 samples, and the window moves with its
       whole part. Packets carry 16 samples on either side.
     - Bench run window_edges: delays -8, 0 and +8 with 1, 32 and
       4,096-sample bursts, both window edges bit-exact.
   * - R6
     - After a core reset in mid-packet, the tail of the old packet paired
       with the next descriptor and every later burst was one packet off.
     - high
     - Each packet starts with a header equal to its descriptor's start
       timestamp. Stale packets are dropped, missing ones flagged, and the
       tail after a core reset discarded (section 4.2).
     - Bench run core_reset: reset in mid-packet and mid-burst, then new
       traffic, every later burst bit-exact.
   * - R7
     - A timestamp jump of 30 inside a burst advanced the read point by one,
       and every later estimate was 29 samples off and still stored.
     - high
     - A slip inside a window ends the burst without an estimate, discards
       its packet, reloads the time and applies the late rule again
       (section 3.3).
     - Bench run slips: a jump and an off-cadence sample inside and
       between bursts, and a timestamp wrap.
   * - R8
     - A packet after the load left the accumulators at zero, 1/R(0) was
       1/0, and zero taps overwrote the slot's learned taps.
     - medium
     - A burst with an underflow, a slip or R(0) of zero writes nothing
       and reports not estimated (section 6.1).
     - Bench run underflow: late, missing and stale packets and an all-zero
       reference; the slot store is read back unchanged.
   * - R9
     - An indirect write during a core reset was acknowledged and lost, and
       one just after the reset raced the initialization pass.
     - medium
     - core_ready status bit. An indirect command while it is low fails
       with ind_error and has no effect (interface, section 3.3).
     - Bench runs core_reset and ctrl_reset: an access during each reset
       and in the first clock after each reset ends.
   * - R10
     - Cell delays shrink by about 1.45 to typical and 2.1 to fast, and the
       insertion window allows only 2.7 / 2.0 = 1.35.
     - high
     - None possible. The window is held at the slow corner with extracted
       parasitics, typical and fast figures are reported, and skew stays
       within 0.6 ns at every corner.
     - Insertion and skew script at all three corners after the clock tree
       and on the routed design.
   * - R11
     - 2,070 x 1,035 um was the core at 53%; with a margin round it the die
       was no longer 2:1 or the utilization no longer 53%.
     - low
     - The die is 2:1 and the core inside its 10 um margin is at 53%, about
       2,100 x 1,050 um.
     - Floorplan check (aspect, utilization over the core) and the die
       area goal from RTL freeze.
   * - R12
     - The SRAM input hold of 0.85 ns is the table's value at 8 ps slew. At
       the tree's slew it is about 1.0 ns at the slow corner.
     - low
     - About 0.5 ns of added delay on each of about 325 macro inputs is
       budgeted.
     - Hold slack into the SRAMs at slow and fast in the placed and routed
       timing reports.

Second review of the plan
=========================

A second reading of the plan against the requirements gave four more cases,
with nothing run. Each held for the plan as written. Table 2 lists them with
what this design does and the test that shows it; section numbers are the
specification's.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 40 30 25

   * - No.
     - Case
     - Outcome here
     - Covered by
   * - S1
     - Timestamps compare modulo 2^32 within 2^31 samples (149.4 s). After
       a carrier is unused for longer, a new descriptor's start looks
       earlier than the last burst's end plus the guard, is dropped with
       the guard flag, and every later one too, since a dropped descriptor
       does not renew the end.
     - Fixed. The guard rule holds only for L + 40 counted samples from the
       last load instant's sample, that is up to T0 + L + 24 (section
       4.3). After a core reset no burst is on record and the rule is off.
     - Bench run slips: after the earlier bursts the timestamp steps by
       2^31 + 1000 between bursts, the next bursts load, a guard break
       inside the span is dropped as guard and one after it as late. Model
       test guard_span_after_long_idle. The bench run fails on the design
       before the fix.
   * - S2
     - With a fractional delay the last transmitted sample returns between
       composite samples T0 + Dint + L - 1 and T0 + Dint + L. A window of
       L samples from T0 + Dint leaves the second, which carries most of
       that sample when the fraction is large, uncancelled on every such
       burst. A model written from the same rule agrees with it.
     - Fixed. The window is L + 1 samples when the fraction is not zero
       (section 4.5). It still ends by T0 + L + 7, before the next load
       instant at the minimum guard.
     - Model test window_covers_last_sample (every fraction; only the
       interpolator's outer weights remain outside the window). Bench run
       window_edges, with fractions 1 to 63 and 1 to 40-sample bursts,
       bit-exact; it fails on the design before the fix.
   * - S3
     - With the delay at one end of its range on one burst and at the other
       end on the next, at the minimum guard, window ends and so hand-offs
       come 9 samples (72 clocks) apart while the solver is sized for one
       solve every 200 clocks.
     - Fixed. With the delay's range of -8 to +7 63/64 the ends were at
       least 80 clocks apart before S2; with S2's extra sample they are 72
       apart, and a load can then come before the previous hand-off. The
       solver's copy, core and derive stages hold three bursts, so over m
       bursts ends 200 m - 128 clocks apart are absorbed (section 6.5);
       the scheduler now keeps an ended burst's own loaded taps until its
       hand-off, since the next store phase overwrites the FIR's.
     - Bench run window_edges: 1-sample bursts at the minimum guard with
       delays 7 63/64, then -8 (ends 72 clocks apart) and 7 63/64, 0, -8
       (272 clocks over two), every burst estimated and bit-exact; the
       model asserts the core's wait (74 clocks) and the write-back within
       400 clocks of the last sample. Without the kept taps the run fails.
   * - S4
     - A core reset after the core has taken an indirect command, or while
       the fall of core_ready is still in the control side's synchronizer,
       leaves the command without an answer, and the register port hangs.
     - Already handled. The register port acknowledges every register
       access at once, and an indirect command ends through
       STATUS.ind_busy. The request stays raised across the core reset; the
       core finds it after the reset with core_ready at 0 and answers it
       with the error bit and no access (specification, section 2;
       interface, section 3.3).
     - Bench run core_reset: eight more core resets each cut an indirect
       write outstanding at the reset or issued as it asserts; each ends
       with ind_error, a read-back after initialization shows the write
       not executed after the reset, and the bench counts the commands cut
       (at least 5 of 8 required).

Review of release 1.2
=====================

Release 1.2 was reviewed against the specification and the RTL, and five
findings came with a failing case. Release 1.3 fixed E1 and E4 by a
metal-only change (ECO 1) and left the other three. From release 1.4 both
fixes are in the RTL and the model, and the bench runs use the cases of
release 1.3, which the model writes. Table 3 lists the findings with the
run that covers each.

.. list-table:: Findings on release 1.2
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - After ctrl_rst_n alone the host reads CTRL = 3 while the core keeps
       the value last written, for example 0, so nothing is cancelled and
       nothing written back. After core_rst_n alone the core's copy returns
       to 1 and 1 while CTRL still reads what the host wrote.
     - high
     - The register bank sends CTRL to the core again each time either
       reset ends, on the first clock in which it sees core_ready high.
       The specification (section 9.1) derives the window in which a load
       can still take the old values, and the interface (section 3.2)
       states it.
     - Bench runs ctrl_reset and core_reset, extended for release 1.3,
       which failed on the 1.2 RTL (run record of release 1.3, section 2).
       ctrl_reset writes CTRL = 0, pulses ctrl_rst_n and then runs a burst
       that must load with cancel and adapt on. core_reset writes CTRL = 1,
       pulses core_rst_n, writes the slot's taps through the register port,
       runs a burst and reads the taps back unchanged.
   * - E2
     - A CTRL write does not reach bursts already loaded. With a
       4,096-sample burst running, the host clears adapt_en and writes the
       slot's taps, and the burst's write-back about 330 clocks after its
       end overwrites them. No register shows when a host write is safe,
       and cancelling cannot be stopped within a burst.
     - medium
     - None. The specification makes CTRL apply from each load instant for
       the whole burst, and changing that changes the interface.
     - No run. Known limitation (integration notes, section 10).
   * - E4
     - n_comp_valid every 7 clocks. No period is of full length, so an ended
       burst never reaches its hand-off. The second load moves it aside,
       the third overwrites it, its status beat is lost and the queue keeps
       one loaded entry until core_rst_n.
     - high
     - No load while a burst waits for its hand-off. The head is then
       dropped as late with its status beat, and under any cadence every
       loaded burst leaves with its beat (specification, sections 3.4, 4.3
       and 4.5).
     - Bench run short_bursts, extended for release 1.3 and failing on the
       1.2 RTL: three short bursts
       with n_comp_valid every 7 clocks, then the 8-clock cadence again,
       every status beat and its clock checked, and enough later bursts to
       show that no queue entry is lost.
   * - E5
     - (b) A core reset of one instance cuts the composite for every
       instance below it in the column. (c) The hand-off waits for a full
       period after the end rather than for the correlators to go idle.
     - low
     - None. The E4 fix bounds the effect of (c) under any cadence.
     - No run. (b) is a known limitation (integration notes, section 10),
       (c) a known weakness (verification, section 5).

E2 and E5 were checked by reading the RTL of release 1.3, which is that
of release 1.2 with the change applied and is the RTL of release 1.4 before
its power changes. Each of them holds, for the reasons
below. E3 and E5 (a) were mended in release 1.5 (release notes, section 1).

- E2. The scheduler copies cancel_en and adapt_en into the burst only at
  ld_start (pcc_sched, act_cancel_en and act_adapt_en), and the subtract
  and the hand-off use that copy to the end of the burst. STATUS holds only
  core_ready, ind_busy and ind_error. The status beat of a burst that
  writes back leaves with wb_done, so a host that sees the status port can
  tell when a write-back has passed, but no register shows it.
- E5 (b). The pass-through's valid registers are reset with the core
  (pcc_passthru), so s_comp_valid is low during core_rst_n.
  (c) The hand-off needs period_end, the last cycle of a period in which no
  valid was captured (pcc_sched), and not the correlators' idle state.

Review of the release 1.4 power plan
====================================

The power plan (specification, section 14) was reviewed before the RTL
changed, by two reviewers who had no part in it and who read only the
requirements, the interface and the specification. Table 4 lists their
findings, and table 5 the findings of the review of the plan of release 1.4
that came with the work, each with the fix or the reason and the test or
run that covers it.

.. list-table:: Findings on the release 1.4 power plan
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - Q1
     - Every added gate lies inside a root domain that is already stopped at
       idle, so idle power does not fall while full load does. Had release
       1.3 idled above 11.8% of full load, the 15% limit would fail.
     - high
     - Release 1.3's layout idles at 4.7% (1.67 of 35.6 mW). The
       specification (section 14.3) now states it and the ratio expected
       after the change, about 6%. No idle-side cut is needed.
     - Power check at both grades on the 1.4 layout.
   * - Q2
     - Nothing shows the cycle-for-cycle claim. A gate that opens a clock
       late or misses a clear can vanish before a port that the bench
       compares in that clock.
     - medium
     - The port-trace comparison records every functional output at every
       edge of its clock in the twelve runs on the 1.3 and 1.4 RTL and
       fails on any difference (verification, section 2). A formal
       comparison of the two RTLs was not run, since the accumulators
       change their register names.
     - Port-trace comparison, in make test.
   * - Q3
     - The plan worded the accumulator gate as open "in the tap's step while
       the correlators run". If that covers clocks in which no sample is
       accumulated, stale products enter R and p.
     - medium
     - The enable is the existing load condition, ho_release or sum_valid
       in step k (specification, table 14.3). No register is widened.
     - Port-trace comparison; hand-made mutants of each gate.
   * - Q4
     - A gate's clock pin is reached earlier than its flops, so each enable
       has about 0.5 ns less time than the multiplexer it replaces, worst
       at 125 MHz at the slow corner.
     - medium
     - Every enable is a register or a small function of registers of the
       same domain (table 14.3). Sign-off times the gates' setup at every
       corner.
     - Sign-off slack at both grades.
   * - Q5
     - The saving table counted the FIR estimate register, which the
       register table left out, and left the gate cost out of two rows.
     - low
     - The estimate register is in table 14.2 and the rows are computed
       again with 0.03 mW a gate: 7.3 mW in all.
     - Power breakdown before and after (run record of release 1.4).
   * - Q6
     - Rows of the register table mix registers with different load
       conditions, so one gate a row would load coef, or part of the
       pending state, in clocks in which release 1.3 held it.
     - low
     - One gate for each distinct load condition, 16 in all, named with
       its registers and enable in table 14.3.
     - Port-trace comparison; hand-made mutants of each gate.
   * - Q7
     - The register widths and gate count are those of N = 6, while
       section 1 quotes N = 8.
     - low
     - Section 14 states that its figures are those of the built design,
       N = 6.
     - No run.

.. list-table:: Findings on the plan of release 1.4
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - A power fix moves the clock at which w_desc_tready, w_ref_tready or
       e_reg_ack rises, or returns a read-back a clock later. The bench
       compares read-backs by value and does not watch ready and
       acknowledge signals clock by clock, so every run still passes.
     - medium
     - The claim holds in func mode at every functional output. A project
       script runs the twelve runs on the 1.3 RTL (its release commit with
       ECO 1 applied) and on the 1.4 RTL, records every functional output
       at every edge of its clock and fails on any difference. Scan chains
       and test patterns are new.
     - make port-trace, in make test; make port-trace-fault shows it failing
       on a w_desc_tready that rises a clock late.
   * - P2
     - An enable added only for power can be tied on without changing an
       output, so its mutant survives every functional test.
     - medium
     - No enable is added only for power: each gate takes its register's
       existing load condition, and the register loads on every gated edge,
       so a gate tied on or off changes what the register holds.
     - Hand-made mutants of each added gate, tied on and tied off, on the
       twelve runs and the port-trace comparison (verification, section 3);
       the sign-off mutant check.
   * - P4
     - A fix that moves the expected-timestamp counter into the queue
       domain leaves it behind after an idle time, and a late descriptor
       then passes the late rule.
     - low
     - The pass-through, the timestamp tracking with its 8-clock cadence
       counter and the core side of the crossings stay on the ungated
       root; no gate of table 14.3 touches them.
     - Bench runs idle and races; port-trace comparison.
   * - P5
     - Removing a delay cell from the south outputs' hold padding lets an
       output change about 0.35 ns after its mean clock arrival at fast,
       which breaks the -0.5 ns budget.
     - low
     - The hold padding is not a candidate (specification, section 14.2).
     - Sign-off port budgets and hold checks; the two-instance comparison.

.. ============================================================================
.. release_1_5.rst : seven port faults of release 1.4, mended and signed off
.. ============================================================================

=====================================================
Release 1.5: seven functional faults at the ports
=====================================================

1 Faults and mends
==================

Release 1.4 (commit 67f7c70) showed seven functional faults at its ports.
Each was mended in the RTL and the model, and each has a test that fails on
the release 1.4 RTL and passes now (``make release-faults``, which takes the
release's RTL from the repository's history). Table 1 gives the cause, the
mend and what the test printed on release 1.4.

==  ==========================  ==========================================  ==================================
#   Cause                       Mend                                        Test, release 1.4
==  ==========================  ==========================================  ==================================
1   pcc_refwin: a word before   taken from the feed without a write         stale_packet: ``south sample 522:
    the oldest sample in use                                                ts 4e00020a q f64 i e24, expected
    was written at its index                                                ts 4e00020a q 020 i fd6``
2   pcc_refwin: a host access   waits only for a read or a write to its     bank_access: ``event 1: ind_busy
    waited for a feed write     own bank; assertion                         still set after 64 polls``
    to any bank                 host_access_within_8_clocks
3   pcc_sched, pcc_corr: the    correlators start in cycle 1 and read       early_valids: wrong beat for slot
    correlator started at       hist[l + 1] for every lag; assertions       8 and no_accumulate_while_handed_off
    cnt_next == 5 and assumed   held_after_copy_read and
    a history shift             no_sample_across_release
4   pcc_sched_queue: a 4-bit    the lowest number that no queued            id_reuse: ``south sample 2739: ts
    counter gave a loaded       descriptor, loaded or waiting burst or      13570ab3 q fdb i 01b, expected q fc0
    burst's number again        packet holds; assertions ids_held_once      i ffa``
                                and free_id_on_accept
5   pcc_sched: a valid one      judged one clock later against the new      head_slip: B dropped late at clock
    clock after a head          head; a burst loaded in that clock slips    1960, A estimated at clock 2382
    decision used the leaving
    head (E3)
6   pcc_regs_core: the core     ind_error keeps no reset                    ind_error_reset: 50 of 246 trials
    reset cleared ind_error                                                 end with ind_error clear, the first
    as the acknowledge crossed                                              at 40 ns and one clock
    (E5 (a))
7   pcc_reset_sync: the reset   the second stage has no clear, so each      abut_reset: core_clk outputs change
    passed the assertion        reset asserts at a clock edge; reset        at 5969.608 ns, e_reg_ack at
    straight to the clears      branches of the output registers in the     5417.000 ns, between edges
                                layout
==  ==========================  ==========================================  ==================================

The locked bench takes twelve runs whose cases are all locked, so the five
cases run on their own (``make fault-cases``), and the two directed benches
with ``make directed``. The first attempt put the five cases into the slips
and underflow runs; sign-off's lock check failed on it (14 of 89 locked
files changed), and the two cases were written back as locked.

Fault 6 was tried with the new reset synchronizer alone: ind_error_reset
still failed, so the two mends are independent. With the reset synchronizer
and the assertion change, the four-state reset check (``make xcheck``) first
failed: three assertions without a disable condition fired at the first
clock edge (4.348 ns) on unknown values, before the reset had reached the
registers. Every assertion now waits for its unit's reset to be known high.

Two survivors answered with tests. The sign-off draw's survivor 16 ties the
reset port's input of the test_mode multiplexer to 0, which the bench cannot
see with test_mode low; the directed bench reset_bypass holds test_mode high
and fails on that mutant made by hand (``register 00: no e_reg_ack within 4
ctrl_clk clocks``). The correlators' operand gate tied on, a hand-made gate
mutant, survived the twelve runs and the port trace once the correlators
started in cycle 1; it changes a result only with the next valid early, and
early_valids kills it (``make gate-mutants`` now runs the fault cases too,
22 of 22 caught).

2 Reset timing to the outputs
=============================

With the reset asserting at a clock edge, each output register clears
through its clear arc, and that path must meet the port's output delay.
Sign-off's timer and the flow leave clear-to-output arcs out, so the new own
check ``make reset-outputs`` times them at the slow and fast corners of both
grades. Table 2 gives the worst setup slack of those paths at the slow
corner on each layout tried.

=====================================================  ===========  ===========  ==========================
Layout                                                 115 MHz      125 MHz      Worst port
=====================================================  ===========  ===========  ==========================
whole reset tree (4ab31c4)                             -0.794 ns    -1.489 ns    s_comp_q[8]
branch per edge from the root, repair_design only      -2.639 ns    -3.334 ns    e_stat_data[13]
branch bounded at 1.7 ns (set_max_delay)               0.670 ns     -0.025 ns    e_stat_data[9]
bounded, outputs closed with 1.7 ns more delay         1.655 ns     0.960 ns     s_ts[19]
=====================================================  ===========  ===========  ==========================

On the whole tree the clear reached the output registers 3.3 ns after the
synchronizer's edge, through repair's slew buffers. A branch of their own
alone was worse: repair_design drove it with 27 small buffers (4 ns). A
bound on the reset's arrival let timing repair build the branch from
buf_16s (1.0 ns), which left e_stat_data[9] 25 ps short behind a buf_1 on
1 mm of wire to its pin. The bound's first form counted the launch clock's
latency at its internal endpoint and drove the repair to -2.4 ns;
-ignore_clock_latency mended that. The last step closes the outputs that the
core reset clears with 1.7 ns more output delay in layout only, so the
register-to-pin wire is strong enough for the clear as well. The layout's
flow slack at 8.0 ns is 0.312 ns.

3 Ports against release 1.4
===========================

``make port-trace`` runs the twelve runs of release 1.4 with its own cases
on release 1.4 and on the new RTL. With the release's own RTL the core_reset
run differs at the edge at which the reset asserts (``core_clk edge 7367 at
64059084 ps: s_comp_i reference 000, new 1c7``), and the races run where an
indirect command ends sooner (``ctrl_clk edge 3959 at 79173141 ps:
e_reg_rdata reference 00000003, new 00000001``, STATUS.ind_busy clear a
poll earlier). With pcc_reset_sync.sv and pcc_refwin.sv of the new RTL in
the reference (PORT_TRACE_MENDED), no output differs at any edge: 1,112,247
core_clk and 483,605 ctrl_clk edges. Which of the two refwin mends moves the
races run was read from the value, not shown by a separate run.

4 Layout and sign-off
=====================

The flow, its settings and the constraints are those of release 1.4 but for
the reset branches (section 2). The layout is built from the RTL of commit
9968322 (routed DEF MD5 965f8b119689b32fdd198c60e2a03e86, the same as from
the RTL before the assertion change of that commit, since the netlist is
the same). Whole sign-off runs with --record from the main tree, DRC with
the kit's extra rules, the two configurations side by side:

::

    SIGNOFF PASS gorzow_pcc: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS gorzow_pcc_125: 31 passed; not applicable: frozen, levels, record

Table 3 compares the main figures with release 1.4.

==============================  ====================  ====================
Figure                          115 MHz, 1.4 -> 1.5   125 MHz, 1.4 -> 1.5
==============================  ====================  ====================
Power, workload                 22.889 -> 22.796 mW   24.858 -> 24.758 mW
Setup slack, func, slow         1.462 -> 0.907 ns     0.767 -> 0.212 ns
Setup slack, shift, slow        2.963 -> 2.484 ns     the same
Hold slack                      0.096 -> 0.074 ns     the same
IR drop, worst rail             0.079% -> 0.062%      0.086% -> 0.068%
Synthesized cells               63,456 -> 63,959      the same
==============================  ====================  ====================

The worst setup-type path is now a recovery check on the core reset's
internal tree, from the synchronizer's second stage to
u_refwin.bank_wdata[5] through 4.3 ns of buffers (slack 0.907 ns at 115
MHz); timing repair serves the bounded branch of the output registers
first. The function checks (--only lock,design,bench,coverage,mutants)
failed the lock check while the five cases were in slips and underflow, and
a first pair of record runs was stopped when the four-state reset check
failed (section 1).

5 Own checks
============

``make -k own-checks`` on the same layout, at both grades: check-floorplan
30 of 30, check-spares (45 islands, 900 spares, 1.23%, 307.1 um to an
island and 307.2 um to a spare flop), scan-sim (10 chains of 654, one of
645, one of 268), xcheck on the RTL (after the assertion change) and on the
routed netlist, power-check 24.88 / 27.02 mW at full load with idle at 6.0%
and 99.4% of flops gated, clock-report core_clk 2.249 to 2.620 ns and skew
0.371 / 0.218 / 0.148 ns, two-instance worst -10 ps, decap-cap 1.79 nF in
56,447 cells and 621 pF of the cells' own, reset-outputs (section 2),
port-trace (section 3), the fault cases and the directed benches all
PASS.

6 Release run
=============

The release run, ``make signoff SIGNOFF_ARGS="--release -j 12" THREADS=8``
in a clean checkout of 234aa18 with an empty build folder, rebuilt the
layout and views byte for byte (routed DEF MD5
965f8b119689b32fdd198c60e2a03e86, every committed view equal) and gave
SIGNOFF PASS gorzow_pcc: 32 passed; not applicable: frozen, levels (faults
8 of 8, record 16 of 16, rebuilt 7 of 7), in 1117 s, and SIGNOFF PASS
gorzow_pcc_125: 32 passed; not applicable: frozen, levels, in 1094 s. Its
DRC ran without the kit's extra rules, which the command leaves out of a
release of over 10,000 cells; the record runs ran them. The make's own
checks then passed (check-floorplan 30 of 30, check-spares 4 of 4,
scan-sim, xcheck, power-check, clock-report, two-instance, decap-cap,
reset-outputs, port-trace, fault cases, directed benches) with the
figures of section 5, and the make ended with exit 0. Peak memory in use
on the machine was 20.4 GiB. A first release run of the same commit on an
earlier machine had given the same two passes (2346 s and 2091 s) when
that machine was shut down during its own-check stage.

7 Not run
=========

No formal comparison of the release 1.4 and 1.5 RTL was run, and no
netlist simulation of two abutted instances with delays; the abut_reset
bench runs on the RTL. The changed reset scheme was not put to reviewers
who had no part in it. Density rules and the inside of the SRAMs are left
to the chip, as before.

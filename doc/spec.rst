.. ============================================================================
.. spec.rst : gorzow_pcc macro specification
.. ============================================================================

=====================================
gorzow_pcc paired-carrier canceller
=====================================

1 Design
========

gorzow_pcc removes one return carrier from the composite downlink of a
four-channel TDMA satellite terminal modem. The composite (12-bit I/Q, one
sample every 8 core clocks, with a 32-bit timestamp) enters on the north edge
and leaves on the south edge 4 core clocks later. During each scheduled burst
of this instance's carrier, an estimate of the carrier's echo is subtracted.
The chip stacks four instances in a column, one for each concurrent return
carrier, so the composite passes through all four.

The estimate is an N-tap complex FIR applied to the terminal's own transmitted
samples (the reference), after a 4-tap fractional-delay interpolator has
aligned them by the slot's delay. Over each burst a least-squares estimator
accumulates the reference autocorrelation and the reference-to-composite
cross-correlation. After the burst it solves the normal equations for the
slot's taps, derives delay, gain and phase, stores taps and delay for the next
burst on that slot and reports them on the status port.

The macro is hardened on IHP SG13G2 at 115 MHz with six single-port SRAMs.
The tap count N (package parameter ``NUM_TAPS``) is 6, the smallest of the
6 to 12 that the requirements accept. Every rule below is written for any N
from 6 to 12, and sizes quoted as numbers are for N = 8, the planned count.
The solver is built for N = 6 to 8, and its latency bound of 400 clocks from
a burst's last sample (section 6.5) holds for N = 6 and 7 only.

Table 1 gives the derived constants.

================  ==========================  ======  ======  =======
Name              Definition                  N = 6   N = 8   N = 12
================  ==========================  ======  ======  =======
C                 floor(N / 2), centre tap    3       4       6
FIR lanes         ceil(N / 8)                 1       1       2
Tap words         ceil(N / 2)                 3       4       6
Solver lanes LS   see section 6.5             2       3       11
================  ==========================  ======  ======  =======

2 Clocks, resets and modes
==========================

Table 2 lists the clocks.

==========  ==========  ===================  ============  ==========================
Clock       Port        func period          shift period  Uncertainty setup / hold
==========  ==========  ===================  ============  ==========================
core_clk    core_clk    8.695 ns (115 MHz)   40 ns         0.26 / 0.05 ns
ctrl_clk    ctrl_clk    20 ns (50 MHz)       40 ns         0.6 / 0.05 ns
==========  ==========  ===================  ============  ==========================

ctrl_clk is asynchronous to core_clk. The modes are func and shift. In shift
mode scan_en and test_mode are 1 and the tester drives both clocks at 25 MHz.
Scan capture is timed by func.

core_rst_n and ctrl_rst_n are active low and asynchronous to both clocks.
Each passes through a synchronizer in its own domain: the port clears the
first stage at once and the second stage has no clear. The reset asserts at
edge 0, the first rising edge of its clock after the port falls, and releases
at the second rising edge at which the port is high. A pulse that rises again
before the next rising edge therefore resets the domain for one clock. A fall
within the synchronizer's setup time before an edge is taken at that edge or
at the next one. Every register of the domain, and so every output, changes
only after a clock edge, and an abutted instance below never captures a
sample half cleared. With test_mode = 1 each reset port drives its flops
directly.

Table 2a gives the clock at which each output takes its reset value, counted
from edge 0 of its reset. The value is on the pin within the output delay
of that edge, since the clear-to-output arcs are timed against the same
budget (make reset-outputs).

=============================================  ==========  ======  ====================
Outputs                                        Reset       Edge    Value
=============================================  ==========  ======  ====================
s_comp_valid, s_comp_i, s_comp_q, s_ts         core_rst_n  0       0
w_desc_tready, w_ref_tready                    core_rst_n  0       0
e_stat_valid, e_stat_data                      core_rst_n  0       0
e_reg_ack, e_reg_rdata                         ctrl_rst_n  0       0
=============================================  ==========  ======  ====================

A transfer at edge 0 is the last that a port takes. The word is cleared with
the rest of the domain, as any word in flight.

core_rst_n alone flushes the descriptor queue, the reference window, the
accumulators and the solver. From edge 0 until the release s_comp_valid is
low and no north sample, descriptor or reference word is accepted. When it ends, an
initialization pass writes every tap word and every slot record to zero (512
clocks), then core_ready is set and w_desc_tready and w_ref_tready may rise.
The register bank is not touched. The core's copy of CTRL returns to 1 and 1
with the reset, and the bank sends CTRL to the core again once it sees
core_ready rise (section 9.1).

An indirect SRAM command that is outstanding when core_rst_n asserts (taken
by the core, waiting at the core's synchronizer, or issued while the fall of
core_ready is still in the control side's synchronizer) ends with ind_busy
clear and ind_error set. The core never executes it after the reset: a
request that the core finds raised after its reset, while core_ready is 0,
is answered with the error bit and no access. The core's error bit keeps
no reset, so a reset while the acknowledge of a refused command crosses back
does not clear it before the control side takes it. The access may have reached
its SRAM before the reset; a tap word or slot record is then cleared by the
initialization pass, and a reference word keeps whichever value it had.

ctrl_rst_n alone returns the register bank to its defaults. e_reg_ack stays
low from edge 0 until the release. The core keeps its own copy of the configuration bits and
keeps cancelling with it until the bank, out of reset, sends CTRL = 3 to the
core (section 9.1). An indirect SRAM access that the core has already taken
completes, and its response is dropped.

In release 1.2 the bank sent CTRL only when it was written. After ctrl_rst_n
alone the core kept the values last written while CTRL read 3, and after
core_rst_n alone it ran with 1 and 1 while CTRL read the values last written,
in both cases until the next CTRL write.

3 Sample timing
===============

3.1 Phases
----------

n_comp_valid is high for one clock in every 8. A sample period starts at
each captured valid. Phase 0 is the clock edge at which the north register
captures n_comp_valid high; cycle p of a sample
period is the clock cycle after edge p (p = 0 to 7). The scheduler keeps a
cadence counter that restarts at every captured valid. A valid captured 8
clocks after the previous one is on cadence. A valid captured earlier, or no
valid within 8 clocks, is off cadence. When no valid is captured 8 clocks
after a period started, an empty period starts there, and it counts as a
period in every rule below but the guard's count (section 4.3), which counts
captured samples.

3.2 Pass-through
----------------

The composite path has four registers. c0 captures n_comp_i, n_comp_q,
n_comp_valid and n_ts at the north pins, c1 lies at the subtract, c2 holds
the saturated difference and c3 drives the south pins. A sample captured by c0
at edge k is on the south pins after edge k + 3, and the next instance's north
register captures it at edge k + 4. Valid and timestamp take the same
registers, so the latency of all three is exactly 4 clocks. Inside a burst
window, for a sample that is cancelled,

    y = sat12(r - e)

where r is the composite and e the estimate (section 5.3), separately for I and
Q. Every other sample, and every sample while CTRL.cancel_en is 0, passes
unchanged. sat12 clamps to -2048 .. 2047.

3.3 Estimate tags and slips
---------------------------

The FIR computes the estimate for sample t during the period of sample t - 1
and tags it with the expected timestamp, which is the previous sample's
timestamp plus one. A sample is cancelled only if its timestamp equals the
tag and it arrived on cadence. Inside a window, and between a burst's load and
its window, a tag mismatch, an off-cadence valid or a missing valid is a
timestamp slip. The span runs from the sample after the load instant's
sample through the burst's last window sample. A valid captured in the clock
in which the load takes effect is the first of the span and off cadence, so
the burst slips at it. A missing valid ends the burst
in the period in which it was due, and the next sample that arrives comes off
cadence and passes unchanged. The sample passes unchanged, cancellation ends for the rest of
that burst, its correlations are discarded, the rest of its reference packet
is discarded and its status reports slip and not estimated. The scheduler then
takes the new sample's timestamp as its time and applies the late rule again
to the queue head. Outside that span a slip only resets the cadence. An
early valid after the last window sample therefore leaves the burst's
correlations and estimate as they are with valids on cadence (section 5.4).

3.4 Early valids
----------------

A valid captured less than 8 clocks after the previous one cuts the
previous period short. A period is of full length when no valid is captured
in its cycles 1 to 7. Every hand-off waits for the end of a period of full
length (section 4.5), so while every valid comes early no burst hands off,
and every burst in its span slips at its next sample (section 3.3). Under
any cadence of n_comp_valid the scheduler behaves as follows:

- An ended burst waits for its hand-off. At most two wait, the active burst
  and the one that the next load moved aside (section 4.5).
- A load instant that finds a burst waiting does not load. The descriptor
  stays at the head and is dropped as late at the next sample, with its
  status beat (section 4.3).
- No load overwrites a waiting burst, and every loaded burst leaves with its
  status beat.
- From the end of the first period of full length the waiting bursts hand
  off in load order, as the solver takes them, and their queue entries are
  freed, so the queue's capacity returns with the cadence. The second
  waiting burst hands off in the second clock after the first one's
  ho_release (section 9.1), or at its own hand-off (section 4.5) if that is
  later. A burst's queue entry is freed in its hand-off clock, in which
  w_desc_tready can rise.
- Every lag of every cancelled window sample enters R and p, and the copy
  stage reads each accumulator after its last term (section 5.4).
- A valid captured in the clock in which a descriptor leaves the head is
  judged against the new head (section 4.3).

In release 1.2 a load went ahead while a burst waited. With n_comp_valid
every 7 clocks no period was of full length, so the burst that the first
load had ended never reached its hand-off. The second load moved it aside
and the third overwrote it. Its status beat was lost, and the queue kept
one loaded entry until core_rst_n.

4 Burst schedule
================

4.1 Descriptors and packets
---------------------------

A descriptor holds the start timestamp T0 in bits 31:0, L - 1 in bits 43:32
(L = 1 to 4,096 samples) and the slot in bits 49:44. Bits 63:50 are reserved
and ignored. The queue holds 8 descriptors; w_desc_tready is low while it is
full or core_ready is 0.

For each descriptor, in queue order, the reference feed carries one packet
ended by w_ref_tlast: a header word equal to T0, then L + 32 samples x(j) for
j = -16 to L + 15, where x(0) is the burst's first transmitted sample. A
reference word holds I in bits 15:0 and Q in bits 31:16. The feed carries the
terminal's transmitted signal, so packets that share a timestamp carry the
same sample at it: a burst's last 8 samples and the next burst's first at
the minimum guard, or a descriptor inside another's span that the guard
drops.

Timestamps are compared modulo 2^32: a is before b when (b - a) mod 2^32 lies
in 1 .. 2^31 - 1.

4.2 Packet pairing
------------------

The window takes the feed through a two-word input buffer, and the pairing,
the 2048-sample limit and the writes act on the word at its head, so up to
two words are taken ahead of them. The window pairs each header with the
oldest queued descriptor that has no packet yet. It holds w_ref_tready low on
a header while no such descriptor exists. A header that waits at the head
of the buffer for a descriptor, after it has marked the last one missing,
holds the feed after at most one more word. A word that the limit holds waits in the
buffer, so a host read of its index returns the old sample meanwhile.

- Header equal to that descriptor's T0: the packet is written to the window.
- Header before it: the packet belongs to a descriptor that has gone and is
  discarded up to its tlast.
- Header after it: that descriptor's packet is missing. The descriptor is
  marked, and will report underflow at its load, and the header is compared
  with the next descriptor.

The window keeps the number of the descriptor whose packet it takes, and a
drop (section 4.3) or the underflow check (section 4.6) finds that packet by
this number. Each accepted descriptor is given the lowest of 16 numbers that
no queued descriptor, loaded or waiting burst, or packet in the window still
holds. At most 8 + 3 numbers are held at once, so a free one always exists,
and a drop cuts only the dropped descriptor's own packet.

After every core_rst_n, the one at power-up included, the window discards
words up to and including the next word with w_ref_tlast, so the tail of a
packet cut by the reset is never paired. A feed therefore opens with one word
that carries w_ref_tlast. A complete packet of a descriptor flushed by the
reset is paired by its header like any other: its header is before the new
descriptors' start times and it is discarded, provided that time has moved
forward across the reset.

Sample x(j) of a packet with header T0 is written at window index
k = (T0 + j) mod 2048, in bank k mod 4 at word (k div 4) mod 512. The
oldest sample in use is the oldest that the active burst still needs while
a loaded burst has not ended, and otherwise T0 - 16 of the head descriptor.
A word is written only if its timestamp T0 + j is that sample or less than
2048 samples after it, so the window never overwrites a sample in use. A
later word waits. An earlier word is needed by no burst that can still load
(for example the packet of a descriptor queued behind one with a later T0,
which the guard drops), and it is taken from the feed without being written.
With no descriptor queued and no burst active, every word is written. A
4,096-sample burst streams through the 2,048-sample window in this way.
Packets that share timestamps are written over each other at those
timestamps, with the same sample (section 4.1).

4.3 Head rules
--------------

The head is the oldest queued descriptor that has not been loaded. The
scheduler evaluates it once per captured valid, with t the timestamp of the
sample in c0, and the decision takes effect in cycle 1. The descriptor leaves
the head at the end of that clock. A valid captured in that clock is
therefore judged one clock later, in its cycle 1, against the new head, and
its decision takes effect in its cycle 2. If a further valid is captured in
that clock, the rules run once, for the newer sample. The rules are, in this
order:

1. Guard: if a previous burst was loaded since the last core reset (whether
   or not it later underflowed or slipped), fewer than L + 40 samples, the
   one judged included, have been captured since that burst's load instant's
   sample, and T0 is before its T0 + L + 24, the descriptor is dropped with
   the guard flag. A sample judged one clock late is counted as one more.
   The count is of captured samples, so an empty period adds nothing and
   each missing valid lengthens the rule by one sample. With every valid
   present the count ends the rule at the sample T0 + L + 24, after which no
   descriptor that passes the late rule can break the guard. So a
   carrier unused for 2^31 samples (149.4 s) or more, for which the modulo
   comparison would turn round, is not dropped. A descriptor that breaks the
   guard but reaches the head only after the count has ended is dropped as
   late.
2. Late: else if T0 - t < 16 (signed), it is dropped with the late flag.
3. Load: else if T0 - t = 16, the load starts, unless a burst is waiting
   for its hand-off (section 4.5). The descriptor then stays at the head,
   and the rules are applied to it again at the next sample, which drops it
   as late unless the timestamp has stepped back.

A dropped descriptor gives a status beat at once and its packet is still
consumed. At most one descriptor leaves the head per sample period. The
exception in rule 3 is new in release 1.3. With every valid on cadence it
never applies, because a waiting burst hands off within a few periods of its
end (sections 4.5 and 6.5), and the next load instant comes at least
L + 24 samples after the load that moved it aside.

4.4 Load
--------

The load instant is cycle 1 of the period whose sample has timestamp T0 - 16,
or cycle 2 when that sample was captured in the clock in which the previous
head left (section 4.3).
The store phase of the load reads the slot record, then the ceil(N/2) tap
words, on consecutive clocks. It starts at the load instant unless a
write-back (section 6.6) is running, in which case it starts in the clock
after that write-back's last word. A write-back never starts while a store
phase runs. A burst therefore uses exactly what its slot holds when its store
phase starts.

After the store phase the interpolator fills its history from the window
(section 5.1). The whole load, write-back wait included, ends within 55
clocks, before the FIR starts the first estimate of the earliest possible
window (T0 - 8) in the period of sample T0 - 9.

4.5 Window
----------

The loaded delay D is a 10-bit two's complement number in units of 1/64
sample (-8 to +7 63/64). Write Dint = floor(D / 64) and f = D mod 64. The
burst's window is the W samples t = T0 + Dint .. T0 + Dint + W - 1, where
W = L when f = 0 and W = L + 1 otherwise. With a fraction, the last
transmitted sample x(L - 1) returns between composite samples
T0 + Dint + L - 1 and T0 + Dint + L, and the second carries the larger part
of it when f is above 32 (weight coef[f][1] in section 5.1), so the window
takes that sample too. Inside the window, estimates are subtracted and
correlations accumulated. Of a pure echo at the slot's delay, only the
interpolator's outer weights (at most 1024 / 16384) of the burst's first
and last samples fall outside it. With the guard of 24 samples and Dint
from -8 to 7, consecutive windows are at least 9 samples apart, and the
last window sample is at most T0 + L + 7, before the next burst's load
instant at T0 + L + 8 or later.

The burst ends after its last window sample, or at an underflow or slip.
With valids on cadence the hand-off is in cycle 0 of the second period after
the burst's last window sample, or of the second period after the period of
the underflow or slip.
A slip at a missing valid is in the empty period where the valid was due.
A missing valid after the last window sample is outside the span and leaves
the hand-off where it was, 16 clocks after the last sample's period started.
In general the hand-off comes at the end of the first period of full
length after the period of the end, so a valid captured early between the
two moves it to the end of the next full period. The earliest hand-off is
thus 9 clocks after the valid of the last window sample, which leaves the
correlators' last terms ahead of the copy stage's reads (section 5.4). A
burst that ends at its load instant or at the next sample also waits for its
own store phase, and hands off no earlier than ceil(N/2) + 6 clocks after the
store phase starts.
Then the accumulators, the loaded delay and taps, the slot, T0, the flags and
the residual energy are handed to the solver (section 6.1), and the queue
entry is freed. The next burst's load can come before that hand-off (when
the window ended at T0 + L + 7, or the previous hand-off is still held): the
scheduler then keeps the ended burst's context, its loaded taps included,
until its hand-off, since the store phase overwrites the FIR's taps. It holds
at most one such burst, and a load instant that finds it still waiting does
not load (section 4.3). So a waiting burst is never overwritten, and it
hands off once a period of full length has ended after its end, however
early the valids come before that (section 3.4). In release 1.2 the load went
ahead, and a third load could overwrite the waiting burst and lose its
status beat.

4.6 Underflow
-------------

A reference sample that the interpolator needs before it has been written is
an underflow. The interpolator reads for u(t + 2) in the period of sample t,
so sample t is still cancelled and cancelling stops from t + 1. So is a burst whose packet is marked missing, or whose header
has not been taken by its load instant; the load then ends in that period. It
ends
cancellation for the rest of the burst, discards the rest of its packet, and
the burst reports underflow and not estimated. A packet whose header arrives
after the load instant therefore gives an underflow in the period of the load
instant, and no sample of that burst is cancelled.

The history fill reads once every second clock from the fourth clock after
its store phase starts. With S the clock in which the store phase starts,
the read for u(-N + 1 + k), which needs x(C - N + 2 + k), comes in clock
S + 4 + 2k. An underflow at a fill read
is in the period that holds its clock. With the store phase at the load
instant and N = 6, reads 0 and 1 fall in the load instant's period and
reads 2 to 5 in the next. The read for u(1) follows in cycle 0 of the
period of sample T0 + Dint - 1, and each later read, for u(t + 2), in cycle 0
of the period of sample t. A word of the burst's packet is written in the
first clock after its transfer in which no interpolator read is issued, no
older word waits and the limit allows it (section 4.2), and reads from the
next clock on find it.

5 Signal path
=============

5.1 Interpolator
----------------

For sample t of a burst with start T0 and delay D, let a = t - T0 - Dint + C.
The aligned reference is

    u(t) = sum over m = 0..3 of coef[f][m] * x(a - 2 + m)

separately for I and Q, rounded as sat16((s + 2^13) >> 14), where >> is an
arithmetic shift and sat16 clamps to -32768 .. 32767. It interpolates the
reference at position a - f/64. coef[f][m] is the cubic Lagrange weight of
node a - 2 + m for that position:

    s = -f / 64,  o = (-2, -1, 0, 1)
    w[m] = product over j != m of (s - o[j]) / (o[m] - o[j])
    coef[f][m] = floor(w[m] * 16384 + 1/2)

computed in exact rational arithmetic. coef[0] = (0, 0, 16384, 0). Table 3
gives a few rows; model/pcc_model.py prints the full table.

=====  =======  =======  =======  =======
f      m = 0    m = 1    m = 2    m = 3
=====  =======  =======  =======  =======
0      0        0        16384    0
1      -43      258      16252    -83
16     -640     4480     13440    -896
32     -1024    9216     9216     -1024
48     -896     13440    4480     -640
63     -83      16252    258      -43
=====  =======  =======  =======  =======

The interpolator computes u(t + 2) during the period of sample t. During the
load it first computes the history u(T0 + Dint - N + 1) onward as fast as its
multipliers allow, then keeps two samples ahead.

5.2 FIR
-------

The taps h[k] (k = 0 .. N - 1) are complex Q2.14. Tap C multiplies the
reference at exactly the slot's delay, so a pure echo g * x(t - T0 - D) is
cancelled by h[C] = g and all other taps zero.

5.3 Estimate
------------

    E(t) = sum over k of h[k] * u(t - k)      (complex, exact)
    e(t) = sat12((E(t) + 2^17) >> 18)          (I and Q)

This is E rounded half-up from Q3.29 to 12 bits. The FIR computes it one tap
per lane per clock during the period of sample t - 1.

5.4 Correlations
----------------

For every window sample t that is cancelled (or would be, with cancel_en 0),
and l = 0 .. N - 1, with r the composite (before subtraction):

    R(l) += ((uI(t) uI(t-l) + uQ(t) uQ(t-l)) >> 5)
          + j ((uQ(t) uI(t-l) - uI(t) uQ(t-l)) >> 5)
    p(l) += ((rI(t) uI(t-l) + rQ(t) uQ(t-l)) >> 1)
          + j ((rQ(t) uI(t-l) - rI(t) uQ(t-l)) >> 1)

Each bracket is summed exactly and shifted once. The accumulators are 40-bit
two's complement. A term of R is at most 2^26 and a term of p at most 2^26,
so 4,096 full-scale samples cannot overflow them. Both sums are in units of
2^-25.

The correlators start on sample t in cycle 1 of its period, when it is known
whether the sample is cancelled. c1 and the history then hold r(t) and
u(t) to u(t - N + 1) whatever the cadence, because a later sample reaches c1
no earlier than cycle 2 and the history shifts again no earlier than the end
of the eighth clock after the valid. Lag l is fetched on lane l div 8 in the
clock l mod 8 after the start and reaches its accumulator 3 clocks later, so
the last term of a sample is added 11 clocks after its valid. The copy stage
reads R(0) from the hand-off on, R(l) from the (l + 1)th clock after it and
p(l) from the (N + l + 1)th. With the hand-off at least 9 clocks after the
last window sample's valid (section 4.5), every accumulator is read after
its last term, and no term reaches an accumulator after the release.

5.5 Residual energy
-------------------

For every window sample of an active burst the residual energy accumulates
yI^2 + yQ^2 of the output (36 bits, unsigned), whether or not cancel_en
is set. It is reported as a 13-bit
pseudo-float: 0 for zero, else with e the index of its most significant one,
((e + 1) << 7) | m, where m is the 7 bits below that one (zero-filled).

6 Estimator
===========

6.1 Hand-off and normalization
------------------------------

A burst is estimated unless it had an underflow or slip, or R(0) is zero.
Otherwise it goes through the solver as a token that writes nothing back and
reports not estimated, with the loaded delay, zero gain and phase, and the
residual of the window samples before the event. A core reset flushes the
solver: the bursts in it issue no write-back and no status beat.

With e the index of the most significant one of R(0) and sh = e - 15, each
component of R(l) and p(l) is shifted right by sh (arithmetic) when sh >= 0,
or left by -sh, then Rn(l) is saturated to 18 bits and pn(l) to 20 bits.
Rn(0) lies in 2^15 .. 2^16 - 1 and its imaginary part is zero. Then

    inv   = floor(2^31 / Rn(0))                         (17 bits, unsigned)
    Rs(l) = sat18((Rn(l) * inv + 2^15) >> 16)           l = 1 .. N - 1
    ps(l) = sat20((pn(l) * inv + 2^15) >> 16)           l = 0 .. N - 1

Rs and ps are R and p divided by R(0), in units of 2^-15.

6.2 Gauss-Seidel sweeps
-----------------------

The taps are seeded with the taps that the burst was loaded with. Four
sweeps follow, each updating i = 0 .. N - 1 in order:

    acc  = ps(i) * 2^14 - sum over k != i of M(i, k) * h[k]
    h[i] = sat16((acc + 2^14) >> 15)                    (I and Q)

where M(i, k) = Rs(i - k) for k < i and conj(Rs(k - i)) for k > i. Every
product is exact and h[k] is the newest value. The diagonal is 1 after
normalization, so no division is needed inside the sweep.

6.3 Delay, gain and phase
-------------------------

With mag(h) = max(abs(hI), abs(hQ)) + (min(abs(hI), abs(hQ)) >> 1) on the
solved taps, kp is the first index of the largest magnitude, m0 = mag(h[kp]),
and m- and m+ are the magnitudes of its neighbours (0 beyond either end). If
m0 is zero, the correction is zero and gain and phase are zero. Otherwise

    q     = floor(32 * abs(m+ - m-) / (m- + m0 + m+))   (0 .. 31)
    delta = q with the sign of m+ - m-
    c     = (kp - C) * 64 + delta
    D'    = clamp(D + c, -512, 511)

gain = m0 >> 5 (12 bits). phase is the angle of h[kp] in units of 1/1024
turn, by this CORDIC: (x, y, z) = (hI, hQ, 0), or (-hI, -hQ, 32768) when
hI < 0; then for i = 0 .. 11, if y >= 0 then (x + (y >> i), y - (x >> i),
z + A[i]) else (x - (y >> i), y + (x >> i), z - A[i]), with
A = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5);
phase = ((z + 32) >> 6) mod 1024.

6.4 Re-alignment
----------------

The stored taps are re-aligned to the new delay so that the next burst's
estimate does not move. With ca = D' - D, cw = floor(ca / 64) and
cf = ca mod 64, each new tap is the old tap vector read at k + ca/64:

- cf = 0: h'[k] = h[k + cw];
- else, with P = k + cw + 1 and f = 64 - cf:
  h'[k] = sat16((sum over m of coef[f][m] * h[P - 2 + m] + 2^13) >> 14),

separately for I and Q, with h[j] = 0 outside 0 .. N - 1.

6.5 Solver timing
-----------------

The solver has three stages and the write-back, each with the fixed clock
count of table 4.

===============  ====================================  ======  ======  =======
Stage            Clocks                                N = 6   N = 8   N = 12
===============  ====================================  ======  ======  =======
copy             T_COPY = max(2N + 2, 20)              20      20      26
core             T_CORE = ceil(N / LS) + 3
                 + 4N (ceil((N - 1) / LS) + 2)          126     166     149
derive           T_DERIVE = 48                         48      48      48
write-back       T_WB = ceil(N / 2) + 1                4       5       7
===============  ====================================  ======  ======  =======

LS is the smallest lane count for which 4N (ceil((N - 1) / LS) + 2) is at
most 160 (2 at N = 6, 3 at N = 8, 11 at N = 12). The copy stage starts in the hand-off
clock, or when the core takes the previous copy. The core takes a copy when it
is idle, the derive stage takes the core's result when it is idle, and the
write-back starts after T_DERIVE unless a store phase runs (section 4.4). A
token (not estimated) takes the same clocks and issues no write-back.

Window ends, and so hand-offs, are at least 72 clocks apart (9 samples,
section 4.5) and, over m bursts, at least 200 m - 128 clocks apart: the
first burst's window may end at T0 + L + 7 and the m-th's start at its
T0 - 8. The core starts a burst at most T_COPY + 128 - (200 - T_CORE) clocks
after its hand-off, 74 at N = 6 and 114 at N = 8, so the correlators are
always free before the next window starts. At N = 6, the built size, the
last write-back word is written at most 74 + 126 + 48 + 64 + 4 = 316 clocks
after the hand-off, which is 332 clocks after the burst's last sample,
within the 400 of the requirement. At N = 7 the sum is
95 + 147 + 48 + 64 + 5 = 359 clocks after the hand-off and 375 after the
last sample. At N = 8 it gives 114 + 166 + 48 + 64 + 5 = 397 clocks after
the hand-off and 413 after the last sample, so the bound holds for N = 6 and
7 only, as section 1 states. The bench cases at N = 8 reach 348. The
sustained rate is one solve per 200 clocks.

Stage hand-overs can fall in one clock. The core takes a copy T_COPY clocks
after the copy started, the derive stage takes the core's result T_CORE
clocks after the core started, and wb_req rises T_DERIVE clocks after the
derive stage started. With G the write-back's grant clock and W = ceil(N/2),
the macro writes the tap words in clocks G + 1 to G + W and the record in
G + W + 1, and wb_done and the status beat come in G + W + 2. A store phase
lasts 1 + W clocks, and a load whose ld_start meets a write-back starts its
store phase in G + W + 2.

LS fixes the clock count only. The core issues products in every clock of
an update, the one that rounds the previous update included, since that clock
never needs the tap being rounded. At N = 6 to 8 it has one complex lane of
four multipliers and a half lane of two, which also scales p(i + 1) in the
spare clock of each update. The solver is built for N = 6 to 8 only; above 8
it needs more lanes, and elaboration stops with a message.

6.6 Write-back and status
-------------------------

The write-back writes the ceil(N/2) re-aligned tap words and then the slot
record (delay D', residual power, used, gain and phase), on consecutive
clocks. A token, or a burst loaded while CTRL.adapt_en was 0, issues no
write-back. The status beat is issued with wb_done, or T_DERIVE clocks after
the derive stage took the result when there is no write-back. A burst loaded
with adapt_en 0 is still estimated and its beat carries D', gain and phase.
When the solved taps are all zero (m0 = 0), D' = D and the taps are written
back unchanged with the used bit set. Status beats leave in the order in which their bursts complete, so a
drop can overtake an earlier burst that is still in the solver.

7 Memories
==========

All six macros are single-port RM_IHPSG13_1P macros on core_clk, with the
BIST inputs tied off, A_DLY tied high and the bit masks tied high. Every read
is captured in a register beside the macro with no logic before it. Table 5
lists the macros.

================  ======================  =====================  ========================================
Instance          Macro                   Size (um)              Contents
================  ======================  =====================  ========================================
reference 0 - 3   512x32                  416.64 x 191.34        x at window index k in bank k mod 4
tap store         512x64                  784.48 x 191.34        slot s, word 8s + w: taps 2w, 2w + 1
slot store        64x64                   784.48 x 64.36         slot s: record
================  ======================  =====================  ========================================

A tap word holds tap 2w in bits 31:0 and tap 2w + 1 in bits 63:32, each with
Q in 31:16 and I in 15:0. The tap store reserves 8 words per slot (word
8s + w). Words past ceil(N/2), and the upper half of the last word for odd N,
are unused and hold zero from the initialization pass. The slot record is
given in table 6.

=======  ==========================================
Bits     Field
=======  ==========================================
9:0      delay D (two's complement, 1/64 sample)
22:10    residual power of the last estimated burst
23       used: set by the first write-back
35:24    gain
45:36    phase
63:46    zero
=======  ==========================================

8 Status beat
=============

One e_stat_data beat per descriptor, with e_stat_valid high for one clock
and no back-pressure, has the fields of table 7.

=======  ==========================================
Bits     Field
=======  ==========================================
5:0      slot
13:6     T0 bits 7:0
14       late
15       guard
16       underflow
17       not estimated
18       timestamp slip
28:19    delay: D' when estimated, else the loaded delay (0 when dropped)
40:29    gain
50:41    phase
63:51    residual power (section 5.5)
=======  ==========================================

A dropped descriptor reports late or guard and not estimated, with every
field from bit 19 up zero.

9 Units
=======

Table 8 lists the units in data-flow order. Each is one module in its own
file under rtl/, and pcc_pkg holds the sizes, formats and hand-off types.

==============  ==========================================================
Unit            Function
==============  ==========================================================
pcc_passthru    north capture, subtract, saturate, south launch, residual
pcc_sched       cadence, slips, descriptor queue, head rules, load, window
pcc_refwin      packet pairing, writes into four banks, reads, underflow
pcc_interp      4 taps, 64 phases, history fill
pcc_fir         N-tap complex FIR, tap and history registers, rounding
pcc_corr        R(l) and p(l), 40-bit accumulators, hand-off registers
pcc_solver      copy, core sweeps, derive, re-align, write-back request
pcc_store       tap and slot stores, initialization, arbitration
pcc_regs        register bank on ctrl_clk
pcc_regs_core   core side of the crossings, indirect access dispatch
pcc_status      status beat merge and launch
==============  ==========================================================

9.1 Internal hand-shakes
------------------------

Hand-off (correlators to solver). ho_valid is high from the hand-off clock
until ho_release, with ho_ctx stable. ho_sel selects accumulator R(l) for
0 .. N - 1 and p(l - N) for N .. 2N - 1, and ho_acc shows it in the same
clock. The solver's copy stage starts in the first clock in which ho_valid is
high and its input registers are free, captures ho_ctx then, and pulses
ho_release for one clock 2N clocks after it starts, within T_COPY. The last
terms of the burst's last window sample may still reach the accumulators
while ho_valid is high, each before the copy stage selects that accumulator
(section 5.4). ho_valid falls in the clock after ho_release, and the next
hand-off can raise it again in the clock after that.

Load (scheduler to stores). ld_start is high for one clock at the load
instant with ld_slot. The store phase starts in that clock, or in the clock
after a running write-back's last word. The record and each tap word come
back with a one-clock valid, then ld_done.

Write-back (solver to stores). wb_req rises T_DERIVE clocks after the derive
stage took its result and stays high, with wb_slot, wb_taps and wb_record
stable, until wb_done. The store grants it in the first clock in which wb_req
is high, no store phase runs and ld_start is low, and writes the tap words
then the record on the following consecutive clocks. wb_done is high for one
clock after the record's write (section 6.5).

Configuration (pcc_regs to pcc_regs_core). The bank raises cfg_req with
cfg_data = {adapt_en, cancel_en} and holds both until it sees cfg_ack through
its synchronizer, then drops cfg_req and waits for cfg_ack to fall.
pcc_regs_core loads its copy of CTRL and raises cfg_ack at the first core_clk
edge at which its synchronized cfg_req is high. A send falls due when CTRL is
written, and on the first ctrl_clk clock in which the bank's synchronized
core_ready is high and the flop core_ready_seen, which follows it, is still
low. The synchronizer of core_ready keeps no reset and core_ready_seen does,
so this clock comes once core_ready rises after core_rst_n, and in the first
clock after ctrl_rst_n ends while the core is ready. cfg_req rises in the
next clock, or after the send in progress, and cfg_data then takes the value
that CTRL holds. cfg_data keeps no reset, so a request cut by ctrl_rst_n is
taken with the value written or not at all.

A CTRL write taken at a ctrl_clk edge raises cfg_req at the next edge, which
ends the acknowledge clock, and the core's copy changes at the third
core_clk edge after it, or the fourth if the synchronizer resolves late. A
send after a reset passes two synchronizer stages (of core_ready, or of the
ctrl reset), then cfg_pending, before cfg_req rises, 3 to 4 ctrl_clk periods
after core_ready rises or ctrl_rst_n ends. The copy changes 2 to 3 core_clk
periods after that. With Tk = 20 ns, Tc the core_clk period and one late
stage on each side, the copy changes 3 Tk + 2 Tc to 5 Tk + 4 Tc after the
event: 77.4 to 134.8 ns at 115 MHz and 76.0 to 132.0 ns at 125 MHz. The
bounds hold when ctrl_rst_n was low for at least one ctrl_clk period. A
shorter pulse that cuts a send can delay the next one by less than one
ctrl_clk period more.

A burst takes the copy as it stands in its load instant. The earliest load
after core_rst_n is in the fourth core clock after core_ready rises, since
w_desc_tready rises in the second and the first descriptor is the head in
the third. The table below gives the values that a burst takes when its load
instant is core clock k, where clock 1 is the clock after the edge at which
core_ready rises, or the clock in which ctrl_rst_n rises. A burst loaded
while ctrl_rst_n is low takes the core's copy, which that reset leaves as it
was.

==========  =================================  ============  ============
Reset       Burst loaded in clock k takes      115 MHz       125 MHz
==========  =================================  ============  ============
core_rst_n  1 and 1                            k = 4 to 9    k = 4 to 10
core_rst_n  1 and 1, or CTRL                   k = 10 to 15  k = 11 to 16
core_rst_n  CTRL                               k >= 16       k >= 17
ctrl_rst_n  the old copy                       k <= 9        k <= 10
ctrl_rst_n  the old copy, or CTRL              k = 10 to 16  k = 11 to 17
ctrl_rst_n  CTRL                               k >= 17       k >= 18
==========  =================================  ============  ============

After either window CTRL as read is the value in effect for every burst
loaded. A CTRL write cut by ctrl_rst_n is lost. The core takes it within 3
core clocks of the reset's assertion or not at all, and the send after the
reset gives it 1 and 1. A CTRL write cut by core_rst_n stays in CTRL. The
core takes it after the reset if its request is still up, and otherwise
through the send at core_ready, so it applies from the end of the window in
either case. In release 1.2 a write cut by ctrl_rst_n could stay in the core
while CTRL read 3, and one cut by core_rst_n after its acknowledge had
reached the bank was lost in the core.

Indirect access (pcc_regs_core to the stores and the window). mem_req is
high for one clock. Memories 4 and 5 are served by pcc_store and 0 to 3 by
pcc_refwin, each at its lowest priority, and mem_done is high for one clock
with mem_rdata for a read. pcc_regs_core answers errors itself and never
issues mem_req for them.

Clock requests. Each gated domain has a root clock gate at the die's centre
with scan_en on its test enable. Its enable is the OR of the busy outputs of
the units on it and the requests that can wake it (a descriptor or reference
word offered, a hand-off, a load, an indirect access).

9.2 Cells by unit
-----------------

The netlist is synthesized flat. The table below gives where its cells go,
from a second synthesis run of the same RTL and settings that keeps every module
and optimises across their borders (``make unit-counts``, RTL of 07fd9ae).
That run gives 67,679 cells against the flat netlist's 67,509.

==============  ========  ===========  ======  ======
Unit            Cells     No buffers   Flops   Share
==============  ========  ===========  ======  ======
pcc_solver      27,519    26,507       2,409   40.7%
pcc_corr        13,458    12,892       1,411   19.9%
pcc_fir         7,649     7,313        751     11.3%
pcc_interp      6,854     6,685        338     10.1%
pcc_sched       5,216     4,895        1,130   7.7%
pcc_refwin      1,918     1,897        475     2.8%
pcc_passthru    1,202     1,186        291     1.8%
pcc_regs        1,016     921          259     1.5%
pcc_store       803       736          233     1.2%
pcc_regs_core   468       415          85      0.7%
pcc_status      233       217          85      0.3%
other           1,343                          2.0%
==============  ========  ===========  ======  ======

Within the solver, the core sweeps take 15,668 cells, the copy stage 4,611,
derive 3,430, re-alignment 2,894 and the CORDIC 899. The core's
multipliers and the registers that let the copy, core and derive stages hold
three bursts at once (section 6.5) are the first candidates for area
recovery, followed by the correlators' 2N 40-bit accumulators. "Other"
holds the top level, clock gates, synchronizers and the SRAM wrappers.

10 Floorplan
============

10.1 Outline
------------

The six macros take 519,500 um2 (table 9). At 33,000 cells the standard
cells take about 620,000 um2: 5,400 scan flops at 63.5 um2 and the rest at
about 9.5 um2. Utilization counts macros and standard cells over the core
area, so 53% gives a core of about 2.15 mm2. With a 10 um margin round the
core and a die twice as wide as it is tall, (2H - 20)(H - 20) = 2.15 mm2
gives a die of about 2,104 x 1,052 um. The outline is fixed at RTL freeze
from the first placed utilization. The design came out about twice the
planned size (66,955 cells at N = 6), and the first placement held 1,065,000
um2 of standard cells, so the fixed die is 2,475.84 x 1,243.62 um
(3,079,004 um2), with the core at 52.8%.

=====================  ========  ===========  ==========
Macro                  Count     Each (um2)   Total (um2)
=====================  ========  ===========  ==========
512x32                 4         79,720       318,881
512x64                 1         150,102      150,102
64x64                  1         50,489       50,489
Total                                         519,472
=====================  ========  ===========  ==========

10.2 Macros
-----------

The macros lie in two rows along the north and south core edges. Every
macro has all its signal pins on its bottom edge, so the north row is placed
R0 and the south row MX, and all pins face the central band, where the read
capture registers sit. The four reference banks are at the west end, two in
each row, next to the reference feed. The tap store is at the east end of the
north row and the slot store at the east end of the south row, next to the
solver. A west group is 2 x 416.64 + 40 = 873 um wide and the tap store 784
um, so a core about 2,084 um wide leaves a corridor of about 420 um free of
macros from edge to edge. The central band between the rows is about 650 um
tall. Channels between macros are at least 40 um, with soft placement
blockages at their mouths, and every macro has a halo.

10.3 Placement of the logic
---------------------------

The central band holds, from west to east, the reference fill and
interpolator, the FIR, the subtract in the corridor, the correlators, the
solver and scheduler, and the register port. The pass-through runs straight
down the corridor from the north pins to the south pins.

10.4 Pins
---------

Table 10 gives the pin edges and layers.

=====  ==========  =======================================================
Edge   Layer       Pins
=====  ==========  =======================================================
North  Metal4      n_comp_i, n_comp_q, n_comp_valid, n_ts in the corridor
South  Metal4      s_* at exactly the x offsets of their n_* twins
West   Metal3      w_ref_* near the reference banks, w_desc_* near
                   mid-height, core_clk and core_rst_n at mid-height
East   Metal3      e_reg_*, e_stat_*, ctrl_clk, ctrl_rst_n, scan_en,
                   test_mode, scan_in, scan_out
=====  ==========  =======================================================

The flow writes the pin placement as a file for the chip integrator.

10.5 Power grid
---------------

Metal1 rails feed the rows. TopMetal1 vertical straps are the macro's VDD
and VSS pins, to which the chip's TopMetal2 straps connect, and they reach
the rails through via stacks. Metal5 horizontal straps lie over the SRAMs,
cross their Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and join the TopMetal1
straps. They do not run over the rows, since Metal1 and Metal5 are both
horizontal and could not be joined there. Signals route on Metal2 to Metal5, and TopMetal2 stays empty. Static
IR drop is at most 3% of 1.08 V (32 mV) on each rail, fed at the TopMetal1
pins.

10.6 Spare cells
----------------

Spare cells let a late functional change be made in the metal layers alone.
They stand in islands of one fixed mix, placed after global placement. The
mix follows the design's own netlist, in which a22oi_1, inv_1, o21ai_1,
nand2_1, nor2_1, a21oi_1 and the xor and xnor cells make up most of the
logic, and covers what a change of a few gates in the register port, the
scheduler, the solver's control or a datapath needs: inversion and
buffering, a 2-input function of either polarity, an and-or, a sum bit, a
select and one register. Table 11 gives one island.

=================  =====  ===================================================
Cell               Count  Use in a change
=================  =====  ===================================================
sg13g2_inv_1       2      inversion, the most used cell
sg13g2_buf_2       1      a longer new wire
sg13g2_nand2_1     2      2-input function
sg13g2_nor2_1      2      2-input function
sg13g2_a22oi_1     1      and-or select, the design's most used cell
sg13g2_a21oi_1     1      and-or gating of an enable
sg13g2_o21ai_1     1      or-and gating of an enable
sg13g2_xor2_1      1      sum bit, parity
sg13g2_xnor2_1     1      compare bit
sg13g2_mux2_1      1      2-input select
sg13g2_sdfrbpq_1   1      register, the design's scan flop with reset
sg13g2_tielo       5      ties the inputs, at most 7 each
sg13g2_tiehi       1      ties the register's RESET_B
=================  =====  ===================================================

Every input is tied through the island's own tie cells, and every output is
left open. The register's clock, data, scan data and scan enable are tied
low and its reset is tied inactive, so it is off the clock tree and out of
the scan chains. A spare cell's name is ``spare_iNN_`` followed by the cell
and a count (``spare_i07_nand2_1_0``), and its island's tie nets are
``spare_iNN_lo_K`` and ``spare_iNN_hi_0``. Repair never uses, resizes or
removes a spare.

A metal-only change takes a spare's output to its loads and its inputs from
the nets nearby, so its new wire runs about as far as the island lies from
the change. At the slow corner an inv_1 or nand2_1 drives 65 fF in 0.35 to
0.52 ns with transitions of 0.41 to 0.60 ns, a few percent of the clock. With
0.173 fF/um of wire and two loads of about 3 fF, 65 fF is 340 um of wire, so
no standard cell may lie more than 340 um (Manhattan) from an island. The
islands sit at the centres of a grid of 8 x 4 tiles of 307.0 x 305.2 um over
the core, which leaves at most 306 um from a tile's corner to its centre. A
centre that falls on a macro's halo moves just below or above it. Where at
least 60% of the registers within half a tile of an inner grid corner belong
to the correlators, the solver or the FIR, an island also goes on that
corner, which halves the spacing there. The corners follow the placement,
so their count moves with it: the layout of release 1.4 has 44 islands (32
centres and 12 corners) and 880 spare cells, 1.2% of the standard cells,
where release 1.2 had 45 and 900.

The 340 um bound holds for the spares that remain free after a change, and
for a free spare flop too. Release 1.3 used five spares of the 1.2 layout,
and a change takes a spare flop only where another free flop still lies
within 340 um of every standard cell that the taken one served. In release
1.4 every spare is free again.

10.7 Decoupling capacitance
---------------------------

At full load at 125 MHz the standard cells of release 1.4 draw 27.13 mW,
which at 1.2 V is 0.181 nC in each 8.0 ns clock (less in each 8.695 ns clock
at 115 MHz, at 24.98 mW). If the grid gave no charge within the clock, one
clock's charge would have to come from the capacitance between the rails,
and the droop would be Q / C. The droop is held within 10% of 1.2 V (120
mV), the step from the typical supply to the 1.08 V at which timing is
signed off, so the core needs 1.51 nF.

The cells' own capacitance between the rails is 624 pF. It comes from an AC
analysis in ngspice of each cell in the routed netlist of release 1.4, with
the kit's typical device models at 1.2 V and 25 C, its inputs held at 0 and
then at 1 and the two averaged. The switched capacitance, 0.181 nC / 1.2 V =
151 pF, gives no support in its own clock and is taken off, which leaves
473 pF. The grid's own capacitance is not counted. Both choices err towards
more decoupling. The decoupling cells must make up the other 1.03 nF.

Release 1.2 derived 1.78 nF in the same way from its full load of 39.54 mW,
and the flow still inserts that amount, since more than the target may stay
and the free row space holds it. The layout of release 1.4 has 1.78 nF of
decoupling cells, 1.7 times the target.

Table 12 gives the kit's decoupling cells. Their capacitance comes from the
same AC analysis of the cell's transistors from the kit's netlist, flat from
10 to 100 MHz. Gate area times the oxide capacitance of the models (2.24 nm
and 1.97 nm for the n and p devices) gives 48.0 and 24.0 fF. The simulated
values are 0.74 of that, as the models' shorter effective length, poly
depletion and inversion-layer thickness lower it.

=================  ============  ==========  ==========  ==========  =========
Cell               Area (um2)    Slow (fF)   Typ (fF)    Fast (fF)   Leakage
=================  ============  ==========  ==========  ==========  =========
sg13g2_decap_8     12.70         33.8        35.5        36.9        0.79 nW
sg13g2_decap_4     7.26          17.1        17.9        18.6        0.40 nW
=================  ============  ==========  ==========  ==========  =========

The decoupling cells are placed after global routing and before detailed
routing, in the free row space of 50 um bins. The bins where the
correlators, the solver and the FIR hold at least 60% of the registers
within one bin come first, since those units switch in every clock of a
burst, and then the rest. Within each group a bin with more power under the
flow's estimate comes first. The repair on extracted wires takes the cells
out with the fill cells and puts each back where it stood unless a new cell
now covers it. Leakage is given at the typical corner.

11 Clock tree and gating
========================

core_clk enters at mid-west and runs on a trunk to a cluster of root clock
gates at the die's centre, one for each gated domain: reference and FIR
(pcc_refwin, pcc_interp, pcc_fir), correlators, solver (pcc_solver and
pcc_store) and queue. Below each gate a tree is balanced to the same
insertion. Insertion delay is 2.0 to 2.7 ns at every flop and SRAM clock pin
at the slow corner with extracted parasitics. A tree of cells shrinks by about
1.45 to typical and 2.1 to fast, so the window is held at the slow corner
only. The typical and fast figures (about 1.65 and 1.15 ns at the flops) are
reported, and skew stays at most 0.6 ns at all three corners. The SRAM clock
pins sit at the early end (about 2.1 ns) and the flops near 2.4 ns, which
gives the SRAM read paths about 0.3 ns of useful skew. ctrl_clk enters at
mid-east with its own tree, padded into the same window.

At least 85% of the flops are behind clock gates, counting the root gates
and the fine gates that synthesis infers from register enables. The
pass-through, the timestamp tracking, pcc_regs_core and pcc_status stay on
the ungated root, since the pass-through can never be gated off. The
scheduler's burst state is on the queue domain, and only the cadence counter
and the valid chain run on every clock. Within the root-domain units the data
registers (pass-through stages, residual energy, timestamp tracking, status
beat, indirect bus and read answers) sit behind fine clock gates instantiated
in the RTL, because synthesis infers gates for only a few of the whole
design's enabled registers. The cause was first taken to be the reset
synchronizer's test-mode multiplexer, but the correlators alone behind that
synchronizer get their gates, and the cause in the whole design was not
found. The power gates of section 14 are instantiated in the same way,
below the root gates of the reference, correlator and queue domains. At
idle
(composite passing, queue empty, no reference traffic) every gated domain
stops, and the standard-cell power must be at most 15% of full load
(back-to-back bursts at the 24-sample guard, each one estimated). The clock
gates are sg13g2_slgcp_1 with scan_en on the test enable.

12 Scan
=======

Every flop of the function is a scan flop, and the spare flops (section
10.6) stay out of the chains. Synthesis at N = 6 gives about 7,500 flops, of
which about 270 are on ctrl_clk, so 11 core chains keep each at about 660
flops, under the 700 that bounds the shift time. There are 12 chains:
chains 0 to 10 on core_clk and chain 11 on ctrl_clk, stitched by location
after the first global placement. No chain ends on a synchronizer's first stage.
scan_en and test_mode are left free in the flow and held by case analysis in
each mode's constraints.

13 Timing budgets
=================

Port budgets count from the mean clock arrival at the registers. A south
output holds for at least 0.5 ns after its own mean clock arrival, and the
insertion window lets the next instance's mean arrival be up to 0.7 ns later,
so a north input can change 0.2 ns before the mean arrival. This gives the
north input budget of -0.2 / 3.1 ns and the south output budget of -0.5 /
3.1 ns.

Each SRAM read is captured beside the macro, because clock-to-output is 6.4
ns of the 8.695 ns period at the slow corner. The macros' address, control and
data inputs need about 1.0 ns of hold at the slow corner at the tree's clock
slew, so each of about 325 macro inputs gets about 0.5 ns of added delay.

The crossings between core_clk and ctrl_clk are four-phase handshakes with
two-flop synchronizers, and the data they carry is held stable while the
request is up. Each is bounded by one core period.

A reset that asserts at a clock edge clears an output register through its
clear arc, and that path must meet the same output delay as the register's
clock-to-output path. It is longer by the reset's way from the
synchronizer's second stage to the register, the skew between the two clock
pins and the clear arc's extra delay. The layout gives the output registers
of each edge a branch of their own from the root of the reset net, bounds
the reset's arrival there at 1.7 ns from the second stage's clock pin (1.24
ns after the recovery time and uncertainty), and closes every output that
the core reset clears with 1.7 ns of extra output delay, which covers the
branch, 0.36 ns of skew and 0.1 ns of clear arc. The timer leaves
clear-to-output arcs out, so make reset-outputs times them separately.

14 Power
========

14.1 Where the power goes
-------------------------

The figures of this section are those of the built design, N = 6. Release
1.3 draws 32.3 mW at 115 MHz in the sign-off workload run at the typical
corner. The layout of the same RTL, built again from it, draws 32.33 mW,
and at full load (back-to-back bursts, the power check's window) its
standard cells draw 35.6 mW, against 1.67 mW at idle (4.7%). Table 14.1 splits full load by group, from
the bench's activity on the routed netlist and the extracted parasitics.
Internal power of the flops at their clock pins is the largest share. Every
flop of the correlators, the FIR, the interpolator and the scheduler's
burst state sees every edge while its root domain runs, which is nearly
always at full load, whether or not its data can change.

.. list-table:: Table 14.1 Full load at 115 MHz, typical corner
   :header-rows: 1
   :widths: 40 15 45

   * - Group
     - mW
     - Largest parts
   * - Flop clock pins (internal power)
     - 15.4
     - correlators 4.97, FIR 2.92, scheduler 2.68, reference window 1.74,
       solver 1.36, interpolator 1.31
   * - Clock network (buffers, gates, wire, pin load)
     - 8.9
     - tree of 1,270 buffers, 4 root and 118 fine gates
   * - Flop data and outputs
     - 3.7
     -
   * - Combinational logic
     - 7.6
     -
   * - SRAMs
     - 0.4
     -

Of the flop clock-pin power, the registers in table 14.2 load in few of
the clocks that they see. Each already has an enable in the RTL.

.. list-table:: Table 14.2 Registers clocked in cycles in which they hold
   :header-rows: 1
   :widths: 34 10 12 44

   * - Register
     - Bits
     - Clock pins (mW)
     - Loads
   * - pcc_corr acc_r, acc_p
     - 960
     - 3.38
     - tap k in step k of 8, and at the release
   * - pcc_sched ho_ctx
     - 255
     - 1.03
     - at each hand-off
   * - pcc_fir hist
     - 256
     - 1.00
     - once a sample
   * - pcc_sched pend_taps and pending context
     - 250
     - 1.0
     - at a load while a burst is active
   * - pcc_fir taps
     - 192
     - 0.75
     - from the store phase, once a burst
   * - pcc_interp product, xq, coef
     - 256
     - 1.00
     - two clocks a sample; coef once a fill
   * - pcc_corr operands
     - 86
     - 0.30
     - at the start of each sample's correlation
   * - pcc_fir est_i, est_q
     - 24
     - 0.09
     - once a sample, after the last product

14.2 Gating
-----------

Each register of table 14.2 moves behind a fine clock gate, an instance of
the RTL's clock-gate cell, whose enable is the register's existing load
condition, one gate for each distinct condition (table 14.3). The register
then loads on every gated edge, so the enable is the one that the function
already needs and no enable is added. Synthesis infers no gate for these
registers (section 11). Every enable is the output
of a register or a small function of registers of the same domain, so a
gate opens in exactly the clocks in which its register loads in release
1.3.

.. list-table:: Table 14.3 Added fine gates
   :header-rows: 1
   :widths: 30 30 40

   * - Unit and gate
     - Registers
     - Enable
   * - pcc_corr, one per tap k
     - acc_r[k], acc_p[k]
     - ho_release, or sum_valid in step k mod 8
   * - pcc_corr u_op_gate
     - op_u_*, op_r_*
     - start
   * - pcc_fir u_taps_gate
     - taps
     - tap_valid
   * - pcc_fir u_hist_gate
     - hist
     - shift
   * - pcc_fir u_est_gate
     - est_i, est_q
     - acc_last
   * - pcc_interp u_coef_gate
     - coef
     - fill_start, unless load or stop
   * - pcc_interp u_xq_gate
     - xq
     - rd_valid
   * - pcc_interp u_product_gate
     - product
     - rd_valid or q_phase
   * - pcc_interp u_out_gate
     - u_out
     - sum_i_valid or sum_q_valid
   * - pcc_sched u_pend_gate
     - pending context and taps
     - ld_start while a burst is active
   * - pcc_sched u_ho_gate
     - ho_ctx
     - a hand-off, pending or active

There are 16 added gates. Each gate's clock pin is reached earlier than its
flops by the gate and the subtree below it, about 0.5 ns, so each enable
has that much less time than the enable multiplexer that it replaces. The
sign-off timing checks the gates' setup and hold at every corner.

The pass-through, the timestamp tracking with its 8-clock cadence counter,
the core side of the crossings and the status beat stay on the ungated root
as before. The hold padding on the south outputs and the SRAM inputs is set
by the port budgets and the SRAMs' hold (section 13) and is not changed.

Below each new gate the tree builder puts a subtree of its own, balanced to
the same insertion window as the rest. The clock tree is changed only where
the breakdown after gating shows a share that a setting of the tree can
reach.

14.3 Expected saving
--------------------

Table 14.4 gives the saving expected at full load at 115 MHz, taken as the
flop clock-pin power of each register times the share of clocks in which
its gate stays shut, less about 0.03 mW for each gate. The leaf buffers and
wires below a shut gate stop too, which is not counted.

===================================  ===========
Fix                                  Saving (mW)
===================================  ===========
Correlator accumulators, 6 gates     2.78
Correlator operands                  0.23
Scheduler hand-off context           1.0
Scheduler pending context            0.97
FIR history, taps and estimate       1.56
Interpolator products and weights    0.75
Total                                7.3
===================================  ===========

The sign-off workload keeps the correlators and the FIR running in most of
its clocks: its power is 0.9 of full load, so about 6.6 mW of saving is
expected there at 115 MHz, against the 3.3 mW that the 29.0 mW goal needs,
and about 7.2 mW at 125 MHz against 3.6 mW. No gate acts at idle, where
every root domain is already stopped, so idle power stays at about 1.7 mW
and the idle ratio rises from 4.7% to about 6% of the lower full load,
under the 15% limit.
